# vtx_top global route

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_top 4_cts {SS FF}
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $::env(TOP_ROUTING_ADJUSTMENT)

# Route every net from scratch and estimate parasitics from the routes.
# pin_access is not run first, because with it the router gave the trunk
# nets guides on the lower layers along their length, and the incremental
# route is not used, because its reroutes can differ from a full route.
proc route_and_estimate {} {
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
  estimate_parasitics -global_routing
}
route_and_estimate

# Repair design, then setup and hold twice, each time on the parasitics of
# a full route of the legalised result. The scan enable is freed during
# design and hold repair, as in the clock tree stage. The hold margin covers
# the partitions' views, whose hold reads up to 18 ps better than flat
# timing.
free_scan_enable
repair_design
hold_scan_enable
detailed_placement
route_and_estimate
# Setup repair keeps the repeaters, which it would otherwise remove from
# long nets, such as the scan links between partitions, whose slew then
# needs them again.
foreach pass {1 2} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
  free_scan_enable
  repair_timing -hold -hold_margin 25 -max_buffer_percent 40
  repair_design
  hold_scan_enable
  detailed_placement
  route_and_estimate
}
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/5_1_grt.odb
