# Flat timing of the assembled recombiner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode [setting MODE func]
set corner [setting CORNER slow]
set parasitics [setting PARASITICS spef]
set estimate_dir [setting ESTIMATE_DIR $project_dir/build/static_checks/estimate]
set out_dir [setting OUT_DIR $project_dir/build/static_checks/flat_timing/$mode/$corner]
file mkdir $out_dir
if {$corner ni {slow typical fast}} {
  stop "CORNER must be slow, typical or fast, not $corner"
}
if {$parasitics ni {spef estimate}} {
  stop "PARASITICS must be spef or estimate, not $parasitics"
}

# Find the netlists and parasitics of each level
# An estimate times the placed databases, whose netlists and estimated wires
# are written by flat_timing.sh --estimate.
set files {}
foreach {key level} {TOP fbr_top BAND fbr_band SYNTH fbr_synth} {
  if {$parasitics eq "estimate"} {
    set netlist $estimate_dir/$level.v
    set spef $estimate_dir/$level.spef
  } else {
    set netlist $project_dir/build/$level/final/final.v
    set spef $project_dir/build/$level/final/final.spef
  }
  dict set files $level netlist [setting ${key}_NETLIST $netlist]
  dict set files $level spef [setting ${key}_SPEF $spef]
}
set sdc [setting SDC $project_dir/flow/constraints/fbr_top.$mode.sdc]
set inputs [list $sdc]
dict for {level paths} $files {
  lappend inputs {*}[dict values $paths]
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set label [expr {$parasitics eq "estimate" ? "ESTIMATE, placed wires" : "extracted wires"}]
puts "flat: mode $mode, corner $corner, $label"

# Read the cell and memory views of the corner, standard cells first for their ps and fF units
suppress_msg 1212
set tag [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries {*}[lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[012\]*.lib*]]
}
if {[llength $libraries] != 15} {
  stop "found [llength $libraries] $tag cell libraries, expected 15"
}
set memories {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
foreach lib $libraries {
  read_liberty $lib
}
foreach memory $memories {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
puts "flat: read [llength $libraries] $tag cell libraries and [llength $memories] memories"

# Link the three levels
foreach level {fbr_band fbr_synth fbr_top} {
  read_verilog [dict get $files $level netlist]
}
if {![link_design fbr_top]} {
  stop "link of fbr_top failed"
}
set partitions {u_band0 fbr_band u_band1 fbr_band u_band2 fbr_band u_band3 fbr_band u_synth fbr_synth}
dict for {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $level} {
    stop "$instance is not a linked $level"
  }
}
set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "flat: linked fbr_top with [dict size $partitions] partitions, $leaf_count leaf instances"

# Read the parasitics, the partitions' under their instances
read_spef [dict get $files fbr_top spef]
dict for {instance level} $partitions {
  read_spef -path $instance [dict get $files $level spef]
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set handle [open $out_dir/annotation.rpt w]
puts $handle $listing
close $handle

# Count unannotated drivers that have loads
# A driver with no load (an unused memory output) has no wire in the
# extraction and is left out of the verdict.
set loaded {}
set unannotated_list [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $listing] 1]
foreach line [split $unannotated_list \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    stop "cannot find the unannotated driver $name"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded $name
      break
    }
  }
  $edges finish
}
puts "flat: $unannotated unannotated and $partial partially annotated drivers,\
  [llength $loaded] unannotated with loads [lrange $loaded 0 4]"

# Read the constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc failed: $message"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/constraints.sdc
set handle [open $out_dir/constraints.sdc]
set written [read $handle]
close $handle

