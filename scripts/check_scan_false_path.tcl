# ------------------------------------------------------------------
# check_scan_false_path.tcl   Tile scan_in false path proven on layout
# ------------------------------------------------------------------
set root [file normalize [file join [file dirname [info script]] ..]]
set tile_database $root/build/eider_tile/final/6_final.odb
if {[info exists ::env(CHECK_TILE_DB)]} {
    set tile_database $::env(CHECK_TILE_DB)
}
set top_database $root/build/eider_rs/final/6_final.odb
if {[info exists ::env(CHECK_TOP_DB)]} {
    set top_database $::env(CHECK_TOP_DB)
}

set passed 0
set failed 0
proc verdict {name ok detail {problems {}}} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
    foreach problem [lrange $problems 0 9] {
        puts "      $problem"
    }
    if {[llength $problems] > 10} {
        puts "      and [expr {[llength $problems] - 10}] more"
    }
}

proc finish {} {
    if {$::failed || !$::passed} {
        puts "SCAN FALSE PATH FAIL"
        exit 1
    }
    puts "SCAN FALSE PATH PASS"
    exit 0
}

# ========================= Names ===================================
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc count {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc master_name {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc describe {end} {
    lassign $end what object
    switch $what {
        port    { return "port [$object getName]" }
        none    { return "net [plain [$object getName]] has no driver" }
        several { return "net [plain [$object getName]] has several drivers" }
        open    { return "[pin_name $object] ([master_name $object]) drives nothing" }
        loop    { return "net [plain [$object getName]] closes a loop" }
        default { return "[pin_name $object] ([master_name $object])" }
    }
}

# ========================= Cell classes ============================
# Buffers and inverters are known by name and must have exactly one
# signal input and one output. A cell named like one without that
# shape is unrecognized and ends the trace as a failure.
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set pass_kinds {}
proc pass_kind {master} {
    set name [$master getName]
    if {[dict exists $::pass_kinds $name]} {
        return [dict get $::pass_kinds $name]
    }
    set kind logic
    if {[regexp {^(BUF|HB)} $name]} {
        set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
        set kind inverter
    }
    if {$kind ne "logic" && ([llength [signal_pins $master INPUT]] != 1
            || [llength [signal_pins $master OUTPUT]] != 1)} {
        set kind unrecognized
    }
    dict set ::pass_kinds $name $kind
    return $kind
}

proc pass_pin {inst direction} {
    return [$inst findITerm [lindex [signal_pins [$inst getMaster] $direction] 0]]
}

# ========================= Tracing =================================
# Each end is {what object}, where what is logic, port, unrecognized,
# inverter (with inverters off), open or loop. Returns the ends and
# the count of cells passed.
proc final_loads {net inverters} {
    set ends {}
    set cells 0
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} {
            lappend ends [list loop $net]
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend ends [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [pass_kind [$inst getMaster]]
            if {$kind eq "logic" || $kind eq "unrecognized" || ($kind eq "inverter" && !$inverters)} {
                lappend ends [list $kind $iterm]
                continue
            }
            incr cells
            set output [pass_pin $inst OUTPUT]
            if {[$output getNet] eq "NULL"} {
                lappend ends [list open $iterm]
                continue
            }
            lappend pending [$output getNet]
        }
    }
    return [list $ends $cells]
}

# Back from a net to the first driver that is no buffer (or inverter,
# when allowed). Returns that end and the count of cells passed.
proc source_of {net inverters} {
    set cells 0
    set seen {}
    while {1} {
        if {[dict exists $seen [$net getId]]} {
            return [list [list loop $net] $cells]
        }
        dict set seen [$net getId] 1
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                lappend drivers [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] in {OUTPUT INOUT}} {
                lappend drivers [list pin $iterm]
            }
        }
        if {[llength $drivers] != 1} {
            return [list [list [expr {[llength $drivers] ? "several" : "none"}] $net] $cells]
        }
        lassign [lindex $drivers 0] what object
        if {$what eq "port"} {
            return [list [list port $object] $cells]
        }
        set inst [$object getInst]
        set kind [pass_kind [$inst getMaster]]
        if {$kind eq "logic" || $kind eq "unrecognized" || ($kind eq "inverter" && !$inverters)} {
            return [list [list $kind $object] $cells]
        }
        incr cells
        set net [[pass_pin $inst INPUT] getNet]
        if {$net eq "NULL"} {
            return [list [list open [pass_pin $inst INPUT]] $cells]
        }
    }
}

