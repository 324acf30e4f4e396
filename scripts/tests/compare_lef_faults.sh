#!/usr/bin/env bash
# compare_lef.py on two releases' abstracts, then on edited copies of one
#   LEF_A=build/flow/views/tau_engine.lef LEF_B=build/eco/views/tau_engine.lef scripts/tests/compare_lef_faults.sh
set -u

lef_a=${LEF_A:-build/flow/views/tau_engine.lef}
lef_b=${LEF_B:-build/eco/views/tau_engine.lef}
build=${BUILD_DIR:-build/compare_lef_faults}
pin='apb_paddr[0]'

for file in "$lef_a" "$lef_b"; do
  if [ ! -f "$file" ]; then
    echo "FAIL compare_lef faults: no abstract $file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"
failed=0

# expect NAME STATUS PATTERN LEF: compare_lef.py on A and LEF must end with
# STATUS and print a line matching PATTERN
expect() {
  local name=$1 expected=$2 pattern=$3 lef=$4
  python3 scripts/compare_lef.py "$lef_a" "$lef" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected" ] && grep -qE "$pattern" "$build/$name.log"; then
    echo "PASS compare_lef $name: status $status, $(grep -m1 -E "$pattern" "$build/$name.log")"
  else
    echo "FAIL compare_lef $name: status $status, expected $expected with a line matching '$pattern'"
    sed 's/^/  /' "$build/$name.log" | tail -8
    failed=1
  fi
}

# edited NAME LINES: the copy must differ from B in exactly LINES lines
edited() {
  local changed
  changed=$(diff "$lef_b" "$build/$1.lef" | grep -c '^[<>]')
  if [ "$changed" -ne "$2" ]; then
    echo "FAIL compare_lef faults: the $1 edit changed $changed lines, not $2"
    failed=1
    return 1
  fi
}

# Two releases
expect releases 0 '^LEF PASS' "$lef_b"
grep '^MACRO' "$build/releases.log"

# One pin rectangle moved by 48 nm
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" { $2 += 0.048; $4 += 0.048; $0 = "        " $0; inside = 0 }
  { print }' "$lef_b" > "$build/moved_rect.lef"
edited moved_rect 2 && expect moved_rect 1 "^FAIL pin ${pin//[/\\[} shapes differ" "$build/moved_rect.lef"

# One pin removed
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { skip = 1 }
  !skip { print }
  $1 == "END" && $2 == pin { skip = 0 }' "$lef_b" > "$build/removed_pin.lef"
edited removed_pin 8 && expect removed_pin 1 "^FAIL pin ${pin//[/\\[} only in A" "$build/removed_pin.lef"

# Macro one row taller
awk '$1 == "SIZE" { $4 += 0.27; $0 = "  " $0 } { print }' "$lef_b" > "$build/size.lef"
edited size 2 && expect size 1 '^FAIL MACRO tau_engine SIZE' "$build/size.lef"

# An obstruction shrunk, which must pass
awk '
  $1 == "OBS" { inside = 1 }
  inside && $1 == "RECT" && !done { $2 = 1; $0 = "     " $0; done = 1 }
  { print }' "$lef_b" > "$build/obstruction.lef"
edited obstruction 2 && expect obstruction 0 '^LEF PASS' "$build/obstruction.lef"

# A statement the reader does not know
awk -v pin="$pin" '
  { print }
  $1 == "PIN" && $2 == pin { print "    PLANNED BY HAND ;" }' "$lef_b" > "$build/unknown_statement.lef"
edited unknown_statement 1 && expect unknown_statement 2 '^FAIL compare_lef: .* line [0-9]+: unexpected statement' \
  "$build/unknown_statement.lef"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS compare_lef faults: the releases match and every fault is caught"
