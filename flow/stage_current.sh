#!/usr/bin/env bash
# Exits 0 when OUTPUT exists and OUTPUT.sha256 holds exactly HASH.
# Usage: flow/stage_current.sh OUTPUT HASH
set -euo pipefail

output=$1
hash=$2
[ -n "$hash" ] || exit 1
[ -s "$output" ] || exit 1
[ -f "$output.sha256" ] || exit 1
[ "$(cat "$output.sha256")" = "$hash" ]
