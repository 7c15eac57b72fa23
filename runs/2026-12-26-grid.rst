Supply pins of the synthesis partition
======================================

Release 1.0 (run 2026-12-25-release) missed the top's share of the static
drop on VSS at the synthesis partition::

    fail drop/VSS: 1.8096 % (at most 1.5), 12.7 mV at u_synth (192.726, 139.833)

The three attempts of run 2026-12-25-grid changed the top's M7 straps. This
run changed the partition's own supply pins, its M6 straps, which carry
the largest share of that drop.

Expected drop
-------------

Run 2026-12-25-grid set each layer's resistance to almost nothing in turn.
With M6 at none the top's VSS drop was 0.79%, so M6 held 1.81 - 0.79 = 1.02
points. With M7 at none it was 1.06%, so M7 held 0.75 points. The M6 share
follows the resistance of the partition's pins per micrometre of height.
Those pins were 0.288 um wide on a 5.4-um pitch, and are now 0.608 um (the
widest that the deck allows on M6) on a 2.688-um pitch, so the share scales
by (0.288 / 0.608) x (2.688 / 5.4) = 0.236, to 0.24 points. The top's M7
straps go from 0.544 to 0.608 um, which takes their share to 0.75 x 0.544 /
0.608 = 0.67 points. The shares overlap, so their sum is only a guide: 0.79
+ 0.24 - (0.75 - 0.67) = 0.95% on VSS was expected before the run.

Grid
----

========================= =========================== ===========================
Item                      Release 1.0                 This run
========================= =========================== ===========================
Partition M6 straps       0.288 um, VDD beside VSS    0.608 um, VDD and VSS
                          (0.096 um apart), 5.4-um    alternating every 1.344 um,
                          pitch                       2.688-um pitch
Supply pins of each net   17                          33
Top M7 straps             0.544 um, 2.7-um pitch      0.608 um, 2.688-um pitch
========================= =========================== ===========================

Every strap is centred on a routing track of its layer (42 tracks of
0.064 um to a pitch), so both edges lie on the 32-nm grid. The partition's
west pins are on M6, in front of the memories, and M6 may not bend, so the
pin placer is kept off the rows of the straps on the west and east edges
(``flow/floorplan.tcl``). Global routing of the partition then had M6 at
3.6% of its resources (202,189 tracks left of 338,000) and no overflow.

Flow analysis
-------------

The top was placed with the partition's placed database (run of this
record, ``4_place.odb``) as its view, and its grid was torn up and built
again for each row (``pdngen -ripup``), then analyzed with
``flow/fbr_top/drop.tcl``. That analysis gives 1.49% and 1.81% on release
1.0's placed top, the same as its sign-off.

============================================== ======== ======= =======
Grid                                           Offset   VDD     VSS
============================================== ======== ======= =======
Release 1.0                                    1.0      1.49%   1.81%
New partition pins, top M7 as in release 1.0   1.0      1.13%   1.09%
New partition pins, top M7 0.608 um            0.984    1.14%   1.00%
New partition pins, top M7 0.608 um            1.240    1.14%   1.00%
New partition pins, top M7 0.608 um            1.496    1.14%   1.04%
New partition pins, top M7 0.608 um            1.752    1.14%   1.06%
New partition pins, top M7 0.608 um            2.008    1.13%   1.07%
New partition pins, top M7 0.608 um            2.328    1.12%   1.08%
============================================== ======== ======= =======

The offset rows span half a pitch (1.344 um), which moves the M7 straps of
each net across the whole gap between a VDD and a VSS strap. The worst
figure over them is 1.14%, and the flow keeps 0.984, which centres the
first strap on an M7 track. Most of the gain came from the partition's
pins, as the shares predicted: the new pins alone took VSS from 1.81% to
1.09%.

The same offsets read first with release 1.0's partition view, which the
top's stale synthesis database still carried, gave 1.70 to 1.95% on VDD and
1.35 to 1.75% on VSS. With the old narrow pins the result moved by a
quarter of a point across half a pitch, so the old grid had no margin
whatever its offset.
