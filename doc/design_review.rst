Design review
=============

The plan was reviewed against the requirements before design work began,
and again later from a second reading. Each finding below changed the plan
or the specification, and each has a test or run that covers it. The bench
runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last band is disabled and a synthesis coefficient write arrives at
       once. Written at once, it takes the single-port bank from a branch read
       while the last frames still drain, so valid output mixes old and new
       coefficients, or the write is lost but acknowledged.
     - Serious
     - A synthesis write is rejected while any band is enabled, and otherwise
       held until the partition has drained. The drain time is given in the
       interface document.
     - Bench run ``synth_write``
   * - R2
     - Three macros on one 78-um side edge of the synthesis partition need
       81.6 um with halos.
     - Serious
     - The synthesis partition is 136 x 90 um and the top die 396 x 198 um.
     - Floorplan of ``fbr_synth`` and the floorplan check
   * - R3
     - The synthesis gate closes after the last valid pair is registered, so
       the edge that would clear ``wb_valid`` never comes and a constant pair
       shows as valid through idle.
     - Serious
     - A gate closes only after its logic has registered its valid outputs
       low.
     - Bench runs ``idle`` and ``synth_write``
   * - R4
     - A band re-enabled after a long idle with delay 15 feeds stale or
       unknown samples into its first frame, and the zero window ignores the
       transform's own fill.
     - Serious
     - The gate opens when the enable packet is taken, the enable takes effect
       25 cycles later at the earliest, and ``sub_valid`` stays low for every
       frame whose history reaches back before the enable.
     - Bench run ``enable``
   * - R5
     - A write to a gated band completes its handshake, the gate closes, and a
       reset then loses the acknowledged write.
     - Serious
     - Each partition returns ``cfg_done`` once the macro is written. The gate
       stays open and the acknowledge waits until then.
     - Bench run ``reset``
   * - R6
     - An asynchronous reset on the top's control registers keeps them off the
       scan chains, because ASAP7 has no scan flop with an asynchronous reset.
     - Serious
     - Only the two synchronizer flops reset asynchronously. The flow frees the
       scan flops and clock gates.
     - Scan shift simulation and the count of non-scan flops
   * - R7
     - Eight band chains and four synthesis chains cannot form eight top chains
       balanced within 20%.
     - Serious
     - The synthesis partition has eight chains, and top chain c passes one
       band chain, one synthesis chain and an eighth of the top's own flops.
     - Chain-length report of the scan stage and the scan shift simulation
   * - R8
     - The four inverse transforms deliver two history words in one cycle
       against one write port, and the unmultiplied path arrives early.
     - Minor
     - The n1 = 0 path is delayed to match, and the second word is held one
       cycle.
     - Bench run ``workload``
   * - R9
     - A profile select switches the gain profile and synthesis set while older
       frames are still in those stages.
     - Minor
     - Every setting applies from the first frame after the boundary and
       travels with that frame.
     - Bench run ``profile``
   * - R10
     - A full-scale transform output times a unit 45-degree gain wraps.
     - Minor
     - Every gain, twiddle, combiner and transform output saturates to its
       width.
     - Bench run ``fullscale`` and the model's own test
   * - R11
     - The wideband output budget of 445 ps is tight.
     - Minor
     - The output registers stand in the north strip next to the pins.
     - Placed and routed timing of ``wb_*`` at SS in mode ``func``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The frame timer runs from reset, and a second reset can release it on
       the other phase of the converters' alternate-cycle valid, so that every
       frame mark falls on an empty slot.
     - Serious
     - Each band's alignment delay gets one phase cycle, chosen while the band
       is disabled so that its frame mark falls on a valid sample. The timer
       itself never moves.
     - Bench run ``phase``
   * - S2
     - A band enable taken behind a held synthesis write takes effect first,
       so the write either lands with a band running or waits for ever with
       the enable's acknowledge behind it.
     - Serious
     - The decoder carries out one packet at a time and takes no further
       packet while a synthesis write is held. The interface document gives
       the edges of the hand-over, the acknowledge and the next packet, and
       the model follows them exactly.
     - Bench run ``synth_write``, which presents the enable in the cycle
       after the held write's last word and checks both acknowledges at
       their exact edges
   * - S3
     - With delay 15 and a wait of 16 cycles, the first sample of the first
       frame after an enable is one frozen before the idle time.
     - Serious
     - The wait is 25 cycles, derived from the gate's opening, the input
       register, the longest alignment delay and the band's input stage.
     - Bench run ``enable``, which enables at all 32 phases of the timer

