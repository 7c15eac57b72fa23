# Spare cells

# Cell kinds of one kit, each with its count
# AO22 serves as the two-input mux, with one of the kit's inverters on its
# select, because the library has no mux cell.
set spare_kit {
  INVx2 2
  BUFx2 1
  NAND2x1 2
  NOR2x1 2
  AOI21x1 1
  OAI21x1 1
  XOR2x1 1
  XNOR2x1 1
  AO22x1 1
  SDFHx1 2
}
set spare_flavour L
set spare_tie TIELOx1_ASAP7_75t_L

# Reach and focus logic of each level
# The reach is the largest distance in um from a logic cell to the nearest
# spare, from the wire delay that a metal-only change can afford at SS on
# the level's change-prone registers. No spare stands in a channel between
# partitions, so the top's channel registers have a reach of their own. A
# focus cluster holds two kits.
set spare_radius 4.0
set spare_focus_kits 2
set spare_levels {
  fbr_band {
    reach 17.0
    focus {gain {u_gain.*} config {u_config.*}}
  }
  fbr_synth {
    reach 99.0
    focus {coef {u_coef.*} seq {u_seq.*} branch {u_branch.v_q* u_branch.syn_valid*}}
  }
  fbr_top {
    reach 33.0
    channel_reach 140.0
    focus {decoder {u_decoder.*} ack {u_ack_queue.*} pack {u_pack.*}}
  }
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_master {kind} {
  return ${kind}_ASAP7_75t_$::spare_flavour
}

# Channels between facing partitions, as boxes in dbu
# Memories are blocks too, so partitions are told by their master's name.
proc spare_channels {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $::spare_levels [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$ax1 <= $bx0 && max($ay0, $by0) < min($ay1, $by1)} {
        lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
      if {$ay1 <= $by0 && max($ax0, $bx0) < min($ax1, $bx1)} {
        lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      }
    }
  }

  # Join pieces of one channel across the crossings with others
  set gap [expr {12.5 * [$block getDbUnitsPerMicron]}]
  set joined {}
  set sorted [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $channels]]]
  foreach channel $sorted {
    lassign $channel x0 y0 x1 y1
    set last [lindex $joined end]
    if {[llength $last] && [lindex $last 1] == $y0 && [lindex $last 3] == $y1 && $x0 - [lindex $last 2] <= $gap} {
      lset joined end 2 [expr {max($x1, [lindex $last 2])}]
    } else {
      lappend joined $channel
    }
  }
  return $joined
}

# Row pieces that may hold spares: rows less the channels
proc spare_segments {block} {
  set channels [spare_channels $block]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$x1 <= $cx0 || $x0 >= $cx1} {
          lappend cut $piece
          continue
        }
        if {$x0 < $cx0} { lappend cut [list $x0 $cx0] }
        if {$x1 > $cx1} { lappend cut [list $cx1 $x1] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend segments [list [lindex $piece 0] [$box yMin] [lindex $piece 1] [$box yMax] $row]
    }
  }
  return $segments
}

# Nearest point on a row piece to (x, y), with its row, in dbu
proc spare_row_point {segments x y} {
  set best ""
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 row
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py $row]
    }
  }
  return $best
}

# Logic cells that a spare must reach
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP|TIE)} [$master getName]]} continue
    if {[regexp {^spare} [$inst getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# Cluster centres of a level: name, x, y, kits
# The grid divides the core into equal cells no wider or taller than the
# pitch, so that every point lies within one pitch of a centre. A centre
# off the rows moves to the nearest row point, or is dropped if that is
# more than half a cell away.
proc spare_clusters {block level} {
  set plan [dict get $::spare_levels $level]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {([dict get $plan reach] - $::spare_radius) * $dbu}]
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / $pitch))}]
  set rows [expr {int(ceil([$core dy] / $pitch))}]
  set cell_x [expr {double([$core dx]) / $columns}]
  set cell_y [expr {double([$core dy]) / $rows}]
  set segments [spare_segments $block]
  set clusters {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $cell_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $cell_y)}]
      lassign [spare_row_point $segments $x $y] distance px py
      if {$distance eq "" || $distance > min($cell_x, $cell_y) / 2} continue
      lappend clusters [list c${column}r$row $px $py 1]
    }
  }

  # Add a focus cluster at the middle of each change-prone group
  foreach {name patterns} [dict get $plan focus] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set inst_name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          lassign [spare_centre $inst] cx cy
          lappend xs $cx
          lappend ys $cy
          break
        }
      }
    }
    if {![llength $xs]} {
      error "spares: focus group $name of $level matches no cell ($patterns)"
    }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [spare_row_point $segments $x $y] distance px py
    lappend clusters [list $name $px $py $::spare_focus_kits]
  }
  return $clusters
}

