# Closing pass of the clock trunk stage (run record "Clock trunk stage and
# repair", Closing pass). Not part of the flow.
#
# The trunk stage's later passes route a few trunks again while the others
# are held as special wires, and a pass can end with a violation between two
# trunks (the top's trunk_7_drc.rpt of the release 1.1 run holds a short on
# M6 between core_clock_root_clk and register_clock_delay0_clk). The flow's
# detailed route repairs such a violation by moving a trunk, but a route
# with the trunks fixed (trials/fixed_trunks.tcl) cannot. This pass reads
# the trunk stage's database and routes every trunk together once more, as
# ordinary nets with their wires and their global-route guides, every other
# signal net set aside and the lower layers closed away from the trunks'
# pins, as in the stage's own passes. The router then sees every trunk and
# repairs what its passes left. The result is held as special wires again
# and written in place of the trunk stage's database, in the level's build
# folder of the trial.
#
#   LEVEL=vtx_part openroad -no_init -exit trials/trunk_closing_pass.tcl
#   (in the top's stage environment) LEVEL=vtx_top openroad ... trials/trunk_closing_pass.tcl
#
# The script stops if the route leaves a violation between nets, or a trunk
# shape on a lower layer outside its pins' routing cells. Violations between
# one trunk and the pass's own obstructions of the lower layers are counted
# apart, since the obstructions are taken off after the pass.

set threads [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 6}]
if {$::env(LEVEL) eq "vtx_top"} {
  source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
  source $::env(PROJECT_ROOT)/flow/scripts/trunk_route.tcl
  load_top 5_2_trunk
  set results_dir $::env(RESULTS_DIR)
  set reports_dir $::env(REPORTS_DIR)
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set trunk_layers $::env(TOP_CLOCK_TRUNK_LAYERS)
  set margin_um $::env(TOP_TRUNK_WINDOW_MARGIN_UM)
} else {
  set stage_input 5_2_trunk.odb
  source flow/scripts/load.tcl
  source flow/scripts/trunk_route.tcl
  set results_dir $build_dir
  set reports_dir $build_dir/reports
  set trunk_layers $clock_trunk_layers
  set margin_um $trunk_window_margin
}
set_thread_count $threads
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set lower_layers [layers_below [ord::get_db_tech] [lindex [split $signal_layers -] 0] [lindex [split $trunk_layers -] 0]]

# The trunks of the trunk stage are the special signal nets with a wire
set trunks {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend trunks $net
  }
}
if {$trunks eq ""} {
  error "closing pass: no trunk net in the trunk stage's database"
}
set before [dict create]
foreach net $trunks {
  dict set before [$net getName] [wire_shapes [$net getWire]]
}
lassign [trunk_shape_count $block $trunks $lower_layers] leaving shapes
puts "closing pass: [llength $trunks] trunks, [llength $leaving] of them with $shapes shapes on $lower_layers outside their pins' routing cells"

# Release every trunk with its wire and guides, and close the lower layers
# except within the margin of the trunks' pins
clear_access_points $block
release_trunks $block $results_dir/5_2_trunk.guides
set windows {}
foreach net $trunks {
  lappend windows {*}[trunk_windows $block $net [expr {round($margin_um * [$block getDbUnitsPerMicron])}]]
}
set obstructions [close_layers $block $lower_layers [lsort -unique $windows]]
puts "closing pass: [llength [lsort -unique $windows]] pin windows, [llength $obstructions] obstructions"

# Route the trunks together, every other net set aside, and hold them again
set report $reports_dir/trunk_closing_drc.rpt
route_trunks $block $trunks $report
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
# Sort the violations: those between nets are real, while those between one
# net and the closing obstructions only are not, since the obstructions go
# with the pass
set channel [open $report]
set report_text [read $channel]
close $channel
set violations 0
set against_obstructions 0
foreach {whole sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report_text] {
  if {[regexp -all {net:} $sources] >= 2 || ![regexp {obstruction:} $sources]} {
    incr violations
  } else {
    incr against_obstructions
  }
}
if {$violations + $against_obstructions != [violation_count $report]} {
  error "closing pass: [violation_count $report] violations in $report, [expr {$violations + $against_obstructions}] sorted"
}
puts "closing pass: $against_obstructions violations between a trunk and the closing obstructions only, not counted"

# Report what the pass changed
set changed {}
foreach net $trunks {
  if {[wire_shapes [$net getWire]] ne [dict get $before [$net getName]]} {
    lappend changed [$net getName]
  }
}
puts "closing pass: [llength $changed] of [llength $trunks] trunk nets routed differently: [lrange $changed 0 9]"
lassign [trunk_shape_count $block $trunks $lower_layers] leaving shapes
puts "closing pass: $violations violations left, [llength $leaving] trunks with $shapes shapes on $lower_layers outside their pins' routing cells"
if {$violations || $shapes} {
  error "closing pass: the route left $violations violations and $shapes trunk shapes on the lower layers"
}
write_db $results_dir/5_2_trunk.odb
puts "closing pass: wrote $results_dir/5_2_trunk.odb"
