#!/usr/bin/env bash
# Writes the unified diff between the release 1.1 sources (the release 1.0
# sources with the image-freeze patch, as build/eco/src holds them) and a
# tree with the clock gating.
# Usage: power/patch_tree.sh BASE_TREE PATCHED_TREE > power/clock_gating.patch
set -euo pipefail
context=${PATCH_CONTEXT:-3}
base=$1
tree=$2
status=0
for file in $(cd "$tree" && find design.json rtl tb model tests -type f ! -name '*.pyc' | sort); do
  if [ -f "$base/$file" ]; then
    diff -U "$context" --label "a/$file" --label "b/$file" "$base/$file" "$tree/$file" || status=$?
  else
    diff -U "$context" --label /dev/null --label "b/$file" /dev/null "$tree/$file" || status=$?
  fi
  [ "$status" -le 1 ] || exit "$status"
  status=0
done
for file in $(cd "$base" && find design.json rtl tb model tests -type f ! -name '*.pyc' | sort); do
  if [ ! -f "$tree/$file" ]; then
    echo "removed file $file is not supported" >&2
    exit 2
  fi
done
