Release 1.3
===========

This run is the ``make signoff`` of release 1.3, followed by ``signoff run
--release`` at every level on the same files. It is one uninterrupted
``make signoff`` of commit 7fc0d2f (``RELEASE=1.3``, the default), started
once at 08:06 on 2026-12-27 in a fresh clone with ``build/`` a link to a
new, empty folder under ``/var/cache``, with the pending list of that
commit. It ended at 13:47 with status 0, after 5 h 41 min. It built both partitions and release 1.2's top to GDS,
then release 1.3's change of the routed top (``make eco-final``), signed
off both partitions and the changed top, ran the project's checks on the
changed assembly and wrote the hand-off. A watcher ran ``signoff run
signoff/LEVEL.toml --release`` at ``fbr_band``, ``fbr_synth`` and
``fbr_top_eco1`` once that level's sign-off line had been written, each
into a folder of its own, so the release runs read the files of this run
and nothing else. ``make signoff`` of release 1.3 does not sign off the
top of release 1.2 (``make signoff RELEASE=1.2`` does that); that top's
sign-off is the one of run 2026-12-26-release-1.2, whose files this run
rebuilt with the same figures (below).

.. figure:: 2026-12-27-release-1.3/fbr_top_eco_area.png
   :width: 100%

   The changed top around the decoder and the acknowledge queue, 35 to 80
   um by 82 to 104.5 um, up to M4, drawn from the merged GDS of this run.
   The small islands on the left are spare clusters, the dense area on the
   right the decoder and the queue.

Verdicts
--------

The sign-off lines of ``make signoff``::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbr_synth: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fbr_top_eco1 (not signed off): 29 passed; open: lvs; not applicable: antenna, rebuilt, faults, record

and of ``signoff run --release``::

    SIGNOFF PASS fbr_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbr_synth: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fbr_top_eco1 (not signed off): 30 passed; failed: lvs; not applicable: antenna, rebuilt, faults

The changed top's release run passed ``record`` (19 of 19 figures against
the rows that ``make signoff`` had just written) and every other group
but ``lvs``.

The changed top's only open item is the well check of ``lvs``, the
command's fault that ``signoff/pending`` lists as
``fbr_top_eco1:lvs:wells``. The command (signoff 1.6d) listed the same 707
partition n-wells on this run's layout::

    fail wells: 707 n-wells reach no tap (fill every row): 192.726,171.45 um, 192.726,176.85 um, 197.91,127.17 um, 192.726,148.77 um, 19...
    wells: PASS every one of 1384 n-wells reaches a tap within 30 um

The second line is ``make wells``, which stands in for it inside the run.
Before this run, the tool row of release 1.2's top was tried again, as the
command's notes ask for every tool row: ``signoff run signoff/fbr_top.toml
--only lvs`` on the files of run 2026-12-26-release-1.2 listed the same
707 n-wells (``OPEN lvs 6 of 7 items passed``).

The command's notes on closing were read again before the run. They now
say that a partition's timing view of each corner must be written in a
session of its own, since with several corners loaded the fast view gets
the slow delays. ``flow/fbr_top/partition_views.tcl`` and
``flow/handoff/liberty.tcl`` already read the cell libraries of one
corner a session (``flow/fbr_top/kit.tcl``, with make running each once
per corner), so nothing was changed for it.

``runs/signoff.csv`` holds the figures of this run, written by ``signoff
run --record`` inside ``make signoff``: the rows of both partitions came
out unchanged, and ``fbr_top_eco1`` has its first 17 rows.

The change
----------

The ECO stage ran once, at 6 threads, in 2,156 s. It chose the same 27
spares as the trial (run 2026-12-27-eco1-trial), and its report differs
from the trial's only in the database paths and the run time, so the
specification's table of spares, wires and slacks (section Release 1.3
change) holds for this run as it stands::

    eco: 784 free spares
    eco: 24 spares wired
    eco: chain 1 runs from u_ack_queue.word_q\[48\]$_SDFFCE_PN0P_ through the entry flops to u_ack_queue.valid_q\[3\]$_SDFF_PN0_
    eco: 113 nets away from the change take their wires of release 1.2 back
    Nets rerouted   43, 43 of them by the change and 0 moved by the router beside it
    DRC after route 0

The sign-off's ``frozen`` group kept all 13 items of release 1.2 (base
layers, placement, clock tree, ports, pins, pin order, outline and the
layers V0, V7, M8, V8, M9 and V9), and ``goals`` met every goal of the
change::

    cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 43 (at most 43)

``equiv`` proved the changed netlist against the resynthesized patched
RTL (2,100 register next states, 83 outputs, 653 memory inputs),
``bench`` passed 15 of 15 runs with the release 1.3 cases, ``gatesim`` 24
of 24, and ``mutants`` caught 96.7% (control 90.0%).

Levels
------

