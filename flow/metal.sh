#!/usr/bin/env bash
# Metal revision of the spare base: the patch on spares, the changed nets
# routed with every other net held, then flow/eco.tcl's final and report
# steps. Environment: FLOW_DIR (the revision's folder), METAL_START_DIR (the
# spare base's folder), METAL_PATCH, THREADS.
set -euo pipefail

dir=$FLOW_DIR
start=$METAL_START_DIR
openroad="openroad -no_init -no_splash -exit -threads $THREADS"
mkdir -p "$dir/reports"
cp "$start/14_eco_shift_flow.sdc" "$dir/14_eco_shift_flow.sdc"

echo "== metal step apply"
env METAL_STEP=apply METAL_IN="$start/final.odb" $openroad flow/metal.tcl

# Route, splice and check, up to three rounds: the check's markers on the
# changed nets become blockages of the next round's route
blocks=$dir/reports/32_metal_blocks.tsv
rm -f "$blocks"
for round in 1 2 3; do
  echo "== metal step route, round $round"
  env METAL_DEF="$dir/31_metal_apply.def" METAL_NETS="$dir/reports/31_metal_nets.txt" METAL_DRC="$dir/reports/32_metal_route.drc.rpt" \
    METAL_ROUTED_DEF="$dir/32_metal_route.def" METAL_BLOCKS="$blocks" $openroad flow/metal_route.tcl
  python3 scripts/def_splice.py "$dir/31_metal_apply.def" "$dir/32_metal_route.def" "$dir/reports/31_metal_nets.txt" \
    "$dir/32_metal_spliced.def"
  echo "== metal step check, round $round"
  env METAL_SPLICED_DEF="$dir/32_metal_spliced.def" METAL_NETS="$dir/reports/31_metal_nets.txt" \
    METAL_MARKERS="$dir/reports/32_metal_markers_$round.tsv" $openroad flow/metal_check.tcl
  markers=$(grep -vc '^#\|^layer' "$dir/reports/32_metal_markers_$round.tsv" || true)
  [ "$markers" -eq 0 ] && break
  if [ "$round" -eq 3 ]; then
    echo "metal.sh: $markers routing markers on the changed nets after three rounds" >&2
    exit 1
  fi
  grep -v '^#\|^layer' "$dir/reports/32_metal_markers_$round.tsv" >> "$blocks"
done

echo "== metal step load"
env METAL_STEP=load $openroad flow/metal.tcl

echo "== metal step final"
env ECO_STEP=final ECO_IN="$dir/32_metal_routed.odb" $openroad flow/eco.tcl
for mode in func shift; do
  echo "== metal step report $mode"
  env ECO_STEP=report ECO_MODE=$mode ECO_IN="$dir/final.odb" ECO_SPEF="$dir/final.spef" $openroad flow/eco.tcl
done
