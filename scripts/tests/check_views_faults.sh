#!/usr/bin/env bash
# Plants one fault at a time in a copy of the hand-off views and expects the
# matching read-back check to fail.
#   VIEWS=build/flow/views DEF=build/flow/final.def scripts/tests/check_views_faults.sh (through make flow-command)
set -u

views=${VIEWS:-build/flow/views}
def=${DEF:-build/flow/final.def}
build=${BUILD_DIR:-build/views_faults}
threads=${THREADS:-3}
top=${TOP:-tau_engine}
python=${PYTHON_EXE:-python3}
failed=0

for file in "$views/$top.lef" "$views/$top.gds" "$views/$top.v" "$def"; do
  if [ ! -f "$file" ]; then
    echo "FAIL views faults: no $file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# Clean run
if VIEWS=$views DEF=$def WORK_DIR=$build/clean THREADS=$threads bash scripts/check_views.sh > "$build/clean.log" 2>&1; then
  echo "PASS clean views: $(grep -c '^PASS' "$build/clean.log") read-back checks pass"
else
  echo "FAIL clean views: the read-back does not pass on $views, log in $build/clean.log"
  grep '^FAIL' "$build/clean.log" | head -5
  exit 1
fi

# plant NAME CHECKS PATTERNS FILE EDIT [VARIABLE=VALUE...]: a copy of the
# views in which EDIT (input, output) has changed FILE, or with FILE '-' the
# views as they are under the settings given, read back by CHECKS, which
# must fail with a line 'FAIL PATTERN' for each of the PATTERNS (split at ;)
names=()
declare -A patterns
running=()
plant() {
  local name=$1 checks=$2 pattern=$3 file=$4 edit=$5
  shift 5
  local copy=$build/$name/views
  mkdir -p "$copy/readback"
  for path in "$views"/*; do
    [ -f "$path" ] && ln -s "$(realpath "$path")" "$copy/"
  done
  for path in "$views"/readback/*.tsv "$views"/readback/*_top.sdc "$views"/readback/*_drive.sdc; do
    ln -s "$(realpath "$path")" "$copy/readback/"
  done
  if [ "$file" != - ]; then
    rm -f "$copy/$file"
    if ! $edit "$views/$file" "$copy/$file" > "$build/$name/edit.log" 2>&1 || [ ! -s "$copy/$file" ] \
        || cmp -s "$views/$file" "$copy/$file"; then
      echo "FAIL $name: the fault could not be planted, log in $build/$name/edit.log"
      failed=1
      return
    fi
  fi
  if [ ${#running[@]} -ge "$threads" ]; then
    wait "${running[0]}"
    running=("${running[@]:1}")
  fi
  env "$@" VIEWS="$copy" DEF="$def" WORK_DIR="$build/$name/work" ONLY="$checks" THREADS=1 \
    bash scripts/check_views.sh > "$build/$name/check.log" 2>&1 &
  running+=($!)
  names+=("$name")
  patterns[$name]=$pattern
}

# Text edits by a Python expression on the file's text
text_edit() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, expression = sys.argv[1:]
text = open(source).read()


def group(text, head):
    start = text.index(head)
    depth = 0
    for index in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise ValueError(f'unbalanced group {head}')


def width():
    return float(re.search(r'SIZE (\S+) BY', text).group(1))


result = eval(expression)
if result == text:
    sys.exit('the edit changed nothing')
open(target, 'w').write(result)
EOF
}

# Layout edits by a KLayout script on the top cell
gds_edit() {
  "$python" - "$@" <<'EOF'
import sys

import klayout.db as db

source, target, script = sys.argv[1:]
layout = db.Layout(True)
layout.read(source)
top = layout.top_cells()[0]


def texts(name):
    found = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string == name:
                found.append(shape)
    if not found:
        sys.exit(f'no label {name}')
    return found


def layer(number, datatype):
    return layout.layer(number, datatype)


exec(script)
layout.write(target)
EOF
}

# Abstract
lef_truncated() { head -c 20000 "$1" > "$2"; }
plant lef_truncated macro 'lef read' "$top.lef" lef_truncated

lef_class() { text_edit "$1" "$2" "text.replace('CLASS BLOCK', 'CLASS CORE')"; }
plant lef_class macro 'lef class' "$top.lef" lef_class

lef_size() { text_edit "$1" "$2" "re.sub(r'SIZE (\S+) BY', lambda m: f'SIZE {float(m.group(1)) + 10} BY', text)"; }
plant lef_size macro 'lef size' "$top.lef" lef_size

lef_pin_missing() { text_edit "$1" "$2" "re.sub(r'  PIN tau_tlast\n.*?  END tau_tlast\n', '', text, flags=re.S)"; }
plant lef_pin_missing macro 'lef ports' "$top.lef" lef_pin_missing

lef_direction() { text_edit "$1" "$2" "re.sub(r'(PIN tau_tvalid\n\s+DIRECTION) OUTPUT', r'\1 INPUT', text)"; }
plant lef_direction macro 'lef directions' "$top.lef" lef_direction

# cand_tdata[0] moved from the west edge to the east edge
lef_side() {
  text_edit "$1" "$2" "re.sub(r'(PIN cand_tdata\[0\]\n.*?RECT)\s+0 (\S+) \S+ (\S+)',
    lambda m: f'{m.group(1)}  {width() - 0.084:.3f} {m.group(2)} {width():.3f} {m.group(3)}', text, count=1, flags=re.S)"
}
plant lef_side macro 'lef sides' "$top.lef" lef_side

# A south pin on a horizontal layer
lef_layer() { text_edit "$1" "$2" "re.sub(r'(PIN apb_paddr\[0\]\n.*?LAYER) M5', r'\1 M4', text, count=1, flags=re.S)"; }
plant lef_layer macro 'lef layers' "$top.lef" lef_layer

lef_supply_layer() {
  text_edit "$1" "$2" "text.replace(pin := re.search(r'  PIN VDD\n.*?  END VDD\n', text, re.S).group(0),
    re.sub(r'      LAYER M8 ;\n(        RECT[^\n]*\n)+', '', pin))"
}
plant lef_supply_layer macro 'lef supplies' "$top.lef" lef_supply_layer

lef_obstruction() { text_edit "$1" "$2" "re.sub(r'    LAYER M3 ;\n     RECT[^\n]*\n', '', text)"; }
plant lef_obstruction macro 'lef obstructions' "$top.lef" lef_obstruction

lef_supply_name() { text_edit "$1" "$2" "text.replace('PIN VSS\n', 'PIN VSS_CORE\n').replace('END VSS\n', 'END VSS_CORE\n')"; }
plant lef_supply_name macro 'test top supplies' "$top.lef" lef_supply_name

lef_pin_renamed() { text_edit "$1" "$2" "text.replace('PIN tau_tlast\n', 'PIN tau_last\n').replace('END tau_tlast\n', 'END tau_last\n')"; }
plant lef_pin_renamed macro 'test top link' "$top.lef" lef_pin_renamed

# Timing models
lib_truncated() { head -c 50000 "$1" > "$2"; }
plant lib_truncated model_tt_func 'model tt_func late read' "${top}_tt_func_late.lib" lib_truncated

lib_pin_missing() { text_edit "$1" "$2" "text.replace(group(text, 'pin (apb_pslverr)'), '')"; }
plant lib_pin_missing model_ss_func 'model ss_func late ports;model ss_func arcs' "${top}_ss_func_late.lib" lib_pin_missing

lib_area() { sed 's/^    area : .*/    area : 13918.746;/' "$1" > "$2"; }
plant lib_area model_ff_shift 'model ff_shift early area' "${top}_ff_shift_early.lib" lib_area

lib_supply() { text_edit "$1" "$2" "text.replace('pg_type : primary_ground;', 'pg_type : backup_ground;')"; }
plant lib_supply model_tt_shift 'model tt_shift late supplies' "${top}_tt_shift_late.lib" lib_supply

# tau_tready checked against pclk as well
lib_second_clock() {
  text_edit "$1" "$2" "text.replace(group(text, 'pin (tau_tready)'),
    group(text, 'pin (tau_tready)').replace('related_pin : \"core_clk\"', 'related_pin : \"pclk\"', 1))"
}
plant lib_second_clock model_ss_func 'model ss_func clocks' "${top}_ss_func_late.lib" lib_second_clock

