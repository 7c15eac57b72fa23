# Spare check faults

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove cluster c2r2, or move the gain cluster 20 um east
switch $::env(FAULT) {
  missing {
    foreach net [$block getNets] {
      if {[string match sparetie_c2r2_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    foreach inst [$block getInsts] {
      if {[regexp {^spare(tie)?_c2r2_} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  moved {
    foreach inst [$block getInsts] {
      if {[regexp {^spare(tie)?_gain_} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 20 * $dbu}] $y
        $inst setPlacementStatus LOCKED
      }
    }
  }
}
write_db $::env(OUT)
