#!/usr/bin/env bash
# Idle and full-load power of tau_engine from a gate-level run of the workload
#   CLOCK_PERIOD=941 ODB=build/flow/final.odb [SPEF=...] [BENCH=tb/tau_engine_tb.sv] scripts/power_report.sh
set -uo pipefail

odb=${ODB:-build/flow/final.odb}
spef=${SPEF:-}
build=${BUILD_DIR:-build/power}
threads=${THREADS:-4}
kit=${FLOW_HOME:-}/platforms/asap7
bench=${BENCH:-tb/tau_engine_tb.sv}
scope=tau_engine_tb/dut/gates

fail() {
  echo "FAIL power: $*"
  echo "POWER FAIL"
  exit 1
}

for tool in openroad verilator python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
[ -d "$kit/lib/NLDM" ] || fail "no ASAP7 platform under FLOW_HOME ($kit)"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "THREADS must be a positive count, not $threads"
[ -f "$bench" ] || fail "no bench $bench"

# core_clk period, in ps from make and in ns for the bench
[[ ${CLOCK_PERIOD:-} =~ ^[1-9][0-9]*$ ]] || fail "CLOCK_PERIOD must be core_clk's period in ps, not '${CLOCK_PERIOD:-}'"
period_ns=$(printf '%d.%03d' $((CLOCK_PERIOD / 1000)) $((CLOCK_PERIOD % 1000)))
plusargs=(+verilator+seed+1 +test=workload +period_ns=$period_ns)
# A revision with its own generated cases (CASES) runs the workload on them
if [ -n "${CASES:-}" ]; then
  plusargs+=("+cases=$CASES")
fi

# The bench paces the full-load window by its own EVENT_PERIOD, whatever the
# period. A bench written for another speed grade is refused, since its
# events would not come every 990 to 1,000 ns.
event_period=$(sed -n 's/^ *localparam int EVENT_PERIOD = \([0-9]*\);$/\1/p' "$bench")
[[ $event_period =~ ^[1-9][0-9]*$ ]] || fail "no single EVENT_PERIOD in $bench"
event_ps=$((event_period * CLOCK_PERIOD))
[ $event_ps -ge 990000 ] && [ $event_ps -le 1000000 ] \
  || fail "$bench paces an event every $event_period cycles, $((event_ps / 1000)) ns at $CLOCK_PERIOD ps, not every 1,000 ns"

mkdir -p "$build/netlist" "$build/sim" "$build/activity"
start=$SECONDS

# Typical Liberty, LVT and SLVT
libraries=()
for vt in LVT SLVT; do
  libraries+=("$kit/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$kit/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no Liberty file $library"
done

# Netlist of the database
cat > "$build/netlist/write.tcl" <<EOF
read_db {$odb}
write_verilog {$build/netlist/tau_engine.v}
EOF
rm -f "$build/netlist/tau_engine.v"
if ! openroad -no_init -no_splash -exit "$build/netlist/write.tcl" > "$build/netlist/write.log" 2>&1 \
    || [ ! -s "$build/netlist/tau_engine.v" ]; then
  tail -5 "$build/netlist/write.log"
  fail "write_verilog failed on $odb"
fi

# Cell models from the Liberty functions, and a top with the bench's bus
# ports around the bit-blasted netlist. The top opens the activity file at
# time zero and stops the run at the time given, because Verilator counts
# SAIF state durations from time zero whenever the file is opened.
if ! python3 - "$build/netlist" "${libraries[@]}" > "$build/netlist/models.log" 2>&1 <<'EOF'
import gzip
import re
import sys

folder = sys.argv[1]
libraries = sys.argv[2:]
text = open(f'{folder}/tau_engine.v').read()
if not re.search(r'^module tau_engine \(', text, re.M):
    sys.exit('the netlist has no module tau_engine')
text = re.sub(r'^module tau_engine \(', 'module tau_engine_gates (', text, flags=re.M)
open(f'{folder}/gates.v', 'w').write(text)
used = set(re.findall(r'^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s', text, re.M))


def group(body, start):
    depth = 0
    for index in range(start, len(body)):
        if body[index] == '{':
            depth += 1
        elif body[index] == '}':
            depth -= 1
            if depth == 0:
                return body[start:index + 1]
    sys.exit('unbalanced braces in a Liberty file')


def verilog(function):
    return function.replace('!', '~').replace('*', '&').replace('+', '|')


def attribute(body, name):
    match = re.search(rf'\b{name}\s*:\s*"([^"]*)"', body)
    return match.group(1) if match else None


models = {}
for library in libraries:
    opener = gzip.open if library.endswith('.gz') else open
    with opener(library, 'rt') as file:
        body = file.read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        name = match.group(1)
        if name not in used or name in models:
            continue
        cell = group(body, match.end() - 1)
        pins = []
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', cell):
            pin_group = group(cell, pin.end() - 1)
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_group).group(1)
            if direction in ('input', 'output'):
                pins.append((pin.group(1), direction, attribute(pin_group, 'function')))
        lines = [f'module {name} (' + ', '.join(pin for pin, _, _ in pins) + ');']
        lines += [f'  {direction} {pin};' for pin, direction, _ in pins]
        state = {}
        storage = re.search(r'\n\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{', cell)
        if 'clock_gating_integrated_cell' in cell:
            if 'latch_posedge' not in cell:
                sys.exit(f'{name}: clock gate style not modelled')
            lines += ['  reg enable_latch;',
                      '  always @(*) if (!CLK) enable_latch = ENA | SE;',
                      '  assign GCLK = CLK & enable_latch;']
            pins = []
        elif storage:
            kind, positive, negative = storage.groups()
            storage_group = group(cell, storage.end() - 1)
            if re.search(r'\b(clear|preset)\s*:', storage_group):
                sys.exit(f'{name}: asynchronous clear and preset are not modelled')
            lines.append('  reg state;')
            if kind == 'ff':
                clock = attribute(storage_group, 'clocked_on')
                edge = f'negedge {clock[1:]}' if clock.startswith('!') else f'posedge {clock}'
                lines.append(f'  always @({edge}) state <= {verilog(attribute(storage_group, "next_state"))};')
            else:
                enable = verilog(attribute(storage_group, 'enable'))
                lines.append(f'  always @(*) if ({enable}) state = {verilog(attribute(storage_group, "data_in"))};')
            state = {positive: 'state', negative: '~state'}
        for pin, direction, function in pins:
            if direction != 'output':
                continue
            if function is None:
                sys.exit(f'{name}: output {pin} has no function')
            lines.append(f'  assign {pin} = {state.get(function.strip(), verilog(function))};')
        lines.append('endmodule')
        models[name] = '\n'.join(lines)

