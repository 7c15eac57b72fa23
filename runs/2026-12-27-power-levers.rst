Power levers at placement and the clock tree
============================================

Release 1.4 must take every level's standard-cell power at the sign-off
workload 10% under release 1.3's (specification, section Power at the
sign-off workload). This run judged the levers of the plan on release
1.3's databases of run 2026-12-27-release-1.3, one stage at a time, with
``scripts/stage_power.sh`` (run 2026-12-27-stage-power) for the power, the
stage's own timing report for setup and hold, and a clock slew read at
every register clock pin. Nothing here went to GDS, so every figure is a
stage figure and is judged against the same stage of release 1.3.

What was run
------------

Each experiment started from release 1.3's database of the stage before,
in a separate checkout and build folder, and ran the flow's own stage
script with one setting changed through the environment. The settings
that were kept are now in ``flow/cts.tcl``, ``flow/synth.tcl``,
``flow/fbr_top/config.mk``, ``flow/fbr_top/cts.tcl`` and
``flow/fbr_top/scan_swap.tcl``. Power is at TT on the whole ``workload``
run of the bench, 3,126 cycles, with placement estimates for the wires. At
the clock tree the script read the band's final figure to 0.1%, so a
difference of 0.01 mW between two trees is real.

``root_gate_states.py`` in this folder counts, at every edge that a
partition's root gate passes, whether the partition is enabled and whether
its output is valid, on the whole-run dump of run
2026-12-27-power-breakdown. Its output is ``root_gate_states.txt``. A band
is disabled in 237 of the 1,593 edges that its gate passes, and the
synthesis partition sees no valid sample at its inputs or its output in 464
of 1,652. Those edges drive the second set of levers (P5 to P7), which
needs RTL and a review of its own, and was not tried here.

Clock tree of the partitions (P2)
---------------------------------

Every band tree started from release 1.3's placed band. The tree builder's
buffer list, cluster size, cluster diameter and dummy loads were changed,
with the gate balancing buffer of the same kind. Clock slew is the worst
at any register clock pin, with placement estimates, at SS and TT:

======== ============================================ ========= ======== ======= ===== ============= =============
Tree     Settings                                     Power mW  Setup ps Hold ps Hold  Slew SS ps    Slew TT ps
                                                                                 cells
======== ============================================ ========= ======== ======= ===== ============= =============
1.3      BUFx12, 16 sinks, dummy loads                5.0657    +0.10    +10.01  2,597 43.9          37.0
A        BUFx4, x6f and x12, 16 sinks                 5.0825    -0.70    +10.01  2,598 not read      not read
B        as A, no dummy loads                         5.0370    +0.01    +10.03  2,504 not read      not read
C        as B, 24 sinks                               4.9691    +0.55    +9.75   2,494 50.7          43.7
D        BUFx4 and x6f, 32 sinks, no dummy loads      4.8444    -0.42    +10.01  2,398 112.1         76.9
E        BUFx6f, 24 sinks, no dummy loads             4.8840    +0.63    +9.19   2,612 74.5          53.7
F        BUFx6f and x12, 24 sinks within 20 um        5.0051    +0.23    +9.91   2,594 29.5          21.2
G        BUFx6f, 20 sinks within 15 um                4.9481    +0.16    +10.01  2,475 53.3          37.1
H        BUFx6f, 24 sinks within 20 um                4.8835    +0.01    +10.01  2,512 41.5          29.0
I        BUFx6f, 28 sinks within 18 um                4.8819    +0.23    +10.01  2,502 47.4          33.2
======== ============================================ ========= ======== ======= ===== ============= =============

The tree is the only thing that moves: the registers' and the logic's
power stay within 0.03 mW in every row. Given BUFx4 and BUFx6f beside
BUFx12 (A), the builder kept BUFx12, so the buffer list alone changes
nothing. Larger clusters save the most, but without a diameter they leave
far registers on a weak buffer: D put 1,007 clock pins over 60 ps at SS
and 160 over at TT, and E 27 over at SS, most of them spare flops that
stand apart from the logic. With the diameter at 20 um, H gives the
lowest power whose slew stays well inside 60 ps at SS (41.5 ps), with
setup and hold as in release 1.3, and it is the setting taken:
``-buf_list BUFx6f_ASAP7_75t_L``, ``-sink_clustering_size 24``,
``-sink_clustering_max_diameter 20`` and ``-dont_use_dummy_load``. The tree
falls from 0.917 to 0.745 mW, and the band from 5.066 to 4.884 mW (-0.182
mW, -3.6%).

The synthesis partition's trees started from its placed database of
release 1.3. Setup and hold are after the tree's repair, which in release
1.3 left -4.14 ps of setup for routing to recover:

