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

# Read the func clock and the port budgets that sign-off holds each partition to
# The port entries are kept in order: "*" first, then the named groups, each of
# which can only tighten it.
proc budgets {level} {
  set text ""
  foreach file [list signoff/$level.limits.toml signoff/$level.toml] {
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
  }
  set number {([0-9.]+)}
  if {![regexp "modes = \\\[\"func\"\\\]\\s*period_ns = $number\\s*uncertainty_ns = \\\[$number, $number\\\]" \
          $text -> period hold setup]} {
    stop "cannot read the func clock of $level in signoff/"
  }
  set budget [dict create period [expr {round($period * 1000)}] hold [expr {round($hold * 1000)}] \
                setup [expr {round($setup * 1000)}] ports {}]
  set ports {}
  foreach block [lrange [split [regsub -all {\[\[timing\.port\]\]} $text "\x01"] "\x01"] 1 end] {
    set lines {}
    foreach line [split $block "\n"] {
      if {[string match {\[*} [string trim $line]]} break
      lappend lines $line
    }
    set block [join $lines "\n"]
    if {![regexp {name = "([^"]+)"} $block -> name]} {
      stop "a port entry of $level without a name"
    }
    if {[regexp {modes = \[([^\]]*)\]} $block -> modes] && [string first {"func"} $modes] < 0} {
      continue
    }
    set entry [dict create name $name]
    foreach side {input output} {
      if {[regexp "${side}_ns = \\\[$number, $number\\\]" $block -> low high]} {
        dict set entry ${side}_min [expr {round($low * 1000)}]
        dict set entry ${side}_max [expr {round($high * 1000)}]
      }
    }
    lappend ports $entry
  }
  if {![llength $ports] || [dict get [lindex $ports 0] name] ne "*"} {
    stop "the first func port entry of $level is not \"*\""
  }
  dict set budget ports $ports
  return $budget
}

# Give the budget of one port on one side: the tightest entry that matches
proc port_budget {budget port side bound} {
  set value ""
  foreach entry [dict get $budget ports] {
    if {![dict exists $entry ${side}_$bound] || ![string match [dict get $entry name] $port]} continue
    set candidate [dict get $entry ${side}_$bound]
    if {$value eq "" || ($bound eq "max" && $candidate > $value) || ($bound eq "min" && $candidate < $value)} {
      set value $candidate
    }
  }
  if {$value eq ""} {
    stop "no $side budget for $port"
  }
  return $value
}

# Write the budgets as constraints of the partition
# Later lines replace earlier ones on the same port, so the named groups follow "*".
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
  foreach entry [dict get $budget ports] {
    set name [dict get $entry name]
    foreach side {input output} command {set_input_delay set_output_delay} all {{all_inputs -no_clocks} all_outputs} {
      if {![dict exists $entry ${side}_max]} continue
      set ports [expr {$name eq "*" ? "\[$all\]" : "\[get_ports {$name}\]"}]
      foreach bound {min max} {
        puts $handle "$command {*}\$outside -$bound [dict get $entry ${side}_$bound] $ports"
      }
    }
  }
  close $handle
}

# Partition ports that the top times over two cycles (the write bus, which
# the decoder loads one edge ahead of cfg_valid; see the top's SDC)
set two_cycle_ports {cfg_sel cfg_addr cfg_data}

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
# A group on the two-cycle write bus has one period more.
set handle [open $report_dir/budgets.rpt w]
puts $handle "# Time the top takes outside each partition port, mode func, SS, worst over every copy, in ps"
puts $handle [format "%-10s %-7s %-16s %8s %8s %7s %8s  %s" level side ports used budget cycles margin "worst pin"]
set failures 0
dict for {key entry} [lsort -stride 2 -index 0 $worst] {
  lassign $key level direction group
  lassign $entry used pin
  set budget [port_budget [budgets $level] $group $direction max]
  set cycles [expr {$direction eq "input" && $group in $two_cycle_ports ? 2 : 1}]
  set allowed [expr {$budget + ($cycles - 1) * [dict get [budgets $level] period]}]
  set margin [expr {$allowed - $used}]
  incr failures [expr {$margin < 0}]
  puts $handle [format "%-10s %-7s %-16s %8.1f %8d %7d %8.1f  %s" $level $direction $group $used $budget $cycles $margin $pin]
}
puts $handle "# [llength $unmeasured] pins without a timed path: [lrange $unmeasured 0 9]"
close $handle
puts [exec cat $report_dir/budgets.rpt]

foreach level {fbr_band fbr_synth} {
  write_budgets $level [budgets $level] $handoff_dir/$level/$level.budgets.sdc
  puts "budgets: wrote $handoff_dir/$level/$level.budgets.sdc"
}
puts "budgets: $failures port groups over their budget, [llength $unmeasured] pins without a timed path"
if {$failures} {
  stop "$failures port groups over their budget"
}
