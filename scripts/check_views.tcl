# Top abstract check

# Set the targets
set west_ports {cand_valid cand_last cand_data* ring_in ring_shift ring_capture ring_update clk ring_clk scan_clk scan_* rst_n ring_rst_n}
set east_ports {res_valid res_data* ring_out}
set reserved_layers {M6 M7}
set reserved_period 4
set supply_layer_name M9
set example_count 5

set view_lef $::env(CHECK_VIEW_LEF)
set database $::env(CHECK_VIEW_DB)
set out_dir $::env(CHECK_VIEW_OUT)
set plant [expr {[info exists ::env(CHECK_VIEW_PLANT)] ? $::env(CHECK_VIEW_PLANT) : ""}]
set failures 0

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

proc give_up {text} {
  puts "check_views: FAIL  $text"
  puts "check_views: FAIL $::view_lef (unreadable)"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# Read the database
puts "check_views: reading $database"
if {[catch {read_db $database} message]} {
  give_up "$database cannot be read: $message"
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Plant a fault in a copy of the abstract
if {![file readable $view_lef]} {
  give_up "$view_lef is missing"
}
set file [open $view_lef r]
set lef_text [read $file]
close $file
if {$plant ne ""} {
  file mkdir $out_dir
  set lines [split $lef_text \n]
  set pin ""
  set layer ""
  set planted {}
  set moved 0
  foreach line $lines {
    regexp {^  PIN (\S+)$} $line -> pin
    regexp {^ +LAYER (\S+) ;$} $line -> layer
    if {$line eq "  OBS"} {
      set pin OBS
    }
    switch $plant {
      pin_side {
        if {$pin eq "cand_data\[0\]" && [regexp {^( +RECT +)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead x0 y0 x1 y1]} {
          set width [expr {[$die xMax] / double($dbu)}]
          set line "$lead[format %.3f [expr {$width - $x1}]] $y0 [format %.3f [expr {$width - $x0}]] $y1 ;"
        }
      }
      pin_layer {
        if {$pin eq "res_valid" && $line eq "      LAYER M4 ;"} {
          set line "      LAYER M5 ;"
        }
      }
      supply {
        if {$pin eq "VDD" && $line eq "      LAYER $supply_layer_name ;"} {
          set line "      LAYER M8 ;"
        }
      }
      keepout {
        if {$pin eq "OBS" && $layer eq "M3"} {
          continue
        }
      }
      track {
        if {$pin eq "OBS" && $layer eq "M6" && [regexp {^( +RECT +)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead x0 y0 x1 y1] && [incr moved] == 2} {
          set line "$lead$x0 [format %.3f [expr {$y0 - 0.1}]] $x1 $y1 ;"
        }
      }
      section {
        if {$pin eq "OBS" && ![regexp {^END } $line]} {
          continue
        }
      }
      default {
        give_up "unknown plant $plant"
      }
    }
    lappend planted $line
  }
  set view_lef $out_dir/plant_$plant.lef
  set file [open $view_lef w]
  puts $file [join $planted \n]
  close $file
  puts "check_views: plant $plant in $view_lef"
}

# Read the abstract back
puts "check_views: reading $view_lef"
if {[catch {read_lef -library $view_lef} message]} {
  give_up "$view_lef cannot be read: $message"
}
set master [[ord::get_db] findMaster vtx_top]
if {$master eq "NULL"} {
  give_up "$view_lef holds no macro vtx_top"
}

# Check the outline
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]
  && [$die xMin] == 0 && [$die yMin] == 0}] \
  "macro [$master getType] of [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
note "die [um [$die dx]] x [um [$die dy]] um, core [box_text [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]]"

# Collect the abstract's shapes by layer
set lef_shapes [dict create]
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer_name [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes [list $layer_name {*}$rect]
      dict lappend lef_shapes $layer_name $rect
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
}
set lef_obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict lappend lef_obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set counts {}
dict for {layer_name rects} $lef_obstructions {
  lappend counts "$layer_name [llength $rects]"
}
verdict [expr {[dict size $lef_obstructions] > 0}] "abstract obstructions by layer: [join $counts {, }]"

# Check the signal pins against the database, by name, direction, layer,
# shape and edge
set signal_count 0
set missing {}
set wrong_shape {}
set wrong_side {}
set sides [dict create west 0 east 0]
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [dict get $lef_pins $name] sig_type io_type lef_boxes
  if {$io_type ne [$bterm getIoType] || [lsort $boxes] ne $lef_boxes} {
    lappend wrong_shape "$name ($io_type [lindex $lef_boxes 0], database [$bterm getIoType] [lindex $boxes 0])"
  }

  # Give each pin the edge that the interface names for it
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  foreach box $lef_boxes {
    lassign $box layer_name x0 y0 x1 y1
    set edge [expr {$x0 == [$die xMin] ? "west" : ($x1 == [$die xMax] ? "east" : "inside")}]
    if {$edge ne $side} {
      lappend wrong_side "$name on $edge $layer_name at [box_text [lrange $box 1 4]], expected $side"
    } else {
      dict incr sides $side
      dict lappend spans $side $y0 $y1
      dict set pin_layers $side $layer_name 1
    }
  }
}
set extra {}
dict for {name entry} $lef_pins {
  if {[lindex $entry 0] ni {POWER GROUND} && [$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
verdict [expr {$missing eq "" && $extra eq "" && $signal_count > 0}] \
  "$signal_count signal pins in the database, [llength $missing] missing from the abstract [lrange $missing 0 4], [llength $extra] not in the database [lrange $extra 0 4]"
verdict [expr {$wrong_shape eq ""}] "[llength $wrong_shape] signal pins differ in direction, layer or shape [lrange $wrong_shape 0 [expr {$example_count - 1}]]"
verdict [expr {$wrong_side eq ""}] "[dict get $sides west] pin shapes on the west edge and [dict get $sides east] on the east edge, [llength $wrong_side] elsewhere [lrange $wrong_side 0 [expr {$example_count - 1}]]"
foreach side {west east} {
  if {[dict exists $spans $side]} {
    set values [lsort -integer [dict get $spans $side]]
    note "$side pins on [dict keys [dict get $pin_layers $side]] from y = [um [lindex $values 0]] to [um [lindex $values end]] um"
  }
}
foreach clock_name {clk ring_clk scan_clk} {
  set clock_pin [$block findBTerm $clock_name]
  if {$clock_pin ne "NULL"} {
    set clock_box [[lindex [$clock_pin getBPins] 0] getBBox]
    note "$clock_name at ([um [$clock_box xMin]], [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]) um"
  }
}

# Report the spine and the partitions
set spine_low [$die yMax]
set spine_high [$die yMin]
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
note "spine rows from y = [um $spine_low] to [um $spine_high] um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    note "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [box_text [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}

# Check the supply pins against the database's straps on the supply layer
set supply_layer [$tech findLayer $supply_layer_name]
set supply_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set name [$bterm getName]
  set straps {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $supply_layer} {
        lappend straps [list $supply_layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![dict exists $lef_pins $name]} {
    verdict 0 "supply pin $name missing from the abstract"
    continue
  }
  lassign [dict get $lef_pins $name] sig_type io_type lef_boxes
  set off_layer 0
  foreach box $lef_boxes {
    if {[lindex $box 0] ne $supply_layer_name} {
      incr off_layer
    }
  }
  set unmatched 0
  foreach box $lef_boxes {
    if {$box ni $straps} {
      incr unmatched
    }
  }
  verdict [expr {$sig_type eq [$bterm getSigType] && $off_layer == 0 && $unmatched == 0 && [llength $lef_boxes] == [llength $straps] && $straps ne ""}] \
    "$name $sig_type with [llength $lef_boxes] pin shapes, $off_layer off $supply_layer_name, $unmatched not a strap; [llength $straps] $supply_layer_name straps in the database"
  if {$straps ne ""} {
    set positions [lsort -integer [lmap strap $straps {lindex $strap 1}]]
    set strap_width [expr {[lindex $straps 0 3] - [lindex $straps 0 1]}]
    note "$name straps [um $strap_width] um wide from x = [um [lindex $positions 0]] to [um [lindex $positions end]] um, pitch [um [expr {[lindex $positions 1] - [lindex $positions 0]}]] um"
  }
}
verdict [expr {$supply_nets == 2}] "$supply_nets supply pins in the database"

# Measure the area of boxes, clipped to a window, counting overlaps once
proc covered_area {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $clipped {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
          incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Check the keep-out
# It is the hard placement blockage, and every routing layer below the
# reserved layers must carry an obstruction over it, in the database and in
# the abstract.
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  verdict 0 "no hard placement blockage for the keep-out in the database"
} else {
  lassign $keepout kx0 ky0 kx1 ky1
  note "keep-out [box_text $keepout], [um [expr {$kx1 - $kx0}]] x [um [expr {$ky1 - $ky0}]] um"
  set keepout_area [expr {($kx1 - $kx0) * ($ky1 - $ky0)}]
  set lower_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer [lindex $reserved_layers 0]] getRoutingLevel]} {
      lappend lower_layers [$layer getName]
    }
  }
  set database_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      lappend database_blocked [[$box getTechLayer] getName]
    }
  }
  set open_in_database [lmap layer_name $lower_layers {expr {$layer_name in $database_blocked ? [continue] : $layer_name}}]
  verdict [expr {$open_in_database eq ""}] "keep-out blocked in the database on [lsort $database_blocked], open on [list $open_in_database]"
  set open_in_abstract {}
  foreach layer_name $lower_layers {
    set boxes [expr {[dict exists $lef_obstructions $layer_name] ? [dict get $lef_obstructions $layer_name] : {}}]
    if {[covered_area $boxes $keepout] != $keepout_area} {
      lappend open_in_abstract $layer_name
    }
  }
  verdict [expr {$open_in_abstract eq ""}] "abstract obstructs the keep-out on $lower_layers, open on [list $open_in_abstract]"
}

