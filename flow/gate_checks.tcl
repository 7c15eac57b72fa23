# Clock gate checks

# Whether a net comes from a port through buffers alone
proc buffered_from {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Every clock gate's test enable on scan_en, as {name passed detail}
# A gate's test enable may come through the buffers that repair put on
# scan_en.
proc gate_test_enable_finding {block} {
  set scan_port [$block findBTerm scan_en]
  set gates 0
  set stuck {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {![buffered_from [[$inst findITerm SE] getNet] $scan_port]} {
      lappend stuck [$inst getName]
    }
  }
  set detail "[expr {$gates - [llength $stuck]}] of $gates clock gates take scan_en on SE"
  if {[llength $stuck]} {
    append detail ", not: [lrange $stuck 0 4]"
  }
  return [list "gate test enables" [expr {$gates > 0 && ![llength $stuck]}] $detail]
}
