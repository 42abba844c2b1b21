# Clock trunk routing

source [file join [file dirname [info script]] wire_shapes.tcl]

# Find the trunk nets below the given clock ports. A trunk net drives tree
# cells only: buffers and inverters, and the cells whose output is a clock
# net or drives a clock pin (clock multiplexers). Nets that reach a
# register, a macro, a partition or a clock gate are leaves, and the trees
# below clock gates are searched as well.
proc find_trunk_nets {block ports} {
  set queue {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set trunks {}
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks 0
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr sinks
        continue
      }
      set outputs [tree_outputs $inst]
      if {[string match ICG* [$master getName]]} {
        incr sinks
        lappend queue {*}$outputs
      } elseif {$outputs ne ""} {
        lappend children {*}$outputs
        lappend queue {*}$outputs
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
    if {$sinks == 0 && $children ne ""} {
      lappend trunks $net
    }
  }
  puts "trunk route: [llength $trunks] trunk nets among [dict size $seen] clock nets"
  return $trunks
}

# Return the output nets through which a cell passes the clock on
proc tree_outputs {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr [expr {[$mterm getIoType] eq "INPUT" ? "inputs" : "outputs"}]
    }
  }
  set single [expr {$inputs == 1 && $outputs == 1}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set passes [expr {$single || [$net getSigType] eq "CLOCK"}]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        set passes 1
      }
    }
    if {$passes} {
      lappend nets $net
    }
  }
  return $nets
}

# Return the global-routing cells of each of a net's pins and the ring of
# cells around them, where the net may leave its trunk layers by the rule.
# With a margin, return each pin's box grown by it instead.
proc trunk_windows {block net {margin ""}} {
  set die [$block getDieArea]
  if {![info exists ::gcell_lines]} {
    set grid [$block getGCellGrid]
    set ::gcell_lines [list [lsort -integer [$grid getGridX]] [lsort -integer [$grid getGridY]]]
  }
  lassign $::gcell_lines grid_x grid_y
  set windows {}
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    if {$margin ne ""} {
      lappend windows [pin_window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pins $margin $die]
      continue
    }
    lassign [cell_span [$box xMin] [$box xMax] $grid_x [$die xMax]] x0 x1
    lassign [cell_span [$box yMin] [$box yMax] $grid_y [$die yMax]] y0 y1
    lappend windows [list $x0 $y0 $x1 $y1]
  }
  return [lsort -unique $windows]
}

# Grow a pin's box by the margin, but stop short of the midline to each
# other pin of the net within reach, so that no wire on a lower layer can
# run from one pin's window into another's
proc pin_window {pin pins margin die} {
  lassign $pin x0 y0 x1 y1
  set low_x [expr {max([$die xMin], $x0 - $margin)}]
  set low_y [expr {max([$die yMin], $y0 - $margin)}]
  set high_x [expr {min([$die xMax], $x1 + $margin)}]
  set high_y [expr {min([$die yMax], $y1 + $margin)}]
  set gap [expr {$margin / 5}]
  foreach other $pins {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $pin || $ox0 - $margin >= $high_x || $ox1 + $margin <= $low_x
        || $oy0 - $margin >= $high_y || $oy1 + $margin <= $low_y} {
      continue
    }
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$gap_x >= $gap_y && $ox0 >= $x1} {
      set high_x [expr {max($x1, min($high_x, ($x1 + $ox0) / 2 - $gap))}]
    } elseif {$gap_x >= $gap_y && $ox1 <= $x0} {
      set low_x [expr {min($x0, max($low_x, ($ox1 + $x0) / 2 + $gap))}]
    } elseif {$oy0 >= $y1} {
      set high_y [expr {max($y1, min($high_y, ($y1 + $oy0) / 2 - $gap))}]
    } elseif {$oy1 <= $y0} {
      set low_y [expr {min($y0, max($low_y, ($oy1 + $y0) / 2 + $gap))}]
    }
  }
  return [list $low_x $low_y $high_x $high_y]
}

