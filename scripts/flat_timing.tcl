# Flat timing of the assembled recombiner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode [setting MODE func]
set corner [setting CORNER slow]
set parasitics [setting PARASITICS spef]
set estimate_dir [setting ESTIMATE_DIR $project_dir/build/static_checks/estimate]
set out_dir [setting OUT_DIR $project_dir/build/static_checks/flat_timing/$mode/$corner]
file mkdir $out_dir
if {$corner ni {slow typical fast}} {
  stop "CORNER must be slow, typical or fast, not $corner"
}
if {$parasitics ni {spef estimate}} {
  stop "PARASITICS must be spef or estimate, not $parasitics"
}

# Find the netlists and parasitics of each level
# An estimate times the placed databases, whose netlists and estimated wires
# are written by flat_timing.sh --estimate.
set files {}
foreach {key level} {TOP fbr_top BAND fbr_band SYNTH fbr_synth} {
  if {$parasitics eq "estimate"} {
    set netlist $estimate_dir/$level.v
    set spef $estimate_dir/$level.spef
  } else {
    set netlist $project_dir/build/$level/final/final.v
    set spef $project_dir/build/$level/final/final.spef
  }
  dict set files $level netlist [setting ${key}_NETLIST $netlist]
  dict set files $level spef [setting ${key}_SPEF $spef]
}
set sdc [setting SDC $project_dir/flow/constraints/fbr_top.$mode.sdc]
set inputs [list $sdc]
dict for {level paths} $files {
  lappend inputs {*}[dict values $paths]
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set label [expr {$parasitics eq "estimate" ? "ESTIMATE, placed wires" : "extracted wires"}]
puts "flat: mode $mode, corner $corner, $label"

# Read the cell and memory views of the corner, standard cells first for their ps and fF units
suppress_msg 1212
set tag [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries {*}[lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[012\]*.lib*]]
}
if {[llength $libraries] != 15} {
  stop "found [llength $libraries] $tag cell libraries, expected 15"
}
set memories {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
foreach lib $libraries {
  read_liberty $lib
}
foreach memory $memories {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
puts "flat: read [llength $libraries] $tag cell libraries and [llength $memories] memories"

# Link the three levels
foreach level {fbr_band fbr_synth fbr_top} {
  read_verilog [dict get $files $level netlist]
}
if {![link_design fbr_top]} {
  stop "link of fbr_top failed"
}
set partitions {u_band0 fbr_band u_band1 fbr_band u_band2 fbr_band u_band3 fbr_band u_synth fbr_synth}
dict for {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $level} {
    stop "$instance is not a linked $level"
  }
}
set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "flat: linked fbr_top with [dict size $partitions] partitions, $leaf_count leaf instances"

# Read the parasitics, the partitions' under their instances
read_spef [dict get $files fbr_top spef]
dict for {instance level} $partitions {
  read_spef -path $instance [dict get $files $level spef]
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set handle [open $out_dir/annotation.rpt w]
puts $handle $listing
close $handle

# Count unannotated drivers that have loads
# A driver with no load (an unused memory output) has no wire in the
# extraction and is left out of the verdict.
set loaded {}
set unannotated_list [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $listing] 1]
foreach line [split $unannotated_list \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    stop "cannot find the unannotated driver $name"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded $name
      break
    }
  }
  $edges finish
}
puts "flat: $unannotated unannotated and $partial partially annotated drivers,\
  [llength $loaded] unannotated with loads [lrange $loaded 0 4]"

# Read the constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc failed: $message"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/constraints.sdc
set handle [open $out_dir/constraints.sdc]
set written [read $handle]
close $handle

# Check the derates and uncertainty as read
# write_sdc folds equal cell and net derates into one line without a type.
set derates {}
foreach line [split $written \n] {
  if {![regexp {^set_timing_derate\s+([^\[]*?)\s*([0-9.]+)$} $line -> options value]} continue
  set side [expr {"-early" in $options ? "early" : "late"}]
  set kinds [lmap kind {cell_delay net_delay} {expr {"-$kind" in $options ? $kind : [continue]}}]
  foreach kind [expr {[llength $kinds] ? $kinds : {cell_delay net_delay}}] {
    dict set derates $side $kind $value
  }
}
set missing {}
foreach side {early late} value {0.95 1.05} {
  foreach kind {cell_delay net_delay} {
    if {![dict exists $derates $side $kind] || abs([dict get $derates $side $kind] - $value) > 1e-6} {
      lappend missing "$side $kind $value"
    }
  }
}
foreach {side value} {setup 25 hold 8} {
  if {![regexp -line "^set_clock_uncertainty -$side (\\S+) " $written -> found] || abs($found - $value) > 1e-6} {
    lappend missing "$side uncertainty $value ps"
  }
}

# Derate the memories by 10%
# They have a typical view only, and the partitions' own constraints derate
# them so. The top's constraints leave them at 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap memory $memories {format */%s $memory}]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap memory $memories {format */%s $memory}]]

if {[info exists load_only]} {
  return
}

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/hold.rpt
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Count the endpoints and bin their slack
set bins {-50 -25 0 25 50 100 200 400}
set endpoints [sta::endpoints]
set handle [open $out_dir/endpoints.rpt w]
puts $handle "# mode $mode, corner $corner, [llength $endpoints] endpoints, slack in ps"
foreach {check side} {setup max hold min} {
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  set timed 0
  set violating 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} continue
    incr timed
    incr violating [expr {$slack < 0}]
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  dict set endpoint_counts $check [list $timed $violating]
  puts $handle "\n$check: $timed endpoints timed, $violating with negative slack"
  for {set bin 0} {$bin <= [llength $bins]} {incr bin} {
    if {$bin == 0} {
      set label "below [lindex $bins 0]"
    } elseif {$bin == [llength $bins]} {
      set label "[lindex $bins end] and above"
    } else {
      set label "[lindex $bins [expr {$bin - 1}]] to [lindex $bins $bin]"
    }
    puts $handle [format "  %-14s %8d" $label [lindex $counts $bin]]
  }
}
close $handle
puts "flat: endpoint counts and slack histogram in $out_dir/endpoints.rpt"

# Judge setup at SS, hold at both corners
set results {}
lappend results [list [expr {![llength $loaded] && !$partial}] parasitics \
  "[llength $loaded] unannotated drivers with loads, $partial partially annotated"]
lappend results [list [expr {![llength $missing]}] constraints \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "5% derates, uncertainty 25 and 8 ps"}]]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {abs($wns) > 1e20} {
    lappend results [list 0 $check "no timed path"]
    continue
  }
  set detail [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  if {$check eq "setup" && $corner eq "fast"} {
    lappend results [list info $check "$detail, not judged"]
    continue
  }
  lappend results [list [expr {$wns >= 0}] $check $detail]
}
foreach check {setup hold} {
  lassign [dict get $endpoint_counts $check] timed violating
  lappend results [list info endpoints "$check: $timed timed, $violating negative"]
}

# Write the summary
set handle [open $out_dir/summary.txt w]
set failures 0
foreach result $results {
  lassign $result passed check detail
  set status [dict get {0 FAIL 1 PASS info info} $passed]
  set line [format "%-4s  %s/%s/%s  %s" $status $check $mode $corner $detail]
  if {$parasitics eq "estimate"} {
    append line " (ESTIMATE)"
  }
  puts $line
  puts $handle $line
  incr failures [expr {$status eq "FAIL"}]
}
close $handle
puts "flat: reports in $out_dir"
if {$failures} {
  exit 1
}
