# Manufacturability rule check

# Set the rules
set trunk_layer_range [dict create vtx_part {M4 M5} vtx_top {M6 M7}]
set clock_port_names [dict create vtx_part {clk} vtx_top {clk ring_clk scan_clk}]
set partition_master vtx_part
set padded_pin_count 5
set padding_sites 1
set reserved_layers {M6 M7}
set reserved_period 4
set partition_top_layer M5
set example_count 5

set level $::env(RULE_LEVEL)
set database $::env(RULE_DB)
set placement_only [expr {[info exists ::env(RULE_PLACEMENT_ONLY)] && $::env(RULE_PLACEMENT_ONLY)}]
set violations 0

# Print and count each result
proc verdict {count text} {
  set text [string trimright $text]
  if {$count == 0} {
    puts "rule_check: ok    $text"
  } else {
    puts "rule_check: FAIL  $text"
    incr ::violations $count
  }
}

proc note {text} {
  puts "rule_check: note  [string trimright $text]"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# Read the database
puts "rule_check: reading $database as $level"
if {[catch {read_db $database} message]} {
  puts "rule_check: FAIL  $database cannot be read: $message"
  puts "rule_check: FAIL $database (unreadable)"
  exit 1
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "rule_check: FAIL  $database holds no $level block"
  puts "rule_check: FAIL $database (unreadable)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Decode routed wires into shapes
source [file join [file dirname [info script]] .. flow scripts wire_shapes.tcl]

# Expand a special wire into shapes, vias into their routing-layer boxes
proc special_shapes {swire} {
  set shapes {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] via]
      }
    } else {
      lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] segment]
    }
  }
  return $shapes
}

proc level_of {layer_name} {
  return [[$::tech findLayer $layer_name] getRoutingLevel]
}

# Clock trunks
puts "rule_check: clock trunks"
lassign [dict get $trunk_layer_range $level] trunk_low trunk_high
set trunk_low_level [level_of $trunk_low]
set trunk_high_level [level_of $trunk_high]

# Trace the clock network from the clock ports. A cell passes the clock on
# when it has one input and one output (buffers and inverters, repair buffers
# on a port's net included), or when its output net is a clock net or drives
# a clock pin directly (clock gates and the AND-OR clock multiplexers).
proc clock_outputs {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  set single [expr {$inputs == 1 && $outputs == 1}]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set carries [expr {$single || [$net getSigType] eq "CLOCK"}]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        set carries 1
      }
    }
    if {$carries} {
      lappend outputs $net
    }
  }
  return $outputs
}

set roots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$net getSigType] eq "CLOCK" || [$bterm getName] in [dict get $clock_port_names $level])} {
    lappend roots $net
  }
}
set queue $roots
set clock_nets [dict create]
set data_loads 0
set dummy_loads 0
while {$queue ne ""} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  set record [dict create registers 0 partitions 0 gates 0 children {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr record [expr {[$master getName] eq $partition_master ? "partitions" : "registers"}]
      continue
    }

    # A clock gate is a sink of the tree above it, like a register, and the
    # root of the gated tree below it.
    set outputs [clock_outputs $inst]
    if {[string match ICG* [$master getName]]} {
      dict incr record gates
      dict lappend record children {*}$outputs
      lappend queue {*}$outputs
    } elseif {$outputs ne ""} {
      dict lappend record children {*}$outputs
      lappend queue {*}$outputs
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict incr record registers
    } else {

      # Count the tree's dummy loads, whose outputs are left open, apart
      # from cells that take the clock as data
      set driven 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set driven 1
        }
      }
      incr [expr {$driven ? "data_loads" : "dummy_loads"}]
    }
  }
  dict set clock_nets $net $record
}

# The leaf nets drive the tree's sinks: registers, macros, clock gates and
# at the top the partitions' clock pins, below which the partition's own
# tree starts. The trunk nets above them drive tree cells only.
set trunk_nets {}
set leaf_nets {}
dict for {net record} $clock_nets {
  set sinks [expr {[dict get $record registers] + [dict get $record partitions] + [dict get $record gates]}]
  if {$sinks > 0} {
    lappend leaf_nets $net
  } elseif {[dict get $record children] ne ""} {
    lappend trunk_nets $net
  }
}
note "[dict size $clock_nets] clock nets from [llength $roots] ports: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf, $dummy_loads dummy loads, $data_loads clock pins used as data"
set partition_pins 0
dict for {net record} $clock_nets {
  incr partition_pins [dict get $record partitions]
}
if {$partition_pins > 0} {
  note "$partition_pins partition clock pins are sinks of the top's tree"
}