proc from_port {iterm port} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list 0 "[pin_name $iterm] is open"]
    }
    lassign [source_of $net 0] end cells
    lassign $end what object
    if {$what eq "port" && [$object getName] eq $port} {
        return [list 1 $cells]
    }
    return [list 0 "[pin_name $iterm] is driven by [describe $end]"]
}

proc open_database {database label} {
    if {![file isfile $database]} {
        verdict "$label database" 0 "$database not found"
        return ""
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $database} message]} {
        verdict "$label database" 0 "$database unreadable: $message"
        return ""
    }
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        verdict "$label database" 0 "$database holds no block"
        return ""
    }
    puts "[string totitle $label] database $database"
    return $db
}

# ========================= Tile ====================================
# scan_en must reach SE pins alone, through buffers, so that the case
# value 0 at the port reaches every one of them. The SE pin of a clock
# gate is its test enable and is accepted as well.
proc check_tile {block} {
    set scan_in {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            dict set scan_in $chain $bterm
        }
    }
    if {![dict size $scan_in]} {
        verdict "tile scan_in" 0 "no scan_in ports on [$block getName]"
    }

    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
        }
    }

    set enable [$block findBTerm scan_en]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        verdict "tile scan_en" 0 "no port scan_en, or it is open"
    } else {
        lassign [final_loads [$enable getNet] 0] ends cells
        set flop_enables 0
        set gate_enables 0
        set others 0
        set problems {}
        foreach end $ends {
            lassign $end what object
            if {$what eq "logic"} {
                set master [master_name $object]
                set pin [[$object getMTerm] getName]
                if {$pin eq "SE" && [string match SDF* $master]} {
                    incr flop_enables
                    continue
                }
                if {$pin eq "SE" && [string match ICG* $master]} {
                    incr gate_enables
                    continue
                }
            }
            incr others
            lappend problems "$what: [describe $end]"
        }
        if {!$flops} {
            lappend problems "no scan flops"
        } elseif {$flop_enables != $flops} {
            lappend problems "scan_en reaches the SE pin of $flop_enables of $flops scan flops"
        }
        verdict "tile scan_en" [expr {![llength $problems]}] \
            "[count [llength $ends] load] through [count $cells buffer], SE of $flop_enables of $flops scan flops and of $gate_enables clock gates, $others other" \
            $problems
    }

    foreach chain [lsort -integer [dict keys $scan_in]] {
        set bterm [dict get $scan_in $chain]
        set name [$bterm getName]
        if {[$bterm getNet] eq "NULL"} {
            verdict "tile $name" 0 "port is open"
            continue
        }
        lassign [final_loads [$bterm getNet] 1] ends cells
        set inputs {}
        set problems {}
        foreach end $ends {
            lassign $end what object
            if {$what ne "logic" || [[$object getMTerm] getName] ne "SI"
                    || ![string match SDF* [master_name $object]]} {
                lappend problems "$what: [describe $end]"
                continue
            }
            lassign [from_port [[$object getInst] findITerm SE] scan_en] ok detail
            if {!$ok} {
                lappend problems "select: $detail"
                continue
            }
            lappend inputs "[pin_name $object] ([master_name $object], SE from scan_en through [count $detail buffer])"
        }
        if {![llength $ends]} {
            lappend problems "no loads"
        }
        verdict "tile $name" [expr {![llength $problems]}] \
            "[count [llength $ends] load] through [count $cells cell], scan input [expr {[llength $inputs] ? [join $inputs {, }] : "none"}]" \
            $problems
    }
}

