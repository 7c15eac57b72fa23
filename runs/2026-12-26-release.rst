Release 1.1
===========

This run is the ``make signoff`` of release 1.1, followed by ``signoff run
--release`` at every level. It ran in a fresh clone, with ``build/`` a link
to a new, empty folder under ``/var/cache``.

``make signoff`` was started three times in that clone, and make took up
each time from the stages whose inputs had not changed:

========== ========== ==========================================================
Start      Commit     End
========== ========== ==========================================================
00:55      4e71313    the synthesis partition's ECO stopped with RSZ-0074 after
                      the SLVT swaps (run 2026-12-26-slvt)
02:32      1a9396a    stopped by hand once the same error came back with the
                      swaps inside the global-route window
02:42      345eab1    ran to the end
========== ========== ==========================================================

Between 4e71313 and 345eab1 only ``flow/eco.tcl``, ``flow/vt_recovery.tcl``,
the flat timing script, documents and run records changed, so every stage
before the ECO stage ran once, at 4e71313, and the ECO stages of both
partitions and every later step ran at 345eab1. The flat timing script of
commit f5e223b was taken into the clone before the third start. The top's
drop row was then removed from ``signoff/pending`` (commit 3c09eda, see
below), and the top's sign-off was run again on the same files.

Verdicts
--------

The sign-off lines of ``make signoff``::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbr_synth: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fbr_top (not signed off): 27 passed; failed: ir; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop passed on both rails, and its ``ir`` check failed only on
the pending row that still listed it::

    pass drop/VDD 1.1286 % (at most 1.5), 7.9 mV at u_synth (192.726, 141.008)
    pass drop/VSS 0.97943 % (at most 1.5), 6.86 mV at u_band1 (148.636, 48.6)
    fail pending/drop/VSS nothing fails under the pending row fbr_top:ir:drop/VSS: remove the row

With the row removed (commit 3c09eda, which changes only that file), the
top's sign-off ran again on the same files, into a folder of its own, and
``signoff run --release`` ran at every level::

    SIGNOFF OPEN fbr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fbr_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbr_synth: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fbr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The top's only open item is the well check of ``lvs``, a fault of the
command, which does not count the partitions' own taps at the top::

    fail wells: 707 n-wells reach no tap (fill every row): 192.726,171.45 um, 192.726,153.09 um, ...

``make wells`` stands in for it::

    wells: 1384 n-wells, 9125 taps
    wells: PASS every one of 1384 n-wells reaches a tap within 30 um

The release bars allow no open item, so the top's release run fails on it
alone. ``runs/signoff.csv`` holds the figures of the partitions from ``make
signoff`` and of the top from its second sign-off run.

Changes from release 1.0
------------------------

===================================== ============================ ===========================
Item                                  Release 1.0                  Release 1.1
===================================== ============================ ===========================
Synthesis partition's M6 supply pins  0.288 um, 5.4-um pitch       0.608 um, 2.688-um pitch
Top's M7 straps                       0.544 um, 2.7-um pitch       0.608 um, 2.688-um pitch
Delay cells in the partitions         572 (band), 1,425 (synth)    none
SLVT share of the synthesis partition 27.2%                        22.0%
Flat shift timing                     717 endpoints, no chain      41,404 endpoints, 8 chains
Write bus rule                        bench on RTL                 proof on the decoder, and
                                                                   bench on RTL
===================================== ============================ ===========================

Partitions
----------

The band partition routed with setup +22.84 ps and hold +10.09 ps at FF,
with 572 BUFx2 in place of release 1.0's HB4xp67 behind the pins (run
2026-12-26-delay-cells), and its ECO stage had nothing to repair.

The synthesis partition routed with setup +2.12 ps and hold +9.15 ps, no
DRC violation, and M6 at 3.6% of its global-route resources. Its ECO stage
repaired three endpoints under the 5-ps setup margin (one cell added, one
resized, ten nets routed again to no violation), then swapped 4,546 SLVT
cells to LVT in a session of its own, which took the partition from 28.1%
to 22.0% SLVT::

    SLVT before     21014 of 74856 cells (28.1%)
    SLVT swapped    4546 cells to LVT with at least 40 ps of setup slack, towards 22%, worst slack held at 2.63 ps
    SLVT after      16468 of 74856 cells (22.0%)
    Setup WNS at SS after the swaps (ps)  2.78
    Hold WNS at FF after the swaps (ps)   9.13

