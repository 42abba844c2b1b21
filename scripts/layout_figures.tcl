# Layout figures

set utilisation_target 52
set padded_pin_count 5
set outline_pitch_layers {M1 M2 M3 M4 M5 M6 M7}

read_db $::env(LAYOUT_DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "layout_figures: $level from $::env(LAYOUT_DB)"

proc figure {name value unit} {
  puts "figure: $name $value $unit"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc um2 {value} {
  return [format %.1f [expr {$value / double($::dbu) / $::dbu}]]
}

proc percent {part whole} {
  return [format %.1f [expr {100.0 * $part / $whole}]]
}

proc common_multiple {a b} {
  set product [expr {$a * $b}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$product / $a}]
}

# Measure the area of a list of boxes, counting overlaps once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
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

# Report the outline
set core_area [expr {[$core dx] * [$core dy]}]
figure die_width [um [$die dx]] um
figure die_height [um [$die dy]] um
figure die_area [um2 [expr {[$die dx] * [$die dy]}]] um2
figure core_width [um [$core dx]] um
figure core_height [um [$core dy]] um
figure core_area [um2 $core_area] um2

# Find the masters that take padding
set qualifying [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master isCore] && $signal_pins >= $padded_pin_count} {
      dict set qualifying [$master getName] 1
    }
  }
}

# Sum the cells by kind. Fill and decap cells (class CORE SPACER) are left
# out, taps are counted apart from the cells.
set site [[lindex [$block getRows] 0] getSite]
set counts [dict create cells 0 taps 0 macros 0 padded 0 slvt 0]
set areas [dict create cells 0 taps 0 macros 0 padding 0 slvt 0]
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set kind macros
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } else {
    set kind cells
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
      dict incr areas slvt $area
    }
  }
  dict incr counts $kind
  dict incr areas $kind $area
  if {[dict exists $qualifying [$master getName]]} {
    dict incr counts padded
    dict incr areas padding [expr {2 * [$site getWidth] * [$master getHeight]}]
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set used_outside_macros [expr {[dict get $areas cells] + [dict get $areas taps]}]
set padding [dict get $areas padding]
foreach {kind unit} {cells cells taps cells macros macros} {
  figure $kind [dict get $counts $kind] $unit
  figure ${kind}_area [um2 [dict get $areas $kind]] um2
}

# Measure the area free of macros and hard placement blockages, and the rows
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clipped {}
foreach box $occupied {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x0 < $x1 && $y0 < $y1} {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set free_area [expr {$core_area - [union_area $clipped]}]
set row_area 0
foreach row [$block getRows] {
  set row_site [$row getSite]
  incr row_area [expr {[$row getSiteCount] * [$row_site getWidth] * [$row_site getHeight]}]
}
figure free_area [um2 $free_area] um2
figure row_area [um2 $row_area] um2

# Give utilisation without and with the padding
figure utilisation [percent $used $core_area] %
figure utilisation_free [percent $used_outside_macros $free_area] %
figure utilisation_rows [percent $used_outside_macros $row_area] %
figure padded_cells [dict get $counts padded] cells
figure padding_area [um2 $padding] um2
figure utilisation_padded [percent [expr {$used + $padding}] $core_area] %
figure utilisation_free_padded [percent [expr {$used_outside_macros + $padding}] $free_area] %
figure utilisation_rows_padded [percent [expr {$used_outside_macros + $padding}] $row_area] %

# Give the SLVT share of the cells, taps left out
figure slvt_cells [dict get $counts slvt] cells
figure slvt_cell_share [percent [dict get $counts slvt] [dict get $counts cells]] %
figure slvt_area_share [percent [dict get $areas slvt] [dict get $areas cells]] %

if {$level eq "vtx_top"} {

  # Find the spine from the rows and the partitions on either side
  set spine_low [$die yMax]
  set spine_high [$die yMin]
  foreach row [$block getRows] {
    set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
    set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
  }
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box yMax] <= $spine_low} {
        lappend lower $entry
      } elseif {[$box yMin] >= $spine_high} {
        lappend upper $entry
      }
    }
  }

  # Measure the gaps between columns, to the spine and to the die edge
  set channel_max 0
  foreach row_name {lower upper} {
    set boxes [lsort -integer -index 0 [set $row_name]]
    if {$boxes eq ""} {
      continue
    }
    set column 0
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
      set channel [expr {[lindex $east 0] - [lindex $west 2]}]
      figure channel_${row_name}_${column}_[incr column] [um $channel] um
      set channel_max [expr {max($channel_max, $channel)}]
    }
    set spine_gap 0
    set edge_gap 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$row_name eq "lower"} {
        set spine_gap [expr {max($spine_gap, $spine_low - $y1)}]
        set edge_gap [expr {max($edge_gap, $y0 - [$die yMin])}]
      } else {
        set spine_gap [expr {max($spine_gap, $y0 - $spine_high)}]
        set edge_gap [expr {max($edge_gap, [$die yMax] - $y1)}]
      }
    }
    figure spine_gap_$row_name [um $spine_gap] um
    figure edge_gap_$row_name [um $edge_gap] um
    figure edge_gap_${row_name}_west [um [expr {[lindex $boxes 0 0] - [$die xMin]}]] um
    figure edge_gap_${row_name}_east [um [expr {[$die xMax] - [lindex $boxes end 2]}]] um
  }
  figure channel_max [um $channel_max] um
} else {

  # Size the outline for the target with the same core shape and margins.
  # The sides are rounded up to the common pitch of the site, two rows and
  # the routing layers, so that mirrored copies stay on track.
  set x_step [$site getWidth]
  set y_step [expr {2 * [$site getHeight]}]
  foreach layer_name $outline_pitch_layers {
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] eq "VERTICAL"} {
      set x_step [common_multiple $x_step [$layer getPitchX]]
    } else {
      set y_step [common_multiple $y_step [$layer getPitchY]]
    }
  }
  set margin_x [expr {[$die dx] - [$core dx]}]
  set margin_y [expr {[$die dy] - [$core dy]}]
  set target_area [expr {100.0 * $used / $utilisation_target}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set core_width [expr {sqrt($target_area * $aspect)}]
  set core_height [expr {$target_area / $core_width}]
  set die_width [expr {int(ceil(($core_width + $margin_x) / $x_step)) * $x_step}]
  set die_height [expr {int(ceil(($core_height + $margin_y) / $y_step)) * $y_step}]
  set new_core_area [expr {($die_width - $margin_x) * ($die_height - $margin_y)}]
  figure outline_pitch_x [um $x_step] um
  figure outline_pitch_y [um $y_step] um
  figure outline${utilisation_target}_core_width [um [expr {$die_width - $margin_x}]] um
  figure outline${utilisation_target}_core_height [um [expr {$die_height - $margin_y}]] um
  figure outline${utilisation_target}_die_width [um $die_width] um
  figure outline${utilisation_target}_die_height [um $die_height] um
  figure outline${utilisation_target}_die_area [um2 [expr {$die_width * $die_height}]] um2
  figure outline${utilisation_target}_utilisation [percent $used $new_core_area] %
  figure outline${utilisation_target}_utilisation_padded [percent [expr {$used + $padding}] $new_core_area] %
}
