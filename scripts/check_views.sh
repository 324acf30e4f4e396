#!/usr/bin/env bash
# Reads each hand-off view back with the tool that consumes it and holds its
# ports and pin sides to the RTL's
#   VIEWS=build/flow/views DEF=build/flow/final.def [ONLY="macro model netlist gds"] scripts/check_views.sh
# ONLY may also name one netlist session (netlist_func, netlist_shift or netlist_physical) or one
# corner and mode of the models (model_ss_func and so on).
set -uo pipefail

views=${VIEWS:-build/flow/views}
def=${DEF:-build/flow/final.def}
only=${ONLY:-macro model netlist gds}
work=${WORK_DIR:-$views/readback}
threads=${THREADS:-3}
top=${TOP:-tau_engine}

fail() {
  echo "FAIL views: $*"
  echo "VIEWS FAIL"
  exit 1
}

for tool in yosys openroad python3 "${PYTHON_EXE:-}"; do
  [ -n "$tool" ] || fail "PYTHON_EXE is not set"
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for name in FLOW_HOME TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS MACROS SDC_FUNC SDC_SHIFT SIGNAL_LAYERS; do
  [ -n "${!name:-}" ] || fail "$name is not set (run through make)"
done
[ -d "$views" ] || fail "no views folder $views"
[ -f "$def" ] || fail "no DEF $def"
mkdir -p "$work"

# Die of the routed block
read -r die_width die_height < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $4 }
  /^DIEAREA/ { printf "%.4f %.4f\n", ($7 - $3) / unit, ($8 - $4) / unit; exit }' "$def")
[ -n "${die_height:-}" ] || fail "no DIEAREA in $def"

# Ports of the RTL, one line a bit
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}") \
  || fail "no RTL file list in ${DESIGN_JSON:-design.json}"
{
  for lib in $SLOW_LIBS $MACRO_LIBS; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang -D SYNTHESIS --top $top $rtl_files"
  echo "tee -q -o $work/rtl_portlist.txt portlist $top"
} > "$work/rtl_ports.ys"
rm -f "$work/rtl_portlist.txt"
yosys -q -s "$work/rtl_ports.ys" > "$work/rtl_ports.log" 2>&1 || { tail -5 "$work/rtl_ports.log"; fail "yosys could not read the RTL"; }

# Sides follow the floorplan: candidates west, taus east, the rest south.
# The timing column names the clock that each port is checked against in the
# functional mode. The unread inputs are the two low address bits and the
# two spare bits of a candidate beat, and scan_in meets the clock of the
# first flop of its chain.
ports=$work/rtl_ports.tsv
python3 - "$work/rtl_portlist.txt" "$ports" <<'EOF' || fail "the RTL's port list could not be parsed"
import re
import sys

source, target = sys.argv[1:]
unread = {'apb_paddr[0]', 'apb_paddr[1]', 'cand_tdata[46]', 'cand_tdata[47]'}
rows = []
for line in open(source):
    line = line.strip()
    if not line or line.startswith('module'):
        continue
    match = re.fullmatch(r'(input|output|inout) \[(\d+):(\d+)\] (\w+)', line)
    if not match:
        sys.exit(f'unparsed port line: {line}')
    direction, high, low, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    bits = [(name, '-')] if high == low == 0 else [(f'{name}[{i}]', str(i)) for i in range(min(high, low), max(high, low) + 1)]
    for bit, index in bits:
        side = 'west' if name.startswith('cand_') else 'east' if name.startswith('tau_') else 'south'
        if bit in unread:
            timing = 'unread'
        elif name in ('core_clk', 'pclk'):
            timing = 'clock'
        elif name in ('core_rst_n', 'presetn'):
            timing = 'reset'
        elif name in ('scan_enable', 'test_mode'):
            timing = 'constant'
        elif name == 'scan_in':
            timing = 'scan'
        elif name.startswith('apb_'):
            timing = 'pclk'
        else:
            timing = 'core_clk'
        rows.append((bit, direction, name, index, side, timing))
if not rows:
    sys.exit('the RTL has no ports')
