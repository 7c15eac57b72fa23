# Top scan flops

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop of the top for the scan flop of the same drive. DFFHQN
# and SDFH both drive QN only, so the function holds with SE low. The two
# synchronizer flops reset asynchronously, have no scan twin and stay off
# the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match ICG* $name]} continue
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} scan_name]} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] ${inst_name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
puts "scan: swapped $swapped flops, kept [llength $kept] off the chains: $kept"

# Move the test enable of each synthesized clock gate from its tie cell to
# scan_en. The root gates take scan_en in the RTL already.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: [$inst getName]/SE is neither scan_en nor tied low"
  }
  $pin disconnect
  $pin connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    set tie [$driver getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr gates
}
puts "scan: moved $gates clock gate test enables to scan_en"
foreach entry $kept {
  if {![string match *DFFASRHQN* $entry]} {
    error "scan: $entry has no scan twin"
  }
}