# The early library a copy of the late one, so hold at the top reads late data
lib_no_early() { sed "s/${top}_ss_func_late/${top}_ss_func_early/" "$(dirname "$1")/${top}_ss_func_late.lib" > "$2"; }
plant lib_no_early model_ss_func 'model ss_func slack' "${top}_ss_func_early.lib" lib_no_early

# The late library written from the functional SDC without its derates
lib_no_derate() {
  local flow=$build/lib_no_derate/flow name
  mkdir -p "$flow"
  for name in final.odb final.spef; do
    ln -sf "$(realpath "$(dirname "$views")/$name")" "$flow/$name"
  done
  grep -v '^ *set_timing_derate' "$SDC_FUNC" > "$flow/func.sdc"
  FLOW_DIR=$flow SDC_FUNC=$flow/func.sdc VIEW_SESSION=ss_func openroad -no_init -no_splash -exit -threads 1 \
    flow/timing_model.tcl > "$flow/model.log" 2>&1 || return 1
  cp "$flow/views/${top}_ss_func_late.lib" "$2"
}
plant lib_no_derate model_ss_func 'model ss_func slack' "${top}_ss_func_late.lib" lib_no_derate

# The shift models timed on pclk, which has no clock while shifting
lib_shift_clock() { sed 's/related_pin : "core_clk"/related_pin : "pclk"/' "$1" > "$2"; }
plant lib_shift_clock model_ss_shift 'model ss_shift slack' "${top}_ss_shift_late.lib" lib_shift_clock

