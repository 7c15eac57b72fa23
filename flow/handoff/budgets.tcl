# Partition budgets against the assembled design

set handoff_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $handoff_dir $report_dir

# Load the flat design in mode func at SS
set ::env(MODE) func
set ::env(CORNER) slow
set ::env(OUT_DIR) $report_dir/budgets
set load_only 1
source scripts/flat_timing.tcl
if {[llength $loaded] || $partial} {
  stop "parasitics: [llength $loaded] unannotated drivers with loads, $partial partially annotated"
}
if {[llength $missing]} {
  stop "constraints: missing [join $missing {, }]"
}

# Read the clock and port budgets that sign-off holds each partition to
proc budgets {level} {
  set text ""
  foreach file [list signoff/$level.limits.toml signoff/$level.toml] {
    set handle [open $file]
    append text [read $handle]
    close $handle
  }
  set number {([0-9.]+)}
  if {![regexp "modes = \\\[\"func\"\\\]\\s*period_ns = $number\\s*uncertainty_ns = \\\[$number, $number\\\]" \
          $text -> period hold setup]
      || ![regexp "name = \"\\*\"\\s*input_ns = \\\[$number, $number\\\]\\s*output_ns = \\\[$number, $number\\\]" \
          $text -> input_min input_max output_min output_max]} {
    stop "cannot read the func clock and the port budgets of $level in signoff/"
  }
  set budget {}
  foreach name {period hold setup input_min input_max output_min output_max} {
    dict set budget $name [expr {round([set $name] * 1000)}]
  }
  return $budget
}

# Write the budgets as constraints of the partition
proc write_budgets {level budget file} {
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle "# $level port budgets, mode func, from its sign-off configuration"
  puts $handle "# Written by flow/handoff/budgets.tcl. Budgets count from the mean clock arrival at the"
  puts $handle "# partition's registers, which at_mean_arrival in /opt/signoff/sdc.tcl gives.\n"
  puts $handle "create_clock -name clk -period [dict get $budget period] \[get_ports clk\]"
  puts $handle "set_clock_uncertainty -setup [dict get $budget setup] \[get_clocks clk\]"
  puts $handle "set_clock_uncertainty -hold [dict get $budget hold] \[get_clocks clk\]\n"
  puts $handle "# Hold scan shift off, as in mode func"
  puts $handle "set_case_analysis 0 \[get_ports scan_en\]\n"
  puts $handle "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
  puts $handle "set_load 4 \[all_outputs\]\n"
  puts $handle "source /opt/signoff/sdc.tcl"
  puts $handle "set outside \[at_mean_arrival clk\]"
  foreach side {min max} {
    puts $handle "set_input_delay {*}\$outside -$side [dict get $budget input_$side] \[all_inputs -no_clocks\]"
  }
  foreach side {min max} {
    puts $handle "set_output_delay {*}\$outside -$side [dict get $budget output_$side] \[all_outputs\]"
  }
  close $handle
}

# Find the mean late clock arrival at each partition's registers
set partitions {u_band0 fbr_band u_band1 fbr_band u_band2 fbr_band u_band3 fbr_band u_synth fbr_synth}
set clock_arrivals {}
foreach pin [all_registers -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $partitions $instance]} {
    dict lappend clock_arrivals $instance [get_property $pin arrival_max_rise]
  }
}

# Measure the time the top takes on each side of every partition port
# OpenSTA gives no arrival at a hierarchical pin, so the leaf pins on the
# port's net inside the partition stand in for it: the latest load of an
# input, and the driver of an output. The short wire inside the partition
# is therefore counted against the top.
set worst {}
set unmeasured {}
dict for {instance level} $partitions {
  set budget [budgets $level]
  set arrivals [dict get $clock_arrivals $instance]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|scan_en|scan_in|scan_out)} $port]} continue
    set direction [get_property $pin direction]
    set net [get_nets -quiet $instance/$port]
    set leaves {}
    if {[llength $net]} {
      set leaves [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == $direction"]
    }
    set times {}
    foreach leaf $leaves {
      set arrival [tcl::mathfunc::max [get_property $leaf arrival_max_rise] [get_property $leaf arrival_max_fall]]
      if {abs($arrival) > 1e20} continue
      if {$direction eq "input"} {
        lappend times [expr {$arrival - $mean}]
      } else {
        set slack [get_property $leaf slack_max]
        if {abs($slack) > 1e20} continue
        lappend times [expr {$mean + [dict get $budget period] - [dict get $budget setup] - $arrival - $slack}]
      }
    }
    if {![llength $times]} {
      lappend unmeasured "$instance/$port"
      continue
    }
    set used [tcl::mathfunc::max {*}$times]
    set group [regsub {\[\d+\]$} $port {}]
    set key [list $level $direction $group]
    if {![dict exists $worst $key] || $used > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $used [get_full_name $pin]]
    }
  }
  puts [format "budgets: %s (%s) registers clocked at %.1f ps on average" $instance $level $mean]
}

# Report the worst port of each group against its budget
set handle [open $report_dir/budgets.rpt w]
puts $handle "# Time the top takes outside each partition port, mode func, SS, worst over every copy, in ps"
puts $handle [format "%-10s %-7s %-16s %8s %8s %8s  %s" level side ports used budget margin "worst pin"]
set failures 0
dict for {key entry} [lsort -stride 2 -index 0 $worst] {
  lassign $key level direction group
  lassign $entry used pin
  set budget [dict get [budgets $level] [expr {$direction eq "input" ? "input_max" : "output_max"}]]
  set margin [expr {$budget - $used}]
  incr failures [expr {$margin < 0}]
  puts $handle [format "%-10s %-7s %-16s %8.1f %8d %8.1f  %s" $level $direction $group $used $budget $margin $pin]
}
puts $handle "# [llength $unmeasured] pins without a timed path: [lrange $unmeasured 0 9]"
close $handle
puts [exec cat $report_dir/budgets.rpt]

foreach level {fbr_band fbr_synth} {
  write_budgets $level [budgets $level] $handoff_dir/$level/$level.budgets.sdc
  puts "budgets: wrote $handoff_dir/$level/$level.budgets.sdc"
}
puts "budgets: $failures port groups over their budget, [llength $unmeasured] pins without a timed path"
