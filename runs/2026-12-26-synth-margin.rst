Synthesis partition setup margin
================================

Release 1.1 left the synthesis partition with +2.8 ps of setup slack at SS,
the smallest margin of the design and its flat figure, against +4.8 ps in
release 1.0. Its placement had started 4 ps worse after the M6 supply
straps moved the west pins. Both releases' final databases were timed again
at SS (``final.odb``, ``final.spef``, ``final.sdc``, propagated clocks),
which reproduced the flow's +4.84 and +2.78 ps, and their worst 50 paths
were read one by one.

Stage by stage
--------------

=============================== ================ ================
SS setup WNS (ps)               Release 1.0      Release 1.1
=============================== ================ ================
Placement, start of repair      -76.4            -92.0
Placement                       -24.19           -28.09
Tree                            -1.45            -3.08
Routing                         -4.15            +2.12
ECO repair                      +4.84            +3.63
SLVT swaps (27-28% to 22%)      not run          +2.78
=============================== ================ ================

The placement deficit did not last: routing came out 6.3 ps better in
release 1.1. The violators at placement move between identical multiplier
copies from one release to the other (``g_fft[0]``'s multiplier -2.04 ps
in 1.0 and -16.61 ps in 1.1, ``g_fft[2]``'s -1.84 and -0.55 ps). Of the
final 2.06 ps, 0.85 ps went in the SLVT swaps that release 1.1 added, and
the rest is the difference between two equally good placements.

The paths
---------

All 50 worst paths of either release are register to register inside the
FFT and twiddle multipliers, the branch adders and the butterflies. None
touches a port, a memory or a west pin. The worst endpoints of each
release have 10 to 67 ps in the other one, so these are different paths of
the same kind, not the same paths made worse. Release 1.1's top 20:

- about 790 ps of data path through 20 to 30 cells, of which XOR and XNOR
  chains take 200 to 400 ps, buffers 30 to 160 ps and wire 8 to 28 ps, so
  they are bound by logic depth and not by placement;
- SDFHx1 launch flops with seven loads take 100 to 117 ps from clock to
  output, where SDFHx4 takes about 50 ps, and one of them
  (``g_fft[1].u_fft.co_re[19]``) starts five of the twenty;
- 172 of their logic cells are LVT, the swaps' work, about 260 ps of each
  path (release 1.0: 6). Each swap was chosen on its own slack of 40 ps, so
  several on one path pulled it to the floor, which allowed 1 ps of loss;
- the launch clock arrives 45 to 56 ps after the capture clock. 30 of the
  50 launch behind a clock gate and capture on the register tree, which the
  tree builder builds from the port apart from the gates' tree, so these
  paths get no reconvergence credit, where paths within one tree get up to
  32 ps. This is the same in both releases.

The causes that the pin move suggested were checked and ruled out. Only
the 77 west pins moved (6.5 um on average, 21.4 um at most), and their
paths have 135 ps or more (``cfg_*`` inputs 135 ps in 1.0, 184 ps in 1.1).
Paths into the memories have 233 and 354 ps, paths out 461 and 448 ps.
The mean register clock arrival rose 6.5 ps, which costs under 1 ps of
derate. Neither global route overflows (M6 use 2.9% and 3.6%), and the
port budgets do not bind (worst input 72 and 46 ps). A placement of
release 1.1's floorplan with the pins put back at release 1.0's places
matched release 1.0's log line for line up to the repair (-76.395 ps), so
the moved pins alone changed the placement. That run was stopped during
its repair by a ``pkill`` meant for another placement, and its final
slack was not measured.

Fix
---

The one cause that a flow change can remove is the swaps' loss. The
swap step (``flow/vt_recovery.tcl``, ``flow/eco.tcl``) now holds the worst
slack exactly, and leaves SLVT any cell whose inputs load a net with less
than the 40 ps asked of the cell itself. The first kind of swap slows a
critical driver through the LVT pin's load, which is why an exact floor
had refused nearly every chunk before. On release 1.1's final synthesis
partition, asked to go on from 22% to 20%:

=========================== ======================= =======================
Rule                        1 ps of room            exact, input nets held
=========================== ======================= =======================
Cells swapped               1,497                   1,497
Kept SLVT by the floor      31                      50
SLVT after                  20.0%                   20.0%
Setup WNS at SS after       +2.73 ps                +2.78 ps
Hold WNS at FF after        +8.60 ps                +8.60 ps
=========================== ======================= =======================

With the new rule the release 1.1 build would have ended at +3.63 ps, the
ECO repair's figure. The release 1.2 run gives the figure of the rebuild.

Left open
---------

- Reconvergence credit on gated-to-ungated paths: a shared trunk for the
  clock gates and the register tree could give back up to about 30 ps on
  30 of the 50 worst paths. It changes the tree builder's set-up and was
  not tried.
- Choosing swap candidates by path rather than by cell and net was not
  tried.
- Larger launch flops on the multipliers' high-fanout registers were not
  tried.
- No tree, route or ECO stage was run for the pin experiment, and no hold
  or FF-corner figure was read for it.
