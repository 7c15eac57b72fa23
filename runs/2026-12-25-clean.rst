Clean make signoff
==================

This run rebuilt every level in a fresh clone with an empty ``build/`` (a
link to a new folder under ``/var/cache``) and ran ``make signoff`` at commit
2b295ed. The partitions' stages had been started in the same clone at commit
b4e0973, while the top's changes were tested in runs 2026-12-25-top-timing.
No file that the partitions' flows read differs between the two commits
(``git diff b4e0973 2b295ed`` touches only the top's RTL, constraints and
scripts, the bench and the documents), so ``make signoff`` found the
partitions up to date and built the top against their views. ``make
signoff`` started at 11:18 and its hand-off ended at the time given in
section Hand-off.

Verdicts
--------

The partitions pass. The top fails on one check, static drop, and its
``lvs`` stays open on the pending row of the well check::

    SIGNOFF PASS fbr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbr_synth: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fbr_top (not signed off): 27 passed; failed: ir; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Each level's figures were written to ``runs/signoff.csv`` by ``--record``.
Both partitions also pass ``signoff run --release``, run by hand on the same
final files outside ``make signoff`` (29 checks passed each). The top's
release run was not made, because an open item fails it.

The top's ECO stage found nothing under its margins and copied the routed
database (setup +20.37 ps, hold +7.72 ps at FF). Detailed routing left no
violation.

Static drop of the top
----------------------

::

    fail drop/VSS: 1.8096 % (at most 1.5), 12.7 mV at u_synth (192.726, 139.833)

VDD drops 1.49%. The analysis counts 105.0 mW, the top's own cells and every
partition's power, and the worst node is the synthesis partition, whose
48.4 mW reach its M6 supply pins through the top's M7 straps and their vias.
Run 2026-12-25-closure passed the same grid at 0.96% because its analysis
counted 57.4 mW, the top and the four bands only, without the synthesis
partition. The miss is listed in ``signoff/pending``.

The flow's own drop analysis (``make -C flow/fbr_top drop``) on the placed
top gives the same 1.81%, so grid changes were judged there, on the top
placed against this run's partitions, and not routed:

====================================== ========= ========= ==========================
Top grid                               VDD       VSS       Note
====================================== ========= ========= ==========================
M7 0.544 um wide, as in this run       1.49%     1.81%
M7 0.8 um wide                         1.39%     1.63%
M7 1.0 um wide                         1.22%     1.47%
M7 1.0 um wide, tree and global route  1.22%     1.47%     setup +5.25, hold +24.06 ps
M8 and M9 wider than 1.76 um           not run   not run   PDN-0107 and PDN-0175: the
                                                           widths and the 5.556-um
                                                           pitch do not allow it
====================================== ========= ========= ==========================

M7 is the top's only signal layer over the synthesis partition, so a
wider strap there takes routing tracks. With 1.0-um straps the top went
through its tree and global routing without overflow, but its detailed
routing had not finished when this record was written (2,268 violations after
most of its first pass), and no such grid has been checked by ``drc``. It
is not in the flow.

Flat timing
-----------

Flat timing misses setup in mode func at SS by 79.9 ps on three endpoints.
Hold passes at SS and FF, and mode shift passes::

    v place819/Y (BUFx5_ASAP7_75t_R)           76.83  921.91
    v u_band3/hold4395/Y (HB4xp67_ASAP7_75t_R) 420.46 1342.37
    -79.95 slack (VIOLATED)   u_decoder.coef_set[0] to u_band3/u_input.port_set[0]

The band's hold buffer at its ``coef_set[0]`` input takes 114 ps in the band
alone, where the input has a sharp edge, and 420 ps behind the 114 ps of slew
that the top's wire gives it. The band's timing view is written with a sharp
edge at every input, so the top's own timing through the view passes (+20.4
ps). The same cause gave the 143.0 ps miss on the configuration address in
run 2026-12-25-closure, which now has a two-cycle path. A placement step
that drives every far partition input from a buffer beside the pin was tried
on the top after this run (see the run table).

Checks of the assembled design
------------------------------

=============================== =============================================== ========
Check                           Result                                          Verdict
=============================== =============================================== ========
Flat timing, func at SS         setup -79.9 ps (3 endpoints), hold +29.9 ps      FAIL
Flat timing, func at FF         hold +7.7 ps                                    PASS
Flat timing, shift              hold +61.4 ps at SS, +21.6 ps at FF             PASS
Clock skew through hierarchy    74.8 ps at SS, 40.7 ps at FF (limit 100 ps)     PASS
SLVT share                      21.1% of 176,874 cells, bands counted 4 times   PASS
Scan shift                      every chain of every level                      PASS
Idle power ratio                3.12% (2.864 mW against 91.917 mW at TT)        PASS
Four-state reset                15 passed, 0 failed                             PASS
Routed floorplan checks         every level                                     PASS
N-well taps (``make wells``)    1,384 n-wells, each within 30 um of a tap       PASS
=============================== =============================================== ========

Figures
-------

============================== ============= ============= =============
Figure                         fbr_band      fbr_synth     fbr_top
============================== ============= ============= =============
Setup slack at SS (ps)         +22.0         +4.8          +20.4
Hold slack (ps)                +4.0          +8.0          +7.7
Cells after synthesis          18,851        63,453        9,597
Cell area (um2)                3,081.4       9,245.3       1,764.0
Wire length (um)               74,347        279,220       127,423
Power (mW)                     12.8          48.4          105.0
============================== ============= ============= =============

Not run
-------

The top's release run, and any drop analysis of a changed grid. The figures
in the integration notes and the specification that name earlier runs were
not all replaced by this run's.
