# Synthesis partition plan

# Die and core, um
set die_width 231.66
set die_height 90.18
set core_margin 1.08
set target_utilization 0.46
set place_density 0.60

# Memories: master, edge, lower edge, orientation
set macro_halo 2.0
set macros {
  {fakeram7_128x64 west 67.5 MY}
  {fakeram7_128x64 east 67.5 R0}
  {fakeregfile_64x64 west 35.5 MY}
  {fakeregfile_64x64 west 3.5 MY}
  {fakeregfile_64x64 east 35.5 R0}
}

# Pins: edge, span along the edge, ports
set pin_groups {
  {bottom {12.0 62.0} {sub0_*}}
  {bottom {62.0 112.0} {sub1_*}}
  {bottom {112.0 162.0} {sub2_*}}
  {bottom {162.0 208.0} {sub3_*}}
  {bottom {208.0 228.0} {sub_first clk rst_n scan_en scan_in* scan_out*}}
  {left {2.0 88.0} {cfg_* synth_set*}}
  {top {22.0 209.0} {syn_*}}
}

# Layers
# West pins stand in front of the memories, which block M1 to M4, so the
# horizontal pin layer is M6.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M6 M5}
set top_layer M6

# Power grid
set strap_layers {M5 M6}
set supply_pin_layer M6

# Lay the M6 straps, which are the supply pins, at the widest legal width
# The top feeds this partition's current through these pins, and at 0.288 um
# and a 5.4-um pitch they carried over half of the top's VSS drop. 0.608 um
# is the widest that the deck allows (at most 0.64 um, and not an even
# multiple of 32 nm). VDD and VSS alternate every 21 M6 tracks (1.344 um),
# each centred on a track, so that their edges fall on the 32-nm grid.
# Global routing used 3% of M6, so the straps take no tracks that the
# signals need.
set m6_strap_width 0.608
set m6_strap_pitch 2.688
set m6_strap_spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}]
set m6_strap_offset 0.536

# Halve the M5 strap pitch over the memories
# The history banks draw 9 mA each through their M4 pins, and with the core
# pitch alone bank 2 dropped 1.01% of VDD.
set memory_strap_pitch 2.7
set memory_strap_offset 1.0

# Clock tree: sinks a leaf cluster, cluster diameter in um
set tree_cluster_size 20
set tree_cluster_diameter 15

# Scan
set scan_chains 8

# Repair at global route
# Each repair move on global-route parasitics reroutes its nets, and with
# 924 endpoints the repair ran for over 30 minutes without a report, so only
# the worst tenth of the endpoints is repaired there.
set repair_tns_percent 10
