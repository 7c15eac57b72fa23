Synthesis partition closure
===========================

This run took the synthesis partition ``fbr_synth`` from its floorplan to
GDS again, on the flow of the commit that adds this record, and ran
``signoff`` on it. It starts from the misses of run 2026-12-25-full-pass:
setup at SS, hold at FF, the clock slew at the history banks and the static
drop at history bank 2. The RTL, the constraints and the locked limits are
unchanged. Timing is read as in that run, on extracted parasitics with
propagated clocks, setup at SS and hold at FF.

Memory clocks
-------------

The clock tree stage takes the memories' clock pins off the clock net
before the tree is built, so that they do not get a macro tree of their
own. It then hung each memory on the nearest register leaf, whose buffer
drove up to 16 registers and a memory's two clock pins (63 fF on one leaf).
Sign-off read 81.4 ps of slew at typical on 22 pins of those leaves, and the
memories were clocked up to 50 ps after the registers.

Each memory now gets a BUFx12 of its own, in front of its clock pins just
outside the halo, driven by the parent net of the nearest register leaf::

    Clocked u_hist.g_bank\[2\].u_bank.u_macro by clkbuf_memory_2 from clknet_4_11__leaf_clk_regs, parent of clknet_leaf_88_clk_regs

The memories stay one level below the same branch as their registers. On
the estimate after the tree they are clocked at 364 to 389 ps at SS
(before: 374 to 406 ps), with 28 to 50 ps of slew. Routed, the worst clock
slew at typical is 33.4 ps.

Clock gates
-----------

The ten clock gates of the partition are sinks of the tree builder's macro
tree, and its latency balancing put up to three delay buffers ahead of
some of them. The gate of the twiddle registers (``_118062_``) came out
20 ps after the ungated registers' mean once routed, and the worst path of
the full pass ran from it into a multiplier clocked early among the
ungated registers, 72 ps apart with OCV.

``balance_clock_gates`` (``flow/clock_leaves.tcl``) runs after the tree.
For each gate it measures the mean arrival at the gate's registers, the
gate's own delay included, against the ungated registers' mean at SS. It
then either moves the gate's clock pin up its chain of delay buffers or
puts buffers of its own ahead of the gate, whichever comes nearest. A late
gate counts twice as much as an early one, since lateness costs setup on
the long paths that the gated registers launch, while the hold that an
early gate costs is repaired by buffers. Delay buffers left without loads
are removed::

    Ungated registers: mean clock arrival 358.0 ps
    Gate _118062_: registers +16.0 ps from the ungated, 35.6 ps of delay buffers skipped, 0 buffers added
    Gate _118062_: registers -7.0 ps from the ungated after balancing

================ ======== ===================== ============ ======================
Gate             Sinks    Before, tree estimate After        After, routed
================ ======== ===================== ============ ======================
``_118062_``     32       +16.0                 -7.0         +0.4
``_118063_``     13       +6.4                  +4.1         +2.7
``_118064_``     54       +28.1                 +4.6         +8.4
``_118065_``     50       +17.9                 -19.3        -16.8
``_118066_``     54       -14.0                 -11.9        -11.0
``_118067_``     144      -23.0                 +0.2         +3.3
``_118068_``     80       +3.5                  +3.5         +4.0
``_118069_``     80       -2.6                  -2.6         +0.2
``_118070_``     652      -17.2                 -17.2        -15.7
``_118071_``     2,020    +0.3                  +0.3         -1.0
================ ======== ===================== ============ ======================

The figures are the mean arrival at SS in ps, relative to the ungated
registers. The routed column comes from the sink arrivals of sign-off. The
estimate after the tree followed the routed tree within 8 ps. The ungated
registers spread from 275.8 to 305.2 ps once routed (before: 276.2 to
324.4 ps, with the memories on their leaves).

