# vtx_top closing passes of the clock trunk stage
#
# The trunk stage's later passes route a few trunks again while the others
# are held, and a pass can end with a violation between two trunks, or
# between a trunk and a supply strap. The detailed route holds the trunks as
# fixed wiring and cannot repair such a violation, so every trunk is routed
# together once more here, with its wire and its global-route guides
# (CLOSE_STEP=all, trunk_fixed.tcl). Routed together, a trunk can jog
# through another trunk's pin window, so the trunks that leave their pins'
# routing cells are then routed again a few at a time, none across
# another's pins, as in the trunk stage's later passes (CLOSE_STEP=apart).
# A round ends the stage when its closing pass leaves no violation between
# nets, and either no trunk shape below M6 away from the pins or later
# passes that remove them all without a violation between nets of their
# own. A violation left by a later pass goes to the next round's closing
# pass.

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk_route.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk_fixed.tcl
load_top $::env(CLOSE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set lower_layers [layers_below [ord::get_db_tech] $::env(MIN_ROUTING_LAYER) [lindex [split $::env(TOP_CLOCK_TRUNK_LAYERS) -] 0]]
set margin [expr {round($::env(TOP_TRUNK_WINDOW_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set round $::env(CLOSE_ROUND)
switch $::env(CLOSE_STEP) {
  all {
    closing_pass $block $round $lower_layers $margin $::env(RESULTS_DIR)/5_2_trunk.guides \
      $::env(REPORTS_DIR)/trunk_closing_${round}_drc.rpt
  }
  apart {
    set pass $round.$::env(CLOSE_PASS)
    set report $::env(REPORTS_DIR)/trunk_closing_${round}_$::env(CLOSE_PASS)_drc.rpt
    file delete $report
    trunk_pass $block $pass [find_trunk_nets $block {clk ring_clk scan_clk}] $lower_layers $margin \
      $::env(RESULTS_DIR)/5_2_trunk.guides $report
    lassign [sorted_violations $report] violations against_obstructions
    puts "closing pass: pass $pass leaves $violations violations between nets ($against_obstructions with its obstructions only, not counted)"
  }
}

write_db $::env(RESULTS_DIR)/$::env(CLOSE_OUTPUT).odb
puts "closing pass: wrote $::env(RESULTS_DIR)/$::env(CLOSE_OUTPUT).odb"
