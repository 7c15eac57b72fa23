Reset mend and partition budgets
================================

This run lays out once the change of one issue: the output valid register
of the top's packer moves from the synthesis root gate's clock to the root
clock (commit 8d918c2), every partition port group gets a budget of its own
(commits 95a5a05, df58f05 and 3e7f114), the top's constant-output waiver
drops ``ack_data[0]`` and the idle-power script gives the idle ratio a
verdict of its own, apart from the full-load bound (3e7f114). The
partitions were built from the RTL and flow of df58f05 in a fresh clone
with ``build/`` a link to a new folder under ``/var/cache``, at 6 threads;
no file that a partition's flow reads differs between df58f05 and the
commit that adds this record. The top was built in the same clone, first at
6c77dbd and then at 13b5067 and cf10c84, whose only flow change is the hold
repair of scan hops at the top's tree (section Top).

The partitions' sign-offs below are those of the second run of each, with
``--record``, at 97a8da7. The first runs of both read the same files and
gave the same figures; the band's first run passed every check that it ran (its lock check did not apply there), and the
synthesis partition's first run failed on two rows of the pending list that
no longer fail (its setup and port register skew), which 97a8da7 removes.

The reset mend's bench
----------------------

``make powerup-reset`` (``tests/powerup_reset.sh``) runs the three cases of
``tests/powerup_reset_tb.sv`` in Verilator and Icarus. On the RTL of
5ca0216, where the ``wb_valid`` register was clocked behind the synthesis
gate, all six runs failed at the first reset edge with ``wb_valid`` at 1;
on the RTL of 8d918c2 and later all six pass. The bench was first an extra
bench of the top's sign-off, but the sign-off's mutants check simulates a
flattened netlist in which the bench's forced RTL register names do not
exist (CI failed on "Can't find definition of u_gating"), so it became a
project script at 6c77dbd.

Band partition
--------------

.. figure:: 2026-12-28-reset-budgets/fbr_band_gds.png
   :width: 60%

   The routed band of this run, drawn from its GDS.

The band closed against its new budgets and passed sign-off::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its full list of lines is in ``2026-12-28-reset-budgets/fbr_band_signoff_lines.txt``.
Setup at SS +9.26 ps, hold at FF +8.88 ps, standard cells 4.340 mW at the
sign-off workload (bound 4.532 mW), 18,750 cells after synthesis, 78,260
um of wire, design area 3,673 um2 after routing.

The band's ``cfg_valid`` budget was first tried at 740 ps. At the band's
clock tree its path to the clock gate of the request registers, clocked
about 130 ps ahead of the band's mean arrival and with 62 ps of setup,
missed by 108 ps, so the budget is 610 ps (df58f05).

Synthesis partition
-------------------

.. figure:: 2026-12-28-reset-budgets/fbr_synth_gds.png
   :width: 100%

   The routed synthesis partition of this run, drawn from its GDS.

