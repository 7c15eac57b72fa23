# Recombiner top clock tree

set build_dir build/fbr_top
set report_dir $build_dir/reports
file mkdir $report_dir
set view_dirs [dict create fbr_band $::env(BAND_VIEW_DIR) fbr_synth $::env(SYNTH_VIEW_DIR)]
source flow/fbr_top/corners.tcl

read_db $build_dir/place.odb
read_flavour_lefs
read_sdc flow/constraints/fbr_top.func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's 19 ohm/um,
# and it makes the tree builder add levels.
set_wire_rc -clock -layer M5

# Find each partition's root clock gate and latency
set partitions {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
foreach partition $partitions {
  set name [$partition getName]
  set level [[$partition getMaster] getName]
  set latency($name) [partition_latency [dict get $view_dirs $level] $level]
  set pin [$partition findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: $name/clk is not driven by a clock gate"
  }
  set gate($name) [$driver getInst]
}

# Clock gates from synthesis pass the clock on to their registers, while a
# root gate ends a branch
set root_gate_names [lmap partition $partitions {$gate([$partition getName]) getName}]
proc root_gate {master inst} {
  expr {[$master isBlock] || ([string match ICG* [$master getName]] && [$inst getName] in $::root_gate_names)}
}
proc passes_clock {master inst} {
  expr {[regexp {^(BUF|INV|HB)} [$master getName]] || ([string match ICG* [$master getName]] && [$inst getName] ni $::root_gate_names)}
}

# Move each root clock gate beside its partition's clock pin
# The partitions need their clock early, by their own latency, and a gate
# far from the pin would spend that on wire. The enables have the rest of
# the cycle to cross the die.
foreach partition $partitions {
  set name [$partition getName]
  set box [[$partition findITerm clk] getBBox]
  $gate($name) setLocation [$box xMin] [expr {[$box yMin] - 3 * $dbu}]
  $gate($name) setPlacementStatus PLACED
}

# Move each gate's enable register beside the gate, with the buffers and
# inverters between them. The register is clocked with the top's registers,
# after the gate, so only a short wire fits in what is left of the cycle.
foreach partition $partitions {
  set name [$partition getName]
  lassign [$gate($name) getLocation] x y
  set net [[$gate($name) findITerm ENA] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "cts: moved [$inst getName] ($master) beside [$gate($name) getName]"
    if {[[$inst getMaster] isSequential]} break
    if {![regexp {^(BUF|INV)} $master]} {
      error "cts: [$gate($name) getName]/ENA is driven through $master, not straight from a register"
    }
    set net [[$inst findITerm A] getNet]
  }
}
detailed_placement -max_displacement {1000 400}

# Hold the gates in place. The legalizer would otherwise push them out of
# the channels as the tree's buffers fill them, one by 90 um.
foreach partition $partitions {
  set name [$partition getName]
  $gate($name) setPlacementStatus FIRM
  lassign [$gate($name) getLocation] x y
  puts "cts: [$gate($name) getName] placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Buffer the enables, which now cross the die. scan_en is freed as at
# placement, so that its branches to the moved gates are buffered too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 400}
set_case_analysis 0 [get_ports scan_en]

# Take the partitions off their gated clocks
foreach partition $partitions {
  set name [$partition getName]
  set pin [$partition findITerm clk]
  set gated_net($name) [$pin getNet]
  $pin disconnect
}

# Give the output packing a net of its own behind the synthesis gate
# The gate clocks the band-to-synthesis registers in the channel and the
# output packing in the north strip, 100 um apart across the synthesis
# partition. In one tree the builder stood its upper buffers in the north
# strip, and once routed the channel's registers were clocked 70 ps after
# the rest of the top at FF. The buffer is not the tree's own cell, so
# that the builder still builds a tree on each net.
set pack_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$gate(u_synth) getName]/GCLK]] \
    -filter "direction == input"] {
  if {[string match u_pack.* [get_full_name $pin]]} {
    lappend pack_pins $pin
  }
}
if {![llength $pack_pins]} {
  error "cts: no output packing register on the synthesis gate"
}
lassign [$gate(u_synth) getLocation] x y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pack_pins \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name clk_pack_split -net_name clk_pack_net
puts "cts: [llength $pack_pins] output packing registers split from the synthesis gate's net"
detailed_placement -max_displacement {1000 400}

