Top route
=========

This run takes the top of this tree through detailed routing, which run
2026-12-28-reset-budgets did not finish. It starts from that run's
databases in the same clone: the partitions' final files and the top's tree
database (``cts.odb``), which were built from the same sources as this
commit's, and runs the top's routing stage again at ten threads. Two
trials of a spread south strip came first and were stopped at the global
route.

The south strip
---------------

In run 2026-12-28-reset-budgets the detailed route kept 15 violations for
its last three passes, all in the rows under the bands, on M2 to M4 between
neighbouring signal wires and between signal wires and the supply vias.
The strip's cells were counted in 21.6-um bins on that run's global-route
database. Under the bands' pins the bins were 79 to 94% full, elsewhere in
the strip 3 to 46%, and all 15 violations stood in the full bins. Of the
9,733 cells in the strip, 1,652 are the alignment registers (SDFHx1), 1,543
the scan hops' delay cells (HB4xp67), 1,502 drive clock nets (the delay
lines and leaf buffers that match the registers to the partitions'
latency) and about 1,000 are hold buffers.

Trial 1, padding at the repairs (commit 00e967c). One site of padding on
either side of every movable cell in the strip, applied at the two
legalizations after the routing stage's repairs, moved 9,424 cells by 1.3
um on average and 39.4 um at most. On the incremental global routes that
followed, setup read -1,320.0 ps at ``u_align2.smp_q[0]`` and, after the
repair, -489.7 ps, with hold at -623.2 ps. The trial was stopped.

The cause was read on the global-route database of the earlier run with
placement estimates:

=============================================  ============  ============
Legalization of the strip                      Setup (ps)    Hold (ps)
=============================================  ============  ============
as built                                       +8.12         -3.69
padded, every cell                             -188.64       -267.41
padded, the 1,502 clock cells held in place    -120.11       -0.31
=============================================  ============  ============

Moving the clock delay lines shifted the registers' clocks. With them held,
the worst path was an input path (``band3_q[1]`` to
``u_align3.port_q_q[1]``) whose eight hold buffers the padding pulled
apart, at 55 to 76 ps each.

Trial 2, padding once before the global route with the clock cells held
(commit db1ebcc). 7,747 cells moved by 0.7 um on average and 23.9 um at
most. The first repair started from -336.3 ps (-138.6 ps without the
padding), and the global routes read setup -212.29 ps, TNS -4,587.60 ps
and hold +24.72 ps, against -22.24 ps, -22.64 ps and +3.24 ps without. The
worst path ran from ``u_align0.read_ptr_q[2]`` through band 0's read decode,
where an INVx1 (``_07321_``) drove 35.7 fF at 484 ps of slew to two loads
30 um apart. The trial was stopped as detailed routing began, and the
padding was taken out (commit 1047c15).

Routing
-------

The routing stage ran as in run 2026-12-28-reset-budgets, now at ten
threads, with the detailed route stopped after its eighth pass and the nets
of any violation left routed again in up to three rounds (commit 1047c15).
The global routes read the same figures as that run's second build, and
the router gave the same counts pass by pass as at six threads. The eighth
pass, the first of the kind the router calls stubborn tiles, cleared the
last 15::

    [INFO DRT-0199]   Number of violations = 7099.
    [INFO DRT-0199]   Number of violations = 1557.
    [INFO DRT-0199]   Number of violations = 1425.
    [INFO DRT-0199]   Number of violations = 245.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:36:42, elapsed time = 02:15:33, memory = 19899.36 (MB), peak = 23807.45 (MB)
    Detailed route left 0 violations

No round of routing again was needed. The earlier run was stopped 43
minutes into the same pass, so the padding trials above were not needed
for the route; they stay in this record because they show what the strip
does to timing when its cells move.

On extracted wires the routed top read setup -22.29 ps at SS, on a path
from the scan lockup latch ``scan_lockup_band_4`` into
``u_align1.ring_i_q[7][6]``, and hold -4.19 ps at FF (TNS -9.69 ps, 5
endpoints), at the registers of band 2's input ports, whose data paths
are already chains of RVT hold buffers.

ECO
---

The ECO stage first took the usual way: one cell swapped to SLVT for setup,
then 31 hold buffers and a detailed route of the changed nets. That route
went over the whole top again. At six threads its first pass took 22
minutes, and at fourteen threads (commit 28d13d1) the passes read::

    [INFO DRT-0199]   Number of violations = 2592.
    [INFO DRT-0199]   Number of violations = 2510.
    [INFO DRT-0199]   Number of violations = 2510.

