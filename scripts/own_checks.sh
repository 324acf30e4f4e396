#!/usr/bin/env bash
# The project's own checks on the final layout, beside the sign-off run.
# For release 1.3's ECO: FLOW_DIR=build/eco, RTL_ROOT=build/eco/src (the
# patched RTL for the four-state reset run) and SCAN_ODB=build/flow/4_scan_swap.odb
# (the ECO starts from release 1.2's layout, which has the outline's start).
set -uo pipefail

threads=${THREADS:-8}
flow_dir=${FLOW_DIR:-build/flow}
out=${OUT_DIR:-build/own_checks}
mkdir -p "$out"
failures=()
count=0

check() {
  local name=$1
  shift
  count=$((count + 1))
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "   pass in $((SECONDS - start)) s"
  else
    echo "   FAIL in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/   /'
    failures+=("$name")
  fi
}

final=$flow_dir/final.odb
openroad_run="openroad -no_init -no_splash -exit -threads $threads"

check scan_shift env BUILD_DIR="$out/scan_shift" MODEL_CACHE="$out/scan_models" NETLIST="$flow_dir/final.v" CHAINS="$flow_dir/reports/final.scan_chains.tsv" \
  bash scripts/scan_shift_check.sh
check reset_x env RTL_ROOT="${RTL_ROOT:-.}" BUILD_DIR="$out/reset_x" bash scripts/reset_x_check.sh
check fetch_bound env BUILD_DIR="$out/fetch_bound" THREADS="$threads" bash scripts/tests/fetch_bound_faults.sh
check slvt_share env ODB="$final" $openroad_run scripts/slvt_share.tcl
check outline env ODB="$final" SCAN_ODB="${SCAN_ODB:-$flow_dir/4_scan_swap.odb}" $openroad_run scripts/check_outline.tcl
check floorplan env ODB="$final" $openroad_run scripts/check_floorplan.tcl
# The gate-level bench that make views built is reused; it is rebuilt only when its sources differ
check idle_ratio env ODB="$final" SPEF="$flow_dir/final.spef" BUILD_DIR="$flow_dir/views/power" THREADS="$threads" \
  bash scripts/power_report.sh

echo
echo "$((count - ${#failures[@]})) passed, ${#failures[@]} failed${failures:+: ${failures[*]}}"
[ ${#failures[@]} -eq 0 ]
