# vtx_top clock leaf split on the routed top

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_top 5_5_repair
set block [ord::get_db_block]
set before [eco_snapshot]
global_route -start_incremental

# The clock tree stage splits only the register tree's leaf nets. The gated
# trees' leaf nets (clknet_*__leaf_*) can also spread along the spine, and
# one that drove registers 55 um on either side of its buffer, mostly on M2,
# gave 73.8 ps of clock slew at TT against 60 ps. Here every group of
# registers within 30 um that is away from the leaf buffer gets a buffer of
# its own, placed at the group and driven from the leaf net. Its input net
# is a trunk, whose route the trunk stage made and this stage must keep, so
# the group's registers are clocked one buffer later.
set leaf_span [expr {30 * [$block getDbUnitsPerMicron]}]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  # take leaf nets only, whose sinks are clock pins and the tree's dummy
  # loads, which stay on the leaf net
  set driver NULL
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list {*}[$inst getLocation] $iterm]
    } elseif {![string match clkload* [$inst getName]]} {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }

  # group the sinks along the spine
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  incr split_nets

  # keep the group nearest the leaf buffer on it
  set buffer_x [lindex [$driver getLocation] 0]
  set centres {}
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  }
  set kept 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {abs([lindex $centres $index] - $buffer_x) < abs([lindex $centres $kept] - $buffer_x)} {
      set kept $index
    }
  }

  # move the other groups to buffers of their own
  set rule [$net getNonDefaultRule]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $kept} {
      continue
    }
    set group [lindex $groups $index]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set name clkbuf_split_$split_buffers
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_clk]
    $split_net setSigType CLOCK
    if {$rule ne "NULL"} {
      $split_net setNonDefaultRule $rule
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    $buffer setLocation [expr {int([lindex $centres $index])}] $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $split_net
    }
    puts "clock split: [$net getName], [llength $group] sinks to $name at [expr {[lindex $centres $index] / 1000.0}] um"
    incr split_buffers
  }

  # route the leaf net again without the sinks that it lost
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock split: $split_nets leaf nets split with $split_buffers buffers"

# Legalise the new buffers and route their nets
global_connect
eco_route $before
check_antennas

write_db $::env(RESULTS_DIR)/5_6_clock.odb