Review of the plan after the first synthesis
--------------------------------------------

The first synthesis made the synthesis partition more than twice its planned
size, and the plan was changed (section Sizes of the specification). The
changed plan was reviewed again against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Band 0's converter is valid on even edges and band 1's on odd edges,
       with equal delays. Each band chooses its own phase bit, so band 1
       lags band 0 by one edge after a reset released on an even edge and
       leads it by one edge after one released on an odd edge. The
       alignment between the bands moves by one sample with the reset. The
       same happens for bands on a common phase whose delays differ by an
       odd number, as in the bench's workload run (delays 3, 8, 12 and 15).
     - Serious
     - One phase bit for all bands, loaded by the first band that is
       enabled and held while any band is enabled, so that the delays alone
       set the alignment between bands. An enable whose delay lands on
       empty slots is refused with status 4 and leaves the band disabled.
       The bench cases follow the rule.
     - Bench run ``align``, which compares the output after two resets
       released one edge apart and has one refused enable after each
   * - C2
     - A disabled band's converter changes phase while the band's gate is
       shut. If the phase bit were frozen with the gate, the enabled band
       would take every sample from an empty slot.
     - Serious
     - The band's phase is read eight edges before the enable's boundary,
       from the input register, whose gate opens when the packet is taken.
       No design change.
     - Bench run ``phase_flip``, which flips a disabled band's converter
       phase before its enable, and the first band's with every band
       disabled
   * - C3
     - The synthesis partition's origin is off the top's M5 and M6 tracks by
       6 nm and half a pitch, so every pin on its south and west edges is
       off-track.
     - Minor
     - The synthesis partition stands on an 8.64-um grid in height, which
       holds whole rows and M6 pitches, and on a 0.432-um grid in width.
       The same change rounds the channels down to at most 12 um.
     - Floorplan check of ``fbr_top``
   * - C4
     - The top's width of 385.78 um is no multiple of the 50-um bump pitch,
       so the four recombiners side by side see the bump grid at four
       different offsets, and one drop analysis covers only one of them.
     - Minor
     - The four recombiners stand on the die at a 400-um pitch, eight bump
       pitches, so every copy sees the bump grid at the same offset and one
       drop analysis covers all four. The bump sites of the analysis are
       placed on that grid (integration notes, section Placement).
     - Sign-off drop analysis of ``fbr_top`` with the bump sites as sources
   * - C5
     - The specification still gave the planned sizes.
     - Minor
     - The specification gives the synthesized sizes and the changed
       floorplan.
     - This document and the floorplan check
   * - C6
     - A synthesis latency of 66 edges is shorter than writing a whole frame
       before reading it allows.
     - Minor
     - The specification states the history schedule, in which a frame is
       read in natural order while it is still written, each word after its
       write.
     - Bench run ``workload``, bit-exact
   * - C7
     - The top's first clock tree places each root gate beside its
       partition's clock pin and clocks it ahead of the top's registers by
       the partition's latency. Its enable, an OR of the open conditions
       behind the reset fan-out and 240 um of wire, then had only the rest
       of the cycle and missed by 282 ps at SS.
     - Serious
     - Each gate's enable is registered beside the gate, so a gate opens
       and closes one edge later than its conditions. The synthesis gate
       also takes ``sub_first_next`` into its next enable, so that it still
       passes the edge after ``sub_first`` loads a 1. An enable still takes
       effect at least 23 edges after its gate opens. A band write's gate
       now first passes the handshake edge itself, two edges after the gate
       condition, so the plan's margin of one edge ahead of the first edge
       that the logic needs is used up there.
     - All bench runs, bit-exact (``enable``, ``synth_write``, ``config``,
       ``reset``, ``idle``), and the top's routed timing (run
       2026-12-25-full-pass)
   * - C8
     - Synthesis joins the entries of an unpacked delay line into wide
       memory words, so the flops of the band's first transform stage and
       of the synthesis transforms lost the names of their entries, and
       the sign-off could not match 68 of them to the RTL.
     - Minor
     - The delay lines are packed. The function is unchanged, because every
       entry is read into a value of its own width.
     - Bench, 30 runs, and the sign-off's ``rtl`` check at both partitions