# Keep constants off the clock gates' enables
# OpenSTA disables an ICG's unconditional CLK to GCLK arc when ENA or SE is
# held at 1, and the gate keeps only its conditional arc, which passes the
# falling edge alone. Mode shift holds scan_en at 1 on its port, which
# reaches the SE pin of every clock gate, so no register behind a gate would
# get a rising edge and the partitions' chains would be untimed. The case
# analysis on a port is therefore moved to the cell pins that it reaches
# through buffers and inverters, each with the value the port gives it, and
# the clock gates' pins that it would hold at 1 are left free. The scan
# flops' SE pins keep the mode's selection, and a gate with a free SE passes
# the clock as it does with SE at 1, with the later of its two falling arcs
# for late paths and the earlier for early paths.
proc case_loads {pin} {
  set loads {}
  set queue [list [lindex [$pin vertices] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set load [$edge to]
      set cell [[[$load pin] instance] liberty_cell]
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        lappend loads [$load pin]
        continue
      }
      set cell_edges [$load out_edge_iterator]
      while {[$cell_edges has_next]} {
        set output [[$cell_edges next] to]
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend queue $output
        }
      }
      $cell_edges finish
    }
    $edges finish
  }
  return $loads
}
set case_ports {}
foreach line [split $written \n] {
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{?([^\]\}]+?)\}?\]$} $line -> value name]} {
    dict set case_ports $name $value
  }
}
set case_held {}
set case_freed {}
dict for {name value} $case_ports {
  foreach load [case_loads [[sta::top_instance] find_pin $name]] {
    set held [sta::pin_sim_logic_value $load]
    if {$held eq "1" && [string match ICG* [get_name [[$load instance] liberty_cell]]]} {
      lappend case_freed $load
    } elseif {$held in {0 1}} {
      dict lappend case_held $held $load
    }
  }
}
if {[llength $case_freed]} {
  dict for {name value} $case_ports {
    unset_case_analysis [get_ports $name]
  }
  dict for {value pins} $case_held {
    set_case_analysis $value $pins
  }
}
set handle [open $out_dir/case_analysis.rpt w]
puts $handle "# mode $mode: case analysis of the ports [dict keys $case_ports]"
if {[llength $case_freed]} {
  puts $handle "# moved to the cell pins they reach, clock gates' pins held at 1 left free"
} else {
  puts $handle "# left on the ports, since no clock gate's pin is held at 1"
}
set kinds {}
dict for {value pins} $case_held {
  foreach pin $pins {
    dict incr kinds "[regsub {_ASAP7_75t_\w+$} [get_name [[$pin instance] liberty_cell]] {}]/[get_name [$pin port]] held at $value"
  }
}
foreach pin $case_freed {
  dict incr kinds "[regsub {_ASAP7_75t_\w+$} [get_name [[$pin instance] liberty_cell]] {}]/[get_name [$pin port]] left free"
}
dict for {kind count} $kinds {
  puts $handle [format "%7d  %s" $count $kind]
}
puts $handle "\n# clock gates' pins left free"
foreach pin $case_freed {
  puts $handle [get_full_name $pin]
}
close $handle
puts "flat: case analysis on [dict keys $case_ports]:\
  [join [lmap {value pins} $case_held {format "%d pins held at %s" [llength $pins] $value}] {, }],\
  [llength $case_freed] clock-gate pins left free"

# Check the derates and uncertainty as read
# write_sdc folds equal cell and net derates into one line without a type.
set derates {}
foreach line [split $written \n] {
  if {![regexp {^set_timing_derate\s+([^\[]*?)\s*([0-9.]+)$} $line -> options value]} continue
  set side [expr {"-early" in $options ? "early" : "late"}]
  set kinds [lmap kind {cell_delay net_delay} {expr {"-$kind" in $options ? $kind : [continue]}}]
  foreach kind [expr {[llength $kinds] ? $kinds : {cell_delay net_delay}}] {
    dict set derates $side $kind $value
  }
}
set missing {}
foreach side {early late} value {0.95 1.05} {
  foreach kind {cell_delay net_delay} {
    if {![dict exists $derates $side $kind] || abs([dict get $derates $side $kind] - $value) > 1e-6} {
      lappend missing "$side $kind $value"
    }
  }
}
foreach {side value} {setup 25 hold 8} {
  if {![regexp -line "^set_clock_uncertainty -$side (\\S+) " $written -> found] || abs($found - $value) > 1e-6} {
    lappend missing "$side uncertainty $value ps"
  }
}

# Derate the memories by 10%
# They have a typical view only, and the partitions' own constraints derate
# them so. The top's constraints leave them at 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap memory $memories {format */%s $memory}]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap memory $memories {format */%s $memory}]]

if {[info exists load_only]} {
  return
}

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/hold.rpt
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Count the endpoints and bin their slack
set bins {-50 -25 0 25 50 100 200 400}
set endpoints [sta::endpoints]
set handle [open $out_dir/endpoints.rpt w]
puts $handle "# mode $mode, corner $corner, [llength $endpoints] endpoints, slack in ps"
foreach {check side} {setup max hold min} {
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  set timed 0
  set violating 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} continue
    incr timed
    incr violating [expr {$slack < 0}]
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  dict set endpoint_counts $check [list $timed $violating]
  puts $handle "\n$check: $timed endpoints timed, $violating with negative slack"
  for {set bin 0} {$bin <= [llength $bins]} {incr bin} {
    if {$bin == 0} {
      set label "below [lindex $bins 0]"
    } elseif {$bin == [llength $bins]} {
      set label "[lindex $bins end] and above"
    } else {
      set label "[lindex $bins [expr {$bin - 1}]] to [lindex $bins $bin]"
    }
    puts $handle [format "  %-14s %8d" $label [lindex $counts $bin]]
  }
}
close $handle
puts "flat: endpoint counts and slack histogram in $out_dir/endpoints.rpt"

