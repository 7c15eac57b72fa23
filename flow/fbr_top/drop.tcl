# Recombiner top static drop

set build_dir build/fbr_top
set report_dir $build_dir/reports
file mkdir $report_dir
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/place.odb"}]
set corner typical
set flavours {R L}
source flow/fbr_top/kit.tcl
read_liberty $build_dir/views/fbr_band_typical.lib
read_liberty $build_dir/views/fbr_synth_typical.lib
read_db $database
read_sdc flow/constraints/fbr_top.func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give every layer and cut the platform's resistance
# setRC.tcl gives kilo-ohms per um at each layer's minimum width. M8, M9
# and V9 have none there, and take the values of M7 and V8.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
    set width [ord::dbu_to_microns [[$tech findLayer $name] getWidth]]
    set ohms($name) [expr {$value * 1000 * $width}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
    set ohms($name) [expr {$value * 1000}]
  }
}
close $rc_file
set ohms(M8) $ohms(M7)
set ohms(M9) $ohms(M7)
set ohms(V9) $ohms(V8)
foreach name [lsort [array names ohms]] {
  [$tech findLayer $name] setResistance $ohms($name)
}
puts "drop: ohms a square or a cut: [join [lmap name [lsort [array names ohms]] {format %s=%.3f $name $ohms($name)}]]"

# Draw each partition's power from its own sign-off run. The top's own
# cells take the power of the default activity.
foreach level {fbr_band fbr_synth} {
  set report build/signoff/$level/report.json
  if {![file exists $report]} {
    error "drop: $report is missing, so the power of $level is unknown"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> power_mw]} {
    error "drop: $report gives no power_mw"
  }
  foreach cell [get_cells -filter "ref_name == $level" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$power_mw * 1e-3}]
  }
  puts "drop: $level draws [format %.2f $power_mw] mW a copy"
}

# Read the bump sources of each net from bumps.toml
set handle [open flow/fbr_top/bumps.toml]
set net_name ""
foreach line [split [read $handle] \n] {
  if {[regexp {^sources\.(\S+) = } $line -> net_name]} {
    set sources($net_name) {}
  } elseif {$net_name ne "" && [regexp {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    lappend sources($net_name) [list $layer $x $y]
  }
}
close $handle

# Feed each net at its sources alone, as square pads of 1.6 um on M9, and
# analyze it at the typical supply
set half [expr {round(0.8 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    odb::dbBTerm_destroy $port
  }
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
  $port setSigType [$net getSigType]
  set pin [odb::dbBPin_create $port]
  foreach source $sources($net_name) {
    lassign $source layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "drop: $net_name fed at [llength $sources($net_name)] points"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $report_dir/drop_$net_name.csv \
    -error_file $report_dir/drop_$net_name.rpt
}
