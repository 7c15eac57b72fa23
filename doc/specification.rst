Dewas-FBR specification
=======================

Dewas-FBR recombines the four analog bands of one oscilloscope input channel
into one wideband signal. Each band arrives as 10-bit complex samples at
562.5 MS/s, one sample every other cycle. A band partition splits each band
into 16 subchannels with a critically sampled polyphase analysis bank and
applies a complex gain to each subchannel. The synthesis partition takes the
64 subchannels of all four bands through a 64-point inverse transform and
three-tap polyphase synthesis branches, and delivers two 12-bit complex
samples per cycle (2.25 GS/s). The design runs on one clock, ``clk``, at
1.125 GHz (888 ps) in ASAP7.

The ports, packets and everything a user can observe are given in the
interface document (Dewas-FBR interface). This document gives the function,
the arithmetic, the timing of frames and the physical plan.

Levels
------

============================ =========== ============== ====================================== ==============
Level                        Module      Instances      Memories                               Signal layers
============================ =========== ============== ====================================== ==============
Top                          fbr_top     1              none                                   M2 to M7
Band partition               fbr_band    u_band0 to 3   one 128x64, one 64x28                  M2 to M5
Synthesis partition          fbr_synth   u_synth        two 128x64, three two-port 64x64       M2 to M6
============================ =========== ============== ====================================== ==============

All four band instances use one hardened view in the same orientation (R0).
The analysis taps per branch are set by the parameter ``TAPS`` of ``fbr_band``
(allowed 3 to 6), which takes its value from ``ANALYSIS_TAPS`` in the RTL
package. ``TAPS`` is 3, the value that brings the band partition nearest its
planned 19,000 cells (section Sizes).

Number formats
--------------

Every sample and coefficient is a two's complement integer. Two operations
are used throughout:

* ``round(a, s)`` is ``(a + 2**(s-1)) >> s`` with an arithmetic shift, so
  ties round up.
* ``satN(a)`` clamps ``a`` to the range ``-2**(N-1)`` to ``2**(N-1)-1``.

A complex value is a pair of integers (I, Q). A product of two complex values
``(ar + j·ai)·(br + j·bi)`` is formed exactly as ``(ar·br - ai·bi,
ar·bi + ai·br)``, and rounding and saturation then apply to each part.
Multiplication by a power of ``j`` is exact: ``j·(r, i) = (-i, r)`` and
``-j·(r, i) = (i, -r)``.

Twiddle constants are 16-bit integers with 16384 standing for 1.0, each
rounded to the nearest integer:

* ``T16[e] = (round(16384·cos(2πe/16)), round(-16384·sin(2πe/16)))``, the
  forward twiddle of the band transform.
* ``U16[e] = (round(16384·cos(2πe/16)), round(+16384·sin(2πe/16)))``, the
  inverse twiddle of the synthesis transforms.
* ``U64[e] = (round(16384·cos(2πe/64)), round(+16384·sin(2πe/64)))``, the
  twiddle between the band combiner and the synthesis transforms.

Frames
------

A frame is 16 samples of one band, which take 32 cycles. The frame timer in
the top sets the frame boundaries for all four bands and the synthesis
partition. Frame ``m`` of a band holds the samples ``x[m][0]`` to
``x[m][15]`` in arrival order. The timing of boundaries against the ports is
given in the interface document.

Each frame carries the settings that were current at its boundary: the
analysis set, the gain profile, the synthesis set and each band's enable. A
setting therefore reaches every stage together with the data of its frame.

Band partition
--------------

History
~~~~~~~

Branch ``p`` (0 to 15) of the analysis bank takes sample ``p`` of every
frame. Its history holds ``x[m][p]`` to ``x[m-TAPS+1][p]``.

Branch filter
~~~~~~~~~~~~~

The coefficient word of branch ``p`` in analysis set ``c`` holds the taps
``h[c][p][0]`` to ``h[c][p][TAPS-1]``. Each tap is ``CW = min(16, 64 div
TAPS)`` bits wide, tap ``t`` in bits ``CW·t + CW - 1`` to ``CW·t``. With a
plain 16-bit tap, 32768 stands for 1.0. The branch output of frame ``m``,
for I and Q separately, is::

    v[m][p] = sat16(round(sum over t of h[c][p][t] · x[m-t][p], CW - 3))

where ``c`` is the analysis set of frame ``m``.

Transform
~~~~~~~~~

The band transform is the 16-point forward DFT of the branch outputs,
``X[k] = sum over p of v[p]·W16^(p·k)``, computed in two radix-4 stages with
one rounding. With ``p = 4·n1 + n2`` and ``k = k1 + 4·k2``::

    a[n2][k1] = sum over n1 of v[4·n1 + n2] · (-j)^(n1·k1)          exact, 18 bits
    b[n2][k1] = sat18(round(a[n2][k1] · T16[n2·k1], 14))
    X[k1 + 4·k2] = sat16(sum over n2 of b[n2][k1] · (-j)^(n2·k2))

Gain
~~~~

The gain word of subchannel ``k`` in profile ``r`` holds ``gi`` in bits 13:0
and ``gq`` in bits 27:14, with 4096 standing for 1.0. The subchannel output
is::

    Z[k] = sat16(round(X[k] · (gi + j·gq), 12))

applied to I and Q separately after the exact complex product. The band
delivers ``Z[0]`` to ``Z[15]`` in natural order, one every other cycle.

Validity
~~~~~~~~

A band's subchannel frame ``m`` is valid when the band was enabled at the
boundaries of frames ``m`` to ``m-TAPS+1``, because its history then holds
only samples taken after the enable. The band drives ``sub_valid`` low in
every slot of a frame that is not valid.

Synthesis partition
-------------------

Subchannel-to-bin map
~~~~~~~~~~~~~~~~~~~~~

Subchannel ``s`` of band ``b`` becomes wideband bin ``k = 16·b + k2`` with
``k2 = (s + 8) mod 16``, so that the lower half of each band lies below its
centre. The bands are the index ``k1 = b``.

Band combiner
~~~~~~~~~~~~~

In each subchannel slot the combiner takes ``Y[b] = Z_b[s]`` from every band
whose ``sub{b}_valid`` is high, and zero from every other band. It forms the
4-point inverse DFT across the bands, exact in 18 bits::

    A[n1][k2] = sum over k1 of Y[k1] · (+j)^(n1·k1)

Twiddle
~~~~~~~

::

    B[n1][k2] = sat18(round(A[n1][k2] · U64[n1·k2], 14))

For ``n1 = 0`` the constant is 1.0, so ``B[0][k2] = A[0][k2]``.

Inverse transforms
~~~~~~~~~~~~~~~~~~

Four 16-point inverse DFTs, one for each ``n1``, give the time samples
``u[n1 + 4·n2]`` of the frame. With ``k2 = 4·q1 + q2`` and
``n2 = r1 + 4·r2``::

    c[q2][r1] = sum over q1 of B[n1][4·q1 + q2] · (+j)^(q1·r1)      exact, 20 bits
    d[q2][r1] = sat20(round(c[q2][r1] · U16[q2·r1], 14))
    S[r1 + 4·r2] = sum over q2 of d[q2][r1] · (+j)^(q2·r2)          exact, 22 bits
    u[n1 + 4·n2] = sat16(round(S[n2], 6))

History banks
~~~~~~~~~~~~~

Word ``w`` (0 to 31) of a frame holds ``u[2w]`` and ``u[2w+1]``: the I of
``u[2w]`` in bits 15:0, its Q in 31:16, the I of ``u[2w+1]`` in 47:32 and its
Q in 63:48. Frame ``m`` is written to bank ``m mod 3``, half ``(m div 3) mod
2``, at address ``32·half + w``. A frame in which no band was valid reads as
zero in the synthesis branches, whatever the bank holds.

History schedule
~~~~~~~~~~~~~~~~

