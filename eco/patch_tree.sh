#!/usr/bin/env bash
# Writes the unified diff between the release 1.0 sources and a patched tree.
# Usage: eco/patch_tree.sh PATCHED_TREE > eco/image_freeze.patch
set -euo pipefail
tree=$1
cd "$(dirname "$0")/.."
status=0
for file in $(cd "$tree" && find design.json rtl tb model tests -type f ! -name '*.pyc' | sort); do
  if [ -f "$file" ]; then
    diff -u --label "a/$file" --label "b/$file" "$file" "$tree/$file" || status=$?
  else
    diff -u --label /dev/null --label "b/$file" /dev/null "$tree/$file" || status=$?
  fi
  [ "$status" -le 1 ] || exit "$status"
  status=0
done
