# Standard-cell power of one stage database

set level $::env(LEVEL)
set stage $::env(STAGE)
set database $::env(DATABASE)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set min_coverage $::env(MIN_COVERAGE)
set summary_file $::env(SUMMARY)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "STAGE POWER ERROR $message"
  exit 1
}

proc milliwatts {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

if {[catch {

# Read the TT libraries, standard cells first for their ps and fF units
# The kit's suppression file calls suppress_message, which is OpenROAD's,
# so its one message (a timing group on an output) is silenced here.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[012\]*.lib*]]
  if {[llength $found] != 5} {
    fail "expected 5 TT libraries of $vt, found [llength $found]"
  }
  foreach lib $found {
    read_liberty $lib
  }
}

# Read the memories
# The partitions' views are not read at the top. Behind a view's
# clock-to-output arcs report_power never reaches the cells that a
# partition's outputs drive, and it gave 708 cells of the top of release 1.3
# no activity (0.087 mW).
foreach memory {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Read the database and mode func
# The port budgets are read as before the tree, on the clock itself. Once the
# tree is built they would refer to a register's clock pin, and OpenSTA
# crashes when the clocks are dropped below with such a budget in place.
read_db $database
set built [expr {$stage ne "place"}]
read_sdc flow/constraints/$level.func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# Set the wire RC of the stage
source $platform_dir/setRC.tcl
if {$built} {
  set_wire_rc -clock -layer M5
}
if {$level eq "fbr_top" && $stage eq "grt"} {
  set_layer_rc -layer M6 -resistance [expr {1.18 * 1.18619E-02}] -capacitance [expr {1.3 * 1.76146E-01}]
  set_layer_rc -layer M7 -resistance [expr {1.17 * 1.25311E-02}] -capacitance [expr {1.3 * 1.47030E-01}]
}

# Estimate or read the parasitics
set start [clock milliseconds]
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  grt {
    # The global routes are stored in the database with their vias. Guides read
    # from a file carry no vias, and the estimate refuses them (GRT-0008).
    if {![grt::have_routes]} {
      fail "$database holds no global routes"
    }
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
  }
  final {
    set spef $::env(SPEF)
    read_spef $spef
    set parasitics "extracted [file tail $spef]"

    # Check that nearly every driver of a net has its parasitics
    # The tree's dummy loads and the spare cells drive no net, so extraction
    # has nothing to give them and they are counted apart.
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set listed 0
    foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $report] {
      incr listed $count
    }
    if {![regexp {Found \d+ unannotated drivers} $report]} {
      fail "no parasitic annotation summary"
    }
    set missing 0
    set open_outputs 0
    foreach line [split $report \n] {
      if {[string trim $line] eq "" || [string match "Found *" $line] || [string match "  *" $line]} continue
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {\[ \\[ \] \\]} [string trim $line]]]
      }
      if {[llength $pin] != 1} {
        fail "unparsed line in the parasitic annotation report: $line"
      }
      if {[[lindex $pin 0] net] eq "NULL"} {
        incr open_outputs
      } else {
        incr missing
      }
    }
    if {$missing + $open_outputs != $listed} {
      fail "the parasitic annotation report lists [expr {$missing + $open_outputs}] drivers against its count of $listed"
    }
    set drivers [expr {[llength [get_pins -hierarchical * -filter "direction == output"]] - $open_outputs}]
    puts "PARASITICS $missing of $drivers drivers without parasitics, $open_outputs open outputs aside"
    if {$drivers == 0 || $missing > 0.01 * $drivers} {
      fail "more than 1% of the drivers have no parasitics"
    }
  }
  default {
    fail "unknown stage $stage"
  }
}
puts [format "parasitics: %s in %.1f s" $parasitics [expr {([clock milliseconds] - $start) / 1000.0}]]

# Find the clock network while the clocks are defined
# A cell belongs to it when every output carries a clock, as in the grouping
# of report_power.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set clock_cells {}
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "output"} continue
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $clock_cells $name]} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [lmap output $outputs {expr {[sta::is_clock $output] ? [continue] : $output}}]] == 0} {
    dict set clock_cells $name 1
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
puts "clock network: [llength $clock_pins] pins, [dict size $clock_cells] cells; [dict size $registers] registers and memories"
if {[llength $clock_pins] == 0} {
  fail "no clock network found"
}

# Read the activity of the whole workload run
set start [clock milliseconds]
read_vcd -scope $scope $activity
puts [format "activity: %s read in %.1f s" $activity [expr {([clock milliseconds] - $start) / 1000.0}]]

# Check the annotation coverage
set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
puts $annotation
set sources {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
    fail "unparsed line in the activity annotation report: $line"
  }
  dict set sources $source $count
}
if {![dict exists $sources vcd] || ![dict exists $sources unannotated]} {
  fail "no activity annotation summary"
}
set pins [tcl::mathop::+ {*}[dict values $sources]]
set coverage [expr {$pins > 0 ? double([dict get $sources vcd]) / $pins : 0.0}]
if {$coverage < $min_coverage} {
  report_activity_annotation -report_unannotated
  fail [format "activity covers %.2f%% of %d pins, below %.0f%%" [expr {$coverage * 100}] $pins [expr {$min_coverage * 100}]]
}

