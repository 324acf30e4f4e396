#!/usr/bin/env bash
# The grade's placement start: the loader that global placement sources
# (flow/place_start.tcl) on the grade's scan-swapped netlist, and the own
# check that compares the committed file with release 1.2's database
# (scripts/place_start_check.sh), each on the committed file and on edited
# copies of it.
#   GRADE_ODB=build/g1125/4_scan_swap.odb START_ODB=build/flow/5_global_place.odb \
#   bash scripts/tests/place_start_faults.sh
set -u

start=${PLACE_START:-flow/place_start_1_2.tsv}
grade_odb=${GRADE_ODB:-build/g1125/4_scan_swap.odb}
start_odb=${START_ODB:-build/flow/5_global_place.odb}
build=${BUILD_DIR:-build/place_start_faults}
jobs=${THREADS:-2}

for file in "$start" "$grade_odb" "$start_odb"; do
  if [ ! -f "$file" ]; then
    echo "FAIL place start faults: no $file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

failed=0
# edit NAME LINES PROGRAM: an edited copy that differs in exactly LINES lines
edit() {
  local name=$1 lines=$2 program=$3
  awk -F '\t' -v OFS='\t' "$program" "$start" > "$build/$name.tsv"
  local changed
  changed=$(diff "$start" "$build/$name.tsv" | grep -c '^[<>]')
  if [ "$changed" -ne "$lines" ]; then
    echo "FAIL place start faults: the $name edit changed $changed lines, not $lines"
    failed=1
  fi
}
# One site is 54 nm
edit cell_moved 2 '!/^#/ && !done { $3 += 54; done = 1 } { print }'
edit master_changed 2 '!/^#/ && !done { sub(/x1_/, "x2_", $2); done = 1 } { print }'
edit few_cells 0 '{ print }'
head -n 2002 "$start" > "$build/few_cells.tsv"
if [ $failed -ne 0 ]; then
  exit 1
fi

cat > "$build/load.tcl" <<'TCL'
read_db $::env(GRADE_ODB)
source flow/place_start.tcl
place_start $::env(START_FILE)
puts "LOADED"
TCL

pids=()
run() {
  local name=$1
  shift
  if [ ${#pids[@]} -ge "$jobs" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
  ( "$@" > "$build/$name.log" 2>&1; echo $? > "$build/$name.status" ) &
  pids+=($!)
}
load() {
  GRADE_ODB=$grade_odb START_FILE=$1 openroad -no_init -no_splash -exit "$build/load.tcl"
}
compare() {
  PLACE_START=$1 PLACE_START_ODB=$start_odb OUT_DIR=$build/compare_$2 bash scripts/place_start_check.sh
}
run load_clean load "$start"
run load_master_changed load "$build/master_changed.tsv"
run load_few_cells load "$build/few_cells.tsv"
run load_missing_file load "$build/missing.tsv"
run compare_clean compare "$start" clean
run compare_cell_moved compare "$build/cell_moved.tsv" cell_moved
wait

# expect NAME STATUS PATTERN: the run must end with STATUS (0 or not 0) and print a line matching PATTERN
expect() {
  local name=$1 expected=$2 pattern=$3
  local status
  status=$(cat "$build/$name.status" 2> /dev/null || echo none)
  local ok=0
  if [ "$expected" = 0 ] && [ "$status" = 0 ]; then ok=1; fi
  if [ "$expected" != 0 ] && [ "$status" != 0 ] && [ "$status" != none ]; then ok=1; fi
  if [ $ok -eq 1 ] && grep -qE "$pattern" "$build/$name.log"; then
    echo "PASS place start $name: $(grep -m1 -E "$pattern" "$build/$name.log")"
  else
    echo "FAIL place start $name: status $status, expected $expected and '$pattern', see $build/$name.log"
    failed=1
  fi
}
expect load_clean 0 'FLW-0181'
grep -q '^LOADED' "$build/load_clean.log" || { echo "FAIL place start load_clean: the loader did not return"; failed=1; }
expect load_master_changed 1 'FLW-0180'
expect load_few_cells 1 'FLW-0182'
expect load_missing_file 1 "couldn't open"
expect compare_clean 0 '^PLACE_START PASS'
expect compare_cell_moved 1 '^PLACE_START FAIL: .* differ in 2 lines'

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS place start faults: the start loads and matches release 1.2's placement, and every fault is caught"
