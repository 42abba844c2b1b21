# vtx_top fill and final views

source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_top 5_6_clock

# Fill the empty sites in every flavour, since the placer fills a gap with
# cells of its neighbours' implant. Fill and decap cells have no signal pins,
# so the routing stays as it is.
set fill_masters {}
foreach flavour [string map {VT ""} $::env(ASAP7_USE_VT)] {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters

# Drop the V7 vias that sit at the end of an M7 strap. pdngen cuts the
# sparse and dense M6 and M7 straps at the partitions' edges and puts the
# last via flush with the cut end, where M7 leaves the cut less than the
# kit's 11 nm of enclosure on two opposite sides. Every such strap keeps its
# other vias to M8.
set dropped 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set strap_ends [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend strap_ends [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[[$via getBottomLayer] getName] ne "M7" || ![dict exists $strap_ends $centre]} {
        continue
      }
      if {[$box yMin] in [dict get $strap_ends $centre] || [$box yMax] in [dict get $strap_ends $centre]} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "Final: dropped $dropped V7 vias at M7 strap ends"
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb

# Leave taps, fill and decap cells out of the netlist.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(RESULTS_DIR)/6_final.v

# Write the DEF before extraction, which drops the router's patches, and
# leave out the blockages, which are routing rules and not layout.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def

# Extract parasitics. ASAP7 has one set of extraction rules, so one SPEF
# serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
