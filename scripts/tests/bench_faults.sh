#!/usr/bin/env bash
# Top-level testbench in its macro-clock wrapper from random starts, on the RTL and on copies with one fault each
set -u

build=${BUILD_DIR:-build/bench_faults}
jobs=${THREADS:-2}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL bench faults: $tool is not on PATH"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# Sources and runs from design.json
if ! files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || [ -z "$files" ]; then
  echo "FAIL bench faults: design.json has no file list"
  exit 1
fi
if ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
    > "$build/runs.txt" || [ ! -s "$build/runs.txt" ]; then
  echo "FAIL bench faults: design.json has no bench runs"
  exit 1
fi

# build_bench NAME ROOT [BENCH]: builds the wrapper on the design files
# under ROOT, with every variable and memory random at the start
build_bench() {
  local dir=$build/$1
  local bench=${3:-tb/tau_engine_tb.sv}
  local sources=()
  for file in $files; do
    sources+=("$2/$file")
  done
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$jobs" --top-module tau_macro_idle_tb -Mdir "$dir/obj" -o sim \
      tb/models/*.sv "${sources[@]}" "$bench" tb/tau_macro_idle_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL bench faults $1: the build failed"
    tail -20 "$dir/build.log"
    return 1
  fi
}

# run_bench NAME LOG PLUSARGS SEED: returns 0 on BENCH PASS with a
# macro-clock summary
run_bench() {
  local dir=$build/$1
  local log=$2
  timeout 120 "$dir/obj/sim" $3 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+"$4" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
      && grep -q '^macro clocks: ' "$log"; then
    return 0
  fi
  return 1
}

# summary LOG FIELD: a figure of the wrapper's summary line
summary() {
  sed -n "s/^macro clocks: .*\b\([0-9][0-9]*\) $2.*$/\1/p" "$1" | tail -1
}

# Clean runs, each from its own random start: every run passes, every
# probe sees its macros clocked, and the workload run judges its idle window
build_bench clean . || exit 1
failed=0
number=0
while read -r args; do
  number=$((number + 1))
  log=$build/clean/run$number.log
  if ! run_bench clean "$log" "$args" "$number"; then
    echo "FAIL bench faults clean: run '$args' does not pass on the RTL"
    grep -m 5 -E 'ERROR|Error' "$log"
    failed=1
    continue
  fi
  banks=$(summary "$log" 'bank edges')
  weights=$(summary "$log" 'weight edges')
  idle=$(summary "$log" 'idle cycles')
  if [ -z "$banks" ] || [ "$banks" -eq 0 ] || [ -z "$weights" ] || [ "$weights" -eq 0 ]; then
    echo "FAIL bench faults clean: run '$args' saw no macro clock ($(grep '^macro clocks' "$log"))"
    failed=1
  elif [[ $args == *test=workload* ]] && { [ -z "$idle" ] || [ "$idle" -lt 5000 ]; }; then
    echo "FAIL bench faults clean: the workload run judged ${idle:-no} idle cycles, fewer than its idle window"
    failed=1
  else
    echo "PASS bench faults clean '$args': $(sed -n 's/^macro clocks: //p' "$log")"
  fi
done < "$build/runs.txt"
if [ $failed -ne 0 ]; then
  exit 1
fi

# plant NAME FILE OLD NEW RUN MESSAGE: replaces the one occurrence of OLD in
# a copy of rtl/FILE by NEW, and expects RUN to fail with MESSAGE in its log
plant() {
  local name=$1
  local copy=$build/$name/root
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! python3 - "$copy/rtl/$2" "$3" "$4" <<'EOF'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "FAIL bench fault $name: the edit does not match rtl/$2 exactly once"
    failed=1
    return
  fi
  build_bench "$name" "$copy" || { failed=1; return; }

  local log=$build/$name/run.log
  if ! run_bench "$name" "$log" "$5" 1 && grep -q "$6" "$log"; then
    echo "PASS bench fault $name: caught by '$5'"
  else
    echo "FAIL bench fault $name: '$5' does not fail with '$6'"
    failed=1
  fi
  grep -m 2 -E 'ERROR|Error' "$log"
}

# The gather's port-1 request comes out of reset high, so a bank is read
# before any event arrives
plant gather_request_reset tau_cone_gather.sv \
  $'    if (reset) begin\n      state <= IDLE;\n      pending <= 2\'d0;\n      current <= 1\'b0;\n      read_request <= \'0;' \
  $'    if (reset) begin\n      state <= IDLE;\n      pending <= 2\'d0;\n      current <= 1\'b0;\n      read_request <= 2\'b10;' \
  "+test=apb +seed=6" "bank macro [0-9]* clocked with no event in flight"

# The clock gate of bank macro 15 stays open
plant bank_gate_open tau_xbar.sv "      .enable(access)," "      .enable(access || m == 15)," \
  "+test=apb +seed=6" "bank macro 15 clocked with no event in flight"

# The APB-side reset synchronizer ignores test_mode
plant apb_reset_in_test_mode tau_engine.sv \
  $'    .async_reset_n(presetn),\n    .test_mode(test_mode),' \
  $'    .async_reset_n(presetn),\n    .test_mode(1\'b0),' \
  "+test=core_reset +seed=7" "no answer to a read with both resets held in test mode"

# The port output register takes the bank register one cycle early, which
# the crossbar's own assertion must report once the reset has acted
plant early_port_register tau_xbar.sv \
  "      read_data[p] <= bank_data[second_select[p]];" "      read_data[p] <= bank_data[first_select[p]];" \
  "+test=corner +seed=4" "tau_xbar: port [0-3] record missing"

# The bench without its assertion gate: from a random start the crossbar's
# assertion must fire before the power-on reset has acted, for one of the
# first few starts
name=assertions_from_start
mkdir -p "$build/$name"
bench=$build/$name/tau_engine_tb.sv
if [ "$(grep -cx '    \$assertoff;' tb/tau_engine_tb.sv)" -ne 1 ]; then
  echo "FAIL bench fault $name: the assertion gate is not exactly once in tb/tau_engine_tb.sv"
  failed=1
else
  grep -vx '    \$assertoff;' tb/tau_engine_tb.sv > "$bench"
  if build_bench "$name" . "$bench"; then
    caught=0
    for seed in 1 2 3 4 5 6; do
      log=$build/$name/run$seed.log
      run_bench "$name" "$log" "+test=corner +seed=4" "$seed"
      early=$(sed -n 's/^\[\([0-9]*\)\] %Error: tau_xbar.sv:[0-9]*: Assertion failed.*$/\1/p' "$log" | head -1)
      if [ -n "$early" ] && [ "$early" -lt 80000 ]; then
        echo "PASS bench fault $name: the crossbar assertion fired at $early ps from start $seed"
        caught=1
        break
      fi
    done
    if [ $caught -eq 0 ]; then
      echo "FAIL bench fault $name: no start out of 6 made the crossbar assertion fire before the reset"
      failed=1
    fi
  else
    failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS bench faults: every fault caught"