# Build the tree to the clock slew limit at SS
# The tree builder's own delay buffers are left out, because they hold back
# the gates. The register groups are balanced against the partitions below
# instead.
set_max_transition 60 -clock_path [all_clocks]
# Clusters are kept within 30 um, because the band-to-synthesis registers
# stand in a channel 12 um high and 350 um long, where a wider cluster made
# leaves 50 ps later than the rest of their group.
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 30 \
  -delay_buffer_derate 0 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Move each leaf buffer to the middle of its registers
# A leaf of the channel registers stood 100 um away, beyond the synthesis
# partition, with a slew of 264 ps at its registers.
source flow/clock_leaves.tcl
move_leaf_buffers $block
detailed_placement -max_displacement {1000 400}

# Remove the delay buffers that the tree builder still puts ahead of the
# gates or the registers to level its macro and register trees
set delay_buffers [lmap inst [$block getInsts] {
  expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
puts "cts: removing [llength $delay_buffers] delay buffers of the tree builder"
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# Put the root buffer beside the clock port, which has only the driver of
# an input
set port_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
  -location [list [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [expr {[$port_box yMax] + 2 * $dbu}]]] \
  -buffer_name clk_port_buffer -net_name clk_port_net

# Hang each partition straight on its gate's output
foreach partition $partitions {
  set name [$partition getName]
  [$partition findITerm clk] connect $gated_net($name)
}
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement

# Clock pins of the registers and of the gates and partitions behind a net,
# through buffers and inverters
proc tree_sinks {net} {
  set registers {}
  set gates {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[root_gate $master $inst]} {
      lappend gates $pin
    } elseif {[passes_clock $master $inst]} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lassign [tree_sinks $next] more_registers more_gates
        lappend registers {*}$more_registers
        lappend gates {*}$more_gates
      }
    } elseif {[$master isSequential]} {
      lappend registers $pin
    }
  }
  return [list $registers $gates]
}

# Branches behind a net that lead to registers only, as {net loads registers}
proc register_branches {net} {
  set branches {}
  set loads {}
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[root_gate $master $inst]} continue
    if {![passes_clock $master $inst] && [$master isSequential]} {
      lappend loads $pin
      lappend registers $pin
      continue
    }
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set next [get_nets -quiet -of_objects $output]
    if {$next eq ""} continue
    lassign [tree_sinks $next] below gates
    if {![llength $below]} continue
    if {[llength $gates]} {
      lappend branches {*}[register_branches $next]
    } else {
      lappend loads $pin
      lappend registers {*}$below
    }
  }
  if {[llength $loads]} {
    lappend branches [list $net $loads $registers]
  }
  return $branches
}

# Collect what is to be balanced: each partition, at its pin plus its
# latency, and the register branches of the root and of each gate
set partition_items {}
set register_items {}
foreach branch [register_branches [get_nets [[[$block findBTerm clk] getNet] getName]]] {
  lappend register_items [list register {*}$branch]
}
foreach partition $partitions {
  set name [$partition getName]
  set gate_name [$gate($name) getName]
  lappend partition_items [list partition $name [get_pins $name/clk] $name]
  foreach branch [register_branches [get_nets -of_objects [get_pins $gate_name/GCLK]]] {
    lappend register_items [list register {*}$branch]
  }
}

