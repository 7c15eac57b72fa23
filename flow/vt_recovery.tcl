# SLVT recovery on a timed database

# Swap SLVT cells to their LVT twins where setup allows, and return each
# swapped cell with its former master
# The two flavours share the footprint and pin shapes, so a swap needs no new
# routing. Cells go over in chunks, those with the most setup slack at SS
# first, until the SLVT share reaches the target. An LVT input pin loads its
# net a little differently, so a cell whose inputs load a net with less than
# the slack asked for stays SLVT. A chunk that takes the
# worst slack below the floor goes back and is tried again in halves. Clock
# cells stay as they are, so that the tree keeps its arrivals.
proc recover_slvt {block min_slack floor target} {
  set db [ord::get_db]
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]
        || [$inst isDoNotTouch]} continue
    set twin [$db findMaster [string range $name 0 end-2]L]
    if {$twin eq "NULL"} continue
    set slack 1e6
    set clock 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$clock || $slack < $min_slack} continue

    # Leave cells whose inputs load a net with less slack
    set loaded 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set driver_slack [get_property $driver slack_max]
        if {$driver_slack ne "INF" && $driver_slack < $min_slack} {
          set loaded 1
        }
      }
    }
    if {$loaded} continue
    lappend candidates [list $slack $inst $twin [$inst getMaster]]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  lassign [slvt_share $block] slvt cells
  set needed [expr {max(0, $slvt - int(floor($target / 100.0 * $cells)))}]
  puts "vt: [llength $candidates] SLVT cells with at least $min_slack ps of setup slack,\
    $needed to swap to reach $target% SLVT"

  # Swap chunk by chunk and keep the worst slack at or above the floor
  set queue [list $candidates]
  set chunk_size 512
  set swapped 0
  set swaps {}
  set kept 0
  set rounds 0
  while {[llength $queue] && $swapped < $needed} {
    if {[incr rounds] % 10 == 0} {
      puts "vt: round $rounds, $swapped swapped, $kept kept"
    }
    set group [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set size [expr {min($chunk_size, $needed - $swapped)}]
    if {[llength $group] > $size} {
      set queue [linsert $queue 0 [lrange $group $size end]]
      set group [lrange $group 0 [expr {$size - 1}]]
    }
    foreach entry $group {
      [lindex $entry 1] swapMaster [lindex $entry 2]
    }
    set worst [sta::worst_slack -max -scene slow]
    if {$worst >= $floor} {
      incr swapped [llength $group]
      foreach entry $group {
        lappend swaps [lindex $entry 1] [lindex $entry 3]
      }
      continue
    }
    foreach entry $group {
      [lindex $entry 1] swapMaster [lindex $entry 3]
    }
    if {[llength $group] <= 4} {
      incr kept [llength $group]
      continue
    }
    set half [expr {[llength $group] / 2}]
    set queue [linsert $queue 0 [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]]
  }
  puts "vt: $swapped cells swapped to LVT, $kept kept as SLVT to hold the worst slack at [format %.2f $floor] ps"
  return $swaps
}

# Count the SLVT share of the standard cells
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $cells
}

# Swap the cells of the paths under the margin to SLVT, and return each
# swapped cell with its former master
# Swaps keep the wires, so the extracted parasitics stay valid, where the
# repairer would estimate the nets of its changed cells from the global
# routes. The cells of the worst paths are tried in path order, and a swap
# stays only if it raises the worst or the total negative slack and lowers
# neither.
proc speed_up_paths {block margin max_paths} {
  set db [ord::get_db]
  set swaps {}
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $max_paths -slack_max $margin]
    if {![llength $paths]} break
    set progress 0

    # Take every path's cells before any swap, which leaves the paths stale
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $tried $name]} {
          dict set names $name 1
        }
      }
    }
    set path_count [llength $paths]
    unset paths
    foreach name [dict keys $names] {
      dict set tried $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      set worst [sta::worst_slack -max]
      set total [sta::total_negative_slack -max]
      $inst swapMaster $twin
      set new_worst [sta::worst_slack -max]
      set new_total [sta::total_negative_slack -max]
      if {$new_worst >= $worst && ($new_worst > $worst + 1e-3 || $new_total > $total + 1e-3)} {
        lappend swaps $inst $master
        incr progress
      } else {
        $inst swapMaster $master
      }
    }
    puts "vt: round $round, $path_count paths under $margin ps, [expr {[llength $swaps] / 2}] cells swapped to SLVT,\
      worst slack [format %.2f [sta::worst_slack -max]] ps"
    if {!$progress} break
  }
  return $swaps
}

# Clock cells that serve one register's leaf alone, from the leaf buffer up
proc capture_chain {register} {
  set chain {}
  set net NULL
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
    }
  }
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[llength $chain] && [llength [$net getITerms]] != 2} break
    lappend chain $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $chain
}

# Worst hold slack over a register's data pins
proc register_hold_slack {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the clock buffers ahead of hold misses to SLVT in place
# A register whose data path holds only RVT hold buffers cannot be slowed
# in place, but the delay buffers of its own clock branch can be made
# faster. Each swap stands only if the worst hold and the hold TNS over
# every endpoint stay where they were or improve, and the worst setup slack
# stays above the setup margin or where it was.
proc speed_up_capture_clocks {block hold_margin setup_margin} {
  set db [ord::get_db]
  set swaps {}
  set registers {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $hold_margin || [get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $registers $cell] < 0} {
      lappend registers $cell
    }
  }
  foreach cell $registers {
    set register [sta::sta_to_db_inst $cell]
    if {[[$register getMaster] isBlock]} continue
    foreach inst [capture_chain $register] {
      if {[register_hold_slack $cell] >= $hold_margin} break
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      set hold [sta::worst_slack -min]
      set hold_total [sta::total_negative_slack -min]
      set setup [sta::worst_slack -max]
      $inst swapMaster $twin
      if {[sta::worst_slack -min] >= $hold - 1e-3 && [sta::total_negative_slack -min] >= $hold_total - 1e-3
          && [sta::worst_slack -max] >= min($setup, $setup_margin)} {
        lappend swaps $inst $master
      } else {
        $inst swapMaster $master
        break
      }
    }
    puts "vt: [$register getName] hold slack [format %.2f [register_hold_slack $cell]] ps\
      after [expr {[llength $swaps] / 2}] clock buffers swapped to SLVT in all"
  }
  return $swaps
}