======== ============================================ ========= ======== ======= ===== =============
Tree     Settings                                     Power mW  Setup ps Hold ps Hold  Slew SS ps
                                                                                 cells
======== ============================================ ========= ======== ======= ===== =============
1.3      BUFx12, 16 sinks, dummy loads                19.7594   -4.14    +9.94   2,376 50.2
C        BUFx4, x6f and x12, 24 sinks, no dummy loads 19.4299   -7.11    +9.05   not   not read
                                                                                 read
F        BUFx6f and x12, 24 sinks within 20 um        19.3844   -2.93    +9.58   not   not read
                                                                                 read
G        BUFx6f, 20 sinks within 15 um                19.1150   -1.49    +9.72   2,312 50.2
H        BUFx6f, 24 sinks within 20 um                19.0966   -32.98   +9.64   not   not read
                                                                                 read
======== ============================================ ========= ======== ======= ===== =============

H, the band's choice, saved the most but left the branch multipliers'
products 55 ps of clock skew between two neighbouring leaves
(``u_branch.g_mul[2].g_part[2].f[3]`` to ``u_branch.p_q[382]``, -32.98 ps).
The tighter clusters of G kept setup better than release 1.3's and saved
0.644 mW (-3.3%), with the tree at 1.93 mW against 2.57 mW, so each
partition's plan now gives its own cluster size and diameter (24 within
20 um in the band, 20 within 15 um in the synthesis partition).

Clock gates of the alignment ring (P1)
--------------------------------------

The top was synthesized with the partitions' synthesis script, which infers
a clock gate for every group of four or more registers with one load
enable, and then placed and given its tree, from release 1.3's partition
views.

============================== ========= ======== ======= ===== ======= ============== =================
Top                            Power mW  Setup ps Hold ps Hold  Gates   Cells after    Tree spread at
                                                          cells         synthesis      SS and FF, ps
============================== ========= ======== ======= ===== ======= ============== =================
1.3                            6.170     +0.04    +9.19   821   5       9,602          not read, 54.6
Every enabled word gated       not read  -38.71   -30.57  29    77      6,463          60.5, 58.5
Alignment ring only            5.370     0.00     +7.23   1,885 69      7,131          59.5, 57.5
============================== ========= ======== ======= ===== ======= ============== =================

With every enabled word gated, the worst setup path ran from ``ack_ready``
(400 ps of input delay) to the clock gating check of an acknowledge queue
word's gate, which the tree clocks ahead of its registers, and hold repair
stopped after 29 buffers with 1,194 endpoints left. Gating was therefore
limited to the alignment module, whose 64 ring entries take their enables
from the write pointer alone (design review, rows W1 and W2). Yosys's
``clockgate`` gates whole modules only: given a selection of cells or
wires it gated none, so the synthesis script keeps the hierarchy until the
gates are in when ``CLOCK_GATE_MODULES`` names the modules, and flattens
after. The tree script traces through a gate that is not a partition's
root gate, so the ring's registers join their branch and leaf and are
balanced with the delay after their gate. The top's own cells fell from
6.170 to 5.370 mW at the tree (-0.800 mW, -13.0%), mostly in the registers
(to 1.447 mW) and the logic (to 1.166 mW), while the tree kept 2.76 mW with
1,606 cells against 864. Hold took 1,885 buffers against 821. The
likely cause, not yet read path by path, is that each ring entry now takes
its data straight from the port register with no multiplexer in front,
while its clock passes one gate more. The routed top must be read for
them.

The scan stage now moves each inferred gate's test enable from its tie
cell to ``scan_en``, and the floorplan check at every level requires every
gate's test enable to come from ``scan_en`` through buffers alone. The
check first read 0 of 84 on the routed band, because repair buffers
``scan_en``, and was corrected to trace through them. On the top's tree
database with one ring gate's test enable tied low by hand it failed, as
it must::

    FAIL  gate test enables      68 of 69 clock gates take scan_en on SE, not: _11533_

Circular delay lines (P3)
-------------------------

The RTL with the circular lines was synthesized, placed and given the tree
of P2 in full, from the synthesis on, so placement differs from release
1.3's. Against tree H alone, on release 1.3's placement:

================= ========= ======== ======= ============ ========== ============= ============
Band              Power mW  Setup ps Hold ps Clock mW     Registers  Logic mW      Clock gates
                                             (cells)      mW
================= ========= ======== ======= ============ ========== ============= ============
Tree H            4.8835    +0.01    +10.01  0.745 (507)  1.391      2.748         84
Tree H and P3     4.8397    +0.28    +9.88   0.809 (598)  1.213      2.818         96
================= ========= ======== ======= ============ ========== ============= ============