# Check the reserved tracks
# Every fourth track of the database's grid from the first is reserved, as
# in the flow's rule script. No abstract shape may come closer to its centre
# than the wire half width and spacing, so that a chip wire fits there.
set reserved [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    verdict 0 "no $layer_name track grid in the database"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set centres {}
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    lappend centres [lindex $tracks $index]
  }
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set reserved $layer_name [list $centres $horizontal]

  # Count the database blockages on the reserved tracks
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      if {[lsearch -sorted -integer $centres $centre] >= 0} {
        incr blocked
      }
    }
  }
  verdict [expr {$blocked == [llength $centres] && $centres ne ""}] \
    "$blocked of [llength $centres] reserved $layer_name tracks (one in $reserved_period of [llength $tracks]) carry their blockage in the database"

  # Find abstract shapes within the clearance of a reserved track
  set boxes [expr {[dict exists $lef_obstructions $layer_name] ? [dict get $lef_obstructions $layer_name] : {}}]
  verdict [expr {$boxes ne ""}] "[llength $boxes] $layer_name obstructions in the abstract"
  if {[dict exists $lef_shapes $layer_name]} {
    lappend boxes {*}[dict get $lef_shapes $layer_name]
  }
  set intruders {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set index [lsearch -sorted -integer -bisect $centres [expr {$high + $clearance - 1}]]
    if {$index >= 0 && [lindex $centres $index] + $clearance > $low} {
      lappend intruders "[box_text $box] near the track at [um [lindex $centres $index]] um"
    }
  }
  verdict [expr {$intruders eq ""}] \
    "[llength $intruders] abstract shapes on $layer_name within [um $clearance] um of a reserved track [lrange $intruders 0 [expr {$example_count - 1}]]"
  if {[llength $centres] > 1} {
    note "$layer_name reserved tracks from [um [lindex $centres 0]] um every [um [expr {[lindex $centres 1] - [lindex $centres 0]}]] um, [um [expr {2 * $clearance}]] um kept free around each"
  }
}