The inverse transforms put out their results in bit-reversed order, one
every other edge. Their output ``i`` (i = 0 to 15) is ``u[n1 + 4·n2]`` for
the four ``n1``, where ``n2`` is ``i`` with its four bits reversed, and it
fills words ``2·n2`` and ``2·n2 + 1`` of the frame. Let ``F`` be the edge at
which the bank writes word 0 of frame ``M``, 42 edges after the partition's
input register takes the frame's ``sub_first``. Word ``2·n2 + h`` (h = 0 or
1) is written at edge ``F + 2i + h``. Outputs 1 to 15 leave the transforms
with slots 0 to 14 of the next frame, so their words are written one edge
later when the next frame arrives 33 edges after frame ``M`` instead of 32.
The top delivers a frame every 32 edges.

The branches read the frame in natural word order, word ``w`` at edge
``F + 20 + w``. Word ``2·n2 + h`` is therefore read ``20 + 2·(n2 - i)``
edges after it is written, or one edge fewer with frames 33 edges apart.
The margin is smallest at words 6 and 7 (i = 12, n2 = 3), 2 edges or 1
edge, so every word is read after it is written while frames arrive at most
33 edges apart. The bank that takes frame ``M + 3`` writes the other half of
the bank that holds frame ``M``, so a write never meets a read of the same
word.

Synthesis branches
~~~~~~~~~~~~~~~~~~

The coefficient word of branch pair ``w`` in synthesis set ``g`` holds three
16-bit taps ``f[t]`` in bits ``16·t + 15`` to ``16·t`` (t = 0 to 2), with
32768 standing for 1.0. The even bank holds the taps of output index ``n =
2w``, the odd bank those of ``n = 2w + 1``, both at address ``32·g + w``. The
output of frame ``M``, for I and Q separately, is::

    y[M][n] = sat16(round(sum over t of f[g][n][t] · u[M-t][n], 15))

where ``g`` is the synthesis set of frame ``M``. Output frame ``M`` is valid
when any band was valid in input frame ``M``, ``M-1`` or ``M-2``.

Output packing
~~~~~~~~~~~~~~

The top delivers ``y[M][2w]`` and ``y[M][2w+1]`` in one cycle, for ``w`` = 0
to 31 in order, each part as ``sat12(round(y, 4))``.

Clocks, resets and modes
------------------------

=================== ==========================================================
Item                Value
=================== ==========================================================
Clock               ``clk``, 888 ps in mode ``func``, 10 ns in mode ``shift``
Uncertainty         setup 25 ps, hold 8 ps, in both modes
Corners             setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
Modes               ``func`` (``scan_en`` = 0), ``shift`` (``scan_en`` = 1)
Reset               ``rst_n``, active low, asserted asynchronously at the top
Skew                100 ps over every register of the assembled design
=================== ==========================================================

The reset synchronizer releases ``rst_n`` in two flops. A registered fan-out
of equal depth then drives the top's own logic and every partition. These two
flops are the only ones with an asynchronous reset, and every other register
resets synchronously, so that it can be a scan flop.

Five root clock gates sit at the clock root, one for each partition. Band
``b``'s gate also clocks band ``b``'s input register and alignment buffer. The
synthesis gate also clocks the band-to-synthesis registers and the output
packing's data registers. The reset synchronizer, the frame timer, the
configuration decoder and the ``wb_valid`` register run on the ungated clock.
A gate can power up closed and opens only after the first edge of a reset, so
``wb_valid``, which must be low after that edge, stays off the gate. The gate
closes only after the drain, when ``syn_valid`` is low, so ``wb_valid`` stays
low while the gate is closed. A gate is enabled:

* while its partition is active, and for a band from the second edge after
  a band-enable packet for it is taken,
* from a configuration write to it until the decoder has taken its
  ``cfg_done``, one edge later for a band, whose ``cfg_done`` the decoder
  registers,
* while reset is asserted, so that the synchronous reset reaches every
  register,
* while ``scan_en`` is high, through the gate's test-enable pin.

A gate closes only after its logic has registered its valid outputs low:
``sub_valid`` for a band, ``wb_valid`` for the synthesis partition. Each
gate's enable comes straight from a register beside the gate, because the
gate is clocked ahead of the top's registers by its partition's clock
latency and leaves its enable only part of the cycle. A gate therefore opens
and closes one edge after the conditions above. Clock
gates inside the partitions come from synthesis, and their test-enable pins
are tied to ``scan_en``. The top's synthesis also gives each alignment ring
entry a gate of its own, behind its band's root gate.

Each band also has one datapath gate (``u_datapath_gate``, through the
clock gate wrapper), which clocks the history, the transform and the
datapath registers of the filter and the gain. It is open while reset was
seen at the previous edge, while the band was enabled at the last frame
boundary, and while a frame marked valid is still held, looked up or
output, all of them registers on the band's clock. The input stage, the
configuration port, the two memories' ports and the validity flags stay on
the band's clock, so a write to a disabled band completes as before. While
the datapath gate is closed, ``sub_i`` and ``sub_q`` hold their last values
with ``sub_valid`` low, and the frames that follow the next enable and are
marked invalid start from the held contents. In every frame marked
invalid, ``sub_i`` and ``sub_q`` carry the band's arithmetic (section Band
partition) applied to the samples and results that the band holds, with
every unity rotation exact, so a band that has taken only zero samples
since its last valid frame drives zero after every edge. A band takes
``smp_first`` only at the boundaries of the frame timer. Every output that
is marked valid, and every top output, is the same at every edge.

A band that is disabled at boundary E(j) passes no datapath edge after
E(j) + 72 (its latency of 69 edges and three more), and its ``sub_i`` and
``sub_q`` then hold up to and including the next boundary at which
``band_en`` is high. After a reset they hold from the first edge at which
the band's ``rst_n`` is high until that boundary. In a valid frame m,
``sub_valid`` is high for the one cycle after edge E(m) + 69 + 2k, with
subchannel k on ``sub_i`` and ``sub_q``, and low after every other edge.
The band lowers ``cfg_ready`` after the edge that takes a write and raises
``cfg_done`` after exactly one edge for each write. With no write open,
``cfg_ready`` is high and ``cfg_done`` low. Every band output comes from a
register on the rising edge of ``clk``, so it changes only just after a
rising edge. The band-level bench ``tests/band_gate_tb.sv`` checks these
rules.

The synthesis partition has a datapath gate of its own
(``u_datapath_gate``), which clocks the twiddle, the four inverse
transforms with their constant copies, the history's data registers and
the synthesis branches' datapath. It is open while reset was seen at the
previous edge, while a valid sample of the current frame has reached the
partition's input register, while the combiner holds a valid frame
(``f_any``) and while a valid output word is on its way (``v_q``), all of
them registers on the partition's clock. The reads of the three output
frames that use a valid frame keep ``v_q`` busy without a gap, so the gate
stays open over the drain of the history. The combiner, the coefficient
unit with both coefficient banks, the sequencer's counters and flags, the
history banks' ports and the output's valid flag stay on the partition's
clock, so a coefficient write with every band disabled completes as
before. While the gate is closed, the history banks take writes of held
data into frames that are marked invalid, and ``syn_i0`` to ``syn_q1``
hold with ``syn_valid`` low. A band marks every slot of a frame valid or
none, so valid data reaches the gate's registers from slot 0 on.