Review of the release 1.3 change
--------------------------------

The change that reports the phase bit in the acknowledge (specification,
section Phase bit in the acknowledge) was reviewed before its RTL patch was taken,
by a reader who had no part in it and had the requirements, the
specification, the interface document and the RTL that it patches. The
review checked the gate mapping against the RTL terms with a SAT proof, and
ran the patched decoder and queue against a reference queue for 400,000
cycles with forced resets. The cases it worked and found to hold are the
queue's shift and insert in one edge at every occupancy, ``ack_ready`` low
for up to 453 edges while ``p`` changed, resets in every cycle from an
enable's boundary to its acknowledge, and every status of an enable.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan left the four new entry flops out of the scan chains, with
       ``SE`` and ``SI`` tied. No pattern can load them, so a stuck-at
       fault on ``held_phase[1]`` cannot be tested, against full scan.
     - Serious
     - The flops are stitched in metal into the nearest link of a top
       chain, with ``SE`` on that link's ``scan_en`` branch. The chain grows
       by four flops, and the ECO stage writes the chain report again.
     - ``make scan-shift`` and ``make floorplan-check-final`` on the changed
       top, and shift-mode hold in its sign-off
   * - E2
     - The interface said that an acknowledge not yet left when ``rst_n``
       falls is lost. The queue resets at the first edge that sees
       ``rst_n`` low, so the head word is still taken at that edge if
       ``ack_ready`` is high.
     - Minor
     - The interface says that the queue empties at the first edge at
       which ``rst_n`` is seen low.
     - Bench reset sweep of the release 1.3 bench
   * - E3
     - The plan put the update edge seven edges before the acknowledge. It
       is eight (``E(j) - 8`` against ``E(j)``).
     - Minor
     - Corrected in the specification.
     - Bench runs of the phase bit
   * - E4
     - The interface said that the bit lets you choose the next band's
       delay parity. That parity follows from the first band's delay and
       the converters' relative phase alone.
     - Minor
     - The interface says what the bit tells you: with the first band's
       delay, the frame-timer phase of that band's converter.
     - This document
   * - E5
     - The mapping gave no pins. With the OAI21's ``B`` on the entry's
       ``QN``, a free entry keeps a stale 1, which a later profile select
       would report.
     - Minor
     - The mapping table gives every pin.
     - Sign-off ``equiv`` of the changed top against the resynthesized
       patched RTL, and the bench on its netlist
   * - E6
     - The plan said that the change keeps every figure of ``[frozen]``,
       but ``nets_rerouted`` must change, and the ``logic`` and
       ``netlist`` items cannot hold for a change of function.
     - Minor
     - The plan names what is kept (base layers, placement, clock tree,
       ports, pins, pin order, outline) and bounds the rerouted nets.
     - Sign-off ``frozen`` and ``goals`` of the changed top
   * - E7
     - The plan read hold at SS only, and named the ``ack_ready`` path the
       shortest without a figure. The paths from the queue's registers
       through two gates are as short.
     - Minor
     - Hold is read at every new endpoint at SS and FF in both modes.
     - Sign-off ``slack`` of the changed top and flat timing

Two points could not be shown to fail from the documents and are read in
the changed layout: the new flops become port registers of ``ack_ready``
and ``ack_data[0]``, whose clock arrival the sign-off holds within 44.4 ps
of the mean of the port registers, and the new loads slow the existing
paths from the tapped registers.

