# Timing ECO on a routed level

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
cd $project_dir

# Take the level, paths and margins from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set level $::env(LEVEL)
set variant [setting FLOW_VARIANT base]
set results_dir build/$level/results/asap7/$level/$variant
set reports_dir build/$level/reports/asap7/$level/$variant
set input_db [setting ECO_DATABASE $results_dir/6_route.odb]
set output [setting ECO_OUTPUT $results_dir/7_eco]
set report_file [setting ECO_REPORT $reports_dir/7_eco.rpt]
set drc_file [file rootname $report_file]_drc.rpt
set setup_margin [setting ECO_SETUP_MARGIN 5]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set step [setting ECO_STEP repair]
file mkdir [file dirname $output] [file dirname $report_file]
if {$step eq "repair"} {
  file delete -force $output.odb $output.failed.odb $drc_file
}
puts "eco: $step step of $level from $input_db to $output.odb, margins setup $setup_margin ps and hold $hold_margin ps"

# Read both corners and the database
# The top reads the partitions' views of each corner from its own set-up.
if {$level eq "fbr_top"} {
  set view_dirs [dict create fbr_band $::env(BAND_VIEW_DIR) fbr_synth $::env(SYNTH_VIEW_DIR)]
  source flow/fbr_top/corners.tcl
  # Restore the level, which the corner set-up takes as its loop variable
  set level fbr_top
  read_db $input_db
  read_flavour_lefs
  set signal_layers M2-M7
  set clock_layers M4-M7
  set displacement {1000 400}
} else {
  source $flow_dir/$level/plan.tcl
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
  read_db $input_db
  set displacement 0
}
set block [ord::get_db_block]
set fillers [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Read mode func on the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Swap SLVT cells with setup slack to LVT on the repaired database
# Synthesis and the repairs reach for SLVT on the multipliers' paths, and
# the synthesis partition of release 1.0 came out of routing at 27.2% SLVT,
# over the 25% limit. Only cells that keep ECO_VT_SLACK ps of setup slack
# at SS go over, and only where the nets that their inputs load keep it
# too, so that no swap changes the load on a critical net. The worst slack
# stays at 20 ps or where it was, and never under the setup margin, and the
# swaps stop at 22%, which leaves room under the limit. With 1 ps of room
# and no check of the input nets, the swaps took 0.85 ps of the synthesis
# partition's setup margin in release 1.1.
# The swaps run in a session of their own after the repair, because within
# the repair's global-route window one stopped repair_timing with RSZ-0074
# on the swapped cell's net. A swap keeps the cell's pin shapes and wires,
# so the repaired database's routing and parasitics stand.
if {$step eq "slvt"} {
  source $flow_dir/vt_recovery.tcl
  read_spef -corner slow $output.spef
  read_spef -corner fast $output.spef
  set vt_slack [setting ECO_VT_SLACK 40]
  set vt_target [setting ECO_SLVT_TARGET 22]
  set wns [sta::worst_slack -max -scene slow]
  set vt_floor [expr {min($wns, 20.0)}]
  if {$wns >= $setup_margin} {
    set vt_floor [expr {max($vt_floor, $setup_margin)}]
  }
  set share_before [slvt_share $block]
  set swaps [recover_slvt $block $vt_slack $vt_floor $vt_target]
  set share_after [slvt_share $block]
  if {[llength $swaps]} {
    write_db $output.odb
    write_def $output.def
    write_verilog -remove_cells $fillers $output.v
  }
  proc share_text {counts} {
    lassign $counts slvt cells
    format "%d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]
  }
  set channel [open $report_file a]
  foreach line [list "" \
      "SLVT before     [share_text $share_before]" \
      "SLVT swapped    [expr {[llength $swaps] / 2}] cells to LVT with at least $vt_slack ps of setup slack, towards $vt_target%, worst slack held at [format %.2f $vt_floor] ps" \
      "SLVT after      [share_text $share_after]" \
      [format "Setup WNS at SS after the swaps (ps)  %.2f" [sta::worst_slack -max -scene slow]] \
      [format "Hold WNS at FF after the swaps (ps)   %.2f" [sta::worst_slack -min -scene fast]] \
      [format "Pins over their slew limit after      %d" [sta::max_slew_violation_count]]] {
    puts $channel $line
    puts $line
  }
  close $channel
  exit
}

# Write the input's DEF and netlist, which stand if nothing is repaired
write_def $output.def
write_verilog -remove_cells $fillers $output.v

# Extract and read the parasitics into each corner
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Extract the input in a session of its own
# Extraction drops the router's patches from the database in memory (33,800
# in the band partition), and the detailed route after the repair then
# counted over 380,000 violations in its first pass. The input's parasitics
# therefore come from a second session.
proc extract_apart {database spef} {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -exit -threads 1 $script >@ stdout 2>@ stderr
  file delete $script
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Measure setup at SS, hold at FF and the endpoints under each margin
proc figures {} {
  set under_setup 0
  set under_hold 0
  foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && $setup < $::setup_margin} { incr under_setup }
    if {$hold ne "INF" && $hold < $::hold_margin} { incr under_hold }
  }
  dict create \
    setup_wns [sta::worst_slack -max -scene slow] \
    setup_tns [sta::total_negative_slack -max -scene slow] \
    hold_wns_fast [sta::worst_slack -min -scene fast] \
    hold_tns_fast [sta::total_negative_slack -min -scene fast] \
    hold_wns_slow [sta::worst_slack -min -scene slow] \
    setup_violations [sta::endpoint_violation_count max] \
    hold_violations [sta::endpoint_violation_count min] \
    under_setup $under_setup \
    under_hold $under_hold \
    slew_violations [slew_violations]
}

