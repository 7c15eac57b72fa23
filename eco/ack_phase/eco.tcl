# Acknowledge phase bit in metal

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $project_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set start_db $::env(ECO_START)
set output $::env(ECO_OUTPUT)
set report_file $::env(ECO_REPORT)
set chain_report $::env(ECO_CHAIN_REPORT)
set drc_file [file rootname $report_file]_drc.rpt
file mkdir [file dirname $output] [file dirname $report_file]
file delete -force $output.odb $output.failed.odb $drc_file
set start [clock seconds]
puts "eco: acknowledge phase bit on $start_db, written to $output.odb"

# Read both corners and the routed top of release 1.2
set view_dirs [dict create fbr_band $::env(BAND_VIEW_DIR) fbr_synth $::env(SYNTH_VIEW_DIR)]
source flow/fbr_top/corners.tcl
read_db $start_db
read_flavour_lefs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
source flow/wire_shapes.tcl

# Record every cell and the pins of every net as routed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] {
    string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
  }]
  lappend pins {*}[lmap port [$net getBTerms] {$port getName}]
  lsort $pins
}
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [cell_state $inst]
}
array set nets_before {}
array set shapes_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set nets_before([$net getName]) [net_pins $net]
  set shapes_before([$net getName]) [wire_shapes $net]
}

# Start the incremental global route before any change
# The global router reroutes only the nets that change after this point,
# and the detailed router takes guides for those alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Find a register by its RTL name
# Synthesis appends the flop type after a dollar sign, and the database
# escapes the brackets of a bus bit.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}
proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no net on QN"
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Take the registers that the change reads
# One-hot state bit 7 is BOUNDARY_ACK: it is the state that the
# boundary state enters on apply, and it returns to IDLE after one edge.
set valid_n [lmap slot {0 1 2 3} {inverted_output "u_ack_queue.valid_q\[$slot\]"}]
set boundary_ack_n [inverted_output "u_decoder.state_q\[7\]"]
set type_bit_n [inverted_output "u_decoder.header_q\[28\]"]
set enable_bit_n [inverted_output "u_decoder.header_q\[13\]"]
set phase_n [inverted_output "u_decoder.phase_q"]

# Take ack_ready behind its port's input buffer, like the queue's own logic
set ack_ready ""
foreach pin [[[$block findBTerm ack_ready] getNet] getITerms] {
  foreach buffer_pin [[$pin getInst] getITerms] {
    if {[$buffer_pin isOutputSignal]} {
      set ack_ready [$buffer_pin getNet]
    }
  }
}
if {$ack_ready eq ""} {
  error "eco: no input buffer found behind port ack_ready"
}
set queue_point [mean_point [lmap slot {0 1 2 3} {centre [register "u_ack_queue.valid_q\[$slot\]"]}]]
set decoder_point [mean_point [lmap name {u_decoder.state_q[7] u_decoder.header_q[28] u_decoder.header_q[13] u_decoder.phase_q} {
  centre [register $name]
}]]

# List the free spares
# A spare is free while its output is open. Its inputs then sit on the tie
# net of its cluster.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set open 1
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
puts "eco: [tcl::mathop::+ {*}[lmap {master insts} $free {llength $insts}]] free spares"

# Take the nearest free spare of a cell to a point
proc take_spare {cell point} {
  set master ${cell}_ASAP7_75t_L
  if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
    error "eco: no free $master left"
  }
  lassign $point x y
  set best ""
  foreach inst [dict get $::free $master] {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance inst
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  release $inst
  return [list $inst [expr {double($distance) / $::dbu}]]
}

# Lift dont_touch from a spare and its tie net while it is wired
# The placement stage sets it so that no repair touches the spares. It is
# set again once the change is wired.
set released {}
proc release {inst} {
  set objects [list $inst]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend objects $net
    }
  }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::released $object
    }
  }
}

# Wire one spare as a gate of the change
# Inputs leave the tie net for the given nets, and the output drives a new
# net of the given name. The spare is taken near the mean of the cells that
# drive its inputs, or near the given point.
set gates {}
set new_nets {}
proc driver_point {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [centre [$pin getInst]]
    }
  }
  return ""
}
proc gate {signal cell inputs output_pin {point ""}} {
  if {$point eq ""} {
    set points {}
    foreach {pin net} $inputs {
      set driver [driver_point $net]
      if {$driver ne ""} {
        lappend points $driver
      }
    }
    set point [mean_point $points]
  }
  lassign [take_spare $cell $point] inst distance
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set net [odb::dbNet_create $::block ack_phase_$signal]
  [$inst findITerm $output_pin] connect $net
  lappend ::gates [list $signal $cell [$inst getName] $distance]
  lappend ::new_nets $net
  return $net
}

