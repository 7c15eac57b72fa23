# Top floorplan check

set database build/fbr_top/place.odb
foreach name {DATABASE DB} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set database $::env($name)
    break
  }
}
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/fbr_top/views"}]
puts "Checking $database against the top plan"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# Read the spares that a metal-only change has wired, whose flops are chained
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  set used [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  puts "Taking [llength $used] spares as wired by a change, from $::env(SPARES_USED)"
}

proc check {name passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# Check the outline, about 2:1
set ratio [expr {double([$die dx]) / [$die dy]}]
check "outline" [expr {$ratio > 1.7 && $ratio < 2.3}] \
  "[microns [$die dx]] x [microns [$die dy]] um, ratio [format %.2f $ratio]"

# Find the partitions
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set names [lsort [dict keys $partitions]]
check "partitions" [expr {$names eq {u_band0 u_band1 u_band2 u_band3 u_synth}}] $names

# Check the band row: one row along the south edge, west to east, R0, channels at most 12 um
set row_ok 1
set detail {}
set previous ""
foreach band {u_band0 u_band1 u_band2 u_band3} {
  if {![dict exists $partitions $band]} {
    set row_ok 0
    continue
  }
  set inst [dict get $partitions $band]
  set bbox [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$bbox yMin] != [[[dict get $partitions u_band0] getBBox] yMin]} {
    set row_ok 0
  }
  if {$previous ne ""} {
    set channel [expr {[$bbox xMin] - [$previous xMax]}]
    lappend detail [microns $channel]
    if {$channel <= 0 || $channel > 12 * $dbu} {
      set row_ok 0
    }
  }
  set previous $bbox
}
check "band row" $row_ok "R0, channels [join $detail {, }] um"

# Check the synthesis partition: above the band row and centred on it
set synth_ok 0
set detail ""
if {[dict exists $partitions u_synth] && [dict exists $partitions u_band3]} {
  set synth [[dict get $partitions u_synth] getBBox]
  set west [[dict get $partitions u_band0] getBBox]
  set east [[dict get $partitions u_band3] getBBox]
  set gap [expr {[$synth yMin] - [$west yMax]}]
  set offset [expr {([$synth xMin] + [$synth xMax]) / 2 - ([$west xMin] + [$east xMax]) / 2}]
  set synth_ok [expr {$gap > 0 && $gap <= 12 * $dbu && abs($offset) <= $dbu
                      && [[dict get $partitions u_synth] getOrient] eq "R0"}]
  set detail "channel [microns $gap] um, centre offset [microns $offset] um"
}
check "synthesis place" $synth_ok $detail