The registers took 0.18 mW less, because a step now clocks one entry of a
line in place of all of them, but the read multiplexers added 0.07 mW of
logic and the twelve new gates and their leaves 0.06 mW of tree, so the
band gained only 0.044 mW from P3 (-0.9%), against the plan's 0.2 to 0.3
mW. With P2 the band is at 4.840 mW at the tree, 0.226 mW (4.5%) under
release 1.3's tree.

In the synthesis partition the same gave 18.396 mW at the tree against
19.115 mW for tree G alone (-0.719 mW), with setup -0.85 ps and hold
+5.05 ps after the tree's repair. Its registers took 0.76 mW less (5.169 to
4.411 mW), the logic 0.08 mW more and the tree 0.04 mW less, with 58 gates
against 10. With P2 the synthesis partition is at 18.396 mW, 1.363 mW
(6.9%) under release 1.3's tree.

============ ========== ========== =========== ============= =============
Level        1.3 tree   P2 or P1   P2 and P3   Bound at the  Still needed
                                               tree
============ ========== ========== =========== ============= =============
fbr_band     5.066      4.884      4.840       4.532         0.31
fbr_synth    19.759     19.115     18.396      17.768        0.63
fbr_top      6.170      5.370                  5.548         none
============ ========== ========== =========== ============= =============

The bound at the tree is each level's bound less the rise from the tree to
the final figure that release 1.3 showed in run 2026-12-27-stage-power
(0.000, 0.169 and 0.122 mW), so that it can be read against a tree
figure. The top's figures are in mW of its own cells, with release 1.3's
partitions.

Band datapath gate (P6)
-----------------------

The band with the datapath gate was synthesized, placed and given its tree
in full (at 4 threads, so its placement differs again):

================= ========= ======== ======= ============ ========== ============= ============
Band              Power mW  Setup ps Hold ps Clock mW     Registers  Logic mW      Clock gates
                                             (cells)      mW
================= ========= ======== ======= ============ ========== ============= ============
P2 and P3         4.8397    +0.28    +9.88   0.809 (598)  1.213      2.818         96
P2, P3 and P6     4.5390    +0.63    +9.96   0.898 (635)  1.088      2.553         97
================= ========= ======== ======= ============ ========== ============= ============

The gate stops 229 of the 1,592 edges that band 0's root gate passes in
the workload, and the band fell by 0.301 mW, to 7 uW above its bound at
the tree. The tree took 0.09 mW more: the ungated registers' mean arrival
moved from 287 to 379 ps, with 42 delay buffers against 13, because the
tree builder balances the few registers left on the band's clock (65
flops) against the gated ones. The gate balancing of ``flow/cts.tcl``
corrects every gate from one set of offsets, so the buffer it gave the
datapath gate (+15.7 ps) also landed on the 73 gates behind it, and 10 of
them end more than 10 ps late. Balancing the outer gate first and
measuring again before the inner ones was not tried.

The same band without P6, routed and extracted, read 4.830 mW at final,
setup +21.15 ps and hold +5.04 ps at the ECO stage, and a clock slew of at
most 42.5 ps at SS, 31.3 ps at TT and 26.1 ps at FF at every register
clock pin on the extracted wires. The slew at the tree's own buffer pins
was not read.

Unity rotations and load enables (P5, P7)
-----------------------------------------

The second set was synthesized, placed and given its tree in full, at 6
threads, on the RTL with P2, P3 and the band's P6, against the same RTL
without it in the same flow. The band's figure without it, 4.5390 mW,
came out to the last digit of the P6 row above. In the band only P5
applies, the twiddle multiplier held at a unity rotation with the
unrotated value passed on. The synthesis partition was run with P5 in the
inverse transforms' rotation multipliers and P7 (the write data as one
word loaded with each write, the combiner's input words loaded only for a
slot that is present), once with the multipliers' low halves held by the
value rule of design review row W13 (A) and once without it (B):

=================== ========= ======== ======= ============ ========== ========== ========= =========
Level and RTL       Power mW  Setup ps Hold ps Clock mW     Registers  Logic mW   Cells     Full load
                                               (cells)      mW                    after     mW
                                                                                  synthesis
=================== ========= ======== ======= ============ ========== ========== ========= =========
fbr_band, P6        4.5390    +0.63    +9.96   0.898 (635)  1.088      2.553      19,190    10.148
fbr_band, P6 and P5 4.3626    +0.46    +10.01  0.880 (636)  1.070      2.413      18,752    9.738
fbr_synth, P3       18.3959   -0.85    +5.05   1.890 (651)  4.411      12.095     63,810    not read
fbr_synth, A        18.3621   -9.64    +9.68   1.994 (736)  4.128      12.240     66,238    not read
fbr_synth, B        18.1774   -0.90    +9.85   1.870 (695)  4.143      12.164     65,113    39.239
=================== ========= ======== ======= ============ ========== ========== ========= =========

