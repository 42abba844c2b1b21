# Stage setup

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

# Read the libraries of each analysis corner. A stage names its corners
# before sourcing this file; the default is the slow corner alone.
if {![info exists corners]} {
  set corners [list $timing_corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour $vt_flavours {
    foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[0-2\]*.lib*]] {
      read_liberty {*}$corner_option $liberty
    }
  }
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/$sram_master.lib
}

# read the stage database
read_db $build_dir/$stage_input

# Time the clocks as built once the tree is in the database, so that the
# port budgets count from the registers' mean clock arrival.
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]

# Read the constraints and stop on any warning, because a name that matches
# nothing is only a warning to the timer.
if {![info exists stage_sdc]} {
  set stage_sdc $func_sdc
}
tee -quiet -variable sdc_messages [list read_sdc $stage_sdc]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  puts $sdc_messages
  error "$stage_sdc does not read cleanly"
}
puts "load: $stage_sdc read, corners $corners, clock tree built $::clock_tree_built"

# Set the wire model and the cells that repair may use. The platform's
# clock wire model is about 2.7 times the resistance of the trunk layers, so
# clock nets are estimated on the trunk's upper layer instead.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [lindex [split $clock_trunk_layers -] end]
set_dont_use $dont_use_cells

# apply the manufacturability rules
source flow/scripts/rules.tcl
