# ------------------------------------------------------------------
# detail_route.tcl   Detailed route of the top along its guides
# ------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(STAGE_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $::env(STAGE_REPORTS)/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

# The kit's technology LEF has no antenna rules, so this finds nothing.
check_antennas -report_file $::env(STAGE_REPORTS)/5_2_route_antennas.rpt

save_stage $::env(STAGE_OUTPUT)