Let T(M) be the edge at which the partition's input register takes the
``sub_first`` of input frame M. Word w of output frame M is presented after
edge T(M) + 66 + w. The gate closes at the edge after the one that presents
the last word of the last valid output frame, T(F) + 161 for the last
valid input frame F, so the outputs keep that word up to and including the
edge at which the input register takes the next valid sample, also while
coefficient writes are taken. After a reset they hold from the first edge
at which the partition's ``rst_n`` is high until that edge. Every output of
the partition comes from a register on the rising edge of ``clk``. The
partition lowers ``cfg_ready`` after the edge that takes a write and raises
``cfg_done`` for one cycle, and ``cfg_ready`` is high again once
``cfg_done`` has been taken. With no write open, ``cfg_ready`` is high and
``cfg_done`` low. The partition-level bench ``tests/synth_gate_tb.sv``
checks these rules.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge between band 1 and band 2, and a BUFx12
root buffer stands beside the pin. Each root clock gate stands beside its
partition's clock pin, with the register of its enable beside it, and the
partition hangs straight on the gate's output. The top's registers are
grouped into leaves no wider than 30 um, each leaf buffer is moved to the
middle of its registers, and each leaf is delayed on its own to the latest
mean arrival at SS. A partition is delayed between its gate and its clock
pin by the difference between that arrival and its own tree's latency, so
that its registers meet the top's. Once balanced, the top's clock buffers
are fixed in place, and after routing the BUFx2 stages of the delay chains
are trimmed on the extracted wires by swapping them to SLVT (faster) or
RVT (slower), because routing moves the arrivals. The
partitions' own trees keep their leaves to 24 sinks within 20 um in the
band and 20 within 15 um in the synthesis partition, with a BUFx6f in the
middle of each. Each clock gate is moved along its delay buffers to the
mean arrival of the ungated registers. The ungated tree spans the whole
partition with few long branches, so its root then skips delay buffers
while that narrows the span of all register arrivals. Each memory has a
BUFx12 of its own at its clock pins, hung where the tree brings its pins
nearest the mean arrival of the partition's registers, and every leaf that
is still more than 25 ps ahead of that mean gets up to four BUFx2 delay
buffers at its input.

The clock arrival at SS, in ps:

=================================== ========== ========== ========== ======================
Sinks                               Earliest   Mean       Latest     Run
=================================== ========== ========== ========== ======================
fbr_band, from its own clock pin    218.5      244.1      273.4      2026-12-26-release-1.2
fbr_synth, from its own clock pin   245.4      265.2      291.9      2026-12-26-release-1.2
top's registers, from ``clk``       546.2      592.5      609.2      2026-12-26-release-1.2
bands' registers, from ``clk``      543.7      570.8 to   622.3      2026-12-26-release-1.2
                                               591.7
synthesis registers, from ``clk``   552.9      573.4      602.7      2026-12-26-release-1.2
=================================== ========== ========== ========== ======================

The means of the levels lie within about 22 ps of each other, and the
spread over all 20,561 register and memory clock pins (the spare flops
among them) is 78.6 ps at SS,
within the 100-ps limit above. The insertion delay at the ``clk`` pin that a
chip's tree balances is given in the integration notes (Dewas-FBR
integration notes, section Clock).

Sizes
-----

The first syntheses gave these counts, with the project's synthesis
settings:

=========================== ============= ================= ==================
Level                       Planned cells Synthesized cells Cell area
=========================== ============= ================= ==================
fbr_band, ``TAPS`` = 3      19,000        19,104            2,516.5 um2
fbr_band, ``TAPS`` = 4                    22,593            2,815 um2
fbr_synth                   28,000        63,639            7,770 um2
fbr_top, own logic          8,000         10,171            1,584 um2
=========================== ============= ================= ==================

The synthesis partition is more than twice its planned size. Its 26 real
multipliers of 16 to 20 bits, which the function needs at two output
samples per cycle, take about 1,000 cells each in ASAP7. Its planned size
is therefore corrected to 64,000 cells. The floorplan below is sized from
these counts.

The locked cells figures of the sign-off configuration, 38,000 for the band
partition, 56,000 for the synthesis partition and 16,000 for the top, are
the specification's ceiling basis. Each is twice the first size estimate
(19,000, 28,000 and 8,000 cells), because the synthesis settings alone move
the count by half. The size check allows 1.5 times the locked figure, which
for the synthesis partition is 84,000 cells and still covers its corrected
64,000.

Floorplan
---------

The top outline is a rectangle of about 2:1, one of four recombiners placed
side by side on the die. The four band partitions stand in one row along the
south edge, band 0 to band 3 from west to east, with plain channels of 12 um
between them. The synthesis partition stands centred above the band row, 12
um away, with its inputs on its south edge in band order, so that each band's
bus runs north and at most about 100 um along the channel.

=========================== ==================== =====================================================
Item                        Size                 Basis
=========================== ==================== =====================================================
Band partition              75.6 x 75.6 um       2,516.5 um2 of cells and 449 um2 of macros, at 55%
Synthesis partition         231.66 x 90.18 um    7,770 um2 of cells and 1,424 um2 of macros at 46%. The
                                                 height carries three stacked macros with 2-um halos on
                                                 the west edge (81.6 um), and the width grows with the
                                                 cells
Top die                     385.78 x 193.22 um   four bands and three 11.66-um channels (337.4 um)
                                                 with 24.2-um margins east and west; in height a
                                                 10.8-um south strip, the band row, an 8.64-um
                                                 channel, the synthesis partition and an 8-um north
                                                 strip
=========================== ==================== =====================================================

The plan before the first synthesis had 78 x 78 um, 136 x 90 um and 396 x
198 um. Every figure is rounded to the placement grid, so that partition
pins fall on the top's tracks.

Every partition origin lies on a grid of 0.432 um in x (9 M5 pitches and 8
sites) and 2.16 um in y (45 M4 pitches and 8 rows). The synthesis
partition's y lies on 8.64 um, which also holds 135 M6 pitches for its west
pins. The margins and the south strip are rounded up to that grid from
24 um and 10 um. The band pitch is rounded down from 87.6 um (a band and a
12-um channel), because a plain channel may be at most 12 um wide, and the
synthesis partition's y is rounded down from the band row's top plus 12 um.

=========== ============== ==========================================================
Instance    Origin (um)    Derivation
=========== ============== ==========================================================
u_band0     24.192, 10.8   margin 56 x 0.432, south strip 5 x 2.16
u_band1     111.456, 10.8  band pitch 87.264 (202 x 0.432), a channel of 11.664
u_band2     198.72, 10.8
u_band3     285.984, 10.8  east margin 24.192, as the west one
u_synth     76.896, 95.04  centred within 0.162 um; 11 x 8.64, a channel of 8.64 above
                           the band row
=========== ============== ==========================================================

The die is then 2 x 24.192 + 3 x 87.264 + 75.6 = 385.776 um wide and 10.8 +
75.6 + 8.64 + 90.18 + 8 = 193.22 um high. The core is 1.08 um (four rows)
inside the die. Rows are cut under the partitions with a 2-um halo and
removed from the channels between bands, so that these hold no cells.
Taps stand every 25 um.

The south strip holds each band's input register and alignment buffer,
directly under its own band. The band-to-synthesis registers stand in the
channel between the band row and the synthesis partition. The configuration
decoder fills the area west of the synthesis partition, next to the ``cfg_*``
and ``ack_*`` pins, and the output packing stands in the north strip under the
``wb_*`` pins.

Macros stand at the partition edges with their pins facing the logic. The
kit's memories have every pin on the left edge, so a macro on a west edge is
mirrored (MY) and one on an east edge stays R0. In the band partition the
coefficient bank stands on the west edge near the branch filter and the gain
bank on the west edge near the gain stage. In the synthesis partition the two
coefficient banks stand at the north ends of the west and east edges, next to
the synthesis branches, and the three history banks below them, two on the
west edge and one on the east edge. The west memories block M1 to M4 along
that edge, so the synthesis partition's west pins are on M6. The centre is kept free for the transform
datapath, where the four buses cross.

Pins
----

================ ====================================================================
Level            Edges
================ ====================================================================
fbr_top          band inputs south, under their bands in band order; ``clk`` south
                 between band 1 and band 2; ``wb_*`` north above the synthesis
                 partition; ``cfg_*``, ``ack_*``, ``rst_n`` and scan west
fbr_band         ``sub_*`` north, centred; every other pin south
fbr_synth        ``sub{b}_*`` and ``sub_first`` south in band order; ``cfg_*`` and
                 ``synth_set`` west; ``syn_*`` north; ``clk``, ``rst_n`` and scan south
================ ====================================================================

Spare cells
-----------

Every level carries clusters of spare cells in its base layers, so that a
change of function can later be made in metal alone. Each spare's inputs
are tied low through a tie cell of its cluster, its output is left open,
and the flops take the level's clock. A change cuts a spare's inputs from
the tie net and wires them, and its output, to the logic that it repairs.

A kit holds the cells that the usual small fixes need:

============ ===== ==============================================================
Cell         Count Use
============ ===== ==============================================================
INVx2        2     inversion, and the select of the mux below
BUFx2        1     a longer or added load
NAND2x1      2     gating and decoding
NOR2x1       2     gating and decoding
AOI21x1      1     a term added to a condition
OAI21x1      1     a term added to a condition
XOR2x1       1     a polarity or parity change
XNOR2x1      1     a compare
AO22x1       1     a two-input mux, with one of the inverters on its select
SDFHx1       2     an added register or pipeline stage
TIELOx1      1     ties the kit's inputs
============ ===== ==============================================================

The library has no mux cell, so AO22 serves. All spares are LVT (``_L``).
A spare often lands on a path that has little slack left. LVT is about a
fifth faster than the RVT that most of the design uses (NAND2x1 at SS,
27.9 against 34.5 ps into 2.9 fF), and it costs nothing of the SLVT share,
which is limited to 25%. The drive is the smallest that the
flow allows (x1, and x2 for the inverters and the buffer), because a
spare drives a few um of local wire. A spare flop is clocked from the
clock root, so that the tree balances it with the other registers and a
change only wires its data and output. It is a scan flop with ``SE`` and
``SI`` tied low and stays out of the chains. A change that needs the new
register scanned moves one link of the nearest chain to it in metal (the
chains are ordered by place, so the link is a few um away) and connects
``SE`` to the nearest branch of ``scan_en``. Otherwise only that
register's own faults go uncovered.

The reach, the largest distance from a logic cell to its nearest spare,
is set by the wire delay that a change can afford. A spare placed ``d``
away from the path adds up to ``2d`` of wire and one gate. At SS an x1
LVT gate drives with about 5.1 kOhm (NAND2x1, from the kit's Liberty), the
kit's signal wire is 32.3 Ohm/um and 0.173 fF/um, and the spare itself
takes about 20 ps, so ``2d`` of wire adds ``0.882 x 2d + 0.0028 x (2d)^2``
ps. The budget is the setup slack at SS of each change-prone group,
taken at its 10th percentile so that nine in ten of its registers can take
a change, less the gate. The lowest group of a level sets its reach. The
slack was read from the signed-off layout of release 1.1 (run
2026-12-26-release):

========== ============================================== ========== ======== ========
Level      Change-prone registers, 10th-percentile slack  Taken      Budget   Reach
========== ============================================== ========== ======== ========
fbr_band   gain unit ``u_gain`` 53.1 ps, configuration    53.1 ps    33 ps    17 um
           port ``u_config`` 731 ps
fbr_synth  coefficients ``u_coef`` 303.8 ps, sequencing   303.8 ps   284 ps   99 um
           ``u_seq`` 308 ps, branch control
           ``u_branch.v_q`` 382 ps
fbr_top    acknowledge queue 91.4 ps, decoder 129 ps,     91.4 ps    71 ps    33 um
           output packing 162 ps
top        band-to-synthesis registers ``u_sub_stage``    487.5 ps   467 ps   140 um
channel    487.5 ps
========== ============================================== ========== ======== ========

Clusters stand on a grid over the level's rows. The core is divided into
equal cells no wider or taller than the reach less the cluster radius of
4 um, with a cluster at the middle of each. A middle that falls off the
rows moves to the nearest row, or is dropped if that is more than half a
cell away (over a memory). Each change-prone group also gets a focus
cluster of two kits at the middle of its registers, found after global
placement. No spare stands in a channel between partitions. The top's
band-to-synthesis registers stand in the 8.64-um channel between the band
row and the synthesis partition, which has rows but no spares, so they are
reached from beyond the channel's ends, at the reach that their own slack
allows (last row above). The placer also puts a few other top registers
into the west half of that channel: 45 of the decoder's (``band_cfg_valid``
among them), the 30 clock-gate enables of ``u_gating``, the drain counter,
the reset synchronizer and the eight lockup latches. They stand up to
about 49 um from a spare, beyond the core reach of 33 um, so a change to
one of them costs up to about 113 ps of wire at SS, while their setup
slack is 47 ps and more.

The count follows from the grid and the focus groups. For a change it is
the capacity within reach that matters. Each focus cluster gives 28 cells
about the middle of its group. At the ends of a group that spreads over
the level, fewer are within reach: in the synthesis partition the
coefficient and sequencing registers beside the east and west memories
reach one kit (14 cells), as do the top's acknowledge registers farthest
from their focus cluster.

========= ======== ======= ============ ============= =======
Level     Clusters Focus   Spares       Logic cells   Share
========= ======== ======= ============ ============= =======
fbr_band  35       2       546          22,335        2.4%
fbr_synth 3        3       126          74,855        0.17%
fbr_top   50       3       784          13,587        5.8%
========= ======== ======= ============ ============= =======

The counts are those that run 2026-12-26-spares placed in release 1.1's
placed databases, and the logic cells those of release 1.1's final
netlists, without fill, taps and ties. The top's share is high because
its rows are wide and only 7.5% used. The synthesis partition's is low
because nine in ten of its change-prone registers have over 300 ps to
spare. Over the assembled design, with the
four bands, 3,094 spares are 1.7% of the logic cells.

The flow creates the spares after global placement
(``flow/spares.tcl``) and the legalizer places them with the rest. The
gates and ties are then dont_touch and every spare and tie is locked, so
no later repair, threshold swap, ECO, fill or tree step can remove,
resize or move them. The flops are left free of dont_touch, which would
stop the tree builder, and they carry no timing path that a repair could
touch. Spares are named ``spare_CLUSTER_CELL_N`` (for example
``spare_c2r3_NAND2x1_1``), their ties ``sparetie_CLUSTER_K``, where a grid
cluster is named ``cCOLUMNrROW`` and a focus cluster after its group
(``gain``, ``config``, ``coef``, ``seq``, ``branch``, ``decoder``, ``ack``,
``pack``). ``get_cells spare_*`` finds them all.

Phase bit in the acknowledge
----------------------------

The top reports the phase bit ``p`` in bit 0 of a band enable's
acknowledge (interface document, section Phase bit in the acknowledge).
Release 1.3 added it in metal alone on the routed top of release 1.2, with
the spare cells that 1.2 placed, so that every base layer of 1.2 stayed as
it was (commit 7fc0d2f). Its RTL is now part of ``rtl/``, and the top is
synthesized with it like any other logic. The sections Mapping to spares,
Clock, reset and scan, and Timing below are the record of release 1.3's
change.

Logic
~~~~~

The decoder forms the bit that goes with the word it queues:

.. code-block:: systemverilog

   assign ack_phase = state_q == BOUNDARY_ACK && header_q[28] && header_q[13] && phase_q;

Only a profile select (type 4) or a band enable (type 5) is acknowledged
in state ``BOUNDARY_ACK``, so type bit 0 tells them apart, and bit 13 is
the enable bit. A rejected enable or one with a wrong length is
acknowledged in ``DECIDE`` and reports 0. ``phase_q`` is loaded at the
update edge, eight edges before the acknowledge, so it holds the bit in
force after the boundary whether the enable was done or refused.

Each entry of the acknowledge queue gets one bit, ``phase_q[slot]``. A
free entry follows the bit offered with the next push, so the entry that a
push fills holds that push's bit, and the entries behind it are free and
unread:

.. code-block:: systemverilog

   held_phase[slot] = valid_q[slot] ? phase_q[slot] : push_phase;  // held_phase[4] = push_phase
   phase_q[slot] <= pop ? held_phase[slot + 1] : held_phase[slot];

``ack_data[0]`` is ``phase_q[0]``, so the bit leaves from a register like
the rest of the word. The entries carry no reset. After a reset every
entry is free and loads ``push_phase`` at every edge. The decoder leaves
reset one edge after the queue, so in that edge a free entry can load a 1,
which the next edge replaces with 0. ``ack_data[0]`` is known from the
fourth edge of a reset, and is read only with ``ack_valid``.

Mapping to spares
~~~~~~~~~~~~~~~~~

