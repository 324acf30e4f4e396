#!/usr/bin/env bash
# The metal revision's sources: the spare base's, then the patches in metal/
# usage: metal_src.sh DIR
set -euo pipefail
dir=$1
bash scripts/grade_src.sh "$dir" spare/tb.patch

rm -rf "$dir/model" "$dir/tests"
cp -r model tests "$dir/"
patches=(metal/rtl.patch metal/tb.patch metal/model.patch)
for file in "${patches[@]}"; do
  if ! patch -d "$dir" -p1 --forward --no-backup-if-mismatch --quiet < "$file"; then
    echo "metal_src.sh: $file does not apply to the copies in $dir" >&2
    exit 1
  fi
done

# Cases from the patched model
rm -rf "$dir/tests/cases"
if ! python3 -B "$dir/model/gen_cases.py" --out "$dir/tests/cases" > "$dir/gen_cases.log" 2>&1; then
  tail -n 20 "$dir/gen_cases.log" >&2
  echo "metal_src.sh: the patched generator failed, log in $dir/gen_cases.log" >&2
  exit 1
fi

for file in "${patches[@]}"; do
  echo "$file $(sha256sum < "$file" | cut -d' ' -f1)" >> "$dir/patched.txt"
done
