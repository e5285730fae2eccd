#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/patched}
patch_file=eco/release_1_2.patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# TREES
mkdir -p "$work/a" "$work/b"
cp -r rtl tb model tests design.json "$work/a"/
cp -r "$folder"/rtl "$folder"/tb "$folder"/model "$folder"/tests "$work/b"/
/usr/bin/python3 eco/design_paths.py "$folder/design.json" --folder "$folder" --undo --output "$work/b/design.json"

# PATCH
# diff exits with 1 when the trees differ, which is the normal case here.
{
  echo "Release 1.2 patch on the release 1.1 sources. STATUS bits 15 to 12 read the open windows of codes 3 to 0,"
  echo "ID bits 7 to 4 read the metal revision (1), and the bench, model and cases follow them."
  echo "eco/make_patch.sh writes this file from an edited copy in build/patched, which make patched rebuilds from it."
  echo
  (cd "$work" && diff -ruN -x __pycache__ -x '*.pyc' a b || [ $? -eq 1 ]) \
    | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/'
} > "$patch_file.new"
mv "$patch_file.new" "$patch_file"
grep -c '^diff ' "$patch_file" | xargs echo "$patch_file: files changed:"