# Taps, fill and decaps have no Liberty view and no connections
for name in sorted(used - set(models)):
    instances = re.findall(rf'^\s*{name}\s+\S+\s*\((.*?)\);', text, re.M | re.S)
    if instances and all(connections.strip() == '' for connections in instances):
        models[name] = f'module {name};\nendmodule'
missing = sorted(used - set(models))
if missing:
    sys.exit('no Liberty function for ' + ' '.join(missing))
with open(f'{folder}/cells.v', 'w') as file:
    file.write('\n\n'.join(models[name] for name in sorted(models)) + '\n')

# Bus ports of the bench
# The netlist has either bus ports or one escaped port a bit
ports = {}
declared = r'^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?\\?(\w+)(?:\[(\d+)\])?\s*;'
for direction, width, name, index in re.findall(declared, text, re.M):
    entry = ports.setdefault(name, [direction, -1, bool(width)])
    if width:
        entry[1] = int(width)
    elif index:
        entry[1] = max(entry[1], int(index))
declarations = []
connections = []
for name, (direction, high, bus) in ports.items():
    declarations.append(f'  {direction} wire ' + (f'[{high}:0] ' if high >= 0 else '') + name)
    if high < 0 or bus:
        connections.append(f'    .{name}({name})')
    else:
        connections += [f'    .\\{name}[{bit}] ({name}[{bit}])' for bit in range(high + 1)]
with open(f'{folder}/top.sv', 'w') as file:
    file.write('module tau_engine (\n' + ',\n'.join(declarations) + '\n);\n\n')
    file.write('  tau_engine_gates gates (\n' + ',\n'.join(connections) + '\n  );\n\n')
    file.write('''  initial begin
    string file;
    real stop_ns;
    if ($value$plusargs("activity_file=%s", file) && $value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      $dumpfile(file);
      $dumpvars(0, gates);
      #(stop_ns);
      $display("activity recorded from 0 to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
''')
print(f'{len(models)} cell models, {len(ports)} ports')
EOF
then
  cat "$build/netlist/models.log"
  fail "cell models or the bench top could not be written"
fi
cat "$build/netlist/models.log"

# Gate-level bench, rebuilt only when its sources change
sources=(tb/models/fakeram_32x46.sv tb/models/fakeram_256x128.sv "$build/netlist/cells.v" "$build/netlist/gates.v"
  "$build/netlist/top.sv" "$bench")
digest=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$build/sim/obj/sim" ] || [ "$(cat "$build/sim/sources.sha" 2> /dev/null)" != "$digest" ]; then
  rm -rf "$build/sim/obj" "$build/sim/sources.sha"
  echo "building the gate-level bench, log in $build/sim/build.log"
  if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
      -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tau_engine_tb \
      -Mdir "$build/sim/obj" -o sim "${sources[@]}" > "$build/sim/build.log" 2>&1; then
    tail -20 "$build/sim/build.log"
    fail "the gate-level bench did not build"
  fi
  echo "$digest" > "$build/sim/sources.sha"
fi