# Place the entry flops first, then build their inputs
# The flops keep their clock pins on the tree as placed.
set entry_n {}
foreach slot {0 1 2 3} {
  lassign [take_spare SDFHx1 $queue_point] inst distance
  set net [odb::dbNet_create $block ack_phase_entry_n_$slot]
  [$inst findITerm QN] connect $net
  lappend entry_n $net
  lappend entry_flops $inst
  lappend gates [list entry_$slot SDFHx1 [$inst getName] $distance]
  lappend new_nets $net
}

# Form the phase bit offered with a push
set enable_term [gate enable_term NOR2x1 [list A $boundary_ack_n B $type_bit_n] Y]
set phase_term [gate phase_term NOR2x1 [list A $enable_bit_n B $phase_n] Y]
set push_phase_n [gate push_phase_n NAND2x1 [list A $enable_term B $phase_term] Y]
set push_phase [gate push_phase INVx2 [list A $push_phase_n] Y]

# Form the pop from valid_q[0] and ack_ready
# ack_ready comes from its port's input buffer, at the west edge, so the
# inverter is taken beside the queue like the rest.
set ready_n [gate ready_n INVx2 [list A $ack_ready] Y $queue_point]
set pop [gate pop NOR2x1 [list A [lindex $valid_n 0] B $ready_n] Y]
set pop_n [gate pop_n INVx2 [list A $pop] Y]

# Hold a valid entry's bit, else follow the pushed bit
set held {}
foreach slot {0 1 2 3} {
  set load_n [gate load_n_$slot NAND2x1 [list A [lindex $valid_n $slot] B $push_phase] Y]
  lappend held [gate held_$slot OAI21x1 \
    [list A1 [lindex $valid_n $slot] A2 [lindex $entry_n $slot] B $load_n] Y]
}
lappend held $push_phase

# Shift on a pop into each entry's D pin
foreach slot {0 1 2 3} {
  set flop [lindex $entry_flops $slot]
  set next [gate next_$slot AO22x1 \
    [list A1 $pop A2 [lindex $held [expr {$slot + 1}]] B1 $pop_n B2 [lindex $held $slot]] Y [centre $flop]]
  set d_pin [$flop findITerm D]
  $d_pin disconnect
  $d_pin connect $next
}

# Drive ack_data[0] from entry 0
# The port leaves the tie net that it shares with bits 15:1 and 27, and
# that net takes the name of bit 1.
set port [$block findBTerm {ack_data[0]}]
set tie_net [$port getNet]
$port disconnect
$tie_net rename {ack_data[1]}
set port_point [list [expr {[lindex [centre [lindex $entry_flops 0]] 0]}] [lindex [centre [lindex $entry_flops 0]] 1]]
lassign [take_spare INVx2 $port_point] inst distance
[$inst findITerm A] disconnect
[$inst findITerm A] connect [lindex $entry_n 0]
set port_net [odb::dbNet_create $block {ack_data[0]}]
[$inst findITerm Y] connect $port_net
$port connect $port_net
lappend gates [list ack_data_0 INVx2 [$inst getName] $distance]
lappend new_nets $port_net
puts "eco: [llength $gates] spares wired"

# Stitch the entry flops into the nearest link of a top chain
# The link from flop A to flop B of a chain is cut and runs through the four
# entry flops, whose SE pins join A's branch of scan_en. The chain grows by
# four flops, and the chain report of the scan stage is written again for the
# scan shift check. Four more QN stages keep the chain's polarity.
set flops_point [mean_point [lmap inst $entry_flops {centre $inst}]]
set best ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set link [[$inst findITerm SI] getNet]
  if {$link eq "NULL"} continue
  set driver [$link getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
  set previous [$driver getInst]
  if {[string match spare_* [$previous getName]] || ![string match SDFH* [[$previous getMaster] getName]]} continue
  lassign $flops_point x y
  lassign [centre $inst] bx by
  lassign [centre $previous] ax ay
  set distance [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $previous $inst]
  }
}
if {$best eq ""} {
  error "eco: no link between two top scan flops found"
}
lassign $best distance link_from link_to

# Find the chain of the link by walking back to its band partition
set walk $link_to
set chain ""
for {set step 0} {$step < 10000 && $chain eq ""} {incr step} {
  switch -glob [[$walk getMaster] getName] {
    SDFH* { set pin SI }
    DLL* { set pin D }
    default { set pin A }
  }
  set driver [[[$walk findITerm $pin] getNet] getFirstOutput]
  set walk [$driver getInst]
  if {[[$walk getMaster] getName] eq "fbr_band"} {
    regexp {(\d+)$} [$walk getName] -> band
    regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> band_chain
    set chain [expr {2 * $band + $band_chain}]
  }
}
if {$chain eq ""} {
  error "eco: the chain of [$link_to getName] was not found"
}
set enable_net [[$link_from findITerm SE] getNet]
set link_net [[$link_to findITerm SI] getNet]
[$link_to findITerm SI] disconnect

