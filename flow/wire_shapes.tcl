# Wire shapes of a net

# Describe a net's wire as its shapes, each with its layer
# A via counts on its cut layer, a segment on its routing layer.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend shapes [list [$layer getName] via [$decoder getPoint]]
        }
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      foreach box [[[$decoder getVia] getTechVia] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend shapes [list [$layer getName] via [$decoder getPoint]]
        }
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      lappend shapes [list [[$decoder getLayer] getName] $opcode [$decoder getPoint]]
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
