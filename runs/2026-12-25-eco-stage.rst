Timing ECO stage on the band partition
======================================

The band partition ``fbr_band`` from run 2026-12-25-full-pass (setup +14.8
ps at SS, hold +8.0 ps at FF, ``SIGNOFF PASS``) was taken through the new
ECO stage ``flow/eco.tcl`` on its routed and filled ``6_route.odb``. The
stage is described in the section "Timing ECO" of the partition flow guide.
Each run started from the same database and ran in OpenROAD on 4 threads.

============== ============ ============================================================ ==========
Run            Hold margin  Result                                                       Run time
============== ============ ============================================================ ==========
as routed      5 ps         nothing under a margin, input copied                         36 s
repair         20 ps        stopped in detailed route on DRT-1231, which the stage could 38.5 min
                            not trace to its net
repair         12 ps        DRT-1231 traced and its net's wires removed; the second      33.8 min
                            route was killed when the machine ran out of memory
============== ============ ============================================================ ==========

The setup margin was 5 ps in every run, and no endpoint was under it.

Run as routed
-------------

With the default margins of 5 ps, every endpoint met both, so ``7_eco.odb``
is a copy of ``6_route.odb``. The DEF, netlist and SPEF that the stage
wrote equal the routing stage's own, apart from the SPEF's date::

    Nothing to repair: every endpoint meets both margins, so build/fbr_band/results/asap7/fbr_band/base/7_eco.odb is a copy of the input.
    Setup WNS at SS (ps)                  14.80
    Hold WNS at FF (ps)                    8.04
    Hold WNS at SS (ps)                   16.79

Repair with a 20-ps hold margin
-------------------------------

2,147 endpoints were under 20 ps at FF, and the hold repair added 2,051
BUFx2 cells (the tool's own line reads ``Inserted 162 hold buffers``). The
first attempt extracted the input in the ECO's own session. Extraction
drops the router's patches from the database in memory (33,953 ``RECT``
patches in the DEF before, 149 after), so the detailed route after the
repair found a violation at each of them::

    Completing 80% with 382420 violations.

The stage now extracts its input in a second OpenROAD session. The next
attempt routed the 4,091 changed nets with 3,016 violations after the first
pass and 978 after the second, and then stopped on a flop that the ECO had
not touched, as the closing notes of the sign-off help describe::

    [ERROR DRT-1231] Pin u_history.history_q\[2\]\[39\]$_DFFE_PP_/SI does not have access point

The stage could not find that pin, because it read the name as a Tcl list,
which dropped the escapes. It now takes the name as the router prints it,
and finds the pin and its net (``net2355``). The 20-ps run was not repeated,
because a second detailed route would have taken another 40 minutes.

Repair with a 12-ps hold margin
-------------------------------

160 endpoints were under 12 ps at FF. The hold repair added 160 BUFx2 and
brought hold at FF from +8.04 ps to +12.00 ps in its own estimate, in which
the new nets have no wires yet. With the unchanged cells locked, the
legalizer moved only the new buffers (7.0 um at most) and
``check_placement`` found no violation. The stage removed the wires of 320
nets and routed them. The detailed route counted 671 violations after its
first pass and 551 after its second, and then stopped on the same pin as in
the 20-ps run, a flop whose nets the ECO had not changed::

    [ERROR DRT-1231] Pin u_history.history_q\[2\]\[39\]$_DFFE_PP_/SI does not have access point
    eco: removed the wires of net2355 for DRT-1231 at u_history.history_q\[2\]\[39\]$_DFFE_PP_/SI

The second route had started its pin access when the kernel killed the
session (exit 137). It held 6.3 GB then, and other sessions still held 35 GB
of the machine's 47 GB after it. There is therefore no routed figure after
a repair:

=============================== ============ ============================
Figure                          As routed    After the 12-ps repair
=============================== ============ ============================
Setup WNS at SS                 +14.80 ps    not routed
Hold WNS at FF                  +8.04 ps     +12.00 ps, repair's estimate
Hold WNS at SS                  +16.79 ps    not routed
Endpoints under 12 ps at FF     160          0, repair's estimate
Cells added                     none         160 BUFx2
DRC after detailed route        0            not reached
=============================== ============ ============================

Each detailed route of the ECO took about as long as the routing stage's
own first passes (11.4 and 10.4 minutes for the first two at 4 threads,
against 8.0 and 10.8 at 6), because the router works over the whole
partition however few nets changed.

Top set-up
----------

The top's branch of the script was read once on ``build/fbr_top/route.odb``
with margins of -1000 ps, so that nothing was repaired. The first read took
the synthesis partition's constraints, because the top's corner set-up
loops over the partitions in the script's own variable ``level``. With that
fixed, the stage gave the routing stage's own figures in 45 s::

    Setup WNS at SS (ps)                  -4.88
    Hold WNS at FF (ps)                  -22.34
    Hold TNS at FF (ps)                  -45.56

Sign-off on the stage's output
------------------------------

Because no repair was routed, sign-off was run on the stage's output of
the run as routed, streamed and copied by the ``final`` rule, to show that
sign-off reads ``7_eco.odb`` and its files from ``build/fbr_band/final``::

    signoff run signoff/fbr_band.toml --only timing,electrical,routing,placement --out build/signoff/band.eco -j 4

All ten checks of those groups passed in 188 s, with the full pass's
slacks::

    PASS  routing      5 of 5 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 124 s
    figures: ... setup_slack_ns=0.014802 hold_slack_ns=0.008042 timed_endpoints=12718 ...
    SIGNOFF PARTIAL fbr_band (not signed off): 10 passed; not run: lock, design, ...

The placement, parasitics, corners, exceptions, constrained, clocks and sdc
checks passed as well. A repaired database has not been signed off.

A closure ECO needs no ``[frozen]`` table. The sign-off help describes the
check as "What [frozen] names is unchanged since the start database or
netlist", and the table as "For a fix or an ECO; compares the final layout
with its start". The check judges only what a table names, and with no
table it is not applicable, as in the band's full-pass verdict. The netlist
is still proved against synthesis by ``equiv`` and against the RTL by
``rtl``. If a table is wanted, ``keep = ["logic", "ports", "pins",
"outline"]`` fits a timing ECO, since logic allows sizes and buffers.
``placement`` could also count the fillers that the stage removes and
places again.

Not run
-------

No repair has been routed to the end, so there is no routed before-and-after
figure, and the route after DRT-1231 has not been seen to finish. No setup
repair has run, since no endpoint was under the setup margin. The stage was
not run on the synthesis partition, and no repair has run on the top, whose
Makefile has no ``eco`` target yet. ``make eco`` was not run as such,
because every stage before it asks for synthesis again. The script ran with
the environment that the rule passes, the GDS was streamed by ``make -o
7_eco.odb final``, and the other final files were copied as the rule copies
them.
