# Fixed-wiring route of the partition's clock trunks (run record "Clock trunk
# stage and repair", Fixed-wiring trial). Not part of the partition's flow;
# the top's flow holds its trunks this way (top_detail_route.tcl).
#
# Reads the partition's trunk-stage database, releases the trunks as the
# flow's detailed route does (special wires off, global-route guides back,
# access points cleared, spacing rules kept), encodes each trunk's wire as
# FIXED with the same geometry (flow/scripts/trunk_fixed.tcl), routes, and
# stops if the route changed any trunk.
#
#   openroad -no_init -exit trials/fixed_trunks.tcl
#
# Writes the partition's 5_2_route.odb and a violation report per router
# iteration (fixed_drc.rpt-<iteration> in its reports).

set threads [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 6}]
set stage_input 5_2_trunk.odb
source flow/scripts/load.tcl
source flow/scripts/trunk_route.tcl
source flow/scripts/trunk_fixed.tcl
set_thread_count $threads
set block [ord::get_db_block]

set trunks [held_trunks $block]
set trunk_shapes [fix_trunks $block $trunks $build_dir/5_2_trunk.guides]

set_routing_layers -signal $signal_layers
set start [clock seconds]
detailed_route -output_drc $build_dir/reports/fixed_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
puts "fixed trunks: detailed route took [expr {[clock seconds] - $start}] s at $threads threads"
check_antennas
compare_trunks $trunks $trunk_shapes

write_db $build_dir/5_2_route.odb
puts "fixed trunks: wrote $build_dir/5_2_route.odb"