# Index the abstract's obstructions and pin shapes on each layer by their
# low edge across the layer's direction
set cover [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set groups {}
  foreach source {lef_obstructions lef_shapes} {
    if {![dict exists [set $source] $layer_name]} {
      continue
    }
    set keyed {}
    set reach 0
    foreach box [dict get [set $source] $layer_name] {
      lassign $box x0 y0 x1 y1
      set low [expr {$horizontal ? $y0 : $x0}]
      set reach [expr {max($reach, $horizontal ? $y1 - $y0 : $x1 - $x0)}]
      lappend keyed [list $low $box]
    }
    set keyed [lsort -integer -index 0 $keyed]
    lappend groups [list [lmap entry $keyed {lindex $entry 0}] [lmap entry $keyed {lindex $entry 1}] $reach]
  }
  dict set cover $layer_name [list $horizontal $groups]
}

# Return whether one abstract shape holds a box. A shape that holds it starts
# at most its own extent before the box's far edge, so the search stops there.
proc covered {layer_name x0 y0 x1 y1} {
  if {![dict exists $::cover $layer_name]} {
    return 0
  }
  lassign [dict get $::cover $layer_name] horizontal groups
  set low [expr {$horizontal ? $y0 : $x0}]
  set high [expr {$horizontal ? $y1 : $x1}]
  foreach group $groups {
    lassign $group lows boxes reach
    set index [lsearch -sorted -integer -bisect $lows $low]
    for {} {$index >= 0 && [lindex $lows $index] >= $high - $reach} {incr index -1} {
      lassign [lindex $boxes $index] bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
        return 1
      }
    }
  }
  return 0
}

