# Timing view in a wrapper

# Read the view for late paths and its early copy for early paths, and the
# driving cell's library, and link a wrapper that holds the view as its one
# instance
read_liberty -max $::env(CHECK_MODEL_LIB)
read_liberty -min $::env(CHECK_MODEL_EARLY_LIB)
read_liberty $::env(CHECK_DRIVER_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design vtx_top_wrapper
puts "model: linked [file tail $::env(CHECK_MODEL_LIB)] and [file tail $::env(CHECK_MODEL_EARLY_LIB)]"

# time every port as the routed top is timed
set port_sdc $::env(CHECK_MODEL_SDC)
set design_view 0
source [file dirname [info script]]/check_views_ports.tcl
set slacks [port_slacks]
dict for {name row} $slacks {
  puts "port: $name [join $row { }]"
}
puts "model: [dict size $slacks] ports timed"