# Earliest, mean, middle or latest register arrival of an item at a corner
proc item_arrival {item corner statistic} {
  global latency
  lassign $item kind net loads registers
  if {$kind eq "partition"} {
    set base [clock_arrival [get_pins $registers/clk] $corner]
    lassign [dict get $latency($registers) $corner] low mean high
  } else {
    set base 0.0
    set times [lmap pin $registers {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set value [dict get [dict create min $low mean $mean mid [expr {($low + $high) / 2}] max $high] $statistic]
  return [expr {$base + $value}]
}

proc item_name {item} {
  lassign $item kind net loads registers
  if {$kind eq "partition"} {
    return $net
  }
  return "[get_full_name $net] ([llength $registers] registers)"
}

# Add buffers ahead of an item's loads, placed at the first load's pin
proc delay_item {item stages cell} {
  global chains
  lassign $item kind net loads registers
  set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr chains
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_delay_$chains -net_name clk_delay_net_$chains
  }
}

# Cell that drives the net of a pin. insert_buffer appends a number to the
# names that it is given.
proc driver_of {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# Drive each register branch from a strong buffer beside the gate or the
# root buffer. The tree builder puts the head of a gated tree at the middle
# of its registers, and a gate alone drives that wire with a slew of 250 ps.
set chains 0
set heads {}
foreach item $register_items {
  lassign $item kind net loads registers
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  incr chains
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_delay_$chains -net_name clk_delay_net_$chains
  lappend heads [driver_of [lindex $loads 0]]
}

# Drive each partition's clock pin from a strong buffer beside it
# The pin's wire then no longer loads the gate, which held back the gate's
# own register branch by up to 100 ps until the partition's delay went in,
# and the partition sees the sharp edge that its views were written with.
set driven {}
foreach item $partition_items {
  lassign $item kind name pin partition
  set box [[sta::sta_to_db_pin $pin] getBBox]
  incr chains
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name clk_pin_$chains -net_name clk_pin_net_$chains
  lappend driven [list $kind $name [get_pins -of_objects [driver_of $pin] -filter "direction == input"] $partition]
}
set partition_items $driven
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement

# Clock pins on each leaf net behind a net, as {register net pins pins}
proc leaf_branches {net} {
  set leaves {}
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[root_gate $master $inst]} continue
    if {[passes_clock $master $inst]} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend leaves {*}[leaf_branches $next]
      }
    } elseif {[$master isSequential]} {
      lappend registers $pin
    }
  }
  if {[llength $registers]} {
    lappend leaves [list register $net $registers $registers]
  }
  return $leaves
}

# Input pin of the buffer that drives a leaf's registers and nothing else
# A leaf whose registers share their net with other loads gets a buffer of
# its own in the middle of its registers.
proc leaf_driver {net registers} {
  global chains
  set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[string match BUF* [get_property $cell ref_name]] && [llength $loads] == [llength $registers]} {
    return [get_pins -of_objects $cell -filter "direction == input"]
  }
  set xs {}
  set ys {}
  foreach pin $registers {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr chains
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $registers \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_leaf_$chains -net_name clk_leaf_net_$chains
  return [get_pins -of_objects [driver_of [lindex $registers 0]] -filter "direction == input"]
}

# Balance the register branches leaf by leaf
# Within one branch the registers spread over up to 140 ps at SS, where a
# leaf reaches registers far from the rest, such as the decoder's outputs
# under the bands. Each leaf is therefore delayed on its own, ahead of its
# driver. A chain between the driver and the registers left a BUFx2
# driving up to 30 registers, with a clock slew of 133 ps at typical.
set branches {}
set leaf_items {}
foreach item $register_items head $heads {
  lassign $item kind net loads registers
  set leaves {}
  foreach leaf [leaf_branches [get_nets -of_objects [lindex $loads 0]]] {
    lassign $leaf kind net pins registers
    lappend leaves [list register $net [leaf_driver $net $registers] $registers]
  }
  lappend branches $head $leaves
  lappend leaf_items {*}$leaves
}
puts "cts: [llength $register_items] register branches have [llength $leaf_items] leaves"
set register_items $leaf_items
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement

# The path iterators below read arrivals only after a timing update
report_worst_slack -max

