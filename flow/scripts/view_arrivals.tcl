# Clock-to-output spread for the timing views

# Return the late minus the early arrival at each output, by edge, in ps.
# write_timing_model takes each clock-to-output arc from the late arrival.
proc output_arrival_spreads {} {
  report_checks -path_delay min_max -group_path_count 1 > /dev/null
  set spreads [dict create]
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      if {$late ne "NULL" && $early ne "NULL"} {
        dict set spreads [get_full_name $port] $edge [sta::time_sta_ui [expr {[$late arrival] - [$early arrival]}]]
      }
    }
  }
  return $spreads
}
