# Bump sites as supply sources

set build_dir build/fbr_top
read_db $build_dir/power.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Place the sites on the die's bump grid
# The four recombiners stand side by side at a pitch of 400 um, which is
# eight bump pitches, so every copy sees the grid at the same offset. The
# grid is taken centred on the copy: its columns start 17.888 um and its
# rows 21.61 um from the top's origin, with the rows at least 20 um from
# the die's north and south edges. VDD and VSS alternate in a
# checkerboard, which repeats from copy to copy because eight is even.
set pitch 50.0
set copy_pitch 400.0
if {$copy_pitch < $die_width} {
  error "bumps: the die is wider than the recombiner pitch of $copy_pitch um"
}
set columns [expr {int(round($copy_pitch / $pitch))}]
set rows [expr {int(($die_height - 2 * 20.0) / $pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Collect the M9 straps of each net as {xMin xMax yMin yMax} in um
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
          ord::dbu_to_microns $value
        }]
      }
    }
  }
}

# Cover the straps of the site's net under its pad with source points
# Each point stands for a square of 1.6 um, and the points tile every strap
# that lies wholly under the 16-um pad, one column on a narrow strap.
set pad_half_width 8.0
set tile 1.6
set sources(VDD) {}
set sources(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set found 0
    foreach strap [lsort -unique $straps($net_name)] {
      lassign $strap left right bottom top
      set low_x [expr {max($left, $x - $pad_half_width)}]
      set high_x [expr {min($right, $x + $pad_half_width)}]
      set low_y [expr {max($bottom, $y - $pad_half_width)}]
      set high_y [expr {min($top, $y + $pad_half_width)}]
      if {$high_x - $low_x < $right - $left || $high_y - $low_y < $tile} continue
      set across [expr {max(1, int(($high_x - $low_x) / $tile))}]
      set along [expr {int(($high_y - $low_y) / $tile)}]
      set start_x [expr {($low_x + $high_x - ($across - 1) * $tile) / 2}]
      set start_y [expr {($low_y + $high_y - ($along - 1) * $tile) / 2}]
      for {set i 0} {$i < $across} {incr i} {
        for {set j 0} {$j < $along} {incr j} {
          lappend sources($net_name) [list M9 [format %.3f [expr {$start_x + $i * $tile}]] \
            [format %.3f [expr {$start_y + $j * $tile}]]]
          incr found
        }
      }
    }
    if {!$found} {
      error "bumps: no $net_name strap under the site at $x $y"
    }
  }
}

# Write the sources for the sign-off configuration
set out [open flow/fbr_top/bumps.toml w]
puts $out "# Supply sources of fbr_top: M9 points that tile the straps under the bump pads at a"
puts $out "# [format %g $pitch]-um pitch, written by flow/fbr_top/bump_sites.tcl from the power grid"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point $sources($net_name) {format {["%s", %s, %s]} {*}$point}]
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps: $net_name has [llength $points] source points"
}
close $out
puts "bumps: $columns x $rows sites, first at [format %.3f $first_x] [format %.3f $first_y]"