# Take the target from the latest arrival at SS, each item counted at the
# middle of its registers' arrivals
# The flat skew is the spread of every register, so the items are aligned
# on the middle of their spread. A partition's registers spread over 64 to
# 71 ps at SS, most of the skew that the hierarchy allows. The top's own
# registers are aligned 10 ps after the partitions' middle, which gives the
# paths from a partition's outputs across the die a little more time. At 25
# ps, routing left band 0's alignment registers 623 ps late at SS against
# the synthesis partition's earliest 522 ps (100.8 ps of flat skew).
set register_offset 10.0
proc item_target {item} {
  global target register_offset
  expr {[lindex $item 0] eq "register" ? $target + $register_offset : $target}
}
set items [concat $partition_items $register_items]
set target 0.0
foreach item $items {
  set arrival [item_arrival $item slow mid]
  if {[lindex $item 0] eq "register"} {
    set arrival [expr {$arrival - $register_offset}]
  }
  if {$arrival > $target} {
    set target $arrival
    set target_item [item_name $item]
  }
}
puts "cts: target arrival [format %.1f $target] ps at slow, from $target_item"

# Delay each register branch at its head by most of what all its leaves lack
# Separate chains of 15 to 18 stages on every leaf left up to 300 ps of each
# register's clock path outside the common part, where the derates pull the
# leaves of one branch apart. Four fifths of the smallest shortfall go ahead
# of the branch's head buffer, and each leaf takes the rest on its own.
set delay_cell BUFx2_ASAP7_75t_L
set stage_delay 19.0
foreach {head leaves} $branches {
  set shortfall [tcl::mathfunc::min {*}[lmap item $leaves {expr {[item_target $item] - [item_arrival $item slow mid]}}]]
  set stages [expr {max(0, int(floor(0.8 * $shortfall / $stage_delay)))}]
  puts [format "cts:   branch of %-39s %d leaves, %6.1f ps short, %d stages" [get_full_name $head] \
    [llength $leaves] $shortfall $stages]
  if {$stages > 0} {
    delay_item [list register {} [get_pins -of_objects $head -filter "direction == input"] {}] $stages $delay_cell
  }
}
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
report_worst_slack -max

# Delay each item to the target
# A partition is delayed between its gate and its clock pin. Delayed ahead
# of the gate, it took the gate's own registers with it, and the synthesis
# gate's registers ended 130 ps after the rest. The gate's enable comes from
# a register, so it keeps enough of the cycle either way. The first pass
# stays short of the target, and the later ones take the stage delay from
# what the first one added. The target stays that of the first pass, so
# that an item that overshoots does not pull the others after it.
set measured {}
for {set pass 1} {$pass <= 3} {incr pass} {
  puts "cts: pass $pass"
  set added 0
  foreach group [list $partition_items $register_items] {
    set before {}
    foreach item $group {
      set arrival [item_arrival $item slow mid]
      set steps [expr {([item_target $item] - $arrival) / $stage_delay}]
      set stages [expr {$pass == 1 ? int(floor($steps)) : int(round($steps))}]
      puts [format "cts:   %-50s %7.1f ps, %d stages" [item_name $item] $arrival [expr {max($stages, 0)}]]
      if {$stages > 0} {
        delay_item $item $stages $delay_cell
        lappend before $item $arrival $stages
        incr added $stages
      }
    }
    detailed_placement -max_displacement {1000 400}
    estimate_parasitics -placement
    report_worst_slack -max
    foreach {item arrival stages} $before {
      lappend measured [expr {[item_arrival $item slow mid] - $arrival}] $stages
    }
  }
  if {!$added} break
  if {$pass == 1} {
    set total_delay 0.0
    set total_stages 0
    foreach {delay stages} $measured {
      set total_delay [expr {$total_delay + $delay}]
      incr total_stages $stages
    }
    set stage_delay [expr {$total_delay / $total_stages}]
  }
  puts "cts: pass $pass added $added stages, [format %.1f $stage_delay] ps each"
}

