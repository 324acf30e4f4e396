#!/usr/bin/env bash
# Four-state reset run of tau_engine on Icarus Verilog
set -u

# RTL_ROOT points the run at another copy of the design.json files, and
# RESET_X_BENCH at another copy of the bench
root=${RTL_ROOT:-.}
build=${BUILD_DIR:-build/reset_x}
outputs="cand_tready tau_tvalid tau_tlast apb_pready apb_pslverr scan_out"

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL reset_x: $tool is not on PATH"
    echo "RESET_X FAIL"
    exit 1
  fi
done

# Sources
if ! files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  echo "FAIL reset_x: design.json has no file list"
  echo "RESET_X FAIL"
  exit 1
fi
sources=("${RESET_X_BENCH:-tb/tau_reset_x_tb.sv}" tb/models/*.sv)
for file in $files; do
  if [ ! -f "$root/$file" ]; then
    echo "FAIL reset_x: $root/$file is missing"
    echo "RESET_X FAIL"
    exit 1
  fi
  sources+=("$root/$file")
done

# Build and run
mkdir -p "$build"
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s tau_reset_x_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  echo "FAIL reset_x: iverilog could not build the run"
  grep -v 'sorry: constant selects' "$build/compile.log" | head -20
  echo "RESET_X FAIL"
  exit 1
fi

timeout 300 vvp -n "$build/reset_x.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^[0-9.]+ ns ' "$build/sim.log"

# Results
failed=0
if [ $status -ne 0 ]; then
  echo "FAIL reset_x: vvp ended with status $status"
  failed=1
fi
for name in $outputs traffic; do
  if [ "$name" = traffic ]; then
    line=$(grep -E "^traffic (PASS|FAIL)" "$build/sim.log")
    result=${line#traffic }
  else
    line=$(grep -E "^output $name (PASS|FAIL)" "$build/sim.log")
    result=${line#output $name }
  fi
  if [ -z "$line" ]; then
    echo "FAIL reset_x $name: no result in $build/sim.log"
    failed=1
  elif [ "${result%% *}" = PASS ]; then
    echo "PASS reset_x $name: ${result#PASS }"
  else
    echo "FAIL reset_x $name: ${result#FAIL }"
    failed=1
  fi
done
if ! grep -qx 'RESET_X PASS' "$build/sim.log"; then
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "RESET_X FAIL"
  exit 1
fi
echo "RESET_X PASS"
