#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_false_path_fails.sh   Scan false-path check on faulty copies
# ------------------------------------------------------------------
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
tile_db=${SCAN_TILE_DB:-$root/build/eider_tile/final/6_final.odb}
top_db=${SCAN_TOP_DB:-$root/build/eider_rs/final/6_final.odb}
out=${SCAN_CASES_OUT:-$root/build/checks/scan_false_path}
openroad_run="openroad -threads 1 -no_splash -no_init -exit"
mkdir -p "$out"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ========================= Edits ===================================
cat > "$work/mutate.tcl" <<'TCL'
read_db $::env(MUTATE_IN)
set block [ord::get_db_block]

proc port_load {port pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                break
            }
        }
        if {[[$iterm getMTerm] getName] eq $pin} {
            return $iterm
        }
        set net [[[$iterm getInst] findITerm Y] getNet]
    }
}

switch $::env(MUTATE) {
    scan_in_d {
        # scan_in[2] also feeds a functional D pin
        set first [[port_load {scan_in[2]} SI] getInst]
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]] && $inst ne $first} {
                break
            }
        }
        set pin [$inst findITerm D]
        $pin disconnect
        $pin connect [[$block findBTerm {scan_in[2]}] getNet]
    }
    inverted_select {
        # first flop of chain 1 selected by an inverted scan_en
        set pin [[[port_load {scan_in[1]} SI] getInst] findITerm SE]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] case_select_inverter]
        [$inverter findITerm A] connect [[$block findBTerm scan_en] getNet]
        set net [odb::dbNet_create $block case_select_inverted]
        [$inverter findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
    }
    latch_logic {
        # latch Q also feeds a NAND2 input
        foreach inst [$block getInsts] {
            if {[string map {\\ {}} [$inst getName]] eq {g_lockup[3].g_chain[1].u_lockup/u_latch}} {
                set latch $inst
            }
            if {![info exists gate] && [string match NAND2* [[$inst getMaster] getName]]} {
                set gate $inst
            }
        }
        set pin [$gate findITerm A]
        $pin disconnect
        $pin connect [[$latch findITerm Q] getNet]
    }
}
puts "edited [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
write_db $::env(MUTATE_OUT)
TCL

# ========================= Real databases ==========================
status=0
CHECK_TILE_DB=$tile_db CHECK_TOP_DB=$top_db \
    $openroad_run "$root/scripts/check_scan_false_path.tcl" > "$out/real.log" 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q "^SCAN FALSE PATH PASS" "$out/real.log"; then
    echo "FAIL scan_false_path_fails: the real databases do not pass (exit $status, see $out/real.log)"
    exit 1
fi
echo "real databases pass: $(grep -c '^PASS' "$out/real.log") items"

# ========================= Faulty copies ===========================
wrong=0

# expect_fail NAME LEVEL EDIT PATTERN...
expect_fail() {
    local name=$1 level=$2 edit=$3
    shift 3
    local source=$tile_db copy=$work/$name.odb log=$out/$name.log
    if [ "$level" = top ]; then source=$top_db; fi
    if ! MUTATE_IN=$source MUTATE_OUT=$copy MUTATE=$edit \
            $openroad_run "$work/mutate.tcl" > "$out/$name.edit.log" 2>&1; then
        echo "case not run: $name, the copy could not be written (see $out/$name.edit.log)"
        wrong=1
        return
    fi
    local tile_copy=$tile_db top_copy=$top_db
    if [ "$level" = top ]; then top_copy=$copy; else tile_copy=$copy; fi
    local status=0
    CHECK_TILE_DB=$tile_copy CHECK_TOP_DB=$top_copy \
        $openroad_run "$root/scripts/check_scan_false_path.tcl" > "$log" 2>&1 || status=$?
    local missing=""
    for pattern in "^SCAN FALSE PATH FAIL" "$@"; do
        grep -q -- "$pattern" "$log" || missing="$missing '$pattern'"
    done
    if [ $status -ne 0 ] && [ -z "$missing" ]; then
        echo "case failed as it must: $name, $(grep '^edited' "$out/$name.edit.log"), exit $status"
        grep -A1 '^FAIL' "$log" | grep -v '^--' | sed 's/^/    /'
    else
        echo "case passed: $name, exit $status, missing$missing (see $log)"
        wrong=1
    fi
    rm -f "$copy"
}

expect_fail tile_scan_in_d tile scan_in_d \
    '^FAIL  tile scan_in\[2\]' '^      logic: .*/D (SDF'
expect_fail tile_inverted_select tile inverted_select \
    '^FAIL  tile scan_in\[1\]' 'select: .*/SE is driven by case_select_inverter/Y' \
    '^FAIL  tile scan_en' 'inverter: case_select_inverter/A'
expect_fail top_latch_logic top latch_logic \
    '^FAIL  lockup g_lockup\[3\]\.g_chain\[1\]' '^      logic: .*/A (NAND2'
exit $wrong
