#!/usr/bin/env bash
# The power, SLVT and outline checks on bad inputs, each expected to fail
#   ODB=build/flow/final.odb SCAN_ODB=build/flow/4_scan_swap.odb POWER_DIR=build/power scripts/tests/own_checks_faults.sh
set -u

odb=${ODB:-build/flow/final.odb}
scan_swap_odb=${SCAN_ODB:-build/flow/4_scan_swap.odb}
power_dir=${POWER_DIR:-build/power}
build=${BUILD_DIR:-build/power/faults}
openroad="openroad -no_init -no_splash -exit"
failed=0

for file in "$odb" "$scan_swap_odb"; do
  if [ ! -f "$file" ]; then
    echo "FAIL own check faults: no database $file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"
echo "not a database" > "$build/junk.odb"

# expect_pass NAME PATTERN LOG COMMAND...: the command must pass and print PATTERN
expect_pass() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1 && grep -qE "$pattern" "$log"; then
    echo "PASS $name clean: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL $name clean: the check does not pass on the good input, log in $log"
    grep -E '^FAIL' "$log" | head -5
    failed=1
  fi
}

# expect_failure NAME PATTERN LOG COMMAND...: the command must exit non-zero
# and print PATTERN, so that it failed for the planted reason
expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "PASS $name fault caught: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL $name: status $status, and no line matches '$pattern' in $log"
    failed=1
  fi
}

# edit_db NAME INPUT TCL: writes $build/NAME.odb, a copy of INPUT changed by TCL
edit_db() {
  local name=$1 input=$2 tcl=$3
  printf 'read_db {%s}\nset db [ord::get_db]\nset block [ord::get_db_block]\n%s\nwrite_db {%s}\n' \
    "$input" "$tcl" "$build/$name.odb" > "$build/$name.tcl"
  if ! $openroad "$build/$name.tcl" > "$build/$name.edit.log" 2>&1 || [ ! -f "$build/$name.odb" ]; then
    echo "FAIL $name: the fault could not be planted"
    tail -5 "$build/$name.edit.log"
    failed=1
    return 1
  fi
}

# SLVT share
expect_pass slvt_share 'SLVT PASS' "$build/slvt_clean.log" \
  env ODB="$odb" $openroad scripts/slvt_share.tcl

