# Top timing view for one corner

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set corner $::env(VIEW_CORNER)
load_top $::env(TOP_VIEW_STAGE) [list $corner]

# Take the port loads off before the parasitics are read. The timer keeps
# each net's reduced parasitics from the first delay calculation after
# read_spef, so the constraints' 10 fF would stay in every clock-to-output
# arc, and the chip adds its own load to it.
set_load 0 [all_outputs]

# time the routed top on its extracted parasitics
read_spef $::env(RESULTS_DIR)/$::env(TOP_VIEW_STAGE).spef
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# write the timing view without derating
unset_timing_derate
set view_dir $::env(TOP_VIEW_DIR)
file mkdir $view_dir
set view_file $view_dir/vtx_top_$corner.lib
write_timing_model -library_name vtx_top_$corner $view_file
puts "views: wrote $view_file"

# Measure the early clock-to-output delay at each output
# The early view moves each clock-to-output arc to the early arrival, for
# hold at the chip.
source $::env(PROJECT_ROOT)/flow/scripts/view_arrivals.tcl
set shifts [output_arrival_spreads]

# Return the clock tree latency of each clock at its port, from the port to
# the earliest and the latest clock pin, with the internal clock latency of
# the hardened partitions' views counted in, in ps: clock, then edge (rise or
# fall), then min or max. Every section of the report must parse.
proc clock_tree_latencies {clocks} {
  set latencies [dict create]
  foreach clock $clocks {
    tee -quiet -variable report [list report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 5]
    set edge ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
        if {$edge eq ""} {
          error "views: clock $clock has an inverting tree ($from -> $to), which the views do not model"
        }
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
        if {$edge eq "" || [dict exists $latencies $clock $edge]} {
          error "views: unexpected latency line for clock $clock: $line"
        }
        dict set latencies $clock $edge [dict create min $low max $high]
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $latencies $clock $edge]} {
        error "views: no $edge latency in the clock latency report of $clock:\n$report"
      }
    }
  }
  return $latencies
}

# Measure each clock's tree latency at its port, without derating, with the
# partitions' internal clock latency counted in. The view's clock tree paths
# take these values: write_timing_model leaves the internal latency out of
# a clock tree path whose clock pin is a partition's (at FF the max of clk
# came out below its min, and at SS the min of clk's falling edge 156 ps
# short).
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set tree_latencies [clock_tree_latencies [lsort -unique [dict values $clock_ports]]]

# Read the view's constrained inputs and their clocks
set channel [open $view_file]
set lines [split [read $channel] \n]
close $channel
set related [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock_pin]} {
    set clock_of_pin $clock_pin
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    dict set related $pin $clock_of_pin
  }
}

# Measure the on-chip variation inside the block at each input
# The chip derates the view's delay arcs by its own factors, but not its
# setup and hold constraints. Each constraint therefore takes the loss that
# the block's derating causes on its paths, the change of the port's worst
# slack for each data edge. The port is timed from its clock's edge at the
# block's clock port, as the view's constraints are, so the port budgets
# (against a register's clock arrival) and the reset bounds are replaced.
dict for {name clock} $related {
  set port [get_ports $name]
  catch {unset_path_exceptions -setup -from $port}
  if {[get_clocks -quiet $clock] eq ""} {
    error "views: $name is constrained against $clock, which is no clock in this mode"
  }
  set_input_delay 0 -clock [get_clocks $clock] $port
}
proc input_slacks {ports} {
  set slacks [dict create]
  foreach name $ports {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set worst ""
        foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay -group_path_count 1] {
          if {$worst eq "" || [$path_end slack] < $worst} {
            set worst [$path_end slack]
          }
        }
        if {$worst ne ""} {
          dict set slacks $name $edge $delay $worst
        }
      }
    }
  }
  return $slacks
}

set nominal [input_slacks [dict keys $related]]

# Measure the driving cell's delay at each input. write_timing_model counts
# it into the input's constraints, and the chip adds its own driver's delay
# ahead of the view, so the constraints are corrected by it. The timer puts
# that delay on the port's net, so it is read at the net's loads, the wire
# from the port to its buffer included. Where a port has several loads, the
# one that makes the constraint the more pessimistic is taken.
set drives [dict create]
foreach name [dict keys $related] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "views: input $name has no net of its name"
  }
  foreach iterm [$net getITerms] {
    set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set check [dict get {max setup min hold} $delay]
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
        if {$path eq "NULL"} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $drives $name $check $edge]
            || ($check eq "setup" ? $arrival < [dict get $drives $name $check $edge] : $arrival > [dict get $drives $name $check $edge])} {
          dict set drives $name $check $edge $arrival
        }
      }
    }
  }
}

