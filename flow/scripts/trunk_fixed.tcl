# Clock trunks held as fixed wiring
#
# The detailed router reads a net whose wire begins with a FIXED path as a
# fixed net: it checks every other net against that net's shapes, as for any
# routed net, but never rips it up or routes it again. The trunks of the
# trunk stage are therefore encoded as FIXED with the same geometry before
# the detailed route, so that no repair worker can take a trunk down to the
# layers below its own. The closing pass before that routes every trunk
# together once more, so that a violation between two trunks, which the
# router cannot repair once both are fixed, is repaired first.
#
# Needs trunk_route.tcl and wire_shapes.tcl.

set ::wire_opcode_names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

# The trunks of the trunk stage: the special signal nets with a wire
proc held_trunks {block} {
  set trunks {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend trunks $net
    }
  }
  if {$trunks eq ""} {
    error "fixed trunks: no trunk net in the trunk stage's database"
  }
  return $trunks
}

# Decode a wire into a list of operations: {PATH layer type rule},
# {POINT x y}, {POINT_EXT x y ext}, {TECH_VIA via}, {VIA via} and
# {RECT dx0 dy0 dx1 dy1}. The patch offsets come from the raw wire data
# (opcode 14 and three operands), as in wire_shapes. Any other operation
# stops the stage, since it would not be copied.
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
    set name [lindex $::wire_opcode_names $opcode]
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

# The first path's wire type of each trunk, or none for a net without wire
proc trunk_wire_types {trunks} {
  return [lsort -unique [lmap net $trunks {
    expr {[$net getWire] eq "NULL" ? "none" : [lindex [lindex [wire_operations [$net getWire]] 0] 2]}
  }]]
}

# Release the held trunks as routed nets with their global-route guides and
# encode each trunk's wire again as FIXED with the same paths, points, vias
# and patches. Stop if a decoded wire or its shapes differ in any item.
# Return a dictionary of each trunk's shapes, by net name, for
# compare_trunks.
proc fix_trunks {block trunks guide_file} {
  clear_access_points $block
  release_trunks $block $guide_file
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

  # The trunks keep the rules that the clock tree stage gave them
  set rules [dict create]
  foreach net $trunks {
    dict incr rules [expr {[$net getNonDefaultRule] eq "NULL" ? "none" : [[$net getNonDefaultRule] getName]}]
  }
  puts "fixed trunks: non-default rules of the trunks, kept: $rules"
  return $before
}

# Stop unless every trunk still has the shapes that fix_trunks read and a
# FIXED wire
proc compare_trunks {trunks before} {
  set moved {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne [dict get $before [$net getName]]} {
      lappend moved [$net getName]
    }
  }
  set types [trunk_wire_types $trunks]
  puts "fixed trunks: after the route, [llength $moved] of [llength $trunks] trunk nets differ from the trunk stage; wire types $types"
  if {$moved ne "" || $types ne "FIXED"} {
    error "fixed trunks: the route changed [llength $moved] trunk nets ([lrange $moved 0 4]), wire types $types"
  }
}

# Sort the violations of a trunk route's report: those between nets, or
# with no obstruction among their sources, are real; those between one net
# and the pass's obstructions only go with the obstructions. Return both
# counts. A route that routed nothing wrote no report.
proc sorted_violations {report} {
  if {![file exists $report]} {
    return {0 0}
  }
  set channel [open $report]
  set report_text [read $channel]
  close $channel
  set violations 0
  set against_obstructions 0
  foreach {whole sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report_text] {
    if {[regexp -all {net:} $sources] >= 2 || ![regexp {obstruction:} $sources]} {
      incr violations
    } else {
      incr against_obstructions
    }
  }
  if {$violations + $against_obstructions != [violation_count $report]} {
    error "trunk route: [violation_count $report] violations in $report, [expr {$violations + $against_obstructions}] sorted"
  }
  return [list $violations $against_obstructions]
}

# Closing pass: release every held trunk with its wire and guides, set every
# other signal net aside, close the lower layers except within the margin of
# the trunks' pins, as the trunk stage's passes do, route the trunks
# together and hold them again. Report the violations between nets that the
# route leaves and the trunk shapes on a lower layer outside their pins'
# routing cells, in the line that the flow reads. Violations between one
# trunk and the pass's own obstructions are counted apart, since the
# obstructions are taken off after the pass.
proc closing_pass {block round lower_layers margin guide_file report} {
  set start [clock seconds]
  set trunks [held_trunks $block]
  set before [dict create]
  foreach net $trunks {
    dict set before [$net getName] [wire_shapes [$net getWire]]
  }
  lassign [trunk_shape_count $block $trunks $lower_layers] leaving shapes
  puts "closing pass: [llength $trunks] trunks, [llength $leaving] of them with $shapes shapes on $lower_layers outside their pins' routing cells"

  clear_access_points $block
  release_trunks $block $guide_file
  set windows {}
  foreach net $trunks {
    lappend windows {*}[trunk_windows $block $net $margin]
  }
  set obstructions [close_layers $block $lower_layers [lsort -unique $windows]]
  route_trunks $block $trunks $report
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  lassign [sorted_violations $report] violations against_obstructions
  puts "closing pass: $against_obstructions violations between a trunk and the closing obstructions only, not counted"

  set changed {}
  foreach net $trunks {
    if {[wire_shapes [$net getWire]] ne [dict get $before [$net getName]]} {
      lappend changed [$net getName]
    }
  }
  puts "closing pass: [llength $changed] of [llength $trunks] trunk nets routed differently: [lrange $changed 0 9]"
  lassign [trunk_shape_count $block $trunks $lower_layers] leaving shapes
  puts "closing pass: took [expr {[clock seconds] - $start}] s"
  puts "closing pass: round $round ends with $violations violations between nets, [llength $leaving] trunks with $shapes shapes on $lower_layers outside their pins' routing cells: [lmap net $leaving {$net getName}]"
}
