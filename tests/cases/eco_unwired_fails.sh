#!/usr/bin/env bash
# ------------------------------------------------------------------
# eco_unwired_fails.sh   The routed ECO's open-net guard on a routed
# database (none) and on a copy with one net's wires and guides taken
# away (that net)
# ------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
db=${ECO_NETS_DB:-$root/build/eider_rs/final/6_final.odb}
out=${ECO_NETS_OUT:-$root/build/checks/eco_unwired}
mkdir -p "$out"
cat > "$out/run.tcl" <<'TCL'
read_db $::env(ECO_NETS_DB)
source $::env(ECO_NETS_ROOT)/flow/eider_rs/nets.tcl
set block [ord::get_db_block]
if {[llength [unwired_nets 0]] != 0} {
    puts "FAIL eco_unwired intact: [llength [unwired_nets 0]] nets without wires, first [lrange [unwired_nets 0] 0 2]"
    exit 1
}
# the first routed signal net with a driver and a load loses its wires and guides
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
        break
    }
}
set name [$net getName]
odb::dbWire_destroy [$net getWire]
$net clearGuides
set found [unwired_nets 1]
if {$found ne [list $name]} {
    puts "FAIL eco_unwired stripped: expected $name alone, found [llength $found]: [lrange $found 0 2]"
    exit 1
}
puts "PASS eco_unwired: none on the routed database, $name alone once its wires and guides are taken away"
TCL
ECO_NETS_DB=$db ECO_NETS_ROOT=$root openroad -threads 1 -no_splash -exit "$out/run.tcl" > "$out/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) eco_unwired" "$out/run.log" || echo "FAIL eco_unwired: no verdict (see $out/run.log)"
if [ $status -ne 0 ] || ! grep -q "^PASS eco_unwired" "$out/run.log"; then
    exit 1
fi
