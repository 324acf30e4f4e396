#!/usr/bin/env bash
# Fetch bound testbench on the RTL and on copies with one extra read stage
set -u

build=${BUILD_DIR:-build/fetch_bound}
jobs=${THREADS:-2}

if ! command -v verilator > /dev/null; then
  echo "FAIL fetch_bound faults: verilator is not on PATH"
  exit 1
fi
if ! [[ ${CLOCK_PERIOD:-} =~ ^[1-9][0-9]*$ ]]; then
  echo "FAIL fetch_bound faults: CLOCK_PERIOD must be core_clk's period in ps, not '${CLOCK_PERIOD:-}'"
  exit 1
fi
period_ns=$(printf '%d.%03d' $((CLOCK_PERIOD / 1000)) $((CLOCK_PERIOD % 1000)))
rm -rf "$build"
mkdir -p "$build"

# run_bench NAME XBAR FETCH: builds and runs the bench on the given units,
# leaves its output in $build/NAME/bench.log and returns 0 on BENCH PASS
run_bench() {
  local dir=$build/$1
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -j "$jobs" --top-module tau_fetch_bound_tb -Mdir "$dir/obj" -o sim \
      tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_32x46.sv rtl/tau_pkg.sv rtl/tau_clock_gate.sv \
      rtl/tau_sram_32x46.sv "$2" "$3" tb/tau_fetch_bound_tb.sv > "$dir/build.log" 2>&1; then
    echo "bench build failed" > "$dir/bench.log"
    tail -20 "$dir/build.log"
    return 2
  fi
  timeout 60 "$dir/obj/sim" +period_ns=$period_ns > "$dir/bench.log" 2>&1
  local last
  last=$(grep -v '^- ' "$dir/bench.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/bench.log"; then
    return 0
  fi
  return 1
}

figure() {
  sed -n 's/^FIGURE fetch_cycles_max \([0-9]*\)$/\1/p' "$1" | tail -1
}

failed=0

# Clean run
run_bench clean rtl/tau_xbar.sv rtl/tau_fetch.sv
status=$?
clean_max=$(figure "$build/clean/bench.log")
grep -E '^(bank|FIGURE|BENCH)' "$build/clean/bench.log"
if [ $status -ne 0 ] || [ -z "$clean_max" ] || [ "$clean_max" -gt 4 ]; then
  echo "FAIL fetch_bound clean: the bench does not pass on the RTL"
  grep ERROR "$build/clean/bench.log" | head -10
  exit 1
fi
echo "PASS fetch_bound clean: fetch_cycles_max $clean_max"

# Scratch copies
# The crossbar copy adds a register after the port output register and drops
# the unit's own assertion, so that only the testbench judges it.
mkdir -p "$build/rtl"
xbar_late=$build/rtl/tau_xbar.sv
sed -e 's/read_data\[p\] <= bank_data\[second_select\[p\]\];/port_data[p] <= bank_data[second_select[p]];/' \
    -e '/logic \[PORTS-1:0\]\[3:0\] second_select;/a\  logic [PORTS-1:0][45:0] port_data;' \
    -e '/^`ifndef SYNTHESIS/,/^`endif/d' \
    -e 's/^endmodule/  always_ff @(posedge clk) begin\n    read_data <= port_data;\n  end\n\nendmodule/' \
    rtl/tau_xbar.sv > "$xbar_late"

# The fetch copy waits one more cycle for each record, matching the late
# crossbar, so that every feature is still right and only the bound is missed.
fetch_late=$build/rtl/tau_fetch.sv
sed -e 's/logic \[2:0\]\[1:0\] read_valid;/logic [3:0][1:0] read_valid;/' \
    -e 's/read_valid\[2:1\] <= read_valid\[1:0\];/read_valid[3:1] <= read_valid[2:0];/' \
    -e 's/!(|read_valid\[1:0\]) \&\& |read_valid\[2\]/!(|read_valid[2:0]) \&\& |read_valid[3]/' \
    -e 's/read_valid\[2\]\[/read_valid[3][/g' \
    -e 's/logic \[2:0\]\[1:0\]\[1:0\] landing_pair;/logic [3:0][1:0][1:0] landing_pair;/' \
    -e 's/landing_pair\[2:1\] <= landing_pair\[1:0\];/landing_pair[3:1] <= landing_pair[2:0];/' \
    -e 's/landing_pair\[2\]\[p\]/landing_pair[3][p]/' \
    rtl/tau_fetch.sv > "$fetch_late"

# A fault whose edit no longer matches the RTL is a failure of this script
if [ "$(grep -o 'port_data' "$xbar_late" | wc -l)" -ne 3 ] || grep -q 'SYNTHESIS' "$xbar_late"; then
  echo "FAIL fetch_bound faults: the crossbar edit did not apply"
  exit 1
fi
if grep -qE 'read_valid\[2\]|landing_pair\[2\]|read_valid\[1:0\]\)' "$fetch_late" \
    || [ "$(grep -o 'read_valid\[3\]' "$fetch_late" | wc -l)" -ne 4 ]; then
  echo "FAIL fetch_bound faults: the fetch edit did not apply"
  exit 1
fi

# Fault 1: both units one cycle late, features right
run_bench late_pipeline "$xbar_late" "$fetch_late"
status=$?
late_max=$(figure "$build/late_pipeline/bench.log")
if [ $status -eq 1 ] && [ "$late_max" = "5" ]; then
  echo "PASS fetch_bound fault late_pipeline: caught, fetch_cycles_max $late_max"
else
  echo "FAIL fetch_bound fault late_pipeline: not caught as a 5-cycle fetch (status $status, fetch_cycles_max ${late_max:-none})"
  failed=1
fi
grep -m 3 ERROR "$build/late_pipeline/bench.log"

# Fault 2: late crossbar alone, so the fetch loads the previous record
run_bench late_crossbar "$xbar_late" rtl/tau_fetch.sv
status=$?
if [ $status -eq 1 ]; then
  echo "PASS fetch_bound fault late_crossbar: caught"
else
  echo "FAIL fetch_bound fault late_crossbar: not caught (status $status)"
  failed=1
fi
grep -m 3 ERROR "$build/late_crossbar/bench.log"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS fetch_bound faults: every fault caught"
