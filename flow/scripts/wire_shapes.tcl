# Routed wire shapes

# Look up the routing-layer boxes of a via, relative to its origin
set ::via_cache [dict create]
proc via_boxes {via} {
  set name [$via getName]
  if {![dict exists $::via_cache $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_cache $name $boxes
  }
  return [dict get $::via_cache $name]
}

# Decode a routed wire into {layer x0 y0 x1 y1 kind} shapes.
# The path iterator returns segments and vias but skips the RECT patches that
# the detailed router adds, so the patches are read separately. The decoder
# gives each patch's layer and reference point, and the raw wire data its
# offsets (opcode 14, then three operands).
set ::path_iterator [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]
set ::wire_decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $::path_shape]
        set x [$point getX]
        set y [$point getY]
        foreach box [via_boxes $via] {
          lassign $box layer x0 y0 x1 y1
          lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] via]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
      }
    }
  }

  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {$offsets ne ""} {
    set patches 0
    $::wire_decoder begin $wire
    while {[set opcode [$::wire_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign [$::wire_decoder getPoint] x y
        lassign [lindex $offsets $patches] dx0 dy0 dx1 dy1
        lappend shapes [list [[$::wire_decoder getLayer] getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
          [expr {$x + $dx1}] [expr {$y + $dy1}] patch]
        incr patches
      }
    }
    if {$patches != [llength $offsets]} {
      error "[[$wire getNet] getName]: $patches patches decoded, [llength $offsets] in the wire data"
    }
  }
  return $shapes
}
