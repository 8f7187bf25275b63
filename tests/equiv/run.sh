#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   Sequential equivalence of the top against its reference RTL
# ------------------------------------------------------------------
# The reference is the top RTL of the freeze (reference/, three files
# copied unchanged from commit 9015426). The check elaborates both
# tops with the tiles and the AXI slave as black boxes, matches their
# signals by name (equiv_make), and proves every matched signal by
# induction over EQUIV_DEPTH cycles (equiv_induct). The tiles, the AXI
# slave, the kit's clock gates and the scan lock-up latches are taken
# out first: the signals that they drove become inputs of both tops,
# and the signals that they read stay compared. The AXI slave is left
# out because its readies became registers after the freeze, a change
# of its cycles that the bench checks. Every
# register counts as clocked by one clock, which the clock gates of the
# AXI registers do not change, since those are the same in both tops.
# equiv_simple is not used: it proved a top whose broadcasts ignored
# every cancel (tests/cases/equiv_fails.sh keeps such cases).
# It fails unless every equivalence is proven (equiv_status -assert).
#
#   tests/equiv/run.sh [gate RTL folder]     default: rtl/top
set -euo pipefail
cd "$(dirname "$0")/../.."
GATE=${1:-rtl/top}
DEPTH=${EQUIV_DEPTH:-4}
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT

# File lists on one line each, since a script line ends a command
files() { tr '\n' ' '; }
common="rtl/eider_pkg.sv tests/equiv/kit_cells.sv $(ls rtl/common/*.sv | files) rtl/tile/eider_tile_pkg.sv $(ls rtl/tile/*.sv | grep -v _pkg.sv | files)"
reference_top="$(ls rtl/top/*.sv | while read -r f; do b=$(basename "$f"); [ -f tests/equiv/reference/$b ] && echo tests/equiv/reference/$b || echo "$f"; done | files)"
gate_top="$(ls "$GATE"/*.sv | files)"

cat > "$WORK/equiv.ys" <<YS
read_slang --top eider_rs --blackboxed-module eider_tile --blackboxed-module eider_rs_axi $common $reference_top
hierarchy -top eider_rs
proc; memory; flatten; opt_clean
delete t:eider_tile t:eider_rs_axi t:ICGx1_ASAP7_75t_R t:DLLx1_ASAP7_75t_R
setundef -undriven -expose
rename eider_rs gold
design -stash gold
read_slang --top eider_rs --blackboxed-module eider_tile --blackboxed-module eider_rs_axi $common $gate_top
hierarchy -top eider_rs
proc; memory; flatten; opt_clean
delete t:eider_tile t:eider_rs_axi t:ICGx1_ASAP7_75t_R t:DLLx1_ASAP7_75t_R
setundef -undriven -expose
rename eider_rs gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv

equiv_induct -seq $DEPTH
equiv_status -assert
YS
yosys -q -l "$WORK/equiv.log" -s "$WORK/equiv.ys" > /dev/null 2>&1 || {
    tail -n 40 "$WORK/equiv.log"
    echo "EQUIVALENCE FAIL: $GATE against the reference RTL"
    exit 1
}
grep -E "Found [0-9]+ \\\$equiv cells|proven|unproven" "$WORK/equiv.log" | tail -n 5
echo "EQUIVALENCE PASS: $GATE against the reference RTL"