proc cell_span {low high lines limit} {
  set first 0
  set last [llength $lines]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[lindex $lines $index] <= $low} {
      set first $index
    }
    if {[lindex $lines $index] > $high} {
      set last $index
      break
    }
  }
  set start [lindex $lines [expr {max(0, $first - 1)}]]
  set end [expr {$last + 1 < [llength $lines] ? [lindex $lines [expr {$last + 1}]] : $limit}]
  return [list $start $end]
}

# Count a net's shapes on the given layers outside its own windows
proc shapes_outside {block net layers} {
  set windows [trunk_windows $block $net]
  set count 0
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni $layers} {
      continue
    }
    set inside 0
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr count
    }
  }
  return $count
}

# Obstruct the given layers over the die, or over a region of it, except in
# the windows, and return the obstructions. The open area is cut into bands
# at every window edge.
proc close_layers {block layer_names windows {region ""}} {
  if {$region eq ""} {
    set die [$block getDieArea]
  } else {
    set die [odb::Rect]
    $die init {*}$region
    lassign $region rx0 ry0 rx1 ry1
    set clipped {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      set box [list [expr {max($wx0, $rx0)}] [expr {max($wy0, $ry0)}] [expr {min($wx1, $rx1)}] [expr {min($wy1, $ry1)}]]
      if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
        lappend clipped $box
      }
    }
    set windows $clipped
  }
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y0 [lindex $edges $index]
    set y1 [lindex $edges [expr {$index + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $y0 && $wy1 >= $y1} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend rects [list $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y0 [$die xMax] $y1]
    }
  }
  set obstructions {}
  foreach layer_name $layer_names {
    set layer [[$block getTech] findLayer $layer_name]
    foreach rect $rects {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  puts "trunk route: [llength $windows] pin windows, [llength $rects] obstructions on each of $layer_names"
  return $obstructions
}

# Copy a routed net into special wires: segments and vias from the path
# iterator, and the router's patches from the decoder, which the iterator
# skips
proc hold_as_special {net {skipped_layers {}}} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [special_pieces [$net getWire]] {
    set object [lindex $shape 0]
    set layer [expr {[llength $shape] == 3 ? [$object getTopLayer] : $object}]
    if {[$layer getName] ni $skipped_layers} {
      odb::dbSBox_create $swire {*}$shape NONE
    }
  }

  # Drop the guides, which the router rejects on a special net
  $net clearGuides
  $net setSpecial
}

proc special_pieces {wire} {
  set pieces {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $::path_shape]
        lappend pieces [list $via [$point getX] [$point getY]]
      } else {
        lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$kind eq "patch"} {
      lappend pieces [list [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
    }
  }
  return $pieces
}

# Save and restore the guides of the given nets
proc save_guides {nets} {
  set saved [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved $net $guides
  }
  return $saved
}

proc restore_guides {saved} {
  set box [odb::Rect]
  dict for {net guides} $saved {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper on_term
      $box init $x0 $y0 $x1 $y1
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $on_term
    }
  }
}

# Write the guides of the given nets to a file, by name and layer name, for
# a later session
proc write_guides {nets file_name} {
  set channel [open $file_name w]
  dict for {net guides} [save_guides $nets] {
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper on_term
      set via_name [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}]
      puts $channel [list [$net getName] [$layer getName] $via_name $x0 $y0 $x1 $y1 $congested $jumper $on_term]
    }
  }
  close $channel
}

proc read_guides {block file_name} {
  set tech [$block getTech]
  set saved [dict create]
  set channel [open $file_name]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name layer via_name x0 y0 x1 y1 congested jumper on_term
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk route: no net $name for its guides in $file_name"
    }
    set via_layer [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
    dict lappend saved $net [list [$tech findLayer $layer] $via_layer $x0 $y0 $x1 $y1 $congested $jumper $on_term]
  }
  close $channel
  return $saved
}

