# Planted rule violations

set kind $::env(PLANT_KIND)
set output $::env(PLANT_OUT)
read_db $::env(PLANT_DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set length [expr {2 * $dbu}]

# Add one straight segment to a net's wire
proc add_segment {net layer_name x0 y0 x1 y1} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "plant: [$net getName] on $layer_name from ([expr {$x0 / double($::dbu)}], [expr {$y0 / double($::dbu)}]) to ([expr {$x1 / double($::dbu)}], [expr {$y1 / double($::dbu)}]) um"
}

switch $kind {
  trunk {
    # Put a trunk segment on a lower layer, at least 2 um from every pin of
    # the clock port's net, which feeds only tree cells at both levels
    set net [[$block findBTerm clk] getNet]
    set layer_name [expr {$level eq "vtx_top" ? "M3" : "M2"}]
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set x [expr {$centre_x - $centre_x % (2 * $dbu)}]
    set y [expr {$centre_y - $centre_y % (2 * $dbu)}]
    set clear 0
    while {!$clear} {
      incr x $dbu
      set x1 [expr {$horizontal ? $x + $length : $x}]
      set y1 [expr {$horizontal ? $y : $y + $length}]
      set clear 1
      foreach box $boxes {
        if {$x1 > [$box xMin] - 2 * $dbu && $x < [$box xMax] + 2 * $dbu
            && $y1 > [$box yMin] - 2 * $dbu && $y < [$box yMax] + 2 * $dbu} {
          set clear 0
        }
      }
    }
    add_segment $net $layer_name $x $y $x1 $y1
  }
  track {
    # Put a signal segment on M6, on the reserved track nearest the middle
    # of the die at the top
    set layer [$tech findLayer M6]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridY]
    set index [expr {[llength $tracks] / 2 / 4 * 4}]
    set y [lindex $tracks $index]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1} {
        break
      }
    }
    add_segment $net M6 $centre_x $y [expr {$centre_x + $length}] $y
  }
  padding {
    # Find two qualifying cells next to each other in a row, with nothing
    # but fill between, and slide the east one against the west one
    set qualifying [dict create]
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {[$master isCore] && $signal_pins >= 5} {
          dict set qualifying [$master getName] 1
        }
      }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
    set moved ""
    dict for {bottom entries} $rows {
      set previous ""
      foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry x0 x1 inst
        if {$previous ne ""} {
          lassign $previous west_x0 west_x1 west
          if {[dict exists $qualifying [[$west getMaster] getName]] && [dict exists $qualifying [[$inst getMaster] getName]]
              && ![$inst isFixed] && $x0 > $west_x1} {
            $inst setLocation $west_x1 [lindex [$inst getLocation] 1]
            set moved $inst
            puts "plant: [$inst getName] moved [expr {($x0 - $west_x1) / double($dbu)}] um west against [$west getName]"
            break
          }
        }
        set previous $entry
      }
      if {$moved ne ""} {
        break
      }
    }
    if {$moved eq ""} {
      error "no pair of qualifying cells found in one row"
    }
  }
  default {
    error "unknown plant $kind"
  }
}

write_db $output
puts "plant: wrote $output"
