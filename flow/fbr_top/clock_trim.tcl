# Clock trim of the top

# Cells of a clock net's driving chain, from the net up to the first cell
# that is not a buffer
proc trim_upstream {net} {
  set chain {}
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
    lappend chain $cell
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

# Items whose arrival the tree sets, as {kind name offset pins latency chain}
# A partition counts at its clock pin plus the middle of its latency, and
# the registers of a leaf net at the middle of their arrivals.
proc trim_items {block register_offset} {
  global view_dirs
  set items {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set latency [partition_latency [dict get $view_dirs [$master getName]] [$master getName]]
    set pin [get_pins $name/clk]
    lappend items [list partition $name 0.0 $pin $latency [trim_upstream [get_nets -of_objects $pin]]]
  }
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $leaves {
    lappend items [list register $net $register_offset $pins {} [trim_upstream [get_nets $net]]]
  }
  return $items
}

# Earliest and latest arrival of an item at a corner
proc trim_span {item corner} {
  lassign $item kind name offset pins latency chain
  set times [lmap pin $pins {clock_arrival $pin $corner}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  if {$kind eq "partition"} {
    lassign [dict get $latency $corner] first mean last
    return [list [expr {$low + $first}] [expr {$high + $last}]]
  }
  return [list $low $high]
}

proc trim_middle {item corner} {
  lassign [trim_span $item $corner] low high
  expr {($low + $high) / 2}
}

# Spread of every item's arrivals at a corner, as {earliest latest}
proc trim_spread {items corner} {
  set lows {}
  set highs {}
  foreach item $items {
    lassign [trim_span $item $corner] low high
    lappend lows $low
    lappend highs $high
  }
  list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
}

# Measure the step of a flavour swap on stages that serve one item alone
# Returns the median change of the item's middle, in ps.
proc trim_step {items corner from to samples} {
  set db [ord::get_db]
  set owners {}
  foreach item $items {
    foreach cell [lindex $item 5] {
      dict lappend owners [get_full_name $cell] $item
    }
  }
  set changes {}
  dict for {key owned} $owners {
    if {[llength $changes] >= $samples} break
    if {[llength $owned] != 1 || ![string match clk_delay_* $key]} continue
    set cell [get_cells $key]
    if {[get_property $cell ref_name] ne $from} continue
    set item [lindex $owned 0]
    set before [trim_middle $item $corner]
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [$db findMaster $to]
    sta::worst_slack -max
    lappend changes [expr {[trim_middle $item $corner] - $before}]
    $inst swapMaster [$db findMaster $from]
    sta::worst_slack -max
  }
  if {[llength $changes] < 3} {
    error "trim: found [llength $changes] stages to measure $from against $to"
  }
  lindex [lsort -real $changes] [expr {[llength $changes] / 2}]
}

# Trim the tree's delay stages to one target by threshold voltage
# The tree stage balances the items on estimated wires, and routing moves
# them apart again. Each BUFx2 delay stage can go one flavour faster (RVT to
# LVT, LVT to SLVT) or slower, which keeps its footprint and wires. Stages
# are taken from the root down, and a stage moves only if every item below
# it is off the target the same way and comes nearer to it. The target is
# the mean of the partitions' middles, with the top's registers a little
# later as in the tree stage. Swaps on one chain also sharpen its slews, so
# that many in one pass moved items 2.3 times the single step past the
# target. Each item therefore takes at most two moves in a pass, and every
# pass is measured again. A pass that takes setup or hold below its floor
# is undone, and the trim stops there. Returns each swapped cell with its
# former master.
proc trim_clock_tree {block corner register_offset max_passes setup_floor hold_floor} {
  set db [ord::get_db]
  set items [trim_items $block $register_offset]
  set faster [dict create BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL]
  set slower [dict create BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R]
  # The path iterators read arrivals only after a timing update.
  sta::worst_slack -max
  set partition_middles {}
  foreach item $items {
    if {[lindex $item 0] eq "partition"} {
      lappend partition_middles [trim_middle $item $corner]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$partition_middles] / [llength $partition_middles]}]
  lassign [trim_spread $items $corner] early late
  puts [format "trim: %d items, target %.1f ps at %s, arrivals %.1f to %.1f ps" \
    [llength $items] $target $corner $early $late]

  # Measure the steps on this database's wires
  set to_slvt [trim_step $items $corner BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 15]
  set to_rvt [trim_step $items $corner BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R 15]
  set steps [dict create BUFx2_ASAP7_75t_L,BUFx2_ASAP7_75t_SL [expr {abs($to_slvt)}] \
    BUFx2_ASAP7_75t_L,BUFx2_ASAP7_75t_R [expr {abs($to_rvt)}]]
  puts [format "trim: a stage moves %.1f ps from LVT to SLVT and %.1f ps from LVT to RVT" $to_slvt $to_rvt]

  set swaps {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # Find the error of each item and the items below each stage
    set errors {}
    set below {}
    set stages {}
    set index -1
    foreach item $items {
      incr index
      lassign $item kind name offset pins latency chain
      lappend errors [expr {[trim_middle $item $corner] - $target - $offset}]
      set level [llength $chain]
      foreach cell $chain {
        incr level -1
        set key [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![string match clk_delay_* $key] || (![dict exists $faster $master] && ![dict exists $slower $master])} continue
        if {![dict exists $below $key]} {
          lappend stages [list $key $level]
        }
        dict lappend below $key $index
      }
    }

    # Move the stages from the root down
    set pass_swaps {}
    set predicted [lmap error $errors {expr {0.0}}]
    set moves [lmap error $errors {expr {0}}]
    foreach stage [lsort -integer -index 1 $stages] {
      set key [lindex $stage 0]
      set indexes [dict get $below $key]
      set now [lmap index $indexes {expr {[lindex $errors $index] + [lindex $predicted $index]}}]
      set cell [get_cells $key]
      set master [get_property $cell ref_name]
      if {[tcl::mathfunc::min {*}$now] > 0 && [dict exists $faster $master]} {
        set twin [dict get $faster $master]
        set step [expr {-[dict get $steps [join [lsort [list $master $twin]] ,]]}]
      } elseif {[tcl::mathfunc::max {*}$now] < 0 && [dict exists $slower $master]} {
        set twin [dict get $slower $master]
        set step [dict get $steps [join [lsort [list $master $twin]] ,]]
      } else {
        continue
      }
      set fits 1
      foreach index $indexes value $now {
        if {[lindex $moves $index] >= 2 || abs($value + $step) >= abs($value)} {
          set fits 0
          break
        }
      }
      if {!$fits} continue
      set inst [sta::sta_to_db_inst $cell]
      lappend pass_swaps $inst [$inst getMaster]
      $inst swapMaster [$db findMaster $twin]
      foreach index $indexes {
        lset predicted $index [expr {[lindex $predicted $index] + $step}]
        lset moves $index [expr {[lindex $moves $index] + 1}]
      }
    }
    if {![llength $pass_swaps]} {
      puts "trim: pass $pass moved no stage"
      break
    }

    # Undo the pass if it takes setup or hold below its floor
    sta::worst_slack -max
    set setup [sta::worst_slack -max -scene slow]
    set hold [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow])}]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      foreach {inst master} $pass_swaps {
        $inst swapMaster $master
      }
      sta::worst_slack -max
      puts [format "trim: pass %d undone, it took setup to %.2f ps and hold to %.2f ps" $pass $setup $hold]
      break
    }
    lappend swaps {*}$pass_swaps
    lassign [trim_spread $items $corner] early late
    puts [format "trim: pass %d moved %d stages, arrivals %.1f to %.1f ps, setup %.2f ps, hold %.2f ps" \
      $pass [expr {[llength $pass_swaps] / 2}] $early $late $setup $hold]
  }

  # Report the errors and the spread at both corners
  set worst 0.0
  set worst_item none
  foreach item $items {
    set error [expr {[trim_middle $item $corner] - $target - [lindex $item 2]}]
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_item [lindex $item 1]
    }
  }
  puts [format "trim: %d stages swapped, largest error %.1f ps at %s" [expr {[llength $swaps] / 2}] $worst $worst_item]
  foreach spread_corner {slow fast} {
    lassign [trim_spread $items $spread_corner] early late
    puts [format "trim: arrivals at %s %.1f to %.1f ps, %.1f ps apart" $spread_corner $early $late [expr {$late - $early}]]
  }
  return $swaps
}
