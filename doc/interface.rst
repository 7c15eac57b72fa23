Dewas-FBR interface
===================

This document gives what you see at the ports of ``fbr_top`` and at the
registers that you can reach through configuration packets. It is complete
enough to verify the design from. The arithmetic is given in the
specification (Dewas-FBR specification, section Band partition and section
Synthesis partition).

Ports
-----

================= ===== ====== ===================================================================
Port              Dir   Width  Function
================= ===== ====== ===================================================================
clk               in    1      Clock, 1.125 GHz
rst_n             in    1      Reset, active low, asynchronous assertion
band{b}_i         in    10     Band ``b`` in-phase sample (b = 0 to 3)
band{b}_q         in    10     Band ``b`` quadrature sample
band{b}_valid     in    1      Band ``b`` sample present, high in alternate cycles
cfg_data          in    32     Configuration word
cfg_valid         in    1      Configuration word present. A word that has not been taken may be
                               withdrawn or changed
cfg_ready         out   1      Configuration word taken when both are high at an edge
ack_data          out   32     Acknowledge word
ack_valid         out   1      Acknowledge word present
ack_ready         in    1      Acknowledge word taken when both are high at an edge
wb_data           out   48     Two wideband samples: I0 in 11:0, Q0 in 23:12, I1 in 35:24, Q1 in 47:36
wb_valid          out   1      ``wb_data`` holds two samples of a valid output frame. ``wb_data``
                               is defined only while ``wb_valid`` is high
scan_en           in    1      Scan shift enable, low in normal operation
scan_in           in    8      Scan chain inputs
scan_out          out   8      Scan chain outputs
================= ===== ====== ===================================================================

Every output is driven from a register. Sample 0 of a cycle (bits 23:0)
precedes sample 1 in time.

Edges and cycles
----------------

An input is taken at a rising edge of ``clk``. Edge ``r`` is the first rising
edge at which ``rst_n`` is high after a reset. All times below count edges
from ``r``.

Reset
-----

Drive ``rst_n`` low for at least 8 cycles of ``clk``. The synchronizer
asserts its output at once. The fan-out register follows at the next edge,
which opens every root clock gate, and the partitions' registers reset at the
edge after that, so 8 cycles leave a margin of more than 4. After ``rst_n``
rises, the synchronizer releases its output at edge ``r+1`` and the fan-out
registers at edge ``r+2``. Every register works normally from edge ``r+3``.

While the logic behind a port is in reset, that port takes nothing.
``cfg_ready``, ``ack_valid`` and ``wb_valid`` are low after the edge at which
``rst_n`` is first seen low, and stay low until edge ``r+2``. ``cfg_ready``
rises after edge ``r+2``, so the first word can be taken at edge ``r+3``, and
the decoder takes it from the input buffer at edge ``r+4``.

A reset returns every register to its reset state: every band disabled,
alignment delays 0, phase bit 0, analysis set 0, gain profile 0, synthesis
set 0, the input buffer and the acknowledge queue empty and the decoder
waiting for a header. The memories keep their contents, so a write that was
acknowledged before a reset is kept. A packet that was partly taken is lost
without an acknowledge, and so is a word that still waits in the input
buffer. The first word taken after the reset is read as a header.

Frame boundaries
----------------

The frame timer runs from the end of reset whether or not a band is enabled.
The boundary of frame ``j`` (j = 1, 2, ...) is edge ``E(j) = r + 3 + 32·j``,
at which every enabled band takes sample 0 of its frame ``j``. Sample ``i``
of that frame is the sample that band ``b`` presented at edge
``E(j) - 2 - D + 2·i``, where ``D`` is the band's alignment delay.

The alignment delay is ``D = d + p``. The delay ``d`` (0 to 15) is set by the
band-enable packet. The phase bit ``p`` (0 or 1) is one bit for all four
bands. It is loaded when the first band is enabled, so that the sample at
edge ``E(j) - 2 - D`` is one with ``band{b}_valid`` high, and it is held
while any band is enabled. Every band enabled later uses the same ``p``, so
the delays alone set the alignment between the bands: band ``b``'s samples
lag band ``a``'s by ``d_b - d_a`` edges, whatever the phase of the reset.
Because ``p`` follows the first band's converter, the frame timer needs no
fixed phase against the converters, and a second reset can release on
either phase.

