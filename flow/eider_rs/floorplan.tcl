# ------------------------------------------------------------------
# floorplan.tcl   Die, tile rows and spine rows of eider_rs
# ------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/load.tcl

read_kit_lefs
read_lef $::env(TILE_LEF)
read_kit_libs slow
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
apply_dont_use
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ========================= Tiles ===================================
# Tile t serves port t, so its index comes from the instance name.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eider_tile"} {
        continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "no tile index in [$inst getName]"
    }
    dict set tiles $index $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "tiles found: [dict keys $tiles]"
}

set tile_master [$db findMaster eider_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# ========================= Die =====================================
# Four tiles a row, the spine between the rows, and the tiles on the
# core edges.
set strap_pitch  $::env(STRAP_PITCH)
set min_channel  $::env(TILE_CHANNEL)
set spine_height $::env(SPINE_HEIGHT)
set margin       $::env(DIE_MARGIN)
set site_width   0.054
set row_height   0.27

# Tiles step by whole M7 strap periods, so that every tile meets the
# straps alike, and the channel grows to the next period.
set tile_step [expr {ceil(($tile_width + $min_channel) / $strap_pitch) * $strap_pitch}]
set channel   [expr {$tile_step - $tile_width}]
if {$channel > $::env(TILE_CHANNEL_MAX)} {
    error [format "channel %.3f um is over %.1f um" $channel $::env(TILE_CHANNEL_MAX)]
}

# The tiles' pins lie on the tile's own M3 and M5 tracks. The core's
# corner, and with it every tile, stands on a multiple of 0.432 um (the
# site, 0.054, and both track pitches, 0.036 and 0.048), so that the pins
# also lie on the top's tracks. Off them, the router found no access to
# any M5 pin of a tile.
set pin_grid 0.432
set core_x0 [expr {ceil($margin / $pin_grid) * $pin_grid}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set spine   [expr {ceil($spine_height / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + 3 * $tile_step + $tile_width}]
set core_y1 [expr {$core_y0 + 2 * $tile_height + $spine}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [lmap value [list 0 0 $die_x1 $die_y1] {format %.3f $value}] \
    -core_area [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.3f $value}]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The 124.2 um tile step is an odd number of half M5 tracks, so a second
# M5 pattern half a track over carries the pins of the odd columns. With
# one pattern the router found no access to their clock pins.
make_tracks M5 -x_offset 0.036 -x_pitch 0.048 -y_offset 0.036 -y_pitch 0.048

puts [format "Tile %.3f x %.3f um, step %.3f um, channel %.3f um" $tile_width $tile_height $tile_step $channel]
puts [format "Die %.3f x %.3f um, spine %.3f um" $die_x1 $die_y1 $spine]

# ========================= Tile rows ===============================
# Tiles 0-3 form the south row and 4-7 the north row, west to east.
# The north row is mirrored (MX), so that every tile's pins, on its
# north edge in R0, face the spine.
dict for {index inst} $tiles {
    set x [expr {$core_x0 + ($index % 4) * $tile_step}]
    if {$index < 4} {
        set y $core_y0
        set orient R0
    } else {
        set y [expr {$core_y1 - $tile_height}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ========================= Tie cells ===============================
# Synthesis gives each module one tie cell for all its constants. Some
# constants (unused mask bits) reach every tile, so each load gets a tie
# cell of its own beside it.
set vt [lindex [kit_vt_tags] 0]
foreach {cell pin} [list TIELOx1_ASAP7_75t_$vt L TIEHIx1_ASAP7_75t_$vt H] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

# ========================= Spine rows ==============================
# Standard cells go in the spine only. Rows beside the tiles, in the
# channels and margins, are removed, and rows within the halo of the
# tiles' pin edges too.
set halo $::env(TILE_HALO)
set spine_y0 [expr {round(($core_y0 + $tile_height + $halo) * $dbu)}]
set spine_y1 [expr {round(($core_y1 - $tile_height - $halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
        odb::dbRow_destroy $row
    }
}
puts "Rows: [llength [$block getRows]]"

# ========================= Tile service regions ====================
# The dispatch steering gates (disp_valid) and the credit register of
# one tile serve that tile alone, so each tile's stand in a band of the
# spine beside its credit and disp_valid pins.
proc logic_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set band 6.0
dict for {index inst} $tiles {
    set members {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match {disp_valid*} $pin]} {
            set driver [logic_driver $iterm]
            if {$driver ne ""} {
                lappend members $driver
            }
        } elseif {$pin eq "credit" && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
                    lappend members [$load getInst]
                }
            }
        }
    }
    set x0 [expr {[[$inst getBBox] xMin] + round(20.0 * $dbu)}]
    set x1 [expr {$x0 + round(25.0 * $dbu)}]
    if {$index < 4} {
        set y0 $spine_y0
        set y1 [expr {$spine_y0 + round($band * $dbu)}]
    } else {
        set y0 [expr {$spine_y1 - round($band * $dbu)}]
        set y1 $spine_y1
    }
    set guide [odb::dbRegion_create $block tile$index]
    $guide setRegionType SUGGESTED
    odb::dbBox_create $guide $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $guide tile$index]
    foreach member [lsort -unique $members] {
        $group addInst $member
    }
    puts "Region tile$index: [llength [lsort -unique $members]] cells"
}

# ========================= Spine regions ===========================
# AXI4-Lite, enables and counters at the west end, dispatch, ready
# table and credit return in the centre under the rename ports, load
# registers at the east end. The centre spans the rename ports, and
# the ends are sized from their cells' area. The regions guide global
# placement only: the detailed placer keeps every other cell out of a
# region, so release.tcl removes them before legalization.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The load unit's decoded cycle bits and the ready table's cancel union
# feed the lookup of every entry, whose outputs reach all eight tiles:
# in P15 the cycle bits stood at the east end with the load unit (x =
# 395 to 402 um) and the cancel union at 323 to 350 um, and the lookup's
# outputs to the west tiles missed by 66.4 ps behind them. They get a
# square region of LOOKUP_REGION_SIDE um at the spine's centre, matched
# (LOOKUP_CELLS) ahead of their modules' regions. The scan swap makes
# every flop anew, outside its group, so global_place.tcl puts these
# back.
set regions [list \
    lookup $::env(LOOKUP_CELLS) \
    west   {u_axi/* u_counters/*} \
    centre {u_dispatch/* u_ready_table/* u_reset/* credit_q*} \
    east   {u_load/*}]
set members {}
set area {lookup 0.0 west 0.0 centre 0.0 east 0.0}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    dict for {region patterns} $regions {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend members $region $inst
                dict set area $region [expr {[dict get $area $region] + [master_area [$inst getMaster]]}]
                break
            }
        }
    }
}

# The inverters and buffers that the lookup's flops drive go with them:
# left in the load unit's region, they drew the flops' outputs out to
# the east end and back (P16: four wire buffers on each cycle bit).
set followers {}
foreach inst [dict get $members lookup] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other ne $inst && [$load isInputSignal] && [$other getGroup] eq "NULL"
                    && [regexp {^(INV|BUF)} [[$other getMaster] getName]]} {
                lappend followers $other
            }
        }
    }
}
set followers [lsort -unique $followers]
dict for {region list} $members {
    if {$region eq "lookup"} {
        continue
    }
    set kept {}
    foreach inst $list {
        if {$inst in $followers} {
            dict set area $region [expr {[dict get $area $region] - [master_area [$inst getMaster]]}]
        } else {
            lappend kept $inst
        }
    }
    dict set members $region $kept
}
foreach inst $followers {
    if {$inst ni [dict get $members lookup]} {
        dict lappend members lookup $inst
        dict set area lookup [expr {[dict get $area lookup] + [master_area [$inst getMaster]]}]
    }
}
puts "Lookup region: [llength $followers] inverters and buffers follow its flops"

set spine_span [expr {($spine_y1 - $spine_y0) / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
proc end_width {area height} {
    return [expr {max($::env(REGION_MIN_WIDTH), $area / $height / $::env(REGION_DENSITY))}]
}
set bounds [dict create \
    west   [list $core_x0 [expr {$core_x0 + [end_width [dict get $area west] $spine_span]}]] \
    centre [list [expr {$centre_x - $::env(RENAME_SPAN) / 2.0}] [expr {$centre_x + $::env(RENAME_SPAN) / 2.0}]] \
    east   [list [expr {$core_x1 - [end_width [dict get $area east] $spine_span]}] $core_x1]]

set side $::env(LOOKUP_REGION_SIDE)
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0 / $dbu}]
dict set bounds lookup [list [expr {$centre_x - $side / 2.0}] [expr {$centre_x + $side / 2.0}] \
    [expr {$spine_mid - $side / 2.0}] [expr {$spine_mid + $side / 2.0}]]
dict for {region span} $bounds {
    lassign $span x0 x1 y0 y1
    if {$y0 eq ""} {
        set y0 $spine_y0
        set y1 $spine_y1
    } else {
        set y0 [expr {round($y0 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
    }
    if {[llength [dict get $members $region]] == 0} {
        error "Region $region: no cells match [dict get $regions $region]"
    }
    set guide [odb::dbRegion_create $block $region]
    $guide setRegionType SUGGESTED
    odb::dbBox_create $guide [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1
    set group [odb::dbGroup_create $guide $region]
    foreach inst [dict get $members $region] {
        $group addInst $inst
    }
    puts [format "Region %-6s %8.3f to %8.3f um, %5d cells, %7.1f um2" $region $x0 $x1 \
        [llength [dict get $members $region]] [dict get $area $region]]
}

save_stage $::env(STAGE_OUTPUT)
