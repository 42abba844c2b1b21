# Top timing view check for one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(TOP_VIEW_DIR)
set out_dir $::env(TOP_VIEW_CHECKS)
set plant [expr {[info exists ::env(CHECK_VIEW_PLANT)] ? $::env(CHECK_VIEW_PLANT) : ""}]
if {$plant ni {"" arc early tree}} {
  error "unknown plant $plant"
}
set shown_ports {cand_valid cand_data[0] cand_data[63] rst_n ring_in ring_update res_valid res_data[0] res_data[63] ring_out scan_out[0]}
set failures 0
file mkdir $out_dir

# The view may be at most this much more optimistic than the routed top at
# any port, in ps
set optimism_limit 5.0

# Print and count each result
proc verdict {good text} {
  if {$good} {
    puts "check_views: ok    $text"
  } else {
    puts "check_views: FAIL  $text"
    incr ::failures
  }
}

proc note {text} {
  puts "check_views: note  $text"
}

# Read the corner's libraries and the routed top on its parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set library_variable [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set libraries $::env($library_variable)
foreach liberty [concat $libraries $::env(VTX_PART_LIB_$corner)] {
  read_liberty $liberty
}
set database $::env(RESULTS_DIR)/$::env(TOP_VIEW_STAGE)
read_db $database.odb
read_spef $database.spef
report_parasitic_annotation
set block [ord::get_db_block]
puts "check_views: timing $corner, $database.odb against $view_dir/vtx_top_$corner.lib and vtx_top_${corner}_early.lib"

# time the routed top at its ports
set port_sdc $view_dir/vtx_top_model.sdc
set design_view 1
source $::env(PROJECT_ROOT)/scripts/check_views_ports.tcl
set design_slacks [port_slacks]

# Clock tree paths of the view against the routed top
# Each clock's earliest and latest arrival at a register's clock pin or at a
# partition's clock pin, with the partition view's own clock tree path added
# there, without derating, must equal the view's min and max clock tree path
# within half a picosecond at each edge.
unset_timing_derate
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set partition_view $::env(VTX_PART_LIB_$corner)
set file [open $partition_view r]
set partition_text [read $file]
close $file
set internal [dict create]
foreach bound {min max} {
  set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(\S+\) \{\s*values\("([^"]+)"\);}]
  if {[regexp -all $pattern $partition_text] != 1 || ![regexp $pattern $partition_text -> rise fall]} {
    error "no single $bound clock tree path in $partition_view"
  }
  dict set internal $bound rise $rise
  dict set internal $bound fall $fall
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_part"} {
    lappend partition_pins [get_pins [$inst getName]/clk]
  }
}
set routed_trees [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [concat [all_registers -clock_pins -clock $clock] $partition_pins]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set edge_times [dict create rise $rise_time fall $fall_time]
  set counted 0
  foreach sink $sinks {
    set inside [expr {[lsearch -exact $partition_pins $sink] >= 0}]
    foreach vertex [[get_pins $sink] vertices] {
      foreach edge {rise fall} {
        foreach bound {min max} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $bound]
          if {$path eq "NULL"} {
            continue
          }
          if {![regexp {clk_src (\S+)} [$path tag] -> source_clock]} {
            error "no clock in the arrival tag at [get_full_name $sink]: [$path tag]"
          }
          if {$source_clock ne $clock_name} {
            continue
          }
          set latency [expr {[sta::time_sta_ui [$path arrival]] - [dict get $edge_times $edge]}]
          if {$inside} {
            set latency [expr {$latency + [dict get $internal $bound $edge]}]
          }
          if {![dict exists $routed_trees $clock_name $edge $bound]
              || ($bound eq "min" ? $latency < [dict get $routed_trees $clock_name $edge $bound] : $latency > [dict get $routed_trees $clock_name $edge $bound])} {
            dict set routed_trees $clock_name $edge $bound $latency
          }
          incr counted
        }
      }
    }
  }
  note "clock $clock_name: $counted sink arrivals read at [llength $sinks] clock pins, [llength $partition_pins] of them partitions'"
}

