# Partition stand-in

set level $::env(LEVEL)
set out_dir build/fbr_top/standin
file mkdir $out_dir
set corner slow
source flow/fbr_top/kit.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Take outline, pins and grid from the partition's own plan
source flow/$level/plan.tcl

# Write a netlist with the ports of the fixed port list and no logic
set source [open rtl/[string map {fbr_ ""} $level]/$level.sv]
set text [read $source]
close $source
set names {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output)\s+logic\s*(\[[0-9]+:[0-9]+\])?\s*(\w+)} $text] {
  lappend names $name
  lappend declarations "  $direction $range $name;"
}
set netlist [open $out_dir/$level.ports.v w]
puts $netlist "module $level ([join $names {, }]);"
puts $netlist [join $declarations "\n"]
puts $netlist "endmodule"
close $netlist
read_verilog $out_dir/$level.ports.v
link_design $level

# Register every port bit with a scan flop
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set input_flops {}
set output_flops {}
set index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|scan_en|scan_in.*|scan_out.*)$} $name]} continue
  set flop [odb::dbInst_create $block $flop_master standin_reg_$index]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$flop findITerm D] connect [$bterm getNet]
    [$flop findITerm QN] connect [odb::dbNet_create $block standin_q_$index]
    lappend input_flops $flop
  } else {
    [$flop findITerm QN] connect [$bterm getNet]
    lappend output_flops $flop
  }
  incr index
}

# Feed each output flop from an input flop
set count [llength $input_flops]
foreach flop $output_flops position [lsearch -all $output_flops *] {
  set source_flop [lindex $input_flops [expr {$position % $count}]]
  [$flop findITerm D] connect [[$source_flop findITerm QN] getNet]
}

# Stitch one chain for each scan input, ending on an input flop
set chain_count [llength [get_ports scan_in*]]
set order [concat $output_flops $input_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set position $chain} {$position < [llength $order]} {incr position $chain_count} {
    set flop [lindex $order $position]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  odb::dbNet_destroy $old_net
}

# Make the outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# Place the pins on their planned edges
foreach group $pin_groups {
  lassign $group edge span ports
  set_io_pin_constraint -region $edge:[join $span -] -pin_names $ports
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the grid with supply pins on the top strap layer
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {"M6" in $strap_layers} {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_connect -grid core -layers {M5 M6}
}
pdngen

# Place the flops
source $platform_dir/setRC.tcl
global_placement -density 0.5
detailed_placement
check_placement

write_db $out_dir/$level.odb
puts "stand-in $level: [llength [$block getInsts]] instances, written to $out_dir/$level.odb"
