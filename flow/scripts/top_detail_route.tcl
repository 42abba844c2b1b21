# vtx_top detailed route

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk_route.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk_fixed.tcl
load_top 5_2_close
set block [ord::get_db_block]

# Release the trunks of the closing pass as routed nets with their guides,
# held as fixed wiring, so that the router checks every other net against
# them but never routes them again (trunk_fixed.tcl). The access points of
# the trunk passes are cleared, because the router crashed writing its own
# over them.
set trunks [held_trunks $block]
set trunk_shapes [fix_trunks $block $trunks $::env(RESULTS_DIR)/5_2_trunk.guides]

# route within the top's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "fixed trunks: detailed route took [expr {[clock seconds] - $start}] s"
check_antennas
compare_trunks $trunks $trunk_shapes

write_db $::env(RESULTS_DIR)/5_2_route.odb
