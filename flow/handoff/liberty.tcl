# Hand-off timing view of one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DATABASE)

# Find the cell flavours, memories and partitions in use
set flavours {}
set memory_names {}
set partitions {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && $vt ni $flavours} {
      lappend flavours $vt
    } elseif {[string match fake* $name]} {
      lappend memory_names $name
    } elseif {[$master isBlock]} {
      lappend partitions $name
    }
  }
}

# Read the kit's views of this corner, then the partitions' own
source flow/fbr_top/kit.tcl
source $platform_dir/setRC.tcl
foreach partition $partitions {
  read_liberty $::env(PARTITION_VIEWS)/$partition/${partition}_$corner.lib
}

# Read the constraints without a driving cell on the clock
# write_timing_model adds the clock port's driver to every arc, so the
# integrator's tree would be counted twice.
read_sdc flow/constraints/partition_views.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
puts "liberty: wrote $out_dir/${level}_$corner.lib from [llength $partitions] partitions and the $corner cells"
