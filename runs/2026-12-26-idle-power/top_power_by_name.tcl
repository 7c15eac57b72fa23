# Idle power of the top's own cells, summed by instance name with digits
# folded to N, on the files of one run (read by runs/2026-12-26-idle-power.rst)
# Run from the repository with the environment of flow/handoff/handoff.mk's
# power reports (POWER_ACTIVITY, POWER_SCOPE, POWER_SPEF, POWER_SDC and the
# three netlists and SPEF files): sta -no_init -threads 2 -exit THIS_FILE
source tests/idle_power.tcl
set scene [sta::cmd_scene]
set sums {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  set full [get_full_name $cell]
  set group [lindex [split $full /] 0]
  if {$group in {u_band0 u_band1 u_band2 u_band3 u_synth}} continue
  set ref [get_property $cell ref_name]
  if {[string match fake* $ref]} continue
  lassign [sta::instance_power $cell $scene] i s l t
  set key [regsub -all {[0-9]+} [lindex [split $full /] end] N]
  if {[string match spare_* $full]} {set key spare}
  set key [string range $key 0 40]
  dict incr cnt $key
  dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $t : $t}]
}
foreach key [dict keys $sums] {
  puts [format "KEY %-42s %6d %8.4f" $key [dict get $cnt $key] [expr {[dict get $sums $key]*1e3}]]
}
exit