# Join each link of the new stretch, with a spare buffer where the two flops
# hang on different clock leaves
# A link between leaves loses most of its reconvergence credit, and without
# the buffer the link into valid_q[3] missed hold at FF by 6.5 ps.
set chain_flops [concat [list $link_from] $entry_flops [list $link_to]]
set chain_nets [concat [list $link_net] $entry_n]
set scan_buffers 0
foreach launch [lrange $chain_flops 0 end-1] capture [lrange $chain_flops 1 end] net $chain_nets {
  if {$capture ne $link_to} {
    foreach pin {SI SE} {
      [$capture findITerm $pin] disconnect
    }
    [$capture findITerm SE] connect $enable_net
  }
  set input $net
  if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
    lassign [take_spare BUFx2 [centre $capture]] buffer distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set input [odb::dbNet_create $block ack_phase_scan_$scan_buffers]
    [$buffer findITerm Y] connect $input
    lappend gates [list scan_$scan_buffers BUFx2 [$buffer getName] $distance]
    lappend new_nets $input
    incr scan_buffers
  }
  [$capture findITerm SI] connect $input
}
puts "eco: chain $chain runs from [$link_from getName] through the entry flops to [$link_to getName]"

foreach object [lsort -unique $released] {
  $object setDoNotTouch 1
}

# Write the chain report with the longer chain
set channel [open $chain_report]
set report_lines [split [string trimright [read $channel]] \n]
close $channel
set channel [open [file dirname $output]/scan_chains.rpt w]
foreach line $report_lines {
  if {[lindex $line 0] eq $chain} {
    lassign $line index band_chain band top synth total latches
    set line [format "%-6s %-12s %6s %6s %6s %6s %8s" $index $band_chain $band [expr {$top + 4}] $synth \
      [expr {$total + 4}] $latches]
  }
  puts $channel $line
}
close $channel

# Check that no cell was added, removed, moved or resized
set cells_added 0
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cells_before($name)]} {
    incr cells_added
  } elseif {$cells_before($name) ne [cell_state $inst]} {
    incr cells_changed
  }
}
set cells_removed [expr {[array size cells_before] + $cells_added - [llength [$block getInsts]]}]
if {$cells_added || $cells_changed || $cells_removed} {
  error "eco: $cells_added cells added, $cells_removed removed, $cells_changed moved or resized"
}

# Remove the wires of every net whose pins changed
# The tie nets lose the spares' inputs, and the old ack_data[0] net its
# port. The new nets have no wires yet.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists nets_before($name)] && $nets_before($name) eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}
# The renamed tie net is found under its old name above, with other pins.
puts "eco: [llength $changed_nets] nets to route: [lsort $changed_nets]"

# Route the changed nets globally, then in detail
global_route -end_incremental -congestion_report_file [file rootname $report_file]_congestion.rpt

proc count_markers {} {
  if {![file exists $::drc_file]} {
    return 0
  }
  regexp -all -line {^\s*violation type} [exec cat $::drc_file]
}
set rerouted $changed_nets
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
  if {![count_markers]} break

  # Route the nets of the violations again from their guides
  foreach entry [lsort -unique [regexp -all -inline {net:\S+} [exec cat $drc_file]]] {
    set net [$block findNet [string map {\\ ""} [string range $entry 4 end]]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  puts "eco: [count_markers] violations, their nets are routed again"
}
set markers [count_markers]
puts "Detailed route left $markers violations"
if {$markers} {
  write_db $output.failed.odb
  error "eco: detailed route left $markers violations, see $drc_file"
}
set rerouted [lsort -unique $rerouted]

# Give back the wires that the router took up away from the change
# In any session on this layout the detailed router reads the tree's
# tapered clock wires beside the rails near the clock pin as spacing
# errors, and rewires about a hundred nets far from the change, which the
# sign-off's DRC passes as they were in release 1.2. Every net that the
# change leaves alone and whose old and new wires both stay outside the
# change's area, widened by 10 um, takes its wire of release 1.2 back.
set start_copy [odb::dbDatabase_create]
odb::read_db $start_copy $start_db
set start_block [[$start_copy getChip] getBlock]
proc wire_points {net} {
  lmap shape [wire_shapes $net] {lrange [lindex $shape 2] 0 1}
}
set xs {}
set ys {}
foreach name $rerouted {
  foreach point [wire_points [$block findNet $name]] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
}
set margin [expr {10 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
proc touches_area {net} {
  lassign $::area x0 y0 x1 y1
  foreach point [wire_points $net] {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set given_back 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $rerouted || ![info exists shapes_before($name)] || $shapes_before($name) eq [wire_shapes $net]} continue
  set old [$start_block findNet $name]
  if {[touches_area $net] || [touches_area $old]} continue
  copy_wire $old $net
  incr given_back
}
puts "eco: $given_back nets away from the change take their wires of release 1.2 back"

# Count every net whose wires differ from the start, neighbours that the
# router moved included
set moved_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists shapes_before($name)] || $shapes_before($name) ne [wire_shapes $net]} {
    lappend moved_nets $name
  }
}
set unrouted {}
foreach net $new_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  write_db $output.failed.odb
  error "eco: [llength $unrouted] new nets have no wire: $unrouted"
}