# ========================= Top =====================================
# A lock-up latch must reach one tile scan_in pin alone, and every tile
# scan_in pin must come from its latch, or from the top's port for
# tile 0. The tile's scan_en must follow the top's port unchanged.
proc check_top {block} {
    set tiles {}
    set latches {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {$master eq "eider_tile"} {
            if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> tile]} {
                verdict "top $name" 0 "eider_tile instance outside g_tile"
                continue
            }
            dict set tiles $tile $inst
        } elseif {[regexp {^g_lockup\[(\d+)\]\.g_chain\[(\d+)\]\.u_lockup/u_latch$} $name -> tile chain]} {
            if {![string match DLL* $master]} {
                verdict "lockup $name" 0 "$master is not a kit DLL latch"
                continue
            }
            dict set latches "$tile $chain" $inst
        }
    }
    if {![dict size $tiles]} {
        verdict "top tiles" 0 "no eider_tile instances in [$block getName]"
        return
    }
    set chains {}
    foreach mterm [[[dict get $tiles [lindex [dict keys $tiles] 0]] getMaster] getMTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> chain]} {
            lappend chains $chain
        }
    }
    set chains [lsort -integer $chains]
    if {![llength $chains]} {
        verdict "top tiles" 0 "eider_tile has no scan_in pins"
        return
    }
    set expected [expr {([dict size $tiles] - 1) * [llength $chains]}]
    verdict "top latches" [expr {[dict size $latches] == $expected}] \
        "[dict size $latches] lock-up latches for [dict size $tiles] tiles of [llength $chains] chains, $expected expected"

    # Latch outputs
    foreach key [lsort -dictionary [dict keys $latches]] {
        lassign $key tile chain
        set inst [dict get $latches $key]
        set name "g_lockup\[$tile\].g_chain\[$chain\]"
        set output [$inst findITerm Q]
        set input [$inst findITerm D]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
            verdict "lockup $name" 0 "D or Q is missing or open"
            continue
        }
        lassign [final_loads [$output getNet] 1] ends cells
        set reached {}
        set problems {}
        foreach end $ends {
            lassign $end what object
            if {$what eq "logic" && [master_name $object] eq "eider_tile"
                    && [string match {scan_in\[*\]} [[$object getMTerm] getName]]} {
                lappend reached [pin_name $object]
            } else {
                lappend problems "$what: [describe $end]"
            }
        }
        set target "g_tile\[$tile\].u_tile/scan_in\[$chain\]"
        if {$reached ne [list $target]} {
            lappend problems "Q reaches [llength $reached] tile scan_in pins ([join $reached {, }]), $target alone expected"
        }
        lassign [source_of [$input getNet] 1] end
        lassign $end what object
        set source "g_tile\[[expr {$tile - 1}]\].u_tile/scan_out\[$chain\]"
        if {$what ne "logic" || [pin_name $object] ne $source} {
            lappend problems "D is driven by [describe $end], $source expected"
        }
        verdict "lockup $name" [expr {![llength $problems]}] \
            "Q reaches [count [llength $ends] load] through [count $cells cell] ([join $reached {, }]), D from $source" \
            $problems
    }

    # Tile inputs
    foreach tile [lsort -integer [dict keys $tiles]] {
        set inst [dict get $tiles $tile]
        set name "g_tile\[$tile\].u_tile"
        set sources {}
        set problems {}
        foreach chain $chains {
            set iterm [$inst findITerm "scan_in\[$chain\]"]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                lappend problems "scan_in\[$chain\] is open"
                continue
            }
            lassign [source_of [$iterm getNet] 1] end
            lassign $end what object
            set latch "g_lockup\[$tile\].g_chain\[$chain\]"
            if {$tile == 0 && $what eq "port" && [$object getName] eq "scan_in\[$chain\]"} {
                lappend sources "port scan_in\[$chain\]"
            } elseif {$tile > 0 && $what eq "logic" && [dict exists $latches "$tile $chain"]
                    && [[$object getInst] getId] == [[dict get $latches "$tile $chain"] getId]
                    && [[$object getMTerm] getName] eq "Q"} {
                lappend sources "$latch/Q"
            } else {
                lappend problems "scan_in\[$chain\] is driven by [describe $end]"
            }
        }
        set enable [$inst findITerm scan_en]
        set enable_text "scan_en not from the port"
        if {$enable eq "NULL"} {
            lappend problems "no scan_en pin"
        } else {
            lassign [from_port $enable scan_en] ok detail
            if {$ok} {
                set enable_text "scan_en from the port through [count $detail buffer]"
            } else {
                lappend problems $detail
            }
        }
        verdict "top $name" [expr {![llength $problems]}] \
            "scan_in from [join $sources {, }], $enable_text" \
            $problems
    }
}

# ========================= Run =====================================
# A check that stops on a Tcl error counts as failed.
set db [open_database $tile_database tile]
if {$db ne ""} {
    if {[catch {check_tile [[$db getChip] getBlock]} message]} {
        verdict "tile check" 0 "stopped: $message"
    }
    odb::dbDatabase_destroy $db
}

set db [open_database $top_database top]
if {$db ne ""} {
    if {[catch {check_top [[$db getChip] getBlock]} message]} {
        verdict "top check" 0 "stopped: $message"
    }
}

finish