============================ ============ ============ ============= ============
Sign-off figure              Band         Synthesis    Top, 1.2      Top, 1.3
============================ ============ ============ ============= ============
Setup at SS                  +26.1 ps     +2.8 ps      +23.5 ps      +23.3 ps
Hold at SS                   +31.0 ps     +9.1 ps      +14.8 ps      +18.1 ps
Hold at FF                   +9.3 ps      +8.9 ps      +14.4 ps      +15.7 ps
Clock slew at typical        38.7 ps      43.1 ps      36.3 ps       36.4 ps
Drop, VDD and VSS            0.54, 0.59%  0.43, 0.48%  1.13, 0.98%   1.13, 0.98%
Placed cells                 22,999       74,970       14,414        14,414
Registers                    3,064        5,727        2,091         2,095
Cells after synthesis        18,851       63,453       9,597         9,666
Wire                         75,466 um    278,532 um   129,840 um    130,363 um
DRC violations               0            0            0             0
============================ ============ ============ ============= ============

The band, synthesis and top 1.3 columns are this run's sign-off. The
column "Top, 1.2" is the sign-off of run 2026-12-26-release-1.2. This run
rebuilt that top from the same files: its ECO stage read setup +23.51 ps
and hold +18.35 ps, as in that run, and the partitions' figures are
those of that run to the last digit written. The changed top keeps every
placed cell of release 1.2, 27 spares of them now wired, and its four
extra registers are the four spare flops that now hold the acknowledge's
phase bits.

Project checks
--------------

Every check of the changed assembly that the project runs itself passed
inside ``make signoff``:

============================ ==================================================== ======
Check                        Result in the run                                    Status
============================ ==================================================== ======
Flat timing, func, SS        setup +3.5 ps, hold +18.1 ps                         pass
Flat timing, func, FF        hold +8.9 ps                                         pass
Flat timing, shift           setup +879.3 ps, hold +18.1 ps (SS), +6.3 ps (FF)    pass
Scan chains in flat shift    8 chains, 20,092 scan flops and latches, 438 spare   pass
                             flops aside; chain hold +18.1 ps (SS), +10.0 ps (FF)
Clock skew                   78.6 ps at SS, 65.0 ps at FF, 20,561 sinks           pass
SLVT share                   band 18.5%, synthesis 22.0%, top 1.7%, all 18.6%     pass
Routed floorplan checks      every level; 27 spares wired, 2,093 of 2,093 top     pass
                             flops chained, every other spare tied and open
Scan shift                   every chain of every level, two initial states;      pass
                             chain 1 of the top 2,513 flops
Idle power                   4.01% of the workload (3.75 mW against 93.55 mW);    pass
                             952 of 178,420 drivers without full parasitics,
                             3,875 open outputs aside
Four-state reset             15 passed, 0 failed, on the patched RTL              pass
Well taps                    1,384 n-wells, every one within 30 um of a tap       pass
============================ ==================================================== ======

Flat setup stays +3.5 ps inside the synthesis partition, as in release
1.2. Flat hold at SS in mode func rose from +1.3 ps in release 1.2 to
+18.1 ps, because the buffered ``ack_ready`` net took the new inverter's
load and was routed again, as in the trial.

``make handoff`` ran inside the run and wrote both tops' views: release
1.2's top in ``fbr_top/`` and the changed top in ``fbr_top_eco1/`` (GDS,
LEF, Liberty at three corners, netlists, SPEF, SDC of both modes, pins
and spares), with the change's report for integration::

    Mask layers that change: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
    Spares used     27: AO22x1 4, BUFx2 3, INVx2 4, NAND2x1 5, NOR2x1 3, OAI21x1 4, SDFHx1 4
    Spares left     757: AO22x1 52, AOI21x1 56, BUFx2 53, INVx2 108, NAND2x1 107, NOR2x1 109, OAI21x1 52, SDFHx1 108, XNOR2x1 56, XOR2x1 56
    Nets added      27: ack_data[1] ack_phase_enable_term ack_phase_entry_n_0 ...
    Nets rerouted   16: _00185_ _00186_ _00187_ _00194_ _00322_ ...

No wire of the change reached M7, so its mask and V6's stay those of
release 1.2. In the trial, the same report read on a pass before the
router's rewiring far from the change was given back had listed M7 and V6
too. Its manifest
names commit 7fc0d2f as dirty, because ``signoff run --record`` had
written ``runs/signoff.csv`` in the clone before it.

The picture ``fbr_top_gds.png`` in this folder is the whole changed top
and the one above its change's area, both drawn from this run's merged GDS
by ``flow/handoff/picture_gds.py`` (the script that ``make gds-picture``
runs) while the run's sign-off was under way, into a folder outside the
clone.

Files in this folder
--------------------

Copied from the run, unchanged: ``eco.rpt`` (the hand-off's report of the
change, written by ``flow/handoff/eco_report.tcl`` in ``make handoff``),
``flat_timing_summary.txt`` (the hand-off's flat timing summary, written
by ``scripts/flat_timing.sh``) and ``signoff_lines.txt`` (the sign-off
lines of ``make signoff`` and of the three release runs, then the group
lines of the changed top's release run, taken from their logs with
``grep``). The two pictures are described above.

Not done
--------

- The well check of the changed top stays open on the command's fault
  (``fbr_top_eco1:lvs:wells``), so the changed top is not signed off.
- Carried over from release 1.2 and read, not fixed: the idle power of
  the top's clocked spare flops (4.01%), the synthesis partition's setup
  margin of +2.8 ps against the router's run-to-run spread of about 2 ps,
  and the decoder registers in the channel beyond the spares' core reach.
- The model cannot plan an acknowledge taken at the first edge that sees
  ``rst_n`` low, so the bench does not cover that edge (verification
  plan, section Release 1.3).