# Find the clock gates that pass no rising edge
# A constant that disables an ICG's unconditional CLK to GCLK arc leaves it
# only its conditional arc, which passes the falling edge alone, so every
# register behind it loses its clock.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set blocked_gates {}
foreach gate $gates {
  set name [get_full_name $gate]
  set rising 0
  set edges [[lindex [[get_pins $name/CLK] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[get_full_name [$edge to_pin]] ne "$name/GCLK" || [$edge is_disabled_constant]
        || [$edge is_disabled_constraint]} continue
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq "rise"} {
        set rising 1
      }
    }
  }
  $edges finish
  if {!$rising} {
    lappend blocked_gates $name
  }
}

# Sort the untimed endpoints into classes
# An endpoint is untimed for setup or hold when it has no slack of that
# kind. The class follows from the cell and pin. Some classes are judged in
# a mode: in mode func every register's data input (flop and latch data,
# asynchronous set and clear, clock-gate enables, memory inputs), in mode
# shift every scan chain (scan flops' scan inputs, the lockup latches and
# the scan_out ports). A judged endpoint may stay untimed only under an
# exception below, which the mode's SDC must state. A pin held at a constant
# has nothing to time and is not judged.
set classes {
  scan_input     {shift}      "scan input of a scan flop"
  scan_out       {shift}      "scan_out port"
  latch_data     {func shift} "data input of a latch (the scan lockup latches)"
  flop_data      {func}       "data input of a flop"
  async          {func}       "asynchronous set or clear pin of a flop"
  gate_enable    {func}       "enable of a clock gate"
  memory_input   {func}       "input of a memory"
  scan_enable    {}           "scan enable of a scan flop"
  gate_test      {}           "test enable of a clock gate"
  memory_clock   {}           "memory clock pin with no check of its own (the regfiles' wclk)"
  output_port    {}           "functional output port"
  unloaded       {}           "output pin without loads (dummy clock-tree loads, unused outputs)"
  held_loads     {}           "output pin whose loads are all held constant (the scan_en buffers)"
  other          {}           "other"
}
set cell_pins {
  SDF* {D flop_data SI scan_input SE scan_enable}
  DFF* {D flop_data RESETN async SETN async}
  DLL* {D latch_data}
  DHL* {D latch_data}
  ICG* {ENA gate_enable SE gate_test}
}

