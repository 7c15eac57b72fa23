# Recombiner top routing

set build_dir build/fbr_top
set report_dir $build_dir/reports
file mkdir $report_dir
set view_dirs [dict create fbr_band $::env(BAND_VIEW_DIR) fbr_synth $::env(SYNTH_VIEW_DIR)]
source flow/fbr_top/corners.tcl

# Read the tree database and mode func on the built tree
read_db $build_dir/cts.odb
read_flavour_lefs
set ::clock_tree_built 1
read_sdc flow/constraints/fbr_top.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Raise the estimate of M6 and M7 to their extracted values
# Nets that cross the bands run on M6 and M7. On the routed top of the run
# at 35f481e those wires extracted at a median 1.15 to 1.2 times the
# platform's values per micron and an upper quartile of 1.26 to 1.32, and a
# decoder path at +52 ps on the global routes routed at -45 ps. The repairs
# below take the upper quartile.
set_layer_rc -layer M6 -resistance [expr {1.18 * 1.18619E-02}] -capacitance [expr {1.3 * 1.76146E-01}]
set_layer_rc -layer M7 -resistance [expr {1.17 * 1.25311E-02}] -capacitance [expr {1.3 * 1.47030E-01}]
set block [ord::get_db_block]

# Keep the cells that the tree stage bars
# Without this, hold repair took HB4xp67 delay cells, which took 100 to 120
# ps each at SS and left a synthesis output 22 ps short of setup.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_R}

# Route globally on M2 to M7 and stop on overflow. M8 and M9 carry the
# supply mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
if {[catch {global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt} message]} {
  puts "ERROR: global route overflowed, see $report_dir/route_congestion.rpt: $message"
  exit 1
}

# Repair slew and capacitance, then setup and hold, on the global routes,
# and route again only the nets that the legalizer moves
# As in the partitions, the repairs run ahead of the incremental window,
# and the slew margin covers the extracted wires. scan_en is freed as in
# the tree stage, so that its net is repaired and the shift paths get hold
# repair. Long nets along the south strip came out of extraction with 35%
# more slew than on the global routes, so the margin is 40%.
estimate_parasitics -global_routing

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 25
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

# Repair once more after legalization
# Legalizing the repairs moved cells up to 38 um and took setup from 0 to
# -43.7 ps on the global routes. Routed hold at FF came out 13 ps under its
# global-route figure, so the hold margin is 25 ps. Both rounds repair
# setup to 15 ps, for the nets that extract above the upper quartile.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 25 -setup_margin 5
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
write_guides $build_dir/route.guide
write_db $build_dir/groute.odb

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/groute_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair antennas
# The technology LEF has no antenna rules, so this is expected to find none.
repair_antennas
check_antennas -report_file $report_dir/route_antennas.rpt

# Route in detail
# At six threads the router reached 15 violations in its sixth pass, kept
# them in the seventh and was still at 15 after 43 minutes of the eighth,
# so it stops after seven passes and the nets of what is left are routed
# again below.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 7 \
  -verbose 1
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]
}
puts "Detailed route left $markers violations"

# Route the nets of any violation again from their guides
# The router left a short between a configuration net and the synthesis
# partition's obstruction beside its pin on M6, and the strip under the
# bands kept violations between neighbouring signal nets, so the wires of
# the nets in the report are removed and routed once more, up to three
# times.
for {set round 1} {$markers && $round <= 3} {incr round} {
  set nets [lsort -unique [regexp -all -inline {net:\S+} [exec cat $report_dir/route_drc.rpt]]]
  foreach entry $nets {
    set name [string range $entry 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "route: removed the wires of $name"
    }
  }
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 7 \
    -verbose 1
  set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]
  puts "Detailed route left $markers violations after routing those nets again, round $round"
}
write_db $build_dir/route_unfilled.odb

# Fill every row
# Fillers only, no decaps, because a decap placed after routing can break
# spacing to the M1 wires around it. Each Vt needs its own fillers, since
# the filler placer matches the implant of its neighbours.
set fillers [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
check_placement -verbose
global_connect

# Write the routed database ahead of extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog -remove_cells $fillers $build_dir/route.v

# Extract and report routed timing, setup at SS and hold at FF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/route_hold.rpt
report_clock_skew -setup > $report_dir/route_skew.rpt
report_clock_skew -hold >> $report_dir/route_skew.rpt
puts [exec cat $report_dir/route_skew.rpt]
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area

if {$markers} {
  puts "ERROR: detailed route left $markers violations, see $report_dir/route_drc.rpt"
  exit 1
}
puts "route: written to $build_dir/route.odb"