A band's alignment is updated at edge ``E(j) - 8``, where ``E(j)`` is the
boundary at which its enable takes effect. At that edge the band's input
register holds ``band{b}_valid`` of edge ``E(j) - 9``, and the band's phase
is that value XOR bit 0 of ``d``:

=========================================== ==============================================
At the update edge                          Result
=========================================== ==============================================
No band enabled                             ``p`` is loaded with the band's phase, and the
                                            band is enabled
Another band enabled, phase equal to ``p``  The band is enabled with the held ``p``
Another band enabled, phase not ``p``       The enable is refused with status 4. The band
                                            stays disabled and nothing changes
=========================================== ==============================================

With converters on a common phase, the delays of bands that run together
must therefore differ by an even number, and with converters on opposite
phases by an odd number. A converter may stop and restart while its band
is disabled and no enable for it has been sent, because the input register
is clocked from the edge after the band-enable packet is taken. It may
change its phase only while, in addition, no write to its band is in
flight, from the packet's first word to the edge after the one at which its
acknowledge is taken. Once the enable is sent, the converter must run, so that
the update edge finds its phase. Disabling the last enabled band frees ``p``,
and the next enable loads it again.

Latency
-------

The wideband output of frame ``j`` leaves in the 32 cycles that follow edge
``E(j) + FRAME_LATENCY``: ``wb_data`` holds ``y[j][2w]`` and ``y[j][2w+1]``
after edge ``E(j) + FRAME_LATENCY + w``. An impulse at sample ``i`` of a frame
therefore reaches the output after the same number of edges in every band.

``FRAME_LATENCY`` is 138 edges. It is the band partition's latency (69 edges
from taking sample 0 to presenting subchannel 0), the synthesis partition's
(66 edges from taking subchannel 0 to presenting word 0) and three
registers of the top: the band-to-synthesis register, the synthesis input
register and the output register.

Configuration packets
---------------------

A packet is a header word followed by ``length`` data words. Each word
passes the input buffer, and the decoder takes it one edge after the port at
the earliest. A packet is taken at the edge at which the decoder takes its
last word, and every rule below counts from that edge. Header fields:

========= ===================================================
Bits      Field
========= ===================================================
31:28     type
27:24     length, the number of data words that follow
23:16     tag, returned in the acknowledge
15:0      fields of the type, below; unused bits are ignored
========= ===================================================

=========================== ===== ====== ===========================================================================
Packet                      Type  Length Fields and data
=========================== ===== ====== ===========================================================================
Coefficient write           1     2      band 15:14, set 13:11, branch 10:7. Data: bits 31:0, then 63:32 of the word
Gain write                  2     1      band 15:14, profile 13:12, subchannel 11:8. Data: gi in 13:0, gq in 27:14
Synthesis coefficient write 3     2      bank 15 (0 even, 1 odd), set 14:13, branch pair 12:8. Data as for type 1
Profile select              4     0      analysis set 15:13, gain profile 12:11, synthesis set 10:9
Band enable                 5     0      band 15:14, enable 13, delay 12:9
=========================== ===== ====== ===========================================================================

Data bits outside these fields are ignored. These are bits 31:28 of the
data word of a gain write, bits 63:48 of a synthesis coefficient word, and
the bits of a coefficient word above its taps, which are bits 63:48 with
``TAPS`` = 3 (Dewas-FBR specification, section Branch filter).

Acknowledge words
-----------------

Every packet gets exactly one acknowledge, in packet order:

========= ==========================================================
Bits      Field
========= ==========================================================
31:28     type of the packet
27:24     status
23:16     tag of the packet
15:1      zero
0         phase bit of a band enable (release 1.3), otherwise zero
========= ==========================================================

======= ==================================================================================
Status  Meaning
======= ==================================================================================
0       Done
1       Rejected: a synthesis write while a band is enabled, or an enable of an enabled band
2       Unknown type; the packet's data words were skipped
3       Wrong length for its type; the packet's data words were skipped
4       Refused: the delay lands on samples with ``band{b}_valid`` low
======= ==================================================================================

A packet of the wrong length gets status 3 whatever its fields.

Phase bit in the acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, the acknowledge of a band-enable packet whose enable bit
is set, and whose status is 0 (done) or 4 (refused), carries in bit 0 the
phase bit ``p`` in force after the packet's boundary (section Frame
boundaries). Together with bit 0 of the first band's delay, it tells you on
which phase of the frame timer that band's converter presents its valid
samples. In release 1.2 bit 0 is always zero.

