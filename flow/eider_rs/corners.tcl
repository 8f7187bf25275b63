# ------------------------------------------------------------------
# corners.tcl   Corners, tile views and figures of the top
# ------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/load.tcl

# ========================= Corners =================================
# Kit Liberty and the tile's view of each corner in one session
proc read_top_corners {corners} {
    define_corners {*}$corners
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach corner $corners {
        set pvt [dict get {slow SS typical TT fast FF} $corner]
        foreach tag [concat [kit_vt_tags] R] {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set file [lindex [lsort [glob [kit_lib_dir]/asap7sc7p5t_${group}_${tag}VT_${pvt}_nldm_*.lib*]] 0]
                read_liberty -corner $corner $file
            }
        }
        read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
    }
}

# The platform's clock wire is 51 ohm/um, and the tree runs on M5 with
# 19. M8 and M9 carry power only and get the extraction rules' values.
# The routing layers' capacitance is scaled by SIGNAL_CAP_SCALE: on the
# top's worst path of run P18C, extraction read 17 to 30% more
# capacitance on each net than the global route's estimate, and the path
# lost 115 ps between the two.
proc set_top_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set scale $::env(SIGNAL_CAP_SCALE)
    set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
    set scaled 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            incr scaled
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
            set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            incr scaled
        }
    }
    close $stream
    if {$scaled != 7} {
        error "set_top_rc: $scaled of 7 wire RC lines found in the platform's setRC.tcl"
    }
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Parasitics: placement, global_routing, or a SPEF path with CORNER
proc load_parasitics {source corners} {
    if {$source in {placement global_routing}} {
        estimate_parasitics -$source
        return
    }
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $source]
    }
}

# A database after placement. With a built tree the SDC propagates the
# clocks and counts port budgets from the registers' mean arrival, so
# the parasitics are loaded ahead of it.
proc open_top {path corners sdc built parasitics} {
    read_top_corners $corners
    read_db $path
    apply_dont_use
    set_top_rc
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {$parasitics ne ""} {
        load_parasitics $parasitics $corners
    }
    set ::clock_tree_built $built
    read_sdc $sdc
}

# ========================= Global routing layers ===================
# While M7 was its top layer, the global router took M7 as blocked over
# the tiles, whose obstructions reach M6 (half of M7's tracks were
# missing). M8 is its top layer instead, with no capacity, which opens
# M7 over the tiles and keeps every signal off M8. M2 and M3 keep a
# share of their tracks for the cells' pin access and for detours, and
# so does M5, whose second track pattern the router counts as twice the
# tracks. M4, M6 and M7 reach no pins, and their straps are counted
# already, so they keep less.
proc set_global_routing_layers {} {
    set above M[expr {[string range $::env(MAX_ROUTING_LAYER) 1 end] + 1}]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$above \
        -clock $::env(CLOCK_MIN_LAYER)-$above
    foreach layer {M2 M3 M5} {
        set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUSTMENT)
    }
    foreach layer {M4 M6 M7} {
        set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUSTMENT_UPPER)
    }
    set_global_routing_layer_adjustment $above 1.0
    block_tile_rows
}

