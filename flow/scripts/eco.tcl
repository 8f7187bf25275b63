# ------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/back_end.tcl

set corners $::env(TILE_CORNERS)
set spef $::env(STAGE_REPORTS)/5_3_eco_input.spef

# ========================= Extraction ==============================
# Extraction drops the router's patches, so it runs in a session of its
# own. Without the patches the kept wires showed about 900,000 markers.
exec env EXTRACT_SPEF=$spef openroad -threads 1 -no_splash -no_init -exit $::env(FLOW_SCRIPTS)/extract.tcl \
    >@ stdout 2>@ stderr
read_corner_libs $corners
read_db $::env(STAGE_INPUT)
apply_dont_use
set_back_end_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts [timing_line "Routed"]

# A master of another Vt flavour has the same footprint and pins
proc same_footprint {old new} {
    regsub {_ASAP7_75t_(L|SL|R)$} $old "" old_base
    regsub {_ASAP7_75t_(L|SL|R)$} $new "" new_base
    return [expr {$old_base eq $new_base}]
}

# Only added and resized cells move; a Vt swap keeps its place. The
# moving cells keep a site clear on each side, so that none of them
# abuts a routed cell and takes its pins' access points.
proc legalize_eco {before} {
    set locked {}
    set moving {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $before $name] && [same_footprint [dict get $before $name] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend moving [$inst getName]
        }
    }
    set moving_cells [lmap name $moving {sta::find_instance $name}]
    set_placement_padding -instances $moving_cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $moving_cells -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "Legalized [llength $moving] added or resized cells"
}

# Masters and places ahead of every change: cells that are added,
# resized or moved from here on are legalized and rerouted.
set before [cell_masters]
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# ========================= Useful skew at clock gates ===============
clock_late_gates
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts [timing_line "Useful skew"]

# The repair re-estimates each net that it changes. Without a source of
# estimates it falls back to wire-load models (EST-0027), which left
# the changed nets all but free of wire: ECO3 estimated -8.0 ps and
# read -149.9 ps once extracted. An estimate of their wires becomes
# that source, and the extracted SPEF is read again over it, so that
# every unchanged net keeps its extracted wire.
# The source is set after the skew buffers: set ahead of them,
# insert_buffer stopped in the detailed placer's legalCellPos (SIGFPE).
# The tile's routed database holds no global route that the estimator
# can read (EST-0005), so its estimates come from the placement, the
# same Steiner trees and layer RC as the stages before the route.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $spef
}
puts [timing_line "Extracted, estimates for changes"]

# ========================= Repair ==================================
# Changed nets are estimated by the resizer, the rest keep their
# extracted parasitics.
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
legalize_eco $before

# ========================= SLVT budget =============================
# Repair swaps to SLVT freely. Over the budget, the SLVT cells with the
# most slack outside the SLVT modules go back to the primary flavour,
# which keeps their footprint.
set slvt_cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]
set cells [llength [get_cells -filter "ref_name !~ TAPCELL* && ref_name !~ FILLER*" *]]
set excess [expr {[llength $slvt_cells] - int($::env(SLVT_MAX_SHARE) * $cells)}]
if {$excess > 0} {
    set fixed_paths {}
    set children [netlist_children [synth_netlist]]
    foreach module $::env(SLVT_MODULES) {
        lappend fixed_paths {*}[module_paths $children $::env(DESIGN_NAME) "" $module]
    }
    set ranked {}
    foreach cell $slvt_cells {
        set name [get_full_name $cell]
        if {[lsearch -glob $fixed_paths "[lindex [split $name /] 0]"] >= 0} {
            continue
        }
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $cell]
    }
    set primary [lindex [kit_vt_tags] 0]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [sta::sta_to_db_inst [lindex $entry 1]]
        regexp {^(.*_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> base
        $inst swapMaster [[ord::get_db] findMaster ${base}${primary}]
    }
    puts "SLVT budget: $excess cells back to $primary"
}
puts [format "SLVT share: %d of %d cells" \
    [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]] $cells]
puts [timing_line "Repaired"]

# ========================= Reroute =================================
# Nets on added, resized or moved cells lose their wires and get new
# guides; a Vt swap keeps its footprint and pins, and its wires. Nets
# on the cells that abut a changed cell in its row lose their wires
# too, since a new neighbour can take a pin's only access point. Every
# net keeps its guide, so that the router can move any wire that a
# marker touches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [same_footprint [dict get $before $name] [[$inst getMaster] getName]]
        && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Cells of each row, and those within 0.5 um of a changed cell
set rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {$dbu / 2}]
set neighbours [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry xmin xmax other
        if {$xmax < $x0 || $xmin > $x1 || $other eq $inst} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set neighbours [$net getName] $net
            }
        }
    }
}
# The incremental router starts only here. Started ahead of the repair,
# it stopped the repair of T15 with GRT-0703 on a net that it updated.
# Each pin of a net to reroute is connected again, which marks the net
# for the router.
global_route -start_incremental
foreach net [concat [dict values $touched] [dict values $neighbours]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $net
    }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_3_eco_congestion.rpt
puts "Rerouting [dict size $touched] nets of [llength $changed] changed cells and [dict size $neighbours] of their neighbours"

# With ECO_REROUTE = all, every other signal net loses its wires too and
# keeps its guide, so that the router starts from guides alone, as in
# the first detailed route. Kept wires around a few hundred new cells
# slowed its convergence more than a whole route costs.
if {$::env(ECO_REROUTE) eq "all"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "Rerouting all: $cleared more nets lose their wires and keep their guides"
}

# A pin that still has no access point stops the router (DRT-1231),
# named only in the log. The pin's net and the nets of the cells beside
# it, in its row and the rows above and below, lose their wires and
# are taken up by the global router again, and the route starts again.
proc clear_around {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y0 [expr {2 * [$box yMin] - [$box yMax]}]
    set y1 [expr {2 * [$box yMax] - [$box yMin]}]
    set nets [dict create [[$iterm getNet] getName] [$iterm getNet]]
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $net
        }
    }
    # Without a report file named, the router wrote its congestion
    # report under an unreadable name in the working folder.
    global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_3_eco_access_congestion.rpt
    return [dict size $nets]
}

# The repaired database, for a look at what the router meets
write_db $::env(STAGE_REPORTS)/5_3_eco_repaired.odb

for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(STAGE_REPORTS)/5_3_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 6 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$message: no pin $pin_name"
    }
    puts "No access point at $pin_name: [clear_around $iterm] nets around it rerouted"
}

save_stage $::env(STAGE_OUTPUT)
