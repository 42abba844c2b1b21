# Partition detailed route

set stage_input 5_1_grt.odb
source flow/scripts/load.tcl

# route within the partition's layers
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $build_dir/5_2_route.odb
puts "detailed route: wrote $build_dir/5_2_route.odb"