After routing the partition read -10.14 ps of setup (TNS -30.2 ps) and
+4.17 ps of hold on the flow's extraction. The ECO stage took 32 endpoints
under its margin, moved 14 cells to SLVT and added 2 cells. Sign-off::

    OPEN  clocks       8 of 10 items passed, 1054 s
            fail slew/func/TT: 109.36 ps (at most 60), u_hist.g_bank[2].keep_b$_DFF_P_/CLK; 2 of 5841 pins over [open: ...]
    SIGNOFF OPEN fbr_synth (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +0.29 ps, hold at FF +5.51 ps, port register skew 36.9 ps
(limit 44.4 ps), standard cells 16.898 mW (bound 17.937 mW), 65,323 cells
after synthesis, design area 11,396 um2 after routing. The setup miss and
the port register skew of run 2026-12-27-release-1.4-trial are gone. The
clock slew miss remains, at another register: the tree builder hung
``u_hist.g_bank[2].keep_b`` directly on a level-3 net of the datapath clock
(``clkbuf_3_6_0``, a BUFx6f driving 11 leaf buffers) 51 um from its buffer.
``signoff/pending`` lists it.

Top
---

The top was first built at 6c77dbd on the routed band and the synthesis
partition's routed database before its ECO stage. At its clock tree it read
setup -12.16 ps and hold +3.39 ps. Its routing stage then added 1,950 and
151 hold buffers in its two repair rounds, and on the global routes after
them it read setup -1,088.77 ps and hold -511.11 ps. The worst paths ran in
the alignment unit of band 2, along the south strip under the bands, where
a net of 48 um half-perimeter had a global route of about 200 um, up to M7
at y = 65 um and back. The strip's initial global route needed 33 extra
iterations to remove its overflow. Of the top's 5,219 hold cells, all
BUFx2, 1,681 drove a register's scan input and 2,845 drove another hold
cell, and 3,975 hold cells and 1,153 clock delay
cells stood in the south strip, whose rows were 93 to 95% full in four
20-um bins under the bands. The detailed route began with 12,919
violations and stood at 839 in its fifth pass, four hours later, when the
session ended.

A scan input is timed only in mode shift, whose period is 10 ns, so
commit 13b5067 gives the scan hops under 25 ps of hold slack at the tree
one to three HB4xp67 delay cells each (about 34 ps at FF in 0.378 um,
against about 13 ps in 0.27 um for a BUFx2), before the generic repair
(``flow/scan_hold.tcl``). The same pass at the routing stage stopped the
stage with EST-0104 (the cells' new nets have no global route), so cf10c84
leaves the routing stage to the generic repair. The top was built again,
from its synthesis at 13b5067 and from its tree at cf10c84, on the final
databases of both partitions, with each partition view written per corner
in a run of its own:

================================= =================== ====================================================
Top                               First build         Second build
================================= =================== ====================================================
Hold cells added at the tree      1,300 BUFx2         1,733 HB4xp67 on 1,667 of 2,209 scan hops, 548 BUFx2
Setup / hold at the tree, ps      -12.16 / +3.39      -4.12 / -1.59
Hold cells added in routing       1,950 + 151         522 + 112
Cells in the south strip          11,673              9,747
Setup / hold on global routes, ps -1,088.77 / -511.11 -22.24 / +3.24
Detailed route violations, pass 0 12,919              7,099
================================= =================== ====================================================

Both builds target a clock arrival of 707.7 and 707.5 ps at SS, set by the
synthesis partition's latest register (latency 361.1 to 478.5 ps at SS in
the second build's views). The second build's detailed route went 7,099, 1,557, 1,425, 245,
61, 15 and 15 violations in its first seven passes. The report of pass 5
puts all 15 in the south strip, between y = 3.4 and 7.8 um, on M2 to M4.
Its eighth pass was still at 15 about four hours after the detailed route
began, when the run was stopped because the session's time for runs ran
out. The top therefore has no routed timing, GDS or sign-off in this run.
The routing log's summary lines and the report of pass 5 are in
``2026-12-28-reset-budgets/fbr_top_route_excerpt.txt``.

The south strip is what limits the top's routing. Two levers are not yet
tried: scan chains reordered after the tree so that each hop stays within
a clock branch, which would leave most scan hops without hold repair, and a
lower placement density in the strip.

Partition budgets at the hand-off
---------------------------------

The hand-off's budget step (``flow/handoff/budgets.tcl``, part of ``make
handoff``) reads the routed top's netlist and parasitics, which this run
did not reach before it was stopped, so it has not run on this layout. In
its place, ``2026-12-28-reset-budgets/groute_budgets.tcl`` estimated the
top's share of every partition port on the second build's global routes,
in OpenROAD with the partitions' timing views: the arrival at the partition
pin less the mean clock arrival at the partition's registers (the arrival
at its clock pin plus its view latency's mean: 311.1 ps for a band and
419.5 ps for the synthesis partition at SS) for an input, and the
step's own formula with the partition pin as the driver for an output. The
budget step takes the latest leaf pin inside the partition instead, so it
counts a little more wire against the top. Its output is
``2026-12-28-reset-budgets/groute_budgets.txt``. The worst port of each
group against its budget, in ps at SS:

