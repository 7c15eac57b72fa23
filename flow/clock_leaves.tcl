# Clock tree leaf placement

# Hang each register that the tree builder left on a branch net on a leaf
# The tree builder gives a cluster of one register no leaf buffer, and wires
# that register to the buffer of the branch above, wherever it stands. In
# the synthesis partition five registers were left so, 9 to 80 um from their
# branch buffers, and read 63 to 120 ps of clock slew at SS. Each such
# register moves to the nearest leaf below the same branch net, so that it
# keeps its clock gates and arrives with the registers of that leaf.
proc is_clock_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_sinks {net} {
  return [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }]
}

proc clock_output {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# Leaf buffers reached from a net through buffers only
proc leaf_buffers_below {net} {
  set leaves {}
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst]} continue
    set output [clock_output $inst]
    if {$output eq "NULL"} continue
    set sinks [clock_sinks $output]
    set leaf [llength $sinks]
    foreach sink $sinks {
      if {![is_clock_register [$sink getInst]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    } else {
      lappend leaves {*}[leaf_buffers_below $output]
    }
  }
  return $leaves
}

proc adopt_lone_registers {net} {
  set registers {}
  set buffers 0
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {[is_clock_register $inst]} {
      lappend registers $iterm
    } elseif {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      incr buffers
      set output [clock_output $inst]
      if {$output ne "NULL"} {
        adopt_lone_registers $output
      }
    }
  }
  if {!$buffers || ![llength $registers]} return
  set leaves [leaf_buffers_below $net]
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      puts "Warning: [$register getName] stays on branch net [$net getName], which has no leaf below it"
      continue
    }
    $iterm disconnect
    $iterm connect [clock_output $nearest]
    set from [$net getName]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set from [format "%s, %.1f um from %s" $from \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] [[$driver getInst] getName]]
    }
    puts [format "Moved %s from branch net %s to leaf %s, %.1f um away" \
      [$register getName] $from [$nearest getName] [expr {$best / double($dbu)}]]
  }
}

# Move each leaf buffer of the tree to the middle of its registers
# The tree builder puts its buffers on a grid over the whole group, so a
# leaf buffer can stand at one end of its registers or beyond a macro.
proc move_leaf_buffers {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} continue
      if {![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} {
        set leaf 0
        break
      }
      lassign [$sink getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
  puts "Moved $moved leaf buffers to the middle of their registers"
}

# Balance each clock gate's registers against the ungated registers
# The tree builder balances gated against ungated branches coarsely, and left
# the synthesis partition's twiddle registers 72 ps after the multipliers
# that they feed. Each gate is moved up its chain of delay buffers, or given
# buffers of its own, so that the mean arrival at its registers at the slow
# corner, its own delay included, comes nearest that of the ungated
# registers. Lateness counts twice, because it costs setup on the long paths
# that gated registers launch, while hold is repaired by buffers.
proc balance_cost {offset} {
  return [expr {$offset > 0 ? $offset : -$offset / 2.0}]
}

proc sink_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_gate_of {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_gate_offsets {block} {
  set free {}
  array set gated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set gate [clock_gate_of $clock]
    if {$gate eq ""} {
      lappend free [sink_arrival $clock]
    } else {
      lappend gated([$gate getName]) [sink_arrival $clock]
    }
  }
  set offsets {}
  set free_mean [mean_of $free]
  foreach name [lsort [array names gated]] {
    lappend offsets $name [expr {[mean_of $gated($name)] - $free_mean}]
  }
  return [list $free_mean $offsets]
}

# Balance one gate by its offset, counting added buffers in added_name
proc balance_clock_gate {block master name offset added_name} {
  upvar $added_name added
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]

  # List the nets up the gate's chain of delay buffers, with their arrivals
  set arrival [sink_arrival $clock]
  set choices [list [list [$clock getNet] 0.0]]
  set net [$clock getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    lappend choices [list $net [expr {$arrival - [sink_arrival $input]}]]
  }

  # Skip delay buffers or add buffers, whichever brings the gate nearest
  # the ungated registers
  # An added buffer of the tree's kind, driving the gate alone, takes
  # about 30 ps at the slow corner.
  set step 30.0
  set best ""
  foreach choice $choices {
    lassign $choice net saved
    set cost [balance_cost [expr {$offset - $saved}]]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $saved 0]
    }
  }
  for {set count 1} {$count < 4} {incr count} {
    set cost [balance_cost [expr {$offset + $count * $step}]]
    if {$cost < [lindex $best 0]} {
      set best [list $cost [$clock getNet] 0.0 $count]
    }
  }
  lassign $best cost net saved count
  if {$net ne [$clock getNet]} {
    $clock disconnect
    $clock connect $net
  }
  lassign [$gate getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master clkbuf_gate_$added]
    set output [odb::dbNet_create $block clknet_gate_$added]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$clock getNet]
    [$buffer findITerm Y] connect $output
    $clock disconnect
    $clock connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts [format "Gate %s: registers %+.1f ps from the ungated, %.1f ps of delay buffers skipped, %d buffers added" \
    $name $offset $saved $count]
}