# Route the given trunk nets alone, with every other signal net set aside,
# and hold them as special wires. Special nets are left alone by the
# detailed router and their wires are obstacles to it. The nets set aside
# lose their guides for the pass, because the router rejects guides of a
# special net, and get them back afterwards.
proc route_trunks {block trunks report} {
  set trunk_set [dict create]
  foreach net $trunks {
    dict set trunk_set $net 1
  }
  set aside {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $trunk_set $net] && [$net getSigType] ni {POWER GROUND}} {
      lappend aside $net
    }
  }
  set aside_guides [save_guides $aside]
  foreach net $aside {
    $net clearGuides
    $net setSpecial
  }
  puts "trunk route: routing [llength $trunks] trunk nets, [llength $aside] nets set aside"
  set start [clock seconds]
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  puts "trunk route: detailed route took [expr {[clock seconds] - $start}] s"

  # restore the nets set aside
  foreach net $aside {
    $net clearSpecial
  }
  restore_guides $aside_guides

  # hold the trunks
  set unrouted {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    hold_as_special $net
  }
  if {$unrouted ne ""} {
    error "trunk route: [llength $unrouted] trunk nets have no wires: [lrange $unrouted 0 4]"
  }
}

# Clear the access points that an earlier routing session left in the
# database. The detailed router crashed writing its own over them.
proc clear_access_points {block} {
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}

# Take the wires of the held nets off for the detailed route, which drops
# the wires of special nets, and return them
proc detach_special_wires {block} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      dict set held $net $wire
    }
  }
  return $held
}

# Make the held nets ordinary routed nets again, with their own wires
proc attach_special_wires {held} {
  dict for {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "trunk route: [$net getName] was routed again"
    }
    $wire attach $net
  }
}

# Run one trunk pass. The first pass routes every trunk. A later pass routes
# again the trunks that left their pins' routing cells on a lower layer,
# where the router had jogged through another trunk's window. Each pass
# closes the lower layers except within the margin of its own nets' pins.
proc trunk_pass {block pass trunk_nets lower_layers margin guide_file report} {
  set start [clock seconds]
  if {$pass == 1} {
    write_guides $trunk_nets $guide_file
    set nets $trunk_nets
  } else {
    clear_access_points $block
    set nets {}
    foreach net $trunk_nets {
      if {[shapes_outside $block $net $lower_layers] > 0} {
        lappend nets $net
      }
    }
    puts "trunk route: [llength $nets] of [llength $trunk_nets] trunk nets leave their pins' routing cells"
    set guides [read_guides $block $guide_file]
    set nets [apart_from_each_other $block $nets $guides]
    puts "trunk route: [llength $nets] of them routed in this pass, none across another's pins"
    foreach net $nets {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      odb::dbWire_destroy [$net getWire]
      $net clearSpecial
    }
    restore_guides [dict filter $guides script {net guide_list} {expr {$net in $nets}}]
  }

  # route them with the lower layers closed
  if {$nets ne ""} {
    set windows {}
    foreach net $nets {
      lappend windows {*}[trunk_windows $block $net $margin]
    }
    set obstructions [close_layers $block $lower_layers [lsort -unique $windows]]
    set held [detach_special_wires $block]
    route_trunks $block $nets $report
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    dict for {net wire} $held {
      $wire attach $net
    }
  }

  # report the trunks that still leave their cells
  set leaving 0
  set shapes 0
  foreach net $trunk_nets {
    set count [shapes_outside $block $net $lower_layers]
    if {$count} {
      incr leaving
      incr shapes $count
    }
  }
  puts "trunk route: pass $pass took [expr {[clock seconds] - $start}] s"
  puts "trunk route: after pass $pass, $leaving trunk nets have $shapes shapes on $lower_layers outside their pins' routing cells"
}

# Give the trunk nets a rule of wider spacing on the trunk layers, so that
# the detailed route keeps other wires a track further from them
proc trunk_spacing_rule {block trunk_nets layer_names factor} {
  set spacing {}
  set width {}
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach layer_name $layer_names {
    set layer [[$block getTech] findLayer $layer_name]
    lappend spacing $layer_name [expr {$factor * [$layer getSpacing] / $micron}]
    lappend width $layer_name [expr {[$layer getWidth] / $micron}]
  }
  create_ndr -name trunk_spacing -spacing $spacing -width $width
  foreach net $trunk_nets {
    assign_ndr -ndr trunk_spacing -net [$net getName]
  }
  puts "trunk route: spacing $spacing um on [llength $trunk_nets] trunk nets"
}

