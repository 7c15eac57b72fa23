Partition trees
===============

This run lays out the partitions of this tree with the clock mends that
followed run 2026-12-28-top-route, and finds that the synthesis
partition's own tree spread its registers' clocks over 110 ps, more than
the 100 ps that the whole assembly may take. It mends that at the tree
stage, builds both partitions again from commit 6c75af7 in a fresh clone
with ``build/`` a link to a new folder under ``/var/cache``, and signs them
off. The top was not built in this run (section What was not run).

The synthesis partition's tree
------------------------------

The first build of this session (commits 968526a and edf8b3b) was stopped
in detailed routing once its tree database had been read. With the
placement estimates and M5 clock wires of the tree stage, the register
clock arrivals at SS were::

    sinks 5854 min 455.3 max 564.9 mean 498.0

About 95% of the registers lay between 470 and 520 ps. The early end was
five leaves of the datapath gate with 22 registers between 455 and 467 ps.
The late end was the ungated tree, which serves about 700 registers spread
over the whole partition from four branch buffers (BUFx12), each driving 8
to 14 leaf buffers over up to 60 um. Its registers arrived from 503 to 565
ps, 147 of them after 560 ps, behind ``clknet_2_1__leaf_clk_regs``, whose
leaves stand 45 to 60 um west of their branch buffer. The clock gates are
balanced on the ungated registers' mean, so the spread of the ungated tree
itself stayed.

Four ways were tried on that database, each read with the same estimates:

============================================================  ===========================================
Change                                                        Register arrivals (ps)
============================================================  ===========================================
none                                                          455.3 to 564.9, 147 after 560
each late leaf moved up past one buffer, early ones delayed   leaves 478.0 to 591.7
the four branch buffers sized up to BUFx24                    450 to 570 in 10-ps bins, 4 after 560
the ungated root two delay buffers earlier                    one in 420 to 430, the rest 450 to 520
that, and BUFx2 delay buffers ahead of the early leaves       470.2 to 519.8
============================================================  ===========================================

A leaf moved up loads the buffer above it, which then delays every other
leaf below that buffer, so the first way made the late end later. The
fourth way moves the ungated tree as a whole onto the gated registers, and
the delay buffers then bring the early leaves and one ungated register
near the root up to within 25 ps of the mean. The tree stage now does
this after the gates' balance (commits ac88ed6 and 6c75af7, procedures
``center_ungated_tree`` and ``balance_register_leaves`` in
``flow/clock_leaves.tcl``). It skips delay buffers at the ungated root
while that narrows the span of all register arrivals, hangs the memories,
and then gives each leaf more than 25 ps ahead of the mean up to four
BUFx2. The memories' own buffers count as leaves there. The first try
stopped both partitions' tree stages, because the list of leaves took a
spare flop for a leaf (fixed in 6c75af7).

On the tree databases of this run, after the tree stage's repair, the
arrivals at SS with the memories' clock pins were:

=================  ==================================  ==================================
Level              First build (968526a)               This run (6c75af7)
=================  ==================================  ==================================
fbr_synth          455.3 to 564.9 ps, mean 498.0       468.4 to 532.8 ps, mean 496.1
fbr_band           342.3 to 393.2 ps, mean 367.0       342.3 to 393.2 ps, mean 367.0
=================  ==================================  ==================================

In the synthesis partition the root skipped one delay buffer and 35 BUFx2
went ahead of early leaves. The band's tree did not change: its ungated
root kept its delay buffers and no leaf was more than 25 ps early. Its late
end is the spare flops and ``u_gain.word_capture``. The synthesis
partition's setup after the tree's repair read -8.92 ps against -0.57 ps
in the first build, because the ungated registers now arrive earlier than
the gated registers that they capture from.

ECO stage
---------

A partition's ECO stage now keeps the routing when the in-place SLVT swaps
leave every endpoint above both margins, and no level routes again when
its repairs changed no net (commit edf8b3b). In the first build the band's
stage read one endpoint at -2.05 ps, swapped one cell and ended in 65 s::

    Setup WNS at SS (ps)                  -2.05       6.88
    Hold WNS at FF (ps)                   10.27      10.27

The same case took a full detailed route of the band, over an hour at four
threads, in the session before.

Band partition
--------------

.. figure:: 2026-12-30-partition-trees/fbr_band_gds.png
   :width: 60%

   The routed band of this run, drawn from its GDS
   (``flow/handoff/picture_gds.py``).

The band routed in 1 h 9 min of detailed routing at four threads, and its
ECO stage swapped one cell to SLVT in place and kept the routing, as in the
first build. Its sign-off, with ``--record``, ended::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.76 ps at SS, hold +10.27 ps, 4.342 mW of standard cells (bound
4.532 mW), 3,187 um2 of cells and 3,660 um2 of design area after routing.
The lines are in ``2026-12-30-partition-trees/fbr_band_signoff_lines.txt``,
and the band's rows of ``runs/signoff.csv`` are this run's.

Synthesis partition
-------------------

After the tree the synthesis partition read setup -8.92 ps and hold +9.88
ps with placement estimates. The routing stage's global routes read setup
-60.63 ps before its repair, and the setup repair, which works on 10% of
the 1,300 failing endpoints by plan, ended at -33.05 ps after resizing
3,906 cells. The hold repair then inserted 993 buffers, and the global
routes had no overflow. A build of commit 968526a before this run read
-36.33 ps after the same repair. The clock tree was not changed by the repairs: the
register arrivals on the repaired database are the tree's, 468.4 to 532.8
ps.

Its tree stage took 32 minutes and its routing stage about an hour to
reach detailed routing. The detailed route at ten threads read 12,929
violations after its first pass, which took 33 minutes, against 12,916 in the build of commit 968526a,
and 1,317 after its second, which took 52 minutes beside a CI run. It was
stopped in its third pass, when the session's time for runs ran out.

What was not run
----------------

- The synthesis partition's detailed route, ECO stage, GDS and sign-off
  did not finish, so its clock slew at typical and its port register skew
  have no figure from this layout.
- The top was not built on these partitions. Its trim of the delay stages
  (``flow/fbr_top/clock_trim.tcl``), the skew through the hierarchy, flat
  timing, the top's port register skew, the project's checks of the
  assembly and ``make handoff`` were not run on a layout of this tree's
  flow.
- The register arrivals above are the tree stage's, with placement
  estimates and the M5 clock wires of that stage, not extracted wires.
- The first build's band sign-off was not run, and its route and ECO
  figures match this run's because its tree did not change.