# Cells that a cluster must hold: name suffix, master and kit
proc spare_cluster_cells {kits} {
  set cells {}
  for {set kit 0} {$kit < $kits} {incr kit} {
    foreach {kind count} $::spare_kit {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${kind}_[expr {$kit * $count + $index}] [spare_master $kind] $kit]
      }
    }
  }
  return $cells
}

# Create, tie and place the spares of a level
# Every input is tied low, and every output is left open. Gates and ties
# are dont_touch, so their supply pins are connected here. A spare flop
# is clocked from the clock root, so that the tree takes it as a sink, and
# it is left free, because the tree builder stops on a dont_touch sink.
proc insert_spares {block level clock_net} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set segments [spare_segments $block]
  set report {}

  # Collect the fixed cells, taps and blocks that spares must avoid
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Find the supplies, which global_connect leaves off dont_touch cells
  set supplies [dict create]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} && [$net isSpecial] && ![dict exists $supplies $type]} {
      dict set supplies $type $net
    }
  }
  foreach cluster [spare_clusters $block $level] {
    lassign $cluster name x y kits

    # Tie the cluster's inputs, one tie cell to a kit
    set ties {}
    for {set kit 0} {$kit < $kits} {incr kit} {
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] sparetie_${name}_$kit]
      set low [odb::dbNet_create $block sparetie_${name}_${kit}_low]
      [$tie getFirstOutput] connect $low
      lappend ties $tie
    }

    # Take the three row pieces nearest the centre that span it
    set candidates {}
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      if {$x < $x0 || $x > $x1} continue
      lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $y)}] $segment]
    }
    set cluster_rows [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 2] {lindex $entry 1}]
    set rows_used [llength $cluster_rows]

    # Create and tie the cells
    set members {}
    set row_cells [lrepeat $rows_used {}]
    set index 0
    foreach entry [spare_cluster_cells $kits] {
      lassign $entry suffix master_name kit
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$suffix]
      set low [[[lindex $ties $kit] getFirstOutput] getNet]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      set slot [expr {$index % $rows_used}]
      lset row_cells $slot [concat [lindex $row_cells $slot] [list $inst]]
      lappend members $inst
      incr index
    }
    foreach inst [concat $ties $members] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          $iterm connect [dict get $supplies $type]
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    foreach tie $ties {
      [[$tie getFirstOutput] getNet] setDoNotTouch 1
    }

    # Place the cells, dealt over the rows and packed about the centre
    # They are placed on free sites, between the fixed cells, and held
    # there (FIRM), so that the legalizer moves the logic around them and
    # no spare drifts into a channel.
    set slot 0
    foreach segment $cluster_rows {
      lassign $segment x0 y0 x1 y1 row
      set insts [lindex $row_cells $slot]
      if {$slot == 0} {
        set insts [concat $ties $insts]
      }
      set blocked {}
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 > $y0 && $oy0 < $y1 && $ox1 > $x0 && $ox0 < $x1} {
          lappend blocked [list $ox0 $ox1]
        }
      }
      set blocked [lsort -integer -index 0 $blocked]
      set width [tcl::mathop::+ 0 {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
      set row_x [[$row getBBox] xMin]
      set start [expr {max($x0, min($x - $width / 2, $x1 - $width))}]
      for {set attempt 0} {$attempt < 8} {incr attempt} {
        set left [expr {$row_x + ($start - $row_x + $site_width - 1) / $site_width * $site_width}]
        set places {}
        foreach inst $insts {
          set cell_width [[$inst getMaster] getWidth]
          foreach interval $blocked {
            lassign $interval bx0 bx1
            if {$left < $bx1 && $left + $cell_width > $bx0} {
              set left [expr {$row_x + ($bx1 - $row_x + $site_width - 1) / $site_width * $site_width}]
            }
          }
          lappend places $left
          set left [expr {$left + $cell_width}]
        }
        if {$left <= $x1} break
        set start [expr {$start - ($left - $x1)}]
        if {$start < $x0} {
          error "spares: no room for cluster $name in row [$row getName]"
        }
      }
      foreach inst $insts place $places {
        $inst setOrient [$row getOrient]
        $inst setLocation $place $y0
        $inst setPlacementStatus FIRM
        lappend obstacles [list $place $y0 [expr {$place + [[$inst getMaster] getWidth]}] $y1]
      }
      incr slot
    }
    lappend report [format "%-10s %8.2f %8.2f %2d kits %3d cells" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kits [llength $members]]
  }
  return $report
}

# Hold every spare and tie where the legalizer put it
proc lock_spares {block} {
  set locked 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare} [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    incr locked
  }
  return $locked
}