proc gate_depth {gate} {
  set depth 0
  set iterm [$gate findITerm CLK]
  while {[set outer [clock_gate_of $iterm]] ne ""} {
    incr depth
    set iterm [$outer findITerm CLK]
  }
  return $depth
}

# Gates behind other gates are balanced after them, from arrivals measured
# again, because moving an outer gate also moves every register behind its
# inner gates.
proc balance_clock_gates {block buffer_cell} {
  set master [[ord::get_db] findMaster $buffer_cell]
  array set depth_of {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set depth_of([$inst getName]) [gate_depth $inst]
    }
  }
  set deepest [tcl::mathfunc::max 0 {*}[lmap {name depth} [array get depth_of] {set depth}]]
  set added 0
  for {set depth 0} {$depth <= $deepest} {incr depth} {
    estimate_parasitics -placement
    lassign [clock_gate_offsets $block] free_mean offsets
    puts [format "Ungated registers: mean clock arrival %.1f ps, balancing gates at depth %d" $free_mean $depth]
    foreach {name offset} $offsets {
      if {$depth_of($name) != $depth} continue
      balance_clock_gate $block $master $name $offset added
    }
  }

  # Remove delay buffers left without loads
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }

  # Report the balance that results
  estimate_parasitics -placement
  lassign [clock_gate_offsets $block] free_mean offsets
  foreach {name offset} $offsets {
    puts [format "Gate %s: registers %+.1f ps from the ungated after balancing" $name $offset]
  }
}

# Register leaves, the tree buffers that clock registers or memories only
proc register_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set sinks [clock_sinks $output]
    if {![llength $sinks]} continue
    set leaf 1
    foreach sink $sinks {
      set load [$sink getInst]
      if {![[$load getMaster] isBlock]
          && (![is_clock_register $load] || [[$sink getMTerm] getName] ne "CLK")} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc leaf_arrival {leaf} {
  set arrivals [lmap sink [clock_sinks [clock_output $leaf]] {pin_arrival $sink}]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Clock arrivals at every register, memories and clock gates left out
proc register_arrivals {block} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![is_clock_register $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lappend arrivals [pin_arrival $clock]
  }
  return $arrivals
}

proc arrival_span {block} {
  set arrivals [register_arrivals $block]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Center the ungated registers on the gated ones
# The gates are balanced on the ungated registers' mean, but the ungated
# tree spans the whole block with few long branches, so its registers
# spread further than the gated ones and all to the late side. In the
# synthesis partition they arrived up to 565 ps at SS, 70 ps after the
# mean. The ungated tree's root therefore skips the delay buffers ahead of
# it, one at a time, while that narrows the span of all register arrivals.
proc ungated_root_input {block} {
  foreach inst [$block getInsts] {
    if {![is_clock_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_gate_of $iterm] ne ""} continue
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      if {[string match delaybuf_* [[$driver getInst] getName]]} {
        return $iterm
      }
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return NULL
}

proc center_ungated_tree {block} {
  set input [ungated_root_input $block]
  if {$input eq "NULL"} {
    puts "Ungated tree: no delay buffers ahead of its root"
    return
  }
  estimate_parasitics -placement
  lassign [arrival_span $block] first last
  set start [expr {$last - $first}]
  set span $start
  set skipped 0
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    lassign [arrival_span $block] first last
    if {$last - $first >= $span} {
      $input disconnect
      $input connect $net
      break
    }
    set span [expr {$last - $first}]
    incr skipped
  }
  estimate_parasitics -placement
  puts [format "Ungated tree: %d delay buffers skipped, register arrivals span %.1f ps, from %.1f" \
    $skipped $span $start]
}

# Delay each early leaf towards the registers' mean
# A leaf more than the window ahead of the mean gets up to four delay
# buffers at its input, each kept only if it takes the leaf nearer the
# mean. All leaves of a pass are judged on one estimate. The memories'
# own buffers count as leaves.
proc balance_register_leaves {block window master_name} {
  set master [[ord::get_db] findMaster $master_name]
  estimate_parasitics -placement
  lassign [arrival_span $block] first last mean
  set added 0
  set kept 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set steps {}
    foreach leaf [register_leaves $block] {
      set arrival [leaf_arrival $leaf]
      if {$arrival >= $mean - $window} continue
      set input [$leaf findITerm A]
      set net [$input getNet]
      lassign [$leaf getLocation] x y
      set buffer [odb::dbInst_create $block $master clkbuf_skew_$added]
      set output [odb::dbNet_create $block clknet_skew_$added]
      incr added
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $input disconnect
      $input connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend steps [list $leaf $arrival $net $buffer $output]
    }
    if {![llength $steps]} break
    estimate_parasitics -placement
    set undone 0
    foreach step $steps {
      lassign $step leaf arrival net buffer output
      if {abs([leaf_arrival $leaf] - $mean) < abs($arrival - $mean)} continue
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr undone
    }
    incr kept [expr {[llength $steps] - $undone}]
    if {$undone} {
      estimate_parasitics -placement
    }
  }
  lassign [arrival_span $block] after_first after_last
  puts [format "Register leaves: %d delay buffers ahead of early leaves, register arrivals from %.1f..%.1f to %.1f..%.1f ps, mean %.1f ps" \
    $kept $first $last $after_first $after_last $mean]
}