# The exceptions: check, endpoint pattern and the SDC statement that leaves
# them untimed. The reason is the comment over that statement in the SDC.
set exceptions {
  hold {u_reset.u_sync.*/RESETN} {set_false_path -hold -from [get_ports rst_n]}
}
set handle [open $sdc]
set sdc_lines [split [read $handle] \n]
close $handle
set stated {}
foreach {check pattern statement} $exceptions {
  set index [lsearch -exact [lmap line $sdc_lines {string trim $line}] $statement]
  if {$index < 0} continue
  # Take the comment lines of the statement's paragraph
  set first $index
  while {$first > 0 && [string trim [lindex $sdc_lines [expr {$first - 1}]]] ne ""} {
    incr first -1
  }
  set comments [lmap line [lrange $sdc_lines $first $index] {
    expr {[regexp {^\s*#\s?(.*)$} $line -> text] ? $text : [continue]}
  }]
  if {[llength $comments] > 1 && [llength [lindex $comments 0]] < 5} {
    lset comments 0 "[lindex $comments 0]:"
  }
  set reason [join $comments " "]
  lappend stated [list $check $pattern $statement $reason]
}

proc pin_class {pin} {
  global cell_pins
  if {[$pin is_top_level_port]} {
    return [expr {[string match {scan_out*} [get_full_name $pin]] ? "scan_out" : "output_port"}]
  }
  set port [get_name [$pin port]]
  set cell [[$pin instance] liberty_cell]
  if {[sta::pin_direction $pin] ne "input"} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loads 0
    while {[$edges has_next]} {
      incr loads [expr {[[$edges next] role] eq "wire"}]
    }
    $edges finish
    return [expr {$loads ? "held_loads" : "unloaded"}]
  }
  if {[get_property $cell is_memory]} {
    return [expr {$port in {clk wclk rclk} ? "memory_clock" : "memory_input"}]
  }
  foreach {pattern pins} $cell_pins {
    if {[string match $pattern [get_name $cell]] && [dict exists $pins $port]} {
      return [dict get $pins $port]
    }
  }
  return other
}

# List the judged pins from the netlist, so that a pin that is no endpoint
# counts as untimed too
set judged_classes [lmap {class modes description} $classes {expr {$mode in $modes ? $class : [continue]}}]
set candidates {}
foreach pin $endpoints {
  dict set candidates [get_full_name $pin] $pin
}
foreach {pattern pins} $cell_pins {
  foreach {port class} $pins {
    if {$class ni $judged_classes} continue
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
      set pin [get_pins -quiet [get_full_name $cell]/$port]
      if {[llength $pin]} {
        dict set candidates [get_full_name $pin] $pin
      }
    }
  }
}
if {"memory_input" in $judged_classes} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
      if {[sta::pin_direction $pin] eq "input"} {
        dict set candidates [get_full_name $pin] $pin
      }
    }
  }
}
if {"scan_out" in $judged_classes} {
  foreach port [get_ports -quiet scan_out*] {
    set pin [[sta::top_instance] find_pin [get_full_name $port]]
    dict set candidates [get_full_name $port] $pin
  }
}

# Judge them
set untimed {}
set failing {}
set judged_count 0
dict for {name pin} $candidates {
  set class [pin_class $pin]
  set judged [expr {$class in $judged_classes}]
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  incr judged_count [expr {$judged && !$constant}]
  foreach {check side} {setup max hold min} {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && abs($slack) < 1e20} continue
    set verdict [expr {$judged ? "FAIL" : "-"}]
    set key $class
    if {$constant} {
      set verdict "-"
      set key "$class, held constant"
    } elseif {$judged} {
      foreach exception $stated {
        lassign $exception ex_check pattern statement
        if {$ex_check eq $check && [string match $pattern $name]} {
          set verdict "excepted"
          set key "$class, by '$statement'"
        }
      }
    }
    if {$verdict eq "FAIL"} {
      dict set failing $name 1
    }
    dict set untimed $key verdict $verdict
    dict set untimed $key class $class
    dict set untimed $key $check [expr {[dict exists $untimed $key $check] ? [dict get $untimed $key $check] + 1 : 1}]
    if {![dict exists $untimed $key names] || ([llength [dict get $untimed $key names]] < 3
        && $name ni [dict get $untimed $key names])} {
      dict set untimed $key names [concat [expr {[dict exists $untimed $key names] ? [dict get $untimed $key names] : {}}] [list $name]]
    }
  }
}
set failing [dict size $failing]

# Write the classes
set handle [open $out_dir/untimed.rpt w]
puts $handle "# mode $mode, corner $corner: endpoints with no setup or no hold slack, by class"
set descriptions {}
foreach {class modes description} $classes {
  dict set descriptions $class $description
}
puts $handle "# judged in mode $mode: [join [lmap class $judged_classes {dict get $descriptions $class}] {, }]"
puts $handle "# exceptions stated in [file tail $sdc]:"
foreach exception $stated {
  lassign $exception check pattern statement reason
  puts $handle "#   $check of $pattern: '$statement', because: $reason"
}
puts $handle [format "\n%-9s %7s %7s  %s" verdict setup hold class]
foreach key [lsort -command {apply {{a b} {
    upvar untimed untimed
    set order {FAIL excepted -}
    expr {[lsearch $order [dict get $untimed $a verdict]] - [lsearch $order [dict get $untimed $b verdict]]}
  }}} [lsort [dict keys $untimed]]] {
  set entry [dict get $untimed $key]
  set setup [expr {[dict exists $entry setup] ? [dict get $entry setup] : 0}]
  set hold [expr {[dict exists $entry hold] ? [dict get $entry hold] : 0}]
  set label [string map [list [dict get $entry class] [dict get $descriptions [dict get $entry class]]] $key]
  puts $handle [format "%-9s %7d %7d  %s" [dict get $entry verdict] $setup $hold $label]
  puts $handle "                           e.g. [join [dict get $entry names] {, }]"
}
close $handle
puts "flat: untimed endpoints by class in $out_dir/untimed.rpt"

