# Hand-off pin table

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Name the die edge that a pin shape touches
proc side {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# List signal pins one by one and supply pins by layer
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict incr supplies "$name $layer"
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend rows [list $name [side $box $die] $layer $x $y]
    }
  }
}
# A supply without pin shapes is fed on its mesh, so count its top straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [dict filter $supplies key "[$net getName] *"]]} continue
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getRoutingLevel] [[$box getTechLayer] getName]
      }
    }
  }
  if {[dict size $straps]} {
    set top [lindex [lsort -integer [dict keys $straps]] end]
    dict set supplies "[$net getName] [lindex [dict get $straps $top] 0]" [llength [dict get $straps $top]]
  }
}
if {![llength $rows]} {
  error "pins: $level has no signal pin"
}

# Write the table
set handle [open $out_dir/$level.pins w]
puts $handle [format "# %s %.3f x %.3f um, pin centres in um from the lower left corner" $level \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $handle [format "%-24s %-7s %-6s %10s %10s" pin side layer x y]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $handle [format "%-24s %-7s %-6s %10.3f %10.3f" {*}$row]
}
dict for {key count} $supplies {
  lassign $key name layer
  puts $handle [format "%-24s %-7s %-6s %10s" $name grid $layer "$count shapes"]
}
close $handle
puts "pins: wrote [llength $rows] signal pins and [dict size $supplies] supply layers to $out_dir/$level.pins"