Review of the release 1.4 power plan
------------------------------------

The power plan (specification, section Power at the sign-off workload)
was reviewed before any of its RTL or flow changes were taken, by a reader
who had no part in it and had the requirements, the specification, the
interface document, the RTL and the flow scripts that the levers touch.
The review synthesized the top with clock gating, ran a circular-buffer
version of the four delay lines with the bench from zero and from three
random starts beside a shift-register reference, ran the four-state bench,
and read release 1.2's tree reports and the breakdown's tables. The cases
it worked and found to hold are the ring's reset and its first edge after
a root gate opens, the ring gates' enable timing, the two-cycle exception's
register names after synthesis with gating, chain balance, the lockup
latches, the circular lines' validity after an enable and their pointer's
start value, the SLVT share, the floorplan checks and the bounds'
arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The top's tree script stops at every clock gate, so a register
       behind a new gate gets no head chain, leaf chain or trim. Its clock
       arrives 200 to 300 ps ahead of the target, against 100 ps of
       skew, and hold fails at FF on the 80 output registers that the
       ring entries feed.
     - Serious
     - A gate that is not a partition's root gate passes the clock on in
       the tree script's tracing, so its registers join their branch and
       leaf like any other, with the delay between the gate and them.
     - The tree script's balance report listing every top flop, ``make
       clock-skew``, and flat hold at SS and FF in both modes
   * - W2
     - The acknowledge queue's word gates take ``insert | pop`` as their
       enable, whose cone holds ``ack_ready`` with 400 ps of input delay.
       With the gate early by its registers' insertion delay, the gating
       check fails at SS by about 100 ps.
     - Serious
     - Gating is limited to the alignment module, whose enables come from
       the write pointer alone. The root-clock words stay ungated.
     - Sign-off ``slack`` of the top, whose gating checks are timed, and
       flat timing from ``ack_ready``
   * - W3
     - The synthesis script ties a new gate's test enable low, and only the
       partitions' scan stage moves it to ``scan_en``. In mode shift a ring
       gate passes an edge only when the write pointer, itself shifting,
       points at its entry, so every top chain breaks.
     - Serious
     - The top's scan stage moves every inferred gate's test enable to
       ``scan_en`` and removes the tie cell, and the floorplan check
       requires every gate's test enable on ``scan_en``.
     - ``make scan-shift`` on the top netlist and ``make
       floorplan-check-final``
   * - W4
     - By the plan's own figures the first levers leave the band 0.10 to
       0.20 mW and the synthesis partition 0.8 to 1.2 mW short of their
       bounds.
     - Serious
     - The plan adds the second set (P5 to P7) and says which level needs
       it. The second set is reviewed before its RTL is written.
     - ``scripts/stage_power.sh`` at the clock tree for every level, and
       ``make idle-power`` at full load
   * - W5
     - Counts the design contradicts: 8 of the 72 gates stand on the
       ungated clock, the band's two butterflies hold 416 line registers,
       the inverse transforms 1,856, the ring's clock pins take no power
       in the idle run, and P2's settings belong to the partitions' tree
       alone.
     - Minor
     - Corrected in the plan.
     - This document against the synthesis statistics and the final
       netlists
   * - W6
     - The plan cited two runs without records, and the stage power script
       was not committed.
     - Minor
     - The script and both records are committed (runs
       2026-12-27-stage-power and 2026-12-27-power-levers).
     - ``runs/``
   * - W7
     - P2 returns to larger clusters and weaker buffers, which the tree
       script once left at 64.8 ps of slew at typical on extracted wires,
       and the plan quoted slew from placement estimates only.
     - Minor
     - P2 is judged again on the routed, extracted partitions at SS, TT
       and FF, slew at every tree pin and the registers' spread, before
       the top is balanced to the new views.
     - The sign-off's clock slew, ``make clock-skew`` and the partitions'
       sign-off
   * - W8
     - A circular line whose head is read into a register between steps
       gives a stale head whenever the line steps on two edges in a row,
       which happens in reset, at a band's first frame after its root gate
       reopens and at the synthesis partition's first frame after its
       gate reopens.
     - Minor
     - The head is read through a multiplexer at the pointer, so every
       line gives the shift register's values at every edge.
     - A side-by-side check of each line against the shift register, the
       bench and its random-start runs
   * - W9
     - P4 has no cell to enable a spare gate with, since the spare kit has
       no tie-high cell, and a gate named ``spare_*`` fails the spare
       checks.
     - Minor
     - P4 stays held back. Before it is taken, the kit gains the cell and
       the checks learn the gate.
     - The spare checks, if P4 is taken

