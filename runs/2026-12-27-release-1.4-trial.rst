Release 1.4 trial builds
========================

This run built each level of release 1.4's RTL to GDS once, level by
level, to find what the release run must still fix. It is not the release.
The band was built from the RTL and flow of commit cb08d08 (levers P1, P2,
P3, P5 and the band's P6) and the synthesis partition from those of
e4525a0 (with its P5, P6 and P7), each in a clone of its own with
``build/`` a new folder under ``/var/cache``, at 6 threads. The only change
of e4525a0 to the band's flow, the order of the gate balancing, gives the
band the same tree to the last digit. The top was built in a third clone,
of e4525a0, from those two partitions. The band's sign-off ran on its
clone, whose sign-off configuration did not yet hold the band-level
bench.

.. figure:: 2026-12-27-release-1.4-trial/fbr_band_gds.png
   :width: 60%

   The routed band of this run, drawn from its GDS.

Band partition
--------------

The band went from synthesis to GDS in 50 min, 46 of them in routing.
Its sign-off read::

    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       14 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cell_power_mw
            fail power_mw: 12.196, recorded as 12.896 (within 0.258)
            fail wire_length_um: 78345, recorded as 75466 (within 1.51e+03)
    SIGNOFF FAIL fbr_band (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other group passed. The record group compares the figures with
release 1.3's rows in ``runs/signoff.csv``, which only a run with
``--record`` rewrites, so it fails on every level that changed until the
release run. The standard cells draw 4.336 mW against the bound of 4.532
mW and release 1.3's 5.036 mW (-13.9%).

=================================== ============= ==============
Figure                              Release 1.3   This run
=================================== ============= ==============
Standard cells, mW (command)        5.036         4.336
Setup at SS, ps                     +26.1         +18.5
Hold at FF, ps                      +9.3          +5.8
Clock skew, ps                      not kept      52.3
Clock slew at TT, ps                38.7          33.6
Static drop, %                      0.54          0.59
Placed cells                        not kept      23,162
Cells after synthesis               18,851        18,750
Full load, mW (project's stage      10.143        9.715
power, throughput window)
=================================== ============= ==============

Synthesis partition
-------------------

.. figure:: 2026-12-27-release-1.4-trial/fbr_synth_gds.png
   :width: 100%

   The routed synthesis partition of this run, drawn from its GDS, with the
   coefficient banks and the history banks outlined on the west and east
   edges.

The synthesis partition took 2 h 27 min from synthesis to GDS, 88 min of
it in routing and 66 min in the ECO stage, whose detailed route stayed at
522 violations for two passes before it ended clean. Its sign-off read::

    FAIL  slack        35 of 36 items passed, 338 s
            fail setup/func/SS: -0.005051 ns (at least 0), g_fft[2].u_fft.mul_unity$_DFF_P_/QN to g_fft[3].u_fft.u_mul.m2_low[26]$_DFFE_PN_/D; 19 of 12091 endpoints miss, by 0.05203 ns in all
    FAIL  clocks       5 of 10 items passed, 778 s
            fail port_skew/func/SS/clk: 0.057792 ns (at most 0.0444), u_coef.addr_e_q[2]$_DFF_P_/CLK at 0.4764, mean 0.4186; 35 of 348 port registers over
            fail slew/func/TT: 92.346 ps (at most 60), u_coef.cfg_done$_SDFF_PN0_/CLK; 1 of 5841 pins over
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL fbr_synth (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The standard cells draw 16.882 mW against the bound of 17.937 mW and
release 1.3's 19.930 mW (-15.3%), so the power goal is met. Timing and the
clock tree are not.

=================================== ============= ==============
Figure                              Release 1.3   This run
=================================== ============= ==============
Standard cells, mW (command)        19.930        16.882
Setup at SS, ps                     +2.8          -5.05
Hold at FF, ps                      +8.9          +5.3
Clock skew, ps                      not kept      98.2
Port register skew, ps              not kept      57.8 (limit 44.4)
Clock slew at TT, ps                43.1          92.3 at one pin
Static drop, %                      0.43          0.48
Placed cells                        not kept      81,012
Cells after synthesis               63,453        65,323
Full load, mW (project's stage      42.889        41.838
power, throughput window)
=================================== ============= ==============

Setup. After routing, the worst paths all start at
``g_fft[2].u_fft.mul_unity``, the unity mark of lever P5. Synthesis merged
the four transforms' marks into one register, as it had already merged
the four copies of the rotation constant (``g_fft[*].w_a`` and ``w_b``,
meant to stand next to each transform) into the sequencer's, so one
register drives the constant's zeroing in all four multipliers: 51 loads,
163 ps of wire to the first of them, -25.69 ps after routing. The ECO
stage took it to -8.27 ps by SLVT swaps and to 0 ps by sizing, and its
SLVT step then swapped 3,297 cells back to LVT to bring the SLVT share to
22%, which left -5.05 ps. A Yosys trial showed that a ``keep`` attribute
on a register cell, not on its wire, stops the merge. Giving every copy
its own register is the fix to try first. The reconvergence credit that
the plan named as untried is applied by both the flow's STA and the
sign-off's. On the worst path it is 22.4 ps, from the common path up to
the output of the datapath gate.

Clock tree. With the datapath gate, only 480 registers of the partition
hang on its clock without a gate: the combiner, the coefficient unit, the
sequencer and the history ports, whose port registers spread over the
partition. The tree builder reached them through a chain of 45 delay
buffers, placed as a line across the die, and a level-2 buffer at x =
51.8 um drives 17 loads, one of them ``u_coef.cfg_done`` 37 um away, with
92 ps of slew at TT. The port registers behind it spread over 57.8 ps at
SS. The partition's tree settings (20 sinks within 15 um) cluster only
the leaves, so these few far registers need leaves of their own, or a
repair of the clock nets' slew after the tree.


Top
---

The top was first given its tree from the routed band and the synthesis
partition's tree database, to read the tree before the partition was
routed. The first attempt took the stand-in latencies of the top's
makefile (430 ps mean for the synthesis partition), because the partition
views and the tree ran in one make call, which chooses its latency files
when it is read. Every item then aligned on 723 ps instead of 593 ps, and
setup read -36.6 ps. With the views' own latencies (band 309 ps, synthesis
296 ps mean at SS) four trees were built:

======================================== ========= ======== ======= ===== ===========
Top at the tree                          Power mW  Setup ps Hold ps Hold  Clock delay
                                                                    cells cells
======================================== ========= ======== ======= ===== ===========
1, flow as committed                     5.496     -22.84   -0.52   2,117 1,089
2, ring entries last in each scan chain  5.760     -12.39   +6.93   1,889 not read
3, as 2, gated ring entries only         not read  -16.04   +6.32   1,924 not read
4, as 3, target set without ring leaves  5.668     -21.01   +6.68   1,843 1,490
======================================== ========= ======== ======= ===== ===========

Power is at TT over the whole workload with the band's final netlist and
the synthesis partition's tree netlist, against a bound of 5.548 mW at the
tree. The worst setup path of every tree is the top's reset register
``u_reset.rst_top_n`` to ``u_align0.smp_valid``, 718 ps of data through
six wire buffers across the die, launched 83 ps after the capture at SS.

Of tree 1's hold buffers, 1,296 stand in the alignment units, most of them
on scan inputs from a ring entry to the next flop of its chain. A ring
entry is clocked through its own gate, about 70 ps ahead of the port
registers beside it at FF, while the tree balances at SS. Tree 2 stitched
each eighth of the top's flops with the ring entries last, which took 228
hold buffers off and improved setup, but its placement moved a ring leaf
25 ps past the synthesis partition, so every item was delayed after it.
Tree 4 kept ring leaves out of the target, but a late ring leaf still left
its branch 28.9 ps short, so the branch's head took no shared delay and
each of its 42 leaves took its own chain, which added about 400 delay
cells. Neither change is kept. Both show that the ring gates of P1 make the
top's tree depend on where their gates are placed, by about 0.3 mW either
way, against a bound that the first tree met by 0.05 mW.

The top was then built again on the routed band and the synthesis
partition's routed database before its ECO stage, whose views give the
partition's real latency: 361, 406 and 480 ps (earliest, mean, latest) at
SS, against 245, 265 and 292 ps in release 1.2 and 296 ps mean for its tree
database. With the datapath gate, the partition's tree delays its 480
ungated registers through 45 delay buffers to the depth of the gated ones,
behind two gates, and routing added the rest. The top's target arrival
rose to 708 ps, from about 560 ps in release 1.3, so the top's own
registers took 1,428 clock delay cells:

==================================== ========= ======== ======= ===== =========== ==========
Top at the tree, routed partitions   Power mW  Setup ps Hold ps Hold  Clock delay Full load
                                                                cells cells       mW
==================================== ========= ======== ======= ===== =========== ==========
5, flow as committed                 5.755     -1.80    +7.58   2,389 1,428       8.532
==================================== ========= ======== ======= ===== =========== ==========

That is 0.21 mW over the top's bound at the tree (5.548 mW), with the clock
network at 3.08 mW in 2,080 cells. After global routing the top read
setup +12.30 ps and hold -9.81 ps before its repairs. Its detailed route was
stopped in its second pass, at 4,194 violations after 36 min, when the
session's time for runs ran out, so the top has no routed figure, no GDS
and no sign-off in this run.

The synthesis partition's datapath gate therefore costs the top about 0.4
mW of delay cells, and the partition its port register skew. Its tree must
bring the gated and the ungated registers together at a lower latency, for
instance with a shallower gated branch, before the release run.

What failed or was not checked
------------------------------

- No level of this run is signed off, and none of it is the release. The
  release run of item 6 must build every level again from one commit.
- The synthesis partition fails setup (-5.05 ps) and the clock checks (port
  register skew and one clock slew), listed in ``signoff/pending``.
- The top was not signed off, and the project's checks of the assembly
  (flat timing, skew, SLVT share, scan shift, idle power, four-state,
  wells) were not run on it.
- Full load was read with the project's stage power, not with ``make
  idle-power``, and the top's figure is at its tree. The whole copy comes
  to about 89.2 mW against the bound of 84.192 mW (4 x 9.715 + 41.838 +
  8.532 mW).
- The band's sign-off did not run the band-level bench, which came after
  its clone, and neither partition's sign-off ran the bench case
  ``gate_write``.
