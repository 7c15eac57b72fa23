# Clock tree and post-tree repair

source [file dirname [file normalize [info script]]]/stage.tcl

# Read the SS and FF libraries, standard cells first for their ps and fF units
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[012\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach master [lsort -unique [lmap entry $macros {lindex $entry 0}]] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# Read the placed database and the func constraints
read_db $results_dir/4_place.odb
read_sdc $flow_dir/constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's 19 ohm/um,
# which the tree is routed on, and it makes the tree builder add levels.
set_wire_rc -clock -layer M5

# Take the memories off the clock net
# The tree builder would otherwise put them on a macro tree of their own,
# clocked well ahead of the registers.
set clock_root [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne $clock_root} continue
    lappend memory_clocks [list $pin $clock_root]
    $pin disconnect
    puts "Disconnected [$inst getName]/[[$pin getMTerm] getName] from the tree"
  }
}

# Build the tree to the clock slew limit at SS
# The tree builder does not size its leaves to this limit. With its default
# clusters a leaf of 25 registers spanned 23 um from a buffer at one end,
# and 12 clock pins of the band partition read 64.8 ps at typical on the
# extracted wires against 60 ps. Clusters are therefore kept within a
# diameter (20 um in the band, 15 in the synthesis partition), and each leaf
# buffer is moved to the middle of its registers. BUFx6f drives such
# clusters of 20 to 24 sinks within the limit, and with no dummy loads it
# took the band's tree from 0.92 to 0.74 mW at the sign-off workload and
# the synthesis partition's from 2.57 to 1.93 mW, with setup and hold after
# the tree as good as before.
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis \
  -buf_list BUFx6f_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets
source $flow_dir/clock_leaves.tcl
adopt_lone_registers $clock_root
move_leaf_buffers $block

# Give each memory a leaf buffer of its own
# Hung on the nearest register leaf, a memory's clock pins loaded that leaf
# to 81 ps of slew. The memory's own buffer stands at its clock pins and is
# driven by the parent of that leaf, so it is clocked with the registers.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      incr flops
    }
  }
  if {$flops && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
  return $leaves
}

set leaves [leaf_nets [[$block findBTerm clk] getNet]]
puts "Register tree has [llength $leaves] leaf nets"
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memories [lsort -unique [lmap entry $memory_clocks {[lindex $entry 0] getInst}]]
set index 0
foreach memory $memories {
  set pins [lmap entry $memory_clocks {
    if {[[lindex $entry 0] getInst] ne $memory} continue
    lindex $entry 0
  }]
  set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {[$pin getBBox] xCenter}]] / [llength $pins]}]
  set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {[$pin getBBox] yCenter}]] / [llength $pins]}]

  # Find the nearest register leaf and its parent net
  set nearest ""
  set best 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]

  # Place the buffer just outside the halo, in front of the clock pins
  set box [$memory getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$leaf_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clocked [$memory getName] by [$buffer getName] from [$parent getName],\
    parent of [$nearest getName]"
  incr index
}

# Move the port budgets onto the built tree
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Balance the gated registers against the ungated ones
estimate_parasitics -placement
balance_clock_gates $block BUFx6f_ASAP7_75t_L

# Clock each memory near the registers' mean arrival
# A memory's buffer hangs on the parent of its nearest leaf. At the
# synthesis partition's macro edges that clocked the memories up to 60 ps
# after the registers' mean once routed, the late end of the skew through
# the hierarchy. Each memory's buffer therefore moves up the tree while that
# brings its clock pins nearer the mean, at SS.
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $ref] || [string match ICG* $ref]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc memory_arrival {buffer} {
  set output [$buffer findITerm Y]
  set latest 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc raise_memory_buffers {block} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set mean [register_mean_arrival]
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_memory_* [$buffer getName]]} continue
    set input [$buffer findITerm A]
    set arrival [memory_arrival $buffer]
    set start $arrival
    while {$arrival > $mean} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [$input getNet]
      set above [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $above
      estimate_parasitics -placement
      set moved [memory_arrival $buffer]
      if {abs($moved - $mean) >= abs($arrival - $mean)} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      set arrival $moved
    }
    puts [format "cts: %s clocks its memory at %.1f ps, from %.1f, registers' mean %.1f ps" \
      [$buffer getName] $arrival $start $mean]
  }
}

# Center the ungated tree, raise the memories and delay the early leaves
center_ungated_tree $block
raise_memory_buffers $block
balance_register_leaves $block 25 BUFx2_ASAP7_75t_L

# Legalize the tree
detailed_placement
estimate_parasitics -placement
write_db $results_dir/5_1_tree.odb

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
# The hold margin covers the few picoseconds that flat timing at the top
# loses.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
report_clock_skew -setup > $reports_dir/5_cts_skew.rpt
report_clock_skew -hold >> $reports_dir/5_cts_skew.rpt
report_clock_latency > $reports_dir/5_cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/5_cts_hold.rpt
puts [exec cat $reports_dir/5_cts_skew.rpt]
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $results_dir/5_cts.odb
