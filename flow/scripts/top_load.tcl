# vtx_top stage setup

# Load a stage database. With corners, the slow and fast corners are both
# loaded, each with the partition's own timing view, for hold repair.
proc load_top {stage {corners {}}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {$corners eq ""} {
    foreach liberty $::env(LIB_FILES) {
      read_liberty $liberty
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
      foreach liberty [concat $::env($libraries) $::env(VTX_PART_LIB_$corner)] {
        read_liberty -corner $corner $liberty
      }
    }
  }
  read_db $::env(RESULTS_DIR)/$stage.odb

  # Time the clocks as built once the tree is in the database, so that the
  # port budgets count from the registers' mean clock arrival.
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

  # Stop on any warning from the constraints, because a name that matches
  # nothing is only a warning to the timer.
  tee -quiet -variable sdc_messages [list read_sdc $::env(TOP_SDC)]
  if {[regexp {WARNING|ERROR} $sdc_messages]} {
    puts $sdc_messages
    error "$::env(TOP_SDC) does not read cleanly"
  }
  puts "Loaded $stage.odb with [file tail $::env(TOP_SDC)], corners [expr {$corners eq "" ? "SS" : $corners}], clock tree built $::clock_tree_built"

  # Set the wire model. Clock nets are estimated on the trunk's upper layer,
  # because the platform's clock model has about 2.7 times its resistance.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer [lindex [split $::env(TOP_CLOCK_TRUNK_LAYERS) -] end]
  set_dont_use $::env(DONT_USE_CELLS)

  # Apply the manufacturability rules
  set ::clock_trunk_layers $::env(TOP_CLOCK_TRUNK_LAYERS)
  set ::padded_pin_count $::env(TOP_PADDED_PIN_COUNT)
  set ::reserved_track_layers $::env(TOP_RESERVED_LAYERS)
  uplevel #0 source $::env(TOP_RULES_TCL)
}

# Free the scan enable and its registered copies from their functional case
# analysis, so that repair buffers their nets and repairs the shift paths,
# and hold them again afterwards.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins {core_scan_en$_DFF_P_/QN ring_scan_en$_DFF_P_/QN}]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_pins {core_scan_en$_DFF_P_/QN ring_scan_en$_DFF_P_/QN}]
}

# Record every instance's master for an ECO
proc eco_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalise the cells that an ECO added or resized, with every other cell
# locked, and route the nets on them again
proc eco_route {before} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] new or resized cells"

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted $net]} {
        dict set rerouted $net 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  # The route can stop on DRT-1231, a pin without an access point, on a net
  # whose wire the ECO kept. The stage then names the pin's net in
  # ECO_ACCESS_NETS and runs again in a new session, which routes that net
  # again as well. A second route in the same session left 225 violations.
  set access_nets {}
  if {[info exists ::env(ECO_ACCESS_NETS)] && [file exists $::env(ECO_ACCESS_NETS)]} {
    set channel [open $::env(ECO_ACCESS_NETS)]
    set access_nets [split [string trim [read $channel]] \n]
    close $channel
  }
  foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name of $::env(ECO_ACCESS_NETS)"
    }
    if {![dict exists $rerouted $net]} {
      dict set rerouted $net 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $name routed again, since an earlier session stopped on DRT-1231 at one of its pins"
  }
  puts "eco: [dict size $rerouted] nets to reroute"
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
      -droute_end_iter 64 -verbose 1]
  } message]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$pins ne "" && [info exists ::env(ECO_ACCESS_NETS)]} {
      set channel [open $::env(ECO_ACCESS_NETS) a]
      foreach {match pin} $pins {
        # the database keeps the escapes of the name that the router prints
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]}]
        if {$net eq "NULL"} {
          close $channel
          error "eco: no net on pin $pin"
        }
        puts $channel [$net getName]
        puts "eco: DRT-1231 at $pin, net [$net getName] named in $::env(ECO_ACCESS_NETS)"
      }
      close $channel
    }
    error $message
  }

  # Stop on any violation that the route leaves, since the stage's database
  # would otherwise carry it on
  set channel [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$violations} {
    error "eco: the route left $violations violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
  }
  puts "eco: the route left no violation"
}
