# Per-instance power of the assembled design at TT

proc stop {message} {
  puts "POWER BREAKDOWN ERROR $message"
  exit 1
}

proc input_file {path {name ""}} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing file $path $name"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

# Names with their escapes taken out, as the netlists spell them
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc write_powers {path instances} {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  foreach inst $instances {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $table [join [list [plain $inst] [get_property $inst ref_name] $internal $switching $leakage] \t]
  }
  close $table
}

set band_netlist [input_file [setting BAND_NETLIST] BAND_NETLIST]
set synth_netlist [input_file [setting SYNTH_NETLIST] SYNTH_NETLIST]
set top_netlist [input_file [setting TOP_NETLIST] TOP_NETLIST]
set band_spef [input_file [setting BAND_SPEF] BAND_SPEF]
set synth_spef [input_file [setting SYNTH_SPEF] SYNTH_SPEF]
set top_spef [input_file [setting TOP_SPEF] TOP_SPEF]
set sdc [input_file [setting POWER_SDC] POWER_SDC]
set activity [input_file [setting POWER_ACTIVITY] POWER_ACTIVITY]
set scope [setting POWER_SCOPE]
set out [setting POWER_OUT]
file mkdir $out

# Annotated pins must be at least 99.9% of the pins the dump could reach,
# and drivers without full parasitics at most 1% of the driven nets.
set min_annotated 0.999
set max_unextracted 0.01

# Read the TT libraries
# The kit's suppression file calls an OpenROAD command, so its one message
# (a timing group on an output) is silenced here instead.
suppress_msg 1212
set platform_dir [setting FLOW_HOME]/platforms/asap7
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[012\]*.lib*]]
  if {[llength $libs] != 5} {
    stop "expected 5 $vt TT libraries in $platform_dir/lib/NLDM, found [llength $libs]"
  }
  foreach lib $libs {
    puts "LIBERTY $lib"
    read_liberty $lib
  }
}
foreach master {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  set lib [input_file $platform_dir/lib/NLDM/$master.lib]
  puts "LIBERTY $lib"
  read_liberty $lib
}

# Link the top with its partitions
foreach netlist [list $band_netlist $synth_netlist $top_netlist] {
  puts "NETLIST $netlist"
  read_verilog $netlist
}
link_design fbr_top
read_sdc $sdc

# Read the parasitics of every level
foreach band {u_band0 u_band1 u_band2 u_band3} {
  puts "SPEF $band_spef for $band"
  read_spef -path $band $band_spef
}
puts "SPEF $synth_spef for u_synth"
read_spef -path u_synth $synth_spef
puts "SPEF $top_spef for the top"
read_spef $top_spef

# Check the extraction
# Spare cells and the tree's dummy loads drive no net and are set apart.
set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $report]
if {[llength $counts] == 0} {
  stop "no summary in report_parasitic_annotation"
}
set listed 0
foreach {match count} $counts {
  incr listed $count
}
set unextracted 0
set open_outputs 0
foreach line [split $report \n] {
  if {[string trim $line] eq "" || [string match "Found *" $line] || [string match "  *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    stop "unparsed line in report_parasitic_annotation: $line"
  }
  if {[[lindex $pin 0] net] eq "NULL"} {
    incr open_outputs
  } else {
    incr unextracted
  }
}
if {$unextracted + $open_outputs != $listed} {
  stop "report_parasitic_annotation lists [expr {$unextracted + $open_outputs}] drivers against its count of $listed"
}
set drivers [expr {[llength [get_pins -hierarchical * -filter "direction == output"]] - $open_outputs}]
puts "PARASITICS $unextracted of $drivers drivers without full parasitics, $open_outputs open outputs"
if {$drivers == 0 || $unextracted > $max_unextracted * $drivers} {
  stop "more than [expr {$max_unextracted * 100}]% of the drivers have no full parasitics"
}

# Read the activity
puts "ACTIVITY $activity scope $scope"
read_vcd -scope $scope $activity
set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
set annotated -1
set unannotated -1
foreach line [split $annotation \n] {
  if {[regexp {^vcd\s+(\d+)$} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
    set unannotated $count
  } elseif {[string trim $line] ne "" && ![regexp {^(input|user|saif|propagated|clock|constant|global|unknown)\s+\d+$} $line]} {
    stop "unparsed line in report_activity_annotation: $line"
  }
}
if {$annotated < 0 || $unannotated < 0} {
  stop "no vcd or unannotated count in report_activity_annotation"
}
set fraction [expr {double($annotated) / ($annotated + $unannotated)}]
puts [format "ANNOTATED %.5f %d of %d pins, at least %.3f" $fraction $annotated [expr {$annotated + $unannotated}] $min_annotated]
if {$fraction < $min_annotated} {
  stop "annotated fraction $fraction below $min_annotated"
}

set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories] != 13} {
  stop "expected 13 memory instances, found [llength $memories]"
}

proc report_totals {label memories} {
  set design [sta::design_power [sta::cmd_scene]]
  set memory_total 0.0
  foreach cell $memories {
    set memory_total [expr {$memory_total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  puts [format "TOTAL %s design %.6e memories %.6e standard_cells %.6e" $label [lindex $design 3] $memory_total \
          [expr {[lindex $design 3] - $memory_total}]]
}

# Power with an ideal clock, as the project's idle-power check takes it
report_power -digits 6
report_totals ideal $memories

# Power with the routed tree's clock slews
# The power cache survives set_propagated_clock, so one pin's activity is set
# again to its own constant value to clear it.
set_propagated_clock [all_clocks]
sta::find_delays
set constant_pin [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]
if {$constant_pin eq ""} {
  stop "no scan_en load to clear the power cache with"
}
lassign [get_property $constant_pin activity] density duty
puts "CONSTANT [get_full_name $constant_pin] density $density duty $duty"
if {$density != 0 || $duty != 0} {
  stop "no constant scan_en load to clear the power cache with"
}
sta::set_power_pin_activity $constant_pin 0.0 0.0
report_power -digits 6
report_totals propagated $memories

set leaves [sta::network_leaf_instances]
puts "INSTANCES [llength $leaves] leaf instances"
write_powers $out/instances.tsv $leaves

# Clock pins alone: every other pin of each register keeps its duty and stops
# Every duty is read before the first change, because each change makes the
# next read propagate the activities again.
set registers [all_registers -cells]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set stopped {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[dict exists $clock_pins [get_full_name $pin]] || [$pin is_pwr_gnd]} continue
    lappend stopped $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $stopped {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set stopped [expr {[llength $stopped] / 2}]
puts "REGISTERS [llength $registers] registers, [dict size $clock_pins] clock pins kept, $stopped other pins stopped"
write_powers $out/registers_clock.tsv $registers
puts "POWER BREAKDOWN TABLES $out"
