# vtx_top detailed route

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_top 5_1_grt

# route within the top's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $::env(RESULTS_DIR)/5_2_route.odb
