#!/usr/bin/env bash
# The committed placement start of the 1.125 GHz grade against one written
# afresh from release 1.2's global placement by scripts/place_start.tcl.
#   PLACE_START=flow/place_start_1_2.tsv PLACE_START_ODB=build/flow/5_global_place.odb \
#   OUT_DIR=build/own_checks_1125 bash scripts/place_start_check.sh
set -uo pipefail

start=${PLACE_START:?PLACE_START is not set}
odb=${PLACE_START_ODB:-build/flow/5_global_place.odb}
out=${OUT_DIR:?OUT_DIR is not set}
for file in "$start" "$odb"; do
  if [ ! -f "$file" ]; then
    echo "PLACE_START FAIL: no $file"
    exit 1
  fi
done
mkdir -p "$out"
fresh=$out/place_start.tsv
rm -f "$fresh"
if ! PLACE_START_ODB=$odb PLACE_START_OUT=$fresh TAP_CELL=${TAP_CELL:-TAPCELL_ASAP7_75t_L} \
  openroad -no_init -no_splash -exit scripts/place_start.tcl; then
  echo "PLACE_START FAIL: scripts/place_start.tcl stopped on $odb"
  exit 1
fi
if [ ! -s "$fresh" ]; then
  echo "PLACE_START FAIL: scripts/place_start.tcl wrote nothing"
  exit 1
fi
differences=$(diff <(grep -v '^#' "$start") <(grep -v '^#' "$fresh") | grep -c '^[<>]')
if [ "$differences" -ne 0 ]; then
  echo "PLACE_START FAIL: $start and the placement in $odb differ in $differences lines:"
  diff <(grep -v '^#' "$start") <(grep -v '^#' "$fresh") | head -6
  exit 1
fi
echo "PLACE_START PASS: $start is what $odb holds ($(grep -vc '^#' "$start") cells)"