# Check a level's spares against its plan: name, passed, detail
# A focus cluster follows its logic, whose middle moves a little in the
# repairs after the spares are placed, so it is held to twice the radius.
proc spare_findings {block level} {
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$::spare_radius * $dbu}]
  set clusters [spare_clusters $block $level]
  set results {}

  # Sort spares and ties by cluster
  array set found {}
  array set ties {}
  set total 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([^_]+)_} $name -> cluster]} {
      lappend found($cluster) $inst
      incr total
    } elseif {[regexp {^sparetie_([^_]+)_} $name -> cluster]} {
      lappend ties($cluster) $inst
    }
  }

  # Count masters and distances in each planned cluster
  set centres {}
  set spread 0
  set missing {}
  set miscounted {}
  set moved {}
  set unlocked {}
  set planned 0
  set by_master [dict create]
  foreach cluster $clusters {
    lassign $cluster name x y kits
    set expected [dict create]
    foreach entry [spare_cluster_cells $kits] {
      dict incr expected [lindex $entry 1]
      incr planned
    }
    if {![info exists found($name)]} {
      lappend missing $name
      continue
    }
    set cluster_ties [expr {[info exists ties($name)] ? $ties($name) : {}}]
    set counted [dict create]
    set limit [expr {[string match c*r* $name] ? $radius : 2 * $radius}]
    set farthest 0
    foreach inst [concat $found($name) $cluster_ties] {
      lassign [spare_centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend unlocked [$inst getName]
      }
    }
    set xs {}
    set ys {}
    foreach inst $found($name) {
      dict incr counted [[$inst getMaster] getName]
      dict incr by_master [[$inst getMaster] getName]
      lassign [spare_centre $inst] cx cy
      lappend xs $cx
      lappend ys $cy
    }
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {[lsort -stride 2 $counted] ne [lsort -stride 2 $expected] || [llength $cluster_ties] != $kits} {
      lappend miscounted $name
    }
    set spread [expr {max($spread, double($farthest) / $limit)}]
    if {$farthest > $limit} {
      lappend moved [format "%s %.1f um" $name [expr {double($farthest) / $dbu}]]
    }
    unset found($name)
  }
  set unplanned [array names found]
  lappend results [list "spare clusters" \
    [expr {![llength $missing] && ![llength $miscounted] && ![llength $unplanned]}] \
    [string trim "[llength $clusters] planned, [llength $missing] missing [lrange $missing 0 4],\
      [llength $miscounted] with other cells [lrange $miscounted 0 4], [llength $unplanned] unplanned [lrange $unplanned 0 4]"]]
  lappend results [list "spare count" [expr {$total == $planned}] \
    "$total spares, plan $planned: [join [lmap {master count} $by_master {format "%s %d" [regsub {_ASAP7_75t_.*} $master {}] $count}] {, }]"]
  set channels [spare_channels $block]
  set in_channels {}
  foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]]} continue
    lassign [spare_centre $inst] cx cy
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        lappend in_channels [$inst getName]
        break
      }
    }
  }
  lappend results [list "spare places" [expr {![llength $moved] && ![llength $unlocked] && ![llength $in_channels]}] \
    [string trim "[llength $moved] clusters beyond their radius of the planned centre [lrange $moved 0 4]\
      (the widest uses [format %.0f [expr {100 * $spread}]]% of it),\
      [llength $unlocked] spares or ties not locked [lrange $unlocked 0 4],\
      [llength $in_channels] in a channel between partitions [lrange $in_channels 0 4]"]]

  # Check ties and open outputs
  set wired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { lappend wired $name/$pin }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend wired $name/$pin
        } elseif {$pin eq "CLK"} {
          if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} { lappend wired $name/$pin }
        } elseif {![string match sparetie_* [[[$net getFirstOutput] getInst] getName]]} {
          lappend wired $name/$pin
        }
      }
    }
  }
  lappend results [list "spare ties" [expr {![llength $wired]}] \
    [string trim "[llength $wired] spare pins not tied or not open [lrange $wired 0 4]"]]

  # Measure the reach from every logic cell to the clusters in place
  array set worst {core 0 channel 0}
  array set worst_cell {core "" channel ""}
  foreach inst [spare_logic_cells $block] {
    lassign [spare_centre $inst] cx cy
    set region core
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set region channel
        break
      }
    }
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst($region)} {
      set worst($region) $nearest
      set worst_cell($region) [$inst getName]
    }
  }
  set plan [dict get $::spare_levels $level]
  foreach region {core channel} key {reach channel_reach} label {"spare reach" "spare channel reach"} {
    if {![dict exists $plan $key]} continue
    set reach [dict get $plan $key]
    set farthest [expr {double($worst($region)) / $dbu + $::spare_radius}]
    lappend results [list $label [expr {$farthest <= $reach}] \
      [format "farthest logic cell %.1f um from a spare (%s), plan %.1f um" $farthest $worst_cell($region) $reach]]
  }
  if {$worst(channel) && ![dict exists $plan channel_reach]} {
    lappend results [list "spare channel reach" 0 "logic cells in a channel, and no channel reach in the plan"]
  }
  return $results
}
