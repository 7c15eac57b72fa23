Integration notes
=================

``fbr_top`` is one recombiner, a hard block of 385.776 x 193.22 um that
you place four times on the digitizer die. Each copy takes the four bands
of one input channel on its south edge and delivers the wideband output on
its north edge. The ports, packets and timing at the ports are given in the
interface document (Dewas-FBR interface), and the floorplan, grid and clock
structure in the specification (Dewas-FBR specification).

Every measured figure below names the run that it comes from, and comes
from the reports of ``make handoff`` (section Hand-off files) of that run.

.. figure:: ../runs/2026-12-26-release-1.2/fbr_top_gds.png
   :width: 100%

   The routed block drawn from its GDS up to M4, with the partitions' own
   cells and wires and the memories in red (run 2026-12-26-release-1.2).

Placement
---------

Place the four copies side by side in one row, all in orientation R0, with
their origins 400 um apart in x and at the same y. Neighbouring copies are
then 14.224 um apart. The band inputs of every copy face the converter
interfaces on the south edge, band 0 to band 3 from west to east. The
wideband output faces the acquisition memory writer on the north edge, and
configuration, acknowledge, reset and scan are on the west edge.

The drop analysis fed each copy from bump sites on a 50-um grid, 8 columns
by 4 rows, with the first site 17.888 um east and 21.610 um north of the
block's lower left corner. VDD and VSS alternate in a checkerboard, with
VDD on the first site. Place the first copy so that the die's bump grid
meets these sites. The pitch of 400 um is eight bump pitches, so every copy
sees the bump grid at the same offset and with the same order of VDD and
VSS, and the one drop analysis holds for all four. This settles design
review C4.

Supplies
--------

============ ================================================================
Item         Value
============ ================================================================
Nets         ``VDD`` (0.7 V) and ``VSS``, one supply domain
Supply pins  the M9 straps: 68 of VDD and 69 of VSS, 1.76 um wide, on a
             5.556-um pitch, with horizontal straps of the same size on M8
             below
Signals      M7 and below. M8 and M9 carry power only
Drop budget  1.5% of the supply inside the top and 1.0% inside each
             partition, which add to the 2.5% of each rail
============ ================================================================

The bump sites under a copy must reach the M9 straps that the drop analysis
used, which are listed in ``flow/fbr_top/bumps.toml``. The drop inside the
block at the sign-off workload is given in the section Results at hand-off.

Clock
-----

``clk`` enters on the south edge between band 1 and band 2 and is the only
clock. Five root clock gates sit behind it, one for each partition, so a
copy with its bands disabled draws almost no clock power. The block's own
tree brings ``clk`` to every register and memory. Balance your tree to the
mean insertion delay below, which is counted from the ``clk`` pin with a
BUFx4 driving it. The Liberty view of ``fbr_top`` holds this latency inside
its arcs, so a chip-level timing run with that view needs no extra latency.

======== ========== ========== ========== ========== ======================
Corner   Earliest   Mean       Latest     Spread     Run
======== ========== ========== ========== ========== ======================
SS       543.7 ps   581.2 ps   622.3 ps   78.6 ps    2026-12-26-release-1.2
TT       405.0 ps   443.4 ps   473.8 ps   68.7 ps    2026-12-26-release-1.2
FF       325.8 ps   363.3 ps   390.8 ps   65.0 ps    2026-12-26-release-1.2
======== ========== ========== ========== ========== ======================

The figures are over all 20,561 register and memory clock pins of a copy,
the 442 spare flops among them.
The spread is within the specification's 100 ps at every corner.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every
input is timed with a BUFx4 driver and every output with a 4-fF load, and
every minimum delay is 0 ps.

=================== ================ ================ ===================================
Ports               Mode func        Mode shift       Notes
=================== ================ ================ ===================================
``band*``           input 360 ps     input 360 ps
``cfg_*``           400 ps both ways 400 ps both ways
``ack_*``           400 ps both ways 400 ps both ways
``wb_*``            output 445 ps    output 445 ps
``scan_in``,        4 ns, no path    4 ns both ways   in mode func the chains carry no
``scan_out``        timed                             data, so their paths are cut
``scan_en``         not timed        not timed        held by case analysis (section Scan)
``rst_n``           888 ps at most   888 ps at most   to the reset synchronizer, with no
                                                      hold check
=================== ================ ================ ===================================

The clock period is 888 ps in mode func and 10 ns in mode shift, with 25 ps
of setup and 8 ps of hold uncertainty in both.

Reset
-----

