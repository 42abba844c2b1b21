# Partition timing view for one corner

set corners [list $::env(VIEW_CORNER)]
set stage_input 6_final.odb
set stage_sdc $::env(VIEW_SDC)
source flow/scripts/load.tcl

# time the routed partition on its extracted parasitics
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# write the timing view
set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view_dir/${design}_$::env(VIEW_CORNER).lib
puts "views: wrote $view_dir/${design}_$::env(VIEW_CORNER).lib"

# write the abstract once, with the slow corner
if {$::env(VIEW_CORNER) eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
}