# Count slew misses with scan_en free
# Held by case analysis, the scan enable tree has no slew to judge, so its
# misses at FF on routed wires show only with the port free.
proc slew_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

proc report_paths {} {
  report_checks -path_delay max -scenes slow -format full_clock_expanded
  report_checks -path_delay min -scenes fast -format full_clock_expanded
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Report timing as routed
set start [clock seconds]
extract_apart $input_db $output.spef
report_paths
set before [figures]
puts "eco: before [dict get $before under_setup] endpoints under the setup margin,\
  [dict get $before under_hold] under the hold margin,\
  [dict get $before slew_violations] pins over their slew limit"

# Trim the top's tree on the extracted wires
# Each pass of the trim stands only where setup and hold keep their
# margins, or where they were.
set trim_swaps {}
if {$level eq "fbr_top"} {
  source flow/fbr_top/clock_trim.tcl
  set trim_swaps [trim_clock_tree $block slow 10.0 12 \
    [expr {min([dict get $before setup_wns], $setup_margin)}] \
    [expr {min([dict get $before hold_wns_fast], [dict get $before hold_wns_slow], $hold_margin)}]]
}

# Swap SLVT cells in a session of its own on the written output
proc recover_apart {} {
  exec env ECO_STEP=slvt ECO_DATABASE=$::output.odb openroad -no_init -exit \
    -threads 6 $::flow_dir/eco.tcl >@ stdout 2>@ stderr
}

proc write_report {lines} {
  set channel [open $::report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

set header [list \
  "ECO of $level" \
  "Input           $input_db" \
  "Output          $output.odb" \
  "Margins         setup $setup_margin ps, hold $hold_margin ps" \
  ""]

# Keep the input as it is when no endpoint is under a margin
if {![dict get $before under_setup] && ![dict get $before under_hold]
    && ![dict get $before slew_violations] && ![llength $trim_swaps]} {
  file copy -force $input_db $output.odb
  file mtime $output.odb [clock seconds]
  set lines $header
  lappend lines "Nothing to repair: every endpoint meets both margins and every pin its slew limit, so $output.odb is a copy of the input." ""
  lappend lines [format "%-32s %10s" Figure Routed]
  foreach {key label} {
    setup_wns "Setup WNS at SS (ps)" setup_tns "Setup TNS at SS (ps)"
    hold_wns_fast "Hold WNS at FF (ps)" hold_tns_fast "Hold TNS at FF (ps)"
    hold_wns_slow "Hold WNS at SS (ps)"
    setup_violations "Setup violating endpoints" hold_violations "Hold violating endpoints"
    slew_violations "Pins over their slew limit"
  } {
    set value [dict get $before $key]
    if {![string is integer $value]} {
      set value [format %.2f $value]
    }
    lappend lines [format "%-32s %10s" $label $value]
  }
  lappend lines "" "Run time        [expr {[clock seconds] - $start}] s"
  write_report $lines
  recover_apart
  exit
}

# Record every cell and net as routed
remove_fillers
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] {
    string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
  }]
  lappend pins {*}[lmap port [$net getBTerms] {$port getName}]
  lsort $pins
}
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [cell_state $inst]
}
array set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set nets_before([$net getName]) [net_pins $net]
}

