# vtx_top repair and detailed placement

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_top 3_1_gpl

# Buffer every data port, so that no port drives or meets logic directly.
# The clock ports get their buffers in the clock tree stage.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, capacitance and fanout. The functional constraints hold
# scan_en at 0, which would leave its net to every SE pin unbuffered, so it
# is freed while repair_design runs.
estimate_parasitics -placement
free_scan_enable
repair_design
hold_scan_enable
set tie_flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_flavour/H]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$tie_flavour/L]

# Legalise
detailed_placement
optimize_mirroring

# Repair setup on the legal placement and legalise again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_2_place.odb
