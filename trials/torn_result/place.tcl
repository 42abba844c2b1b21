# Result unit placement and delays

set work_dir $::env(WORK_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 2

# read the kit and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source $platform_dir/liberty_suppressions.tcl
foreach flavour {L R SL} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $liberty
  }
}
read_verilog $work_dir/vtx_result_unit_synth.v
link_design vtx_result_unit

# constrain the clock and the ports
create_clock -name clk -period 892.857 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The testbench drives the inputs at the falling edge
set_input_delay 446.4 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 360 -clock clk [all_outputs]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# make the outline, rows, tracks and pins
initialize_floorplan -site asap7sc7p5t -utilization 50 -aspect_ratio 1 -core_space 2
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# place and repair slew, capacitance and fanout
global_placement -density 0.6
source $platform_dir/setRC.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# build the clock tree as the partition flow does
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# time a fall of rst_n to the result flops
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock clk [get_ports rst_n]
set result_pins [get_pins -of_objects [get_cells u_collector.res_*] -filter "direction==input && name==D"]
puts "place: [llength $result_pins] result flops"
report_checks -fall_from [get_ports rst_n] -to $result_pins -path_delay max -fields {fanout slew}
report_checks -fall_from [get_ports rst_n] -to $result_pins -path_delay min -fields {fanout slew}
report_checks -fall_from [get_ports rst_n] -to $result_pins -path_delay max -group_path_count 100 -format end

# Give each flop's setup boundary, the latest fall of rst_n that still
# resets it at the edge. It counts the setup time and the port's driving
# cell, which the simulation leaves out.
set boundaries {}
foreach path [find_timing_paths -fall_from [get_ports rst_n] -to $result_pins -path_delay max \
    -group_path_count 100 -endpoint_path_count 1] {
  lappend boundaries [expr {[get_property $path slack] - 892.857}]
}
set boundaries [lsort -real $boundaries]
puts [format "place: setup boundaries of the %d result flops for a fall of rst_n, %.1f to %.1f ps from the edge" \
  [llength $boundaries] [lindex $boundaries 0] [lindex $boundaries end]]

write_verilog $work_dir/vtx_result_unit.v
write_sdf -no_timestamp $work_dir/vtx_result_unit.sdf
puts "place: wrote $work_dir/vtx_result_unit.v and vtx_result_unit.sdf"
