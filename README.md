# Dewas-FBR

Dewas-FBR is the filter-bank band recombiner of a frequency-interleaved
wideband digitizer, in ASAP7 at 1.125 GHz. It takes the four analog bands of
one input channel as 10-bit complex samples at 562.5 MS/s, splits each band
into 16 subchannels with a critically sampled polyphase analysis bank and a
complex gain, and joins the 64 subchannels through a 64-point inverse
transform and three-tap synthesis branches into one wideband signal of two
12-bit complex samples per cycle (2.25 GS/s). The design has four band
partitions, one synthesis partition and the top, with 13 SRAMs.

![Routed top level](runs/2026-12-27-release-1.3/fbr_top_gds.png)

*Routed top level of release 1.3 drawn from its merged GDS, with the
partitions' own cells and wires: the four band partitions along the south
edge and the synthesis partition above them, memories outlined in red (run
2026-12-27-release-1.3).*

## Status

Release 1.3 is the released design. It reports the phase bit `p` in bit 0
of a band enable's acknowledge (interface document, section Phase bit in
the acknowledge), and was made as a change in metal alone on the routed top
of release 1.2, with 27 of the spares that release 1.2 placed. It was built
from commit 7fc0d2f, with the pending list of that commit, in run
2026-12-27-release-1.3: one uninterrupted `make signoff` in a fresh clone
with `build/` a link to a new, empty folder, then `signoff run --release`
at every level on the same files. The run's record is
`runs/2026-12-27-release-1.3.rst`, and `runs/signoff.csv` holds its
figures. The change was reviewed before its RTL (doc/design_review.rst,
rows E1 to E7) and tried first on the files of run 2026-12-26-release-1.2
(run 2026-12-27-eco1-trial).

This tree carries release 1.3's function in its sources. The RTL, model,
bench and four-state changes that release 1.3 applied as patches to a copy
of the sources now stand in `rtl/`, `model/`, `tb/` and `tests/`, and the
bench cases are regenerated from them, so every level is built again from
this RTL. It is the base of release 1.4, a recovery of standard-cell power
(specification, section Power at the sign-off workload). The bench in
`tb/` is fixed, and `signoff lock` checks that it is unchanged, so new
tests go into benches or scripts of their own, such as
`tests/ack_reset_edge_tb.sv`, `tests/powerup_reset_tb.sv`,
`tests/band_gate_tb.sv` and `tests/synth_gate_tb.sv`. Until release 1.4
has its run, the figures in the table below are those of releases 1.2 and
1.3.

Release 1.4 must take each level's standard cells at the sign-off
workload 10% under release 1.3's: at most 4.532 mW in a band, 17.937 mW in
the synthesis partition and 5.670 mW in the top's own cells, goals of each
level's sign-off configuration, and at most 84.192 mW for the whole copy
at full load, which `make full-load` checks. The breakdown of release 1.3
(`runs/2026-12-27-power-breakdown.rst`, `make power-breakdown`) puts a
third of the power in the clock trees and clock pins. The plan and its
levers are in the specification, its review in the design review, and the
levers' trials at placement and the clock tree in
`runs/2026-12-27-power-levers.rst`. Every lever of the plan except P4 is in
this tree: clock gates for the top's alignment ring entries (P1), lighter
partition clock trees (P2), circular delay lines (P3), multipliers held at
unity rotations (P5), a datapath clock gate in each partition (P6) and load
enables on rarely changing synthesis registers (P7).

Since the trial builds of run 2026-12-27-release-1.4-trial, the packer's
`wb_valid` register runs on the root clock, so that it is low after the
first edge that sees `rst_n` low even when the synthesis gate powers up
closed (`make powerup-reset`), and each partition port group has a budget
of its own (specification, section Partition budgets), which each
partition's sign-off closes against and the hand-off's budget step
enforces. The last finished layout of this RTL is that of run
2026-12-28-reset-budgets (`runs/2026-12-28-reset-budgets.rst`), whose
partitions were built from commit df58f05 and whose top was built from
its synthesis at 13b5067 and its tree at cf10c84, and of run
2026-12-28-top-route (`runs/2026-12-28-top-route.rst`), which routed that
top with the route stage of commit 1047c15 and the ECO stage of 278b2d2.
Its figures are:

- The band passes sign-off (`SIGNOFF PASS`, 28 passed): setup +9.26 ps at
  SS, hold +8.88 ps at FF, 4.340 mW of standard cells.
- The synthesis partition ends `SIGNOFF OPEN` on one item, clock slew at
  typical: 109.36 ps against 60 ps at 2 of 5,841 clock pins, where the
  tree builder hung a register on a level-3 clock net 51 um from its
  buffer. Setup +0.29 ps, hold +5.51 ps, port register skew 36.9 ps (limit
  44.4 ps) and 16.898 mW of standard cells all pass.
- The top routed with no violation and its ECO stage met setup (+21.58 ps)
  and hold (+5.04 ps at FF) by swapping cells to SLVT in place, 22 of them
  clock buffers ahead of hold misses, with no new wire. Its sign-off ends
  `SIGNOFF OPEN` (25 passed): setup, hold, every electrical check, DRC, IR
  drop, the bench, mutants and equivalence pass, and four listed items are
  open. They are port register skew, 72.1 ps against 44.4 ps at SS (11 of
  272 port registers, the worst in band 3's input registers), the well
  check (a fault of the command, below), the synthesis partition's level
  and the top's own cell power, 5.888 mW against 5.670 mW. `make handoff`
  was stopped before its flat timing, skew and power reports, and its
  budget step was run on its own (below).
- Of the project's checks of the assembly, scan shift through every
  chain, the SLVT share (18.2% over the copy), the routed floorplan checks
  and hold in flat timing pass. Flat setup misses by 4.4 ps at one
  endpoint, a shift-only path from a scan lockup latch into the synthesis
  partition's first chain register, and skew through the hierarchy is
  199.1 ps at SS against 100 ps (90.8 ps at FF passes). The four-state
  reset check (15 of 15), idle power (3.79% of the workload against 15%)
  and the well taps (all 1,384 n-wells of the merged GDS) pass.

The mends for the four misses above are in this tree's flow, and a new
layout of every level from one commit has not finished. The partitions'
tree stage hangs registers that the tree builder leaves on a branch net on
a leaf (commit a6160ee), clocks each memory near the registers' mean,
centres the ungated tree on the gated registers and delays early leaves
(ac88ed6 and 6c75af7). Each scan chain starts at the flop nearest its scan
input (3a5e04f). The top's tree is fixed in place after its balance, and
its ECO stage trims the tree's delay stages on the extracted wires
(5f4f8a2 and 968526a). Run 2026-12-30-partition-trees
(`runs/2026-12-30-partition-trees.rst`) built the partitions from commit
6c75af7. The band passes sign-off (`SIGNOFF PASS`, 28 passed: setup
+3.76 ps, hold +10.27 ps, 4.342 mW of standard cells). The synthesis
partition reached detailed routing, with its registers' clock arrivals at
SS within 468.4 to 532.8 ps at the tree (455.3 to 564.9 ps before the
tree mend), and the top was not built, so none of the four misses has a
figure from the new layout.

The whole copy at full load stays over the bound of 84.192 mW, because
the partitions' datapath gates save nothing there and the synthesis
partition's placement took about 2,400 buffers more with its gate. `make full-load` read 89.645 mW of standard cells on this run's
layout, and fails.

Release 1.2 (commit 95ccc4b, run 2026-12-26-release-1.2) added the spare
cells to every level. Release 1.1 (commit 345eab1, run 2026-12-26-release)
had no spares. Each earlier release is rebuilt and signed off from its own
commit, in a fresh clone with an empty `build/`:

```sh
git checkout 7fc0d2f && make signoff    # release 1.3
git checkout 95ccc4b && make signoff    # release 1.2
```

Release 1.3 is **not signed off**, on one item, which is a fault of the
sign-off command. Both partitions pass sign-off and the release bars
(`SIGNOFF PASS`). The changed top ends `SIGNOFF OPEN` with every other
check passing, `frozen` (13 of 13 items of release 1.2 kept) and `goals`
(no cell added, removed or moved, 43 nets routed again against the plan's
43) among them, except the `lvs` well check, which stood in the pending
list of that commit as `fbr_top_eco1:lvs:wells`, as it did for release
1.2's top (`fbr_top:lvs:wells`, still listed for the top of this tree). That check does not count the partitions' own
taps at the top (signoff 1.6d listed the same 707 partition n-wells again
in this run, and again on release 1.2's layout when tried before it), and
`make wells` stands in for it and passes on all 1,384 n-wells of the
merged GDS. The top's `--release` run fails on that item alone, because
the release bars allow no open item.

Every check of the changed assembly that the project runs itself passed
inside the run: flat timing in both modes at SS and FF, over every scan
chain in mode shift, skew through the hierarchy, the SLVT share of each
level, scan shift, four-state reset, idle power, the routed floorplan
checks with their spare counts and the 27 wired spares, and the well
taps. `make formal` proves the partition write bus rule that the top's
two-cycle path rests on. `make handoff` ran inside the run and wrote both
tops' views, with the change's report for integration.

Open, with figures and causes (the run record and the specification give
more):

- `fbr_top:lvs:wells` (and `fbr_top_eco1:lvs:wells` for release 1.3),
  the command's fault, above.
- Idle power rose from 2.92 mW in release 1.1 to 3.75 mW (4.01% of the
  workload against 15%) and stays there in release 1.3, all in the top's
  own cells: the top's clock tree reaches its 50 spare clusters, and its
  spare flops take clock power (`runs/2026-12-26-idle-power.rst`). A clock
  gate with its enable tied low in front of those flops was not tried.
- The detailed router does not repeat exactly at a fixed thread count:
  three runs of the same files routed the band at +24.2 and +26.1 ps and
  the synthesis partition at -2.6 and -3.4 ps. In any session on the
  routed top it also rewires clock nets with the tree's non-default rule
  beside the rails near the clock pin, far from any change; release 1.3's
  change stage gave those 113 nets their wires of release 1.2 back.
- The top's decoder registers and clock-gate enables that the placer puts
  into the band-to-synthesis channel stand up to about 49 um from a spare,
  over the core reach of 33 um, because no spare may stand in a channel.
- The reconvergence credit between gated and ungated clock branches was
  not tried on the synthesis partition's worst paths, whose setup margin
  stays +2.8 ps (`runs/2026-12-26-synth-margin.rst`).
- The main bench does not cover an acknowledge taken at the first edge
  that sees `rst_n` low, which its model cannot plan. The extra bench
  `tests/ack_reset_edge_tb.sv` covers it in the top's sign-off, where it
  counts for coverage and mutants but not at a release (verification
  plan, section Phase bit runs).
- Memory timing, drop and power rest on the kit's typical-only memory
  views and the specification's assumed memory power.
- The partition views carry no derate on a partition's inner paths,
  because OpenROAD's `write_timing_model` ignores `set_timing_derate`, so
  the top's own timing sees about 5% less delay inside a partition than
  sign-off (26 ps on the lockup path into the synthesis partition's first
  chain register). Flat timing holds those paths.
- Release 1.4 has no release run yet, and of this tree's levels only the
  band is signed off. The synthesis partition's clock slew at 2 pins and
  the top's port register skew, flat setup, skew through the hierarchy and
  own cell power (above) are open. The top's own cells read 5.888 mW at
  sign-off against 5.670 mW, because the synthesis partition's datapath
  gate raised its latency and the top's registers took about 1,430 clock
  delay cells. The top's ring gates (lever P1) make its tree depend on
  where the gates are placed, by about 0.3 mW in four trees. A ring entry
  is clocked about 70 ps ahead of the port registers at FF, so most scan
  steps from one need hold repair; the top's tree gives them one to three
  HB4xp67 delay cells each (`flow/scan_hold.tcl`, 1,733 cells) in place of
  two to three BUFx2, which had filled the rows of the south strip to 93
  to 95%. The strip's rows under the band pins stay 79 to 94% full, and
  the top's detailed route needs eight passes there (2 h 16 min at ten
  threads). One site of padding on the strip's cells, tried to ease it,
  cost 190 ps of setup or more and was dropped.
- The top's ECO stage repairs hold by swapping clock buffers in place,
  because its detailed route after hold buffers went over the whole top
  again and stalled at 2,510 violations. The stage's own session read
  hold +5.04 ps at FF after the swaps, and a new session on the written
  database +1.84 ps; sign-off read +5.34 ps. The 3.2-ps difference between
  the two sessions was not explained.
- In the synthesis partition, 81 input pins of clock buffers and memory
  clock buffers read over 60 ps of slew at typical at the tree (up to 92.6
  ps, 108.4 ps on the routed partition). The sign-off's slew check counts
  only register clock pins, so it does not show them.
- Partition port budgets: on the routed top of run 2026-12-28-top-route
  the hand-off's budget step fails on two groups, the bands' `sub_q`
  (344.5 ps of its 340 ps outside the band) and the synthesis partition's
  `cfg_done` (663.8 ps of its 640 ps), listed as `budgets` in
  `signoff/pending`. Every other group is within its budget.
- Release 1.3's metal-only change (its patches, change stage and
  sign-off configuration) stays in `eco/ack_phase`, outside the build and
  CI; it runs at commit 7fc0d2f.
