# ------------------------------------------------------------------
# clock_tree.tcl   Clock trees of the top, balance and repair
# ------------------------------------------------------------------
source $::env(TOP_SCRIPTS)/corners.tcl

set corners $::env(TOP_CORNERS)
open_top $::env(STAGE_INPUT) $corners $::env(SDC_FILE) 0 placement
puts [timing_line "Placed, ideal clocks"]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_buffer [$db findMaster [lindex $::env(CLOCK_BUFFERS) end]]
set clk_net [[$block findBTerm clk] getNet]

# ========================= Tiles off the tree ======================
# The tree builder puts the eight tile pins on a macro tree of its own,
# which reached the centre tiles 135 ps before the end tiles at SS.
# The pins come off the net here and get a balanced tree below.
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eider_tile"} {
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend tile_pins $pin
    }
}

# ========================= Register trees ==========================
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $::env(CLOCK_BUFFERS) \
    -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets
set register_roots [lmap iterm [$clk_net getITerms] {$iterm getInst}]

# ========================= Stray sinks =============================
# The tree builder hung a few registers on a leaf buffer 70 um away or
# more (load data flops of the east end on a ready-table leaf), which
# clocked them 60 ps after the mean. Every clk register further than
# 30 um from its leaf buffer moves to the nearest leaf.
proc location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
        lappend leaves [list $inst [location $inst]]
    }
}
set moved 0
foreach flop [flop_insts] {
    if {[[$flop getMaster] isBlock]} {
        continue
    }
    set pin [$flop findITerm CLK]
    if {[get_name [get_property [get_pins [$flop getName]/CLK] clocks]] ne "clk"} {
        continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_leaf_*_clk [[$driver getInst] getName]] == 0 && ![string match wire* [[$driver getInst] getName]]} {
        continue
    }
    set here [location $flop]
    if {[distance $here [location [$driver getInst]]] <= 30.0} {
        continue
    }
    set nearest ""
    foreach leaf $leaves {
        set far [distance $here [lindex $leaf 1]]
        if {$nearest eq "" || $far < $best} {
            set nearest [lindex $leaf 0]
            set best $far
        }
    }
    $pin disconnect
    $pin connect [[$nearest findITerm Y] getNet]
    incr moved
}

# Long-wire buffers of the clock nets that drive nothing now
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match wire* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "Stray clock sinks moved: $moved"

# ========================= Tile tree ===============================
# An H-tree in the spine, from one buffer under the clk port to one
# buffer for each tile column between its two tiles. Every tile pin
# sees the same buffers and wire lengths, and a buffer every 70 um
# keeps the tree's delay in its cells, so that it scales from SS to FF
# like the register tree.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tree_buffer {name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master $::clock_buffer
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round(($x * $dbu - [$master getWidth] / 2.0) / 54) * 54}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set columns {}
set spine_top 0
set spine_bottom 1e9
foreach pin $tile_pins {
    lassign [pin_centre $pin] x y
    dict lappend columns [format %.3f $x] $pin
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_bottom [expr {min($spine_bottom, double([$box yMin]) / $dbu)}]
    set spine_top [expr {max($spine_top, double([$box yMin]) / $dbu)}]
}
set middle [expr {round(($spine_bottom + $spine_top) / 2.0 / 0.27) * 0.27}]
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "tile clock pins in [llength $column_x] columns"
}
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                 [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set trunk_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}]

set trunk [tree_buffer tile_clk_trunk $trunk_x $middle $clk_net]
foreach pair {0 1} {
    set half [tree_buffer tile_clk_half$pair [expr {($trunk_x + [lindex $pair_x $pair]) / 2.0}] $middle $trunk]
    set branch [tree_buffer tile_clk_pair$pair [lindex $pair_x $pair] $middle $half]
    foreach column [lrange $column_x [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set index [lsearch $column_x $column]
        set leaf [tree_buffer tile_clk_column$index $column $middle $branch]
        foreach pin [dict get $columns $column] {
            $pin connect $leaf
        }
    }
}
set tile_root [$block findInst tile_clk_trunk]

# The tile tree's nets get the rule of the tree builder's root net
set rule [$clk_net getNonDefaultRule]
if {$rule ne "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match tile_clk_* [$inst getName]]} {
            [[$inst findITerm Y] getNet] setNonDefaultRule $rule
        }
    }
}

detailed_placement
estimate_parasitics -placement

# ========================= Constraints on the tree =================
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts [timing_line "Trees built"]

# ========================= Clock slew ==============================
# Sinks at the far end of a long leaf wire (two credit registers, and
# the reset sequencer's aclk registers 40 um from their leaf) saw 95 to
# 120 ps of slew at TT, where sign-off allows 60. The slow sinks of each
# such net get a buffer of their own beside them. The limit is taken at
# SS, whose slews are the larger.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "eider_tile"} {
        continue
    }
    if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
        dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set leaf_count 0
