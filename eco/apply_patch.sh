#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:?usage: eco/apply_patch.sh FOLDER}
patch_file=eco/release_1_2.patch
work="$folder.new"

# COPY
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb model tests design.json "$work"/
find "$work" -name __pycache__ -prune -exec rm -rf {} +

# PATCH
# A hunk that needs an offset or fuzz stops the build as well as a rejected one, because either means that
# the release 1.1 sources are no longer those the patch was made on.
if ! log=$(patch -d "$work" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
             < "$patch_file" 2>&1); then
  echo "$log" >&2
  echo "error: $patch_file does not apply to the release 1.1 sources" >&2
  rm -rf "$work" "$folder"
  exit 1
fi
if grep -Eiq 'offset|fuzz' <<< "$log"; then
  echo "$log" >&2
  echo "error: $patch_file applies only with offsets or fuzz" >&2
  rm -rf "$work" "$folder"
  exit 1
fi

# DESIGN PATHS
/usr/bin/python3 eco/design_paths.py "$work/design.json" --folder "$folder"
rm -rf "$folder"
mv "$work" "$folder"
echo "$folder: release 1.1 sources with $patch_file"
