# Recombiner top placement

set build_dir build/fbr_top
set report_dir $build_dir/reports
file mkdir $report_dir
set corner slow
source flow/fbr_top/kit.tcl
read_liberty $build_dir/views/fbr_band_slow.lib
read_liberty $build_dir/views/fbr_synth_slow.lib
read_db $build_dir/power.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read mode func
read_sdc flow/constraints/fbr_top.func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7

# Swap in scan flops and drop the synthesis buffers
source flow/fbr_top/scan_swap.tcl
remove_buffers

# Place globally
global_placement -timing_driven -density 0.6

# Stitch the chains by location
source flow/fbr_top/scan_stitch.tcl

# Add the spare clusters
source flow/spares.tcl
puts [join [insert_spares $block fbr_top [[$block findBTerm clk] getNet]] \n]

# Free scan_en for the repair, so that its net is buffered and the shift
# paths are timed with the functional ones. Its own paths are static in
# either mode and stay untimed. Global placement keeps it held at 0,
# because its virtual repair stopped (RSZ-2008) with scan_en free.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports

# Drive far partition inputs from a buffer beside the pin
# A partition's views are written with a sharp edge at every input. Band 3's
# input hold buffer on coef_set[0] (HB4xp67) took 114 ps so, and 420 ps in
# flat timing behind 114 ps of slew from the top's 350 um of wire, which the
# views cannot show. An input whose driver stands more than 30 um from the
# pin gets a buffer of its own beside the pin, which the repairs keep.
set far_pins {}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {abs([$pin_box xCenter] - [$driver_box xCenter]) + abs([$pin_box yCenter] - [$driver_box yCenter])}]
    if {$distance > 30 * $dbu} {
      lappend far_pins [list [$partition getName]/[[$iterm getMTerm] getName] [$pin_box xCenter] [$pin_box yCenter]]
    }
  }
}
set pin_nets {}
foreach entry $far_pins {
  lassign $entry name x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name partition_input -net_name partition_input_net
  lappend pin_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
}

# Hold the short nets, so that no repair removes the buffers or loads them
foreach net $pin_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $pin_nets] partition inputs driven from a buffer beside the pin"

estimate_parasitics -placement
repair_design

# Legalize. Repair buffers on wires that cross a partition land far from
# any row, so long moves are allowed.
detailed_placement -max_displacement {1000 400}
optimize_mirroring
puts "place: locked [lock_spares $block] spares and ties"

# Repair setup on the port paths. ack_ready and the configuration inputs
# fan out to the acknowledge queue and the decoder inside their 400 ps.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# Connect the supplies of the cells added since the floorplan
global_connect
write_db $build_dir/place.odb

# Count the top's own cells and area, partitions aside
set cells 0
set flops 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[$master isSequential]} {
    incr cells
    incr flops
  } else {
    incr cells
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set area_report [open $report_dir/place_area.rpt w]
puts $area_report [format "cells         %d (%d sequential)" $cells $flops]
puts $area_report [format "taps          %d" $taps]
puts $area_report [format "cell area     %.1f um2 (taps included)" $cell_area]
puts $area_report [format "row area      %.1f um2 (partitions, halos and channels between bands removed)" $row_area]
puts $area_report [format "utilization   %.1f%%" [expr {100 * $cell_area / $row_area}]]
close $area_report
puts [exec cat $report_dir/place_area.rpt]

# Report timing at SS in mode func with ideal clocks
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $report_dir/place_setup.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_wns
report_tns
report_check_types -max_slew -violators
report_check_types -max_capacitance -violators
