# ------------------------------------------------------------------
# global_route.tcl   Global route of the top, repair on its wires
# ------------------------------------------------------------------
source $::env(TOP_SCRIPTS)/corners.tcl

set corners $::env(TOP_CORNERS)
open_top $::env(STAGE_INPUT) $corners $::env(SDC_FILE) 1 placement
set congestion $::env(STAGE_REPORTS)/5_1_grt_congestion.rpt

# ========================= Global route ============================
# Signals stay on M2 to M7. M8 and M9 carry power only.
# The router may end with overflow after GRT_ITERATIONS rounds. Over
# the tiles it counts no M7 track in a gcell that a strap pair only
# partly covers, so a few file read nets that cross a tile in such a
# column stay over by one wire for the whole tile. The detailed route
# judges them; the overflow is reported here.
set_global_routing_layers

# The lookup's and the grant masks' buses (the repeater chains that end
# on tile pins matching LAYERED_BUS_PINS) take the clock nets' layers,
# M4 and up, which the router gives a net marked as a clock without
# register clock pins. Left to it, their 124 um trunks ran on M2 at
# 46 ohm/um (P12b). The mark is taken off before the database is saved.
proc layered_buses {pattern} {
    set block [ord::get_db_block]
    set todo {}
    foreach inst [$block getInsts] {
        if {![string match bus_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [regexp $pattern [[$iterm getMTerm] getName]]} {
                lappend todo $inst
                break
            }
        }
    }
    set nets {}
    while {[llength $todo]} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach name {Y A} {
            set term [$inst findITerm $name]
            if {$term eq "NULL" || [$term getNet] eq "NULL" || [dict exists $nets [[$term getNet] getName]]} {
                continue
            }
            set net [$term getNet]
            dict set nets [$net getName] $net
            set driver [$net getFirstOutput]
            if {$name eq "A" && $driver ne "NULL" && [string match bus_* [[$driver getInst] getName]]} {
                lappend todo [$driver getInst]
            }
        }
    }
    return [dict values $nets]
}
set layered {}
if {$::env(LAYERED_BUS_PINS) ne ""} {
    set layered [layered_buses $::env(LAYERED_BUS_PINS)]
    foreach net $layered {
        $net setSigType CLOCK
    }
}
puts "Bus nets on the upper layers: [llength $layered]"

# The router's copy of the tile is read before the pin access, which
# must know both masters for the swaps.
if {$::env(TILE_ROUTER_COPY)} {
    tile_router_master
}
pin_access
tiles_for_router 1
global_route -congestion_report_file $congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -allow_congestion -verbose
tiles_for_router 0
# The swaps leave the tiles' nets marked for new estimates, which the
# incremental repair below refuses (EST-0104) until an estimate from the
# placement clears the marks.
if {$::env(TILE_ROUTER_COPY)} {
    estimate_parasitics -placement
}
estimate_parasitics -global_routing
puts [timing_line "Global route"]

# ========================= Repair on routed wires ==================
# Moved and added cells are routed again incrementally. The last
# electrical repair follows hold repair, whose buffers push neighbours
# onto longer wires when they are legalized.
proc incremental {script} {
    global_route -start_incremental -allow_congestion
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental -congestion_report_file $::congestion -allow_congestion
    estimate_parasitics -global_routing
}

repair_fanout_limit
incremental {
    repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
}
puts [timing_line "Electrical repair"]

incremental {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal -verbose
}
puts [timing_line "Timing repair"]

incremental {
    repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
}
puts [timing_line "Wires repaired"]

# ========================= Result ==================================
foreach net $layered {
    $net setSigType SIGNAL
}
check_placement -verbose
puts [cell_line]

save_stage $::env(STAGE_OUTPUT)
