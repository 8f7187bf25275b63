# ------------------------------------------------------------------
# eco.tcl   Timing and electrical ECO on the routed top
# ------------------------------------------------------------------
source $::env(TOP_SCRIPTS)/corners.tcl

set corners $::env(TOP_CORNERS)
open_top $::env(STAGE_INPUT) $corners $::env(SDC_FILE) 1 $::env(ROUTED_SPEF)
set block [ord::get_db_block]
file delete $::env(STAGE_REPORTS)/5_3_eco_drc.rpt
puts [timing_line "Routed, extracted"]

proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc misses {} {
    return [expr {[sta::worst_slack -max -scene slow] < 0.0 || [sta::worst_slack -min -scene fast] < 0.0 \
        || [violators -max_slew] || [violators -max_capacitance]}]
}

if {![misses]} {
    puts "No misses: the routed database stands"
    save_stage $::env(STAGE_OUTPUT)
    exit
}

# ========================= Edits ===================================
# Every cell keeps its place but those that the repair adds or resizes.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layers
global_route -start_incremental -allow_congestion

# The repair re-estimates each net that it changes. Without a source of
# estimates it falls back to wire-load models (EST-0027), and the changed
# nets then look all but free of wire. The global route's estimate
# becomes that source, and the extracted SPEF is read again over it, so
# that every unchanged net keeps its extracted wire.
estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ROUTED_SPEF)]
}
puts [timing_line "Extracted, estimates for changes"]

# The planned bus segments were kept from repair before routing. Here
# they are opened again, since their far repeaters' inputs are the
# slew misses that sign-off reports (P10).
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal -verbose

# A master of another Vt flavour has the same footprint and pins, so a
# Vt swap keeps its place and its wires.
proc same_footprint {old new} {
    regsub {_ASAP7_75t_(L|SL|R)$} $old "" old_base
    regsub {_ASAP7_75t_(L|SL|R)$} $new "" new_base
    return [expr {$old_base eq $new_base}]
}

set locked {}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] ne $master \
            && [same_footprint [dict get $before $name] $master]} {
        incr swapped
    }
    if {[dict exists $before $name] && [same_footprint [dict get $before $name] $master]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $changed] new or resized, $swapped Vt swaps kept in place"

# ========================= Wires of the touched nets ===============
# A net whose pins were added, resized or moved is routed afresh.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets: [dict size $touched] routed again"
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_3_eco_congestion.rpt -allow_congestion
global_connect

# ========================= Detailed route ==========================
# The global router's layers reach M8; signals stop at M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $::env(STAGE_REPORTS)/5_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

save_stage $::env(STAGE_OUTPUT)
