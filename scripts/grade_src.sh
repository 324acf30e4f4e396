#!/usr/bin/env bash
# Release 1.3's sources for a speed grade: release 1.2's rtl/ and tb/ with
# the ECO's patches (scripts/eco_src.sh), then the grade's own bench patch.
# The patched copies are what the grade's design.json names.
# usage: grade_src.sh DIR PATCH
set -euo pipefail
dir=$1
patch_file=$2
bash scripts/eco_src.sh "$dir"
patch -d "$dir" -p1 --forward --no-backup-if-mismatch --quiet < "$patch_file"
echo "$patch_file $(sha256sum < "$patch_file" | cut -d' ' -f1)" >> "$dir/patched.txt"
