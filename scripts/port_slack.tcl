# Port slack of the routed top

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set corner $::env(PORT_CORNER)
load_top $::env(TOP_VIEW_STAGE) [list $corner]
read_spef $::env(RESULTS_DIR)/$::env(TOP_VIEW_STAGE).spef
set_propagated_clock [all_clocks]

# Report the worst path through each group of ports against its budget
proc worst_port {side ports delay} {
  set worst ""
  foreach port $ports {
    foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [lindex $worst 0]} {
        set worst [list [$path_end slack] [get_full_name $port]]
      }
    }
  }
  if {$worst eq ""} {
    error "port_slack: no $delay path $side [llength $ports] ports"
  }
  return [format "%.1f ps (%s)" [sta::time_sta_ui [lindex $worst 0]] [lindex $worst 1]]
}

set inputs [get_ports {cand_valid cand_last cand_data[*]}]
set outputs [get_ports {res_valid res_data[*]}]
puts "port_slack: $corner input setup, func: [worst_port -from $inputs max]"
puts "port_slack: $corner input hold, func: [worst_port -from $inputs min]"
puts "port_slack: $corner output setup, func: [worst_port -to $outputs max]"
puts "port_slack: $corner output hold, func: [worst_port -to $outputs min]"
