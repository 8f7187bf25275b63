# ------------------------------------------------------------------
# eco.tcl   Timing and electrical ECO on the routed top
# ------------------------------------------------------------------
source $::env(TOP_SCRIPTS)/corners.tcl

set corners $::env(TOP_CORNERS)
open_top $::env(STAGE_INPUT) $corners $::env(SDC_FILE) 1 $::env(ROUTED_SPEF)
set block [ord::get_db_block]
set eco $::env(ECO_STAGE)
file delete $::env(STAGE_REPORTS)/${eco}_drc.rpt
puts [timing_line "Routed, extracted"]

proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

# Centre of a cell, in um
proc cell_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock pins of the top's registers and latches whose slew is over
# CLOCK_SLEW_LIMIT at any corner loaded, by net
proc slow_clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "eider_tile"} {
            continue
        }
        if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
            dict lappend sinks [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $sinks
}

proc misses {} {
    return [expr {[sta::worst_slack -max -scene slow] < 0.0 || [sta::worst_slack -min -scene fast] < 0.0 \
        || [violators -max_slew] || [violators -max_capacitance] || [dict size [slow_clock_sinks]] > 0}]
}

if {![misses]} {
    puts "No misses: the routed database stands"
    save_stage $::env(STAGE_OUTPUT)
    exit
}

# ========================= The lookup's launch clock ===============
# The lookup's launching flops (LOOKUP_CELLS) stand within 12 um of one
# another at the spine's centre, but the register tree can give them
# leaf buffers whose arrivals differ: in P17 two leaves, 418 and 468 ps
# at SS, and the later leaf's flops led the misses into tiles 0 and 4.
# With LOOKUP_EARLY_LEAF = 1 every one of them takes the leaf net that
# reaches its flops earliest at SS, and both leaf nets are routed again.
set clock_nets {}
if {$::env(LOOKUP_EARLY_LEAF)} {
    set clock_nets [lookup_early_leaf]
}

# ========================= Edits ===================================
# Every cell keeps its place but those that the repair adds or resizes.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

# ========================= Clock slew ==============================
# The tree stage gives the slow sinks of a leaf net one buffer at their
# mean place. Where they stand far apart that buffer's wire is as long
# as the one it replaced: on P18 the lock-up latches of tiles 1 and 2
# (x = 97 to 237 um) shared one such buffer at x = 169 um, and two of
# them read 66.5 ps at TT in sign-off, over its 60 ps. Here the slow
# sinks of a net are grouped by place, no two in a group more than
# CLOCK_SINK_SPAN apart in x or y, and each group gets a buffer at its
# mean place.
set clock_leaves 0
dict for {net pins} [slow_clock_sinks] {
    set placed {}
    foreach pin $pins {
        lassign [cell_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        lappend placed [list $x $y $pin]
    }
    set groups {}
    foreach entry [lsort -real -index 0 $placed] {
        lassign $entry x y pin
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set fits 1
            foreach member $group {
                if {abs([lindex $member 0] - $x) > $::env(CLOCK_SINK_SPAN)
                    || abs([lindex $member 1] - $y) > $::env(CLOCK_SINK_SPAN)} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                lset groups $index [concat $group [list $entry]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $entry]
        }
    }
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) end] \
            -net [get_nets $net] \
            -load_pins [lmap member $group {lindex $member 2}] \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name eco_clock_leaf$clock_leaves
        puts [format "Clock leaf eco_clock_leaf%d on %s: %d sinks" $clock_leaves $net $count]
        incr clock_leaves
    }
}
puts "Clock leaf buffers for slow sinks: $clock_leaves"

# The repair re-estimates each net that it changes. Without a source of
# estimates it falls back to wire-load models (EST-0027), and the changed
# nets then look all but free of wire. The placement's estimate becomes
# that source, and the extracted SPEF is read again over it, so that
# every unchanged net keeps its extracted wire. The incremental router
# starts only after the repair, since on the tile it stopped the repair
# with GRT-0703 on a net that it updated.
estimate_parasitics -placement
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
repair_fanout_limit
# A pin swap moves nets between the pins of a cell that keeps its place,
# so their kept wires no longer reach their pins: P15's first ECO stopped
# in its detailed route's third pass with DRT-0206 (pins not visited)
# after 18 pin swaps. The repair swaps no pins.
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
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
# The leaf nets of the lookup's launch clock go too
dict for {name net} $clock_nets {
    dict set touched $name $net
}
# Nets with a marker of the earlier detailed route go too
set markers 0
if {[file exists $::env(STAGE_REPORTS)/$::env(ECO_EARLIER_DRC)]} {
    set stream [open $::env(STAGE_REPORTS)/$::env(ECO_EARLIER_DRC)]
    foreach name [regexp -all -inline {net:\S+} [read $stream]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr markers
        }
    }
    close $stream
}

# Each pin of a net to reroute is connected again, which marks the net
# for the incremental router. The router takes up only nets that it
# knows: a net that the repair created before the incremental route
# began got no guides and no wires (P15E: the 718 nets of the new
# buffers, open in sign-off's LVS). Each such net is therefore made
# again inside the incremental route, under its own name, with its pins
# moved over to it.
set_global_routing_layers
tiles_for_router 1
global_route -start_incremental -allow_congestion
set remade 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $nets_before $name]} {
        set fresh [odb::dbNet_create $block ${name}_eco_remade]
        $fresh setSigType [$net getSigType]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $fresh
        }
        foreach pin [$net getBTerms] {
            $pin disconnect
            $pin connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
        dict set touched $name $fresh
        incr remade
        continue
    }
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $net
    }
}
puts "ECO nets: [dict size $touched] routed again, $markers of them for router markers, $remade made again"
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/${::eco}_congestion.rpt -allow_congestion
tiles_for_router 0
global_connect

# Every net with two pins or more has wires or guides now, or the
# detailed route would leave it open without a message.
source $::env(TOP_SCRIPTS)/nets.tcl
set unguided [unwired_nets 1]
if {[llength $unguided] > 0} {
    error "ECO: [llength $unguided] nets have neither wires nor guides, first [lrange $unguided 0 4]"
}

# ========================= Detailed route ==========================
# The global router's layers reach M8; signals stop at M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
# A pin beside a new cell can be left with no access point, which stops
# the router (DRT-1231, on P12b's first ECO), named only in the log. The
# pin's net and the nets of the cells around it lose their wires, are
# taken up by the global router again, and the route starts again.
proc clear_around {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y0 [expr {2 * [$box yMin] - [$box yMax]}]
    set y1 [expr {2 * [$box yMax] - [$box yMin]}]
    set nets [dict create]
    if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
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
    tiles_for_router 1
    global_route -start_incremental -allow_congestion
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/${::eco}_access_congestion.rpt -allow_congestion
    tiles_for_router 0
    return [dict size $nets]
}

for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route \
        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
        -output_drc $::env(STAGE_REPORTS)/${eco}_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1} message]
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
    if {$iterm eq "NULL"} {
        error "$message: no pin $pin_name"
    }
    puts "No access point at $pin_name: [clear_around $iterm] nets around it rerouted"
}

# A net with two pins or more and no wires is open
set open [unwired_nets 0]
if {[llength $open] > 0} {
    error "ECO: [llength $open] nets left without wires by the detailed route, first [lrange $open 0 4]"
}

save_stage $::env(STAGE_OUTPUT)