The full-load column is the same stage with the activity of the workload's
throughput window (cycles 2,071 to 3,094), which ``scripts/stage_power.sh
--window sustained`` cuts from the run. On release 1.3's routed band it
read 10.143 mW against the power breakdown's 10.133 mW for ``u_band0``.
At full load the band with P2, P3 and P6 is where release 1.3 was (10.148
against 10.143 mW final), and P5 takes it 0.41 mW lower. The synthesis
partition with B reads 39.239 mW against release 1.3's 42.889 mW.

P5 takes the band 0.176 mW under P6 alone at the tree, which leaves 0.17
mW under its bound there. In the synthesis partition the value rule of A
saved register power (-0.28 mW) but took it back in the comparators and
the gates that synthesis inferred from the new enables (85 more tree
cells), and cost 9 ps of setup. B keeps the register saving with less
logic and saves 0.219 mW with setup as before, so B is taken. The
synthesis partition is then 0.41 mW above its bound at the tree, so it
needs its datapath gate (P6).

Synthesis datapath gate (P6)
----------------------------

The synthesis partition with its datapath gate, on the RTL of B, was
synthesized, placed and given its tree in full at 6 threads. The tree
script now balances the gates behind another gate after that gate, from
arrivals measured again (``flow/clock_leaves.tcl``). On the band, whose
datapath gate needed no correction in the first pass, the new order gave
the same tree to the last digit (4.3626 mW, setup +0.46 ps).

=================== ========= ======== ======= ============ ========== ========== ========= =========
Synthesis partition Power mW  Setup ps Hold ps Clock mW     Registers  Logic mW   Cells     Full load
                                               (cells)      mW                    after     mW
                                                                                  synthesis
=================== ========= ======== ======= ============ ========== ========== ========= =========
B                   18.1774   -0.90    +9.85   1.870 (695)  4.143      12.164     65,113    39.239
B and P6            16.7258   -1.13    +9.82   1.728 (754)  3.739      11.259     65,328    41.294
=================== ========= ======== ======= ============ ========== ========== ========= =========

The gate passes 1,229 of the 1,651 edges that the partition's root gate
passes in the workload. It stops 422, all of them between edges 1,235 and
1,908, while the coefficients are written and the bands are enabled
again. The partition fell by 1.452 mW, to 1.04 mW under its bound at the
tree. The logic took 0.9 mW less as well, because the multipliers no
longer see the constant and sample registers change in the stopped
edges. The ungated registers' mean arrival at SS rose from 385 to 498 ps,
with 45 delay buffers from the tree builder, because only 480 registers
hang on the partition's clock without a gate, against 4,986 behind it.
After balancing, every gate's registers lie between -32.2 and +8.8 ps of
the ungated ones.

At full load the same tree reads 41.294 mW against B's 39.239 mW. The gate
is open in every edge of that window, so the 2.06 mW come from the
placement, not from the gate. Timing-driven placement kept 10,140
placement buffers against 7,694 for B, and the tree's hold repair added
4,820 hold buffers against 3,898, with the logic at 28.42 mW against
26.97 mW. The netlists after synthesis differ by 215 cells, and the
placement of P6 started from setup -37.8 ps against -21.6 ps. How much of
that is the gate's own effect on placement and how much the spread
between two placements of nearly the same netlist was not measured, and
the full-load figure is at least that uncertain.

Levers judged and not taken
---------------------------

================================ ========= ================================= ====================================
Lever                            Level     Result                            Reference
================================ ========= ================================= ====================================
Placement without its repair     fbr_synth setup -211.45 ps after placement  -27.89 ps, release 1.3's placement
buffers                                    (TNS -160,382 ps), 9,873 um2
The same                         fbr_band  setup -3.42 ps after placement,    +2.58 ps, 3,274 um2, 4.2078 mW
                                           3,304 um2, 4.2789 mW
Area-oriented logic mapping      fbr_band  20,560 cells, setup -124.36 ps     18,853 cells, +2.58 ps
                                           after placement
Power recovery by downsizing     fbr_band  stopped after ten minutes in its  setup slack +0.5 ps at the tree,
after the tree                             first pass, no figure             nothing to recover
================================ ========= ================================= ====================================

Placement without its repair buffers is ``global_placement
-keep_resize_below_overflow 0``, and the area-oriented mapping is ``ABC_AREA
= 0``. The synthesis partition's 8,284 placement buffers carry its timing,
so they stay. Without them the band took more power at placement, not less (4.279
against 4.208 mW, ideal clock), because the repairs after placement then
sized up more gates.

Not run or not read
-------------------

- No lever went to GDS, so slew, skew and timing on extracted wires are
  not known yet (design review, row W7).
- P4 is held back (design review, row W9).
- The top with every enabled word gated was not read for power, because
  its timing ruled it out.
