#!/usr/bin/env bash
# Fails when nextpnr dropped a constraint of the LPF, for example a clock on
# a net that synthesis renamed or removed.
set -euo pipefail

log=$1
if [ ! -s "$log" ]; then
  echo "check_constraints_used: no nextpnr log at $log" >&2
  exit 1
fi
if grep -E "ignoring clock constraint|does not exist in design|not found in design|unrecognised|unsupported" "$log"; then
  echo "check_constraints_used: nextpnr ignored part of the constraints, see $log" >&2
  exit 1
fi
grep -q "constraining clock net" "$log" || { echo "check_constraints_used: no clock constraint was applied" >&2; exit 1; }
