# Placed partition views for the top

set corners [list $::env(VIEW_CORNER)]
set stage_input 3_dpl.odb
set stage_sdc $::env(VIEW_SDC)
source flow/scripts/load.tcl

# Build a trial clock tree in this session only. Without it the view
# carries the unbuffered clock net's delay, several nanoseconds, as the
# partition's insertion delay.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# write the timing view, and the abstract with the slow corner
set view_dir $build_dir/placed
file mkdir $view_dir
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view_dir/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "abstract: wrote the $::env(VIEW_CORNER) views in $view_dir from $stage_input"
