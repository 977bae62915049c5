#!/usr/bin/env bash
# Prints one sha256 over a tool version string and the named input files.
# Usage: flow/input_hash.sh "<tool version and options>" file...
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "input_hash: need a tool string and at least one input file" >&2
  exit 2
fi
tool=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "input_hash: missing input $file" >&2
    exit 2
  fi
done

# Names are sorted with a fixed collation so that the hash does not depend
# on the caller's order or locale.
{
  printf 'tool %s\n' "$tool"
  printf '%s\n' "$@" | LC_ALL=C sort -u | while IFS= read -r file; do
    printf 'file %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
} | sha256sum | cut -d' ' -f1
