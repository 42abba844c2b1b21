# Partition timing view for one corner

set corners [list $::env(VIEW_CORNER)]
set stage_input 6_final.odb
set stage_sdc $::env(VIEW_SDC)
source flow/scripts/load.tcl

# Take the port loads off before the parasitics are read. The timer keeps
# each net's reduced parasitics from the first delay calculation after
# read_spef, so a 10 fF load stays in every clock-to-output arc, and the top
# then adds its own load to it.
set_load 0 [all_outputs]

# time the routed partition on its extracted parasitics
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# write the timing view
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
set view_file $view_dir/${design}_$::env(VIEW_CORNER).lib
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view_file
puts "views: wrote $view_file"

# Move the clock-to-output arcs to the early arrival at every corner but the
# setup corner. write_timing_model takes each arc from the late arrival,
# which at FF is 8 to 11 ps after the early one, and the top repairs and
# checks hold on these views. The shift is measured without derates, as the
# arcs are written.
if {$::env(VIEW_CORNER) ne $timing_corner} {
  unset_timing_derate
  source flow/scripts/view_arrivals.tcl
  set shifts [output_arrival_spreads]

  # rewrite the delay tables of the clocked output arcs
  set channel [open $view_file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set clocked 0
  set table ""
  set tables 0
  set shifted 0
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set clocked 0
      set table ""
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set table [string map {cell_ ""} $table]
      if {$clocked && $table in {rise fall}} {
        incr tables
      }
    } elseif {$clocked && [dict exists $shifts $pin $table]
              && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      set shift [dict get $shifts $pin $table]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
      set line $head[join $values ,]$tail
      incr shifted
    }
    lappend rewritten $line
  }

  # check that every clocked table moved once
  set measured 0
  dict for {port edges} $shifts {
    incr measured [dict size $edges]
  }
  if {$tables == 0 || $shifted != $tables || $shifted != $measured} {
    file delete $view_file
    error "views: $shifted of $tables clock-to-output tables moved, with $measured early arrivals measured, in $view_file"
  }
  set channel [open $view_file w]
  puts -nonewline $channel [join $rewritten \n]
  close $channel
  set spread [lsort -real [concat {*}[lmap edges [dict values $shifts] {dict values $edges}]]]
  puts [format "views: %d clock-to-output tables moved to the early arrival, by %.1f to %.1f ps" \
    $shifted [lindex $spread 0] [lindex $spread end]]
}

# write the abstract once, with the slow corner
if {$::env(VIEW_CORNER) eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
}
