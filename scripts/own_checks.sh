#!/usr/bin/env bash
# The project's own checks on the final layout, beside the sign-off run.
# For release 1.3's ECO: FLOW_DIR=build/eco, RTL_ROOT=build/eco/src (the
# patched RTL for the four-state reset run) and SCAN_ODB=build/flow/4_scan_swap.odb
# (the ECO starts from release 1.2's layout, which has the outline's start).
# For the 1.125 GHz grade: FLOW_DIR=build/g1125, RTL_ROOT=build/g1125/src and
# BENCH=build/g1125/src/tb/tau_engine_tb.sv, with make's CLOCK_PERIOD and
# FOOTPRINT in the environment for the bench runs and the floorplan check,
# and PLACE_START for the comparison of the placement start.
set -uo pipefail

threads=${THREADS:-8}
flow_dir=${FLOW_DIR:-build/flow}
out=${OUT_DIR:-build/own_checks}
mkdir -p "$out"
failures=()
count=0

check() {
  local name=$1
  shift
  count=$((count + 1))
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "   pass in $((SECONDS - start)) s"
  else
    echo "   FAIL in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/   /'
    failures+=("$name")
  fi
}

# The footprint file against one written afresh from release 1.2's database
compare_footprint() {
  FOOTPRINT_ODB="${FOOTPRINT_ODB:-build/flow/5_global_place.odb}" FOOTPRINT_OUT="$out/footprint.tsv" \
    $openroad_run scripts/footprint.tcl || return 1
  diff <(grep -v '^#' "$FOOTPRINT") <(grep -v '^#' "$out/footprint.tsv") || return 1
  echo "FOOTPRINT PASS: $FOOTPRINT is what ${FOOTPRINT_ODB:-build/flow/5_global_place.odb} holds"
}

final=$flow_dir/final.odb
openroad_run="openroad -no_init -no_splash -exit -threads $threads"

check scan_shift env BUILD_DIR="$out/scan_shift" MODEL_CACHE="$out/scan_models" SCAN_SETUP="${SCAN_SETUP:-tb/scan_shift_setup.py}" NETLIST="$flow_dir/final.v" CHAINS="$flow_dir/reports/final.scan_chains.tsv" \
  bash scripts/scan_shift_check.sh
check reset_x env RTL_ROOT="${RTL_ROOT:-.}" RESET_X_BENCH="${RESET_X_BENCH:-tb/tau_reset_x_tb.sv}" BUILD_DIR="$out/reset_x" \
  bash scripts/reset_x_check.sh
check fetch_bound env BUILD_DIR="$out/fetch_bound" THREADS="$threads" bash scripts/tests/fetch_bound_faults.sh
check slvt_share env ODB="$final" $openroad_run scripts/slvt_share.tcl
check outline env ODB="$final" SCAN_ODB="${SCAN_ODB:-$flow_dir/4_scan_swap.odb}" $openroad_run scripts/check_outline.tcl
check floorplan env ODB="$final" $openroad_run scripts/check_floorplan.tcl
# A grade on release 1.2's footprint: the committed footprint is still what
# release 1.2's database holds, and the abstract differs only in obstructions
if [ -n "${FOOTPRINT:-}" ]; then
  check footprint_source compare_footprint
  check abstract python3 scripts/compare_lef.py "${FOOTPRINT_LEF:-build/flow/views/tau_engine.lef}" "$flow_dir/views/tau_engine.lef"
fi
# A grade whose placement starts from release 1.2's: the committed start is
# still what release 1.2's global placement holds
if [ -n "${PLACE_START:-}" ]; then
  check place_start_source env OUT_DIR="$out/place_start" bash scripts/place_start_check.sh
fi
# Release 1.6's function: the request flops never change while the core's
# synchronized REQ is high
if [ -n "${REQUEST_HOLD:-}" ]; then
  check request_hold env RTL_ROOT="${RTL_ROOT:-.}" BUILD_DIR="$out/request_hold" bash scripts/request_hold_check.sh
fi
# The spare base: its spare map held to the plan
if [ -n "${SPARES_ODB:-}" ]; then
  check spares env ODB="$SPARES_ODB" $openroad_run scripts/check_spares.tcl
fi
# The gate-level bench that make views built is reused; it is rebuilt only when its sources differ
check idle_ratio env ODB="$final" SPEF="$flow_dir/final.spef" BUILD_DIR="$flow_dir/views/power" THREADS="$threads" \
  BENCH="${BENCH:-tb/tau_engine_tb.sv}" bash scripts/power_report.sh

echo
echo "$((count - ${#failures[@]})) passed, ${#failures[@]} failed${failures:+: ${failures[*]}}"
[ ${#failures[@]} -eq 0 ]