# Trace the scan chains in mode shift
# Each chain runs from scan_in[c] through buffers and inverters to the next
# scan input, lockup latch or scan_out port. Its endpoints' worst setup and
# hold slack are the shift timing of that chain.
set chain_results {}
if {$mode eq "shift"} {
  proc chain_next {vertex} {
    set found {}
    set queue [list $vertex]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue vertex]
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        set load [[$edge to] pin]
        if {[$load is_top_level_port]} {
          if {[string match scan_out* [get_full_name $load]]} {
            lappend found $load
          }
          continue
        }
        set cell [[$load instance] liberty_cell]
        set port [get_name [$load port]]
        if {([string match SDF* [get_name $cell]] && $port eq "SI")
            || ([regexp {^D[HL]L} [get_name $cell]] && $port eq "D")} {
          lappend found $load
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
          set cell_edges [[$edge to] out_edge_iterator]
          while {[$cell_edges has_next]} {
            set output [[$cell_edges next] to]
            if {![dict exists $seen $output]} {
              dict set seen $output 1
              lappend queue $output
            }
          }
          $cell_edges finish
        }
      }
      $edges finish
    }
    return $found
  }
  set chained 0
  set on_chain {}
  set handle [open $out_dir/chains.rpt w]
  puts $handle "# mode $mode, corner $corner: scan chains from scan_in to scan_out, slack in ps over each chain's scan inputs, lockup latches and scan_out"
  puts $handle [format "%-6s %6s %6s %6s %7s %8s %9s  %s" chain top band synth lockups setup hold "worst hold at"]
  set crossings {}
  set chain_worst {setup 1e30 hold 1e30}
  set chain_problems {}
  foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
    regexp {\[(\d+)\]} $port -> index
    set counts {top 0 band 0 synth 0 lockups 0}
    set worst {setup 1e30 hold 1e30}
    set worst_pin ""
    set lockup ""
    set vertex [lindex [[[sta::top_instance] find_pin $port] vertices] 0]
    set end ""
    while 1 {
      set next [chain_next $vertex]
      if {[llength $next] != 1} {
        lappend chain_problems "chain $index branches or ends at [llength $next] loads after [get_full_name [$vertex pin]]"
        break
      }
      set pin [lindex $next 0]
      set name [get_full_name $pin]
      if {[dict exists $on_chain $name]} {
        lappend chain_problems "chain $index meets $name again"
        break
      }
      dict set on_chain $name $index
      set slacks {}
      foreach {check side} {setup max hold min} {
        set slack [get_property $pin slack_$side]
        lappend slacks [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
        if {$slack ne "" && $slack < [dict get $worst $check]} {
          dict set worst $check $slack
          if {$check eq "hold"} {
            set worst_pin $name
          }
        }
      }
      if {$lockup ne ""} {
        lappend crossings [list $index {*}$lockup $name {*}$slacks]
        set lockup ""
      }
      if {[$pin is_top_level_port]} {
        set end $name
        break
      }
      set inst [$pin instance]
      if {[get_name [$pin port]] eq "D"} {
        dict incr counts lockups
        set output Q
        set lockup [list $name {*}$slacks]
      } else {
        dict incr counts [expr {[string match u_band* $name] ? "band" : [string match u_synth/* $name] ? "synth" : "top"}]
        set output QN
      }
      incr chained
      set vertex [lindex [[get_pins [get_full_name $inst]/$output] vertices] 0]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend chain_problems "chain $index ends at [expr {$end eq "" ? "no port" : $end}]"
    }
    foreach check {setup hold} {
      if {[dict get $worst $check] < [dict get $chain_worst $check]} {
        dict set chain_worst $check [dict get $worst $check]
        dict set chain_worst ${check}_chain $index
      }
    }
    puts $handle [format "%-6s %6d %6d %6d %7d %8.1f %9.1f  %s" $index {*}[dict values $counts] \
      [dict get $worst setup] [dict get $worst hold] $worst_pin]
  }
  puts $handle "\n# lockup latches: setup and hold slack at the latch's D and at the scan input it drives"
  foreach crossing $crossings {
    lassign $crossing index latch latch_setup latch_hold next next_setup next_hold
    puts $handle [format "chain %s  %-32s %8s %7s  -> %-52s %8s %7s" $index $latch $latch_setup $latch_hold $next $next_setup $next_hold]
  }

  # Count the scan flops and latches, spare flops aside
  # Spare flops stay off the chains until a change in metal puts one to use.
  # Those that a change has wired (SPARES_USED, top-level names) belong on
  # the chains.
  set used {}
  if {[setting SPARES_USED ""] ne ""} {
    set channel [open [setting SPARES_USED ""]]
    set used [split [string trim [read $channel]] \n]
    close $channel
  }
  set scan_cells 0
  set spare_flops 0
  foreach pattern {SDF* DLL* DHL*} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
      if {[string match spare_* [get_name $cell]] && [get_full_name $cell] ni $used} {
        incr spare_flops
      } else {
        incr scan_cells
      }
    }
  }
  puts $handle "# $spare_flops spare flops are off the chains"
  if {$chained != $scan_cells} {
    lappend chain_problems "$chained of $scan_cells scan flops and latches on the chains, $spare_flops spare flops aside"
  }
  foreach problem $chain_problems {
    puts $handle "problem: $problem"
  }
  close $handle
  puts "flat: scan chains in $out_dir/chains.rpt"
  lappend chain_results [list [expr {![llength $chain_problems]}] chains \
    [expr {[llength $chain_problems] ? [join $chain_problems "; "]
      : [format "%d chains, %d scan flops and latches, %d spare flops aside; worst setup %.1f ps (chain %d), hold %.1f ps (chain %d)" \
           [llength [get_ports scan_in*]] $chained $spare_flops [dict get $chain_worst setup] [dict get $chain_worst setup_chain] \
           [dict get $chain_worst hold] [dict get $chain_worst hold_chain]]}]]
}

# Judge setup at SS, hold at both corners
set results {}
lappend results [list [expr {![llength $loaded] && !$partial}] parasitics \
  "[llength $loaded] unannotated drivers with loads, $partial partially annotated"]
lappend results [list [expr {![llength $missing]}] constraints \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "5% derates, uncertainty 25 and 8 ps"}]]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {abs($wns) > 1e20} {
    lappend results [list 0 $check "no timed path"]
    continue
  }
  set detail [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  if {$check eq "setup" && $corner eq "fast"} {
    lappend results [list info $check "$detail, not judged"]
    continue
  }
  lappend results [list [expr {$wns >= 0}] $check $detail]
}
lappend results [list [expr {![llength $blocked_gates]}] clock_gates \
  [expr {[llength $blocked_gates] ? "[llength $blocked_gates] of [llength $gates] pass no rising edge: [lrange $blocked_gates 0 2]" : "all [llength $gates] pass the rising edge"}]]
lappend results {*}$chain_results
lappend results [list [expr {!$failing}] untimed \
  "$failing of $judged_count judged endpoints untimed ([join $judged_classes {, }]), classes in untimed.rpt"]
foreach check {setup hold} {
  lassign [dict get $endpoint_counts $check] timed violating
  lappend results [list info endpoints "$check: $timed timed, $violating negative"]
}

# Write the summary
set handle [open $out_dir/summary.txt w]
set failures 0
foreach result $results {
  lassign $result passed check detail
  set status [dict get {0 FAIL 1 PASS info info} $passed]
  set line [format "%-4s  %s/%s/%s  %s" $status $check $mode $corner $detail]
  if {$parasitics eq "estimate"} {
    append line " (ESTIMATE)"
  }
  puts $line
  puts $handle $line
  incr failures [expr {$status eq "FAIL"}]
}
close $handle
puts "flat: reports in $out_dir"
if {$failures} {
  exit 1
}