# The slow corner's late library handed off as the fast one's
lib_wrong_corner() { sed "s/${top}_ss_func/${top}_ff_func/" "$(dirname "$1")/${top}_ss_func_late.lib" > "$2"; }
plant lib_wrong_corner model_ff_func 'model ff_func slack' "${top}_ff_func_late.lib" lib_wrong_corner

# Layout
gds_truncated() { head -c 1000000 "$1" > "$2"; }
plant gds_truncated gds 'gds read' "$top.gds" gds_truncated

gds_outline() { gds_edit "$1" "$2" "top.shapes(layer(19, 0)).insert(db.DBox(-5, -5, -4, -4))"; }
plant gds_outline gds 'gds outline' "$top.gds" gds_outline

gds_label_missing() { gds_edit "$1" "$2" "[shape.delete() for shape in texts('tau_tvalid')]"; }
plant gds_label_missing gds 'gds ports' "$top.gds" gds_label_missing

gds_label_off_pin() {
  gds_edit "$1" "$2" "[shape.transform(db.DTrans(0, 0.5)) for shape in texts('cand_tdata[0]')]"
}
plant gds_label_off_pin gds 'gds pins' "$top.gds" gds_label_off_pin

gds_label_side() {
  gds_edit "$1" "$2" "[shape.transform(db.DTrans(top.dbbox().width() - 0.1, 0)) for shape in texts('cand_tdata[0]')]"
}
plant gds_label_side gds 'gds sides' "$top.gds" gds_label_side

# apb_paddr[0] labelled on M2 over its M5 pin
gds_label_layer() {
  gds_edit "$1" "$2" "
for shape in texts('apb_paddr[0]'):
    top.shapes(layer(20, 2)).insert(shape.dtext)
    shape.delete()"
}
plant gds_label_layer gds 'gds layers' "$top.gds" gds_label_layer

gds_supply() { gds_edit "$1" "$2" "[shape.delete() for shape in texts('VDD')]"; }
plant gds_supply gds 'gds supplies' "$top.gds" gds_supply

gds_empty_cell() {
  gds_edit "$1" "$2" "layout.cell([cell.name for cell in layout.each_cell() if cell.name.startswith('INVx1_')][0]).clear()"
}
plant gds_empty_cell gds 'gds cells' "$top.gds" gds_empty_cell

# Netlists
netlist_truncated() { head -c 200000 "$1" > "$2"; }
plant netlist_truncated netlist_func 'netlist func read' "$top.v" netlist_truncated

netlist_port() { sed 's/\btau_tlast\b/tau_last/g' "$1" > "$2"; }
plant netlist_port netlist_func 'netlist func ports' "$top.v" netlist_port

