# Partition global route

set stage_input 4_cts.odb
set corners {SS FF}
source flow/scripts/load.tcl

# route on the partition's layers
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# Route without computing pin access first. With pin access, the router gave
# the trunk nets guides on the lower layers along their length.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on global-route parasitics. The scan enable is freed during hold
# repair, as in the clock tree stage.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_pin_swap
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

# Route every net again from scratch after repair, so that every net has
# its guides from one route.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# report both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_1_grt.odb
puts "global route: wrote $build_dir/5_1_grt.odb"
