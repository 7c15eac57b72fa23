# Band partition plan

# Die and core, um
set die_width 75.6
set die_height 75.6
set core_margin 1.08
set target_utilization 0.55
set place_density 0.65

# Memories: master, edge, lower edge, orientation
set macro_halo 2.0
set macros {
  {fakeram7_128x64 west 15.66 MY}
  {fakeram7_64x28 west 54.81 MY}
}

# Pins: edge, span along the edge, ports
set pin_groups {
  {top {27.8 47.8} {sub_valid sub_first sub_i* sub_q*}}
  {bottom {2.0 73.6} {clk rst_n scan_en scan_in* scan_out* smp_* band_en coef_set* gain_profile* cfg_*}}
}

# Layers
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers {M4 M5}
set top_layer M5

# Power grid
set strap_layers {M5}
set supply_pin_layer M5

# Clock tree: sinks a leaf cluster, cluster diameter in um
set tree_cluster_size 24
set tree_cluster_diameter 20

# Scan
set scan_chains 2
