Top power grid over the synthesis partition
===========================================

Run 2026-12-25-clean missed the top's static drop limit on VSS at the
synthesis partition::

    fail drop/VSS: 1.8096 % (at most 1.5), 12.7 mV at u_synth (192.726, 139.833)

These runs found where the drop arises and tried three changes of the top's
grid over that partition. They were judged with the flow's own drop analysis
(``flow/fbr_top/drop.tcl``, which gives the same 1.81% on that run's grid),
on the placed top of run 2026-12-25-clean with its grid torn up
(``pdngen -ripup``) and built again, so that only the grid differs. The
partitions are those of run 2026-12-25-clean.

Cause
-----

The worst node is the middle of the partition: its outline runs from x =
76.896 to 308.556 um, so its centre is at x = 192.726 um. The analysis
(OpenROAD's ``psm``) joins an instance to its supply pins through one node
at the middle of each pin shape. The synthesis partition's pins are 17 M6
straps of each net, 0.288 um wide and 229.5 um long, so its whole 48.4 mW
enters the grid at 17 points on one vertical line and spreads from there
along M6 to the nearest M7 straps.

Setting one layer's resistance to almost nothing in turn showed where the
12.7 mV of VSS drop lie:

=========================== ===========
Layer or cuts set to 0.1 mΩ VSS drop
=========================== ===========
none                        1.81%
M5 and V5                   1.73%
M6                          0.79%
M7                          1.06%
M8                          0.78%
M9                          1.07%
V6 and V7                   1.59%
V8 and V9                   1.65%
=========================== ===========

M8 and M9 are already as wide as the deck allows at their pitch (1.76 um
with 1 um between long edges), and the partition's M6 pins belong to the
partition. That leaves the top's M7 straps, which carry the partition's
current from M8 down to its pins and decide how far the current must run
along M6 before it meets one. With 0.544-um straps, the VSS strap nearest
the middle stood 1.08 um from it and the VDD strap 0.27 um, which is why
VSS dropped more than VDD (1.81% against 1.49%).

Grids tried
-----------

Each row is one grid, built on the same placed top.

============================================ ======== ======= =======
M7 straps over the synthesis partition       Offset   VDD     VSS
============================================ ======== ======= =======
0.544 um everywhere (run 2026-12-25-clean)   1.0      1.49%   1.81%
0.544 um everywhere                          0.591    1.81%   1.68%
0.8 um everywhere                            0.463    1.73%   1.35%
1.0 um everywhere                            1.0      1.22%   1.47%
1.0 um everywhere                            0.363    1.54%   1.16%
1.0 um everywhere                            0.638    1.34%   1.26%
1.0 um everywhere                            0.738    1.31%   1.34%
1.0 um everywhere                            0.838    1.24%   1.39%
1.0 um over the partition only               0.0      1.66%   1.18%
1.0 um over the partition only               0.25     1.56%   1.24%
1.0 um over the partition only               0.5      1.39%   1.35%
1.0 um over the partition only               0.75     1.31%   1.51%
1.0 um over the partition only               1.0      1.26%   1.56%
============================================ ======== ======= =======

The pitch is 2.7 um between straps of one net in every row, and the offset
is the one given to ``add_pdn_stripe``. For the straps over the partition
only, an offset of 0.25 put a VDD strap from x = 191.396 to 192.396 um and
the VSS strap 1.35 um east of it.

The offset moves the VDD and VSS straps along the partition's pins, and the
drop of each net follows the distance from the pins' middle to its nearest
strap, about 3.5 mV for each micrometre. Widening M7 alone takes the worse
net to 1.47%. Balanced between the nets, 1.0-um straps give about 1.32%
over the whole die and about 1.37% over the partition only.

Routed runs
-----------

Two grids were taken through the top's tree, routing and ECO stages against
the partitions of run 2026-12-25-clean, with everything else as at commit
5ef8676.

Run E had 1.0-um M7 straps over the whole die at an offset of 0.688 um. It
routed without a DRC violation, but the top's own paths lost about 30 ps
against run 2026-12-25-top-timing D, because M7 is the top's only layer for
its long wires::

    -12.57 slack (VIOLATED)   u_decoder.band_en[0] to u_ack_queue.ack_data[26]
    worst slack min 18.51

The ECO stage repaired setup to +5.67 ps on its estimate with one resized
cell. Its detailed route was stopped at 445 violations in its fourth pass,
when three routing runs side by side took the machine's memory and the
kernel stopped the synthesis partition's routing in another build. Run E
has no final database.

Run F keeps 0.544-um straps over the die and adds 1.0-um straps of the
synthesis partition's own grid over it, at an offset of 0.55. Global routing
had no overflow (M7 at 3.1% of its resources), and detailed routing ended
with no violation after six passes::

    worst slack max 13.80
    worst slack min 13.94

On run F's own placement, which has the buffers beside the partition inputs
of commit 9cc9290, the flow's drop analysis gave 1.35% (VDD) and 1.43% (VSS)
at the offset of 0.55. The offset was then read again on that placement:

======== ======= =======
Offset   VDD     VSS
======== ======= =======
0.40     1.41%   1.31%
0.45     1.40%   1.33%
0.50     1.39%   1.35%
0.55     1.35%   1.43%
======== ======= =======

VSS rises by 0.08 points between 0.50 and 0.55, a step that the distance
alone does not explain and that was not traced further.

Sign-off of run F
-----------------

``signoff run`` on run F's final files passed the drop on both rails, but
its DRC failed on the wide straps::

    pass drop/VDD 1.3497 % (at most 1.5), 9.45 mV at u_synth (192.726, 140.217)
    pass drop/VSS 1.4253 % (at most 1.5), 9.98 mV at u_synth (192.726, 139.833)
    fail rule/M7.W.2 165 of 'Max. horizontal width of M7 : 640nm' at (77.45, 140.98) in fbr_top,
      (80.15, 140.98) in fbr_top, (82.85, 140.98) in fbr_top and 162 more; stock blocks have none

The same run failed its record check (run F's figures were not recorded)
and the drop's pending row, which had nothing left to cover.

The deck allows M7 wires of at most 0.64 um, and rule M7.W.3 also bars
widths that are an even multiple of 32 nm, so 0.608 um is the widest legal
strap. Run E's grid breaks the same rule. Flat timing of run F passed
(setup +5.4 ps at SS, hold +8.0 ps at FF).

The last attempt kept to the rule, with 0.64-um straps over the partition
at denser pitches, on run F's placement:

=========== ======== ======= =======
Pitch (um)  Offset   VDD     VSS
=========== ======== ======= =======
2.7         1.0      1.50%   1.78%
2.7         0.5      1.66%   1.63%
1.98        0.0      1.45%   1.56%
1.98        0.5      1.54%   1.41%
1.8         0.0      1.50%   1.50%
1.8         0.5      1.61%   1.36%
=========== ======== ======= =======

No legal width and pitch came clearly under 1.5% on both rails, and the
0.608-um straps that the rule allows carry less metal still. Straps at a
1.35-um pitch had already blocked the top's M7 routes over the partition in
an earlier run (a clock net 260 um around it). The flow therefore keeps the
0.544-um straps at 2.7 um and offset 1.0, as in run 2026-12-25-clean, and
the miss stands in ``signoff/pending`` after these three attempts: wider
straps, denser straps, and the widest legal straps at a denser pitch.

The M6 supply pins of the synthesis partition carry the largest share of
the drop (0.79% with M6 at no resistance). Wider M6 supply straps inside
that partition are the fix that remains, and need the partition rebuilt.
None of the grids above was checked against the drop of a copy of the
partition fed over its whole area, because the analysis takes a hardened
partition only as its pins.
