# vtx_top clock tree

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_top 3_2_place {SS FF}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Take the partitions' clock pins off the core clock. The tree builder would
# put them on one tree with the clock gates and pad the register tree with
# long delay chains against the partitions' insertion delay.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PART_MASTER)} {
    lappend partitions $inst
  }
}
set core_net [[[lindex $partitions 0] findITerm clk] getNet]
foreach inst $partitions {
  [$inst findITerm clk] disconnect
}

# Buffer each clock port beside its pin, ahead of the multiplexers
proc buffer_port {port_name master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
    $iterm disconnect
  }
  set inst [odb::dbInst_create $block $master port_buffer_$port_name]
  set net [odb::dbNet_create $block port_buffer_${port_name}_out]
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  $inst setLocation [expr {[$pin_box xMax] + 500}] [$pin_box yMin]
  $inst setPlacementStatus PLACED
}
foreach port_name {clk ring_clk scan_clk} {
  buffer_port $port_name $buffer_master
}

# Hold each clock multiplexer next to its clock pin. The tree builder would
# otherwise move it to the middle of its tree, and the port would drive a
# wire across half the die.
set multiplexers {}
foreach mux_name {u_core_clock_mux u_ring_clock_mux} {
  lappend multiplexers [$block findInst $mux_name.u_mux]
}
foreach inst $multiplexers {
  $inst setPlacementStatus FIRM
}

# build the register trees in LVT buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 40 -apply_ndr none
foreach inst $multiplexers {
  $inst setPlacementStatus PLACED
}

# Add a clock buffer on a new net
proc add_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Drive the register tree from a root buffer beside the multiplexer, so that
# the multiplexer drives one short net.
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
lassign [$mux getLocation] mux_x mux_y
set loads {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
    $iterm disconnect
  }
}
set root_net [add_clock_buffer core_clock_root [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $core_net $mux_x $mux_y]
set register_net [add_clock_buffer register_clock_root $buffer_master $root_net $mux_x $mux_y]
foreach iterm $loads {
  $iterm connect $register_net
}
set register_root [$block findInst register_clock_root]

# Partition trunk
# An H-tree along the spine reaches the eight clock pins with equal delay:
# one buffer at the spine's centre, one for each pair of columns and one for
# each column, which drives the pins of the partitions above and below the
# spine.
set columns [dict create]
foreach inst $partitions {
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns [expr {round($pin_x / 1000.0)}] [list $inst $pin_x]
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "expected four partition columns, found [llength $column_keys]"
}
set column_x {}
foreach key $column_keys {
  lappend column_x [lindex [dict get $columns $key] 0 1]
}
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Build an H-tree along the spine to the four columns, and return the column
# nets
proc build_column_trunk {prefix input_net column_x spine_y master} {
  set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
  set net [add_clock_buffer ${prefix}_centre $master $input_net $centre_x $spine_y]
  set column_nets {}
  foreach half {0 1} {
    set half_x [expr {([lindex $column_x [expr {2 * $half}]] + [lindex $column_x [expr {2 * $half + 1}]]) / 2}]
    set half_net [add_clock_buffer ${prefix}_half$half $master $net $half_x $spine_y]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      lappend column_nets [add_clock_buffer ${prefix}_column$column $master $half_net [lindex $column_x $column] $spine_y]
    }
  }
  return $column_nets
}

# Drive each partition's clock pin from a buffer of its own beside the pin,
# so that the column net is a trunk net and stays on M6 and M7. The router
# counts a net that reaches the partition's clock pin as a leaf net.
set column_nets [build_column_trunk partition_clock $root_net $column_x $spine_y $buffer_master]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach column {0 1 2 3} {
  foreach entry [dict get $columns [lindex $column_keys $column]] {
    set inst [lindex $entry 0]
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer_y [expr {$pin_y < $spine_y ? $pin_y + $row_height : $pin_y - 2 * $row_height}]
    set pin_net [add_clock_buffer partition_clock_pin$column[expr {$pin_y < $spine_y ? {s} : {n}}] \
      $buffer_master [lindex $column_nets $column] [lindex $entry 1] $buffer_y]
    $clock_pin connect $pin_net
  }
}

# Trace a clock net back through the tree's buffers
proc tree_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Move the core clock's gates onto a trunk of their own from the register
# tree's root, next to their column, each behind a buffer of its own. On the register tree they sit at the
# leaf level, and their own trees then clock the gated registers one gate and
# two buffer levels after the others.
set gate_nets [build_column_trunk gate_clock $register_net $column_x $spine_y $buffer_master]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[tree_source [$clock_pin getNet]] ne $core_net} {
    continue
  }
  set gate_x [lindex [$inst getLocation] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs([lindex $column_x $column] - $gate_x) < abs([lindex $column_x $nearest] - $gate_x)} {
      set nearest $column
    }
  }
  $clock_pin disconnect
  lassign [$inst getLocation] gate_x gate_y
  $clock_pin connect [add_clock_buffer gate_clock_pin$moved_gates $delay_master [lindex $gate_nets $nearest] $gate_x $gate_y]
  incr moved_gates
}
puts "clock tree: $moved_gates core clock gates on the gate trunk"

# Remove tree buffers left without loads
set removed 1
set removed_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
      incr removed_buffers
    }
  }
}
puts "clock tree: removed $removed_buffers unloaded tree buffers"

