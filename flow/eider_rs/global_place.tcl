# ------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement of the top
# ------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/load.tcl

open_stage $::env(STAGE_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ========================= Netlist clean-up ========================
remove_buffers
buffer_ports -inputs -outputs

# ========================= Bus repeaters ===========================
source $::env(TOP_SCRIPTS)/buses.tcl

# ========================= Lookup region ===========================
# The scan swap made each flop anew, outside its group; the flops of
# the lookup's region (floorplan.tcl) go back into it.
set block [ord::get_db_block]
set lookup [$block findGroup lookup]
if {$lookup ne "NULL"} {
    set back 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $::env(LOOKUP_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                $lookup addInst $inst
                incr back
                break
            }
        }
    }
    if {[llength [$lookup getInsts]] == 0} {
        error "Lookup region: no cells match $::env(LOOKUP_CELLS)"
    }
    puts "Lookup region: $back cells put back, [llength [$lookup getInsts]] in all"
}

# ========================= Global placement ========================
# The stock density penalty made the placer diverge (GPL-0307) in the
# spine, with the wire length up by a quarter in one step. PLACE_OPTIONS
# slows the penalty's growth.
# The routability mode is left out. Its congestion estimate counts the
# tiles' obstructions, so it read 60% of the gcells overflowed from the
# first iteration, inflated cells and went back to that iteration's
# snapshot 9 to 13 times, and whether the spine's centre region then
# converged changed with any change of the netlist. Global routing
# judges congestion.
global_placement \
    -timing_driven \
    -density $::env(PLACE_DENSITY) \
    {*}$::env(PLACE_OPTIONS)

# ========================= Electrical repair =======================
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

report_worst_slack -max
report_design_area

save_stage $::env(STAGE_OUTPUT)
