# Partition detailed route

set stage_input $::env(ROUTE_INPUT)
source flow/scripts/load.tcl
source flow/scripts/trunk_route.tcl
set block [ord::get_db_block]

# Route around the held clock trunks. Their wires are taken off for the
# route, because the router drops the wires of special nets, and the access
# points of the trunk passes are cleared, because the router crashed writing
# its own over them.
clear_access_points $block
set held [detach_trunk_wires $block]
puts "detailed route: [dict size $held] clock trunks held"

# route within the partition's layers
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
attach_trunk_wires $held
check_antennas

write_db $build_dir/$::env(ROUTE_OUTPUT)
puts "detailed route: wrote $build_dir/$::env(ROUTE_OUTPUT)"