===================================================== ===================================
Band-enable packet, enable bit set                    Bit 0 of its acknowledge
===================================================== ===================================
No band enabled at the update edge (status 0)         The bit just loaded, the band's phase
Another band enabled, same phase (status 0)           The held ``p``
Another band enabled, other phase (status 4)          The held ``p``, which the refusal
                                                      leaves unchanged
Band already enabled (status 1)                       0
Wrong length (status 3)                               0
===================================================== ===================================

Every other acknowledge has bit 0 low: writes, profile selects, band
disables, rejected packets and unknown types. A disable that frees ``p``
reports 0, and the next enable loads ``p`` again and reports the new value.

The bit is fixed when the acknowledge is queued at the boundary, and
travels with its word through the acknowledge queue. An acknowledge that
waits behind ``ack_ready`` carries the bit of its own boundary, even if
``p`` has changed before it leaves. A reset empties the queue at the first
edge at which ``rst_n`` is seen low. A band enable whose acknowledge has not
been taken by that edge gets no acknowledge, as in release 1.2, and ``p``
is 0 and free after the reset. Like the other bits of ``ack_data``, bit 0
is defined only while ``ack_valid`` is high.

Decoder
-------

The configuration words pass a two-word input buffer at the ``cfg_*`` pins.
``cfg_ready`` comes straight from a register, and after edge ``n`` it is high
exactly when the buffer holds fewer than two words after that edge. A word
taken at the port at edge ``e`` can be taken by the decoder at edge ``e+1``.

The decoder handles one packet at a time. It takes a header from the buffer
when it is idle and the acknowledge queue has a free entry, then the
packet's data words, then carries the packet out, queues its acknowledge,
and is idle again. It takes the next header at the edge after the one at
which it queued the acknowledge. With an empty buffer and an idle decoder, a
packet whose last word you present at edge ``e`` is taken at edge
``e + 1``. The acknowledge queue holds four words, so with ``ack_ready`` held
low the decoder stops taking headers after four packets, and ``cfg_ready``
falls once two more words wait in the buffer. With the queue full, the
decoder takes a header at the earliest at the edge after the one at which
``ack_ready`` takes the head.

============================ =========================================================================================
Packet                       Carried out, then acknowledged
============================ =========================================================================================
Coefficient or gain write    In the band's next cycle without a memory read, after at most four cycles of waiting.
                             Only a disabled band makes a write wait more than one cycle, because its input register
                             and alignment ring stop between writes and resume with the samples that they held. The
                             decoder registers the band's ``cfg_done`` and queues the acknowledge at the edge after
                             the one at which ``cfg_done`` is high, 6 to 10 edges after the decoder takes the packet's
                             last word. The band's gate stays open until then. Both bounds hold while the band's
                             converter keeps its phase during the write, as section Frame boundaries requires; a
                             phase change during a write to a disabled band can make it wait five cycles
Synthesis coefficient write  Rejected at once if any band is enabled. Otherwise held until the synthesis partition
                             has drained, then written at the edges given in section Drain. A packet of the wrong
                             length is acknowledged at once with status 3, also during the drain
Profile select               At the first boundary ``E(j)`` with ``E(j) ≥ e + 3``, where ``e`` is the edge at which
                             the decoder took the packet. Acknowledged at that boundary
Band enable                  At the first boundary ``E(j)`` with ``E(j) ≥ e + 25``. Acknowledged at that boundary,
                             also when it is refused
============================ =========================================================================================

A packet answered with status 1, 2 or 3 queues its acknowledge at the edge
after the one at which the decoder takes its last word. A packet
acknowledged at a boundary queues its acknowledge at edge ``E(j)``, so
``ack_valid`` rises after that edge when the queue is empty.

The 25 cycles of the band-enable wait cover the gate's opening (2 edges),
the input register (1), the longest alignment delay (16) and the band's
input stage, so that a band's first frame after its enable holds only
samples taken after the packet.

Writes to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

