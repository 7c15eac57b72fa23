Release 1.2
===========

This run is the ``make signoff`` of release 1.2, followed by ``signoff run
--release`` at every level on the same files. It is one uninterrupted
``make signoff`` of commit 95ccc4b, started once in a fresh clone with
``build/`` a link to a new, empty folder under ``/var/cache``, with the
pending list of that commit. It ran from 20:38 on 2026-12-26 to 01:13 on
2026-12-27 and ended with status 0. A watcher ran ``signoff run
signoff/LEVEL.toml --release`` at each level once that level's sign-off
line had been written, into a folder of its own, so the release runs read
the files of this run and nothing else. CI (``.ci/run`` with an empty
``HOME``) ran at the same commit in another clone during the first 20
minutes of the run and passed in 1,160 s.

Commit 95ccc4b differs from 40f4e8d (the attempt of
``runs/2026-12-26-release-attempt.rst``) in the two project checks that
were fixed after that attempt (the chain count of flat timing and the
parasitic count of idle power), in run records and in documents. No file
that the flow reads differs.

Verdicts
--------

The sign-off lines of ``make signoff``::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbr_synth: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fbr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

and of ``signoff run --release``::

    SIGNOFF PASS fbr_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbr_synth: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fbr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The top's only open item is the well check of ``lvs``, the command's fault
that ``signoff/pending`` lists. The command (signoff 1.6d) ran that check
again on this run's layout and listed the same 707 partition n-wells. The
release bars allow no open item, so the top's release run fails on it
alone, as in releases 1.0 and 1.1. ``make wells`` stands in for it::

    fail wells: 707 n-wells reach no tap (fill every row): 192.726,171.45 um, 192.726,176.85 um, ...
    wells: PASS every one of 1384 n-wells reaches a tap within 30 um

``runs/signoff.csv`` holds the figures of this run, written by ``signoff
run --record`` inside ``make signoff``.

Project checks
--------------

Every check of the assembled design that the project runs itself passed
inside ``make signoff``:

============================ ==================================================== ======
Check                        Result in the run                                    Status
============================ ==================================================== ======
Flat timing, func, SS        setup +3.5 ps, hold +1.3 ps, 41,388 setup endpoints  pass
Flat timing, func, FF        hold +8.9 ps                                         pass
Flat timing, shift           setup +879.3 ps, hold +8.6 ps (SS), +4.4 ps (FF)     pass
Scan chains in flat shift    8 chains, 20,088 scan flops and latches, 442 spare   pass
                             flops aside; chain hold +18.4 ps (SS), +10.0 ps (FF)
Clock skew                   78.6 ps at SS, 65.0 ps at FF, 20,561 sinks           pass
SLVT share                   band 18.5%, synthesis 22.0%, top 1.7%, all 18.6%     pass
Routed floorplan checks      every level, spares included                         pass
Scan shift                   every chain of every level, two initial states       pass
Idle power                   4.01% of the workload (3.75 mW against 93.55 mW);    pass
                             952 of 178,393 drivers without full parasitics,
                             3,902 open outputs aside
Four-state reset             15 passed, 0 failed                                  pass
Well taps                    1,384 n-wells, every one within 30 um of a tap       pass
============================ ==================================================== ======

Flat setup is +3.5 ps, inside the synthesis partition (from
``u_synth/u_twiddle.g_mul[2].u_mul.y_im[1]``), as in the attempt at
40f4e8d. Flat hold at SS fell from +14.5 ps in that attempt
to +1.3 ps, on the top's input ``ack_ready`` into the acknowledge queue
(``u_ack_queue.word_q[48]``). The flat check refers that input's external
delay to a register of band 1 behind its clock gate, whose clock arrives at
503 ps, and the acknowledge queue's register is clocked at 588 ps. The
top's own sign-off times the same endpoint at +14.8 ps at SS. The path was
read in the flat hold report. It passes, and it is the smallest margin of
the run.

``make handoff`` ran inside the run and wrote 71 files, among them each
level's spare list (``LEVEL.spares.csv``: 546, 126 and 784 spares with
their ties). Its manifest names commit 95ccc4b as dirty, because ``signoff
run --record`` had written ``runs/signoff.csv`` in the clone before it.

Levels
------

============================ ============ ============ ============ ============ ============ ============
Sign-off figure              Band, 1.1    Band, 1.2    Synth., 1.1  Synth., 1.2  Top, 1.1     Top, 1.2
============================ ============ ============ ============ ============ ============ ============
Setup at SS                  +22.8 ps     +26.1 ps     +2.8 ps      +2.8 ps      +15.4 ps     +23.5 ps
Hold at SS                   +3.2 ps      +31.0 ps     +17.1 ps     +9.1 ps      not read     +14.8 ps
Hold at FF                   +7.7 ps      +9.3 ps      +9.1 ps      +8.9 ps      +14.2 ps     +14.4 ps
Clock slew at typical        37.3 ps      38.7 ps      43.5 ps      43.1 ps      44.9 ps      36.3 ps
Drop, VDD and VSS            0.54, 0.59%  0.54, 0.59%  0.43, 0.48%  0.43, 0.48%  1.13, 0.98%  1.13, 0.98%
Placed cells                 22,335       22,999       74,856       74,970       not read     14,414
============================ ============ ============ ============ ============ ============ ============

