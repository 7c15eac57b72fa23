# Hand-off netlists

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DATABASE)

# Find the physical-only masters: fill, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr count
  }
}
puts "netlists: $level has $count fill, tap and decap instances"

# Write the logic netlist and the physical one with supplies
write_verilog -remove_cells $physical $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_physical.v
puts "netlists: wrote $out_dir/$level.v and $out_dir/${level}_physical.v"