netlist_with_fill() { cp "$(dirname "$1")/${top}_physical.v" "$2"; }
plant netlist_with_fill netlist_func 'netlist func cells;netlist func supplies' "$top.v" netlist_with_fill

# A cell type whose Liberty view is missing from the libraries read
plant netlist_no_model netlist_func 'netlist func models' - none \
  SLOW_LIBS="$(printf '%s\n' $SLOW_LIBS | grep -v INVBUF | tr '\n' ' ')"

physical_truncated() { head -c 200000 "$1" > "$2"; }
plant physical_truncated netlist_physical 'netlist physical read' "${top}_physical.v" physical_truncated

physical_without_fill() { cp "$(dirname "$1")/$top.v" "$2"; }
plant physical_without_fill netlist_physical 'netlist physical cells;netlist physical supplies' "${top}_physical.v" physical_without_fill

physical_unpowered() {
  text_edit "$1" "$2" "re.sub(r'(\n *INVx1_ASAP7_75t_L [^;]*?)\.VDD\(VDD\)', r'\1.VDD(VSS)', text, count=1)"
}
plant physical_unpowered netlist_physical 'netlist physical supply pins' "${top}_physical.v" physical_unpowered

# One functional cell left out of the physical netlist
physical_cell_dropped() {
  text_edit "$1" "$2" "re.sub(r'\n *INVx1_ASAP7_75t_L \S+ \(.*?\);', '', text, count=1, flags=re.S)"
}
plant physical_cell_dropped "netlist_func netlist_physical" 'netlist cells' "${top}_physical.v" physical_cell_dropped

# Parasitics
spef_truncated() { head -c 2000000 "$1" > "$2"; }
plant spef_truncated netlist_shift 'spef read' "$top.spef" spef_truncated

# The first net whose driver loads another pin loses its parasitics
spef_net_missing() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
for match in re.finditer(r'\*D_NET .*?\*END\n', text, re.S):
    block = match.group(0)
    connections = re.search(r'\*CONN\n(.*?)\n\*(CAP|RES)', block, re.S)
    if connections and len(connections.group(1).splitlines()) >= 2:
        open(target, 'w').write(text[:match.start()] + text[match.end():])
        break
EOF
}
plant spef_net_missing netlist_shift 'spef annotation' "$top.spef" spef_net_missing

spef_port() { text_edit "$1" "$2" "re.sub(r'(\*PORTS\n)[^\n]*\n', r'\1', text, count=1)"; }
plant spef_port netlist_func 'spef ports' "$top.spef" spef_port

# Constraints
sdc_unknown_port() { cp "$1" "$2"; echo 'set_input_delay 1 -clock core_clk [get_ports spare_input]' >> "$2"; }
plant sdc_unknown_port netlist_shift 'sdc shift read' "${top}_shift.sdc" sdc_unknown_port

sdc_period() { sed 's/-period 10000.0000/-period 5000.0000/' "$1" > "$2"; }
plant sdc_period netlist_shift 'sdc shift modes' "${top}_shift.sdc" sdc_period

sdc_uncertainty() { sed 's/set_clock_uncertainty -setup 30.0000 core_clk/set_clock_uncertainty -setup 40.0000 core_clk/' "$1" > "$2"; }
plant sdc_uncertainty netlist_func 'sdc func timing' "${top}_func.sdc" sdc_uncertainty

wait

# Verdicts: the read-back fails, on every check named
for name in "${names[@]}"; do
  log=$build/$name/check.log
  caught=1
  IFS=';' read -ra checks <<< "${patterns[$name]}"
  for check in "${checks[@]}"; do
    grep -qE "^FAIL $check:" "$log" || caught=0
  done
  if [ $caught -eq 1 ] && tail -n 1 "$log" | grep -qx 'VIEWS FAIL'; then
    for check in "${checks[@]}"; do
      echo "PASS $name fault caught: $(grep -m1 -E "^FAIL $check:" "$log" | cut -c1-160)"
    done
  else
    echo "FAIL $name: no failing verdict with a line 'FAIL' for each of '${patterns[$name]}' in $log"
    failed=1
  fi
done

[ $failed -eq 0 ] && echo "VIEWS FAULTS PASS" || echo "VIEWS FAULTS FAIL"
exit $failed