if {$placement_only} {
  note "trunk layers not checked, placement-only run"
} else {
  # Check every trunk shape against the layer range. A shape below the range
  # is pin access when it lies inside the global-routing cells that hold one
  # of the net's pins, the only place where the router's guides give a
  # trunk net the lower layers, or in the ring of cells around them, into
  # which the detailed router may extend a guide.
  set gcell_grid [$block getGCellGrid]
  if {$gcell_grid eq "NULL"} {
    error "no global-routing grid in $database"
  }
  set gcell_x [lsort -integer [$gcell_grid getGridX]]
  set gcell_y [lsort -integer [$gcell_grid getGridY]]
  note "pin access allowed inside the global-routing cells of each pin and the ring around them, cells [um [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]] um wide"
  proc cell_edges {low high lines limit} {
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
  proc access_region {box} {
    set die [[ord::get_db_block] getDieArea]
    lassign [cell_edges [$box xMin] [$box xMax] $::gcell_x [$die xMax]] x0 x1
    lassign [cell_edges [$box yMin] [$box yMax] $::gcell_y [$die yMax]] y0 y1
    return [list $x0 $y0 $x1 $y1]
  }
  set unrouted {}
  set on_range 0
  set pin_access 0
  set below {}
  set above {}
  set stretches {}
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [access_region [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [access_region [$bterm getBBox]]
    }
    set longest 0
    foreach shape [wire_shapes $wire] {
      lassign $shape layer_name x0 y0 x1 y1
      set shape_level [level_of $layer_name]
      if {$shape_level > $trunk_high_level} {
        lappend above "[$net getName] on $layer_name at [box_text [list $x0 $y0 $x1 $y1]]"
        continue
      }
      if {$shape_level >= $trunk_low_level} {
        incr on_range
        continue
      }
      set reach ""
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set outside [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
        if {$reach eq "" || $outside < $reach} {
          set reach $outside
        }
      }
      if {$reach ne ""} {
        set longest [expr {max($longest, $reach)}]
      }
      if {$reach ne "" && $reach == 0} {
        incr pin_access
      } else {
        lappend below "[$net getName] on $layer_name at [box_text [list $x0 $y0 $x1 $y1]]"
      }
    }
    lappend stretches [list [$net getName] $longest]
  }
  verdict [llength $unrouted] "[expr {[llength $trunk_nets] - [llength $unrouted]}] of [llength $trunk_nets] trunk nets routed [lrange $unrouted 0 [expr {$example_count - 1}]]"
  verdict [llength $above] "[llength $above] trunk shapes above $trunk_high"
  verdict [llength $below] "[llength $below] trunk shapes below $trunk_low away from the pins, $on_range on $trunk_low-$trunk_high, $pin_access pin access near a pin's global-routing cell"
  foreach line [lrange [concat $above $below] 0 [expr {$example_count - 1}]] {
    puts "rule_check:       $line"
  }
  # Report how far each trunk net's lower-layer shapes reach beyond its pins
  set stretches [lsort -integer -decreasing -index 1 $stretches]
  set limits {0 0.1 0.25 0.5 1 2 5}
  set spread [dict create]
  foreach limit [concat $limits more] {
    dict set spread $limit 0
  }
  foreach entry $stretches {
    set bin more
    foreach limit $limits {
      if {[lindex $entry 1] <= $limit * $dbu} {
        set bin $limit
        break
      }
    }
    dict incr spread $bin
  }
  set counts {}
  dict for {limit count} $spread {
    lappend counts [expr {$limit eq "more" ? "$count beyond" : "$count up to $limit um"}]
  }
  note "trunk nets by the farthest reach of a lower-layer shape beyond a pin: [join $counts {, }]"
  foreach entry [lrange $stretches 0 2] {
    lassign $entry name longest
    note "lower layers reach [um $longest] um beyond a pin on $name"
  }

  # Report the leaf nets' layers
  set leaf_length [dict create]
  foreach net $leaf_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape layer_name x0 y0 x1 y1 kind
      if {$kind eq "segment"} {
        dict incr leaf_length $layer_name [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    }
  }
  set usage {}
  foreach layer_name [lsort [dict keys $leaf_length]] {
    lappend usage "$layer_name [format %.1f [expr {[dict get $leaf_length $layer_name] / double($dbu)}]] um"
  }
  note "leaf nets, [llength $leaf_nets] of them, use [join $usage {, }]"
}

# Reserved tracks
puts "rule_check: reserved tracks"
set shape_counts [dict create]
set hits {}

# Return the reserved track that a shape overlaps, if any. The reserved
# tracks are every fourth track of the layer's grid from the first, as in the
# flow's rule script.
proc reserved_hit {layer_name x0 y0 x1 y1} {
  if {![dict exists $::reserved $layer_name]} {
    return ""
  }
  lassign [dict get $::reserved $layer_name] centres half_width horizontal
  set low [expr {$horizontal ? $y0 : $x0}]
  set high [expr {$horizontal ? $y1 : $x1}]
  set index [lsearch -sorted -integer -bisect $centres [expr {$high + $half_width - 1}]]
  if {$index >= 0 && [lindex $centres $index] + $half_width > $low} {
    return [lindex $centres $index]
  }
  return ""
}

# Judge one shape against the reserved tracks at the top, or against the
# partition's top layer
proc visit {source shape} {
  lassign $shape layer_name x0 y0 x1 y1
  if {$::level eq "vtx_top"} {
    if {$layer_name ni $::reserved_layers} {
      return
    }
    dict incr ::shape_counts $source
    set centre [reserved_hit $layer_name $x0 $y0 $x1 $y1]
    if {$centre ne ""} {
      lappend ::hits "$source on the $layer_name track at [um $centre] um, [box_text [list $x0 $y0 $x1 $y1]]"
    }
  } else {
    dict incr ::shape_counts $source
    if {[level_of $layer_name] > [level_of $::partition_top_layer]} {
      lappend ::hits "$source on $layer_name at [box_text [list $x0 $y0 $x1 $y1]]"
    }
  }
}

set reserved [dict create]
if {$level eq "vtx_top"} {
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half_width [expr {[$layer getWidth] / 2}]
    set centres {}
    for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
      lappend centres [lindex $tracks $index]
    }
    dict set reserved $layer_name [list $centres $half_width $horizontal]

    # Each reserved track needs a blockage of at least the track's wire
    # over the whole die span
    set blocked [dict create]
    set others 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {$horizontal} {
        set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
        set low [$box xMin]
        set high [$box xMax]
      }
      set centre [expr {($low + $high) / 2}]
      if {$full && $low <= $centre - $half_width && $high >= $centre + $half_width} {
        dict set blocked $centre 1
      } else {
        incr others
      }
    }
    set missing {}
    foreach centre $centres {
      if {![dict exists $blocked $centre]} {
        lappend missing [um $centre]
      }
    }
    verdict [llength $missing] "[expr {[llength $centres] - [llength $missing]}] of [llength $centres] reserved $layer_name tracks (one in $reserved_period of [llength $tracks]) blocked over the whole die [lrange $missing 0 [expr {$example_count - 1}]]"
    if {$others > 0} {
      note "$others other $layer_name blockages"
    }
  }
} else {
  note "$level has no reserved tracks of its own, the top reserves one $reserved_layers track in $reserved_period over it"
  set high_blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level_of $partition_top_layer]} {
      lappend high_blockages "[$layer getName] at [box_text [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
  }
  verdict [llength $high_blockages] "[llength $high_blockages] routing blockages above $partition_top_layer [lrange $high_blockages 0 [expr {$example_count - 1}]]"
}