You do not see this bus at the ports, but its timing rule constrains the
decoder. A coefficient or gain write reaches its partition over one bus that
the four bands and the synthesis partition share (``cfg_sel``, a 7-bit
``cfg_addr`` and a 64-bit ``cfg_data``), with a ``cfg_valid`` and a
``cfg_ready`` for each partition. The decoder loads the bus with the packet's
last data word, raises the partition's ``cfg_valid`` one edge later, and
holds the bus until the partition takes the write. The top's SDC times the
bus over two cycles on that basis.

A partition takes every write at the first edge at which its ``cfg_valid``
is high, so ``cfg_valid`` is never high for a second edge. A partition
lowers ``cfg_ready`` only when it takes a write, and raises it again at the
latest at the edge at which the decoder takes its ``cfg_done``. Its clock
gate stays open up to that edge, and the decoder offers the next write only
after it. The gate of a write passes the first edge at which ``cfg_valid`` is
high, and after a reset every gate passes the first edge at which the
partitions run normally, which raises ``cfg_ready``.

Drain
-----

After the last enabled band is disabled at boundary ``E(j)``, output frames
up to ``j + 1`` are still valid, because the synthesis branches read three
frames. The synthesis partition has drained once ``wb_valid`` has been low
for a whole frame and three frames with no valid band have passed its
history. This is ``DRAIN_CYCLES`` = 233 edges after ``E(j)``
(``FRAME_LATENCY`` plus three frames, less one edge), when output frame
``j + 2``, the first with no valid band, has left. The drain counts from the
boundary that disables the last band, whether or not that band delivered a
valid frame.

A synthesis write taken by the decoder at edge ``e`` is handed to the
synthesis partition after edge ``H``, and everything after it follows at
fixed edges:

=============================================== =============================================
Event                                           Edge
=============================================== =============================================
Hand-over to the synthesis partition            ``H = max(e + 2, E(j) + 234)``, or ``e + 2``
                                                when no band was enabled since the reset
Acknowledge queued                              ``H + 3``
Next word taken by the decoder                  ``H + 4``
=============================================== =============================================

A write held for the drain thus ends 237 edges after ``E(j)``. A band enable
that you present in the cycle after the write's last word waits in the input
buffer and is taken at ``E(j) + 238``, so its boundary is the first with
``E ≥ E(j) + 263``.

Requests that meet
------------------

======================================================== ===============================================================
Case                                                     Outcome
======================================================== ===============================================================
Coefficient or gain write to the word that a frame in    Frame ``m`` reads the coefficient word of branch ``p`` at edge
flight reads                                             ``E(m) + 3 + 2p``, and the gain word of subchannel ``k`` at
                                                         edge ``E(m) + 64 + 2k``, five edges before the band presents
                                                         that subchannel. A write reaches its memory two edges before
                                                         its acknowledge is queued. The frame uses the new word if the
                                                         write's edge comes before the read, else the old one. You
                                                         cannot choose that edge, so treat the order as free. Write to
                                                         a set or profile that is not in use, then switch with a
                                                         profile select
Profile select while a write is in flight                Cannot happen: the decoder carries out one packet at a time
Band enable while a write to that band is in flight      Cannot happen, for the same reason
Synthesis coefficient write while a band is enabled      Rejected with status 1, nothing is written
Synthesis coefficient write while the partition drains   Held until the drain ends, then written. No valid output frame
                                                         uses the new word. The decoder takes no packet meanwhile
Band enable after a held synthesis write                 Waits in the input buffer behind the write, and is taken at
                                                         ``H + 4`` (section Drain)
Acknowledge queue full                                   The decoder takes no header until ``ack_ready`` frees an
                                                         entry. ``cfg_ready`` falls once two words wait in the buffer
Reset in the middle of a packet                          The packet is lost without an acknowledge
Enable of a band that is already enabled                 Rejected with status 1; disable the band to change its delay
Enable whose delay lands on samples with valid low       Refused with status 4 at its boundary, and the band stays
                                                         disabled. Choose a delay of the other parity, or disable every
                                                         band first
Disable of a band that is already disabled               Done at the boundary, changing nothing
======================================================== ===============================================================

Band enable and disable
-----------------------

A band enabled at boundary ``E(j)`` contributes valid subchannel frames from
frame ``j + TAPS - 1``, because frames ``j`` to ``j + TAPS - 2`` still read
samples from before the enable. A band disabled at ``E(j)`` contributes zero
from frame ``j``. Output frame ``M`` is valid when any band contributed in
input frame ``M``, ``M-1`` or ``M-2``.
