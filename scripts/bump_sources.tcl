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

# Place each rail's bumps on a 50 um grid, VSS offset by half a pitch in x.
# Each bump is a 16 um pad, fed at four points along every M9 strap of its
# rail that passes under the pad.
set pad_half [ord::microns_to_dbu 8]
set output [open $::env(BUMP_OUT) w]
set x_offset [dict create VDD [expr {$pitch / 2}] VSS $pitch]
foreach net_name {VDD VSS} {
  set points {}
  for {set x [expr {[$die xMin] + [dict get $x_offset $net_name]}]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
      set fed 0
      foreach strap $straps($net_name) {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $pad_half || $y - $pad_half < $low || $y + $pad_half > $high} {
          continue
        }
        foreach offset {-6 -2 2 6} {
          lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $strap_x] [expr {[ord::dbu_to_microns $y] + $offset}]]
        }
        incr fed
      }
      if {$fed == 0} {
        error "no M9 $net_name strap under the bump at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
      }
    }
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "bump sources: [llength $points] feed points on $net_name"
}
close $output
