# Hold repair of scan-shift hops with delay cells
#
# A scan input is timed only in mode shift, whose period is 10 ns, so a
# delay cell there costs no setup. The top's alignment ring entries are
# clocked through their own gates, ahead of the registers that follow them
# in the chain at FF, and the generic hold repair gave each such hop two to
# three BUFx2 cells (about 13 ps each at FF) at a 25-ps margin: 4,300 of the
# 5,200 hold cells of the top in run 2026-12-28-reset-budgets, most of them
# in the south strip, whose rows were then 93 to 95% full and whose detailed
# route did not converge. One HB4xp67 gives about 34 ps at FF in 0.378 um.
#
# repair_scan_hold MARGIN CELL STEP MAX PREFIX inserts, in front of every
# register scan input whose hold slack (the worst over the loaded corners)
# is under MARGIN ps, ceil((MARGIN - slack) / STEP) cells CELL, at most MAX,
# placed on the register for the legalizer to move. Run it with scan_en
# freed, so that the scan inputs are timed, and legalize afterwards. It
# runs at the tree stage, on placement estimates. On global routes the
# nets that it makes have no route, and estimate_parasitics -global_routing
# then stops (EST-0104), so the routing stage leaves the few hops that fall
# under the margin there (15 of 2,209) to the generic repair.
proc repair_scan_hold {margin cell step max prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan hold: no master $cell"
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[string match */SI [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "scan hold: no register scan input found"
  }
  set todo {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    lappend todo [list [get_full_name $pin] [expr {min($max, int(ceil(($margin - $slack) / $step)))}]]
  }
  set count 0
  foreach item $todo {
    lassign $item name cells
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $cells} {incr i} {
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      set out [odb::dbNet_create $block ${prefix}_net_$count]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $iterm connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "scan hold: [llength $pins] scan inputs, [llength $todo] under $margin ps, $count $cell cells inserted"
}
