# Top floorplan check

# Set the targets
set channel_max_um 12.0
set die_area_limit_um2 150000
set keepout_um 30.0
set keepout_layers {M1 M2 M3 M4 M5}
set reserved_layers {M6 M7}
set top_routing_layer M7
set clock_trunk_layers M6-M7
set partition_top_layer M5
set slvt_limit 32
set west_ports {cand_valid cand_last cand_data* ring_in ring_shift ring_capture ring_update clk ring_clk scan_clk scan_* rst_n ring_rst_n}
set east_ports {res_valid res_data* ring_out}

read_db $::env(TOP_CHECK_ODB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# Print and count each result
proc verdict {good text} {
  if {$good} {
    puts "check: ok    $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

puts "check: $::env(TOP_CHECK_ODB)"

# Read the partition count from the package
set package [open $::env(PROJECT_ROOT)/rtl/vtx_pkg.sv r]
regexp {localparam int NPART = ([0-9]+);} [read $package] -> part_count
close $package

# Check the outline
verdict [[$block getDieAreaPolygon] isRect] "die [um [$die dx]] x [um [$die dy]] um is a rectangle"
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict [expr {$die_area <= $die_area_limit_um2}] [format "die area %.0f um2, at most %s um2" $die_area $die_area_limit_um2]

# Find the spine from the rows
set spine_low [$die yMax]
set spine_high [$die yMin]
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
puts "check: spine from [um $spine_low] to [um $spine_high] um"

# Check partition count, rows and orientation
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_part"} {
    lappend partitions $inst
  }
}
verdict [expr {[llength $partitions] == $part_count}] "[llength $partitions] partitions, NPART = $part_count"
set columns [expr {$part_count / 2}]
set lower {}
set upper {}
foreach inst $partitions {
  set box [$inst getBBox]
  set name [$inst getName]
  regexp {\[([0-9]+)\\?\]} $name -> index
  if {[$box yMax] <= $spine_low} {
    set row 0
    set expected R0
    set pin_edge [$box yMax]
    set spine_edge $spine_low
    lappend lower [list [$box xMin] $inst]
  } elseif {[$box yMin] >= $spine_high} {
    set row 1
    set expected MX
    set pin_edge [$box yMin]
    set spine_edge $spine_high
    lappend upper [list [$box xMin] $inst]
  } else {
    verdict 0 "$name overlaps the spine"
    continue
  }
  verdict [expr {[$inst getOrient] eq $expected && $row == $index / $columns && [$inst isFixed] && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]}] \
    "$name in row $row, [$inst getOrient] [$inst getPlacementStatus] at ([um [$box xMin]], [um [$box yMin]])"

  # Signal pins must sit on the edge that faces the spine, on the top's tracks
  set away 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {min(abs([$rect yMin] - $pin_edge), abs([$rect yMax] - $pin_edge)) > 0} {
        incr away
      }
      lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
      if {(([$rect xMin] + [$rect xMax]) / 2 - $origin) % $step != 0} {
        incr off_track
      }
    }
  }
  verdict [expr {$away == 0 && $off_track == 0 && abs($pin_edge - $spine_edge) <= [ord::microns_to_dbu 1]}] \
    "$name pins on the edge [um [expr {abs($pin_edge - $spine_edge)}]] um from the spine, $away pin shapes elsewhere, $off_track off track"
}

# Check columns and channels in each row
foreach row_name {lower upper} {
  set sorted [lmap entry [lsort -integer -index 0 [set $row_name]] {lindex $entry 1}]
  verdict [expr {[llength $sorted] == $columns}] "[llength $sorted] partitions in the $row_name row"
  set column 0
  foreach inst $sorted {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    verdict [expr {$index % $columns == $column}] "[$inst getName] in column $column"
    incr column
  }
  foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
    set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    verdict [expr {$channel >= 0 && $channel <= $channel_max_um}] \
      "channel of [format %.3f $channel] um between [$west getName] and [$east getName], at most $channel_max_um"
  }
}