# Give the pins that stay over their slew limit a buffer of their own
# On extracted wires repair_design can leave a net as it is (EST-0027), as
# it did with a scan enable net of 61 pins behind a BUFx24. The pins over
# the limit, or the farther half of the loads of a driver over it, are
# moved to a new buffer in their middle.
proc split_slew_loads {} {
  set file [file rootname $::report_file]_slew.rpt
  report_check_types -max_slew -violators > $file
  set groups [dict create]
  foreach line [split [exec cat $file] \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      dict lappend groups [get_full_name $net] $pin
      continue
    }

    # A driver over its limit hands the farther half of its loads over
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] driver_x driver_y
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    foreach entry [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
      dict lappend groups [get_full_name $net] [lindex $entry 1]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  dict for {net_name loads} $groups {
    set loads [lsort -unique $loads]
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
      -load_pins $loads -location [list $x $y] -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts "eco: moved [llength $loads] loads of $net_name over their slew limit to eco_slew_$index"
    incr index
  }
  puts "eco: $index nets split for slew"
}

# Swap the cells of the paths under the setup margin to SLVT in place
# Timing keeps the extracted parasitics here, where the repairer below
# estimates the nets of its changed cells from the global routes. On the
# synthesis partition it saw +5.2 ps where extraction then gave -2.2 ps,
# and these swaps alone took the same database from -2.6 to +2.6 ps.
source $flow_dir/vt_recovery.tcl
set speed_swaps [speed_up_paths $block $setup_margin 200]
puts "eco: [expr {[llength $speed_swaps] / 2}] cells on paths under the margin swapped to SLVT in place"

# Repair the top's hold in place where it can
# A detailed route after the ECO goes over the whole top again, and on the
# top of run 2026-12-28-top-route it stayed at 2,510 violations for two
# passes. The top's clock buffers ahead of its hold misses are therefore
# swapped to SLVT first. The swaps keep every wire, so the input's
# extracted parasitics stand for the output. The partitions repair hold
# with buffers.
set clock_swaps {}
if {$level eq "fbr_top"} {
  set clock_swaps [speed_up_capture_clocks $block $hold_margin $setup_margin]
  puts "eco: [expr {[llength $clock_swaps] / 2}] clock buffers ahead of hold misses swapped to SLVT in place"
}

# Keep the routing when the swaps are enough
# At the top that is no violation left. A partition must also leave every
# endpoint above both margins, since its hold reads a few ps worse in flat
# timing than alone.
set swapped [figures]
if {$level eq "fbr_top"} {
  set in_place [expr {![dict get $swapped setup_violations] && ![dict get $swapped hold_violations]}]
} else {
  set in_place [expr {![dict get $swapped under_setup] && ![dict get $swapped under_hold]}]
}
if {$in_place && ![dict get $swapped slew_violations]} {
  filler_placement $fillers
  check_placement -verbose
  global_connect
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells $fillers $output.v
  report_paths
  set lines $header
  lappend lines "Swapped in place: [expr {[llength $trim_swaps] / 2}] clock delay stages to trim the tree,\
    [expr {[llength $speed_swaps] / 2}] cells on setup paths and\
    [expr {[llength $clock_swaps] / 2}] clock buffers ahead of hold misses, to SLVT. No cell was added\
    or moved, so the input's wires and its extracted parasitics ($output.spef) stand." ""
  lappend lines [format "%-32s %10s %10s" Figure Before After]
  foreach {key label} {
    setup_wns "Setup WNS at SS (ps)" setup_tns "Setup TNS at SS (ps)"
    hold_wns_fast "Hold WNS at FF (ps)" hold_tns_fast "Hold TNS at FF (ps)"
    hold_wns_slow "Hold WNS at SS (ps)"
  } {
    lappend lines [format "%-32s %10.2f %10.2f" $label [dict get $before $key] [dict get $swapped $key]]
  }
  foreach {key label} {
    setup_violations "Setup violating endpoints" hold_violations "Hold violating endpoints"
    under_setup "Endpoints under the setup margin" under_hold "Endpoints under the hold margin"
    slew_violations "Pins over their slew limit"
  } {
    lappend lines [format "%-32s %10d %10d" $label [dict get $before $key] [dict get $swapped $key]]
  }
  lappend lines "" "Run time        [expr {[clock seconds] - $start}] s"
  write_report $lines
  recover_apart
  exit
}

# Repair setup, then hold, with scan_en free
# scan_en is freed as at placement, so that the shift paths into the scan
# inputs get hold repair too. Its own paths are static in either mode.
# What is left of setup is repaired by sizing and threshold and pin swaps
# alone. The moves that add, remove or clone cells build trees from the
# incremental global routes, and one stopped the synthesis partition's ECO
# with RSZ-0074 on a hold buffer's net that the routes reached at one pin
# only. A changed register has its clock net routed again, and the router
# left 109 spacing violations between such clock nets and the rails beside
# the clock gates, so registers and clock gates are held meanwhile. The
# repairer judges its changes on those global routes, which were about
# 7 ps kinder than extraction, so it only takes on negative slack: after
# the in-place swaps it took the synthesis partition from +2.57 to -1.40 ps
# while aiming at the margin.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
split_slew_loads