with open(target, 'w') as file:
    file.write('port\tdirection\tbus\tindex\tside\ttiming\n')
    file.writelines('\t'.join(row) + '\n' for row in rows)
print(f'{len(rows)} RTL port bits')
EOF

# Read-backs, up to THREADS at a time
openroad_run="openroad -no_init -no_splash -exit -threads 1"
declare -A logs
pids=()
start() {
  local name=$1
  shift
  logs[$name]=$work/check_$name.log
  if [ ${#pids[@]} -ge "$threads" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
  "$@" > "${logs[$name]}" 2>&1 &
  pids+=($!)
}
common=(VIEWS="$views" PORTS="$ports" TOP="$top")

# Yosys reads both libraries of a corner and mode with no warning
yosys_models() {
  local failed=0
  for side in late early; do
    local file=$views/${top}_$1_$side.lib
    if [ ! -f "$file" ]; then
      echo "FAIL model $1 $side yosys: no $file"
      failed=1
      continue
    fi
    local log=$work/yosys_$1_$side.log
    if yosys -p "read_liberty -lib $file" > "$log" 2>&1 && ! grep -qiE '^(warning|error)' "$log"; then
      echo "PASS model $1 $side yosys: $(basename "$file") read with no warning"
    else
      echo "FAIL model $1 $side yosys: $(grep -iE '^(warning|error)' "$log" | head -n 1)"
      failed=1
    fi
  done
  [ $failed -eq 0 ] && echo "YOSYS PASS" || echo "YOSYS FAIL"
}
for check in $only; do
  case $check in
    macro)
      start macro env "${common[@]}" DIE="$die_width $die_height" WORK="$work" $openroad_run scripts/check_views_macro.tcl ;;
    netlist | netlist_func | netlist_shift | netlist_physical)
      sessions=${check#netlist_}
      [ "$check" = netlist ] && sessions="func shift physical"
      for session in $sessions; do
        start "netlist_$session" env "${common[@]}" SESSION=$session $openroad_run scripts/check_views_netlist.tcl
      done ;;
    model | model_*)
      sessions=${check#model_}
      [ "$check" = model ] && sessions="ss_func ss_shift tt_func tt_shift ff_func ff_shift"
      for session in $sessions; do
        start "model_$session" env "${common[@]}" DIE="$die_width $die_height" CORNER="${session%_*}" MODE="${session#*_}" \
          WORK="$work" $openroad_run scripts/check_views_model.tcl
        start "yosys_$session" yosys_models "$session"
      done ;;
    gds)
      start gds env "${common[@]}" DIE="$die_width $die_height" "$PYTHON_EXE" scripts/check_views_gds.py ;;
    *)
      fail "unknown read-back $check" ;;
  esac
done
wait

# Verdict: every read-back finished with its own PASS line
failed=0
for name in $(printf '%s\n' "${!logs[@]}" | sort); do
  log=${logs[$name]}
  grep -E '^(PASS|FAIL|INFO)' "$log"
  if ! tail -n 1 "$log" | grep -qE '^[A-Z]+ PASS$'; then
    echo "FAIL views: the $name read-back did not pass, last lines of $log:"
    tail -n 5 "$log" | sed 's/^/  /'
    failed=1
  fi
done

# The netlist with taps and fill holds the same functional cells
if [ -n "${logs[netlist_func]:-}" ] && [ -n "${logs[netlist_physical]:-}" ]; then
  counts=()
  for session in func physical; do
    counts+=("$(sed -n 's/^COUNT functional \([0-9]*\)$/\1/p' "${logs[netlist_$session]}")")
  done
  if [ -n "${counts[0]}" ] && [ "${counts[0]}" = "${counts[1]}" ]; then
    echo "PASS netlist cells: both netlists hold ${counts[0]} functional cells"
  else
    echo "FAIL netlist cells: ${counts[0]:-no count} functional cells without taps and fill, ${counts[1]:-no count} with them"
    failed=1
  fi
fi

[ $failed -eq 0 ] && echo "VIEWS PASS" || echo "VIEWS FAIL"
exit $failed
