# vtx_top scan shift mode

# The clock multiplexers put scan_clk on the core and ring trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan mode selects scan_clk on every tree and every flop shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The scan enable reaches the partitions and the clock gates through a
# register in each domain, which holds it high in shift mode. The register's
# QN output is held low to match.
set_case_analysis 0 [get_pins {core_scan_en$_DFF_P_/QN ring_scan_en$_DFF_P_/QN}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The tester drives and strobes every data port on scan_clk with half the
# period on each side of the boundary.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]
set data_inputs [get_ports {cand_valid cand_last cand_data[*] ring_in ring_shift ring_capture ring_update scan_in[*]}]
set_input_delay {*}$test -max 5000 $data_inputs
set_input_delay {*}$test -min 0 $data_inputs
set_output_delay {*}$test -max 5000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]

# Resets are asynchronous and reach only their synchronisers, so each keeps
# a bound of one scan period instead of a timed relation.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 10000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
