# Partition floorplan

source [file dirname [file normalize [info script]]]/stage.tcl
read_db $results_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the synthesized cells
set cells 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories [list [$inst getName] [$master getName] $inst]
    set memory_area [expr {$memory_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  incr cells
  if {[string match ICG* [$master getName]]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $reports_dir/synth_cells.rpt w]
foreach {label value} [list cells $cells flops $flops "clock gates" $gates \
    "SLVT cells" [format "%d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]] \
    "cell area" [format "%.1f um2" $cell_area] "memory area" [format "%.1f um2" $memory_area] \
    utilization [format "%.1f%%" [expr {100 * ($cell_area + $memory_area) / \
      (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]] {
  puts $report [format "%-12s %s" $label $value]
}
close $report
puts [exec cat $reports_dir/synth_cells.rpt]

# Flag an SLVT share above the 25% leakage limit
if {$slvt > 0.25 * $cells} {
  puts "WARNING: SLVT cells are [format %.1f%% [expr {100.0 * $slvt / $cells}]] of the netlist, above the 25% limit"
}

# Die, core and rows
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place memories flush with the side edges
# West memories are mirrored (MY) so that their pins, which sit on the
# macro's left edge, face the logic.
set memories [lsort -index 0 $memories]
foreach entry $macros {
  lassign $entry master edge bottom orient
  set index [lsearch -index 1 $memories $master]
  if {$index < 0} {
    error "no $master left in the netlist for the plan entry on the $edge edge"
  }
  set inst [lindex $memories $index 2]
  set memories [lreplace $memories $index $index]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set left [expr {$edge eq "west" ? $core_margin : $core_right - $width}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] ($master) on the $edge edge at ($left, $bottom) $orient"
}
if {[llength $memories]} {
  error "memories left without a plan entry: [lmap entry $memories {lindex $entry 0}]"
}

# Insert tap cells and cut rows around the memories
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins on their planned edges
foreach group $pin_groups {
  lassign $group edge span ports
  set_io_pin_constraint -region $edge:[join $span -] -pin_names $ports
}

# Keep the side pins off the rows of the M6 supply straps
# M6 may not bend, so a pin in a strap's row could leave the edge only
# through M5 jogs in front of the west memories.
set exclusions {}
if {"M6" in $strap_layers} {
  set half_pitch [expr {$m6_strap_pitch / 2}]
  set keep_out [expr {$m6_strap_width / 2 + 0.1}]
  for {set centre [expr {$core_margin + $m6_strap_offset}]} {$centre < $core_top} \
      {set centre [expr {$centre + $half_pitch}]} {
    set span [format %.3f-%.3f [expr {$centre - $keep_out}] [expr {$centre + $keep_out}]]
    lappend exclusions -exclude left:$span -exclude right:$span
  }
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] {*}$exclusions

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {"M6" in $strap_layers} {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_connect -grid core -layers {M5 M6}
}

# Join memory supply pins (M4) to the M5 straps above them
set memory_masters [lsort -unique [lmap entry $macros {lindex $entry 0}]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Lay denser M5 straps over the memories where the plan asks for them
# These straps take the place of the core's over each memory and its halo.
# The memories draw most of a partition's current through their M4 pins,
# and each of those pins meets only two core straps on a register file.
if {[info exists memory_strap_pitch]} {
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch \
    -offset $memory_strap_offset
  add_pdn_connect -grid memories -layers {M5 M6}
}
pdngen

# Report and write the floorplan
report_design_area
write_db $results_dir/2_floorplan.odb