The repair after the tree then closed setup on the placement estimate,
where the full pass ended at -15.9 ps::

    [INFO RSZ-0094] Found 849 endpoints with setup violations.
        final |       9 |    1592 |       67 |      8 |   185 |    +0.1% |    0.014 |        0.0 |        0.0 |      0 | u_branch.p_q\[382\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2364 hold buffers.

Note that the estimate on global routes put every gate 8 to 32 ps after
the ungated registers, which extraction did not confirm. The repair at
global route met -74.0 ps before and -27.4 ps after its tenth of the
endpoints (417 endpoints left), and its worst paths started at gated
registers that this estimate put late.

Hold margin
-----------

The global-route repair now fixes hold to 15 ps instead of 10 ps, because
extraction had taken up to 11 ps off the old margin at FF. It added 764
hold buffers. Routed hold at FF is +8.2 ps, so extraction took 7 ps this
time.

Memory straps
-------------

The history banks draw about 9 mA each through 18 M4 supply pins, which
met only the two core straps that cross each register file. The drop map
of the full pass put the three register files at 6.9 to 7.1 mV, the two
coefficient banks at 3.6 mV and every cell below 1.6 mV, with the largest
currents in the M4 pins and the M5 straps over the banks. The floorplan stage now
lays the M5 straps over each memory and its halo at 2.7 um, half the core
pitch, in a macro grid where the plan sets ``memory_strap_pitch``. A quick
drop analysis with the memories' power alone gave 1.08% before and 0.62%
after on VDD, and sign-off reads 0.58%.

Results
-------

The placement, tree and global route were run by the flow's targets. The
route stage was stopped after it wrote its global-route database, so that
its timing could be read, and its remaining steps (antenna check, detailed
route, fill, extraction) were then run from that database in a session of
their own. ``make final`` then streamed the GDS.

===================================== ========================= ==========================
Figure                                2026-12-25-full-pass      This run
===================================== ========================= ==========================
Setup at SS, WNS (ps)                 -20.8                     -3.2
Setup at SS, TNS (ps)                 -89 (12 endpoints)        -6.2 (4 endpoints)
Hold at FF (ps)                       -1.3                      +8.2
Clock slew at typical (ps)            81.4 (22 pins over)       33.4
Clock skew at SS (ps)                 58.0                      39.7
Static drop, VDD and VSS              1.012%, 0.959%            0.581%, 0.595%
Cell area (um2)                       9,145.0                   9,244.7
Placed cells                          73,533                    74,481
Utilization                           52.6%                     53.1%
Design area after routing (um2)       10,626                    10,725
Router violations, DRC violations     0, 0                      0, 0
Slew at FF, worst pin (ns)            0.295                     0.333 (14 pins over)
===================================== ========================= ==========================

The worst path is now between ungated registers::

    fail setup/func/SS: -0.003213 ns (at least 0), u_branch.g_mul[1].g_part[2].f[0]$_DFF_P_/QN to u_branch.p_q[252]$_DFF_P_/D; 4 of 11844 endpoints miss, by 0.006151 ns in all

Its launch leaf is clocked 10 ps after its capture leaf. The twiddle path of
the full pass now reads -2.1 ps (``u_seq.w_b[1]`` to
``g_fft[3].u_fft.u_mul.m2_low[25]``).

The electrical check failed on a net that passed before::

    fail slew/func/FF: 14 pins over; worst g_fft[1].u_fft.h3_re[20]$_DFFE_PP_/SE 0.3332 ns (at most 0.32), g_fft[1].u_fft.dl3_re[20]$_DFFE_PP_/SE 0.3332 ns (at most 0.32)

The 14 pins are scan enables on one net of ``scan_en``'s buffer tree, 61
pins behind a BUFx24 over 19 x 16 um, which reads 0.310 ns at SS. The full
pass read 0.295 ns on the same pins at FF, and the new placement took the
net over. ``scan_en`` is freed for repair only in the placement stage, which
reads the SS libraries alone, and case analysis holds it in the later
repairs, so no repair judged this net at FF or on global routes. Freeing it
for the global-route repair as well was not tried.

Sign-off
--------

The first run failed on the pending rows of the clock slew, the drop and
hold, which no longer fail, and on setup and the slew at FF. The rows were
removed and the other two given their new figures, and the second run
gave::

    SIGNOFF OPEN fbr_synth (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Wall time of the stages on 6 threads:

=============================================== ==========
Stage                                           Minutes
=============================================== ==========
floorplan and scan                              0.1
placement                                       7.5
clock tree (1.2 to the tree, 10.6 of repair)    11.9
global route and its repairs                    28
detailed route, fill and extraction             46
GDS                                             0.2
``signoff``, first and second run               20, 12
=============================================== ==========

Not run
-------

The band partition was not built again. Its clock tree stage now gives
each memory its own leaf buffer and balances its clock gates, and its
global-route repair uses the 15-ps hold margin, so it needs its clock tree
stage and everything after it again before its next sign-off. The top and
the checks of the assembled design were not run again. The top's tree
stage reads the same leaf script but calls none of its new procedures. No
ECO ran on the routed database.