# Hold the registers and clock gates while setup is repaired
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning
foreach inst $held {
  $inst setDoNotTouch 0
}

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$displacement eq 0} {
  detailed_placement
} else {
  detailed_placement -max_displacement $displacement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the changed cells
# A cell swapped to another flavour in place keeps its pin shapes, and its
# nets keep their wires.
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}
set changed_cells {}
set added 0
set resized 0
set swapped 0
set moved 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cells_before($name)]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  lassign $cells_before($name) master x y orient
  set state [cell_state $inst]
  if {$state eq $cells_before($name)} continue
  if {[lrange $state 1 end] eq [list $x $y $orient]
      && [pin_shapes [$db findMaster $master]] eq [pin_shapes [$inst getMaster]]} {
    incr swapped
    continue
  }
  dict set changed_cells $name 1
  if {[lindex $state 0] ne $master} {
    incr resized
  } else {
    incr moved
  }
}
set removed [expr {[array size cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $swapped swapped in place, $moved moved, $removed removed"

# Remove the wires of every net whose pins changed or moved
# The database already drops the wires of a net whose connections change,
# but not of one whose cells moved or were resized.
proc clear_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![info exists nets_before($name)] || $nets_before($name) ne [net_pins $net]}]
  if {!$touched} {
    foreach pin [$net getITerms] {
      if {[dict exists $changed_cells [[$pin getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    clear_wires $net
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file [file rootname $report_file]_congestion.rpt

# Route in detail
# The router can stop on a pin without an access point (DRT-1231), on nets
# that the ECO did not touch. The wires of those pins' nets are removed
# and the route is run again.
proc count_markers {} {
  if {![file exists $::drc_file]} {
    return 0
  }
  regexp -all -line {^\s*violation type} [exec cat $::drc_file]
}
# Skip the route when the repairs changed no net
for {set attempt 1} {$rerouted} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed && (![count_markers] || $attempt == 3)} break

  # Route the nets of the violations again from their guides
  # On the top, the router left spacing violations and shorts on M2 around
  # the repaired nets, which a second round on those nets alone can clear.
  if {!$failed} {
    foreach entry [lsort -unique [regexp -all -inline {net:\S+} [exec cat $drc_file]]] {
      set net [$block findNet [string range $entry 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} [string range $entry 4 end]]]
      }
      if {$net ne "NULL" && [clear_wires $net]} {
        incr rerouted
      }
    }
    puts "eco: [count_markers] violations, their nets are routed again"
    continue
  }
  set pins [lsort -unique [lmap {line name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set name
  }]]
  if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == 3} {
    error "eco: detailed route failed: $message"
  }
  foreach pin_name $pins {
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL"} {
      set pin [$block findBTerm $pin_name]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin_name, which has no net"
    }
    if {[clear_wires [$pin getNet]]} {
      incr rerouted
      puts "eco: removed the wires of [[$pin getNet] getName] for DRT-1231 at $pin_name"
    }
  }
}
if {!$rerouted} {
  set attempt 0
}
set markers [count_markers]
puts "Detailed route left $markers violations"
if {$markers} {
  write_db $output.failed.odb
  error "eco: detailed route left $markers violations, see $drc_file"
}

# Fill every row
# Fillers only, no decaps, as in the routing stage.
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database ahead of extraction, which drops the router's patches
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $fillers $output.v

# Report the repaired timing
extract $output.spef
report_paths
set after [figures]

set lines $header
lappend lines [format "%-32s %10s %10s" Figure Before After]
foreach {key label} {
  setup_wns "Setup WNS at SS (ps)" setup_tns "Setup TNS at SS (ps)"
  hold_wns_fast "Hold WNS at FF (ps)" hold_tns_fast "Hold TNS at FF (ps)"
  hold_wns_slow "Hold WNS at SS (ps)"
} {
  lappend lines [format "%-32s %10.2f %10.2f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {
  setup_violations "Setup violating endpoints" hold_violations "Hold violating endpoints"
  under_setup "Endpoints under setup margin" under_hold "Endpoints under hold margin"
  slew_violations "Pins over their slew limit"
} {
  lappend lines [format "%-32s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
lappend lines "" \
  "Cells added     $added" \
  "Cells resized   $resized" \
  "Cells swapped   $swapped (flavour only, wires kept)" \
  "Cells moved     $moved" \
  "Cells removed   $removed" \
  "Nets rerouted   $rerouted" \
  "Route attempts  $attempt" \
  "DRC after route $markers" \
  "Run time        [expr {[clock seconds] - $start}] s"
write_report $lines
recover_apart
