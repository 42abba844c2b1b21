# Partition clock tree

set stage_input 3_dpl.odb
set corners {SS FF}
source flow/scripts/load.tcl

# Build the tree in LVT buffers, which give the least insertion delay.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
detailed_placement

# Read the constraints again, so that the port budgets count from the
# registers' clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# Repair setup, then hold at the fast corner. The scan enable is freed
# during hold repair, so that the shift paths between flops are repaired too.
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

# report both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_cts.odb
puts "clock tree: wrote $build_dir/4_cts.odb"