# Visit signal and clock wires, supply wires, pins, instance shapes and fill
puts "rule_check: reading wires"
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    foreach shape [wire_shapes $wire] {
      visit "net [lindex $shape 5]" $shape
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [special_shapes $swire] {
      visit "supply [lindex $shape 5]" $shape
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      visit pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Place the master's pin and obstruction boxes by the instance's orientation
set master_shapes [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes $box
        }
      }
    }
    lappend boxes {*}[$master getObstructions]
    set shapes {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [level_of [lindex $reserved_layers 0]]} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne ""} {
      dict set master_shapes [$master getName] $shapes
    }
  }
}
note "[dict size $master_shapes] masters carry shapes on [lindex $reserved_layers 0] or above [dict keys $master_shapes]"
set unplaced_orientations {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_shapes [$master getName]]} {
    continue
  }
  set origin [$inst getBBox]
  set x [$origin xMin]
  set y [$origin yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orientation [$inst getOrient]
  foreach shape [dict get $master_shapes [$master getName]] {
    lassign $shape layer_name x0 y0 x1 y1
    switch $orientation {
      R0 {
        set placed [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      MX {
        set placed [list $layer_name [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
      }
      MY {
        set placed [list $layer_name [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]
      }
      R180 {
        set placed [list $layer_name [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]
      }
      default {
        lappend unplaced_orientations "[$inst getName] $orientation"
        continue
      }
    }
    visit "[$master getName] shape" $placed
  }
}
if {$unplaced_orientations ne ""} {
  verdict [llength $unplaced_orientations] "[llength $unplaced_orientations] rotated instances with shapes on $reserved_layers not placed [lrange $unplaced_orientations 0 4]"
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  visit fill [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set counted {}
dict for {source count} $shape_counts {
  lappend counted "$count $source"
}
if {$level eq "vtx_top"} {
  verdict [llength $hits] "[llength $hits] shapes on reserved tracks, $routed_nets routed nets read, on $reserved_layers: [join $counted {, }]"
} else {
  verdict [llength $hits] "[llength $hits] shapes above $partition_top_layer, $routed_nets routed nets read, in all: [join $counted {, }]"
}
foreach line [lrange $hits 0 [expr {$example_count - 1}]] {
  puts "rule_check:       $line"
}

# Padding
puts "rule_check: padding"
set qualifying [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padded_pin_count} {
      dict set qualifying [$master getName] 1
    }
  }
}

# Collect every other instance in the rows it covers. Fill and decap cells
# (class CORE SPACER) may take the padding sites and are left out.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_starts {}
foreach row [$block getRows] {
  dict set row_starts [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set row_bottoms [lsort -integer [dict keys $row_starts]]
set occupants [dict create]
set unplaced 0
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set is_qualifying [dict exists $qualifying [$master getName]]
  if {![$inst isPlaced]} {
    incr unplaced $is_qualifying
    continue
  }
  incr padded_cells $is_qualifying
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  set entry [list [$box xMin] [$box xMax] $inst $kind $is_qualifying]
  if {[dict exists $row_starts [$box yMin]] && [dict get $row_starts [$box yMin]] == [$box yMax]} {
    dict lappend occupants [$box yMin] $entry
    continue
  }
  foreach bottom $row_bottoms {
    if {$bottom < [$box yMax] && [dict get $row_starts $bottom] > [$box yMin]} {
      dict lappend occupants $bottom $entry
    }
  }
}
verdict $unplaced "$unplaced qualifying cells not placed"

# Walk each row from the west and measure the gap to the nearest neighbour
set tight [dict create]
set examples {}
dict for {bottom entries} $occupants {
  set reach ""
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x0 x1 inst kind is_qualifying
    if {$reach ne ""} {
      lassign $reach previous_end previous previous_kind previous_qualifying
      if {($is_qualifying || $previous_qualifying) && $x0 - $previous_end < $padding_sites * $site_width} {
        set pair [lsort [list $previous_kind $kind]]
        dict incr tight [join $pair -]
        if {[llength $examples] < $example_count} {
          lappend examples "[$previous getName] ([[$previous getMaster] getName]) and [$inst getName] ([[$inst getMaster] getName]), [um [expr {$x0 - $previous_end}]] um apart at ([um $x0], [um $bottom])"
        }
      }
    }
    if {$reach eq "" || $x1 > [lindex $reach 0]} {
      set reach [list $x1 $inst $kind $is_qualifying]
    }
  }
}
set tight_count 0
set tight_kinds {}
dict for {pair count} $tight {
  incr tight_count $count
  lappend tight_kinds "$count $pair"
}
verdict $tight_count "$padded_cells placed cells of [dict size $qualifying] masters with $padded_pin_count or more signal pins, $tight_count neighbours closer than $padding_sites site ([um $site_width] um) [join $tight_kinds {, }]"
foreach line $examples {
  puts "rule_check:       $line"
}

# Give the verdict
if {$violations} {
  puts "rule_check: FAIL $database ($violations violations)"
  exit 1
}
if {$placement_only} {
  puts "rule_check: PASS $database (placement only, trunk layers not checked)"
} else {
  puts "rule_check: PASS $database"
}
