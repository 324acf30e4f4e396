#!/usr/bin/env bash
# Request flops held while the core can act on them, on a patched copy's RTL
set -u

# RTL_ROOT is a copy with rtl/ and tb/ as scripts/eco_src.sh and the
# release 1.6 patches leave it
root=${RTL_ROOT:-}
build=${BUILD_DIR:-build/request_hold}
jobs=${THREADS:-8}
period_ns=${PERIOD_NS:-0.941}
runs=("+test=apb_request_hold +seed=15" "+test=apb_stop_answer +seed=13" "+test=apb_slow_answer +seed=14")

fail() {
  echo "FAIL request_hold: $1"
  echo "REQUEST_HOLD FAIL"
  exit 1
}

if [ -z "$root" ]; then
  fail "RTL_ROOT must name a patched copy"
fi
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail "$tool is not on PATH"
  fi
done

# Sources, in design.json's order, then any unit the copy adds
if ! files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  fail "design.json has no file list"
fi
sources=()
for file in "$root"/tb/models/*.sv "$root/tb/tau_engine_tb.sv" "$root/tb/tau_request_hold_tb.sv"; do
  if [ ! -f "$file" ]; then
    fail "$file is missing"
  fi
  sources+=("$file")
done
for file in $files; do
  if [ ! -f "$root/$file" ]; then
    fail "$root/$file is missing"
  fi
  sources+=("$root/$file")
done
for file in "$root"/rtl/*.sv; do
  if ! printf '%s\n' "${sources[@]}" | grep -qxF "$file"; then
    sources+=("$file")
  fi
done

# Build
rm -rf "$build/obj" "$build"/*.log
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -j "$jobs" --top-module tau_request_hold_tb -Mdir "$build/obj" -o sim \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  fail "verilator could not build the bench, log in $build/build.log"
fi

# Runs, from the project root where the bench finds its cases
failed=0
for args in "${runs[@]}"; do
  name=${args%% *}
  name=${name#+test=}
  log=$build/$name.log
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/sim" $args +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  summary=$(grep -m 1 '^request flops loaded' "$log")
  if grep -qx 'REQUEST_HOLD PASS' "$log"; then
    echo "PASS request_hold $name: $summary"
  elif grep -qx 'REQUEST_HOLD FAIL' "$log"; then
    echo "FAIL request_hold $name: $summary"
    grep -m 3 'ERROR request flops' "$log"
    failed=1
  else
    echo "FAIL request_hold $name: no result in $log (status $status)"
    failed=1
  fi
  if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS request_hold $name bench: BENCH PASS"
  else
    echo "FAIL request_hold $name bench: no BENCH PASS in $log"
    grep -m 3 ' ERROR ' "$log" | grep -v 'ERROR request flops'
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "REQUEST_HOLD FAIL"
  exit 1
fi
echo "REQUEST_HOLD PASS"
