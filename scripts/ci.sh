#!/usr/bin/env bash
# Checks of every landing: model, function, own checks, flows through placement, early sign-off
set -uo pipefail

threads=${THREADS:-8}
flow_dir=${FLOW_DIR:-build/flow}
out=${OUT_DIR:-build/ci}
mkdir -p "$out"
failures=()
count=0
declare -A pids

result() {
  local name=$1 status=$2 seconds=$3
  count=$((count + 1))
  if [ "$status" -eq 0 ]; then
    echo "   pass in $seconds s"
  else
    echo "   FAIL in $seconds s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   /'
    failures+=("$name")
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  result "$name" $? $((SECONDS - start))
}

# A step that runs beside the following ones until finish waits for it
begin() {
  local name=$1
  shift
  echo "== $name, started beside the next steps"
  rm -f "$out/$name.seconds"
  (
    start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$out/$name.seconds"
    exit $status
  ) &
  pids[$name]=$!
}

finish() {
  local name=$1
  echo "== $name"
  wait "${pids[$name]}"
  local status=$?
  result "$name" $status "$(cat "$out/$name.seconds" 2>/dev/null || echo ?)"
}

# Model and generated cases
step model python3 model/tau_model.py --self-test
step cases python3 model/gen_cases.py --check

# Release 1.6's function: its patched copies, then the bench, mutants and
# coverage on them, beside the flow
spare_dir=${SPARE_DIR:-build/spare}
step spare_src make spare-src SPARE_DIR="$spare_dir"
begin function signoff run signoff/tau_engine_spare.toml --only lock,design,bench,mutants,coverage \
  --out "$out/signoff_function" -j "$threads"

# The macro-idle bench on every run and its planted faults, beside the flow
begin macro_idle env BUILD_DIR="$out/bench_faults" THREADS=2 bash scripts/tests/bench_faults.sh

# The 1.125 GHz grade's flow through global placement and scan stitching,
# at its own pinned thread count, beside the released flow's
grade_dir=${GRADE_DIR:-build/g1125}
begin grade_flow make -j2 grade-scan_stitch GRADE_DIR="$grade_dir"

# Flow through global placement and scan stitching. Synthesis and the unit
# areas are independent, so make runs them side by side.
step flow make -j2 scan_stitch FLOW_DIR="$flow_dir" THREADS="$threads"

# The spare base's flow through detailed placement, where its spare
# islands are made, at its own pinned thread count, once the released
# flow's threads are free
begin spare_flow make -j2 spare-detail_place SPARE_DIR="$spare_dir"

# Constraints and taps, then the floorplan and scan targets, on the stitched
# global placement. The keep-outs are judged on the floorplan's rows, so no
# legal placement is needed.
placed=$flow_dir/6_scan_stitch.odb
step early signoff run signoff/tau_engine.toml --early "$placed" --out "$out/signoff_early" -j "$threads"
step floorplan env ODB="$placed" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step footprint_faults env ODB="$placed" FOOTPRINT=flow/footprint_1_2.tsv BUILD_DIR="$out/footprint_faults" THREADS=2 \
  bash scripts/tests/footprint_faults.sh

# Own checks on release 1.6's RTL: the four-state reset run, and the
# request flops held while the core's synchronized REQ is high, which also
# runs on release 1.3's RTL and must fail there
step reset_x env RTL_ROOT="$spare_dir/src" BUILD_DIR="$out/reset_x" bash scripts/reset_x_check.sh
step request_hold_faults env BUILD_DIR="$out/request_hold_faults" THREADS="$threads" bash scripts/tests/request_hold_faults.sh
step fetch_bound env BUILD_DIR="$out/fetch_bound" THREADS="$threads" bash scripts/tests/fetch_bound_faults.sh

# The grade: its configuration's lock, design and bench, then constraints,
# taps, floorplan and pins on its stitched global placement, held to
# release 1.2's footprint
step grade_function signoff run signoff/tau_engine_1125.toml --only lock,design,bench --out "$out/signoff_grade_function" -j "$threads"
finish grade_flow
grade_placed=$grade_dir/6_scan_stitch.odb
step grade_early signoff run signoff/tau_engine_1125.toml --early "$grade_placed" --out "$out/signoff_grade_early" -j "$threads"
step grade_floorplan env ODB="$grade_placed" FOOTPRINT=flow/footprint_1_2.tsv openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step place_start_faults env GRADE_ODB="$grade_dir/4_scan_swap.odb" START_ODB="$flow_dir/5_global_place.odb" \
  BUILD_DIR="$out/place_start_faults" THREADS=2 bash scripts/tests/place_start_faults.sh

# The spare base: constraints, taps, floorplan and pins on its placed
# database, its spare map against the plan, and the spare map's and the
# mapping's planted faults
finish spare_flow
spare_placed=$spare_dir/8_detail_place.odb
step spare_early signoff run signoff/tau_engine_spare.toml --early "$spare_placed" --out "$out/signoff_spare_early" -j "$threads"
step spare_floorplan make -s spare-floorplan-check SPARE_ODB="$spare_placed"
step spare_map make -s spare-map-check SPARE_ODB="$spare_placed"
step spare_faults make -s spare-faults SPARE_ODB="$spare_placed" FAULT_DIR="$out/spare_faults"
step spare_map_faults make -s spare-map-faults SPARE_ODB="$spare_placed" FAULT_DIR="$out/spare_map_faults"

finish function
finish macro_idle

echo
if [ ${#failures[@]} -eq 0 ]; then
  echo "$count passed, 0 failed"
  exit 0
fi
echo "$((count - ${#failures[@]})) passed, ${#failures[@]} failed: ${failures[*]}"
exit 1
