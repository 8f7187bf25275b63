#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_verdict_fails.sh   make's level step against each verdict
# ------------------------------------------------------------------
# A stand-in signoff on PATH ends with a chosen verdict and exit
# status, and `make signoff-tile` must pass on SIGNOFF PASS alone.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/bin"
cat > "$work/bin/signoff" <<'STUB'
#!/usr/bin/env bash
echo "timing  setup  fail"
[ -n "$VERDICT" ] && echo "$VERDICT"
exit "$VERDICT_EXIT"
STUB
chmod +x "$work/bin/signoff"

# verdict, exit status of the run, expected result of the step
cases=(
    "SIGNOFF PASS|0|pass"
    "SIGNOFF OPEN|0|fail"
    "SIGNOFF PARTIAL|0|fail"
    "SIGNOFF FAIL|1|fail"
    "SIGNOFF ERROR|2|fail"
    "|0|fail"
)

wrong=0
for entry in "${cases[@]}"; do
    IFS='|' read -r verdict code expected <<< "$entry"
    rm -rf "$work/build"
    env PATH="$work/bin:$PATH" VERDICT="$verdict" VERDICT_EXIT="$code" \
        make --no-print-directory signoff-tile BUILD="$work/build" > "$work/make.log" 2>&1
    status=$?
    result=$([ "$status" -eq 0 ] && echo pass || echo fail)
    if [ "$result" = "$expected" ]; then
        echo "ok    '${verdict:-no verdict}' (exit $code): step ${result}ed"
    else
        echo "WRONG '${verdict:-no verdict}' (exit $code): step ${result}ed, expected $expected"
        tail -n 5 "$work/make.log"
        wrong=$((wrong + 1))
    fi
done

if [ "$wrong" -ne 0 ]; then
    echo "FAIL signoff verdict: $wrong of ${#cases[@]} cases judged wrongly"
    exit 1
fi
echo "PASS signoff verdict: ${#cases[@]} of ${#cases[@]} cases judged as expected"
