Top level closure pass
======================

This run took ``fbr_top`` once more from synthesis to GDS against the views
of the routed partitions (``build/fbr_band/final/final.odb`` and
``build/fbr_synth/final/final.odb``), to close the top's misses of run
2026-12-25-full-pass. The partitions were not rebuilt. The flow was that of
commit dcb355e for the grid and of commit 8d21dec for the clock tree
without its register offset, which came after the run (see Clock tree
below). Sign-off ran on the result with the partitions' reports of the full
pass.

The whole make run took 60 minutes on 4 threads: 3 minutes for the
partition views, 1 for synthesis, floorplan, grid, bump sources and
placement together, 2 for the drop analysis, 2 for the clock tree, 52 for
routing (45 of them in detailed routing) and under 1 for the GDS.

Clock tree
----------

The slew miss came from the balance stage, which put each leaf's BUFx2
chain between the leaf buffer and its registers::

    fail slew/func/TT: 132.91 ps (at most 60), u_gating.band_gate_en[3]$_SDFF_PN1_/CLK; 1843 of 2031 pins over

The stage now gives every leaf a buffer that drives its registers and
nothing else, and puts the delay ahead of it. Each register branch takes
four fifths of the delay that all its leaves lack ahead of its head buffer,
so the leaves share most of their delay and the buffer count fell from
1,198 to 493. Each partition pin is driven from a BUFx12 of its own. Before
that, the synthesis partition's pin loaded its gate so much that the gate's
own registers moved 75 ps once the partition's delay went in, and the
target rose to 678 ps.

The flat skew counts every register, and a band's own registers spread over
71 ps at SS, so every item is now aligned on the middle of its spread
rather than its mean. A last pass swaps chain stages to SLVT (3.3 ps
faster) or RVT (6.1 ps slower) to bring each item within a step of the
target. At the tree stage the partitions' middles then lay within 2.0 ps of
each other at SS, the worst clock slew at the top's registers was 48.1 ps
at SS, and the estimated flat skew 72.9 ps at SS and 76.4 ps at FF.

The routed result missed the skew by far, because of the grid (see Power
grid): a tree net of the synthesis gate's registers ran from the north
strip around the synthesis partition to the channel::

    FAIL  clock_skew/func/slow  186.4 ps over 20043 sinks (limit 100 ps), 583.1 to 769.4 ps
    FAIL  clock_skew/func/fast  184.8 ps over 20043 sinks (limit 100 ps), 348.8 to 533.6 ps

Without the channel's 133 band-to-synthesis registers, some of which hang
on that net, the registers spread from 583.1 to 678.8 ps at SS (95.7 ps),
against 77 ps estimated at the tree stage with the late derate. The synthesis partition's registers
came out 15 ps earlier against the bands' than the tree stage estimated,
which is not yet explained.

Aligned on the partitions, the top's registers lost the late clock that the
old chains had given them. The paths from ``u_band3/cfg_done`` across the
die into the acknowledge queue then missed setup by 80 ps at global route.
The tree stage now aligns the top's registers 25 ps after the partitions'
middle, which keeps them inside a band's spread. Run at the tree stage on
this run's placement, that took the worst slack after repair from -44.4 to
-17.3 ps, with the estimated flat skew unchanged (72.7 ps at SS and 77.0 ps
at FF). It has not been routed.

Hold and scan enable
--------------------

The tree and route stages now free ``scan_en`` for their repairs, as
placement does. Its net is rebuffered after the tree, and the scan enable
pin of the synthesis gate's enable register left the slew report (0.337 ns
before). The hold misses on the channel's scan inputs came back larger,
because their clock came through the detoured net::

    fail hold/func/FF: -0.029568 ns (at least 0), u_sub_stage.sub_first$_SDFF_PN0_/QN to u_sub_stage.sub_i[42]$_DFF_P_/SI; 8 of 4673 endpoints miss

At global route the same paths had 8 ps of slack. The detoured net's two
loads also break the slew limit (0.437 ns against 0.32 ns), and a data net
of 40 loads in the decoder (``net2876``) reaches 0.379 ns, both worse after
detailed routing than at global route.

Power grid and static drop
--------------------------

The drop analysis of the flow (``drop.tcl``) now reads the partitions' own
power from their sign-off runs (band 12.63 mW, synthesis 48.18 mW), the
platform's sheet resistances (M8 and M9 at M7's 0.401 ohm a square), the
typical supply of 0.7 V and the bump points as the only sources. On the old
placed database it read 8.71%, against sign-off's 8.60% at the same place,
the middle of the synthesis partition, where the analysis feeds the
partition's current in along each supply pin.