# Return the view's clock tree paths by clock port, edge and bound, each as
# its value and the index of its line
proc view_trees {lines} {
  set trees [dict create]
  set pin ""
  set bound ""
  set edge ""
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set bound ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set bound ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$bound ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      if {[dict exists $trees $pin $edge $bound]} {
        error "two $bound clock tree paths at $pin ($edge)"
      }
      dict set trees $pin $edge $bound [list $value $index]
    }
  }
  return $trees
}

# Return the clock tree paths that differ from the routed top's
proc tree_failures {trees} {
  set failing {}
  dict for {clock edges} $::routed_trees {
    dict for {edge bounds} $edges {
      dict for {bound routed} $bounds {
        if {![dict exists $trees $clock $edge $bound]} {
          lappend failing "$clock $edge $bound missing from the view"
        } elseif {abs([lindex [dict get $trees $clock $edge $bound] 0] - $routed) > 0.5} {
          lappend failing [format "%s %s %s view %.1f ps, routed %.1f ps" $clock $edge $bound [lindex [dict get $trees $clock $edge $bound] 0] $routed]
        }
      }
    }
  }
  return $failing
}

proc tree_value {trees clock edge bound} {
  if {[dict exists $trees $clock $edge $bound]} {
    return [format %.1f [lindex [dict get $trees $clock $edge $bound] 0]]
  }
  return none
}

# Both views carry the same clock tree paths. The late view is read last,
# and the plant below is made in it.
foreach tree_lib [list $view_dir/vtx_top_${corner}_early.lib $view_dir/vtx_top_$corner.lib] {
  set file [open $tree_lib r]
  set tree_lines [split [read $file] \n]
  close $file
  set view_tree_values [view_trees $tree_lines]
  dict for {clock edges} $routed_trees {
    dict for {edge bounds} $edges {
      note [format "clock tree path %s %s in %s: routed %.1f to %.1f ps, view %s to %s ps" $clock $edge \
        [file tail $tree_lib] [dict get $bounds min] [dict get $bounds max] \
        [tree_value $view_tree_values $clock $edge min] [tree_value $view_tree_values $clock $edge max]]
    }
  }
  set tree_failing [tree_failures $view_tree_values]
  verdict [expr {$tree_failing eq "" && [dict size $routed_trees] > 0}] \
    "[llength $tree_failing] clock tree paths of [file tail $tree_lib] more than 0.5 ps from the routed top's [lrange $tree_failing 0 3]"
}

# Plant (tree): the max clock tree path of clk 40 ps short at its rise edge,
# as write_timing_model gives it where it leaves a partition's internal
# latency out. The plant must add exactly that one failing clock tree path.
if {$plant eq "tree"} {
  if {![dict exists $view_tree_values clk rise max]} {
    error "no max clock tree path of clk in $tree_lib"
  }
  lassign [dict get $view_tree_values clk rise max] value index
  set planted_line [string map [list "\"$value\"" "\"[format %.5f [expr {$value - 40.0}]]\""] [lindex $tree_lines $index]]
  set planted_failing [tree_failures [view_trees [lreplace $tree_lines $index $index $planted_line]]]
  set added [lmap entry $planted_failing {expr {$entry in $tree_failing ? [continue] : $entry}}]
  puts "check_views: plant tree adds [llength $added] failing clock tree paths $added"
  if {[llength $added] == 1 && [string match "clk rise max *" [lindex $added 0]]} {
    puts "check_views: plant tree caught"
  } else {
    puts "check_views: plant tree missed"
  }
}


# Write a wrapper that holds the view, with the top's ports
set directions [dict create]
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend widths $base $index
  } else {
    set base $name
    dict set widths $base {}
  }
  dict set directions $base [string tolower [$bterm getIoType]]
}
set wrapper $out_dir/vtx_top_wrapper.v
set file [open $wrapper w]
puts $file "// View check wrapper, written by scripts/check_views_timing.tcl"
puts $file "module vtx_top_wrapper ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set indices [dict get $widths $base]
  if {$indices eq ""} {
    puts $file "  $direction $base;"
  } else {
    puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  }
}
puts $file "  vtx_top u_view ([join [lmap base [dict keys $directions] {string cat .$base ($base)}] {, }]);"
puts $file "endmodule"
close $file

