# ------------------------------------------------------------------
# nets.tcl   Nets that a detailed route would leave open
# ------------------------------------------------------------------
# Names of the signal nets with two pins or more that have no wires,
# and, with with_guides = 1, no guides either. The detailed router
# routes a net only on its guides and says nothing of one without them.
proc unwired_nets {with_guides} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {$with_guides && [llength [$net getGuides]] > 0} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}