and it was stopped. The stage now swaps, on the top, the clock buffers of
each hold miss's own branch to SLVT in place, from the leaf buffer up to
the first buffer that also drives another branch, and keeps a swap only if
the worst hold, the hold TNS and the worst setup slack over every endpoint
do not get worse (``speed_up_capture_clocks`` in ``flow/vt_recovery.tcl``).
When the swaps leave no violation, the routing and the extracted
parasitics stay and no cell is added (commits 7249b91 to 278b2d2; the
first two tries found only 2 of the 33 registers, because the timer's
names of registers with indices do not match the database's). The stage's
report on this run::

    Swapped in place: 1 cells on setup paths and 22 clock buffers ahead of hold misses, to SLVT.
    Figure                               Before      After
    Setup WNS at SS (ps)                 -22.29      21.58
    Hold WNS at FF (ps)                   -4.19       5.04
    Hold WNS at SS (ps)                   -3.01       9.25
    Endpoints under the hold margin          33          0

Of the 22 swapped buffers, 14 are in the clock branches of band 2's
input registers, 2 of the acknowledge queue, 1 of the configuration buffer
and 5 of the decoder (the stage's log lists them register by register). The SLVT step that follows, in a session of its
own on the written database, read hold at FF +1.84 ps on the same files,
3.2 ps below the repair session's figure; the cause was not found.

.. figure:: 2026-12-28-top-route/fbr_top_gds.png
   :width: 90%

   The routed top of this run, drawn from its merged GDS with the
   partitions' own cells and wires (``make gds-picture``).

Sign-off
--------

The top's first sign-off ended ``SIGNOFF FAIL`` on two checks. Its
structure check failed because the configuration allowed a constant
``ack_data[27]`` that this netlist no longer has (the status field's top
bit is zero for every status, but its register stays), and its clock check
failed on port register skew, which was not yet in the pending list. The
allowance now names ``ack_data[1]`` to ``ack_data[15]`` alone, the pending
list gives the skew with its figure, and the second run, with ``--record``,
ended::

    SIGNOFF OPEN fbr_top (not signed off): 25 passed; open: lvs, clocks, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail port_skew/func/SS/clk: 0.072082 ns (at most 0.0444), u_align3.port_q_q[0]$_DFF_P_/CLK at 0.7742, mean 0.7021; 11 of 272 port registers over
    fail cell_power_mw: 5.8878 (at most 5.67)

Setup +21.58 ps at SS, hold +5.34 ps, 5.888 mW of the top's own standard
cells, 2,062 um2 of them. The open items are the port register skew, the
well check (a fault of the command, as in every earlier top), the
synthesis partition's level and the top's cell power. Both runs' lines are
in ``2026-12-28-top-route/fbr_top_signoff_lines.txt`` and
``fbr_top_signoff_first_lines.txt``. Where the routed top lost the port
registers' balance was not analysed.

The synthesis partition's sign-off was run again on the files of run
2026-12-28-reset-budgets, because its folder had been emptied, and gave
the same verdict and figures (``SIGNOFF OPEN``, 28 passed, clock slew
109.36 ps at 2 pins).

The project's checks
--------------------

``make`` ran flat-timing, clock-skew, slvt-share, floorplan-check-final,
scan-shift, idle-power, full-load, four-state and wells on the final files
(``2026-12-28-top-route/project_checks.txt``):

=============================  ===========================================  =======
Check                          Figure                                       Verdict
=============================  ===========================================  =======
Flat timing, func, SS          setup -4.4 ps (1 endpoint), hold +9.3 ps     fail
Flat timing, func, FF          hold +5.3 ps                                 pass
Flat timing, shift, SS and FF  hold +9.3 and +5.3 ps, every chain           pass
Skew through the hierarchy     199.1 ps at SS, 90.8 ps at FF (limit 100)    fail
SLVT share                     18.2% over the copy (limit 25%)              pass
Routed floorplan checks        every level                                  pass
Scan shift                     every chain of all three levels              pass
Idle power                     3.79% of the workload (limit 15%)            pass
Full load                      89.645 mW against 84.192 mW                  fail
Four-state reset               15 of 15                                     pass
Well taps                      1,384 of 1,384 n-wells                       pass
=============================  ===========================================  =======

The flat setup miss is a path that only shifting uses, from the scan
lockup latch ``scan_lockup_synth_0`` into the synthesis partition's first
chain register ``u_synth/u_hist.h_data[72]``; the top's own timing read
+21.58 ps at the partition's pin. The skew runs from 655.3 ps at the
synthesis partition's ``u_hist.g_bank[2].keep_c``, one of the registers
that its tree builder left on a branch net, to 854.4 ps at band 2's
``u_align2.smp_q[9]``.

What was not run or not checked
-------------------------------

- ``make handoff`` was started after the checks and had written the
  views and drop reports of every level when the session's time for runs
  ran out; its flat timing, skew and power reports were not finished. Its
  budget step was run on its own on the same files
  (``flow/handoff/budgets.tcl``, ``2026-12-28-top-route/budgets.txt``) and
  failed, as it must, on two groups over their budgets: the bands'
  ``sub_q`` (344.5 ps against 340 ps, band 1) and the synthesis
  partition's ``cfg_done`` (663.8 ps against 640 ps). The bands' ``smp_*``
  groups, which the estimate on the global routes of run
  2026-12-28-reset-budgets put over, came out within 280 ps (278.6 ps at
  most). 16 partition pins had no timed path (the step names the bands'
  ``sub_first`` and the three lowest bits of the synthesis partition's
  output words), as in earlier runs; why each is untimed was not read.
- ``make power-breakdown`` did not run.
- No routed or signed-off figure of this run rests on the partitions' tree
  change of commit a6160ee, which came after their layout.
- The cause of the port register skew and of the late band 2 registers in
  the hierarchy skew was not analysed.
