# Clock skew through the hierarchy

# Load the flat design in mode func
set ::env(MODE) func
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set skew_dir [file normalize [file dirname [info script]]/../build/static_checks/clock_skew/$corner]
if {[info exists ::env(SKEW_DIR)] && $::env(SKEW_DIR) ne ""} {
  set skew_dir $::env(SKEW_DIR)
}
set ::env(OUT_DIR) $skew_dir
set load_only 1
source [file dirname [file normalize [info script]]]/flat_timing.tcl
set limit 100.0
if {[llength $loaded] || $partial} {
  stop "parasitics: [llength $loaded] unannotated drivers with loads, $partial partially annotated"
}
if {[llength $missing]} {
  stop "constraints: missing [join $missing {, }]"
}

# Find the register and clock gate clock pins
set registers [all_registers -clock_pins]
set gates [get_pins -quiet [lmap inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {format %s/CLK [get_full_name $inst]}]]

# Add the memory clock pins
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
set memory_pins {}
foreach inst $memories {
  set pins [get_pins -quiet [lmap name {clk wclk rclk} {format %s/%s [get_full_name $inst] $name}]]
  if {![llength $pins]} {
    stop "no clock pin on [get_full_name $inst]"
  }
  lappend memory_pins {*}$pins
}
puts "skew: [llength $registers] register, [llength $memory_pins] memory and [llength $gates] clock gate clock pins"
if {![llength $registers] || [llength $memories] != 13} {
  stop "found [llength $registers] registers and [llength $memories] memories, expected 13"
}

# Read the late arrival of the rising clock edge at each pin
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] $arrival]
  }
  return [lsort -real -index 1 $found]
}
set memory_arrivals [arrivals $memory_pins]
set sinks [lsort -real -index 1 [concat [arrivals $registers] $memory_arrivals]]
set gate_arrivals [arrivals $gates]

# Write every arrival
set handle [open $skew_dir/arrivals.rpt w]
puts $handle "# sinks, late rising arrival in ps"
foreach entry $sinks {
  puts $handle [format "%-80s %9.1f" {*}$entry]
}
puts $handle "# clock gates, not judged"
foreach entry $gate_arrivals {
  puts $handle [format "%-80s %9.1f" {*}$entry]
}
close $handle

# Write the arrival by level and over the whole block
set groups {}
foreach entry $sinks {
  lassign $entry pin arrival
  set group [lindex [split $pin /] 0]
  if {$group ni {u_band0 u_band1 u_band2 u_band3 u_synth}} {
    set group top
  }
  dict lappend groups $group $arrival
  dict lappend groups all $arrival
}
set handle [open $skew_dir/levels.rpt w]
puts $handle "# late rising clock arrival from the clk port in ps, mode func, corner $corner"
puts $handle [format "%-8s %7s %9s %9s %9s" group sinks earliest mean latest]
foreach group {top u_band0 u_band1 u_band2 u_band3 u_synth all} {
  set values [dict get $groups $group]
  puts $handle [format "%-8s %7d %9.1f %9.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
close $handle
puts [exec cat $skew_dir/levels.rpt]

# Report the spread against the limit
lassign [lindex $sinks 0] early_pin early
lassign [lindex $sinks end] late_pin late
set spread [expr {$late - $early}]
puts [format "skew: earliest %.1f ps at %s" $early $early_pin]
puts [format "skew: latest %.1f ps at %s" $late $late_pin]
puts [format "skew: memories %.1f to %.1f ps" [lindex $memory_arrivals 0 1] [lindex $memory_arrivals end 1]]
if {[llength $gate_arrivals]} {
  puts [format "skew: clock gates %.1f to %.1f ps, not judged, listed in %s" \
    [lindex $gate_arrivals 0 1] [lindex $gate_arrivals end 1] $skew_dir/arrivals.rpt]
}
set passed [expr {$spread <= $limit}]
set line [format "%-4s  clock_skew/func/%s  %.1f ps over %d sinks (limit %.0f ps), %.1f to %.1f ps" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $spread [llength $sinks] $limit $early $late]
if {$parasitics eq "estimate"} {
  append line " (ESTIMATE)"
}
puts $line
set handle [open $skew_dir/summary.txt w]
puts $handle $line
close $handle
if {!$passed} {
  exit 1
}