set sdc_file [open $::env(TOP_SDC)]
set derates 0
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^set_timing_derate } $line]} {
    eval $line
    incr derates
  }
}
close $sdc_file
if {$derates == 0} {
  error "views: no set_timing_derate in $::env(TOP_SDC)"
}
set derated [input_slacks [dict keys $related]]
set losses [dict create]
dict for {port edges} $derated {
  dict for {edge delays} $edges {
    dict for {delay slack} $delays {
      set check [dict get {max setup min hold} $delay]
      set loss [sta::time_sta_ui [expr {[dict get $nominal $port $edge $delay] - $slack}]]
      set drive [dict get $drives $port $check $edge]
      dict set losses $port $check $edge [expr {$check eq "setup" ? $loss - $drive : $loss + $drive}]
    }
  }
}

# Rewrite the view, and write its early copy
# Constraint tables take the input's loss in both. In the early view every
# clocked output arc is moved to the early arrival.
proc shift_values {line amount} {
  regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail
  set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $amount}]}]
  return $head[join $values ,]$tail
}

set late_lines {}
set early_lines {}
set pin ""
set kind ""
set table ""
set constraints 0
set moved 0
set tree_changes {}
set tree_pins [dict create]
foreach line $lines {
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set kind timing
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    set kind $check
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    set kind clocked
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
    set kind tree_$bound
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set table $edge
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*values\(} $line] && $kind in {setup hold}} {
    if {![dict exists $losses $pin $kind $table]} {
      error "views: no measured loss for $kind at $pin ($table)"
    }
    set line [shift_values $line [dict get $losses $pin $kind $table]]
    set early_line $line
    incr constraints
  } elseif {[regexp {^\s*values\(} $line] && $kind eq "clocked" && $table in {cell_rise cell_fall}} {
    set edge [string map {cell_ ""} $table]
    if {![dict exists $shifts $pin $edge]} {
      error "views: no early arrival measured at $pin ($edge)"
    }
    set early_line [shift_values $line [expr {-[dict get $shifts $pin $edge]}]]
    incr moved
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail] && $kind in {tree_min tree_max}} {
    set bound [string range $kind 5 end]
    set edge [string map {cell_ ""} $table]
    if {![dict exists $clock_ports $pin] || $edge ni {rise fall}} {
      error "views: clock tree path at $pin ($table) has no measured clock latency"
    }
    set clock [dict get $clock_ports $pin]
    set measured [dict get $tree_latencies $clock $edge $bound]
    lappend tree_changes [format "%s %s %s %.1f to %.1f" $pin $edge $bound $value $measured]
    dict set tree_pins $pin 1
    set line $head[format %.5f $measured]$tail
    set early_line $line
  } elseif {[regexp {^(\s*library\s*\()vtx_top_([A-Z]+)(\).*)$} $line -> head name tail]} {
    set early_line ${head}vtx_top_${name}_early$tail
  }
  lappend late_lines $line
  lappend early_lines $early_line
}

# check that every table was taken once
set measured_losses 0
dict for {port checks} $losses {
  dict for {check edges} $checks {
    incr measured_losses [dict size $edges]
  }
}
set measured_shifts 0
dict for {port edges} $shifts {
  incr measured_shifts [dict size $edges]
}
set early_file $view_dir/vtx_top_${corner}_early.lib
if {$constraints == 0 || $constraints != $measured_losses || $moved == 0 || $moved != $measured_shifts
    || [lsearch -regexp $early_lines {library\s*\(vtx_top_[A-Z]+_early\)}] < 0} {
  file delete $view_file
  error "views: $constraints constraint tables for $measured_losses measured losses, $moved clock-to-output tables for $measured_shifts early arrivals, in $view_file"
}
if {[lsort [dict keys $tree_pins]] ne [lsort [dict keys $clock_ports]] || [llength $tree_changes] != 4 * [dict size $clock_ports]} {
  file delete $view_file
  error "views: [llength $tree_changes] clock tree path tables on [dict keys $tree_pins], for clock ports [dict keys $clock_ports], in $view_file"
}
foreach {file_name file_lines} [list $view_file $late_lines $early_file $early_lines] {
  set channel [open $file_name w]
  puts -nonewline $channel [join $file_lines \n]
  close $channel
}
puts "views: wrote $early_file"

set loss_values [lsort -real [concat {*}[lmap checks [dict values $losses] {concat {*}[lmap edges [dict values $checks] {dict values $edges}]}]]]
set shift_values [lsort -real [concat {*}[lmap edges [dict values $shifts] {dict values $edges}]]]
puts [format "views: %d constraint tables corrected for the block's derating and the driving cell, %+.1f to %+.1f ps" \
  $constraints [lindex $loss_values 0] [lindex $loss_values end]]
puts "views: clock tree paths from the clock latency report, partitions' internal latency counted in: [join $tree_changes {; }]"
puts [format "views: %d clock-to-output tables moved to the early arrival in the early view, by %.1f to %.1f ps" \
  $moved [lindex $shift_values 0] [lindex $shift_values end]]
