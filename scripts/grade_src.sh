#!/usr/bin/env bash
# Release 1.6's sources for a database built from synthesis: release 1.2's
# rtl/ and tb/ with release 1.3's patches (scripts/eco_src.sh), the APB
# handshake and row staging fix in release_1_6/, then the database's own
# bench patch. The patched copies are what its design.json names.
# usage: grade_src.sh DIR PATCH
set -euo pipefail
dir=$1
patch_file=$2
bash scripts/eco_src.sh "$dir"
for file in release_1_6/rtl.patch release_1_6/tb.patch "$patch_file"; do
  if ! patch -d "$dir" -p1 --forward --no-backup-if-mismatch --quiet < "$file"; then
    echo "grade_src.sh: $file does not apply to the copies in $dir" >&2
    exit 1
  fi
  echo "$file $(sha256sum < "$file" | cut -d' ' -f1)" >> "$dir/patched.txt"
done