============================ ============== ============== ============== ==============
Sign-off figure              Band, 1.0      Band, 1.1      Synthesis, 1.0 Synthesis, 1.1
============================ ============== ============== ============== ==============
Setup at SS                  +22.0 ps       +22.8 ps       +4.8 ps        +2.8 ps
Hold at SS                   +4.0 ps        +3.2 ps        +27.0 ps       +17.1 ps
Hold at FF                   +8.1 ps        +7.7 ps        +8.0 ps        +9.1 ps
Clock slew at typical        37.4 ps        37.3 ps        31.0 ps        43.5 ps
Drop, VDD and VSS            0.54, 0.59%    0.54, 0.59%    0.58, 0.59%    0.43, 0.48%
Placed cells                 22,332         22,335         74,483         74,856
============================ ============== ============== ============== ==============

The synthesis partition keeps less setup margin than in release 1.0
(+2.8 ps against +4.8 ps). Its placement with the new pin positions
started 4 ps worse (-28.1 ps against -24.2 ps), and the ECO's repair ended
at +3.63 ps, which the swaps took to +2.78 ps under their 1-ps allowance.

Top level
---------

The top routed with setup +15.37 ps and hold +12.51 ps at FF and no DRC
violation, and its ECO stage had nothing to repair. Sign-off read setup
+15.4 ps at SS, hold +14.2 ps at FF and a clock slew of 44.9 ps at
typical. The top's setup margin is 4 ps less than in release 1.0, from
the wider M7 straps, which the top also uses for its long wires.

Checks of the assembled design
------------------------------

=============================== ================================================= ======
Check                           Result                                            Status
=============================== ================================================= ======
Flat timing, func, SS           setup +2.8 ps, hold +21.5 ps, 41,388 endpoints    pass
Flat timing, func, FF           hold +9.1 ps                                      pass
Flat timing, shift, SS          setup +883.2 ps, hold +21.5 ps, 41,404 endpoints  pass
Flat timing, shift, FF          hold +9.1 ps                                      pass
Scan chains in flat shift       8 chains, hold +21.5 ps at SS, +11.1 ps at FF     pass
Clock skew                      60.9 ps at SS, 57.0 ps at FF, 20,119 sinks        pass
SLVT share                      band 18.9%, synthesis 22.0%, top 1.0%, all 18.8%  pass
Scan shift                      every chain of every level                        pass
Four-state reset                15 of 15 checks                                   pass
Idle power                      3.16% (2.92 mW against 92.2 mW)                   pass
Routed floorplan checks         fbr_band, fbr_synth, fbr_top                      pass
Well taps                       1,384 n-wells                                     pass
=============================== ================================================= ======

Flat setup is the synthesis partition's own worst path, and flat hold at
FF is within 0.1 ps of that partition's sign-off figure. The lines of
flat timing in mode shift::

    PASS  chains/shift/slow  8 chains, 20088 scan flops and latches; worst setup 4581.6 ps (chain 0), hold 21.5 ps (chain 2)
    PASS  chains/shift/fast  8 chains, 20088 scan flops and latches; worst setup 4739.1 ps (chain 0), hold 11.1 ps (chain 0)
    PASS  untimed/shift/slow  0 of 20096 judged endpoints untimed (scan_input, scan_out, latch_data), classes in untimed.rpt

Hand-off
--------

``make handoff`` ran last in ``make signoff``. Its manifest names commit
345eab1 as dirty, because ``signoff run --record`` had written
``runs/signoff.csv`` in the clone, and its files written after the pending
list was taken into the clone name commit 3c09eda. The top's Liberty,
netlist, SPEF and reports are those of the same final files. Standard-cell
power at TT from its reports, memories left out:

======================== ================ ================
Standard-cell power, TT  Workload         Idle
======================== ================ ================
top's own                9.14 mW          1.67 mW
each band                10.03 to 10.05   0.08 mW
fbr_synth                42.92 mW         0.92 mW
whole copy               92.23 mW         2.92 mW
======================== ================ ================

The synthesis partition's leakage at TT fell from 0.235 to 0.207 mW with
the SLVT swaps. The picture of the README was drawn from
this run's merged GDS of the top (``runs/2026-12-26-release``).

What was not run or is not covered
----------------------------------

This is not one uninterrupted ``make signoff``: it was started three times
in the same clone as above, and the top's sign-off was run again after the
pending list changed. The memories' timing views are typical only, so setup
and hold of the paths that touch them are estimates, and the drop and power
figures take the specification's assumed memory power. The top's buffers
beside far partition inputs (commit 9cc9290) were kept as they are and not
tried one by one. The partition write bus check still runs on the RTL only,
and the proof covers the decoder, not the partitions' take of each write.
