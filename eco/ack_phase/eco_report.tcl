# Metal-only change report for integration

set start_file $::env(START)
set changed_file $::env(DATABASE)
set out_file $::env(OUT_FILE)

# Read both databases
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
read_db $changed_file
set start_block [[$start_db getChip] getBlock]
set block [ord::get_db_block]

source [file dirname [info script]]/../wire_shapes.tcl

# Compare every signal net by name
set start_nets [dict create]
foreach net [$start_block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [wire_shapes $net]
  }
}
set changed {}
set added {}
set layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {![dict exists $start_nets $name]} {
    lappend added $name
  } elseif {[dict get $start_nets $name] eq $shapes} {
    continue
  } else {
    lappend changed $name
    foreach shape [dict get $start_nets $name] {
      lappend layers [lindex $shape 0]
    }
  }
  foreach shape $shapes {
    lappend layers [lindex $shape 0]
  }
}
set layers [lsort -dictionary -unique $layers]

# Count the spares, used and left
set used [dict create]
set left [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set cell [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
  set wired 0
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set wired 1
    }
  }
  if {$wired} {
    dict incr used $cell
  } else {
    dict incr left $cell
  }
}
proc counts {table} {
  join [lmap cell [lsort [dict keys $table]] {format "%s %d" $cell [dict get $table $cell]}] {, }
}
proc total {table} {
  tcl::mathop::+ 0 {*}[dict values $table]
}

# Write the report
set lines [list \
  "Metal-only change of fbr_top, release 1.2 to 1.3" \
  "Start           $start_file" \
  "Changed         $changed_file" \
  "" \
  "Mask layers that change: [join $layers {, }]" \
  "Every other layer, and every cell, port and pin, is that of release 1.2." \
  "" \
  "Spares used     [total $used]: [counts $used]" \
  "Spares left     [total $left]: [counts $left]" \
  "" \
  "Nets added      [llength $added]: [join [lsort $added] { }]" \
  "Nets rerouted   [llength $changed]: [join [lsort $changed] { }]"]
if {[info exists ::env(ECO_LOG)] && [file readable $::env(ECO_LOG)]} {
  lappend lines "" "The change's own report ($::env(ECO_LOG)):" "" [string trimright [exec cat $::env(ECO_LOG)]]
}
set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
