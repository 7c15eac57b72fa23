Spare cells
===========

Release 1.1 had no spare cell at any level, so a change of function after
the base layers needed a new base. Every level now carries clusters of
spares, created after global placement by ``flow/spares.tcl`` and checked
by the floorplan checks. The plan and its derivation are in the
specification (Dewas-FBR specification, section Spare cells).

Trial on release 1.1's placement
--------------------------------

The insertion was tried before any rebuild on the placed databases of
release 1.1 (``4_place.odb`` of both partitions and the top's
``place.odb`` from run 2026-12-26-release), in a scratch session that
inserted the spares, legalized with ``detailed_placement``, locked them and
ran the spare part of the floorplan check. These are the counts that the
specification gives. The figures are from the final version of the script,
which holds the spares in place and moves the logic (see Placement in CI):

========= ======== ======= ======= ================ ================= ===========
Level     Clusters Spares  Ties    Largest move     Farthest cell     Reach
========= ======== ======= ======= ================ ================= ===========
fbr_band  37       546     39      4.0 um           16.1 um           17 um
fbr_synth 6        126     9       1.4 um           85.1 um           99 um
fbr_top   53       784     56      3.2 um           25.2 um           33 um
fbr_top,                                            102.0 um          140 um
channel
========= ======== ======= ======= ================ ================= ===========

The first trial of the top put four grid clusters on the band-to-synthesis
channel's crossings with the channels between bands, and the first check
of the band counted its two stacked memories as partitions with a channel
between them. Channels are now found between partitions only, by master
name, and the pieces of one channel are joined across its crossings.

The first trial also showed that ``global_connect`` skips dont_touch
cells (ODB-0383), which left every spare gate and tie off the supplies,
and the floorplan check's supply item failed on 1,170 pins. The spares'
supply pins are now connected when they are created.

Placement in CI
---------------

CI's first placement of every level with the spares (commit 6ba6b36)
failed the top's floorplan check::

    FAIL  spare places           2 clusters beyond their radius of the planned centre {c4r0 4.1 um} {c8r0 4.0 um}, 0 spares or ties not locked , 1 in a channel between partitions spare_decoder_AO22x1_1

The spares had been left free for the first legalization, which pushed
two grid clusters just past their 4-um radius and one spare of the decoder
cluster, whose centre lies at the west end of the band-to-synthesis
channel, into the channel. The spares are now placed on free sites between
the fixed cells (taps, blocks and the spares already placed) and held FIRM
through that legalization, which moves the logic round them. On release
1.1's placed databases the legalizer then moved the logic by at most 4.0
um (band), 1.4 um (synthesis) and 3.2 um (top), and the widest band
cluster used 66% of its radius. CI then placed every level from an empty
``build/`` at commit 861c0a2 and every placed check passed:

========= ========== ================== ===================== ================
Level     Spares     Widest cluster     Farthest logic cell   Reach
========= ========== ================== ===================== ================
fbr_band  546        66% of its radius  16.1 um               17 um
fbr_synth 126        39%                85.1 um               99 um
fbr_top   784        90% (``decoder``)  27.3 um; channel      33 um; 140 um
                                        102.0 um
========= ========== ================== ===================== ================

The top's ``decoder`` cluster is the widest because its centre falls at
the west end of the band-to-synthesis channel, so all its cells stand on
one side of it. Its centre, the middle of the decoder's registers, did not
move between placement and the final layout of release 1.1 (86.150,
86.572 um in both).

Clock tree
----------

The band was then built from its scan database through placement and the
clock tree with the spares (a version of the script that still cut rows
between the memories, 35 clusters and 518 spares), and the top through
the clock tree on release 1.1's partitions. The tree builder took the
spare flops as sinks, and no tree step moved a spare:

========= ================== ================== ================== ==================
Level     Setup after tree   Release 1.1        Design area        Release 1.1
========= ================== ================== ================== ==================
fbr_band  +0.05 ps           -0.03 ps           3,566 um2          3,494 um2
fbr_top   -0.38 ps           -1.07 ps           not compared       not compared
========= ================== ================== ================== ==================

Sign-off's logic checks were run on the band's tree database with spares,
as a stand-in final netlist: ``structure``, ``equiv`` and ``gatesim``
passed with the spare flops in, each a register with a constant input and
no load. ``rtl`` was started on the same files and had not finished when
this record was written.

Check on bad inputs
-------------------

``make spare-faults`` damages a placed band twice and runs the floorplan
check on each copy. With cluster ``c2r2`` removed::

    FAIL  spare clusters         37 planned, 1 missing c2r2, 0 with other cells , 0 unplanned
    FAIL  spare count            532 spares, plan 546: INVx2 76, BUFx2 38, NAND2x1 76, ...

With the ``gain`` cluster moved 20 um east::

    FAIL  spare places           1 clusters beyond their radius of the planned centre {gain 22.5 um}, ...

A locked instance cannot be moved in the database (ODB-0359), so the
damage script unlocks the cluster, moves it and locks it again. With one
cluster gone the band's reach still held (16.4 um), because its neighbours
and the focus clusters lie within 17 um of every cell.

Not checked here
----------------

The routing and ECO stages with spares, and sign-off on routed layouts,
are left to the release run. The decoder's registers that the placer puts
into the band-to-synthesis channel stand up to 44.7 um from a spare and
the clock-gate enables up to 48.7 um, beyond the top's core reach of
33 um; the specification lists them.
