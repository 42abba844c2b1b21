# Planted faults for the fixed-trunk checks of the top's detailed route
#
# Reads a closing-stage database (PLANT_DB, with its trunk guides in
# PLANT_GUIDES), holds the trunks as fixed wiring as top_detail_route.tcl
# does, and checks that compare_trunks stops on each planted fault: a trunk
# with one more segment, and a trunk encoded again as ROUTED with the same
# geometry. Exits 1 if any plant is missed.
#
#   PLANT_DB=build/vtx_top/results/asap7/vtx_top/base/5_2_close.odb \
#   PLANT_GUIDES=build/vtx_top/results/asap7/vtx_top/base/5_2_trunk.guides \
#     openroad -no_init -exit scripts/fixed_trunks_plant.tcl

source flow/scripts/trunk_route.tcl
source flow/scripts/trunk_fixed.tcl
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set trunks [held_trunks $block]
set before [fix_trunks $block $trunks $::env(PLANT_GUIDES)]

# the unplanted database passes
compare_trunks $trunks $before

set missed 0
proc expect_stop {name} {
  if {[catch {compare_trunks $::trunks $::before} message]} {
    puts "plant: $name caught: $message"
  } else {
    puts "plant: $name missed"
    incr ::missed
  }
}

# one more segment on the first trunk
set net [lindex $trunks 0]
set wire [$net getWire]
set operations [wire_operations $wire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
set layer [[$block getTech] findLayer M6]
$encoder newPath $layer FIXED
set box [[lindex [$net getITerms] 0] getBBox]
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
$encoder end
expect_stop "segment on [$net getName]"
encode_wire $wire $operations FIXED

# the second trunk encoded again as ROUTED
set net [lindex $trunks 1]
set operations [wire_operations [$net getWire]]
encode_wire [$net getWire] $operations ROUTED
expect_stop "ROUTED wire on [$net getName]"
encode_wire [$net getWire] $operations FIXED

# restored, the database passes again
compare_trunks $trunks $before
puts "plant: $missed plants missed"
exit [expr {$missed > 0}]
