# Partition floorplan check

source [file dirname [file normalize [info script]]]/stage.tcl
set database $results_dir/4_place.odb
foreach name {DATABASE DB} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set database $::env($name)
    break
  }
}
puts "Checking $database against the $level plan"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# Sort instances
set memories {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

# Check the die against the plan
set width [microns [$die dx]]
set height [microns [$die dy]]
check "die size" [expr {$width == [format %.2f $die_width] && $height == [format %.2f $die_height]}] \
  "$width x $height um, plan $die_width x $die_height um"

# Check utilization of the core by cells and memories
# Fill cells of a routed database are left out, because they take up the
# rest of every row.
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
check utilization [expr {$utilization >= $target_utilization - 0.05 && $utilization <= $target_utilization + 0.15}] \
  [format "%.1f%%, plan %.0f%% at synthesis, allowed %.0f%% to %.0f%% placed, %d fill cells left out" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $target_utilization - 5}] \
    [expr {100 * $target_utilization + 15}] $fill]

# Check memory count, edge and orientation
# A west memory must be mirrored (MY) and an east one unrotated (R0), so that the
# pins on the macro's left edge face the core.
set planned [lsort [lmap entry $macros {list [lindex $entry 0] [lindex $entry 1]}]]
set found {}
foreach inst $memories {
  lassign [box $inst] x0 y0 x1 y1
  set edge [expr {$x0 - [$core xMin] < [$core xMax] - $x1 ? "west" : "east"}]
  set orient [$inst getOrient]
  set expected [expr {$edge eq "west" ? "MY" : "R0"}]
  set flush [expr {$edge eq "west" ? $x0 == [$core xMin] : $x1 == [$core xMax]}]
  check "memory [$inst getName]" [expr {$orient eq $expected && $flush}] \
    "[[$inst getMaster] getName] on the $edge edge, $orient (needs $expected), [expr {$flush ? "flush with" : "off"}] the core edge"
  lappend found [list [[$inst getMaster] getName] $edge]
}
check "memory plan" [expr {[lsort $found] eq $planned}] "[llength $memories] memories, plan [llength $planned]"

# Check halos: no cell and no row within the halo of a memory
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $memories {
  lassign [box $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
  set intruders [lmap cell $cells {expr {[overlap [box $cell] $keepout] ? [$cell getName] : [continue]}}]
  set rows [lmap row [$block getRows] {expr {[overlap [box $row] $keepout] ? [$row getName] : [continue]}}]
  check "halo [$inst getName]" [expr {![llength $intruders] && ![llength $rows]}] \
    "[llength $intruders] cells and [llength $rows] rows within $macro_halo um"
}

# Check every pin against its planned edge and span
proc planned_group {name} {
  global pin_groups
  foreach group $pin_groups {
    foreach pattern [lindex $group 2] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

set misplaced {}
set unplanned {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set group [planned_group $name]
  if {$group eq ""} {
    lappend unplanned $name
    continue
  }
  lassign $group edge span
  lassign [box $bterm] x0 y0 x1 y1
  switch $edge {
    top    { set on_edge [expr {$y1 == [$die yMax]}]; set along [expr {($x0 + $x1) / 2}] }
    bottom { set on_edge [expr {$y0 == [$die yMin]}]; set along [expr {($x0 + $x1) / 2}] }
    left   { set on_edge [expr {$x0 == [$die xMin]}]; set along [expr {($y0 + $y1) / 2}] }
    right  { set on_edge [expr {$x1 == [$die xMax]}]; set along [expr {($y0 + $y1) / 2}] }
  }
  set low [expr {round([lindex $span 0] * $dbu)}]
  set high [expr {round([lindex $span 1] * $dbu)}]
  if {!$on_edge || $along < $low || $along > $high} {
    lappend misplaced "$name ([microns $x0], [microns $y0])"
  }
}
check "pin edges" [expr {![llength $misplaced] && ![llength $unplanned]}] \
  [string trim "$pins pins, [llength $misplaced] off their planned edge, [llength $unplanned] unplanned [lrange [concat $misplaced $unplanned] 0 4]"]

# Trace each scan chain from scan_in to scan_out through buffers, and the
# hold buffers that a routed database may have on its scan nets
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[loads $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [loads $net]
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads on [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set inst $object
    if {[dict exists $chained [$inst getName]]} {
      set end "a loop at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set closed [expr {$scan_out ne "NULL" && $end eq [$scan_out getName]}]
  if {!$closed} {
    lappend broken $chain
  }
  puts [format "      chain %d: %d flops, ends at %s" $chain $length $end]
}
set plain [lmap inst $flops {expr {[string match SDFH* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
check "scan chains" [expr {![llength $broken] && [dict size $chained] == [llength $flops] && ![llength $plain]}] \
  "$scan_chains chains, [dict size $chained] of [llength $flops] flops chained, [llength $plain] not scan flops, broken: [expr {[llength $broken] ? $broken : "none"}]"

# Check that every clock gate passes the clock in mode shift
source $flow_dir/gate_checks.tcl
check {*}[gate_test_enable_finding $block]

# Check the spares against the plan
source $flow_dir/spares.tcl
foreach finding [spare_findings $block $level] {
  check {*}$finding
}

# Check layers against the level's top layer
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

set limits [open $project_dir/signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set above {}
if {[[$tech findLayer $signal_top] getRoutingLevel] > $top_level} {
  lappend above "signal layers $signal_layers"
}
set max_routing [$block getMaxRoutingLayer]
if {$max_routing > $top_level} {
  lappend above "database routing layer limit [[$tech findRoutingLayer $max_routing] getName]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  foreach layer [wire_layers [$net getWire]] {
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above "[$net getName] on [$layer getName]"
    }
  }
}
set above [lsort -unique $above]
check "top layer" [expr {$top_layer eq $limit_layer && ![llength $above]}] \
  [string trim "$top_layer (limit $limit_layer), [llength $above] objects above it [lrange $above 0 4]"]

# Check that every supply pin of a cell or memory is on a supply net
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
