Delay cells in the partitions' routing stage
============================================

In run 2026-12-25-clean a 420-ps HB4xp67 sat behind band 3's ``coef_set[0]``
input (``u_band3/hold4395``), and flat timing missed setup by 79.9 ps
through it. Release 1.0's band partition still had 572 of them, and its
synthesis partition 1,425.

Cause
-----

Every stage bars the kit's ``*x1p*`` and ``*xp*`` cells (the delay cells
among them) with ``set_dont_use``, but the list holds only for the session
that sets it. The routing stage (``flow/route.tcl``) reads the libraries
afresh and never set it, so its hold repair took HB4xp67 for every endpoint
that it mended::

    [INFO RSZ-0046] Found 576 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 572 hold buffers.

The input budget was not the cause: the tree stage, which bars the cells,
mended its 1,842 hold endpoints of the band partition with BUFx2 alone. The
routing stage's margin is 15 ps against the tree stage's 10, so a few
hundred endpoints come back there, and ``coef_set[0]`` was one of them.

Fix
---

The routing stage now sets the same list after reading the database, as
the top's routing stage does (commit 46f5431). The band partition was routed
again from its tree database:

====================================== ============= =============
Figure                                 Release 1.0   This run
====================================== ============= =============
Hold buffers of the routing stage      572 HB4xp67   572 BUFx2
Cell behind ``coef_set[0]``            HB4xp67       BUFx2
Delay cells in the netlist             572           0
Routed setup WNS at SS                 +22.02 ps     +22.84 ps
Routed hold WNS at FF                  +10.22 ps     +10.09 ps
====================================== ============= =============

The synthesis partition is routed with the same stage in release run
2026-12-26-release. The top keeps its buffers beside the far partition
inputs (commit 9cc9290), because the partitions' views are written with a
sharp edge at every input and those buffers give the inputs that edge. They
were not removed one by one to see which paths still need them.
