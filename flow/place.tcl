# Placement, scan stitching and placed timing

source [file dirname [file normalize [info script]]]/stage.tcl

# Read the SS libraries, standard cells first for their ps and fF units
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach master [lsort -unique [lmap entry $macros {lindex $entry 0}]] {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Read the scan netlist and the func constraints
read_db $results_dir/3_scan.odb
read_sdc $flow_dir/constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop synthesis buffers ahead of timing-driven placement
remove_buffers

# Place globally
global_placement -timing_driven -density $place_density

# Stitch the chains by location
# Flops are split into one vertical stripe per chain, west to east. Each chain
# runs north through the west half of its stripe and back south through the
# east half, in rows of 8 cell heights, so it starts and ends at the south edge.
proc serpentine {flops band north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$north ? $y / $band : -($y / $band)}]
    lappend keyed [list $inst $x $y $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]

# Take each chain's first flop next to its scan input
# At the top a lockup latch drives each synthesis chain's input on the
# falling edge, so the path from the pin to the first flop has half a cycle,
# and the falling edge reaches the latch about 12% later than the rising
# one at SS. A stripe 190 um from the pins put 166 ps of wire on that path,
# and flat setup missed by 4.4 ps. The hop from this flop on to its stripe
# has a whole cycle.
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set nearest -1
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$nearest < 0 || $distance < $shortest} {
      set nearest $index
      set shortest $distance
    }
    incr index
  }
  lappend heads [lindex $flops $nearest]
  set flops [lreplace $flops $nearest $nearest]
}
set band [expr {round(8 * 0.27 * $dbu)}]
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-12s %-12s %6s %10s" chain input output flops wire_um]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $scan_chains}]
  set last [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [list [lindex $heads $chain]] \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set previous_x [[$scan_in getBBox] xCenter]
  set previous_y [[$scan_in getBBox] yCenter]
  set wire 0
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
  }
  $scan_out disconnect
  $scan_out connect $net
  set wire [expr {$wire + abs([[$scan_out getBBox] xCenter] - $previous_x) \
    + abs([[$scan_out getBBox] yCenter] - $previous_y)}]
  puts $report [format "%-6d %-12s %-12s %6d %10.1f" $chain [$scan_in getName] \
    [$scan_out getName] [llength $order] [expr {double($wire) / $dbu}]]
}
close $report
puts "Stitched [llength $flops] scan flops into $scan_chains chains"

# Remove tie cells and buffers that the scan outputs left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    puts "Removed [$inst getName], which no longer drives anything"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set removed 1
  }
}

# Add the spare clusters
source $flow_dir/spares.tcl
puts [join [insert_spares $block $level [[$block findBTerm clk] getNet]] \n]

# Buffer ports and repair slew and capacitance
# scan_en is held at 0 in mode func, which would leave its port unbuffered
# and its net of over 3,000 pins unrepaired, so it is freed here. Its paths
# are static in either mode, so they stay untimed in this session.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, then lock the spares
detailed_placement
optimize_mirroring
puts "Locked [lock_spares $block] spares and ties"

# Repair setup by sizing and buffering. Vt swaps are left to the repairs
# after the clock tree, which see the real clock, because the SLVT share is
# limited to 25% of the cells.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap
detailed_placement
check_placement -verbose

# Connect the supplies of the cells added since the floorplan
global_connect

# Report placed timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/4_place_setup.rpt
report_checks -path_delay max -group_path_count 5000 -format end \
  > $reports_dir/4_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_worst_slack -max
report_tns
report_wns
report_design_area
write_db $results_dir/4_place.odb