# Check the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  verdict 0 "hard placement blockage for the keep-out"
} else {
  set centre_x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0}]
  set centre_y [expr {([$keepout yMin] + [$keepout yMax]) / 2.0}]
  set quarter [expr {[$die xMin] + [$die dx] / 4.0}]
  set spine_centre [expr {($spine_low + $spine_high) / 2.0}]
  set tolerance [ord::microns_to_dbu 0.3]
  set size [ord::microns_to_dbu $keepout_um]
  verdict [expr {[$keepout getDX] >= $size && [$keepout getDY] >= $size && [$keepout yMin] >= $spine_low && [$keepout yMax] <= $spine_high}] \
    "keep-out [um [$keepout getDX]] x [um [$keepout getDY]] um inside the spine, at least $keepout_um um"
  verdict [expr {abs($centre_x - $quarter) <= $tolerance && abs($centre_y - $spine_centre) <= $tolerance}] \
    "keep-out centred [um [expr {$centre_x - $quarter}]] um from a quarter of the die width, [um [expr {$centre_y - $spine_centre}]] um from the spine centre"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer_name $keepout_layers {expr {$layer_name in $blocked ? [continue] : $layer_name}}]
  verdict [expr {$open_layers eq ""}] "keep-out routing blocked on $keepout_layers, open on [list $open_layers]"
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$intruders instances inside the keep-out"
}

# Count SLVT among the logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]] || ![$master isCore]
      || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
verdict [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "SLVT %.1f%% of %d logic cells, limit %s%%" $slvt_share $logic_cells $slvt_limit]

# Check the pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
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
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_west [expr {[$box xMin] == [$die xMin]}]
      set on_east [expr {[$box xMax] == [$die xMax]}]
      set in_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
      set layer_level [[$box getTechLayer] getRoutingLevel]
      if {!$in_spine || $layer_level > [[$tech findLayer $top_routing_layer] getRoutingLevel]
          || ($side eq "west" && !$on_west) || ($side eq "east" && !$on_east) || (!$on_west && !$on_east)} {
        lappend misplaced $name
      }
    }
  }
}
verdict [expr {$misplaced eq ""}] "signal pins on their edges within the spine [lrange $misplaced 0 9]"

# Check the reserved tracks
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  set short 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    lappend reserved [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {($horizontal && [$box getDX] < [$die dx]) || (!$horizontal && [$box getDY] < [$die dy])} {
      incr short
    }
  }
  set expected {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend expected [lindex $tracks $index]
  }
  verdict [expr {[lsort -integer $reserved] eq $expected && $short == 0}] \
    "[llength $reserved] of [llength $tracks] $layer_name tracks reserved over the outline, one in four expected ([llength $expected]), $short short"
}

# Check the routing layers
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$max_layer eq $top_routing_layer && $::env(MAX_ROUTING_LAYER) eq $top_routing_layer}] \
  "signal routing up to $max_layer in the database and $::env(MAX_ROUTING_LAYER) in the flow, target $top_routing_layer"
set clock_range [join [list [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]] -]
verdict [expr {$clock_range eq $clock_trunk_layers}] "clock trunk layers $clock_range, target $clock_trunk_layers"
set partition_level [[$tech findLayer $partition_top_layer] getRoutingLevel]
set high_layers {}
set master [[ord::get_db] findMaster vtx_part]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getRoutingLevel] > $partition_level} {
        dict set high_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getRoutingLevel] > $partition_level} {
    dict set high_layers [[$box getTechLayer] getName] 1
  }
}
verdict [expr {[dict size $high_layers] == 0}] "partition abstract within M1-$partition_top_layer [dict keys $high_layers]"

# Check the flow settings against the targets
verdict [expr {$::env(TOP_CHANNEL_UM) <= $channel_max_um}] "flow channel $::env(TOP_CHANNEL_UM) um, at most $channel_max_um"
verdict [expr {$::env(TOP_KEEPOUT_UM) >= $keepout_um && $::env(TOP_KEEPOUT_LAYERS) eq $keepout_layers}] \
  "flow keep-out $::env(TOP_KEEPOUT_UM) um on $::env(TOP_KEEPOUT_LAYERS)"
verdict [expr {$::env(TOP_RESERVED_LAYERS) eq $reserved_layers && $::env(TOP_CLOCK_TRUNK_LAYERS) eq $clock_trunk_layers}] \
  "flow reserves tracks on $::env(TOP_RESERVED_LAYERS), clock trunks on $::env(TOP_CLOCK_TRUNK_LAYERS)"

if {$failures} {
  error "check: $failures failures in $::env(TOP_CHECK_ODB)"
}
puts "check: $::env(TOP_CHECK_ODB) meets the floorplan targets"
