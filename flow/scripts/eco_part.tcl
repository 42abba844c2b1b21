# Partition timing ECO on the routed database

set stage_input 5_2_route.odb
set corners {SS FF}
source flow/scripts/load.tcl

set eco_setup_margin 5
set eco_hold_margin 2

# Time the routed partition on its extracted parasitics, read into each
# corner on its own
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Swap the cells on the failing setup paths to SLVT. A flavour swap keeps
# the cell's footprint and pins, so the routing stays as it is. A swapped
# cell that then lies on a failing hold path at FF is swapped back and kept
# out of later rounds. The resizer is not used here, because it stopped
# with a segmentation fault on the extracted parasitics.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      lappend cells [$iterm getInst]
    }
  }
  return [lsort -unique $cells]
}
set swapped [dict create]
set kept {}
for {set round 0} {$round < 10} {incr round} {
  set changes 0
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach inst [path_cells $path_end] {
      set master_name [[$inst getMaster] getName]
      if {$inst in $kept || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem] || [regexp {^(DFF|SDF|ICG|DLL)} $master_name]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster ne "NULL"} {
        dict set swapped $inst [$inst getMaster]
        $inst swapMaster $faster
        incr changes
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    foreach inst [path_cells $path_end] {
      if {[dict exists $swapped $inst]} {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
        lappend kept $inst
        incr changes
      }
    }
  }
  puts "eco: round $round, $changes changes, [dict size $swapped] cells on SLVT, [llength $kept] kept"
  if {$changes == 0} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/5_3_eco.odb
puts "eco: wrote $build_dir/5_3_eco.odb"
