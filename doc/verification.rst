Verification
============

The design is checked against a bit-exact reference model (``model/fbr_model.py``)
written from the specification and the interface document. The model turns
a stimulus of port values and configuration words into the expected
``wb_data`` and ``wb_valid`` of every cycle and the expected acknowledge
words. ``model/cases.py`` plans each bench run, runs the model and writes the
case files in ``tests/cases/NAME/``, which are committed with it. The
self-checking testbench ``tb/fbr_tb.sv`` replays a case on ``fbr_top`` and
compares every cycle. It sees only the ports.

Running the checks
------------------

================================ ===========================================================
Command                          What it runs
================================ ===========================================================
``make model-test``              The model's own test (83 checks, under two seconds)
``make bench``                   Regenerates the cases, runs the seventeen runs in Verilator, then
                                 each run again from two random initial states
``make formal``                  SBY proofs of the partition write bus rule on the decoder
                                 and of the circular delay lines, about 2.5 minutes
``bash tests/four_state.sh``     Icarus four-state run: no control output unknown after reset
``make ci-signoff``              ``signoff`` lock, design, bench, coverage and mutants at
                                 every level
================================ ===========================================================

Bench runs
----------

=============== =====================================================================================
Run             What it checks
=============== =====================================================================================
``workload``    All four bands streaming random full-range samples with delays 3, 8, 12 and 15,
                32 sustained output frames bit-exact, and the throughput figure (2.000 samples
                per cycle). Its activity is the power workload.
``idle``        Two bands run, are disabled and drain, then 48 frames of idle with the converter
                inputs still toggling. ``wb_valid`` falls and stays low.
``impulse``     An impulse in each band alone and in all four together, with delays 0, 15, 5 and
                10. Every band's impulse reaches the output in the same cycle, 138 edges after
                the frame boundary.
``config``      Every packet type, five unknown types and seven wrong lengths skipped by their
                length, a full acknowledge queue, writes during streaming, a rejected synthesis
                write and a rejected enable of an enabled band.
``synth_write`` A synthesis write held through the drain after the last band is disabled, every
                output checked through the drain, and a rejected write that leaves the word as it
                was. A second held write has a band enable presented in the next cycle, and
                both acknowledges are checked at their exact edges.
``gate_write``  All four bands stream, then every band is disabled and the partition drains, so
                the synthesis partition's datapath gate is shut. Synthesis writes then replace six
                words of the set in use, two bands run on them, a whole second set is written and
                selected for the other two bands, and band 2 is last enabled for three boundaries,
                which gives one valid input frame with no valid frame before or after it. Only the
                frame-valid term of the gate's enable then keeps the datapath clocked while the
                inverse transforms write that frame.
``enable``      A band re-enabled on changed input with delays 4 and 0 beside another band, and
                with delay 15 alone after a long idle and right after a reset, then enables with
                delay 15 taken at each of the 32 phases of the frame timer.
``reset``       An 8-cycle reset in mid-traffic, a timed packet at edge ``r+3``, a gain write to
                a disabled band kept across a reset, and resets that cut packets after each of
                their words.
``profile``     Analysis set, gain profile and synthesis set changed in nine consecutive frames
                while streaming.
``fullscale``   Full-scale corner samples with extreme taps and 45-degree gains, pulse trains that
                drive the output to its limits, and tones that clamp every bin of the band
                transform at both ends.
``phase``       Three resets released on alternating phases of the converters' valid pattern,
                with the same delays, each bit-exact.
``align``       Converters on mixed phases with delays 4, 9 and 15, after two resets released one
                edge apart with the same packets and samples. The 256 output cycles after the
                second reset must equal those after the first. An enable whose delay lands on
                empty slots is refused with status 4 after each reset.
``phase_flip``  An enable refused with status 4, then the same enable done after the band's
                converter has changed phase while its gate was shut, and the first band enabled
                again after its converter changed phase with every band disabled.
``ifft_round``  Low bits of the synthesis partition's inverse transforms. Two bands on one-tap
                filters with a 45-degree gain, a one-tap synthesis branch, and 53 input frames
                drawn so that bits 0 and 1 of the odd input of both last-stage butterflies reach
                an output word in each of the four 16-point transforms, at either value of the bit
                and in either part. A wrong low bit there moves a 22-bit sum by 1 or 2, which
                the rounding to the 12-bit output word hides in most random frames.
=============== =====================================================================================