# Write the changed top ahead of extraction, which drops the router's patches
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $fillers $output.v

# Extract and time the new paths
set ::clock_tree_built 1
read_sdc flow/constraints/fbr_top.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef
proc timer_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins {*}[get_pins -quiet "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  }
  return $pins
}
set new_pins [concat {*}[lmap net $new_nets {timer_pins $net}]]
report_checks -path_delay max -scenes slow -through $new_pins -group_path_count 8 -fields {slew cap} \
  -format full_clock_expanded > [file rootname $report_file]_setup.rpt
report_checks -path_delay min -scenes fast -through $new_pins -group_path_count 8 -fields {slew cap} \
  -format full_clock_expanded > [file rootname $report_file]_hold_fast.rpt
report_checks -path_delay min -scenes slow -through $new_pins -group_path_count 8 -fields {slew cap} \
  -format full_clock_expanded > [file rootname $report_file]_hold_slow.rpt

# Slack of each new endpoint, and the clock of each entry flop against the queue's
proc worst {pins side scene} {
  set worst ""
  foreach pin $pins {
    set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set lines [list "ECO acknowledge phase bit" "Start           $start_db" "Output          $output.odb" ""]
lappend lines [format "%-16s %-9s %-26s %-10s %s" Signal Cell Spare Cluster "Distance (um)"]
foreach entry $gates {
  lassign $entry signal cell inst distance
  regexp {^spare_([^_]+)_} $inst -> cluster
  lappend lines [format "%-16s %-9s %-26s %-10s %.1f" $signal $cell $inst $cluster $distance]
}
lappend lines "" [format "%-26s %-10s %-10s %-10s" "Net" "Wire (um)" "Setup SS" "Hold FF"]
foreach net $new_nets {
  set length [expr {double([wire_length $net]) / $dbu}]
  set pins [timer_pins $net]
  lappend lines [format "%-26s %-10.1f %-10.2f %-10.2f" [$net getName] $length \
    [worst $pins max slow] [worst $pins min fast]]
}
lappend lines "" [format "%-40s %-12s %-12s" "Clock pin" "Arrival SS" "Arrival FF"]
foreach inst [concat $entry_flops [lmap slot {0 1 2 3} {register "u_ack_queue.valid_q\[$slot\]"}]] {
  set pin [$inst getName]/CLK
  lappend lines [format "%-40s %-12.1f %-12.1f" [string map {\\ ""} $pin] \
    [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
lappend lines "" \
  [format "Setup WNS at SS (ps)            %.2f" [sta::worst_slack -max -scene slow]] \
  [format "Hold WNS at FF (ps)             %.2f" [sta::worst_slack -min -scene fast]] \
  [format "Hold WNS at SS (ps)             %.2f" [sta::worst_slack -min -scene slow]] \
  "" \
  "Spares wired    [llength $gates]" \
  "Cells added     $cells_added" \
  "Cells removed   $cells_removed" \
  "Cells moved     $cells_changed" \
  "Nets rerouted   [llength $moved_nets], [llength $rerouted] of them by the change and [expr {[llength $moved_nets] - [llength $rerouted]}] moved by the router beside it" \
  "Nets given back $given_back, moved by the router away from the change" \
  "Route attempts  [expr {min($attempt, 3)}]" \
  "DRC after route $markers" \
  "Run time        [expr {[clock seconds] - $start}] s"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

# List the wired spares for the floorplan check
set channel [open [file dirname $output]/spares_used.txt w]
puts $channel [join [lsort [lmap entry $gates {lindex $entry 2}]] \n]
close $channel
puts [join $lines \n]
