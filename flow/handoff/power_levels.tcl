# Standard-cell power of each level under one activity

source tests/idle_power.tcl

# Sum the power of the cells under each partition and of the top's own
# The memories stay out, as in the idle ratio, since their power is an
# assumed figure.
set scene [sta::cmd_scene]
set sums {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[string match fake* [get_property $cell ref_name]]} continue
  set group [lindex [split [get_full_name $cell] /] 0]
  if {$group ni {u_band0 u_band1 u_band2 u_band3 u_synth}} {
    set group top
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  foreach {name value} [list internal $internal switching $switching leakage $leakage total $total] {
    dict set sums $group $name [expr {[dict exists $sums $group $name] ? [dict get $sums $group $name] + $value : $value}]
  }
}

file mkdir [file dirname $::env(POWER_REPORT)]
set handle [open $::env(POWER_REPORT) w]
puts $handle "# standard-cell power at TT in mW, activity $activity, memories left out"
puts $handle [format "%-8s %10s %10s %10s %10s" group internal switching leakage total]
set groups {top u_band0 u_band1 u_band2 u_band3 u_synth}
foreach name {internal switching leakage total} {
  dict set sums all $name [tcl::mathop::+ {*}[lmap group $groups {dict get $sums $group $name}]]
}
foreach group [concat $groups all] {
  puts $handle [format "%-8s %10.4f %10.4f %10.4f %10.4f" $group {*}[lmap name {internal switching leakage total} {
    expr {[dict get $sums $group $name] * 1e3}
  }]]
}
close $handle
puts [exec cat $::env(POWER_REPORT)]