# Stages of an item's own delay chain, from its load upward
proc chain_stages {item} {
  lassign $item kind net loads registers
  set stages {}
  set pin [lindex $loads 0]
  while {1} {
    set cell [driver_of $pin]
    if {![string match clk_delay_* [get_full_name $cell]] || ![string match BUFx2_* [get_property $cell ref_name]]} break
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} break
    lappend stages [sta::sta_to_db_inst $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $stages
}

# Trim each item to the target with the threshold voltage of its stages
# Whole stages leave the items up to half a stage apart. A stage in SLVT is
# a few ps faster than in LVT and one in RVT a few ps slower, so stages are
# swapped from the load upward until the item is within a step of the
# target. Each step is measured on the first swap of each kind.
set trim_step [dict create BUFx2_ASAP7_75t_SL -4.0 BUFx2_ASAP7_75t_R 5.0]
set trimmed 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set swaps {}
  foreach item [concat $partition_items $register_items] {
    set error [expr {[item_target $item] - [item_arrival $item slow mid]}]
    set cell [expr {$error > 0 ? "BUFx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_SL"}]
    set count [expr {int(round($error / [dict get $trim_step $cell]))}]
    if {$count <= 0} continue
    set master [[ord::get_db] findMaster $cell]
    set swapped 0
    foreach inst [chain_stages $item] {
      if {$swapped == $count} break
      if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
      $inst swapMaster $master
      incr swapped
    }
    if {$swapped} {
      lappend swaps $item $error $cell $swapped
      incr trimmed $swapped
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
  set moves {}
  foreach {item error cell swapped} $swaps {
    dict lappend moves $cell [expr {($error - ([item_target $item] - [item_arrival $item slow mid])) / $swapped}]
  }
  if {$pass == 1} {
    dict for {cell steps} $moves {
      dict set trim_step $cell [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
  }
  puts [format "cts: trim pass %d swapped %d stages, steps %.1f ps (SLVT) and %.1f ps (RVT)" $pass \
    [tcl::mathop::+ 0 {*}[lmap {item error cell swapped} $swaps {set swapped}]] \
    [dict get $trim_step BUFx2_ASAP7_75t_SL] [dict get $trim_step BUFx2_ASAP7_75t_R]]
}
set items [concat $partition_items $register_items]

# Report the balance at both corners, the partitions' registers counted at
# their pin plus their latency
set balance_report [open $report_dir/cts_balance.rpt w]
foreach corner {slow fast} {
  puts $balance_report "Corner $corner"
  puts $balance_report [format "%-52s %8s %8s %8s" item min mean max]
  set earliest {}
  set latest {}
  foreach item $items {
    set row [lmap statistic {min mean max} {item_arrival $item $corner $statistic}]
    puts $balance_report [format "%-52s %8.1f %8.1f %8.1f" [item_name $item] {*}$row]
    lappend earliest [lindex $row 0]
    lappend latest [lindex $row 2]
  }
  set skew [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
  puts $balance_report [format "Flat skew at %s: %.1f ps\n" $corner $skew]
}

# Report the worst clock slew at the top's registers, over both corners
set worst_slew 0.0
set over 0
set clock_pins [concat {*}[lmap item $register_items {lindex $item 3}]]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 60} {
    incr over
  }
}
puts $balance_report [format "Worst register clock slew: %.1f ps at %s, %d of %d pins over 60 ps" \
  $worst_slew $worst_pin $over [llength $clock_pins]]
puts $balance_report "Clock buffers added for the balance: $chains"
close $balance_report
puts [exec cat $report_dir/cts_balance.rpt]

# Fix the clock buffers where the balance was measured
# The routing stage's hold buffers crowd the south strip, and legalizing
# them moved 537 of 1,380 delay buffers by up to 14 um, which made band 2's
# alignment registers 50 ps later once routed.
set fixed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "cts: $fixed clock buffers fixed in place"

# Move the port budgets onto the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/fbr_top.func.sdc
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
write_db $build_dir/cts_tree.odb

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Rebuffer scan_en, then repair setup and hold at both corners
# scan_en is freed as at placement. Its buffers no longer reach the gates'
# enable registers that the tree stage moved, and the shift paths from one
# register's output to the next register's scan input need hold repair
# like the functional ones.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# The scan hops take delay cells to the routing stage's hold margin first
# (see flow/scan_hold.tcl), and the generic repair then takes the rest.
repair_design
repair_timing -setup
source flow/scan_hold.tcl
estimate_parasitics -placement
repair_scan_hold 25 HB4xp67_ASAP7_75t_R 30 3 scan_hold_cts
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]

# Report the repaired tree
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/cts_hold.rpt
puts [exec cat $report_dir/cts_skew.rpt]
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $build_dir/cts.odb
puts "cts: written to $build_dir/cts.odb"
