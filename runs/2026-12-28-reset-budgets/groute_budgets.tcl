# Top's share of each partition port on the global routes of run 2026-12-28-reset-budgets (estimate)
# Run in the run's clone from build/fbr_top/groute.odb: BAND_VIEW_DIR=build/fbr_top/views SYNTH_VIEW_DIR=build/fbr_top/views openroad -threads 2 -exit -no_init THIS_FILE
# It writes, per partition pin, the time taken outside (input: arrival at the pin less the
# mean register clock arrival, taken as the clock pin's arrival plus the view latency's mean;
# output: as flow/handoff/budgets.tcl, with the partition pin as the driver). 311.1 and 419.5 ps
# are the mean latencies of the views' .latency files at SS in this run.
set build_dir build/fbr_top
set view_dirs [dict create fbr_band $::env(BAND_VIEW_DIR) fbr_synth $::env(SYNTH_VIEW_DIR)]
source flow/fbr_top/corners.tcl
read_db $build_dir/groute.odb
read_flavour_lefs
read_sdc flow/constraints/fbr_top.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M6 -resistance [expr {1.18 * 1.18619E-02}] -capacitance [expr {1.3 * 1.76146E-01}]
set_layer_rc -layer M7 -resistance [expr {1.17 * 1.25311E-02}] -capacitance [expr {1.3 * 1.47030E-01}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/constraints/fbr_top.func.sdc
set_propagated_clock [all_clocks]
set means {fbr_band 311.1 fbr_synth 419.5}
set out [open /var/cache/exp/gr_budget.txt w]
foreach inst {u_band0 u_band1 u_band2 u_band3 u_synth} {
  set level [get_property [get_cells $inst] ref_name]
  set mean [expr {[dict get $means $level] + [get_property [get_pins $inst/clk] arrival_max_rise]}]
  puts $out "# $inst clock pin [get_property [get_pins $inst/clk] arrival_max_rise] mean $mean"
  foreach pin [get_pins $inst/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|scan_en|scan_in|scan_out)} $port]} continue
    set dir [get_property $pin direction]
    set a [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {abs($a) > 1e20} continue
    if {$dir eq "input"} {
      set used [expr {$a - $mean}]
    } else {
      set s [get_property $pin slack_max]
      if {abs($s) > 1e20} continue
      set used [expr {$mean + 888 - 25 - $a - $s}]
    }
    puts $out "$level $dir [regsub {\[\d+\]$} $port {}] [format %.1f $used] $inst/$port"
  }
}
close $out
