#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv_fails.sh   The equivalence check must fail on a changed top
# ------------------------------------------------------------------
# Copies of the top RTL, each with one fault in the registered cancel
# union, the broadcasts' cancel check, the decoded counter or the ready
# table's reset copies, must each fail tests/equiv/run.sh. The cases
# run side by side, one core each.
set -uo pipefail
cd "$(dirname "$0")/../.."
verdicts=$(mktemp -d)
trap 'rm -rf "$verdicts"' EXIT

# check_fails(case number, label, file, sed expression)
check_fails() {
    local number=$1 label=$2 file=$3 expression=$4
    local work verdict=$verdicts/$1.verdict
    work=$(mktemp -d)
    cp rtl/top/*.sv "$work/"
    sed -i "$expression" "$work/$file"
    if cmp -s "$work/$file" "rtl/top/$file"; then
        echo "CASE BROKEN: $label changed nothing" > "$verdict"
    elif tests/equiv/run.sh "$work" > "$work/log" 2>&1; then
        echo "CASE MISSED: $label passed the equivalence check" > "$verdict"
    else
        echo "case failed as it must: $label ($(tail -n 1 "$work/log"))" > "$verdict"
    fi
    rm -rf "$work"
}

check_fails 1 "cancel union without the cycle before" eider_rs_ready_table.sv \
    's/cancel_late_q <= cancel_next | cancel | cancel_q\[0\];/cancel_late_q <= cancel_next | cancel;/' &
check_fails 2 "cancel union without this cycle's cancels" eider_rs_ready_table.sv \
    's/cancel_late_q <= cancel_next | cancel | cancel_q\[0\];/cancel_late_q <= cancel_next | cancel_q[0];/' &
check_fails 3 "broadcasts that ignore every cancel" eider_rs_ready_table.sv \
    's/now_live\[k\] = now_valid_q\[k\] \& ~|(now_mask_q\[k\] \& cancel_late_q);/now_live[k] = now_valid_q[k];/' &
check_fails 4 "decoded counter one count late" eider_rs_load.sv \
    's/cycle_bit <= cycle_bit_next;/cycle_bit <= cycle_bit_next \& 8'"'"'h7f;/' &
check_fails 5 "ready row 5 left out of the core reset" eider_rs_ready_table.sv \
    's/if (!rst_row_n\[i\/ROW\]) begin/if (!rst_row_n[i\/ROW] \&\& i\/ROW != 5) begin/' &
wait

status=0
for number in 1 2 3 4 5; do
    if [ ! -f "$verdicts/$number.verdict" ]; then
        echo "CASE $number LEFT NO VERDICT"
        status=1
        continue
    fi
    cat "$verdicts/$number.verdict"
    grep -q '^case failed as it must' "$verdicts/$number.verdict" || status=1
done
exit $status