# ========================= Tile rows ===============================
# Beside and below the tiles the top has no cells, and over them its
# one layer is M7, on which the rename and file wires cross the tiles.
# Left free, M2 to M6 of the 2 um strips between the die's edges and
# the tiles and of the channels drew the jogs of the file nets: P14b's
# global route left 1,880 tracks of overflow there, and 356 of its
# detailed route's 386 markers lay within 3 um of a tile's side, on M2
# to M6 against the tiles' edges and their M6 supply pins. These layers
# get no capacity in the tile rows, from the die's edge to TILE_ROW_GAP
# um short of the tiles' pin edge, so that every jog is taken in the
# spine.
proc block_tile_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set south_top [$die yMin]
    set north_bottom [$die yMax]
    foreach inst [$block getInsts] {
        if {![string match eider_tile* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
    set gap [expr {round($::env(TILE_ROW_GAP) * $dbu)}]
    set x0 [expr {double([$die xMin]) / $dbu}]
    set x1 [expr {double([$die xMax]) / $dbu}]
    set regions [list \
        [list $x0 [expr {double([$die yMin]) / $dbu}] $x1 [expr {double($south_top - $gap) / $dbu}]] \
        [list $x0 [expr {double($north_bottom + $gap) / $dbu}] $x1 [expr {double([$die yMax]) / $dbu}]]]
    set first [string range $::env(MIN_ROUTING_LAYER) 1 end]
    if {$::env(TILE_ROUTER_COPY)} {
        foreach inst [$block getInsts] {
            if {[string match eider_tile* [[$inst getMaster] getName]]} {
                set box [$inst getBBox]
                set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                set_global_routing_region_adjustment $region -layer M6 -adjustment 1.0
            }
        }
        puts "No capacity on M6 over the tiles"
    }
    foreach region $regions {
        for {set index $first} {$index <= 6} {incr index} {
            set_global_routing_region_adjustment $region -layer M$index -adjustment 1.0
        }
        puts [format "No capacity on M%d to M6 in %.3f %.3f %.3f %.3f" $first {*}$region]
    }
}

# ========================= The tiles as the global router sees them
# The global router takes the tiles' M6 obstruction as blocking five of
# the nine M7 tracks of every gcell above them as well: with T15's
# abstract it counts 1,719,492 track-gcells on M7, 2,693,117 with the
# tiles' M6 obstruction left out, which is what the straps leave. Short
# of M7 over the tiles, it put P15's file nets on M5 and M6 inside the
# tiles (8,438 tracks of overflow in the tile rows), where the detailed
# route left its 121 markers. While the global router builds its grid,
# each tile takes the master of a copy of the abstract without the M6
# obstruction, and M6 gets no capacity over the tiles instead (an
# adjustment of 1.0 over each tile); every other layer and pin is the
# abstract's. The tiles take their own master back before any timing,
# so that only the router's capacities see the copy. TILE_ROUTER_COPY
# = 0 leaves the abstract to the router.
proc tile_router_master {} {
    set db [ord::get_db]
    set copy [$db findMaster eider_tile_router]
    if {$copy ne "NULL"} {
        # A database saved after the global route holds the copy's
        # master already; its views are read once a session.
        if {[llength [get_lib_cells -quiet */eider_tile_router]] == 0} {
            tile_router_views
        }
        return $copy
    }
    set stream [open $::env(TILE_LEF)]
    set text [read $stream]
    close $stream
    set start [string first "  OBS" $text]
    set end [string first "  END" $text $start]
    if {$start < 0 || $end < 0} {
        error "tile_router_master: no OBS section in $::env(TILE_LEF)"
    }
    set obs [string range $text $start [expr {$end - 1}]]
    set kept [regsub -all {\n\s*LAYER M6 ;(\n\s*RECT[^\n]*)+} $obs "" stripped]
    if {$kept != 1} {
        error "tile_router_master: $kept M6 obstructions in $::env(TILE_LEF), one expected"
    }
    set text [string replace $text $start [expr {$end - 1}] $stripped]
    if {[regsub -line {^MACRO eider_tile$} $text {MACRO eider_tile_router} text] != 1
            || [regsub -line {^END eider_tile$} $text {END eider_tile_router} text] != 1} {
        error "tile_router_master: no MACRO eider_tile in $::env(TILE_LEF)"
    }
    set path [file join [file dirname $::env(STAGE_OUTPUT)] eider_tile_router.lef]
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    read_lef -library $path
    set copy [$db findMaster eider_tile_router]
    if {$copy eq "NULL"} {
        error "tile_router_master: $path gave no master"
    }
    tile_router_views
    return $copy
}

# The timer checks the copy's arcs against the tile's when a master is
# swapped (and crashes on a master without them), so the copy gets the
# tile's view of each corner under its own name.
proc tile_router_views {} {
    foreach corner $::env(TOP_CORNERS) {
        set view $::env(TILE_LIB_[string toupper $corner])
        set stream [open $view]
        set text [read $stream]
        close $stream
        if {[regsub {library \(([^)]*)\)} $text {library (\1_router)} text] != 1
                || [regsub {cell \("?eider_tile"?\)} $text {cell ("eider_tile_router")} text] != 1} {
            error "tile_router_master: no library or cell eider_tile in $view"
        }
        set lib [file join [file dirname $::env(STAGE_OUTPUT)] eider_tile_router_$corner.lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
        read_liberty -corner $corner $lib
    }
}

# Every tile takes the router's copy (1) or its own master (0)
proc tiles_for_router {on} {
    if {!$::env(TILE_ROUTER_COPY)} {
        return
    }
    set db [ord::get_db]
    if {$on} {
        set from [$db findMaster eider_tile]
        set to [tile_router_master]
    } else {
        set from [$db findMaster eider_tile_router]
        set to [$db findMaster eider_tile]
        if {$from eq "NULL"} {
            return
        }
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $from} {
            if {![$inst swapMaster $to]} {
                error "tiles_for_router: [$inst getName] kept [$from getName]"
            }
            incr count
        }
    }
    puts "Tiles on [$to getName]: $count"
}

# ========================= Fanout ==================================
# The repair holds every net to REPAIR_MAX_FANOUT loads. In P14b a
# BUFx24 drove 101 scan-enable pins at the west end, which the extracted
# route read at 440 ps of slew against 320.
proc repair_fanout_limit {} {
    if {$::env(REPAIR_MAX_FANOUT) > 0} {
        set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
    }
}

# ========================= Tile latency ============================
# Internal clock latency of a tile view: the mean of its earliest and
# latest register, rise and fall alike, in ps
proc tile_latency {corner} {
    set stream [open $::env(TILE_LIB_[string toupper $corner])]
    set text [read $stream]
    close $stream
    set values {}
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path" $text]
        if {$at < 0} {
            error "no ${side}_clock_tree_path in the $corner tile view"
        }
        set block [string range $text $at [expr {$at + 600}]]
        foreach {match value} [lrange [regexp -all -inline {values\("([0-9.]+)"\)} $block] 0 3] {
            lappend values $value
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at the tiles' registers in ps: the clock at each tile's
# pin, midway between early and late as sign-off takes it, plus the
# view's internal latency
proc tile_arrival {corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    set tiles [get_cells -filter "ref_name == eider_tile" *]
    foreach tile $tiles {
        set pin [get_pins [get_full_name $tile]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set sum [expr {$sum + 1e12 * [dict get $times clk $corner]}]
    }
    return [expr {$sum / [llength $tiles] + [tile_latency $corner]}]
}

# Mean arrival of a clock at the top's own registers in ps
proc register_arrival {clock corner} {
    return [expr {1e12 * [dict get [lindex [::clock_arrival::measure $clock] 2] $corner]}]
}

# ========================= Figures =================================
proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells, taps and fill with their areas, and the spine's utilization
proc area_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 fill 0 buffers 0 flops 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr figures taps
            dict set figures tap_area [expr {[dict get $figures tap_area] + [um2 $master]}]
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr figures fill
        } else {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + [um2 $master]}]
            if {[regexp {^(BUF|HB)} $name]} {
                dict incr figures buffers
            } elseif {[regexp {^SDF} $name]} {
                dict incr figures flops
            }
        }
    }
    dict set figures row_area $rows
    dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area]) / $rows}]
    return $figures
}

