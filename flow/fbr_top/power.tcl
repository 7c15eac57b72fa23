# Recombiner top power grid

set build_dir build/fbr_top
read_db $build_dir/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells
# M6 and M7 run at a pitch of 2.7 um, half the cells' strap pitch, because
# they carry the bands' current down to the bands' M5 pins. The M7 straps
# also carry the synthesis partition's current down to its M6 pins, so they
# are as wide as the deck allows (0.608 um, see the partition's plan), at a
# pitch of 42 M7 tracks with every strap centred on a track.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
set m7_strap_width 0.608
set m7_strap_pitch 2.688
set m7_strap_offset 0.984
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts between M6 and M7 are spread to 78 nm because the default via arrays
# break the V6 spacing rule of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Supply mesh on M8 and M9, fed from the bumps
# The straps are as wide as the deck allows with the 1-um spacing of long
# M8 and M9 edges. The M9 pitch of 5.556 um is a ninth of the bump pitch,
# and its offset puts a VDD and a VSS strap 1.38 um either side of every
# bump column, so that each pad covers three straps of its own net.
add_pdn_stripe -grid top -layer M8 -width 1.76 -spacing 1.0 -pitch 5.556 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.76 -spacing 1.0 -pitch 5.556 -offset 4.316
add_pdn_connect -grid top -layers {M7 M8}

# Cuts between M8 and M9 are spread to 114 nm, since the default arrays
# fail the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Band partitions, supply pins on M5, joined at every crossing from the M6
# straps above
define_pdn_grid -name band -macro -cells fbr_band -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid band -layers {M5 M6}

# Synthesis partition, supply pins on M6, joined at every crossing from the
# M7 straps above
# M7 straps at a pitch of 1.35 um over the partition left too few M7 tracks
# across it: a clock net of the synthesis gate's registers went 260 um
# around the partition on M4 and M5, and its leaves ended 90 ps after the
# rest. Straps wider than 0.64 um break the deck's M7.W.2.
define_pdn_grid -name synth -macro -cells fbr_synth -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid synth -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_db $build_dir/power.odb
puts "power: written to $build_dir/power.odb"
