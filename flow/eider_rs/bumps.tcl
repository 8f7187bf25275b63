# ------------------------------------------------------------------
# bumps.tcl   Bump centres of eider_rs and their IR feed points
# ------------------------------------------------------------------
# Bumps sit on a 50 um checkerboard centred on the die, VDD and VSS
# alternating, each a 25 um pad. grid.tcl aligns the M9 straps to the
# same lattice. Writes bumps.csv (net and centre of each bump) and
# bump_sources.toml (feed points on the M9 straps under each pad).
#
# A pad joins each of its net's M9 straps over the whole length that
# it covers. The feed points therefore stand on each such strap at
# 5 um intervals across the pad, not at its centre alone: fed at
# the centre only, P7's VDD read 2.50 % of drop, 7.2 mV on average, most
# of it in the 2 um of strap around each point.

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]

set pitch 50.0
set pad 25.0
set half [expr {$pad / 2.0}]
# Feed points lie 5 um apart along a strap, the outermost 2.5 um
# inside the pad's edge (sign-off gives each point a 2 um square).
set feed_step 5.0
set feed_offsets {}
for {set k -2} {$k <= 2} {incr k} {
    lappend feed_offsets [expr {$k * $feed_step}]
}

# ========================= Lattice =================================
# Centres half a pitch off the die centre, so that the array holds as
# many VDD as VSS bumps. Every pad lies inside the die.
set columns [expr {int(($die_x1 - $die_x0 - $pad) / $pitch / 2.0 + 0.5)}]
set rows    [expr {int(($die_y1 - $die_y0 - $pad) / $pitch / 2.0 + 0.5)}]

set bumps {}
for {set i [expr {-$columns}]} {$i < $columns} {incr i} {
    for {set j [expr {-$rows}]} {$j < $rows} {incr j} {
        set x [expr {$centre_x + ($i + 0.5) * $pitch}]
        set y [expr {$centre_y + ($j + 0.5) * $pitch}]
        if {$x - $half < $die_x0 || $x + $half > $die_x1 || $y - $half < $die_y0 || $y + $half > $die_y1} {
            continue
        }
        lappend bumps [list [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] $x $y]
    }
}

# ========================= Feed points =============================
# Centres of the net's M9 straps that run under the pad
proc own_straps {net x half} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($strap_x - $x) < $half} {
                lappend found $strap_x
            }
        }
    }
    return [lsort -real -unique $found]
}

set output [file dirname $::env(STAGE_INPUT)]
set csv [open $output/bumps.csv w]
puts $csv "net,x_um,y_um,pad_um"
set sources {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump net x y
    puts $csv [format "%s,%.3f,%.3f,%.1f" $net $x $y $pad]
    set straps [own_straps $net $x $half]
    if {[llength $straps] != 2} {
        error [format "%s bump at %.3f %.3f covers %d of its M9 straps" $net $x $y [llength $straps]]
    }
    foreach strap_x $straps {
        foreach offset $feed_offsets {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
    }
}
close $csv

set toml [open $output/bump_sources.toml w]
puts $toml "\[power\]"
dict for {net points} $sources {
    puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "Bumps: [llength $bumps], [dict size $sources] nets, [expr {2 * [llength $feed_offsets]}] feed points each"