# 40% of the LVT logic cells moved to their SLVT twins
edit_db slvt_over "$odb" '
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [string match *_ASAP7_75t_L [$master getName]]} { lappend cells $inst }
}
set swapped 0
foreach inst $cells {
  if {$swapped >= 0.4 * [llength $cells]} break
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped of [llength $cells] LVT cells"
' && expect_failure slvt_over '^FAIL slvt share: .*SLVT' "$build/slvt_over.log" \
  env ODB="$build/slvt_over.odb" $openroad scripts/slvt_share.tcl

expect_failure slvt_bad_database 'not an OpenDB Database|Error' "$build/slvt_bad_database.log" \
  env ODB="$build/junk.odb" $openroad scripts/slvt_share.tcl

# Outline and starting utilization
expect_pass outline 'OUTLINE PASS' "$build/outline_clean.log" \
  env ODB="$odb" SCAN_ODB="$scan_swap_odb" $openroad scripts/check_outline.tcl

# Die 10% wider than 3:2
edit_db outline_wide "$odb" '
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
' && expect_failure outline_wide '^FAIL aspect:' "$build/outline_wide.log" \
  env ODB="$build/outline_wide.odb" SCAN_ODB="$scan_swap_odb" $openroad scripts/check_outline.tcl

# Die turned on its side
edit_db outline_upright "$odb" '
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
' && expect_failure outline_upright '^FAIL orientation:' "$build/outline_upright.log" \
  env ODB="$build/outline_upright.odb" SCAN_ODB="$scan_swap_odb" $openroad scripts/check_outline.tcl

# 700 um2 of extra cells in the scan-swapped netlist, about 2.7 points
edit_db utilization_high "$scan_swap_odb" '
set master [$db findMaster BUFx24_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count [expr {int(700.0 * $dbu * $dbu / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
' && expect_failure utilization_high '^FAIL starting utilization:' "$build/utilization_high.log" \
  env ODB="$odb" SCAN_ODB="$build/utilization_high.odb" $openroad scripts/check_outline.tcl

# Scan-swap database of another outline
[ -f "$build/outline_wide.odb" ] && expect_failure outline_pairing '^FAIL same outline:' "$build/outline_pairing.log" \
  env ODB="$odb" SCAN_ODB="$build/outline_wide.odb" $openroad scripts/check_outline.tcl

# Power driver
expect_failure power_no_database '^FAIL power: no database' "$build/power_no_database.log" \
  env ODB="$build/missing.odb" BUILD_DIR="$build/power_driver" scripts/power_report.sh
expect_failure power_bad_database '^FAIL power: write_verilog failed' "$build/power_bad_database.log" \
  env ODB="$build/junk.odb" BUILD_DIR="$build/power_driver" scripts/power_report.sh

# Power report, on the activity of a finished power_report.sh run
for file in activity/full.saif activity/idle.saif sim/workload.log; do
  if [ ! -f "$power_dir/$file" ]; then
    echo "FAIL power faults: no $power_dir/$file, so run ODB=$odb BUILD_DIR=$power_dir scripts/power_report.sh first"
    echo "OWN CHECK FAULTS FAIL"
    exit 1
  fi
done
full=$power_dir/activity/full.saif
idle=$power_dir/activity/idle.saif
workload=$power_dir/sim/workload.log

# run_power LOG [NAME=VALUE...]: the power report on the finished run's inputs, with changes
run_power() {
  local log=$1
  shift
  env ODB="$odb" FULL_ACTIVITY="$full" IDLE_ACTIVITY="$idle" WORKLOAD_LOG="$workload" THREADS=1 \
    REPORT="$log.rpt" PARASITICS_DIR="$build" "$@" $openroad scripts/power_report.tcl
}

# Idle activity limited to the flop instances, as a register-level dump would give
python3 - "$idle" "$build/idle_registers.saif" <<'EOF'
import sys

source, output = sys.argv[1:]
kept = []
depth = 0
cell_depth = None
skip_above = None
for line in open(source):
    text = line.strip()
    before = depth
    depth += line.count('(') - line.count(')')
    if skip_above is not None:
        if depth <= skip_above:
            skip_above = None
        continue
    if text == '(INSTANCE gates':
        cell_depth = depth
    elif text.startswith('(INSTANCE') and before == cell_depth and not text.endswith('_reg'):
        skip_above = before
        continue
    kept.append(line)
if cell_depth is None:
    sys.exit(f'{source} has no gates scope')
open(output, 'w').writelines(kept)
EOF

# Full-load activity rescaled to the idle window's length
python3 - "$full" "$idle" "$build/idle_busy.saif" <<'EOF'
import re
import sys


def duration(path):
    return int(re.search(r'\(DURATION (\d+)\)', open(path).read(4096)).group(1))


full, idle, output = sys.argv[1:]
full_length = duration(full)
idle_length = duration(idle)
scale = idle_length / full_length
net = re.compile(r'^(\s*\(\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$')
with open(output, 'w') as file:
    for line in open(full):
        line = line.rstrip('\n')
        match = net.match(line)
        if line.startswith('(DURATION'):
            line = f'(DURATION {idle_length})'
        elif match:
            high, floating, unknown, bus, toggles = (round(int(match.group(k)) * scale) for k in range(2, 7))
            low = idle_length - high - floating - unknown
            line = f'{match.group(1)} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {bus}) (TC {toggles}))'
        file.write(line + '\n')
EOF

grep -v '^FIGURE idle_' "$workload" > "$build/workload_no_idle.log"

expect_pass power 'POWER PASS' "$build/power_clean.log" run_power "$build/power_clean"
expect_failure power_no_idle_window '^FAIL power: .*no FIGURE idle_start_ns' "$build/power_no_idle_window.log" \
  run_power "$build/power_no_idle_window" WORKLOAD_LOG="$build/workload_no_idle.log"
expect_failure power_wrong_window '^FAIL power: .*but the idle window is' "$build/power_wrong_window.log" \
  run_power "$build/power_wrong_window" IDLE_ACTIVITY="$full"
expect_failure power_few_pins '^FAIL power: .*annotates [0-9]+ of' "$build/power_few_pins.log" \
  run_power "$build/power_few_pins" IDLE_ACTIVITY="$build/idle_registers.saif"
expect_failure power_idle_busy '^FAIL power: idle ratio' "$build/power_idle_busy.log" \
  run_power "$build/power_idle_busy" IDLE_ACTIVITY="$build/idle_busy.saif"
expect_failure power_report_bad_database 'not an OpenDB Database|Error' "$build/power_report_bad_database.log" \
  run_power "$build/power_report_bad_database" ODB="$build/junk.odb"

if [ $failed -ne 0 ]; then
  echo "OWN CHECK FAULTS FAIL"
  exit 1
fi
echo "OWN CHECK FAULTS PASS"