# Split the leaf nets whose registers spread along the spine. The tree
# builder leaves some leaf buffers driving registers up to 214 um apart,
# mostly on M2, which gave 91 ps of clock slew at TT against 60 ps. Each
# group of registers within 30 um that is away from the leaf buffer gets a
# leaf buffer of its own on the same input net, so the tree keeps its depth.
set leaf_span [expr {30 * [$block getDbUnitsPerMicron]}]
set split_nets 0
set split_buffers 0
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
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
  set buffer_x [lindex [$inst getLocation] 0]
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
  set input_net [[$inst findITerm A] getNet]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $kept} {
      continue
    }
    set group [lindex $groups $index]
    set centre [lindex $centres $index]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set name [$inst getName]_split$index
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($centre)}] $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    incr split_buffers
  }

  # The tree builder placed the leaf buffer for all its sinks, so it can lie
  # far from the group that it keeps (37 um in one run, with 54 ps of clock
  # slew on the M4 model). It moves to that group's centre, as the new
  # buffers do.
  set group [lindex $groups $kept]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  $inst setLocation [expr {int([lindex $centres $kept])}] $y
  incr moved_buffers
}
puts "clock tree: $split_nets leaf nets split with $split_buffers leaf buffers, $moved_buffers kept leaf buffers moved to their group"
global_connect
detailed_placement

# Time the built trees
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival at the partitions' registers, the pin's arrival plus the
# midpoint of the insertion delay in the partition's timing view
set view [read [open $::env(VTX_PART_LIB_SS)]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> insertion_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> insertion_max]} {
  error "no insertion delay in $::env(VTX_PART_LIB_SS)"
}
set insertion [expr {($insertion_min + $insertion_max) / 2}]
proc partition_arrival {partitions insertion} {
  set total 0.0
  foreach inst $partitions {
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]}]
  }
  return [expr {[sta::time_sta_ui [expr {$total / [llength $partitions]}]] + $insertion}]
}

# Insert a delay buffer ahead of a tree's first buffer
proc insert_delay {name master first} {
  set input [$first findITerm A]
  set net [$input getNet]
  lassign [$first getLocation] x y
  $input disconnect
  set delayed [add_clock_buffer $name $master $net $x $y]
  $input connect $delayed
}

# Balance the two trees at the slow corner by delay buffers ahead of the one
# that arrives first, until they are within one buffer's delay.
set partition_centre [$block findInst partition_clock_centre]
for {set step 0} {$step < 24} {incr step} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk SS]
  set partition [partition_arrival $partitions $insertion]
  set offset [expr {$partition - $registers}]
  puts [format "clock tree: registers %.1f ps, partition registers %.1f ps (pin + %.1f), offset %.1f ps" \
    $registers $partition $insertion $offset]
  if {abs($offset) < 12.0} {
    break
  }
  if {$offset < 0} {
    insert_delay partition_clock_delay$step $delay_master $partition_centre
    set partition_centre [$block findInst partition_clock_delay$step]
  } else {
    insert_delay register_clock_delay$step $delay_master $register_root
    set register_root [$block findInst register_clock_delay$step]
  }
}

# Balance the ring clock's tree against the core registers the same way. In
# shift mode both trees carry scan_clk, and the ring's handshake and
# transfer paths into the core are then timed within one clock.
set ring_mux [$block findInst u_ring_clock_mux.u_mux]
set ring_net [[$ring_mux findITerm Y] getNet]
set loads {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
    $iterm disconnect
  }
}
lassign [$ring_mux getLocation] ring_x ring_y
set ring_root_net [add_clock_buffer ring_clock_root $buffer_master $ring_net $ring_x $ring_y]
foreach iterm $loads {
  $iterm connect $ring_root_net
}
set ring_root [$block findInst ring_clock_root]
for {set step 0} {$step < 24} {incr step} {
  estimate_parasitics -placement
  set core_mean [mean_clock_arrival clk SS]
  set ring_mean [mean_clock_arrival ring_clk SS]
  puts [format "clock tree: core registers %.1f ps, ring registers %.1f ps" $core_mean $ring_mean]
  if {$ring_mean > $core_mean - 12.0} {
    break
  }
  insert_delay ring_clock_delay$step $delay_master $ring_root
  set ring_root [$block findInst ring_clock_delay$step]
}
detailed_placement

# Give the trunk nets single width and double spacing on M6 and M7. On a
# layer with every fourth track reserved, only the middle track of each free
# group meets that spacing.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064} -width {M6 0.032 M7 0.032}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [string match *CLK* [[$iterm getMTerm] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock tree: $trunk_nets trunk nets on the clock_trunk rule"

# Read the constraints again, so that the port budgets count from the
# registers' clock arrival on the built tree.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# Check the clock pin slew with the clock wires on M4. The leaf nets route
# mostly on M2 and M3, and the trunk layer's model used for repair hides
# their slew.
set_wire_rc -clock -layer M4
estimate_parasitics -placement
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 50.0} {
    lappend slow_pins [get_full_name $pin]
  }
}
puts "clock tree: [llength $slow_pins] clock pins over 50 ps of slew with M4 clock wires"
if {[llength $slow_pins]} {
  error "clock tree: [llength $slow_pins] clock pins over 50 ps of slew, first [lindex $slow_pins 0]"
}
set_wire_rc -clock -layer [lindex [split $::env(TOP_CLOCK_TRUNK_LAYERS) -] end]
estimate_parasitics -placement
puts "clock tree: hold violations before repair, [sta::endpoint_violation_count min]"

# Repair setup, then hold at the fast corner. The scan enable is freed during
# hold repair, so that the shift paths between flops are repaired too.
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin 10 -skip_pin_swap
free_scan_enable
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
hold_scan_enable
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/4_cts.odb
