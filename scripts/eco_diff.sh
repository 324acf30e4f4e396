#!/usr/bin/env bash
# The ECO's logic difference: both synthesized netlists as Yosys JSON, then
# scripts/eco_diff.py. Environment: FLOW_DIR (the ECO's folder), SYNTH_LIBS,
# MACRO_LIBS, ECO_REGISTERS, ECO_NEW_SCOPE, ECO_CLOCKS, TOP.
# usage: eco_diff.sh OLD_NETLIST NEW_NETLIST
set -euo pipefail
# The name patterns hold * and brackets
set -f
old=$1
new=$2
dir=$FLOW_DIR
reads=""
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  reads="$reads read_liberty -lib $lib;"
done
for which in old new; do
  netlist=$old
  [ "$which" = new ] && netlist=$new
  yosys -q -p "$reads read_verilog $netlist; hierarchy -top $TOP; write_json $dir/eco_$which.json"
done
python3 scripts/eco_diff.py "$dir/eco_old.json" "$dir/eco_new.json" --top "$TOP" \
  --registers $ECO_REGISTERS --new-scope $ECO_NEW_SCOPE --clock $ECO_CLOCKS \
  --patch "$dir/eco_patch.json" --report "$dir/reports/20_eco_diff.rpt"