``signoff`` allows twelve bench runs, and the design's file lists twelve. The
bench therefore takes a list, ``+test=phase,ifft_round``, and replays the
cases back to back in one simulation, each from its own reset and with its
own watchdog; the run passes only if every case passes. ``tb/run.sh`` runs
each case on its own.

Besides the output comparison, the bench checks that each timed word is
taken exactly at its planned edge, that every acknowledge arrives in order,
and that ``cfg_ready``, ``ack_valid`` and ``wb_valid`` are low while the
logic behind them is in reset. An acknowledge whose edge the model knows
exactly must be taken at that edge: that of every packet carried out at a
boundary and of every synthesis write. The edges of band writes and of
rejected packets are left free.

The partition write bus has a check of its own, ``tb/fbr_tb_cfg_bus.sv``,
which ``tb/run.sh`` binds into the bench. The top's functional SDC times
``cfg_sel``, ``cfg_addr`` and ``cfg_data`` from the decoder to the partitions
over two cycles (section "Configuration writes to the partitions"), and a
multicycle path inside one clock needs a proof or a testbench assertion. Just
before every edge of every run, the check reads ``cfg_valid`` and the bus at
the ports of ``u_band0`` to ``u_band3`` and ``u_synth``. It fails the run in
three cases:

* a partition's ``cfg_valid`` is high and the bus differs from that of the
  edge before,
* a partition's ``cfg_valid`` is high at two edges in a row, which the design
  never does (interface document, section Writes to the partitions),
* the run ends with no edge checked.

Each run prints its count as ``FIGURE cfg_bus_checks``, from 128 to 352 over
the 39 runs of ``make bench``.

Only ``make bench`` runs this check, so it covers the RTL and no netlist.
``signoff``'s design check refuses every ``bind`` in a bench file and every
name under ``dut``, at every level (item ``bench/inside``). It refused the
check bound to the ports of ``fbr_band`` and ``fbr_synth`` in the top's
bench, and at the band level, where the top's RTL is bench code, it refused
both a ``bind`` to the decoder's ports and a module that reads the top's nets
(``dut.part_cfg_sel`` and the like). The bench files in the design files of
the three levels are therefore unchanged.

The check was seen to fail on three copies of the RTL, each made with
``sed`` in a folder outside the checkout and built with the sources of
``tb/run.sh``, the copy in place of its original:

================================================= ================== ==============================
Copy                                              Runs               First failure
================================================= ================== ==============================
Decoder that loads select and address in state    every case         bus change, cycle 28
DECIDE, as before commit 7b2dbc6
Band configuration port whose ``cfg_ready`` is    config, workload   held ``cfg_valid``, cycle 19
high only while ``cfg_valid`` is high
Decoder that never raises a ``cfg_valid``         config             no edge checked, at the end
================================================= ================== ==============================

The failure lines were these (the first shortened):

.. code-block:: text

   BENCH FAIL cycle 28: cfg bus at u_band0 changed in the cycle before an edge with cfg_valid high (...)
   BENCH FAIL cycle 19: cfg_valid of u_band0 high for a second edge, so the partition did not take the write at once
   BENCH FAIL cfg bus check saw no edge with a partition's cfg_valid high

The third run had already failed at cycle 1655 on ``wb_valid``, and the second
copy also fails every case later on a timed acknowledge when it is built
without the check.

The first copy, for example, was made and run with:

.. code-block:: sh

   sed 's/state_q == DATA && take && words_left_q == 4'"'"'d1 && packet_type ==/state_q == DECIDE \&\& packet_type ==/' \
     rtl/top/fbr_top_decoder.sv > $COPY/fbr_top_decoder.sv
   verilator --binary --timing -Wno-fatal -j 2 --top-module fbr_tb --Mdir $COPY/obj -o fbr_tb \
     rtl/fbr_pkg.sv rtl/common/*.sv rtl/macros/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     rtl/band/*.sv rtl/synth/*.sv $(ls rtl/top/*.sv | grep -v fbr_top_decoder.sv) \
     $COPY/fbr_top_decoder.sv tb/fbr_tb.sv tb/fbr_tb_cfg_bus.sv
   $COPY/obj/fbr_tb +test=config +period_ns=0.888

CI does not build these copies.

``make formal`` proves the decoder's part of the rule for every input
sequence, which the bench cannot. ``formal/cfg_bus.sby`` runs SBY on the
decoder alone, with every input free, each partition's ``cfg_ready`` and
``cfg_done`` included. Reset is asserted in the first step and free after
it. ``fbr_top`` wires the decoder's ``cfg_valid`` outputs and bus straight
to the partitions' ``cfg_*`` ports, so ``formal/fbr_formal_cfg_bus.sv``
checks the bus at the decoder. For each of the five partitions, at every
edge after the first step:

========================== ===================================================================
Property                   Rule
========================== ===================================================================
``bus_loaded_before``      With the partition's ``cfg_valid`` high, the bus equals that of the
                           edge before, so it was loaded at least one edge earlier
``bus_held_over_take``     After an edge with ``cfg_valid`` high and reset released, the bus
                           is unchanged, so it holds over the edge that takes the write
``valid_reached``,         Covers: ``cfg_valid`` is reached, also with the bus loaded one edge
``valid_after_load``       before ``cfg_valid`` rises (two for the synthesis partition)
========================== ===================================================================

ABC's PDR (``abc pdr``) proves all ten assertions in about 2 s, and
``smtbmc z3`` reaches every cover by step 7. The target fails unless both
tasks end in PASS, so a counterexample, an undecided proof or the 900-s
time-out fails it, and CI runs it. k-induction with ``smtbmc z3`` leaves the
proof undecided at depth 20, because it needs invariants on the decoder's
state that PDR finds itself. The proof failed, as it must, on the first copy
in the table above, made with the same ``sed``, and on a copy that loads
select and address of a coefficient write at the handshake in state
WRITE_REQUEST. Each was run with the ``[files]`` entry pointed at the copy:

.. code-block:: sh

   sed "s#^rtl/top/fbr_top_decoder.sv#$COPY/fbr_top_decoder.sv#" formal/cfg_bus.sby > $COPY/cfg_bus.sby
   sby -f -j 2 --prefix $COPY/cfg_bus $COPY/cfg_bus.sby

.. code-block:: text

   failed assertion fbr_formal_cfg_bus.\g_part[0].bus_loaded_before at fbr_formal_cfg_bus.sv:104.9-104.51 step 6
   failed assertion fbr_formal_cfg_bus.\g_part[0].bus_held_over_take at fbr_formal_cfg_bus.sv:107.9-107.52 step 7

The proof does not show that a partition takes each write at the first edge
at which its ``cfg_valid`` is high, or takes nothing while it is low,
because that depends on the partitions and their clock gates. The bench
check covers the first on the RTL. ``bus_held_over_take`` leaves out reset
edges, at which the decoder clears select and address. Note that the SDC's
exception names no endpoint, so it also relaxes each bus register's own
load-enable feedback in the decoder, which the proof does not cover and
which must meet one cycle.

Every run with a delay follows the rule for delays in the interface document
(section Frame boundaries). The impulse, enable, reset, profile and
fullscale runs changed their delays for it.

On the RTL with the registered ``cfg_done`` and the early write bus (commit
7b2dbc6) and the bench of commit e9a2c0c, every check passes:

=================================================== ==========================================================
Check                                               Result
=================================================== ==========================================================
``make model-test``                                 ``83 passed, 0 failed``
``make bench``                                      ``39 passed, 0 failed``: thirteen runs, each also from two
                                                    random initial states. The workload prints
                                                    ``FIGURE output_samples_per_cycle 2.000``
``bash tests/four_state.sh``                        ``15 passed, 0 failed``
``signoff`` lock, design, bench, coverage, mutants  pass at every level (``SIGNOFF PARTIAL``, as for any
                                                    ``--only`` run), with the coverage and mutation figures
                                                    of section Mutants
=================================================== ==========================================================

The bench was seen to fail on bad input: on the RTL without the input buffer
every run stops at the first acknowledge of a synthesis write, one edge
early, and ``align`` stops at its second window when that window is moved by
one frame.

Mutants
-------

The sign-off mutation check passes at every level. With the bench of commit
e9a2c0c it caught, over all modules and in control logic:

========== ============== ============== ============================
Level      All modules    Control logic  Coverage, lines and branches
========== ============== ============== ============================
band       29 of 30       20 of 20       280 of 284, 123 of 125
synthesis  28 of 30       16 of 20       313 of 313, 142 of 148
top        29 of 30       18 of 20       948 of 952, 421 of 430
========== ============== ============== ============================

Synthesis mutant 16, bit 1 of the last-stage butterfly input ``q_re`` stuck at
1 in transform n1 = 2, survived the other runs and is caught by
``ifft_round``. The survivors below were each traced to the ports. None of
them can change a port value that the interface defines, so no test can catch
them.

=========== ========================================================= ===================================================
Level, No.  Mutant                                                    Why no port shows it
=========== ========================================================= ===================================================
band 15     bit 5 of the transform's clamp compare stuck at 0         The compare of a 20-bit value against 32767 depends
                                                                      only on bits 19 to 15
top 25      bit 0 of the timer's start counter stuck at 1             The synthesis partition gets one extra frame mark
                                                                      after reset, on a frame no band can make valid.
                                                                      Only ``wb_data`` with ``wb_valid`` low changes
top 90      the frame-valid flag written on the wrong condition       The slot written at the frame start is never read
                                                                      before it is written again with the same value
top 103,    the odd coefficient bank's read enable held high          The extra reads reach ``wb_data`` only while
synth 100                                                             ``wb_valid`` is low
synth 91    history bank 0's read enable held high                    As above
synth 4     the combiner's any-band-valid flag inverted               The flag toggles an even number of times between
                                                                      its load and its use
synth 29    the branch's valid pipeline without reset                 The minimum reset of 8 edges with the gate open
                                                                      flushes the 5-stage pipeline through its reset inputs
synth 95    the imaginary delay line of the first transform stage     In the top, the frame timer gives the synthesis
            of transform n1 = 3 shifting when ``in_shift`` is low     partition a frame every 32 edges without a gap, so
                                                                      from the first frame after a reset ``in_shift`` is
                                                                      high at every other edge. The line's inputs
                                                                      ``b_im`` and ``in_a0`` hold over the edge after
                                                                      each sample edge, so the line takes each value one
                                                                      edge later and holds the same entries at every
                                                                      sample edge. Its extra shifts between a reset and
                                                                      the first frame reach only the results of the frame
                                                                      before the first, which is never valid
synth 104   the delay line of the second transform stage's first      As synth 95, with ``mid_shift``, whose inputs
            butterfly (imaginary part) of transform n1 = 2 shifting   ``d_im``, ``mid_hi`` and ``mid_odd`` also hold over
            when ``mid_shift`` is low                                 the edge after each sample edge
synth 16,   the unity mark of a rotation multiplier missing the       A cycle whose mark is missed multiplies by 16384
synth 99    order (16384, 0) between loads, its ``w_b == 0`` term     and 0, and the rounded, saturated product is the
            stuck at 0 or inverted (transforms n1 = 0 and 2)          operand itself, the value the mark passes on. Only
                                                                      the multiplier's power changes
=========== ========================================================= ===================================================

Checks of the assembled design
------------------------------

``signoff`` judges each level on its own. The project's own scripts cover
what it does not: the design assembled from every level's final netlist and
parasitics, and the targets of the specification that it does not measure.
``make signoff`` runs them once the top is built, beside the top's sign-off,
and each one fails when it cannot run.

=========================== ========================================= ==================================================
Command                     What it runs                              Fails when
=========================== ========================================= ==================================================
``make flat-timing``        ``sta`` on every level's final netlist,   a slack is negative, a net with loads has no
                            each level's SPEF on its instance path,   parasitics, the SDC lacks the uncertainty or
                            modes func and shift at SS and FF         the 5% derates, a clock gate passes no rising
                                                                      edge, a chain does not run from its
                                                                      ``scan_in`` to its ``scan_out``, a scan flop
                                                                      other than a spare is off the chains, or an
                                                                      endpoint that the mode judges is untimed
``make clock-skew``         clock arrival at every register and       the spread is over 100 ps
                            memory clock pin of the flat design, at
                            SS and FF
``make slvt-share``         SLVT cells over all standard cells, band  the share is over 25%
                            counted four times
``make scan-shift``         Verilator, final netlists: a random       a chain's length or polarity differs from the
                            pattern through every chain of each       layout's chain report or the netlist trace
                            partition and of the top, from two
                            initial states
``make idle-power``         the bench's ``idle`` and ``workload`` on  idle standard-cell power is over 15% of the
                            the final netlists, activity into         workload's, under 90% of pins are annotated,
                            ``sta`` at typical with the SPEF          or over 1% of the drivers of a net lack
                                                                      parasitics (outputs that drive no net, such
                                                                      as the spares', are counted apart)
``make full-load``          the workload run of ``make idle-power``   the workload's standard-cell power is over
                                                                      release 1.4's bound of 84.192 mW, or the run
                                                                      is missing or under 90% annotated
``make four-state``         the Icarus four-state reset run           a control output is unknown after reset
routed floorplan check      ``make floorplan-check-final``: each      utilization, keep-outs, pin sides, macro
                            level's routed database against its       orientation, chains or layers differ, a spare
                            floorplan, scan and spare plans           cluster is missing, holds other cells, lies
                                                                      beyond its radius, is unlocked or in a
                                                                      channel, a spare is not tied or not open, or
                                                                      a logic cell is beyond the reach
``make spare-faults``       the floorplan check on a placed band      the check passes, or fails without its spare
                            with cluster ``c2r2`` removed, then       item
                            with cluster ``gain`` moved 20 um
=========================== ========================================= ==================================================

Each script was seen to fail once on a bad input: a mislinked SPEF, an SDC
without its derates, a swapped or cut scan chain, the activity of the wrong
scope, a rotated memory, a wire on a layer above the level's top layer, and
a spare cluster removed or moved (``make spare-faults``, in CI). Two
counts were changed after the release 1.2 run at 40f4e8d (run
2026-12-26-release-attempt), where both checks failed on the spares alone.
Flat timing now counts spare flops apart from the scan flops that must be
on a chain, and idle power counts outputs that drive no net apart from the
drivers that must have parasitics. The power check's own count of the
report's lines was seen to stop it once, on the loads that the report lists
under a partially annotated driver. The chain check was seen to fail on a
copy of that run's top netlist and SPEF in which one chained register
(``u_pack.wb_data[11]``) bore a spare flop's name: mode shift at SS
reported 20,088 of 20,087 scan flops on the chains, 443 spare flops aside.

Flat timing judges untimed endpoints as well as slack. In mode func every
register's data input must be timed: flop and latch data, asynchronous set
and clear, clock-gate enables and memory inputs. In mode shift every scan
flop's scan input, every lockup latch and every ``scan_out`` port must be
timed. A judged endpoint may stay untimed only under an exception that the
mode's SDC states: the script names the statement and takes its reason from
the SDC's comment over it. The only one is ``set_false_path -hold -from
[get_ports rst_n]``, which leaves the reset synchronizer's clear pins without
a hold check. A pin held at a constant is not judged. Every untimed endpoint
is listed by class, with counts and a few names, in ``untimed.rpt``. In mode
shift the rest are the reset synchronizer's two clear pins for hold, the
351 clock gates' test enables (driven by ``scan_en`` alone, which has no
input delay), the register files' three write clocks, which have no check
of their own, 890 outputs without loads (the clock trees' dummy loads and
unused memory outputs) and the 90 ``scan_en`` buffers whose loads are all
held. ``chains.rpt`` traces each chain from ``scan_in`` to ``scan_out`` in
mode shift and gives its worst slack and each lockup latch's.

OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1:
the constant disables the gate's unconditional CLK-to-GCLK arc and leaves
only a conditional arc that passes the falling edge alone. Held on the
``scan_en`` port, as the shift SDC holds it for sign-off, it left every
register behind a clock gate unclocked: every register in the partitions
and the top's behind the root gates. The script therefore moves a port's case analysis to the cell
pins it reaches through buffers and inverters, and leaves free the clock
gates' pins it would hold at 1: in mode shift the 20,072 scan flops' SE
pins are held at 1 and the 351 gates' SE pins are free
(``case_analysis.rpt``). A free gate passes the clock as it does with SE at
1, and takes the later of its two falling arcs for late paths and the
earlier for early ones, which differ by under 1 ps. In mode func no gate
pin is held at 1, and the case analysis stays on the port.

The check was seen to fail on the release's own set-up, which held
``scan_en`` on its port and timed 717 of 42,297 endpoints in mode shift,
none of them in the partitions. Both shift corners failed, with 19,763 of
20,096 judged endpoints untimed and all 351 clock gates passing no rising
edge, while mode func passed.

The idle-power measurement leaves the memories out of both sums, because
their power comes only from the macros' assumed figures. Its activity comes
from a simulation without cell delays, so glitch power is left out. The scan
simulation checks connectivity, order and polarity, not shift timing, which
the sign-off times in mode shift at each level and flat timing times across
the levels.

Results of the release run
--------------------------

On the final netlists of run 2026-12-27-release-1.3 (release 1.3, the
metal-only change of release 1.2's top, with release 1.2's partitions),
scan shift passed every chain of both partitions and of the assembled
design, chain 1 of the top at its new 2,513 flops, and each level's SLVT
share was under 25% (band 18.5%, synthesis 22.0%, top 1.7%). Flat timing
met setup at SS in mode func (+3.5 ps) and hold at SS and FF in both
modes (+18.1 ps at SS and +8.9 ps at FF in mode func; +18.1 ps at SS and
+6.3 ps at FF in mode shift), over every chain with 20,092 scan flops and
latches and the 438 unwired spare flops aside. The clock spread was 78.6
ps at SS and 65.0 ps at FF. Idle power was 4.01% of the workload,
four-state reset passed 15 of 15 checks on the patched RTL (now the RTL of
this tree), and the
routed floorplan checks found every spare cluster in place, the 27 wired
spares among the top's flops and gates, and every other spare tied and
open. The changed top's sign-off passed ``bench`` (15 of 15 runs, the
three release 1.3 runs among them), ``gatesim`` and ``mutants`` (96.7%,
control 90.0%).

On the final netlists of run 2026-12-26-release-1.2 (release 1.2, with the
spares), scan shift passed every chain of both partitions and of the
assembled design, and each level's SLVT share was under 25% (band 18.5%,
synthesis 22.0%, top 1.7%). Flat timing met setup at SS in mode func
(+3.5 ps) and hold at SS and FF in both modes (+1.3 ps at SS in mode
func, on the top's input ``ack_ready``; +8.9 ps at FF), and in mode shift
it timed 41,404 setup and 41,402 hold endpoints, every chain from
``scan_in`` to ``scan_out`` with the 442 spare flops aside (hold +18.4 ps
at SS and +10.0 ps at FF over the chains). The clock spread over the flat
design was 78.6 ps at SS and 65.0 ps at FF, against 100 ps. Idle power
was 4.01% of the workload, four-state reset passed 15 of 15 checks, and
the routed floorplan checks found every spare cluster of every level in
place. The run record gives the figures, and ``signoff/pending`` lists
what stays open.

In release 1.1 (run 2026-12-26-release), flat setup was +2.8 ps, flat hold
+9.1 ps at FF and the clock spread 60.9 ps at SS and 57.0 ps at FF.

In release 1.0 (run 2026-12-25-release) mode shift timed only 717
endpoints, none on the partitions' chains. Timed again on that release's
files with the corrected set-up, mode shift timed 41,404 setup and 41,402
hold endpoints, with hold +18.2 ps at SS and +8.0 ps at FF.

Circular delay lines
--------------------

The delay lines of the band transform's butterflies and of the inverse
transforms' first stage write one entry per step at a pointer, in place of
shifting every entry (specification, section Power at the sign-off
workload, lever P3). ``make formal`` proves each line equal to the shift
register that it replaced, kept in ``formal/circular_lines`` as the
reference model: with every entry of the shift register tied to the
circular entry at the pointer's offset and the pointer at any value, every
register and output stays equal at every edge, and from unrelated start
states the outputs are equal once their entries no longer depend on the
start. The butterfly is proved at depths 8, 4, 2 and 1 on Yices, and the
inverse transform's first stage on Z3, which holds whatever follows it,
because the rest of the transform reads that stage only through its
output register. Three wrong versions in ``tests/cases`` (a pointer that
skips an entry, and a head read into a register between steps) must fail,
and do, at the first step. The wrong versions stand as files, not folders,
because the bench runs every folder of ``tests/cases`` as a case. Depths
that are not a power of two are not proved, and the design has none.

What is not covered
-------------------

The case generator (``model/cases.py``) takes the decoder as free 8 edges
after the last word of a coefficient or gain write. A write to a disabled
band that was enabled earlier with a delay can take 9 or 10 edges (Dewas-FBR
interface, section Decoder), which throw-away benches showed in about 0.1%
of such writes. No generated case writes to a band in that state, so the
bench never meets the longer waits. The bound of 10 edges rests on long
random runs in which a converter changed its phase only while no write to
its band was in flight, as the interface requires (section Frame
boundaries), and on reasoning; no proof covers it. A phase change during
such a write, which the interface rules out, took 11 edges in about one of
60 runs of 3,840 writes.

The band's datapath gate (specification, section Clocks, resets and
modes) left three mutants alive in the main bench: its registered reset
term stuck at 1, the same term and the band's enable together stuck at 1,
and the gate's clock inverted. The first two keep the gate open, so only
``sub_i`` and ``sub_q`` differ, and only while ``sub_valid`` is low. The
third clocks the datapath on the falling edge, which no sample at a rising
edge sees. The band-level bench ``tests/band_gate_tb.sv``, an extra bench
of the band's sign-off, catches all three. It drives ``fbr_band`` alone and
checks that ``sub_i`` and ``sub_q`` hold while the band is stopped and
after a reset, that every output is steady from just after a rising edge
to the next one, the frames' validity and subchannel 0 of each valid frame
(``+test=hold``), and a reset of the minimum length while the band is
stopped (``+test=reset``). It fails on each of the three mutants and passes
on the RTL. Its value check runs in Verilator only, because the circular
lines' pointers have no reset and stay unknown in Icarus, and it reads
subchannel 0 with constant inputs, which does not exercise the transform's
rotations. The sign-off counts extra benches for coverage and mutants, not
at a release, so the main bench alone still gives the band's release
score.

The synthesis partition's datapath gate (``u_datapath_gate`` in
``fbr_synth``) left three mutants alive in the main bench over the draws of
seeds 1 and 2: the frame-valid term of its enable inverted, its test enable
inverted, and its registered reset term stuck at 1. The first shows only
when one valid frame stands alone, which the run ``gate_write`` now gives.
The other two keep the gate open, which changes the partition's outputs
only while ``syn_valid`` is low, and the main bench reads ``wb_data`` only
while ``wb_valid`` is high. The partition-level bench
``tests/synth_gate_tb.sv``, an extra bench of the partition's sign-off,
drives ``fbr_synth`` alone as the top drives it, with ``clk`` running
throughout, as it does while a band is enabled. It checks every word of
every valid output frame against the specification's arithmetic, and
``syn_valid`` for word ``w`` of output frame ``M`` after edge ``T(M) + 66 +
w``, where ``T(M)`` is the edge at which the input register takes the
frame's ``sub_first``. It checks that ``syn_i0`` to ``syn_q1`` keep the last
valid word of a drain, through synthesis writes, up to and including the
edge that takes the next valid sample, that they hold from the first edge at
which ``rst_n`` is high after a reset, and that every output is steady from
just after a rising edge to the next one. The specification states the hold
rule for the band only, and the bench holds the synthesis partition to the
rule that its RTL gives, in which the gate closes at the edge after the last
valid word.

============= =================================================================================
Test          What it runs
============= =================================================================================
``hold``      Six frames on set 0 with some bands invalid, a drain of 24 frames with a whole
              second set and six words of set 0 written, then six frames on both sets
``lone``      One valid frame of band 2 alone, writes to both sets while drained, then one
              valid frame of all four bands alone
``reset``     Three frames, a drain, a reset of 8 edges while drained, writes, and four frames
              on the kept coefficients
============= =================================================================================

The bench was run on five copies of ``fbr_synth.sv``, each with one change
in a folder outside the checkout, and fails on every one of them:

================================================ ============ ==================================================
Copy                                             Tests failed First failure
================================================ ============ ==================================================
Frame-valid term dropped from the gate's enable  ``lone``     a wrong word 0 of the lone frame's output frame
Frame-valid term inverted in the gate's enable   all three    the held word replaced by zero, or as above
Gate's test enable inverted                      all three    the held word replaced by zero at the next edge
Registered reset term stuck at 1                 all three    the held word replaced by zero at the next edge
Gate's clock inverted                            all three    outputs changing at the falling edge
================================================ ============ ==================================================

It passes on the RTL, also from random initial states (seeds 1 to 4). The
run ``gate_write`` of the main bench fails on the first two copies and on the
last, and passes on the other two. With both benches, the partition's mutants check catches 29
of 30 over all modules and 17 of 20 in control logic for seed 1 and for seed
2. The value check runs in Verilator only, like the band's, and the bench
keeps ``clk`` running, so it does not see the partition behind a closed
root gate.

The partition write bus check runs on the RTL only, in ``make bench``
(section Bench runs), and ``make formal`` proves the decoder's part of the
two-cycle rule on the RTL. No netlist run checks the rule. The proof reaches
the netlists only through sign-off's comparison of each netlist with its
RTL. The four-state simulation checks only the control outputs, because the
memories start unknown. Bands 1 to 3 stay gated after reset there. The bench
does not check the edges of band-write acknowledges, and it presents no word
that could still wait in the input buffer when a reset begins.

Phase bit runs
--------------

The phase bit of a band enable's acknowledge came with release 1.3, whose
bench changes are now part of ``tb/fbr_tb.sv`` and ``model/cases.py``.
Every case expects the phase bit in the acknowledge of a done or refused
enable, which the case planner works out on its own from the converters'
phases and the delay, and checks against the model. Three runs were added
for it, each written from the interface document, and each fails on the
RTL of release 1.2:

=============== =====================================================================================
Run             What it checks
=============== =====================================================================================
``ack_phase``   The first enable loads ``p`` at 1, a second band on the same phase and a refused
                enable report it held, and every other packet with header bit 13 set reports 0
                (rejected enable, profile select, writes, wrong lengths, unknown types, disables).
                Every band is then disabled and ``p`` is loaded at 0, held, refused at 0, freed
                and loaded at 1 again, so that a stale bit shows.
``ack_queue``   The queue is filled with bits 1, 0, 0, 0 and then 0, 1, 1, 1 while ``ack_ready``
                is low for two frames and more, so that ``p`` changes while older acknowledges
                wait, a disable waits in the input buffer, and the queue drains with gaps. A push
                and a pop then meet at one edge on three entries and on one entry in both
                directions of the bit.
``ack_reset``   111 episodes: a band enable is taken after a reset, and ``rst_n`` falls one edge
                later in each episode, from the edge after the take to the edge at which its
                acknowledge leaves, with ``ack_ready`` low so that it waits in the queue. The
                sweep runs three times, with the next enable loading ``p``, sharing it and being
                refused.
=============== =====================================================================================

The model cannot plan an acknowledge that is taken at the first edge at
which ``rst_n`` is low, although the queue still offers it there (design
review E2), so ``ack_reset`` holds ``ack_ready`` low at that one edge. The
extra bench ``tests/ack_reset_edge_tb.sv`` covers that edge without the
model. It sends a band enable or a gain write, holds its acknowledge in
the queue, and lets ``rst_n`` fall just after an edge, in mid-cycle or just
before the next, with ``ack_ready`` high at the reset's first edge in the
run ``+test=taken`` and low in ``+test=held``. It expects each
acknowledge word from the interface document (type, status, tag and the
phase bit from the delay and the bands already enabled), the word still
offered up to that edge, ``ack_valid`` low from it on, nothing of the
dropped packets after the reset, and a normal write and acknowledge after
every reset: 24 episodes in all. The sign-off of the top runs it beside
the main bench, where it counts for coverage and mutants but not at a
release. It failed on three broken copies of the queue (cleared
asynchronously, reset one edge late, never reset) and on a wrong phase bit
or tag in its own expectations. The interface does not say whether the
word is taken or dropped at that edge when ``ack_ready`` is high, beyond
the handshake at the edge, so a design that empties the queue there while
ignoring ``ack_ready`` would also pass.

The main bench starts every run from a reset whose first edge the root
clock gates already pass. The extra bench ``tests/powerup_reset_tb.sv``
starts from a power-up state instead: the synthesis gate's enable register
at 0 and the ``wb_valid`` register at 1, with every band gate's enable at 0
as well in ``+test=gates_closed``. ``rst_n`` is low from power-up
(``+test=low_from_start``, ``+test=gates_closed``) or falls between two
edges with the clock running (``+test=falls_between``), and is held for 8
cycles. After every edge from the first one that sees ``rst_n`` low up to
edge ``r+1``, ``wb_valid``, ``cfg_ready`` and ``ack_valid`` must be 0, and
``cfg_ready`` must be 1 after edge ``r+2``.
``make powerup-reset`` (``tests/powerup_reset.sh``) runs the three cases in
both simulators, and CI runs it. It is not an extra bench of the top's
sign-off, because it sets the power-up state by forcing registers by their
RTL names, and the sign-off's mutants check simulates a flattened netlist
without them.

The added RTL lines were mutated by hand before release 1.3's patch was taken: every
operand of the decoder's term and of the queue's two lines stuck at 0, at 1
or inverted, each ``&&`` turned into ``||``, and the state compare changed,
for each entry alone and for all together. Of 120 mutants, 113 failed a
run. The 7 that survive change only what entry 3 loads on a pop, or
``held_phase[4]``, which only entry 3 reads. After a pop, entry 3 is free and
reloads the pushed bit before it is read, and a push and a pop meet on a
full queue only if the decoder pushes with four entries valid, which it
never does, so no port stimulus tells them apart. ``signoff``'s own
mutants check of the top covers these lines with the rest of the RTL.