# Worst and total negative slack of one check at one corner, in ps
proc slack_figures {side corner} {
    return [list [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
}

proc timing_line {label} {
    return [format "%-24s setup SS %8.1f ps, TNS %9.1f ps   hold FF %7.1f ps, TNS %8.1f ps" \
        $label {*}[slack_figures max slow] {*}[slack_figures min fast]]
}

proc cell_line {} {
    set figures [area_figures]
    return [format "Cells %d (%d buffers), utilization %.1f %% of the spine rows" \
        [dict get $figures cells] [dict get $figures buffers] [dict get $figures utilization]]
}

# ========================= Lookup launch clock =====================
# Moves every flop of LOOKUP_CELLS to the leaf net that reaches one of
# them earliest, and returns the leaf nets that changed, by name.
proc lookup_early_leaf {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        foreach pattern $::env(LOOKUP_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                lappend flops $inst
                break
            }
        }
    }
    if {![llength $flops]} {
        error "lookup_early_leaf: no flop matches $::env(LOOKUP_CELLS)"
    }

    set best ""
    set best_arrival 1e30
    foreach inst $flops {
        set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
        if {$arrival < $best_arrival} {
            set best_arrival $arrival
            set best [[$inst findITerm CLK] getNet]
        }
    }

    set changed {}
    set moved 0
    foreach inst $flops {
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        if {$net ne $best} {
            dict set changed [$net getName] $net
            $pin disconnect
            $pin connect $best
            incr moved
        }
    }
    if {$moved} {
        dict set changed [$best getName] $best
    }
    puts [format "Lookup launch clock: %d of %d flops moved to %s (%.1f ps)" \
        $moved [llength $flops] [$best getName] $best_arrival]
    return $changed
}
