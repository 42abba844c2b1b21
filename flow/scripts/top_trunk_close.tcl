# vtx_top closing pass of the clock trunk stage
#
# The trunk stage's later passes route a few trunks again while the others
# are held, and a pass can end with a violation between two trunks. The
# detailed route holds the trunks as fixed wiring and cannot repair such a
# violation, so every trunk is routed together once more here, with its
# wire and its global-route guides (trunk_fixed.tcl).

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk_route.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk_fixed.tcl
load_top 5_2_trunk
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set lower_layers [layers_below [ord::get_db_tech] $::env(MIN_ROUTING_LAYER) [lindex [split $::env(TOP_CLOCK_TRUNK_LAYERS) -] 0]]
closing_pass $block $lower_layers \
  [expr {round($::env(TOP_TRUNK_WINDOW_MARGIN_UM) * [$block getDbUnitsPerMicron])}] \
  $::env(RESULTS_DIR)/5_2_trunk.guides $::env(REPORTS_DIR)/trunk_closing_drc.rpt

write_db $::env(RESULTS_DIR)/5_2_close.odb
puts "closing pass: wrote $::env(RESULTS_DIR)/5_2_close.odb"
