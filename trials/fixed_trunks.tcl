# Fixed-wiring trial of the clock trunks (run record "Clock trunk stage and
# repair"). Not part of the flow.
#
# Reads a level's trunk-stage database, releases the trunks as the flow's
# detailed route does (special wires off, global-route guides back, access
# points cleared, spacing rules kept), but encodes each trunk's wire as FIXED
# with the same geometry before the detailed route. The detailed router
# reads a net whose first path is FIXED as a fixed net: it checks the other
# nets against its shapes and never routes it again. The script stops if the
# re-encoded wires differ in any segment, via or patch from the trunk
# stage's, and reports each trunk that the route changed.
#
#   LEVEL=vtx_part openroad -no_init -exit trials/fixed_trunks.tcl
#   (in the top's stage environment) LEVEL=vtx_top openroad ... trials/fixed_trunks.tcl
#
# Writes the level's 5_2_route.odb and a violation report per router
# iteration (fixed_drc.rpt-<iteration> in the level's reports).

set threads [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 6}]
if {$::env(LEVEL) eq "vtx_top"} {
  source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
  source $::env(PROJECT_ROOT)/flow/scripts/trunk_route.tcl
  load_top 5_2_trunk
  set results_dir $::env(RESULTS_DIR)
  set reports_dir $::env(REPORTS_DIR)
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  set stage_input 5_2_trunk.odb
  source flow/scripts/load.tcl
  source flow/scripts/trunk_route.tcl
  set results_dir $build_dir
  set reports_dir $build_dir/reports
}
set_thread_count $threads
set block [ord::get_db_block]

set opcode_names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

# Decode a wire into a list of operations: {PATH layer type rule},
# {POINT x y}, {POINT_EXT x y ext}, {TECH_VIA via}, {VIA via} and
# {RECT dx0 dy0 dx1 dy1}. The patch offsets come from the raw wire data
# (opcode 14 and three operands), as in wire_shapes. Any other operation
# stops the script, since it would not be copied.
proc wire_operations {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  set patches 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set name [lindex $::opcode_names $opcode]
    switch $name {
      PATH {
        lappend operations [list PATH [$decoder getLayer] [$decoder getWireType] NULL]
      }
      RULE {
        set last [lindex $operations end]
        if {[lindex $last 0] ne "PATH" || [lindex $last 3] ne "NULL"} {
          error "fixed trunks: [[$wire getNet] getName]: a rule that follows no path"
        }
        lset operations end 3 [$decoder getRule]
      }
      POINT {
        lappend operations [list POINT {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend operations [list POINT_EXT {*}[$decoder getPoint_ext]]
      }
      TECH_VIA {
        lappend operations [list TECH_VIA [$decoder getTechVia]]
      }
      VIA {
        lappend operations [list VIA [$decoder getVia]]
      }
      RECT {
        lappend operations [list RECT {*}[lindex $offsets $patches]]
        incr patches
      }
      default {
        error "fixed trunks: [[$wire getNet] getName]: operation $name is not copied"
      }
    }
  }
  if {$patches != [llength $offsets]} {
    error "fixed trunks: [[$wire getNet] getName]: $patches patches decoded, [llength $offsets] in the wire data"
  }
  return $operations
}

# Encode the operations into the wire again with the given wire type
proc encode_wire {wire operations type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach operation $operations {
    set arguments [lrange $operation 1 end]
    switch [lindex $operation 0] {
      PATH {
        lassign $arguments layer old_type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      POINT - POINT_EXT {
        $encoder addPoint {*}$arguments
      }
      TECH_VIA {
        $encoder addTechVia {*}$arguments
      }
      VIA {
        $encoder addVia {*}$arguments
      }
      RECT {
        $encoder addRect {*}$arguments
      }
    }
  }
  $encoder end
}

# The operations with the wire type left out, for comparison
proc untyped {operations} {
  set result {}
  foreach operation $operations {
    if {[lindex $operation 0] eq "PATH"} {
      lset operation 2 -
    }
    lappend result $operation
  }
  return $result
}

# The trunks of the trunk stage are the special signal nets with a wire
set trunks {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend trunks $net
  }
}
if {$trunks eq ""} {
  error "fixed trunks: no trunk net in the trunk stage's database"
}

clear_access_points $block
release_trunks $block $results_dir/5_2_trunk.guides

set before [dict create]
set segments 0
set vias 0
set patches 0
foreach net $trunks {
  set wire [$net getWire]
  set operations [wire_operations $wire]
  set shapes [wire_shapes $wire]
  encode_wire $wire $operations FIXED
  set again [wire_operations $wire]
  if {[untyped $again] ne [untyped $operations]} {
    error "fixed trunks: [$net getName]: the re-encoded wire differs from the trunk stage's"
  }
  if {[wire_shapes $wire] ne $shapes} {
    error "fixed trunks: [$net getName]: the re-encoded wire has other shapes"
  }
  foreach operation $again {
    if {[lindex $operation 0] eq "PATH" && [lindex $operation 2] ne "FIXED"} {
      error "fixed trunks: [$net getName]: a path is [lindex $operation 2] after encoding"
    }
    switch [lindex $operation 0] {
      POINT - POINT_EXT { incr segments }
      TECH_VIA - VIA { incr vias }
      RECT { incr patches }
    }
  }
  dict set before [$net getName] $shapes
}
puts "fixed trunks: [llength $trunks] trunk nets encoded as FIXED, same geometry ($segments points, $vias vias, $patches patches)"
# The trunks keep the rules that the flow gave them: the partition's spacing
# rule on every trunk, the top's rule from the clock tree on its tree nets
set rules [dict create]
foreach net $trunks {
  dict incr rules [expr {[$net getNonDefaultRule] eq "NULL" ? "none" : [[$net getNonDefaultRule] getName]}]
}
puts "fixed trunks: non-default rules of the trunks, kept: $rules"

set_routing_layers -signal $signal_layers
set start [clock seconds]
detailed_route -output_drc $reports_dir/fixed_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
puts "fixed trunks: detailed route took [expr {[clock seconds] - $start}] s at $threads threads"
check_antennas

# The router must have left every trunk as it was
set moved 0
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    puts "fixed trunks: [$net getName] has no wire after the route"
    incr moved
  } elseif {[wire_shapes [$net getWire]] ne [dict get $before [$net getName]]} {
    puts "fixed trunks: [$net getName] was routed again"
    incr moved
  }
}
set types [lsort -unique [lmap net $trunks {
  expr {[$net getWire] eq "NULL" ? "none" : [lindex [lindex [wire_operations [$net getWire]] 0] 2]}
}]]
puts "fixed trunks: after the route, $moved of [llength $trunks] trunk nets differ from the trunk stage; wire types $types"

write_db $results_dir/5_2_route.odb
puts "fixed trunks: wrote $results_dir/5_2_route.odb"
