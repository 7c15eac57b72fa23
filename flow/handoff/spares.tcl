# Hand-off spare table

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/spares.tcl

# Name each planned cluster's centre
set centres [dict create]
foreach cluster [spare_clusters $block $level] {
  lassign $cluster name x y kits
  dict set centres $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kits]
}

# List every spare and tie with its place and cluster
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare(tie)?_([^_]+)_} $name -> tie cluster]} continue
  set box [$inst getBBox]
  lappend rows [list $cluster $name [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] \
    [expr {$tie eq "tie" ? "tie" : "spare"}]]
}
if {![llength $rows]} {
  error "spares: $level holds no spare"
}

set out [open $out_dir/$level.spares.csv w]
puts $out "# Spare cells of $level, from [file normalize $::env(DATABASE)] by flow/handoff/spares.tcl"
puts $out "# Inputs are tied to the cluster's TIELO, outputs open, flops clocked from the clock root"
puts $out "level,cluster,cluster_x_um,cluster_y_um,kind,instance,master,x_um,y_um,orient"
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  lassign $row cluster name master x y orient kind
  lassign [dict get $centres $cluster] cx cy
  puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s,%.3f,%.3f,%s" $level $cluster $cx $cy $kind $name $master $x $y $orient]
}
close $out
puts "spares: [llength $rows] cells of $level in [dict size $centres] clusters written to $out_dir/$level.spares.csv"
