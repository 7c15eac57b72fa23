SLVT share of each level
========================

The specification's SLVT limit is a share of cells (25% at most), and
``make slvt-share`` judged it over the assembled design alone, with the
bands counted four times (21.0% in release 1.0). Each partition is handed
over and signed off as a block of its own, so each level is now held to it
too. On release 1.0's final databases the check fails::

    PASS  slvt_share fbr_band  18.9% (4218 of 22332 cells), limit 25%
    FAIL  slvt_share fbr_synth 27.2% (20234 of 74483 cells), limit 25%
    PASS  slvt_share fbr_top   1.1% (149 of 13831 cells), limit 25%
    PASS  slvt_share  21.0% (37255 of 177642 cells, bands counted 4 times), limit 25%

Where SLVT comes from
---------------------

The synthesis partition of release 1.0, counted at each stage (fill, taps
and memories left out):

========== ======== ================ ============== ===============
Stage      Cells    SLVT             SLVT buffers   SLVT inverters
========== ======== ================ ============== ===============
Synthesis  63,453   16,818 (26.5%)   1,658          862
Placement  69,841   15,093 (21.6%)   0              819
Tree       72,930   16,440 (22.5%)   218            1,039
Routing    74,481   20,221 (27.1%)   661            1,550
ECO        74,483   20,234 (27.2%)   667            1,550
========== ======== ================ ============== ===============

Synthesis maps with LVT, RVT and SLVT, and placement's repair, which runs
with ``-skip_vt_swap``, brings the share down to 21.6% as it replaces
synthesis's buffers. The tree stage's setup repair adds
about 1,300 SLVT cells, and the routing stage's, on global-route
parasitics, about 3,800, because threshold swaps are the cheapest move
that ``repair_timing`` has. That stage works on the worst tenth of
the endpoints, so many of those cells end with slack to spare once routed.

Fix
---

The ECO stage (``flow/eco.tcl`` with ``flow/vt_recovery.tcl``) now swaps
SLVT cells back to LVT on the repaired database, with its extracted
parasitics, in a session of its own after the repair. Only cells whose outputs keep 40 ps of setup
slack at SS are candidates, most slack first, and the swaps stop once the
level is at 22%, three points under the limit. A chunk of swaps that takes
the worst setup slack more than 1 ps below its routed value (or below 20
ps) is undone and tried again in halves, and the worst slack never goes under
the ECO's setup margin. Clock cells are left alone. The LVT and SLVT cells
share their footprint and pin shapes, so the swaps need no new routing and
the repaired database's wires and parasitics stand.

On release 1.0's routed and repaired synthesis partition, as a trial:

============================ ================ ================
Figure                       Before           After
============================ ================ ================
SLVT cells                   20,234 (27.2%)   16,386 (22.0%)
Cells swapped to LVT                          3,848
Cells kept by the floor                       99
Setup WNS at SS              +4.84 ps         +4.25 ps
Hold WNS at FF               +8.01 ps         +8.81 ps
Pins over their slew limit   0                0
Run time                                      270 s
============================ ================ ================

A first trial with the floor at exactly the routed worst slack refused
nearly every chunk, because a swap changes the load on its input nets
slightly, and those include nets of the critical path.

Made first ahead of the repair, the swaps changed which endpoints the
repair took up, and ``repair_timing`` stopped on a swapped cell's net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_075033_/Y' and net '_022363_' at grid (182115, 31065): found route to 1 pins, expected 4

It stopped there again with the swaps made inside the repair's global-route
window. The same repair without swaps passed that net with two warnings of
the same kind (RSZ-0075, ``makeBufferedNet failed``). The swaps therefore
run after the repair, in a session of their own, which never enters the
global router.