The gates use the registers' inverted outputs (``QN``, the only output of
the kit's flops, marked ``/QN`` below) and ``ack_ready`` behind its input
buffer, so that no existing combinational net is tapped. Synthesis codes
``state_q`` one-hot, and bit 7 is ``BOUNDARY_ACK``. Each row is one spare,
and only the pins given make the function:

==================== ======= ==================================================== ==========================================
Signal               Cell    Pins                                                 Function
==================== ======= ==================================================== ==========================================
``enable_term``      NOR2x1  A ``state_q[7]/QN``, B ``header_q[28]/QN``           enable acknowledged at a boundary
``phase_term``       NOR2x1  A ``header_q[13]/QN``, B ``phase_q/QN``              enable bit and ``p`` set
``push_phase_n``     NAND2x1 A ``enable_term``, B ``phase_term``                  inverse of the pushed bit
``push_phase``       INVx2   A ``push_phase_n``                                   the bit offered with a push
``ready_n``          INVx2   A ``ack_ready``                                      inverse of ``ack_ready``
``pop``              NOR2x1  A ``valid_q[0]/QN``, B ``ready_n``                   the head is taken
``pop_n``            INVx2   A ``pop``                                            inverse of ``pop``
``load_n[slot]``     NAND2x1 A ``valid_q[slot]/QN``, B ``push_phase``             entry valid or pushed bit 0
``held_phase[slot]`` OAI21x1 A1 ``valid_q[slot]/QN``, A2 ``phase_q[slot]/QN``,    ``valid_q ? phase_q : push_phase``
                             B ``load_n[slot]``
``next_phase[slot]`` AO22x1  A1 ``pop``, A2 ``held_phase[slot + 1]``              ``pop ? held_phase[slot + 1] :
                             (``push_phase`` for slot 3), B1 ``pop_n``,           held_phase[slot]``, into D
                             B2 ``held_phase[slot]``
``phase_q[slot]``    SDFHx1  D ``next_phase[slot]``, CLK as placed                the entry's bit
``ack_data[0]``      INVx2   A ``phase_q[0]/QN``                                  drives the port
==================== ======= ==================================================== ==========================================

That is 24 spares: 4 SDFHx1, 4 AO22x1, 4 OAI21x1, 5 NAND2x1, 3 NOR2x1 and 4
INVx2, and the scan chain takes up to five BUFx2 more (section Clock,
reset and scan). The ECO stage finds each one by query: the nearest free
spare of its cell to the mean of the cells that drive its inputs (the
flops to the queue's ``valid_q``, the output gates to their flop). Four
kits hold enough AO22x1 and OAI21x1 cells, so the gates come from the
focus clusters ``ack`` and ``decoder`` and the nearest grid cluster. The
port ``ack_data[0]`` is cut from the tie net that it shares with bits 15:1
and 27, which stay tied.

Release 1.3's change stage chose the spares below on the routed
top of release 1.2, alike in the trial (run 2026-12-27-eco1-trial) and in
release 1.3's run (run 2026-12-27-release-1.3), whose reports differ only
in their paths and run times. "From" is the distance of
the spare from the mean of the cells that drive its inputs, "Wire" the
routed length of its output net and the delay that the wire adds at SS by
the formula of section Spare cells (an estimate), and the slacks in ps are
the worst through that net at the stage, with the partitions' views:

============ ======================= ======= ========= ========= ========= ======== =======
Signal       Spare                   Cluster From (um) Wire (um) Wire (ps) Setup SS Hold FF
============ ======================= ======= ========= ========= ========= ======== =======
entry_0      spare_c2r3_SDFHx1_1     c2r3    6.6       11.8      11        316.25   24.74
entry_1      spare_c2r3_SDFHx1_0     c2r3    6.8       9.2       8         679.37   20.16
entry_2      spare_decoder_SDFHx1_0  decoder 16.0      38.6      38        624.14   30.94
entry_3      spare_ack_SDFHx1_3      ack     16.7      22.8      22        610.57   18.58
enable_term  spare_c2r3_NOR2x1_0     c2r3    2.9       9.1       8         388.06   68.13
phase_term   spare_decoder_NOR2x1_1  decoder 1.4       0.4       0         445.83   54.13
push_phase_n spare_decoder_NAND2x1_0 decoder 4.5       0.5       0         388.06   54.13
push_phase   spare_decoder_INVx2_0   decoder 0.3       35.3      35        388.06   54.13
ready_n      spare_c2r3_INVx2_1      c2r3    4.4       0.8       1         135.23   45.11
pop          spare_c2r3_NOR2x1_1     c2r3    3.4       39.7      39        135.23   45.11
pop_n        spare_c2r3_INVx2_0      c2r3    0.6       38.4      38        135.23   57.68
load_n_0     spare_c2r3_NAND2x1_1    c2r3    5.5       1.3       1         474.64   43.82
held_0       spare_c2r3_OAI21x1_0    c2r3    2.8       0.2       0         474.64   31.92
load_n_1     spare_c2r3_NAND2x1_0    c2r3    6.4       10.7      10        433.10   69.19
held_1       spare_decoder_OAI21x1_0 decoder 12.8      11.5      11        433.10   45.95
load_n_2     spare_decoder_NAND2x1_1 decoder 9.9       3.6       3         451.87   65.13
held_2       spare_decoder_OAI21x1_1 decoder 9.3       4.3       4         451.87   32.59
load_n_3     spare_decoder_NAND2x1_2 decoder 8.7       35.6      35        388.06   92.45
held_3       spare_ack_OAI21x1_1     ack     18.0      38.1      38        388.06   43.92
next_0       spare_c2r3_AO22x1_0     c2r3    0.9       0.6       1         146.58   31.92
next_1       spare_decoder_AO22x1_0  decoder 9.7       11.5      11        135.23   32.59
next_2       spare_decoder_AO22x1_1  decoder 4.6       5.2       5         136.91   43.92
next_3       spare_ack_AO22x1_1      ack     0.7       0.2       0         138.65   53.07
ack_data_0   spare_decoder_INVx2_1   decoder 9.4       87.5      99        316.25   42.90
scan_0       spare_decoder_BUFx2_0   decoder 1.1       1.2       1         693.62   20.16
scan_1       spare_ack_BUFx2_1       ack     1.8       1.5       1         658.88   30.94
scan_2       spare_c2r3_BUFx2_0      c2r3    3.7       3.7       3         686.46   18.58
============ ======================= ======= ========= ========= ========= ======== =======

The three ``scan`` buffers belong to the chain (below). The wire from
``spare_decoder_INVx2_1`` to the west pin of ``ack_data[0]`` is the
longest, 87.5 um, against 400 ps of output budget and 316 ps of slack.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The spare flops take the ungated clock root, like the acknowledge queue's
own registers, through the branches that the tree of 1.2 built for them.
Their clock arrives at 543.9 to 553.0 ps at SS and 318.4 to 325.2 ps at
FF, against 551.7 to 552.9 ps and 323.7 to 325.3 ps at the queue's
``valid_q`` (runs 2026-12-27-eco1-trial and 2026-12-27-release-1.3).

The four flops are stitched into the nearest chain in metal, so that the
design stays fully scanned. The ECO stage finds the link between two top
flops of a chain whose ends lie nearest the four flops, cuts it, and runs it
through them (``QN`` to ``SI``). Their ``SE`` pins join the ``scan_en``
branch of the link's launching flop. That chain grows by four flops, and
four more inverting stages keep its polarity. A link between two flops on
different clock leaves gets a spare BUFx2 beside its capturing flop,
because such a link keeps only part of the reconvergence credit: without
it, the link into ``valid_q[3]`` missed hold at FF by 6.5 ps. The stage
writes the chain report again with the new length, and the scan shift
check and the floorplan check expect it. On release 1.2 the link from
``u_ack_queue.word_q[48]`` to ``valid_q[3]`` of chain 1 was cut, which
made that chain 2,513 flops long. The used spares then count as top flops in the
floorplan check, and every other spare must stay tied and open.

Timing
~~~~~~

Every new path starts at a register of the decoder or the queue, at
``ack_ready``, or at a new flop, and ends at a new flop or at
``ack_data[0]``. The longest is ``ack_ready`` (400 ps of input delay)
through the input buffer and four gates. For hold, ``ack_ready`` with the
input at 0 ps has +1.3 ps of flat hold at SS into ``valid_q[0]`` in
release 1.2, and the paths from the queue's registers through two gates
into a new flop are as short. Hold is therefore read at every new endpoint
at SS and FF, in both modes, in the sign-off and in flat timing with the
spare flops' own clock arrival. The new loads on the taps (``valid_q``,
``header_q[13]``, ``header_q[28]``, ``phase_q``, ``state_q[7]`` and the
buffered ``ack_ready``) also slow their existing paths, which the same
runs time. A miss is repaired only with spares and wires: a spare buffer in
series, or a tap further down a fan-out. No cell is added, removed,
resized or moved. The sign-off's ``[frozen]`` table keeps the base layers,
placement, clock tree, ports, pins, pin order and outline of release 1.2,
and the layers V0, V7, M8, V8, M9 and V9, so that only the signal metal
M1 to M7 and its vias change. It bounds the nets routed again at the
change's 43 (27 new, 16 with new pins).