A second reader, who had no part in the plan or the first review, took
the second set of levers (P5 to P7) and the corrected P1 before their RTL
was written. It ran modified copies of the RTL through the bench from zero
and from two random starts, synthesized the top, and ran both rotation
multipliers at gate level. It found the corrected P1 to hold (64 ring
gates, 7,131 cells, the constraints' register names unchanged, the scan
stage and the tree script as the plan says), the unity products of P5 to
be bit-exact at full scale with the rotation at 1 in 7 of 16 slots, and
P5's and P6's workload estimates to be plausible, the synthesis
partition's P6 figure as a ceiling of about 1.4 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W10
     - P6 with the band's input stage behind the new gate. In the run
       ``reset`` band 3's gate closes with the frame phase frozen at 3
       while frames are still present, the gain port's read request stays
       high, and a gain write to band 3 never issues. In ``ack_queue`` the
       gate closes before the validity history is cleared, so a frame
       after the re-enable is marked valid one frame early. The
       ``band_en`` pin, 594 ps after the band's mean clock, also leaves a
       gate at the head of the tree no setup.
     - Serious
     - The input stage (frame phase, validity history, memory ports)
       stays on the partition's clock, and the gate's enable comes from
       its registers.
     - Bench runs ``reset`` and ``ack_queue`` from zero and random starts
       with P6 in
   * - W11
     - P6's enable has no reset term. A synthesis partition that starts
       with every enable term low and its frame counter at 6 keeps the
       gate closed through reset, and its first valid frame goes to a
       history bank that does not exist: 15 of 16 runs lose it.
     - Serious
     - The enable holds the gate open while reset is asserted, as the
       root gates' do.
     - Bench from the start state of the failing case, and the
       four-state run
   * - W12
     - The plan said the assembly's full-load bound follows from the
       levels' bounds. In the sustained window every band is enabled and
       valid, so P6 saves nothing there, and the plan's own figures give
       8.9 to 10.5 mW at full load against the 9.355 mW needed.
     - Serious
     - Each lever has a full-load figure beside its workload figure, with
       P6 at zero, and the plan says that the assembly's bound is at risk.
     - ``make idle-power`` (full-load bound) and the stage power of the
       sustained window
   * - W13
     - P7's 0.3 mW is the five words' whole clock-pin power. Only the
       edges in which a word keeps its value can be saved (0.195 mW), and
       the plan's rule holds the multipliers' low halves in 21 of 1,651
       edges. Synthesis also merges the odd bank's write data into the
       even bank's word.
     - Minor
     - P7 is restated at about 0.1 to 0.15 mW, with a value rule for the
       low halves and one enable for both write-data words.
     - Bench with the enables, and the stage power at the tree
   * - W14
     - P5's single delayed copy of the input is overwritten between two
       unity slots in a row, which gives a wrong value in 4 of the 7
       unity slots of a frame (samples 0 to 3 in the band, slots 12 to 15
       in the inverse transforms).
     - Minor
     - The copy has two stages, or both output halves are registered at
       the first output edge.
     - Bench, all runs, and a side-by-side check against the multiplier
   * - W15
     - The plan cited run 2026-12-27-stage-power, whose record was not in
       ``runs/``.
     - Minor
     - The record is committed with the script.
     - ``runs/``
