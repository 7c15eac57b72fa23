# Wire shapes of a net

# Describe a net's wire as its shapes, each with its layer and rule
# A via counts on its cut layer, a segment on its routing layer. The rule is
# the non-default rule of the path, or none where the path is tapered to
# the default width.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rule ""
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths} {
      set rule ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend shapes [list [$layer getName] via [$decoder getPoint] $rule]
        }
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      lappend shapes [list [[$decoder getLayer] getName] $opcode [$decoder getPoint] $rule]
    }
  }
  $decoder -delete
  return $shapes
}

# Length of a net's wire in dbu, from its segments
proc wire_length {net} {
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  $decoder -delete
  return $length
}

# Copy a net's wire from another database of the same layout
# The wire's codes are copied as they stand, so they keep pointing at the
# same vias and pins, which both databases must number alike. The copy is
# checked code by code, and via by via against the source's names.
proc wire_codes {wire} {
  set codes {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}
proc wire_vias {wire} {
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend vias [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend vias [[$decoder getVia] getName]
    }
  }
  $decoder -delete
  return $vias
}
proc copy_wire {source target} {
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set wire [odb::dbWire_create $target]
  $wire append [$source getWire]
  if {[wire_codes $wire] ne [wire_codes [$source getWire]] || [wire_vias $wire] ne [wire_vias [$source getWire]]} {
    error "copy_wire: the copy of [$source getName] differs from its source"
  }
}
