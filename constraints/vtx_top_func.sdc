# vtx_top functional mode

# clocks
create_clock -name clk -period 892.857 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The clock multiplexers select clk and ring_clk, and scan shift is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan enable reaches the partitions and the clock gates through a
# register in each domain, which holds it low in functional mode. The
# register's QN output is held high, so that the enable's paths into every
# partition's scan flops are not timed against the core clock.
set_case_analysis 1 [get_pins {core_scan_en$_DFF_P_/QN ring_scan_en$_DFF_P_/QN}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# candidate and result ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {cand_valid cand_last cand_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_last cand_data[*]}]
set_output_delay {*}$core -max 360 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# ring ports
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 10000 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_output_delay {*}$ring -max 10000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# Scan ports carry nothing in this mode. They are timed like the candidate,
# result and ring ports beside them, so that no chain end is unconstrained.
# Chains 0 to 3 are the core's and chain 4 is the ring's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 360 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 10000 [get_ports scan_in[4]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[4]]
set_output_delay {*}$ring -max 10000 [get_ports scan_out[4]]
set_output_delay {*}$ring -min 0 [get_ports scan_out[4]]

# Resets are asynchronous and reach only their synchronisers, so each keeps
# a bound of one period of its own clock instead of a timed relation.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 892.857
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 20000
set_false_path -hold -from [get_ports ring_rst_n]

# The ring and the core are asynchronous. Every path between them ends in a
# two-flop synchroniser or in a register that the handshake holds stable, so
# each keeps a bound of one core period instead of a timed relation.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 892.857
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 892.857
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
