#!/usr/bin/env bash
# Request hold check on release 1.3's RTL, which must fail, and on release 1.6's, which must pass
set -u

build=${BUILD_DIR:-build/request_hold_faults}
rm -rf "$build"
mkdir -p "$build"

for file in release_1_6/rtl.patch release_1_6/tb.patch; do
  if [ ! -f "$file" ]; then
    echo "FAIL request_hold faults: $file is missing"
    exit 1
  fi
done

# copy DIR PATCH...: release 1.3's sources with the given patches
copy() {
  local dir=$1
  shift
  bash scripts/eco_src.sh "$dir" || return 1
  for file in "$@"; do
    patch -d "$dir" -p1 --forward --no-backup-if-mismatch --quiet < "$file" || return 1
  done
}

if ! copy "$build/src/fixed" release_1_6/rtl.patch release_1_6/tb.patch \
    || ! copy "$build/src/unfixed" release_1_6/tb.patch; then
  echo "FAIL request_hold faults: the release 1.6 patches do not apply"
  exit 1
fi

# Clean run
if ! RTL_ROOT=$build/src/fixed BUILD_DIR=$build/fixed scripts/request_hold_check.sh > "$build/fixed.log" 2>&1; then
  echo "FAIL request_hold faults: request_hold_check does not pass on release 1.6's RTL"
  grep -E '^(PASS|FAIL)' "$build/fixed.log"
  exit 1
fi
echo "PASS request_hold faults fixed: REQUEST_HOLD PASS"

# Release 1.3 raises the next request while the core still holds the last
# one. In apb_request_hold every port outcome is still right, so only the
# flop check can show it there.
RTL_ROOT=$build/src/unfixed BUILD_DIR=$build/unfixed scripts/request_hold_check.sh > "$build/unfixed.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$build/unfixed.log"
failed=0
for name in apb_request_hold apb_stop_answer apb_slow_answer; do
  if grep -q "^FAIL request_hold $name: request flops loaded .* [1-9][0-9]* changes while it was high" "$build/unfixed.log"; then
    echo "PASS request_hold fault $name: caught"
  else
    echo "FAIL request_hold fault $name: release 1.3's RTL not caught by the flop check"
    failed=1
  fi
done
if [ $status -eq 0 ]; then
  echo "FAIL request_hold faults: request_hold_check passed on release 1.3's RTL"
  failed=1
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS request_hold faults: release 1.3's RTL caught"
