#!/usr/bin/env bash
# Apply one patch exactly
# With --offset a hunk may sit at other lines than the patch gives, for a patch that applies to two copies whose
# earlier patches differ; its context must still match exactly.

set -u -o pipefail
patch_file=$1
target=$2
refused='offset|fuzz|fail|reject|ignor|malformed|garbage'
if [[ ${3:-} == --offset ]]; then
  refused='fuzz|fail|reject|ignor|malformed|garbage'
fi

# Check first, so that a patch that misses leaves the copy as it was
output=$(patch -p1 --dry-run --forward --fuzz=0 --no-backup-if-mismatch -d "$target" -i "$(realpath "$patch_file")" 2>&1)
status=$?
if [[ $status -ne 0 ]] || grep -qiE "$refused" <<< "$output"; then
  echo "$output" | sed "s|^|apply_patch: $patch_file: |"
  echo "apply_patch: $patch_file does not apply cleanly to $target"
  exit 1
fi

patch -p1 --silent --forward --fuzz=0 --no-backup-if-mismatch -d "$target" -i "$(realpath "$patch_file")" || exit 1
echo "apply_patch: $patch_file applied to $target"
