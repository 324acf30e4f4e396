#!/usr/bin/env bash
# check_floorplan's footprint checks on a routed database, then on edited copies of its footprint
#   ODB=build/flow/final.odb FOOTPRINT=flow/footprint_1_2.tsv scripts/tests/footprint_faults.sh
set -u

odb=${ODB:-build/flow/final.odb}
footprint=${FOOTPRINT:-flow/footprint_1_2.tsv}
build=${BUILD_DIR:-build/footprint_faults}
jobs=${THREADS:-2}

for file in "$odb" "$footprint"; do
  if [ ! -f "$file" ]; then
    echo "FAIL footprint faults: no $file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# Edited copies. Each must differ from the footprint in exactly the lines named.
failed=0
edit() {
  local name=$1 lines=$2 program=$3
  awk -F '\t' -v OFS='\t' "$program" "$footprint" > "$build/$name.tsv"
  local changed
  changed=$(diff "$footprint" "$build/$name.tsv" | grep -c '^[<>]')
  if [ "$changed" -ne "$lines" ]; then
    echo "FAIL footprint faults: the $name edit changed $changed lines, not $lines"
    failed=1
  fi
}

# One site of asap7sc7p5t is 54 nm
edit macro_moved 2 '$1 == "macro" && !done { $4 += 54; done = 1 } { print }'
edit macro_flipped 2 '$1 == "macro" && !done { $6 = ($6 == "MY" ? "R0" : "MY"); done = 1 } { print }'
edit macro_missing 1 '$1 == "macro" && !done { done = 1; next } { print }'
edit macro_extra 1 '{ print } $1 == "macro" && !done { $2 = "u_spare_macro"; print; done = 1 }'
edit pin_moved 2 '$1 == "pin" && !done { $4 += 96; $6 += 96; done = 1 } { print }'
edit pin_layer 2 '$1 == "pin" && !done { $3 = ($3 == "M5" ? "M7" : "M5"); done = 1 } { print }'
edit pin_missing 1 '$1 == "pin" && !done { done = 1; next } { print }'
edit pin_extra 1 '{ print } $1 == "pin" && !done { $2 = "spare_in"; print; done = 1 }'
edit supply_moved 2 '$1 == "supply" && !done { $4 += 10800; $6 += 10800; done = 1 } { print }'
edit core_narrow 2 '$1 == "core" { $5 -= 54 } { print }'
edit unit_changed 2 '$1 == "dbu" { $3 = 2000 } { print }'
edit unknown_line 1 '{ print } $1 == "core" { print "keepout", "-", 0, 0, 10, 10 }'
edit bad_number 2 '$1 == "pin" && !done { $4 = $4 ".5"; done = 1 } { print }'
if [ $failed -ne 0 ]; then
  exit 1
fi

# Runs, as many at a time as THREADS
cases=(clean macro_moved macro_flipped macro_missing macro_extra pin_moved pin_layer pin_missing pin_extra supply_moved
  core_narrow unit_changed unknown_line bad_number missing_file)
pids=()
for name in "${cases[@]}"; do
  if [ ${#pids[@]} -ge "$jobs" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
  case $name in
    clean) file=$footprint ;;
    missing_file) file=$build/missing.tsv ;;
    *) file=$build/$name.tsv ;;
  esac
  (
    ODB=$odb FOOTPRINT=$file openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$build/$name.log" 2>&1
    echo $? > "$build/$name.status"
  ) &
  pids+=($!)
done
wait

# expect NAME STATUS PATTERN: the run must end with STATUS, print a line
# matching PATTERN, and fail no check but the one named
expect() {
  local name=$1 expected=$2 pattern=$3
  local log=$build/$name.log
  local status
  status=$(cat "$build/$name.status" 2> /dev/null || echo none)
  local failures
  failures=$(grep -c '^FAIL' "$log")
  local allowed=1
  [ "$expected" -eq 0 ] && allowed=0
  if [ "$status" = "$expected" ] && grep -qE "$pattern" "$log" && [ "$failures" -eq "$allowed" ]; then
    echo "PASS footprint $name: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL footprint $name: status $status, $failures FAIL lines, expected status $expected and '$pattern'"
    grep -E '^(FAIL|FLOORPLAN)' "$log" | head -5 | sed 's/^/  /'
    failed=1
  fi
}

expect clean 0 '^FLOORPLAN PASS'
for check in outline macros pins 'supply pins'; do
  grep -q "^PASS footprint $check:" "$build/clean.log" || { echo "FAIL footprint clean: no PASS footprint $check line"; failed=1; }
done
grep '^PASS footprint' "$build/clean.log"
expect macro_moved 1 '^FAIL footprint macros: 1 of 18'
expect macro_flipped 1 '^FAIL footprint macros: 1 of 18'
expect macro_missing 1 '^FAIL footprint macros: .* not in the footprint'
expect macro_extra 1 '^FAIL footprint macros: .*u_spare_macro not in the database'
expect pin_moved 1 '^FAIL footprint pins: 1 of '
expect pin_layer 1 '^FAIL footprint pins: 1 of '
expect pin_missing 1 '^FAIL footprint pins: .* not in the footprint'
expect pin_extra 1 '^FAIL footprint pins: .*spare_in not in the database'
expect supply_moved 1 '^FAIL footprint supply pins: 1 of '
expect core_narrow 1 '^FAIL footprint outline: .*core'
expect unit_changed 1 '^FAIL footprint outline: .*units a micron'
expect unknown_line 1 '^FAIL check_floorplan: .* is not a footprint line'
expect bad_number 1 '^FAIL check_floorplan: .* where a database unit count belongs'
expect missing_file 1 '^FAIL check_floorplan: no footprint file'

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS footprint faults: the footprint matches and every fault is caught"