# Workload run, for the window edges and the bench's own verdict on the netlist
echo "workload run on the netlist, log in $build/sim/workload.log"
timeout 1800 "$build/sim/obj/sim" "${plusargs[@]}" > "$build/sim/workload.log" 2>&1
status=$?
grep -E '^(FIGURE|BENCH)' "$build/sim/workload.log"
if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$build/sim/workload.log" | tail -1)" != "BENCH PASS" ]; then
  grep -m5 ERROR "$build/sim/workload.log"
  fail "the workload run does not pass on the netlist (status $status)"
fi
declare -A edge
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  edge[$name]=$(sed -n "s/^FIGURE $name \([0-9.]*\)$/\1/p" "$build/sim/workload.log" | tail -1)
  [ -n "${edge[$name]}" ] || fail "the workload run printed no FIGURE $name"
done

# Activity from time zero to each window edge, up to THREADS runs at a time
failed_runs=0
running=()
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  if [ ${#running[@]} -ge "$threads" ]; then
    for pid in "${running[@]}"; do
      wait "$pid" || failed_runs=1
    done
    running=()
  fi
  rm -f "$build/activity/$name.saif"
  timeout 1800 "$build/sim/obj/sim" "${plusargs[@]}" "+activity_file=$build/activity/$name.saif" \
    "+activity_stop_ns=${edge[$name]}" > "$build/activity/$name.log" 2>&1 &
  running+=($!)
done
for pid in "${running[@]}"; do
  wait "$pid" || failed_runs=1
done
[ $failed_runs -eq 0 ] || fail "an activity run ended with an error, logs in $build/activity"
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  grep -q "^activity recorded from 0 to ${edge[$name]} ns" "$build/activity/$name.log" \
    || fail "the activity run to $name did not reach ${edge[$name]} ns"
  [ -s "$build/activity/$name.saif" ] || fail "the activity run to $name wrote no SAIF"
done

# Window activity is the difference of the runs to its two edges
for window in full idle; do
  if ! python3 - "$build/activity/${window}_start_ns.saif" "$build/activity/${window}_end_ns.saif" \
      "$build/activity/$window.saif" <<'EOF'
import re
import sys

first, second, output = sys.argv[1:]
net = re.compile(r'^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$')
with open(first) as early, open(second) as late:
    early_lines = early.read().splitlines()
    late_lines = late.read().splitlines()
if len(early_lines) != len(late_lines):
    sys.exit(f'{first} and {second} differ in structure')
duration = None
result = []
for early_line, late_line in zip(early_lines, late_lines):
    if late_line.startswith('(DURATION'):
        duration = int(late_line.split()[1].rstrip(')')) - int(early_line.split()[1].rstrip(')'))
        if duration <= 0:
            sys.exit('the window has no length')
        result.append(f'(DURATION {duration})')
        continue
    late_match = net.match(late_line)
    if not late_match:
        if early_line != late_line:
            sys.exit(f'{first} and {second} differ at: {late_line.strip()}')
        result.append(late_line)
        continue
    early_match = net.match(early_line)
    if not early_match or early_match.group(2) != late_match.group(2):
        sys.exit(f'{first} and {second} differ at: {late_line.strip()}')
    high, floating, unknown, bus, toggles = (int(late_match.group(k)) - int(early_match.group(k)) for k in range(4, 9))
    low = duration - high - floating - unknown
    if min(high, floating, unknown, bus, toggles, low) < 0:
        sys.exit(f'negative duration or count for {late_match.group(2)}')
    result.append(f'{late_match.group(1)}{late_match.group(2)} (T0 {low}) (T1 {high}) (TZ {floating}) '
                  f'(TX {unknown}) (TB {bus}) (TC {toggles}))')
if duration is None:
    sys.exit(f'{second} has no DURATION')
with open(output, 'w') as file:
    file.write('\n'.join(result) + '\n')
EOF
  then
    fail "the $window window activity could not be formed"
  fi
done
echo "simulation done in $((SECONDS - start)) s"

# Power at the typical corner
ODB=$odb SPEF=$spef THREADS=$threads ACTIVITY_SCOPE=$scope \
  FULL_ACTIVITY=$build/activity/full.saif IDLE_ACTIVITY=$build/activity/idle.saif \
  WORKLOAD_LOG=$build/sim/workload.log REPORT=$build/power.rpt PARASITICS_DIR=$build \
  openroad -no_init -no_splash -exit scripts/power_report.tcl > "$build/power.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO|POWER)' "$build/power.log"
accepted='POWER PASS'
[ "${POWER_REPORT_ONLY:-0}" = 1 ] && accepted='POWER (PASS|REPORTED)'
if [ $status -ne 0 ] || ! grep -qxE "$accepted" "$build/power.log"; then
  grep -E '^(\[ERROR|Error)' "$build/power.log" | head -5
  echo "POWER FAIL after $((SECONDS - start)) s, log in $build/power.log"
  exit 1
fi
echo "report in $build/power.rpt, $((SECONDS - start)) s in all"