# Run the timer on one thread from here on
# With four, six runs of the top at placement gave 3.38 mW twice, 3.90 mW
# once and 1e22 W or more three times.
set_thread_count 1

# Drop the clocks, so that every pin takes its activity from the dump
# With a clock defined, report_power gives every pin of the clock network the
# clock's own rate and ignores the dump, which would hide the gating of the
# clocks. The dump must be read while the clocks exist (STA-0820). Once they
# are dropped, report_power keeps the clock network it found, and the check
# of the clock group below stops the run if it ever forgets it. Before the
# tree the clock nets carry pin loads only, because the placement estimate
# gives ideal clock nets no wires.
set clocks [llength [all_clocks]]
delete_clock [all_clocks]
if {[llength [all_clocks]] != 0} {
  fail "cannot drop the clocks"
}

# Give the ideal clock's pins their 0-ps edge before the tree
# report_power limits a pin's activity to one transition per slew, and the
# slews that the port's driving cell gives an ideal clock net of thousands of
# pins would halve the clock rate of the synthesis partition's registers.
if {!$built} {
  set_assigned_transition 0 $clock_pins
}
puts "dropped $clocks clocks for the power analysis"

# Report the power
report_power -digits 6

# Check the activity that the power was computed with
# A pin that report_power does not reach keeps no activity even when the dump
# has one for it, so coverage of the dump alone would not show it.
set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} continue
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts "ACTIVITY USED [join [lmap {origin count} $origins {format "%s %d" $origin $count}] {, }]"
set used_pins [tcl::mathop::+ {*}[dict values $origins]]
set unknown [expr {[dict exists $origins unknown] ? [dict get $origins unknown] : 0}]
if {$unknown > (1.0 - $min_coverage) * $used_pins} {
  fail "$unknown of $used_pins pins have no activity in the power analysis"
}
set design [sta::design_power [sta::cmd_scene]]
if {[llength $design] != 24} {
  fail "design_power gave [llength $design] figures, expected 24"
}

# Sum each cell's power into its group, macros apart
foreach group {clock registers combinational macros} {
  set power($group) {0.0 0.0 0.0 0.0}
}
set macro_count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set group macros
    incr macro_count
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  set parts [sta::instance_power $inst [sta::cmd_scene]]
  foreach part $parts {
    if {!($part >= 0.0 && $part < 0.01)} {
      fail "$name ([get_property $inst ref_name]) has a power figure of $part W"
    }
  }
  set power($group) [lmap sum $power($group) part $parts {expr {$sum + $part}}]
}
foreach part {internal switching leakage total} index {0 1 2 3} {
  set cells($part) [expr {[lindex $power(clock) $index] + [lindex $power(registers) $index] + [lindex $power(combinational) $index]}]
  set whole [expr {$cells($part) + [lindex $power(macros) $index]}]
  if {abs($whole - [lindex $design $index]) > 1e-4 * abs([lindex $design $index]) + 1e-12} {
    fail "the cells sum to $whole W of $part power against [lindex $design $index] W for the design"
  }
}
foreach {group offset} {clock 15 macros 19} {
  if {abs([lindex $power($group) 3] - [lindex $design $offset]) > 1e-4 * abs([lindex $design $offset]) + 1e-12} {
    fail "the $group cells sum to [lindex $power($group) 3] W against [lindex $design $offset] W in the report's group"
  }
}
set memories [get_cells -hierarchical -quiet -filter "is_memory == 1"]

# Describe the clock
if {$built} {
  set clock_mode "propagated, tree built"
} else {
  set clock_mode "ideal (0-ps edge, no clock wires), tree absent"
}

# Write the summary
set lines {}
lappend lines "level $level"
lappend lines "stage $stage"
lappend lines "database $database"
lappend lines "parasitics $parasitics"
lappend lines "clock $clock_mode"
lappend lines [format "coverage %.4f %d of %d pins (at least %.2f)" $coverage [dict get $sources vcd] $pins $min_coverage]
lappend lines "unreached $unknown of $used_pins pins"
lappend lines "standard_cells_mw [milliwatts $cells(total)]"
lappend lines "internal_mw [milliwatts $cells(internal)]"
lappend lines "switching_mw [milliwatts $cells(switching)]"
lappend lines "leakage_mw [milliwatts $cells(leakage)]"
lappend lines "clock_network_mw [milliwatts [lindex $power(clock) 3]]"
lappend lines "clock_network_cells [dict size $clock_cells]"
lappend lines "registers_mw [milliwatts [lindex $power(registers) 3]]"
lappend lines "combinational_mw [milliwatts [lindex $power(combinational) 3]]"
lappend lines "macros_mw [milliwatts [lindex $power(macros) 3]]"
lappend lines "macros $macro_count"
lappend lines "memories [llength $memories]"
set summary [open $summary_file w]
puts $summary [join $lines \n]
close $summary
puts "SUMMARY written to $summary_file"

} message]} {
  fail $message
}
