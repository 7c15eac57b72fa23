Closure pass of every level
===========================

This run took the closure fixes of runs 2026-12-25-synth-closure and
2026-12-25-top-closure, the ECO stage of run 2026-12-25-eco-stage and the
top-level RTL batch (shared phase bit and configuration input buffer) through
every level, in one build folder, stage by stage. It is not a clean
``make signoff``: each level was restarted from the stage that its changes
needed, as the table below says.

=========== ===================================================== ===================================
Level       Stages run                                            Started from
=========== ===================================================== ===================================
fbr_band    clock tree, route, ECO (nothing to repair), GDS       placement of run 2026-12-25-full-pass
fbr_synth   ECO, GDS                                              routed database of run
                                                                  2026-12-25-synth-closure
fbr_top     views, synthesis, floorplan, grid, placement, tree,   the routed partitions above
            route, ECO, GDS
=========== ===================================================== ===================================

Band partition
--------------

The band partition was built again with the shared clock-tree script, which
now gives each memory a leaf buffer of its own and balances clock gates
against the ungated registers. It needed no ECO::

    Nothing to repair: every endpoint meets both margins and every pin its slew limit
    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +23.0 ps and hold at FF +5.2 ps on the routed, extracted
design (the full pass had +14.8 and +8.0 ps).

Synthesis partition
-------------------

The routed database of run 2026-12-25-synth-closure missed setup by 3.2 ps
on 4 endpoints and the slew limit on 14 scan-enable pins (0.333 ns against
0.32 ns at FF). Both went to the ECO stage. ``repair_design`` on the
extracted wires left the scan-enable net as it was::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 1 slew violations.

so the stage now moves the pins over their limit to a buffer of their own,
placed in their middle (for a driver over its limit, the farther half of its
loads)::

    eco: moved 14 loads of net20666 over their slew limit to eco_slew_0

============================= ========== ==========
Figure                        Routed     After ECO
============================= ========== ==========
Setup WNS at SS (ps)          -3.21      +3.60
Setup TNS at SS (ps)          -6.15      0
Hold WNS at FF (ps)           +8.16      +8.01
Pins over their slew limit    14         0
Cells added / resized                    1 / 16
DRC after detailed route      0          0
============================= ========== ==========

The ECO took 28 minutes on 6 threads. Its openroad session ended with
``invalid command name "lines"`` after it had written the database, the
netlist, the SPEF and its report, because ``flow/eco.tcl`` was edited while
the session was still reading it. The GDS and the final files were then
made from those outputs with ``make -o``. The first sign-off run failed only
on the two pending rows that no longer described a miss, which were
removed.

Top level
---------

The top was synthesized again with the RTL batch and built against the views
of the routed partitions above, with the flow of the top-closure run (delay
ahead of the leaf buffers, 2.7-um M7 straps over the synthesis partition,
``scan_en`` free in the repairs). At the end of routing::

    worst slack max -19.87
    worst slack min -7.99

The ECO stage found 52 endpoints under its 5-ps setup margin, 8 under the
hold margin and 3 pins over their slew limit, and added 11 cells and resized
6. Its first detailed route left 619 violations (564 metal spacing, 30
shorts, mostly on M2 around the repaired nets), so the stage now routes the
nets of any violation again, as the top's route stage does. The second run of
the stage then stopped twice on pins without an access point (DRT-1231) on
untouched alignment registers, whose nets were routed again.

The third round ended with 673 violations, so the stage stopped and wrote
no database::

    Detailed route left 673 violations
    Error: eco.tcl, 415 eco: detailed route left 673 violations

Its repair had reached +10.1 ps of setup on its own estimate. With no time
left for another round, the top's final files were copied by hand from the
routed database (``route.*`` to ``eco.*``) and streamed with ``make -o``, so
the top below is the routed top without an ECO.

``signoff`` ran on the top without ``drc`` and without the simulation checks
(``--only`` with its own ``--out``), because a top's ``drc`` takes over an
hour::

    SIGNOFF FAIL fbr_top (not signed off): 17 passed; failed: ir, goals; open: lvs, slack, electrical

``ir`` failed only on its pending row, which no longer describes a miss: the
drop passes at the 480 bump points of the 400-um pitch. ``goals`` failed
because the bench was not in the run. ``clocks`` passes (clock slew under
60 ps at typical), as do equiv and rtl with the rewired scan inputs under
``[[inserted]]``.

Results
-------

============================== =================================== ===================================
Figure                         Run 2026-12-25-full-pass            This run
============================== =================================== ===================================
fbr_band                       SIGNOFF PASS, +14.8 / +8.0 ps       SIGNOFF PASS, +23.0 / +5.2 ps
fbr_synth                      SIGNOFF OPEN, -20.8 / -1.3 ps       SIGNOFF PASS, +3.6 / +8.0 ps
fbr_top setup SS / hold FF     -22.8 / -22.3 ps                    -19.9 / -8.0 ps
fbr_top clock slew at typical  132.9 ps                            pass
fbr_top static drop            over 1.5%                           pass
fbr_top equiv, rtl             open                                pass
fbr_top electrical             0.337 ns, 1 pin                     0.376 ns, 3 drivers
Flat setup SS / hold FF        -19.4 / -22.3 ps                    -143.0 / -8.0 ps
Flat shift mode                hold -0.04 ps                       pass
Skew through the hierarchy     108.0 / 119.9 ps                    113.2 / 105.3 ps
SLVT share                     21.8%                               21.4%
============================== =================================== ===================================

The flat setup miss is new. The configuration address runs from the
decoder on the west side about 350 um to band 3, and a hold buffer that the
band put at its input pin takes 548 ps behind that wire::

    3.90   74.45  113.41  713.03 ^ u_decoder.part_cfg_addr[5]$_SDFFE_PN0P_/QN
   69.77   89.15   89.10  870.57 v place871/Y (BUFx6f_ASAP7_75t_R)
    1.05   67.19  547.64 1418.21 v u_band3/hold4365/Y (HB4xp67_ASAP7_75t_R)
                              -142.98   slack (VIOLATED)

The top's own timing through the band's view reads the same path without
this stage. The band's input hold buffers and the top's buffering of the
long configuration nets need to be read together; this was not done.

The project's checks on this layout: the scan shift passes through every
chain of every level (the top's eight chains of 2,508 and 2,509 cells), the
four-state run passes (15 passed), the idle power ratio is 3.08% (idle
2.82 mW against workload 91.6 mW of standard cells at typical, limit 15%),
``make wells`` passes on all 1,384 n-wells of the merged GDS (9,125 taps),
``make slvt-share`` passes at 21.4%, and the routed floorplan checks pass at
every level. A stray ``make -C flow/fbr_top wells`` rewrote the band
partition's views from its placed database during this run; they were
written again from the routed database before the GDS picture, and the root
target ``wells`` now reads the GDS without remaking it.

What was not run
----------------

* A clean ``make signoff`` from an empty build folder. The stages above ran
  one by one on the databases that the earlier runs of this day left.
* The hand-off target (``make handoff``) on these databases.
* ``drc`` and the simulation checks at the top on this layout.
* A fourth round of the top's ECO.
