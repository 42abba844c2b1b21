# Partition global route

set stage_input 4_cts.odb
set corners {SS FF}
source flow/scripts/load.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route every net from scratch and estimate parasitics from the routes.
# pin_access is not run first, because with it the router gave the trunk
# nets guides on the lower layers along their length, and the incremental
# route is not used, because its reroutes can differ from a full route.
proc route_and_estimate {} {
  global_route -congestion_iterations 50 -congestion_report_file $::build_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
}
route_and_estimate

# Repair design, then setup and hold twice, each time on the parasitics of
# a full route of the legalised result. The scan enable is freed during hold
# repair, as in the clock tree stage.
repair_design
detailed_placement
route_and_estimate
foreach pass {1 2} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  unset_case_analysis [get_ports $scan_enable_port]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports $scan_enable_port]
  detailed_placement
  route_and_estimate
}
check_placement -verbose

# report both corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_1_grt.odb
puts "global route: wrote $build_dir/5_1_grt.odb"