Placed cells are standard cells without fill, taps and memories, as the
SLVT check counts them: 181,380 over the assembled design with the bands
counted four times, spares included, and 13 memories.

The band routed at +26.11 ps setup with no DRC violation, and its ECO
stage found nothing to repair. The synthesis partition routed at -2.62 ps
with no DRC violation. Its ECO stage swapped ten cells of the failing
paths to SLVT in place and routed no net again, which ended it at +2.78 ps
after extraction, and the SLVT
recovery took it from 27.3% to 22.0% with the worst slack held::

    vt: round 1, 17 paths under 5 ps, 10 cells swapped to SLVT, worst slack 2.57 ps
    eco: 10 cells on paths under the margin swapped to SLVT in place
    SLVT swapped    4002 cells to LVT with at least 40 ps of setup slack, towards 22%, worst slack held at 2.78 ps

The top was +16.24 ps at global route and routed at +23.51 ps setup and
+18.35 ps hold, with no DRC violation, and its ECO stage found nothing to
repair. Its worst setup path in sign-off runs from the reset register
``u_reset.rst_top_n`` to the frame timer.

Spares
------

The routed floorplan checks found every planned cluster and spare in
place at every level (37, 6 and 53 clusters, none missing, moved or
shared, every spare and tie locked, every spare pin tied or open)::

    pass  spare count            546 spares, plan 546: INVx2 78, SDFHx1 78, AO22x1 39, AOI21x1 39, XNOR2x1 39, XOR2x1 39, OAI21x1 39, NOR2x1 78, NAND2x1 78, BUFx2 39
    pass  spare reach            farthest logic cell 16.2 um from a spare (hold4970), plan 17.0 um
    pass  spare count            126 spares, plan 126: SDFHx1 18, AO22x1 9, XNOR2x1 9, XOR2x1 9, OAI21x1 9, AOI21x1 9, NOR2x1 18, NAND2x1 18, BUFx2 9, INVx2 18
    pass  spare reach            farthest logic cell 85.2 um from a spare (hold21938), plan 99.0 um
    pass  spare count            784 spares, plan 784: INVx2 112, NAND2x1 112, BUFx2 56, NOR2x1 112, AOI21x1 56, XNOR2x1 56, XOR2x1 56, SDFHx1 112, OAI21x1 56, AO22x1 56
    pass  spare reach            farthest logic cell 27.1 um from a spare (output1125), plan 33.0 um
    pass  spare channel reach    farthest logic cell 102.0 um from a spare (partition_input1492), plan 140.0 um

The picture in this folder is the routed top drawn from this run's merged
GDS (``make gds-picture RUN=2026-12-26-release-1.2``, run in the clone
after ``make signoff`` ended).

Repeatability
-------------

Three runs of the same flow inputs at 6 threads a session did not all
route alike. A run at 90bde34, which a replacement of the machine cut off
during the top's sign-off, had matched the attempt at 40f4e8d in the band's
logs through the clock tree and global route. The figures below of the run
at 90bde34 were read from its logs while it ran, and the logs were lost
with the machine:

============ ================= ================= =====================
Level        Attempt, 40f4e8d  Run cut, 90bde34  This run, 95ccc4b
============ ================= ================= =====================
Band route   +24.24 ps         +26.11 ps         +26.11 ps
Synth. route -2.62 ps          -3.43 ps          -2.62 ps
Synth. ECO   +2.78 ps          +1.57 ps          +2.78 ps
============ ================= ================= =====================

In the run at 90bde34 the band's detailed route assigned 8,972 vertical
wires in its track assignment, as in this run, against 9,055 in the
attempt at 40f4e8d. The detailed router therefore does not repeat exactly
at a fixed thread count, and a level's routed slack can move by about 2 ps
between runs of the same files. The cause inside the router was not
looked for.

Not done
--------

- The top's idle power rise with the spares (idle 2.92 to 3.75 mW from
  release 1.1, ``runs/2026-12-26-idle-power.rst``) is explained and not
  fixed. Holding the top's 112 spare flops behind a clock gate whose
  enable is tied low was not tried.
- The top's decoder clock branches, the gated-to-ungated reconvergence
  credit and the channel registers beyond the core reach stay as the
  specification and earlier records list them.
- The flat hold margin of +1.3 ps at SS on ``ack_ready`` was read, not
  worked on.