=========== ======= ============================== ======= ======== ======
Level       Side    Ports                          Top     Budget   Margin
=========== ======= ============================== ======= ======== ======
fbr_band    input   ``smp_valid``                  288.5   280      -8.5
fbr_band    input   ``smp_i``                      311.2   280      -31.2
fbr_band    input   ``smp_q``                      325.0   280      -45.0
fbr_band    input   ``smp_first``                  456.1   640      183.9
fbr_band    input   ``band_en``                    464.4   640      175.6
fbr_band    input   ``coef_set``                   462.6   640      177.4
fbr_band    input   ``gain_profile``               461.0   640      179.0
fbr_band    input   ``cfg_valid``                  328.9   610      281.1
fbr_band    input   ``cfg_sel``, two cycles        533.1   1,138    604.9
fbr_band    input   ``cfg_addr``, two cycles       486.4   1,138    651.6
fbr_band    input   ``cfg_data``, two cycles       644.6   1,138    493.4
fbr_band    input   ``rst_n``                      195.3   310      114.7
fbr_band    output  ``sub_valid``                  176.2   340      163.8
fbr_band    output  ``sub_i``                      254.3   340      85.7
fbr_band    output  ``sub_q``                      252.9   340      87.1
fbr_band    output  ``cfg_ready``                  556.2   680      123.8
fbr_band    output  ``cfg_done``                   259.9   680      420.1
fbr_synth   input   ``sub*_valid``, ``sub_first``  245.7   330      84.3
fbr_synth   input   ``sub*_i``, ``sub*_q``         327.0   330      3.0
fbr_synth   input   ``cfg_valid``                  314.2   420      105.8
fbr_synth   input   ``cfg_sel``, two cycles        265.6   1,138    872.4
fbr_synth   input   ``cfg_addr``, two cycles       441.2   1,138    696.8
fbr_synth   input   ``cfg_data``, two cycles       449.9   1,138    688.1
fbr_synth   input   ``synth_set``                  203.7   280      76.3
fbr_synth   input   ``rst_n``                      134.2   310      175.8
fbr_synth   output  ``syn_*``                      499.3   690      190.7
fbr_synth   output  ``syn_valid``                  102.9   690      587.1
fbr_synth   output  ``cfg_ready``                  602.2   640      37.8
fbr_synth   output  ``cfg_done``                   694.0   640      -54.0
=========== ======= ============================== ======= ======== ======

Four groups are over budget on this estimate: the bands' sample inputs,
worst at band 2, and the synthesis partition's ``cfg_done``.
``signoff/pending`` lists them under ``budgets``. The top's own timing on
the same routes reads -22.24 ps, so the partitions' slack beyond their
budgets covers these paths there; whether the routed top keeps them over
is what the budget step measures, and it fails when any group is over.
The budget step has not yet been seen to fail on a bad input, because no
routed top of this tree exists to run it on.

What was not run or is not met
------------------------------

- The top was not signed off: its detailed route was stopped at 15
  violations (section Top).
- The project's checks of the assembly (``make flat-timing``,
  ``clock-skew``, ``slvt-share``, ``floorplan-check-final``, ``scan-shift``,
  ``idle-power``, ``full-load``, ``four-state``, ``wells``) and the
  hand-off (``make handoff``, with its budget step) need the routed top and
  did not run on this layout.
- The synthesis partition is ``SIGNOFF OPEN`` on its clock slew at 2
  pins; no fix was built.
- The partition budgets are met by both partitions' sign-off, but four
  groups are over budget on the top's estimated global routes (section
  Partition budgets at the hand-off).
- No level of this run is a release run.