# Decode routed wires into shapes
source [file join [file dirname [info script]] .. flow scripts wire_shapes.tcl]

# Check that the abstract holds every shape of the block
# Wires, supply wires and the boxes of placed instances on their masters'
# layers must each lie inside one obstruction or pin shape of their layer.
puts "check_views: reading wires"
set shape_counts [dict create]
set outside [dict create]
set examples {}
proc judge {source shape} {
  lassign $shape layer_name x0 y0 x1 y1
  dict incr ::shape_counts $layer_name
  if {![covered $layer_name $x0 $y0 $x1 $y1]} {
    dict incr ::outside $layer_name
    if {[llength $::examples] < $::example_count} {
      lappend ::examples "$source on $layer_name at [box_text [lrange $shape 1 4]]"
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      judge "net [$net getName]" $shape
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [via_boxes $via] {
          lassign $box layer_name x0 y0 x1 y1
          judge "supply [$net getName]" [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      } else {
        judge "supply [$net getName]" [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set master_layers [dict create]
set instances 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![dict exists $master_layers [$cell getName]]} {
    set layers [dict create]
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    foreach box [$cell getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    set routing {}
    foreach layer_name [dict keys $layers] {
      if {[[$tech findLayer $layer_name] getType] eq "ROUTING"} {
        lappend routing $layer_name
      }
    }
    dict set master_layers [$cell getName] $routing
  }
  incr instances
  set box [$inst getBBox]
  foreach layer_name [dict get $master_layers [$cell getName]] {
    judge "[$cell getName] [$inst getName]" [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set counts {}
set missed 0
dict for {layer_name count} $shape_counts {
  set out [expr {[dict exists $outside $layer_name] ? [dict get $outside $layer_name] : 0}]
  incr missed $out
  lappend counts "$layer_name $out of $count"
}
verdict [expr {$missed == 0 && [dict size $shape_counts] > 0}] \
  "$missed block shapes outside the abstract's obstructions and pins, $instances instances read, by layer: [join $counts {, }]"
foreach line $examples {
  puts "check_views:       $line"
}

# Give the verdict
if {$failures} {
  puts "check_views: FAIL $view_lef ($failures failures)"
  exit 1
}
puts "check_views: PASS $view_lef"