- The band-level bench `tests/band_gate_tb.sv` (an extra bench of the
  band's sign-off) catches the datapath gate's three mutants and band
  mutant 16 (an even-phase restart through the unity path), which the main
  bench misses, so its value rule for invalid frames rests on the
  specification's arithmetic. Extra benches do not count at a release,
  where the band's main bench alone gives 90% and 95%. Lever P5 leaves
  mutants that no port can show in the synthesis partition (a missed unity
  mark multiplies by 1 and gives the same bits).
- The circular delay lines' pointers have no reset, so a four-state
  simulation keeps the lines and the transforms' outputs unknown. The
  four-state check reads only the control outputs, which stay known.

The figures of release 1.2 come from run 2026-12-26-release-1.2 (commit
95ccc4b), those of release 1.3 from run 2026-12-27-release-1.3 (commit
7fc0d2f). Both releases share the partitions, whose figures that run
rebuilt unchanged. Flat figures are of the assembled design.

| Target | Specification | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | band PASS, synthesis PASS, top OPEN (lvs, a fault of the command) | band PASS, synthesis PASS, changed top OPEN (lvs, a fault of the command) |
| Clock, setup at SS with OCV, routed | 888 ps, slack at least 0 | band +26.1 ps, synthesis +2.8 ps, top +23.5 ps; flat +3.5 ps | band +26.1 ps, synthesis +2.8 ps, top +23.3 ps; flat +3.5 ps |
| Hold at SS and FF, routed | slack at least 0 | band +9.3 ps, synthesis +8.9 ps, top +14.4 ps; flat func +1.3 ps (SS), +8.9 ps (FF), shift +4.4 ps (FF) | band +9.3 ps, synthesis +8.9 ps, top +15.7 ps; flat func +18.1 ps (SS), +8.9 ps (FF), shift +6.3 ps (FF) |
| Output samples per cycle | 2.0 | 2.000 (bench `workload`) | 2.000 (bench `workload`) |
| Equal band latency | same cycle for every band | 138 edges, every band (bench `impulse`) | 138 edges, every band (bench `impulse`) |
| Starting utilization | band 55%, synthesis 46% | band 55.0%, synthesis 45.5% (run 2026-12-24-trial) | the partitions of release 1.2 |
| SLVT share | at most 25% of cells | band 18.5%, synthesis 22.0%, top 1.7%; 18.6% over all levels, bands counted four times | the same, no cell changed |
| Skew through the hierarchy | 100 ps | 78.6 ps at SS, 65.0 ps at FF | 78.6 ps at SS, 65.0 ps at FF |
| Clock slew at typical | 60 ps | band 38.7 ps, synthesis 43.1 ps, top 36.3 ps | band 38.7 ps, synthesis 43.1 ps, top 36.4 ps |
| Idle power ratio | at most 15% | 4.01% (idle 3.75 mW against workload 93.5 mW of standard cells at typical) | 4.01% (idle 3.75 mW against workload 93.5 mW of standard cells at typical) |
| Static IR drop | top 1.5%, partitions 1.0% | band 0.54/0.59%, synthesis 0.43/0.48%, top 1.13/0.98% (VDD/VSS) | band 0.54/0.59%, synthesis 0.43/0.48%, top 1.13/0.98% (VDD/VSS) |
| Cells after synthesis | band 19,000, synthesis 28,000, top 8,000 | band 18,851, synthesis 63,453, top 9,597 | top 9,666 from the patched RTL (its placed cells are release 1.2's) |
| Spare cells | band 546, synthesis 126, top 784 in their planned clusters, every logic cell within reach (band 17, synthesis 99, top 33 um) | routed: band 546, synthesis 126, top 784, every cluster in place; farthest logic cell 16.2, 85.2 and 27.1 um | top: 27 used (4 SDFHx1, 4 AO22x1, 4 OAI21x1, 5 NAND2x1, 3 NOR2x1, 4 INVx2, 3 BUFx2), 757 left; partitions' spares all left |
| Metal-only change (`[frozen]` and goals of `signoff/fbr_top_eco1.toml`) | base layers, placement, clock tree, ports, pins, pin order, outline and V0, V7, M8, V8, M9, V9 kept; no cell added, removed or moved; nets routed again at most 43 | none | 13 of 13 items kept; 0 cells added, removed or moved; 43 nets routed again (27 new, 16 with new pins); masks of M1 to M6 and V1 to V5 change (the hand-off's `eco.rpt`) |

Setup and hold of paths that touch a memory are estimates, because the
kit's memory models have a typical view only, and so are the drop figures,
whose memory power is the specification's assumed 1.5 or 3 mW a macro.

The die is 385.776 x 193.22 um (74,540 um2). The synthesis partition is
more than twice its planned size, because its 26 real multipliers take
about 1,000 cells each in ASAP7, so its floorplan is 231.66 x 90.18 um. The
run records `runs/2026-12-30-partition-trees.rst`, `runs/2026-12-28-top-route.rst`, `runs/2026-12-28-reset-budgets.rst`, `runs/2026-12-27-release-1.4-trial.rst`, `runs/2026-12-27-release-1.3.rst`, `runs/2026-12-27-eco1-trial.rst`, `runs/2026-12-26-release-1.2.rst`, `runs/2026-12-26-idle-power.rst`, `runs/2026-12-26-release-attempt.rst`, `runs/2026-12-26-top-wires.rst`, `runs/2026-12-26-eco-repair.rst`, `runs/2026-12-26-spares.rst`,
`runs/2026-12-26-synth-margin.rst`, `runs/2026-12-26-release.rst`, `runs/2026-12-26-grid.rst`,
`runs/2026-12-26-slvt.rst`, `runs/2026-12-26-delay-cells.rst`,
`runs/2026-12-26-flat-shift.rst`, `runs/2026-12-26-write-bus.rst`,
`runs/2026-12-25-release.rst`, `runs/2026-12-25-grid.rst`,
`runs/2026-12-25-clean.rst`, `runs/2026-12-25-top-timing.rst`,
`runs/2026-12-25-closure.rst`, `runs/2026-12-25-synth-closure.rst` and
`runs/2026-12-25-eco-stage.rst` give the causes and fixes, and `runs/index.rst` the table of runs. Every finding
of the design review (doc/design_review.rst) has a fix and a test or run.

### RTL freeze

The RTL is frozen at the commit that adds this paragraph. The last changes
came from the full pass: the root gates' enables are registered (design
review C7, from the top's first clock tree) and the transform delay lines
are packed (C8, from the band's first `rtl` sign-off check). A later RTL
change needs a reason from a report, a review finding or a failing test.

One batch of top-level changes followed the freeze, each with its reason.
One phase bit now serves every band, so that the delays alone align the
bands whatever the reset's phase (design review C1), and an enable whose
delay lands on empty slots is refused with status 4. The configuration
stream is registered at the west pins in a two-word input buffer, because
sign-off timed `cfg_valid` through five gates and a hold buffer into the
decoder's `cfg_ready` register behind a 400-ps input budget (-22.8 ps at SS,
run 2026-12-25-full-pass). The interface document gives the new rules, and
the bench covers them with the runs `align`, `phase_flip` and
`synth_write`.

A second batch followed the closure pass. The decoder registers each band's
`cfg_done` ahead of its packet state and acknowledge queue, because the top
missed setup by 19.9 ps from band 3's `cfg_done` across the die (run
2026-12-25-closure), so a band write is now acknowledged one edge later. The
decoder also loads the partition write bus with a packet's last data word,
one edge before `cfg_valid`, and the top's SDC times that bus over two
cycles, because flat timing missed setup by 143.0 ps on it. `make formal`
proves the two-cycle rule on the decoder, and a check bound into `make
bench` asserts it at every edge. The bench run
`ifft_round` came with it, for a mutant of the inverse transform that the
regenerated cases no longer caught.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` at every level signs the design
off. It also needs OpenROAD and its standalone timer `sta` (OpenSTA), Yosys
(with `read_slang`), SBY with Z3, OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and Python 3 with NumPy. The flat timing, skew and
idle power checks link the levels in `sta`, because OpenROAD's hierarchical
link left the partitions' port nets without parasitics.

## Running

The test command, which CI runs, is:

```sh
make -j 3 ci
```

It runs the model's own test, regenerates the bench cases and runs the
bench, proves the partition write bus rule on the decoder and the
circular delay lines, runs `signoff` (lock, design, bench, coverage and
mutants) at every level, takes every level through placement, checks
every placed level against its floorplan and spare plan, shows the spare
check failing on a placed band with a cluster removed and with one moved,
and runs `signoff --early` on every placed level. From an empty `build/`
it took 1,595 s on 15 cores at commit a10c10a, in a fresh clone with an
empty home folder, while a layout run used six other cores.

`make signoff` rebuilds every level from the checkout to GDS (`make
final`), runs `signoff` on every level and the project's own checks of the
assembly, and then writes the hand-off files. `make signoff-fbr_top` runs
the sign-off of the top alone. The partitions' sign-off
runs while the top is built, and the top's beside the project's checks
(`SIGNOFF_PARALLEL`, 4 by default). It takes several hours and runs outside
CI. Each step runs, and the target fails at the end if any of them failed.

| Command | Result |
|---|---|
| `make bench` | bench cases and all runs, also from random initial states |
| `make powerup-reset` | reset from a power-up state with the root gates closed and `wb_valid` high, in Verilator and Icarus |
| `make formal` | SBY proof of the partition write bus rule on the decoder, in `build/formal` |
| `make fbr_band`, `make fbr_synth` | one partition through placement |
| `make top` | both partitions, their views and the top through placement |
| `make final` | every level to GDS through the ECO stage, with the final files in `build/LEVEL/final` and `build/fbr_top/views` |
| `make signoff-levels` | `signoff` on every level, in `build/signoff/LEVEL` |
| `make flat-timing` | flat timing of the assembled design, both modes at SS and FF |
| `make clock-skew` | clock arrival over every register and memory of the flat design |
| `make slvt-share` | SLVT share of each level and over all levels |
| `make scan-shift` | gate-level shift through every chain of each level |
| `make idle-power` | idle against workload standard-cell power, gate level |
| `make full-load` | workload standard-cell power against the release's full-load bound, from the idle-power run |
| `make four-state` | four-state reset simulation in Icarus |
| `make floorplan-check-final` | every routed level against its floorplan, scan and spare plans |
| `make spare-faults` | the floorplan check on a placed band with a spare cluster removed, then moved, which must fail |
| `make early` | `signoff --early` on every placed level |
| `make wells` | n-well taps of the merged top GDS, the partitions' own taps included |
| `make handoff` | hand-off views, budgets, pin plans and reports of every level in `build/handoff` |
| `make gds-picture RUN=NAME` | picture of the routed top from its merged GDS, into `runs/NAME` |

Build output goes to `build/`. Make it a link to a folder outside the
checkout if you want results to survive a fresh checkout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `band/`, `synth/`, `top/`, wrappers in `common/`, macro models in `macros/` |
| `model/` | bit-exact reference model, its test, and the bench case generator |
| `tb/`, `tests/` | testbench, its runner, generated cases, four-state simulation |
| `flow/` | synthesis settings, SDC by level and mode, the Tcl stages, floorplan check |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, verification, design review |
| `runs/` | run table, run records and layout pictures |
