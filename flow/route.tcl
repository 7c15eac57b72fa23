# Routing and fill

source [file dirname [file normalize [info script]]]/stage.tcl

# Read the SS and FF libraries, standard cells first for their ps and fF units
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[012\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach master [lsort -unique [lmap entry $macros {lindex $entry 0}]] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# Read the tree database and the func constraints on the built tree
read_db $results_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Bar the cells that the earlier stages bar
# This session reads the libraries afresh, and without the list hold repair
# took HB4xp67 delay cells (572 in the band partition of release 1.0). One
# behind the band's coef_set input took 420 ps at SS and broke setup in
# flat timing, where the partition's budget had hidden it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Route globally and stop on overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
if {[catch {global_route -verbose -congestion_report_file $reports_dir/6_congestion.rpt} message]} {
  puts "ERROR: global route overflowed, see $reports_dir/6_congestion.rpt: $message"
  exit 1
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair slew and capacitance, then setup and hold, on the global routes,
# and route again only the nets that the legalizer moves
# Repairs inside the incremental window overflowed the router's edge count
# in the synthesis partition (GRT-0229, usage 65535), so they run ahead of
# it. The slew margin covers extracted wires, which put 26 pins of the band
# partition up to 18 ps over the 320-ps limit without it. The hold margin
# covers extraction too, which took up to 11 ps off a 10-ps margin at FF.
repair_design -slew_margin 20 -cap_margin 20
if {![info exists repair_tns_percent]} {
  set repair_tns_percent 100
}
repair_timing -setup -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/6_congestion_repaired.rpt
write_guides $results_dir/6_route.guide
write_db $results_dir/6_1_global_route.odb

# Report the repaired timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair antennas
# The technology LEF has no antenna rules, so this is expected to find none.
repair_antennas
check_antennas -report_file $reports_dir/6_antennas.rpt

# Route in detail
detailed_route \
  -output_drc $reports_dir/6_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set markers 0
if {[file exists $reports_dir/6_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports_dir/6_route_drc.rpt]]
}
puts "Detailed route left $markers violations"

# Keep the routed database before fill, so that a failure there costs no new route
write_db $results_dir/6_route_unfilled.odb

# Fill every row
# Fillers only, no decaps, because a decap placed after routing can break
# spacing to the M1 wires around it. Each Vt needs its own fillers, since the
# filler placer matches the implant of its neighbours.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Write the routed database ahead of extraction, which drops the router's patches
write_db $results_dir/6_route.odb
write_def $results_dir/6_route.def
write_verilog -remove_cells {FILLER*} $results_dir/6_route.v

# Report routed timing on extracted parasitics at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_route.spef
read_spef -corner slow $results_dir/6_route.spef
read_spef -corner fast $results_dir/6_route.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/6_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/6_route_hold.rpt
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
