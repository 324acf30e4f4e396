#!/usr/bin/env bash
# GDS from the final DEF and the kit's cell layouts
set -euo pipefail

out=$FLOW_DIR/gds
mkdir -p "$out"

# The layer table's LEF paths count from the DEF's folder, so it is written
# next to the DEF
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$FLOW_DIR/klayout.lyt" \
  --lef-files $TECH_LEF $CELL_LEFS $MACRO_LEFS \
  --reference-dir "$FLOW_DIR"

cell_gds=""
for vt in $VTS; do
  cell_gds="$cell_gds $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done

# The fakeram macros have no layout in the kit, so they stay empty cells
export GDS_ALLOW_EMPTY="fakeram.*"
klayout -zz \
  -rd design_name="$TOP" \
  -rd in_def="$FLOW_DIR/final.def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd out_file="$FLOW_DIR/final.gds" \
  -rd tech_file="$FLOW_DIR/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