Reset is defined in the interface document (Dewas-FBR interface, section
Reset). It gives the minimum length of ``rst_n`` low (8 cycles of a running
clock), what a reset returns to its reset state and what it keeps (the
memories' contents), and the first edge at which each port takes a transfer
after ``rst_n`` rises. The frame timing that follows is in its section
Frame boundaries.

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer inside each copy, so you can drive all four copies from one
chip reset. Because the release is asynchronous, two copies can leave reset
one edge apart, and their frame timers then differ by that edge.

Scan
----

Each copy has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chain ``2·b + c`` passes chain ``c`` of band ``b``, an eighth of the top's
own flops and one chain of the synthesis partition, in that order, with two
lockup latches between the band chain and the synthesis chain. Every chain
shifts on the rising edge of ``clk``.

========= ================ ========== ============ ============ ======================
Chains    Flops            Band       Top          Synthesis    Run
========= ================ ========== ============ ============ ======================
0         2,508            1,532      261          715          2026-12-26-release-1.2
1 to 7    2,509 or 2,510   1,532      261 or 262   716          2026-12-26-release-1.2
========= ================ ========== ============ ============ ======================

Shift at 100 MHz (10 ns), the period of mode shift. A full load of the
longest chain takes 2,510 cycles, 25.1 us. ``scan_en`` is held by case
analysis in both modes and so is not timed: change it only while ``clk`` is
stopped, or at least one shift period before the next rising edge. Hold it
low in normal operation, which also lets the root clock gates close.

Spare cells
-----------

Every level carries spare cells in its base layers, for a change of
function made in metal alone. The clusters, their kits and their reach are
derived in the specification (Dewas-FBR specification, section Spare
cells). Each kit holds 14 LVT cells: two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1, an XNOR2x1, an AO22x1 (the
two-input mux) and two SDFHx1 scan flops, with a TIELOx1 on all their
inputs. A focus cluster holds two kits.

========= ============ ============ ======================================== ==========================
Level     Grid         Focus        Spares                                   Run
========= ============ ============ ======================================== ==========================
fbr_band  35 clusters  ``gain``,    546 in each band copy, 2,184 in all      2026-12-26-release-1.2
                       ``config``
fbr_synth 3 clusters   ``coef``,    126                                      2026-12-26-release-1.2
                       ``seq``,
                       ``branch``
fbr_top   50 clusters  ``decoder``, 784                                      2026-12-26-release-1.2
                       ``ack``,
                       ``pack``
========= ============ ============ ======================================== ==========================

``build/handoff/LEVEL/LEVEL.spares.csv`` lists every spare and tie of a
level with its cluster, master and place in the level's own coordinates.
A band's spares stand at the same places in every copy: add the copy's
origin (all copies are R0). Find them in a session by name:
``get_cells spare_*`` gives the spares, ``get_cells sparetie_*`` the ties,
and the cluster is the second field of the name (``spare_c2r3_NAND2x1_1``
stands in cluster ``c2r3``).

To use a spare in a change:

1. Pick a spare of the right kind in the cluster nearest the logic that
   changes. Its distance sets the wire delay that the change adds (about
   0.9 ps per um at SS for an x1 spare).
2. Disconnect the inputs that the change needs from the cluster's tie net
   and connect them, and the output, to the nets of the change. The other
   inputs of the spare stay tied.
3. A spare flop is already on the clock tree. Wire its ``D`` and ``QN``.
   To scan it, move it into the nearest chain link (its ``SI`` from the
   link's source, its ``QN`` to the link's load) and connect ``SE`` to the
   nearest ``scan_en`` branch. Left unscanned, only its own faults are lost.
4. Reroute only the changed nets, so that every cell, fill and base layer
   stays as it is. Sign-off's ``frozen`` check with ``base_layers`` then
   holds the change to metal.

The spares and ties are locked in place and the gates and ties are
dont_touch, so a session that repairs timing leaves them alone. Take the
dont_touch off the spare and off its tie net before rewiring them.

Hand-off files
--------------

``make handoff`` writes the hand-off files of every level from its final
files in ``build/LEVEL/final``, so it always takes the last run's layout.
``make signoff`` runs it after the sign-off of every level, whose drop
reports it needs. It fails when a file cannot be made, and lists each file
in ``build/handoff/MANIFEST.txt`` with the command and commit that made it.
A check that runs but fails (a negative slack, for example) still gives its
report, and its verdict is listed at the end of the manifest.

======================================= =======================================================
File in ``build/handoff/``              Contents
======================================= =======================================================
``LEVEL/LEVEL.gds``                     layout. The top's holds the partitions' own layouts;
                                        the memories are empty cells, because the kit ships
                                        no layout for them
``LEVEL/LEVEL.v``                       netlist without fill, tap and decap cells
``LEVEL/LEVEL_physical.v``              netlist with every cell and its supply pins
``LEVEL/LEVEL.lef``                     abstract; ``fbr_top.lef`` is the one for the die
``LEVEL/LEVEL_CORNER.lib``              timing view at slow, typical and fast, with the
                                        clock latency inside the arcs
``LEVEL/LEVEL.spef``                    extracted parasitics. ASAP7 has one extraction rule
                                        set, so this one file serves every corner
``LEVEL/LEVEL.MODE.sdc``                constraints of modes func and shift. They source
                                        ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``
``PARTITION/PARTITION.budgets.sdc``     the port budgets that the partition is closed against
``LEVEL/LEVEL.pins``                    pin plan: pin, side, layer and position
``LEVEL/LEVEL.spares.csv``              every spare and tie with its cluster, master and place
``reports/flat_timing/``                flat timing of the assembled design, modes func and
                                        shift at SS and FF: worst paths, endpoints and a
                                        slack histogram
``reports/clock_skew/CORNER/``          clock arrival at every register and memory, by level
``reports/budgets.rpt``                 time taken outside each partition port against its
                                        budget
``reports/ir/LEVEL.rpt``                worst static drop of each rail and where it lies
``reports/power/RUN.rpt``               standard-cell power of each level in the bench's
                                        ``workload`` and ``idle`` runs
======================================= =======================================================

LEVEL is ``fbr_band``, ``fbr_synth`` or ``fbr_top``, and PARTITION one of
the first two.

Releases
~~~~~~~~

Release 1.3 changed the top in metal alone (specification, section Phase
bit in the acknowledge), so both partitions and every base layer of its top
are those of release 1.2. Its hand-off, built from commit 7fc0d2f, held
both tops:

================================== =========================================================
Files in ``build/handoff/``        Release
================================== =========================================================
``fbr_band/``, ``fbr_synth/``      1.2 and 1.3, the same partitions
``fbr_top/``                       1.2, the top as routed, ack bit 0 always zero
``fbr_top_eco1/fbr_top.*``         1.3, the changed top: the same views as ``fbr_top/``,
                                   under the same cell name ``fbr_top``
``fbr_top_eco1/eco.rpt``           the change for integration: the mask layers that change,
                                   the spares used and left, the nets added and rerouted
================================== =========================================================

The abstract, pins and Liberty of the two tops differ only in the timing of
``ack_data[0]``, which release 1.3 drives from a register. A die that takes
release 1.3 needs new masks for the layers that ``eco.rpt`` lists and no
other: in run 2026-12-27-release-1.3 these were M1 to M6 and V1 to V5,
since no wire of the change reached M7.

This tree synthesizes the phase bit with the rest of the top, so ``make
handoff`` writes one set of views for each level, and every level is built
anew. Rebuild the files as follows:

=============================== ==============================================================
Command                         Result
=============================== ==============================================================
``make final``                  every level to GDS, in ``build/LEVEL/final``
``make handoff``                the files above, from whatever ``make final`` left last
``make handoff SIGNOFF_RUNS=D`` the same, with the drop reports of the sign-off runs in
                                ``D/LEVEL`` in place of ``build/signoff/LEVEL``
``make signoff``                ``make final``, the sign-off of every level and the checks
                                of the assembled design, then ``make handoff``
``make gds-picture RUN=NAME``   a picture of the routed top from its GDS, into ``runs/NAME``
=============================== ==============================================================

Results at hand-off
-------------------

The figures below come from the reports of ``make handoff`` for release
1.3 (the changed top with release 1.2's partitions) in run
2026-12-27-release-1.3. Release 1.2's figures are in the record of
run 2026-12-26-release-1.2. They differ most in flat hold at SS in mode
func (+1.3 ps there, on the input ``ack_ready``, which the change's new
inverter slowed) and flat hold at FF in mode shift (+4.4 ps there).

=============================== ============================================== ======================
Figure                          Value                                          Run
=============================== ============================================== ======================
Flat setup slack, func at SS    +3.5 ps, 0 of 41,397 endpoints negative        2026-12-27-release-1.3
Flat hold slack, func at SS     +18.1 ps                                       2026-12-27-release-1.3
Flat hold slack, func at FF     +8.9 ps, 0 of 41,395 endpoints negative        2026-12-27-release-1.3
Flat hold slack, shift at FF    +6.3 ps                                        2026-12-27-release-1.3
Static drop, fbr_band           VDD 0.54%, VSS 0.59%, at the gain memory       2026-12-27-release-1.3
Static drop, fbr_synth          VDD 0.43%, VSS 0.48%, at history bank 2        2026-12-27-release-1.3
Static drop, changed top        VDD 1.13% at ``u_synth``, VSS 0.98% at         2026-12-27-release-1.3
                                ``u_band1``
=============================== ============================================== ======================

Standard-cell power at TT, from the bench's runs on the final netlists with
their parasitics (memories left out, since their power is an assumed
figure of 1.5 or 3 mW each):

============ ============ ============ ======================
Level        Workload     Idle         Run
============ ============ ============ ======================
top's own    10.00 mW     2.51 mW      2026-12-27-release-1.3
each band    10.14 to     0.08 mW      2026-12-27-release-1.3
             10.16 mW
fbr_synth    42.95 mW     0.92 mW      2026-12-27-release-1.3
whole copy   93.55 mW     3.76 mW      2026-12-27-release-1.3
============ ============ ============ ======================

The top's own idle power rose from 1.67 mW in release 1.1 with the spares:
its clock tree now reaches the spare clusters, and the 112 spare flops take
clock power (run 2026-12-26-idle-power).

The flat run in mode shift times every scan chain from ``scan_in`` to
``scan_out``, across the lockup latches at the partition edges. The
sign-off command's well check of the top stays open, as listed in
``signoff/pending``, so the block is not signed off (see the README).
Setup and hold of paths that touch a memory are
estimates, because the memory models have a typical view only, and so are
the drop and power figures, whose memory power is an assumed figure.