dict for {net pins} $slow_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [location [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) end] \
        -net [get_nets $net] \
        -load_pins $pins \
        -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
        -buffer_name clock_leaf$leaf_count
    incr leaf_count
}
puts "Clock leaf buffers for slow sinks: $leaf_count"
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ========================= Lookup launch clock =====================
# The lookup's launching flops stand within 12 um of one another, but
# the tree builder can give them leaves whose arrivals differ (P17: 418
# and 468 ps at SS), and the later leaf's flops then led the misses
# into the tiles. Every one of them takes the earliest of their leaves.
if {$::env(LOOKUP_EARLY_LEAF)} {
    lookup_early_leaf
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

proc arrival_line {label} {
    set line [format "%-24s" $label]
    foreach corner $::corners {
        append line [format "  %s: tiles %6.1f, clk %6.1f, aclk %6.1f ps" $corner \
            [tile_arrival $corner] [register_arrival clk $corner] [register_arrival aclk $corner]]
    }
    return $line
}
puts [arrival_line "Mean arrivals"]

# ========================= Balance =================================
# The top's clk registers are clocked at the tiles' mean arrival, the
# tiles' internal latency taken from their view, and the aclk registers
# at the same time, since aclk and clk are aligned at the ports.
# Whichever side is early gets delay buffers at its root.
set delay_master [lindex [get_lib_cells */$::env(DELAY_BUFFER)] 0]
set delay_count 0
proc delay_ahead {inst} {
    set input [$inst findITerm A]
    set box [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
    insert_buffer -buffer_cell $::delay_master \
        -load_pins [list [get_pins [$inst getName]/A]] \
        -location $location \
        -buffer_name clock_delay$::delay_count \
        -net_name clock_delay_net$::delay_count
    incr ::delay_count
}

proc refresh {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# The tiles are balanced at BALANCE_CORNER, where setup binds, with
# BALANCE_ROUTE_ALLOWANCE ps on the tiles' side: the routed register
# tree reads later than its placement estimate. P14b was balanced on
# the mean of SS and FF (-2.5 and +10.1 ps, tiles against the top's
# registers) and read -25.7 and -8.6 ps on its extracted route, the
# register tree 19.3 ps later at SS and the tiles' H-tree 3.9 ps
# earlier; the read data and lookup paths into the tiles lost the
# difference. FF then ends some 17 ps the other way, where the paths
# from the top into the tiles had 68 ps of hold to spare in P14b.
proc tile_offset {} {
    set corner $::env(BALANCE_CORNER)
    return [expr {[tile_arrival $corner] - [register_arrival clk $corner] - $::env(BALANCE_ROUTE_ALLOWANCE)}]
}

proc aclk_offset {} {
    set sum 0.0
    foreach corner $::corners {
        set sum [expr {$sum + [register_arrival clk $corner] - [register_arrival aclk $corner]}]
    }
    return [expr {$sum / [llength $::corners]}]
}

# Delay buffers go ahead of the early side's roots (the first list for
# a positive offset, the second for a negative one) until the offset is
# within half a buffer. Each batch measures the step for the next, and
# covers three quarters of the offset left, since the first buffer
# also unloads the port and reads short. The step is the offset's whole
# change, since a batch that overshoots changes its sign. Measured as
# the change of its size, a batch from +8.3 to -8.1 ps reads as a step
# of 0.2 ps and asks for dozens of buffers on the other side. In P19's
# first tree both sides then ended 450 to 500 ps later at SS.
proc balance {offset positive_roots negative_roots} {
    set step 0.0
    for {set round 0} {$round < 8} {incr round} {
        set before [$offset]
        if {$step > 0.0 && abs($before) < $step / 2.0} {
            break
        }
        set count [expr {$step > 0.0 ? max(1, int(0.75 * abs($before) / $step)) : 1}]
        set roots [expr {$before > 0 ? $positive_roots : $negative_roots}]
        if {![llength $roots]} {
            break
        }
        for {set index 0} {$index < $count} {incr index} {
            foreach root $roots {
                delay_ahead $root
            }
        }
        refresh
        set after [$offset]
        set step [expr {abs($before - $after) / $count}]
        puts [format "Balance round %d: offset %.1f ps, %d x %d delay buffers, offset %.1f ps" \
            $round $before $count [llength $roots] $after]
    }
}

balance tile_offset $register_roots [list $tile_root]
puts [arrival_line "clk balanced"]

set aclk_roots [lmap iterm [[[$block findBTerm aclk] getNet] getITerms] {$iterm getInst}]
balance aclk_offset $aclk_roots {}
puts [arrival_line "aclk balanced"]
puts "Clock delay buffers: $delay_count"

detailed_placement
refresh
report_clock_latency -include_internal_latency -digits 1
puts [timing_line "Balanced"]

# ========================= Timing repair ===========================
# Setup binds at SS and hold at FF. Hold keeps a margin because flat
# timing at the top reads a tile's hold 4 to 6 ps worse than the tile
# alone. Electrical repair keeps a margin for the routed wires.
repair_fanout_limit
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal -verbose
detailed_placement
estimate_parasitics -placement
puts [timing_line "Repaired"]

# Legalizing some 2,000 hold buffers moves their neighbours, which
# costs a few ps of setup, so setup is repaired once more.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [timing_line "Legal"]

# ========================= Result ==================================
report_clock_skew -digits 1
puts [cell_line]

save_stage $::env(STAGE_OUTPUT)