# Choose nets none of whose pins' routing cells lie on another chosen net's
# guides, so that no net of a pass can jog through another's window
proc apart_from_each_other {block nets guides} {
  set chosen {}
  foreach net $nets {
    set windows [trunk_windows $block $net]
    set apart 1
    foreach other $chosen {
      if {[touches $windows [dict get $guides $other]] || [touches [trunk_windows $block $other] [dict get $guides $net]]} {
        set apart 0
        break
      }
    }
    if {$apart} {
      lappend chosen $net
    }
  }
  return $chosen
}

proc touches {windows guides} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    foreach guide $guides {
      lassign $guide layer via_layer gx0 gy0 gx1 gy1
      if {$gx0 < $wx1 && $wx0 < $gx1 && $gy0 < $wy1 && $wy0 < $gy1} {
        return 1
      }
    }
  }
  return 0
}

# Return the routing layers from the lowest signal layer up to the one
# below the trunk layers
proc layers_below {tech low_layer trunk_low_layer} {
  set layers {}
  for {set level [[$tech findLayer $low_layer] getRoutingLevel]} {$level < [[$tech findLayer $trunk_low_layer] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  return $layers
}

# Make the held trunks ordinary routed nets again, with the guides of the
# global route, so that the detailed route checks every rule against them
# and may repair them within their guides
proc release_trunks {block guide_file} {
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      lappend released $net
    }
  }
  set guides [read_guides $block $guide_file]
  restore_guides [dict filter $guides script {net guide_list} {expr {$net in $released}}]
  puts "trunk route: [llength $released] trunk nets released with their guides"
}

# Count the routing violations in a detailed route report
proc violation_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Count the trunk nets and their shapes on the lower layers outside their
# pins' routing cells
proc trunk_shape_count {block trunk_nets lower_layers} {
  set leaving {}
  set shapes 0
  foreach net $trunk_nets {
    set count [shapes_outside $block $net $lower_layers]
    if {$count} {
      lappend leaving $net
      incr shapes $count
    }
  }
  return [list $leaving $shapes]
}

# Tell whether a net's guides reach every one of its pins
proc guides_reach_pins {net guides} {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set reached 0
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      puts "trunk repair: guides of [$net getName] miss the pin at [$box xMin] [$box yMin]"
      return 0
    }
  }
  return 1
}

