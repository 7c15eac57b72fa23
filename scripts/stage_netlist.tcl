# Netlist of one stage database

set database $::env(DATABASE)
set netlist $::env(NETLIST)

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "STAGE POWER ERROR $database holds no block"
  exit 1
}

# Leave out the taps, fillers and other cells without logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST COVER}} {
    dict set physical [$master getName] 1
  }
}
puts "leaving out [dict size $physical] physical-only masters: [lsort [dict keys $physical]]"

write_verilog -remove_cells [dict keys $physical] $netlist
puts "wrote $netlist from [$block getName] in $database"