In any session on this layout the detailed router reads the clock nets
with the tree's non-default rule beside the rails near the clock pin as
too close to the rails, and rewires them and their neighbours: 90 nets
with no change at all, 113 beside the change (runs 2026-12-27-eco1-trial
and 2026-12-27-release-1.3),
all far from the change, while the sign-off's DRC deck passes their wires
of release 1.2. The ECO stage therefore gives every net that the change
leaves alone, and whose old and new wires both stay more than 10 um
outside the change's area, its wire of release 1.2 back, copied code by
code from the start database and checked shape by shape with its rule.

In release 1.3 (run 2026-12-27-release-1.3, as in the trial) the changed
top met setup at SS with +23.3 ps and hold at FF with +15.7 ps in its
sign-off, and flat timing gave setup +3.5 ps and hold +18.1 ps at SS in
mode func, and hold +6.3 ps at FF in mode shift. Flat hold at SS had been +1.3 ps on
``ack_ready``, which rose because that net took the new inverter's load
and wire.

Partition budgets
-----------------

Inside a partition, each input reaches a register and each output leaves
one through a short path next to its pins. Outside it, the top's path to or from the port depends on where its driver
or load stands in the floorplan. The band-to-synthesis buses cross a
12-um channel, but the bands' configuration and control inputs come from the
decoder and frame timer west of the synthesis partition, up to about 300 um
from band 3, and the synthesis outputs pass the output packing's rounding
before its registers. Each port group's budget is therefore the time that the
top takes outside it in the assembled design, plus a margin of up to 50 ps,
as long as the partition keeps what its own path needs. Budgets count from the mean clock arrival at the
partition's registers. Of the 888-ps period, the 25 ps of setup uncertainty
leave 863 ps, so a partition closed against a budget ``B`` has ``863 - B``
for its own part of the path, and the two parts add up to at most one cycle.

The write bus (``cfg_sel``, ``cfg_addr`` and ``cfg_data``), which the top
times over two cycles, keeps a budget of 250 ps in one cycle in the
partitions, and the top may take up to one period more than that.

=========== ======= =============================== ======= ======== ========== ========
Partition   Side    Ports                           Top     Budget   Partition  Routed
=========== ======= =============================== ======= ======== ========== ========
fbr_band    input   ``smp_i``, ``smp_q``,           222.0   280      583        278.6
                    ``smp_valid``
fbr_band    input   ``smp_first``, ``band_en``,     594.1   640      223        528.5
                    ``coef_set``, ``gain_profile``
fbr_band    input   ``cfg_valid``                   690.8   610      253        342.9
fbr_band    input   ``cfg_sel``, ``cfg_addr``,      690.8   250      613        642.6
                    ``cfg_data`` (two cycles)
fbr_band    input   ``rst_n``                       255.0   310      553        207.7
fbr_band    output  ``sub_*``                       281.9   340      523        344.5
fbr_band    output  ``cfg_ready``, ``cfg_done``     631.4   680      183        539.5
fbr_synth   input   ``sub{b}_*``, ``sub_first``     279.7   330      533        250.7
fbr_synth   input   ``cfg_valid``                   361.2   420      443        379.3
fbr_synth   input   ``cfg_sel``, ``cfg_addr``,      361.2   250      613        529.9
                    ``cfg_data`` (two cycles)
fbr_synth   input   ``synth_set``                   228.8   280      583        223.2
fbr_synth   input   ``rst_n``                       255.0   310      553        145.0
fbr_synth   output  ``syn_*``                       630.3   690      173        568.5
fbr_synth   output  ``cfg_ready``, ``cfg_done``     586.3   640      223        663.8
=========== ======= =============================== ======= ======== ========== ========

Times are in ps at SS. The column Top gives the worst port of the group in
the assembled design of run 2026-12-26-release-1.2, from which the budgets
were derived. The column Routed gives the same figure on the routed top of
run 2026-12-28-top-route, from the hand-off's budget step, where the
bands' ``sub_q`` (344.5 ps) and the synthesis partition's ``cfg_done``
(663.8 ps) are over their budgets. That run gave one figure for all of a band's
``cfg_*`` inputs and one for the synthesis partition's, so ``cfg_valid``
takes the group's worst. A band's ``cfg_valid`` enables the clock gate
of its request registers, which is clocked about 130 ps ahead of the
band's mean arrival and needs 62 ps of setup, so the band needs about 230
ps after the pin. The budget is therefore 610 ps, below the group's
figure of 690.8 ps. Whether the top's ``cfg_valid`` paths fit in 610 ps is what the
hand-off measures. The synthesis partition's ``rst_n`` was not
reported there and takes the band's figure, because both come from a
fan-out register beside the partition. The column Partition is what the
budget leaves inside the partition. The minimum input delay is 20 ps and
the minimum output delay 0 ps, so that hold at a partition port is checked
against an almost immediate arrival. The top's own ports take the
specification's budgets: band inputs 360 ps, configuration and acknowledge
400 ps in both directions, wideband output 445 ps.

The budgets stand in each partition's SDC of mode func and, as tighter port
entries, in its sign-off configuration, which closes the partition against
them. The hand-off (``make handoff``) measures what the top takes in the
assembled design at SS: the data arrival at an input pin, and the part of
the cycle needed after an output pin, both from the partition's mean clock
arrival. It fails when a group takes more than its budget (one period more
on the write bus), and writes each partition's budgets as constraints
(``PARTITION.budgets.sdc``) with the measured figures beside them in
``reports/budgets.rpt``.

The top's SDC times the partition write bus (``cfg_sel``, ``cfg_addr`` and
``cfg_data``) over two cycles, because the decoder loads it one edge before
it raises a partition's ``cfg_valid`` and holds it while ``cfg_valid`` is
high (Dewas-FBR interface, section Writes to the partitions). The exception
names the partitions' pins, so each bus register's path back into itself
keeps one cycle. An SBY proof
of the decoder with ABC's PDR shows this for every input sequence in about
2 s, but not that each partition takes a write only at an edge with its
``cfg_valid`` high, which depends on the partitions and their clock gates
(Dewas-FBR verification, section Bench runs).

The band-to-synthesis path has four registers for every band: the band's
gain output register, the top's channel register, the synthesis input
register and the register after the synthesis partition's first adder. Every
band bus has the same count, so an impulse in each band reaches the output
in the same cycle.

Power
-----

Power comes down on M8 and M9 from bump sites at a 50-um pitch, which the
sign-off configuration gives as the supply sources. M8 and M9 carry power
only. The band partition has rails on M1 and M2 and straps on M5, with its
supply pins on M5. The synthesis partition adds straps on M6 and has its
supply pins on M6. The top joins them from the straps above. The static drop
limit of 2.5% per rail is split into 1.5% for the top and 1.0% for each
partition, because the drops add. Each 128x64 and 64x64 macro draws 3 mW and
each 64x28 macro 1.5 mW in the drop analysis.

The grid as built, with the pitch counted between straps of one net:

========== ================================= =================================
Layer      Top                               Partitions
========== ================================= =================================
M1, M2     rails of 0.018 um on the rows     the same
           (0.54-um pitch)
M5         straps of 0.12 um, 5.4-um pitch   the same, and the band's supply
                                             pins
M6         straps of 0.288 um, 2.7-um pitch  synthesis partition only, 0.608
                                             um on a 2.688-um pitch, VDD and
                                             VSS alternating, and its supply
                                             pins
M7         straps of 0.608 um, 2.688-um      none
           pitch
M8, M9     straps of 1.76 um, 5.556-um       none
           pitch
========== ================================= =================================

The top joins the band partitions' M5 pins from its M6 straps and the
synthesis partition's M6 pins from its M7 straps, with a 2-um halo around
each partition. The memories' M4 supply pins are joined to the partition's
M5 straps above them. M8 and M9 are as wide as the deck allows with 1 um
between long edges, and the M9 pitch is a ninth of the bump pitch.

The M7 straps carry the synthesis partition's whole 48.4 mW down to its M6
pins, which therefore are as wide as the deck allows (at most 0.64 um and
not an even multiple of 32 nm, so 0.608 um), as are the top's M7 straps.
Each strap is centred on a routing track of its layer, and the pitch of
2.688 um is 42 tracks, so both edges of every strap lie on the 32-nm grid.
The partition's side pins are kept off the rows of its M6 straps, because
M6 may not bend in front of the west memories.

The width and pitch of the partition's pins follow from the layer shares
of the top's drop in release 1.0 (run 2026-12-25-grid). With M6 at no
resistance the top's VSS drop was 0.79% instead of 1.81%, and with M7 at
none 1.06%, so M6 held 1.02 points and M7 0.75. The M6 share follows the
resistance of the pins per micrometre of the partition's height, which the
new pins take to (0.288 / 0.608) x (2.688 / 5.4) = 0.236 of the old, or
0.24 points. The wider M7 straps take the M7 share to 0.75 x 0.544 / 0.608
= 0.67 points. The shares overlap, so their sum is a guide only: 0.79 +
0.24 - 0.08 = 0.95% was expected on VSS. The flow's analysis of the placed
top gave 1.14% on VDD and 1.00% on VSS, and between 1.12% and 1.14% on the
worse rail with the M7 straps moved across half a pitch (run
2026-12-26-grid).

The bump sites stand on the die's 50-um grid as seen by one copy: 8 columns,
because the copies stand eight bump pitches apart, and 4 rows, the most that
keep 20 um from the north and south edges. The array is centred on the
copy, so the first site is at (385.776 - 350) / 2 = 17.888 um and
(193.22 - 150) / 2 = 21.61 um. VDD and VSS alternate in a checkerboard, 16
sites each. Each site feeds the three M9 straps of its own net that lie
under its 16-um pad, since a strap of each net stands 1.38 um either side of
every bump column. The placement of the copies against this array is given
in the integration notes (Dewas-FBR integration notes, section Placement).
The drop at the sign-off workload:

=========== ================== ================== ========== ======================
Level       VDD                VSS                Limit      Run
=========== ================== ================== ========== ======================
fbr_band    0.54%              0.59%              1.0%       2026-12-26-release-1.2
fbr_synth   0.43%              0.48%              1.0%       2026-12-26-release-1.2
fbr_top     1.13%              0.98%              1.5%       2026-12-26-release-1.2
=========== ================== ================== ========== ======================

The top's worst VDD drop is at the synthesis partition, whose 48.4 mW
reach its M6 supply pins through the top's M7 straps and their vias, and
its worst VSS drop is at band 1. Sign-off gave 1.13% on VDD, where the
flow's analysis of the placed top had given 1.14%, and 0.98% on VSS against
the 0.95% that the layer shares predicted. With release 1.0's pins the top
dropped 1.49% on VDD and 1.81% on VSS (run 2026-12-25-release). The top's
analysis counts every partition's power (105.2 mW in all).

Power at the sign-off workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four recombiners share the package's thermal budget, so release 1.4 cuts
the standard-cell power of every level by at least 10% against release
1.3, with every other target held as this specification gives it. Power
is judged at TT on two workloads of the bench run ``workload``. The
sign-off workload is that run from its first edge to its last (3,126
cycles), as the sign-off command simulates it. It includes the
configuration at the start, so the root gates pass only 0.48 to 0.53 of
the edges. The sustained window is cycles 2,071 to 3,094 of the same run,
in which every root gate passes every edge and the idle-power check
measures full load.

The command's ``power_mw`` holds the memory models' own power and the
fixed share of section Power (3 or 1.5 mW a macro) in ``macro_power_mw``,
so a level's standard cells are ``power_mw - macro_power_mw``. At the top
the macro figure also holds the partitions' whole power, so the
difference is the top's own cells. The bounds are 90% of release 1.3's
figures, rounded down:

================================ ============= ============ ==============
Figure                           Release 1.3   Bound        Where judged
================================ ============= ============ ==============
``fbr_band``, standard cells     5.036 mW      4.532 mW     goal of ``signoff/fbr_band.toml``
``fbr_synth``, standard cells    19.930 mW     17.937 mW    goal of ``signoff/fbr_synth.toml``
``fbr_top``, its own cells       6.300 mW      5.670 mW     goal of ``signoff/fbr_top.toml``
Assembly at full load            93.547 mW     84.192 mW    ``make idle-power``
================================ ============= ============ ==============

The release 1.3 figures are from run 2026-12-27-release-1.3. The sum of
``power_mw`` less the fixed share, about 73.3 mW, is not a standard-cell
figure, because it still holds 26.9 mW of the memory models' own power.
The command's standard cells add up to 46.4 mW over the four bands, the
synthesis partition and the top, about half of the 93.5 mW at full load,
because the partitions' clocks stand still for about half of the sign-off
workload (run 2026-12-27-power-breakdown).

Where the power goes
^^^^^^^^^^^^^^^^^^^^

``scripts/power_breakdown.sh`` splits a release's power by level and by
group on its final files. On release 1.3 (run
2026-12-27-power-breakdown) the sign-off workload gives, in mW:

============================= ======== ========= =======
Group                         Band     Synthesis Top
============================= ======== ========= =======
Clock tree and clock nets     0.889    2.518     2.763
Register clock pins           0.595    3.012     1.568
Register data and outputs     0.729    2.158     0.291
Hold buffers                  0.111    0.368     0.342
Other repair buffers          0.281    2.869     0.355
Logic                         2.330    8.766     0.810
Spares                        0.056    0.013     0.159
Leakage                       0.056    0.233     0.009
Standard cells                5.050    19.939    6.297
============================= ======== ========= =======

The band is ``u_band0``. Its logic is mostly the transform (1.020 mW),
the filter branches (0.781) and the gain (0.500). The synthesis
partition's logic is mostly the inverse transforms (3.457 mW), the
synthesis branches (2.771) and the twiddle (2.124). The top's logic is
mostly the input alignment (0.714 mW).

Four facts decide the plan. The top's 1,280 alignment ring registers get
every edge of their band's root gate, but each 10-bit entry takes a new
value in one edge of 16, so 0.75 mW of the top's 1.57 mW of clock pins
changes nothing. The delay lines of the band transform's first two
butterflies (416 registers) and of the inverse transforms' first two
stages (1,856 registers with their head entries) shift every entry at
every step, every other edge. A partition's root gate also opens while the
partition only takes a configuration write or waits for valid data: a
band's gate passes 237 of its 1,593 edges with the band disabled, and the
synthesis partition's passes 464 of its 1,652 with no valid sample in its
inputs or its output (run 2026-12-27-power-levers). Leakage is 0.47 mW
over all levels with the bands counted four times, so a change of
threshold voltage saves little.

Levers
^^^^^^