# Route again, alone, the trunks that still leave their pins' cells, none
# across another's pins. They lose their wires and get their global-route
# guides back. Every routed net near their guides is held as special wires,
# so that it stays an obstacle while the trunks are routed with the lower
# layers closed except in their pin windows. The violations they leave are
# found and the nets named there routed again in sessions of their own
# (repair_find, repair_around), since a second route in the same session
# lost the guides of some nets. Return the number of trunk nets routed.
proc repair_alone {block pass trunk_nets lower_layers margin guide_file report_stem} {
  set start [clock seconds]
  lassign [trunk_shape_count $block $trunk_nets $lower_layers] leaving shapes
  puts "trunk repair: before pass $pass, [llength $leaving] trunk nets have $shapes shapes on $lower_layers outside their pins' routing cells"
  if {$shapes == 0} {
    return 0
  }
  set guides [read_guides $block $guide_file]
  set nets [apart_from_each_other $block $leaving $guides]
  puts "trunk repair: [llength $nets] of them routed again in this pass, none across another's pins"

  # Leave out a trunk whose pins the saved guides no longer reach, since an
  # ECO has moved its cells
  set reached {}
  foreach net $nets {
    if {[guides_reach_pins $net [dict get $guides $net]]} {
      lappend reached $net
    }
  }
  set nets $reached
  puts "trunk repair: [llength $nets] of them have guides that reach every pin"
  if {$nets eq ""} {
    return 0
  }

  # take the chosen trunks' wires off and restore their guides
  set region {}
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    foreach guide [dict get $guides $net] {
      lassign $guide layer via_layer x0 y0 x1 y1
      if {$region eq ""} {
        set region [list $x0 $y0 $x1 $y1]
      } else {
        lassign $region rx0 ry0 rx1 ry1
        set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
      }
    }
  }
  restore_guides [dict filter $guides script {net guide_list} {expr {$net in $nets}}]
  set die [$block getDieArea]
  lassign $region rx0 ry0 rx1 ry1
  set region [list [expr {max([$die xMin], $rx0 - $margin)}] [expr {max([$die yMin], $ry0 - $margin)}] \
    [expr {min([$die xMax], $rx1 + $margin)}] [expr {min([$die yMax], $ry1 + $margin)}]]

  # Hold every routed net whose guides come within reach of the region, so
  # that no ordinary wire lies under the obstructions. Their shapes on the
  # lower layers are left out, so that they do not close the trunk pins;
  # the route of the neighbourhood afterwards clears what the trunks cross
  # there.
  lassign $region rx0 ry0 rx1 ry1
  set reach [$block getDbUnitsPerMicron]
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $rx1 + $reach && [$box xMax] > $rx0 - $reach && [$box yMin] < $ry1 + $reach && [$box yMax] > $ry0 - $reach} {
        lappend neighbours $net
        break
      }
    }
  }
  set neighbour_guides [save_guides $neighbours]
  foreach net $neighbours {
    hold_as_special $net $lower_layers
  }
  set held [detach_special_wires $block]
  puts "trunk repair: [llength $neighbours] routed nets held around the region [lmap value $region {expr {$value / double([$block getDbUnitsPerMicron])}}] um"

  # route the trunks alone in their windows
  set windows {}
  foreach net $nets {
    lappend windows {*}[trunk_windows $block $net $margin]
  }
  # Keep the access points of the routed database. Computed again after
  # clearing, they moved the pin wires of trunks across the die; computed by
  # the router with the obstructions in, they crashed it.
  set obstructions [close_layers $block $lower_layers [lsort -unique $windows] $region]
  set failed [catch {detailed_route -no_pin_access -output_drc ${report_stem}_alone.rpt -droute_end_iter 10 -verbose 1} message]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  attach_special_wires $held
  restore_guides $neighbour_guides
  if {$failed} {
    puts "trunk repair: pass $pass failed in the alone route: $message"
    return 0
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "trunk repair: [$net getName] has no wires after its pass"
    }
  }
  puts "trunk repair: pass $pass routed [llength $nets] trunk nets alone in [expr {[clock seconds] - $start}] s"
  return [llength $nets]
}

# Find the violations that the repaired trunks left with their neighbours,
# in two iterations of the router whose result is not kept
proc repair_find {pass report_stem} {
  if {[catch {detailed_route -no_pin_access -output_drc ${report_stem}_find.rpt -droute_end_iter 1 -verbose 1} message]} {
    puts "trunk repair: pass $pass failed in the search for violations: $message"
    return
  }
  puts "trunk repair: [violation_count ${report_stem}_find.rpt] violations found"
}

# Take the wires off every net that the violations name, trunks and supplies
# aside, and route them again around the repaired trunks, as an ECO route
# does. Report the trunk shapes and routing violations left.
proc repair_around {block pass trunk_nets lower_layers report_stem} {
  set start [clock seconds]
  set trunk_set [dict create]
  foreach net $trunk_nets {
    dict set trunk_set $net 1
  }
  set channel [open ${report_stem}_find.rpt]
  set named {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          lappend named [string range $source 4 end]
        }
      }
    }
  }
  close $channel
  set unrouted 0
  foreach name [lsort -unique $named] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk repair: no net $name of ${report_stem}_find.rpt"
    }
    if {[dict exists $trunk_set $net] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "trunk repair: $unrouted nets named in the violations routed again"

  # keep the access points of the routed database, as in the alone route;
  # 10 iterations bound the pass (the kept first pass of the partition
  # converged in 2)
  if {[catch {detailed_route -no_pin_access -output_drc ${report_stem}.rpt -droute_end_iter 10 -verbose 1} message]} {
    puts "trunk repair: pass $pass failed in the route around: $message"
    return
  }
  set violations [violation_count ${report_stem}.rpt]
  lassign [trunk_shape_count $block $trunk_nets $lower_layers] leaving shapes
  puts "trunk repair: route around pass $pass took [expr {[clock seconds] - $start}] s"
  puts "trunk repair: after pass $pass, [llength $leaving] trunk nets have $shapes shapes on $lower_layers outside their pins' routing cells, $violations routing violations"
}