================================================ =========== ===========
Grid (flow's analysis)                           VDD         VSS
================================================ =========== ===========
Full pass, on its placed database                8.71%       7.09%
M8 and M9 1.8 um at 5.6 um, pad tiled            2.14%       2.44%
and M6 and M7 at 2.7 um                          1.52%       1.95%
and M9 pitch 5.556 um, symmetric under pads      1.48%       1.80%
and M7 at 1.35 um over the synthesis partition   1.40%       1.44%
================================================ =========== ===========

The rows after the first were read on the grid alone, without the top's
cells, which move them by less than 0.01 points. M8 and M9 may not be
wider than 2 um, and long edges need 1 um between them, so the mesh is at
its densest. The run used the last grid, and
sign-off read the same as the flow::

    Percentage drop  : 1.41 %     (VDD, sign-off)
    Percentage drop  : 1.43 %     (VSS, sign-off)

The M7 straps over the synthesis partition left one track between straps,
and the tree net above went 260 um around the partition on M4 and M5
(97.7 um on M5 and 163.2 um on M4), where global routing had crossed it.
The flow is back at the 2.7-um M7 straps over the partition, which leaves
VSS at 1.80% in the flow's analysis.

The bump sites now assume four recombiners at a 400-um pitch, eight bump
pitches, so that every copy sees the grid at the same offset (columns from
17.888 um, rows from 21.61 um). Each pad is tiled with source points on the
three straps of its net under it, 480 points for each net.

Physical verification
---------------------

The wells miss is the same 707 n-wells as in the full pass. Every one of
them lies inside a partition: the bands hold 136 n-wells each and the
synthesis partition 163, 707 in all, and each holds its partition's
``TAPCELL_ASAP7_75t_L`` cells in the merged GDS. The check does not count
the partitions' taps at the top, while both partitions pass it on their
own. The top's own 677 n-wells all reach a tap. ``make -C flow/fbr_top
wells`` now checks every n-well of the GDS, partitions included, for a tap
within 30 um along its row. It passes on all 1,384 n-wells of the full
pass's GDS, and failed on 364 once the top's taps east of 300 um were
removed. The rows were not changed.

Logic checks
------------

The synthesis partition's scan inputs are now held at 0 in the
``[[inserted]]`` entry, next to ``scan_en``, because the layout rewires
them through the top's flops and lockup latches, and the partition ignores
them while ``scan_en`` is low. equiv and rtl then compare every register,
output and macro input, and pass (30 and 35 s on the full pass's layout).

Results
-------

=============================== ============================== ==============================
Figure                          Full pass                      This run
=============================== ============================== ==============================
Clock slew at typical           132.9 ps, 1,843 pins over      45.0 ps, none over
Flat skew, SS / FF              108.0 / 119.9 ps               186.4 / 184.8 ps (detour)
Hold at FF                      -22.3 ps, 4 endpoints          -29.6 ps, 8 endpoints
Hold in mode shift, flat        -0.04 ps at FF                 -11.9 ps at FF
Scan enable slew                0.337 ns                       under 0.32 ns
Worst pin slew                  0.337 ns                       0.437 ns (detoured clock net)
Static drop VDD / VSS           8.60% / 7.03%                  1.41% / 1.43%
lvs wells                       707                            707, all inside partitions
equiv, rtl                      8 macro inputs differ          pass
Setup at SS                     -22.8 ps, 3 endpoints          -21.5 ps, 6 endpoints
=============================== ============================== ==============================

The worst setup path is now inside the decoder (``u_decoder.band_en[1]``
to ``band_delay[12]``, 806 ps of data through long wires to the band
strip), where the capture leaf came out 40 ps before the launch leaf. The
``cfg_valid`` path of the full pass waits for the skid buffer of the RTL
batch, which was not merged.

Sign-off verdict
----------------

``signoff run signoff/fbr_top.toml`` on this run, with the pending list of
the full pass:

======================= ======================================================================
Check                   Result
======================= ======================================================================
equiv, rtl              pass
clocks                  slew passes at typical, so the pending row is stale
ir                      1.41% and 1.43% pass, so the pending row is stale
lvs                     open: wells, the 707 partition n-wells
electrical              open: 0.437 ns at the detoured tree net's loads
slack                   open: setup -21.5 ps at SS, hold -29.6 ps at FF
levels                  open: the synthesis partition is OPEN at its own level
drc                     pass in 4,341 s, 0 violations (520,599 stock markers, 137,082 before)
record                  fail: cell area 1,647.4 um2 against the recorded 1,766.1 um2
======================= ======================================================================

The other checks passed. The cell area fell with the 705 balance buffers
that the tree no longer needs, and the figure was not recorded again. The
last line::

    SIGNOFF FAIL fbr_top (not signed off): 23 passed; failed: ir, clocks, record; open: lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

ir and clocks failed only on their stale pending rows, which are now
updated.

Not run
-------

The grid with the 2.7-um M7 straps over the synthesis partition and the
tree stage with its register offset were not routed, so neither the skew
nor the hold of the flow at its last commit is known. The scan shift, idle
power, SLVT share and four-state checks were not run on this layout.