# Time a view in a session of its own and return its slacks by port
set driver_lib [lsearch -inline -glob $libraries *INVBUF_RVT_*]
proc view_slacks {view_lib label} {
  set ::env(CHECK_MODEL_LIB) $view_lib
  set ::env(CHECK_MODEL_EARLY_LIB) $::early_lib
  set ::env(CHECK_DRIVER_LIB) $::driver_lib
  set ::env(CHECK_WRAPPER) $::wrapper
  set ::env(CHECK_MODEL_SDC) $::port_sdc
  set log $::out_dir/${label}_$::corner.log
  set status [catch {exec sta -no_init -no_splash -threads 1 -exit $::env(PROJECT_ROOT)/scripts/check_views_model.tcl > $log 2>@1} message]
  set file [open $log r]
  set lines [split [string trimright [read $file]] \n]
  close $file
  verdict [expr {$status == 0}] "view session on [file tail $view_lib] ended [expr {$status ? "with $message" : "cleanly"}], log $log"

  # Every line must be a port or a progress line
  set slacks [dict create]
  set unparsed {}
  set timed ""
  foreach line $lines {
    if {[regexp {^port: (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name setup hold nominal_setup nominal_hold]} {
      dict set slacks $name [list $setup $hold $nominal_setup $nominal_hold]
    } elseif {[regexp {^model: ([0-9]+) ports timed$} $line -> timed]} {
    } elseif {![regexp {^model: linked } $line] && $line ne ""} {
      lappend unparsed $line
    }
  }
  verdict [expr {$unparsed eq ""}] "[llength $unparsed] unparsed lines from the view session [lrange $unparsed 0 2]"
  verdict [expr {$timed ne "" && $timed == [dict size $slacks] && $timed == [dict size $::design_slacks]}] \
    "[dict size $::design_slacks] ports timed on the routed top, [dict size $slacks] on the view, the view session reports [expr {$timed eq "" ? "none" : $timed}]"
  return $slacks
}

# Compare the view's slacks with the routed top's. A positive difference
# means that the view promises more slack than the routed top has. Return
# the port checks that fail, the worst differences and the rows to show.
proc compare {model_slacks} {
  set failing {}
  set worst [dict create]
  set untimed {}
  set rows {}
  dict for {name design_row} $::design_slacks {
    if {![dict exists $model_slacks $name]} {
      lappend failing "$name missing from the view"
      continue
    }
    set model_row [dict get $model_slacks $name]
    set row {}
    foreach check {setup hold nominal_setup nominal_hold} design $design_row model $model_row {
      if {$design eq "-" && $model eq "-"} {
        lappend untimed "$name $check"
        lappend row -
        continue
      }
      if {$design eq "-" || $model eq "-"} {
        lappend failing "$name $check timed on one side only (routed $design, view $model)"
        lappend row -
        continue
      }
      set difference [expr {$model - $design}]
      lappend row $difference
      foreach {key sign} [list "$check optimistic" 1 "$check pessimistic" -1] {
        if {![dict exists $worst $key] || $sign * $difference > $sign * [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $difference $name]
        }
      }
      if {$check in {setup hold} && $difference > $::optimism_limit} {
        lappend failing "$name $check [format %+.1f $difference] ps (routed $design, view $model)"
      }
    }
    if {$name in $::shown_ports} {
      foreach check {setup hold} design [lrange $design_row 0 1] model [lrange $model_row 0 1] \
          difference [lrange $row 0 1] nominal [lrange $row 2 3] {
        if {$difference ne "-"} {
          lappend rows [format "%-14s %-5s %9s %9s %+7.1f %+7.1f" $name $check $design $model $difference $nominal]
        }
      }
    }
  }
  return [list $failing $worst $untimed $rows]
}

set view_lib $view_dir/vtx_top_$corner.lib
set early_lib $view_dir/vtx_top_${corner}_early.lib
lassign [compare [view_slacks $view_lib view]] failing worst untimed rows
puts "check_views: port           check  routed ps  view ps  differ  no OCV"
foreach row $rows {
  puts "check_views:       $row"
}
foreach check {setup hold nominal_setup nominal_hold} label {setup hold "setup without OCV" "hold without OCV"} {
  if {[dict exists $worst "$check pessimistic"]} {
    lassign [dict get $worst "$check pessimistic"] low low_name
    lassign [dict get $worst "$check optimistic"] high high_name
    note "$label, view minus routed: [format %+.1f $low] ps ($low_name) to [format %+.1f $high] ps ($high_name)"
  }
}
if {$untimed ne ""} {
  note "[llength $untimed] port checks have no path on either side: [lrange $untimed 0 9]"
}
verdict [expr {$failing eq "" && [dict size $worst] > 0}] \
  "[llength $failing] port checks where the view is more than $optimism_limit ps optimistic or timed alone [lrange $failing 0 4]"

# Plant a fault in a copy of a view: the clock-to-output delays of
# res_valid 40 ps smaller in the late view (arc), so that its setup check
# turns optimistic, or 40 ps larger in the early view (early), so that its
# hold check does. The plant must add exactly that one failing check.
if {$plant in {arc early}} {
  if {$plant eq "arc"} {
    set plant_source $view_lib
    set plant_shift -40.0
    set plant_check setup
  } elseif {$plant eq "early"} {
    set plant_source $early_lib
    set plant_shift 40.0
    set plant_check hold
  } else {
    error "unknown plant $plant"
  }
  set file [open $plant_source r]
  set text [read $file]
  close $file
  set start [string first {pin("res_valid")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "no pin res_valid in $plant_source"
  }
  set block_text [string range $text $start [expr {$end - 1}]]
  set shifted 0
  foreach kind {cell_rise cell_fall} {
    set pattern [string map [list KIND $kind] {KIND\(\S+\) \{[^\}]*values\("([^"]+)"\)}]
    if {![regexp -indices $pattern $block_text -> values_range]} {
      error "no $kind table of res_valid in $plant_source"
    }
    lassign $values_range first last
    set values [split [string range $block_text $first $last] ,]
    set block_text [string replace $block_text $first $last \
      [join [lmap value $values {format %.5f [expr {[string trim $value] + $plant_shift}]}] {,}]]
    incr shifted [llength $values]
  }
  set text [string replace $text $start [expr {$end - 1}] $block_text]
  set planted_lib $out_dir/plant_${plant}_[file tail $plant_source]
  set file [open $planted_lib w]
  puts -nonewline $file $text
  close $file
  puts "check_views: plant $plant in $planted_lib, $shifted res_valid delays [format %+.0f $plant_shift] ps"
  if {$plant eq "arc"} {
    set planted_failing [lindex [compare [view_slacks $planted_lib plant_arc]] 0]
  } else {
    set late_lib $view_lib
    set early_lib $planted_lib
    set planted_failing [lindex [compare [view_slacks $late_lib plant_early]] 0]
  }
  set failing_keys [lmap entry $failing {lrange $entry 0 1}]
  set added [lmap entry $planted_failing {expr {[lrange $entry 0 1] in $failing_keys ? [continue] : $entry}}]
  puts "check_views: plant $plant adds [llength $added] failing port checks $added"
  if {[llength $added] == 1 && [string match "res_valid $plant_check *" [lindex $added 0]]} {
    puts "check_views: plant $plant caught"
  } else {
    puts "check_views: plant $plant missed"
  }
}

# Give the verdict
if {$failures} {
  puts "check_views: FAIL timing $corner ($failures failures)"
  exit 1
}
puts "check_views: PASS timing $corner"