# Check pin sides: band inputs under their bands, output north, the rest west
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[regexp {^band(\d)_} $name -> band]} {
    set under [[dict get $partitions u_band$band] getBBox]
    set ok [expr {[$pin yMin] == [$die yMin] && $x >= [$under xMin] && $x <= [$under xMax]}]
  } elseif {$name eq "clk"} {
    set ok [expr {[$pin yMin] == [$die yMin] && $x >= [[[dict get $partitions u_band1] getBBox] xMax]
                  && $x <= [[[dict get $partitions u_band2] getBBox] xMin]}]
  } elseif {[string match wb_* $name]} {
    set ok [expr {[$pin yMax] == [$die yMax]}]
  } else {
    set ok [expr {[$pin xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced "$name ([microns [$pin xMin]], [microns [$pin yMin]])"
  }
}
check "pin sides" [expr {![llength $misplaced]}] \
  [string trim "[llength $misplaced] off their side [lrange $misplaced 0 4]"]

# Check utilization of the rows by the top's own cells, taps included
# Fill cells of a routed database are left out, because they take up the
# rest of every row. Global placement ran at a density of 60%.
set cell_area 0.0
set fill 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lappend cells $inst
  if {[string match FILLER* [$master getName]]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + double([$row_box dx]) * [$row_box dy]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
check utilization [expr {$utilization <= 0.60}] \
  [format "%.1f%% of the rows, allowed 60%%, %d fill cells left out" [expr {100 * $utilization}] $fill]

# Check keep-outs: no cell and no row within 2 um of a partition, and none in
# the channels between bands
set halo [expr {2 * $dbu}]
set keepouts {}
dict for {name inst} $partitions {
  lassign [box $inst] x0 y0 x1 y1
  dict set keepouts "halo $name" [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] \
    [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
}
foreach west {u_band0 u_band1 u_band2} east {u_band1 u_band2 u_band3} {
  if {![dict exists $partitions $west] || ![dict exists $partitions $east]} continue
  lassign [box [dict get $partitions $west]] - y0 x0 y1
  lassign [box [dict get $partitions $east]] x1
  dict set keepouts "channel $west $east" [list $x0 $y0 $x1 $y1]
}
set intruders {}
set row_count 0
dict for {name keepout} $keepouts {
  foreach inst $cells {
    if {[overlap [box $inst] $keepout]} {
      lappend intruders "[$inst getName] ($name)"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [box $row] $keepout]} {
      incr row_count
    }
  }
}
check "keep-outs" [expr {![llength $intruders] && !$row_count}] \
  [string trim "[dict size $keepouts] areas, [llength $intruders] cells and $row_count rows inside [lrange $intruders 0 4]"]

# Trace each top chain from scan_in through the band chain, a lockup latch,
# the top's flops, a lockup latch and the synthesis chain to scan_out. The
# partition chains are counted from the views' chain lengths.
foreach level {fbr_band fbr_synth} {
  set file [open $views_dir/$level.chains]
  foreach {chain length} [read $file] {
    set partition_chain($level,$chain) $length
  }
  close $file
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition $iterm]
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chained {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set band_part "u_band[expr {$chain / 2}] [expr {$chain % 2}]"
  set expected [list "band $band_part" latch top latch "synthesis u_synth $chain" "end scan_out\[$chain\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set parts {}
  set lengths {}
  set end ""
  while {$net ne "NULL" && [llength $parts] < 10} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads on [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        lappend parts "end [$object getName]"
        break
      }
      partition {
        set inst [$object getInst]
        set level [[$inst getMaster] getName]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        set name [expr {$level eq "fbr_band" ? "band" : "synthesis"}]
        lappend parts "$name [$inst getName] $index"
        if {![info exists partition_chain($level,$index)]} {
          set end "no length for $level chain $index in $views_dir"
          break
        }
        lappend lengths $partition_chain($level,$index)
        set output [$inst findITerm "scan_out\[$index\]"]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
      latch {
        lappend parts latch
        lappend lengths 0
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if {[lindex $parts end] ne "top"} {
          lappend parts top
          lappend lengths 0
        }
        if {[dict exists $chained [$object getName]]} {
          set end "a loop at [$object getName]"
          break
        }
        dict set chained [$object getName] $chain
        lset lengths end [expr {[lindex $lengths end] + 1}]
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  if {$parts ne $expected} {
    lappend broken $chain
    if {$end eq ""} {
      set end "order [join $parts {, }]"
    }
  } else {
    set end [lindex $parts end 1]
  }
  set described {}
  foreach part $parts length $lengths {
    switch [lindex $part 0] {
      band - synthesis { lappend described "[lindex $part 1]/[lindex $part 2] $length" }
      latch { lappend described latch }
      top { lappend described "top $length" }
    }
  }
  puts [format "      chain %d: %s, total %d flops, ends at %s" $chain [join $described {, }] \
    [tcl::mathop::+ 0 {*}$lengths] $end]
}
set top_flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp {^(ICG|DLL)} [$master getName]]} continue
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $used} continue
  if {[string match SDFH* [$master getName]]} {
    lappend top_flops [$inst getName]
  } else {
    lappend plain [$inst getName]
  }
}
set plain_ok [expr {[llength $plain] == 2 && [llength [lsearch -all -glob $plain u_reset.u_sync.*]] == 2}]
check "scan chains" [expr {![llength $broken] && [dict size $chained] == [llength $top_flops] && $plain_ok}] \
  "8 chains, [dict size $chained] of [llength $top_flops] top flops chained, [llength $plain] not scan flops\
  (the reset synchronizer's 2 allowed), broken: [expr {[llength $broken] ? $broken : "none"}]"

# Check that every clock gate passes the clock in mode shift
source flow/gate_checks.tcl
check {*}[gate_test_enable_finding $block]

# Check the spares against the plan
# A metal-only change lists the spares that it wired in SPARES_USED. Those
# must have their outputs wired, and every other spare stays tied and open.
source flow/spares.tcl
foreach finding [spare_findings $block fbr_top] {
  if {[lindex $finding 0] eq "spare ties" && [llength $used]} {
    set wired {}
    set unused_outputs {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match spare_* $name]} continue
      set is_used [expr {$name in $used}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$is_used && $net eq "NULL"} { lappend unused_outputs $name/$pin }
          if {!$is_used && $net ne "NULL"} { lappend wired $name/$pin }
        } elseif {!$is_used && [$iterm isInputSignal] && $pin ne "CLK"
            && ($net eq "NULL" || ![string match sparetie_* [[[$net getFirstOutput] getInst] getName]])} {
          lappend wired $name/$pin
        }
      }
    }
    set missing {}
    foreach name $used {
      if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
      }
    }
    set finding [list "spare ties" [expr {![llength $wired] && ![llength $unused_outputs] && ![llength $missing]}] \
      [string trim "[llength $used] spares wired by the change, [llength $unused_outputs] of them with an open output\
        [lrange $unused_outputs 0 4], [llength $missing] not found [lrange $missing 0 4],\
        [llength $wired] other spare pins not tied or not open [lrange $wired 0 4]"]]
  }
  check {*}$finding
}

# Check that no signal is placed or routed above M7, and that M8 and M9
# carry power only
proc wire_layers {wire} {
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set skipped [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $skipped} continue
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ni $layers} {
      lappend layers $layer
    }
  }
  $decoder -delete
  return $layers
}

set top_level [[$tech findLayer M7] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend above "routing layer limit"
}
foreach net [$block getNets] {
  foreach layer [wire_layers [$net getWire]] {
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above "[$net getName] on [$layer getName]"
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
set above [lsort -unique $above]
check "top layer" [expr {![llength $above]}] [string trim "[llength $above] signal objects above M7 [lrange $above 0 4]"]

# Check that every supply pin is on its supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supplies" [expr {![llength $unconnected]}] \
  [string trim "[llength $unconnected] supply pins off their supply net [lrange $unconnected 0 4]"]

if {$failures} {
  puts "Floorplan check failed: $failures checks"
  exit 1
}
puts "Floorplan check passed"
