Release 1.0
===========

This run is the clean ``make signoff`` of release 1.0, followed by
``signoff run --release`` at every level. It ran in a fresh clone, with
``build/`` a link to a new, empty folder under ``/var/cache``.

The partitions' stages started in that clone at commit 5ef8676, with ``make
-j2 partitions-final``. The synthesis partition's detailed route was
stopped by the kernel for lack of memory, while two routing runs of the grid
experiments (run 2026-12-25-grid) ran beside it, and it was started again
from its tree stage's database. The slack and violation figures of its
log, as far as they were compared, are those of run 2026-12-25-clean, whose
partition inputs are the same. ``make signoff`` was first started at commit 2438f4c,
which had the 1.0-um M7 straps of run 2026-12-25-grid, and was stopped
after 17 minutes, when the DRC of run F showed that the deck does not allow
them. It was started again at commit 747af58 and ran to the end. Between
5ef8676 and 747af58, ``git diff`` touches only the top's ``power.tcl`` (in
comments), documents, run records and the pending list, so no file that
the partitions' flows read differs. The top's views, synthesis and
floorplan came from the first start, whose inputs are the same, and the top
was built again from its power grid stage on.

Verdicts
--------

``make signoff`` started at 17:51 and signed off the partitions beside the
top's build. Its sign-off lines::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbr_synth: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fbr_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same files, each into a folder of its
own::

    SIGNOFF PASS fbr_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbr_synth: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fbr_top (not signed off): 28 passed; failed: ir, lvs; not applicable: frozen, antenna, rebuilt, faults

The top's release run fails on its two open items, because the release
bars allow none. They are the rows of ``signoff/pending``::

    fail drop/VSS: 1.8096 % (at most 1.5), 12.7 mV at u_synth (192.726, 139.833)
    fail wells: 707 n-wells reach no tap (fill every row): 192.726,171.45 um, ...

The drop is the same as in run 2026-12-25-clean, because the grid is the
same, and VDD passes at 1.4944%. Run 2026-12-25-grid records the three
attempts on it. The well check is a fault of the command, and ``make
wells`` stands in for it::

    wells: 1384 n-wells, 9125 taps
    wells: PASS every one of 1384 n-wells reaches a tap within 30 um

Top level
---------

The top routed with setup +19.55 ps and hold +16.24 ps and no DRC
violation. The ECO stage found two pins over their slew limit, added two
buffers and routed four nets again to no violation. Sign-off then read
setup +19.6 ps at SS and hold +15.6 ps at FF, and a clock slew of 47.5 ps
at typical.

Checks of the assembled design
------------------------------

=============================== ================================================= ======
Check                           Result                                            Status
=============================== ================================================= ======
Flat timing, func, SS           setup +5.4 ps, hold +18.2 ps, 41,388 endpoints    pass
Flat timing, func, FF           hold +8.0 ps                                      pass
Flat timing, shift, SS and FF   setup +873.7 ps, hold +55.3 and +23.3 ps          pass
Clock skew                      63.7 ps at SS, 60.0 ps at FF, 20,119 sinks        pass
SLVT share                      21.0% (37,255 of 177,642 cells)                   pass
Scan shift                      every chain of every level, two initial states    pass
Four-state reset                15 of 15 checks                                   pass
Idle power                      3.14% (2.89 mW against 92.0 mW)                   pass
Routed floorplan checks         fbr_band, fbr_synth, fbr_top                      pass
Well taps                       1,384 n-wells                                     pass
=============================== ================================================= ======

Flat setup is the figure of run 2026-12-25-top-timing D, whose top was
built with the same scripts::

    PASS  setup/func/slow  WNS 5.4 ps, TNS 0.0 ps
    PASS  hold/func/fast  WNS 8.0 ps, TNS 0.0 ps

Hand-off
--------

``make handoff`` ran last in ``make signoff`` and ended at 19:32, when
``make signoff`` exited with status 0. It wrote GDS, netlists with and
without fill, LEF, Liberty at SS, TT and FF, SPEF, the SDC of both modes
and the pin plan of every level, the partitions' budget constraints, and
the reports of flat timing, clock skew, drop, power and budgets. Its
manifest names commit 747af58 as dirty: ``signoff run --record`` had
written ``runs/signoff.csv`` in the clone before the hand-off, and no other
file differed. The documents take their figures from these reports, and
each figure names this run. The layout picture of the README was drawn from
this run's merged GDS of the top.

======================== ================ ================
Standard-cell power, TT  Workload         Idle
======================== ================ ================
top's own                9.12 mW          1.60 mW
each band                10.01 to 10.04   0.08 mW
fbr_synth                42.78 mW         0.97 mW
whole copy               92.01 mW         2.89 mW
======================== ================ ================

What was not run or is not covered
----------------------------------

The memories' timing views are typical only, so setup and hold of the
paths that touch them are estimates, and the drop and power figures take
the specification's assumed memory power. The partitions' routing stage
still allows delay cells, which put HB4xp67 behind some input pins. The
partition write bus check is outside the sign-off command's bench runs, and
no run holds a partition's ``cfg_valid`` high for a second edge.
