# Bump feed points for the top's IR-drop analysis

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 50]
set m9 [[ord::get_db_tech] findLayer M9]

# Collect the M9 straps of each rail
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Place each rail's bumps on a 50 um grid, VSS offset by half a pitch in x,
# and feed each at the nearest point of an M9 strap of its rail.
set x_offset [dict create VDD [expr {$pitch / 2}] VSS $pitch]
foreach net_name {VDD VSS} {
  set points {}
  for {set x [expr {[$die xMin] + [dict get $x_offset $net_name]}]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
      set best ""
      foreach strap $straps($net_name) {
        lassign $strap strap_x low high
        if {$y < $low || $y > $high} {
          continue
        }
        if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
          set best [list $strap_x $y]
        }
      }
      if {$best eq ""} {
        error "no M9 $net_name strap at y [ord::dbu_to_microns $y] um"
      }
      lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]]]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
