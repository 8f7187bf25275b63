#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_level.sh   One level's sign-off run, passed on SIGNOFF PASS
# ------------------------------------------------------------------
# SIGNOFF OPEN and SIGNOFF PARTIAL exit 0, so the exit status alone
# cannot pass a level. The run passes only when its last line is
# SIGNOFF PASS.
#
#   scripts/signoff_level.sh CONFIGURATION OUT_FOLDER CORES
set -uo pipefail
config=$1
out=$2
cores=$3

log=$(mktemp)
trap 'rm -f "$log"' EXIT
signoff run "$config" -j "$cores" --out "$out" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 | sed 's/[[:space:]]*$//')
if [ "$verdict" != "SIGNOFF PASS" ]; then
    echo "FAIL $config: last line '${verdict:-none}', exit $status"
    exit 1
fi
echo "PASS $config: SIGNOFF PASS, exit $status"
exit "$status"
