Top level timing, skew and flat timing
======================================

These runs took ``fbr_top`` from synthesis to routing three times against
the views of the partitions of run 2026-12-25-closure, to remove the top's
misses of that run at their causes. The partitions were not rebuilt. Each
run is named by the change that it tested, and the last one fed the clean
``make signoff`` of run 2026-12-25-clean.

Causes
------

Flat timing missed setup by 143.0 ps on the configuration address from the
decoder to band 3. The band's input hold buffer (HB4xp67) took 548 ps behind
350 um of the top's wire, where the band's scalar view gives no slew
dependence::

    v place871/Y (BUFx6f_ASAP7_75t_R)          89.10  870.57
    v u_band3/hold4365/Y (HB4xp67_ASAP7_75t_R) 547.64 1418.21
    -143.0 slack (VIOLATED)

The decoder now loads a write's select, address and data with the last data
word, one edge before it raises ``cfg_valid``, and the top's SDC times those
registers over two cycles. A check bound into the bench asserts at every
edge that the bus is stable while a partition's ``cfg_valid`` is high (see
the verification document, section Runs). The top missed setup by 19.9 ps
from band 3's ``cfg_done`` across the die into the acknowledge queue. The
decoder now registers each band's ``cfg_done``, so a band write is
acknowledged one edge later, as the interface document now states.

The channel's band-to-synthesis registers were clocked 70 ps after the rest
of the top at FF, which gave 105.3 ps of flat skew and the top's hold miss of
8.0 ps on one of their scan inputs. The synthesis gate's tree also served the
output packing in the north strip, and the tree builder stood its upper
buffers there, 100 um from the channel::

    ^ clkbuf_3_4_0_synth_clk/Y (BUFx12_ASAP7_75t_L)   at 220.5, 187.4 um
    ^ clkbuf_4_8__f_synth_clk/Y (BUFx12_ASAP7_75t_L)  121.6 ps, at 240.7, 89.9 um

The tree stage now gives the packing registers a net of their own behind the
gate (a BUFx16f, which the tree builder treats as a new root), so each group
gets a local tree.

Runs
----

The first run (A) had the RTL, SDC and tree changes. Setup then missed by
22.3 ps from ``u_synth`` into ``u_pack`` through three HB4xp67 cells of hold
repair. The routing stage had read the tree database without the tree
stage's dont-use list, so hold repair took those delay cells (100 to 120 ps
each at SS). Two south-strip nets gained 35% of slew in extraction over their
global routes (``place797/Y`` 347 ps), and band 0's alignment registers came
out 623 ps late at SS against the synthesis partition's earliest 522 ps
(flat skew 100.8 ps).

The second run (B) barred the delay cells in the routing stage, raised its
slew margin from 20 to 40%, and aligned the top's registers 10 ps after the
partitions' middle instead of 25. It missed setup by 1.05 ps (``rst_top_n``
to band 2's gate enable) and hold at FF by 2.05 ps on a scan input. The log
showed why: the legalization of the repairs moved cells up to 38 um and took
setup on the global routes from 0 to -43.7 ps, and routed hold at FF came out
13 ps under its global-route figure.

The third run (C) repairs once more after that legalization (which then moved
cells at most 2.2 um) with a 25-ps hold margin. It ended with both margins of
the ECO stage met, so the ECO stage copied the routed database.

=============================== ========= ========= ========= ========= =========
Figure                          Closure   A         B         C
=============================== ========= ========= ========= ========= =========
Setup WNS at SS, routed (ps)    -19.9     -22.3     -1.05     +8.75
Hold WNS at FF, routed (ps)     -8.0      -2.6      -2.05     +7.77
Pins over their slew limit      3         2         0         0
DRC after detailed route        0         0         0         0
Flat setup at SS (ps)           -143.0    -23.1     -1.0      not run
Flat hold at SS / FF (ps)       +14.3 /   -11.1 /   +0.9 /    not run
                                -8.0      -6.7      -2.1
Flat skew at SS / FF (ps)       113.2 /   100.8 /   86.3 /    not run
                                105.3     56.1      59.1
Hold buffers, tree and routing  not kept  not kept  917, 210  917, 707
=============================== ========= ========= ========= ========= =========

Partition inputs
----------------

The clean ``make signoff`` (run 2026-12-25-clean) then missed flat setup by
79.9 ps on three band inputs, where a band's input hold buffer (HB4xp67)
took 420 ps behind 114 ps of slew from the top's wire, against 114 ps in the
band alone with the sharp edge that its timing view assumes. A fourth run
(D) took the top alone through routing against that run's partitions, with
a placement step that gives each of the 314 partition inputs whose driver
stands over 30 um away a BUFx4f beside the pin, on a net that no repair
touches. Its routing stage ended at +19.55 ps setup and +16.41 ps hold at
FF, and flat timing of its routed top passed::

    PASS  setup/func/slow  WNS 5.4 ps, TNS 0.0 ps
    PASS  hold/func/slow  WNS 17.1 ps, TNS 0.0 ps
    PASS  hold/func/fast  WNS 8.0 ps, TNS 0.0 ps
    PASS  hold/shift/fast  WNS 23.3 ps, TNS 0.0 ps

Its ECO stage found two scan-enable pins over the slew limit with
``scan_en`` free, added two buffers and routed again to no violation in 22
minutes (setup +19.57 ps, hold +15.77 ps at FF after it).

``signoff`` on D's final files, with the partitions' sign-off runs of run
2026-12-25-clean, failed only static drop, as in that run, and the record
of its cell area, which the 314 buffers raise by 100 um2 over the figure
recorded from that run; ``lvs`` stays open on its pending row::

    FAIL  ir           1 of 2 items passed, 571 s
            fail drop/VSS: 1.8096 % (at most 1.5), 12.7 mV at u_synth (192.726, 139.833)
    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 1864.1, recorded as 1764 (within 35.3)
    SIGNOFF FAIL fbr_top (not signed off): 27 passed; failed: ir, record; open: lvs; not applicable: frozen, antenna, rebuilt, faults

=============================== ==========
Figure                          D
=============================== ==========
Setup WNS at SS, routed (ps)    +19.55
Hold WNS at FF, routed (ps)     +16.41
Pins over their slew limit      0 (2 with scan_en free, repaired by the ECO)
DRC after detailed route        0
Flat setup at SS (ps)           +5.4
Flat hold at SS / FF (ps)       +17.1 / +8.0
Hold buffers, tree and routing  920, 950
=============================== ==========

Flat timing and skew were not run on C, whose layout the clean ``make
signoff`` rebuilt on its own partitions. Skew was not run on D. The top's own
sign-off was not run on A, B or C.