Each lever is judged at placement or at the clock tree with
``scripts/stage_power.sh``, which measures a stage's database on the
sign-off workload (run 2026-12-27-stage-power: at the clock tree it read
the band's final figure to 0.1% and the synthesis partition's to 1%).
Savings are at the sign-off workload, and a negative figure is a saving.
The first set is reviewed (design review, section Review of the release
1.4 power plan) and judged in run 2026-12-27-power-levers. The second set
is planned from the same breakdown and was reviewed before its RTL (rows
W10 to W15), which is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 14 40

   * - Lever
     - Change
     - Level
     - Saving
     - Cost
   * - P1
     - Clock gates for the 64 alignment ring entries of the top, 20
       registers each, inferred by synthesis from the entries' write
       enables (the partitions' synthesis script, with gating limited to
       the alignment module)
     - top
     - -0.80 mW at the tree
     - Every gate stands behind a band's root gate. The top's tree traces
       through the new gates, so that their registers are balanced like
       any other, with the delay between the gate and its registers.
       Each gate's enable is a decode of the write pointer, a register,
       so its setup has about 490 ps to spare with the gate early. The
       scan stage moves every new gate's test enable to ``scan_en``.
       Cells after synthesis fall from 9,602 to 7,131, because the ring
       loses its hold multiplexers. Idle power does not change, because
       the band gates are closed in the idle run, so the idle ratio rises
       a little
   * - P2
     - Partition clock trees with BUFx6f in place of BUFx12, clusters of
       20 to 24 sinks within 15 to 20 um, and no dummy loads
     - band, synthesis
     - band -0.18 mW, synthesis -0.64 mW at the tree
     - At the clock tree the band read setup +0.01 ps and hold +10.0 ps,
       against +0.10 and +10.0 ps, and clock slew at most 42 ps at SS,
       and the synthesis partition setup -1.5 ps against -4.1 ps. The
       partitions' views then have a different insertion delay, which the
       top balances. Slew and spread must be read again on the routed,
       extracted partitions
   * - P3
     - Delay lines of the band transform's first two butterflies and of
       the inverse transforms' first two stages as circular buffers in
       place of shift registers, with the head read through a
       multiplexer at the pointer
     - band, synthesis
     - band -0.04 mW, synthesis -0.72 mW at the tree (the plan's
       estimate was -0.2 to -0.3 and -0.8 to -1.2 mW)
     - A pointer per line, one gate per entry (inferred) and a read
       multiplexer in front of the butterfly's adder, whose logic and
       gates took back most of the band's saving in its registers. Every entry stays a
       scan flop, and every line gives the shift register's values at
       every edge
   * - P4
     - Spare flops behind a clock gate whose enable is tied low
     - every level
     - top -0.15 mW, band -0.05 mW
     - A change that uses a spare flop must also enable that gate in
       metal, and the spare kit has no tie-high cell. The spare checks
       must learn the gate
   * - P5
     - Multipliers left still at a unity rotation: the band transform's
       twiddle multiplier and the inverse transforms' rotation
       multipliers take a zero constant and hold their products, and the
       unrotated value is passed on, in the 7 of 16 slots whose rotation
       is 1
     - band, synthesis
     - band -0.176 mW at the tree, synthesis -0.219 mW at the tree with
       P7
     - A multiplexer at the multiplier's output and a copy of its input,
       taken with the products and read at the next edge, so that two
       unity slots in a row each read their own copy. The products are
       the same bits
   * - P6
     - A clock gate inside each partition for its datapath, open while
       the partition is enabled or holds valid data and while reset is
       asserted. The input stage (frame phase, validity history and the
       memory ports) stays on the partition's clock
     - band, synthesis
     - band -0.30 mW at the tree, synthesis -1.45 mW at the tree,
       nothing at full load
     - The gate's enable comes from the input stage's registers, not from
       a pin, and must see every sample in flight. A frozen datapath keeps
       its contents across a write, which only frames marked invalid see.
       In the synthesis partition the tree delayed the few ungated
       registers to the gated ones' depth, which raised its clock latency
       from 265 to 406 ps at SS in run 2026-12-27-release-1.4-trial and
       the top's clock delay cells with it
   * - P7
     - Load enables for the synthesis partition's registers that rarely
       change but stand behind no gate (the coefficient write data and
       the combiner's input words)
     - synthesis
     - with P5, above
     - Each enable must hold the register only where its value is kept
       or not read. The two banks' write data share one word and one
       enable. Holding the multipliers' low halves by the value rule of
       design review row W13 was tried and dropped: its comparators and
       gates took back what the registers saved, and it cost 9 ps of
       setup

P1, P2 and P3 are the first set. P4 is held back, because it makes every
later change that uses a spare flop touch one cell more. P1 is not an RTL
change, because synthesis infers the gates from the enables that the RTL
already has. P3, P5, P6 and P7 are. Each keeps the function exactly (the
bench's cases are unchanged and every band's impulse latency stays 138
edges), and every register stays scan-testable.

Measured at the clock tree (run 2026-12-27-power-levers), the first set
took the band 0.226 mW under release 1.3's tree, of the 0.504 mW that its
bound needs, the synthesis partition 1.363 mW of 1.993 mW, and the top
0.800 mW of 0.630 mW. The band and the synthesis partition therefore need
the second set. With the band's P6 and P5, the band reads 4.363 mW at the
tree, and with P5 and P7 the synthesis partition reads 18.177 mW, still
0.41 mW above its bound there. With its own P6 it reads 16.726 mW, 1.04 mW
under that bound.

The plan expected a partition's saving from P2, P3 and P5 to about double
at full load, because its root gate is open in every edge, with P1 saving
the ring's 1.49 mW of idle clock pins, P7 about 0.3 mW and P6 nothing,
because every partition is enabled and valid there. That gave 8.9 to 10.5
mW at full load against the 9.355 mW that the assembly's bound needs, so
that bound is at risk even where every level meets its own (design review,
row W12). Measured at the tree over the workload's throughput window, the
band with P2, P3 and P6 draws 10.148 mW, as much as release 1.3's routed
band (10.143 mW), and 9.738 mW with P5. The synthesis partition with P5
and P7 draws 39.239 mW against 42.889 mW, and 41.294 mW with P6, whose
placement kept 2,446 placement buffers and 922 hold buffers more. The
bands' saving at full load is therefore about 1.6 mW, not the 1.8 to 2.4
mW planned, and the assembly's bound stays at risk.

The levers not taken:

- Threshold voltage. Leakage is 0.47 mW over all levels at TT.
- Fewer placement buffers (``global_placement -keep_resize_below_overflow
  0``). The synthesis partition then missed setup by 211 ps after
  placement, against 28 ps with them.
- Power recovery by downsizing (``repair_timing -recover_power``) after
  the tree. The band's setup slack there is 0.5 ps, so there is nothing to
  recover, and the synthesis partition's is negative.
- Operand isolation beyond P5. The datapath registers already hold their
  values in the edges between samples, so the logic behind them does not
  toggle there.
- Clock gates for the top's words on the ungated clock (acknowledge queue,
  configuration buffer, decoder data), worth about 0.23 mW. The queue's
  and the buffer's enables come from ``ack_ready`` and ``cfg_valid``,
  whose 400-ps input budgets leave an early gate no setup (design review,
  row W2).
- Area-oriented logic mapping (``ABC_AREA = 0``) in the band. It gave
  20,560 cells against 18,853 and missed setup by 124 ps after placement,
  where the current mapping meets it with +2.6 ps.
- Gating the memories' clocks. Their power is outside the standard-cell
  figures.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The full pass to
GDS (run 2026-12-25-full-pass) asked for two last changes, which are in: the
root gates' enables are registered beside the gates (design review C7), and
the transforms' delay lines are packed (C8). A later change needs a reason
from a report, a review finding or a failing test, and the run or finding
that asked for it is named in its record. Design review C1 (one phase bit
for all bands) was such a reason, and its fix came with the first changes
after the freeze (commit ccafd98), with the bench run ``align`` that covers
it.

The die is 385.776 x 193.22 um (74,540 um2). The band partition is
75.6 x 75.6 um and the synthesis partition 231.66 x 90.18 um. Their
utilization is 55% and 46% at the start, 59% and 51% once placed with scan
and repairs, and 65% and 53% once routed with the clock tree and hold
buffers.
