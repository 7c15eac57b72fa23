# SLVT share of the standard cells by level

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
set limit 25.0
set databases [dict create \
  fbr_top [setting TOP_DB $project_dir/build/fbr_top/final/final.odb] \
  fbr_band [setting BAND_DB $project_dir/build/fbr_band/final/final.odb] \
  fbr_synth [setting SYNTH_DB $project_dir/build/fbr_synth/final/final.odb]]

# Count the cells of each level by threshold flavour
# Fill, taps and decaps are physical only, and the memories and partitions
# are macros, so none of them counts.
set left_out {}
dict for {level path} $databases {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    stop "$path holds [$block getName], not $level"
  }
  foreach flavour {R L SL} {
    set count($level,$flavour) 0
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr left_out "$level macro $master"
      dict incr instances $master
      continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master -> kind]} {
      dict incr left_out "$level [dict get {FILLER fill TAPCELL tap DECAP decap} $kind] $master"
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      stop "$level: no threshold flavour in $master ([$inst getName])"
    }
    incr count($level,$flavour)
  }
  set total [expr {$count($level,R) + $count($level,L) + $count($level,SL)}]
  if {!$total} {
    stop "$level: no standard cells found in $path"
  }
  set level_share($level) [expr {100.0 * $count($level,SL) / $total}]
  puts [format "slvt: %-9s %7d cells, %6d SLVT (%.1f%%) from %s" $level $total \
    $count($level,SL) $level_share($level) $path]
  odb::dbDatabase_destroy $db
}

# Weight each partition by its instances in the top
set copies [dict create fbr_top 1]
foreach level {fbr_band fbr_synth} expected {4 1} {
  set found [expr {[dict exists $instances $level] ? [dict get $instances $level] : 0}]
  if {$found != $expected} {
    stop "the top holds $found instances of $level, expected $expected"
  }
  dict set copies $level $found
}
set total 0
set slvt 0
dict for {level weight} $copies {
  incr total [expr {$weight * ($count($level,R) + $count($level,L) + $count($level,SL))}]
  incr slvt [expr {$weight * $count($level,SL)}]
}
foreach entry [lsort [dict keys $left_out]] {
  puts [format "slvt: left out %-40s %6d" $entry [dict get $left_out $entry]]
}

# Judge each level, which is handed over on its own, then the assembled design
set passed 1
foreach level {fbr_band fbr_synth fbr_top} {
  set level_passed [expr {$level_share($level) <= $limit}]
  puts [format "%-4s  slvt_share %-9s %.1f%% (%d of %d cells), limit %.0f%%" \
    [expr {$level_passed ? "PASS" : "FAIL"}] $level $level_share($level) $count($level,SL) \
    [expr {$count($level,R) + $count($level,L) + $count($level,SL)}] $limit]
  set passed [expr {$passed && $level_passed}]
}
set share [expr {100.0 * $slvt / $total}]
set design_passed [expr {$share <= $limit}]
puts [format "%-4s  slvt_share  %.1f%% (%d of %d cells, bands counted 4 times), limit %.0f%%" \
  [expr {$design_passed ? "PASS" : "FAIL"}] $share $slvt $total $limit]
if {!$passed || !$design_passed} {
  exit 1
}
