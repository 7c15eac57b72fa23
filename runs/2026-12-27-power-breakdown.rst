Power breakdown of release 1.3
==============================

Release 1.3 has four band partitions (``u_band0`` to ``u_band3``), the
synthesis partition (``u_synth``) and the top's own cells, all on one
clock of 888 ps. This run splits the standard-cell power of release 1.3 at
TT by level and by group, for two activities of the bench case
``workload``. The first is the whole run as the sign-off command simulates
it (cycles 0 to 3,125). The second is the sustained window (cycles 2,071 to
3,094), in which the project's idle-power check measured 93.55 mW. Nothing
in the design was changed. Every figure below is from run
2026-12-27-power-breakdown, taken on the files of run
2026-12-27-release-1.3.

What was run
------------

``scripts/power_breakdown.sh`` runs the three steps below and stops at the
first one that fails. ``make power-breakdown`` runs it on the final files
in ``build/``. This run took release 1.3's files from the release run's
build folder (``BUILD`` below), with its changed top in place of the
top::

    POWER_BUILD=BUILD POWER_TABLES=runs/2026-12-27-power-breakdown \
      TOP_NETLIST=BUILD/eco1/final/final.v TOP_SPEF=BUILD/eco1/final/final.spef \
      TOP_DEF=BUILD/eco1/final/final.def SPARES_USED=BUILD/eco1/final/spares_used.txt \
      TOP_SIGNOFF=fbr_top_eco1 POWER_CASES=BUILD/eco1/source/tests/cases \
      scripts/power_breakdown.sh

It took 7 min at 4 threads, with at most 2.2 GB in each STA session. Its
inputs default to the files under ``POWER_BUILD`` (``build`` unless
set), and each one can be set on its own:

================== ========================================================
Variable           File of run 2026-12-27-release-1.3
================== ========================================================
BAND_NETLIST       ``fbr_band/final/final.v`` (with ``BAND_SPEF``, ``BAND_DEF``)
SYNTH_NETLIST      ``fbr_synth/final/final.v`` (with ``SYNTH_SPEF``, ``SYNTH_DEF``)
TOP_NETLIST        ``eco1/final/final.v`` (with ``TOP_SPEF``, ``TOP_DEF``),
                   ``fbr_top/final/final.v`` by default
SPARES_USED        ``eco1/final/spares_used.txt``, none by default
TOP_SIGNOFF        ``fbr_top_eco1``, the top's sign-off run, ``fbr_top`` by default
POWER_BENCH        ``gate_sim/power/obj/fbr_tb``, the gate-level bench of the release run
POWER_CASES        ``eco1/source/tests/cases``, ``tests/cases`` by default
SIGNOFF_DIR        ``signoff``, for each level's ``report.json``
PROJECT_POWER_LOG  ``gate_sim/power/workload.power.log``
WORKLOAD_VCD       the whole run's dump, made by the first step when absent
SUSTAINED_VCD      the sustained window's dump, made likewise
POWER_SDC          ``flow/constraints/fbr_top.func.sdc``, unchanged since 7fc0d2f
================== ========================================================

1. ``scripts/power_activity.sh`` runs the release run's bench binary for
   ``+test=workload`` and crops its dump to whole cycles, as
   ``tests/idle_power.sh`` does. The dump of the sustained window is byte
   for byte the one that the release run measured.
2. ``scripts/power_breakdown.tcl`` links the three netlists in ``sta``
   with the TT libraries and the three SPEF files (the band's once for
   each instance), reads one dump and
   writes every leaf instance's internal, switching and leakage power. It
   takes the design's total once with an ideal clock, as the project's
   check does, and then with propagated clocks, which every table below
   uses. It stops when more than 1% of the drivers lack parasitics, when
   fewer than 99.9% of the pins take their activity from the dump, or on
   a line of either report that it cannot read.
3. ``scripts/power_breakdown.py`` reads the netlists, traces each
   level's clock tree, sorts every instance into a group and scans the
   dump for the clock gates and the registers. It stops on a missing file,
   a netlist statement or dump line it cannot read, an instance that is in
   one of the netlist and the power table but not in the other, a clock
   gate whose ENA and SE count differs from its GCLK edges, or groups
   that do not add up to the level's total.

Method
------

The groups hold dynamic power (internal and switching), and leakage is
given by threshold voltage in rows of its own, so a level's rows add up to
its standard-cell total. The memories are listed apart and left out of
every sum.

- Clock tree. The tree is traced from each level's ``clk`` port through
  buffers, inverters and clock gates to the register and memory clock
  pins. Its buffers and inverters (``clkbuf_*``, ``clkload*``,
  ``clk_leaf_*`` and the repair buffers that sit on clock nets) give their
  internal power to the first row. The top's 560 ``clk_delay_*`` cells and
  the partitions' ``delaybuf_*`` cells are the clock delay cells. The
  clock gates are every ICG, the top's five root gates among them. The
  switching power of every cell that drives a clock net is the clock net
  row, wire and pin load together.
- Register clock pins. A second power pass in the same session sets the
  density of every register pin except the clock pin to zero and keeps
  each pin's duty. What remains of a register's internal power is its
  clock pin's. This was chosen over reading the Liberty's clock-pin tables
  because the ASAP7 flops' clock-pin power has conditions on D, SE, SI and
  QN, which the second pass weighs with the same duties, slews and loads
  as the first. The rest of a register's internal power and its output
  switching are the register data row.
- Repair buffers. ``hold*`` cells are the hold buffers. The other repair
  buffers are the buffers named ``place*``, ``rebuffer*``, ``wire*``,
  ``split*``, ``input*``, ``output*``, ``load_slew*``, ``max_length*`` and
  ``partition_input*`` that are not on a clock net.
- Logic by unit. A register's unit is the prefix of its name
  (``u_transform.``, ``g_fft[3].`` and so on). A logic cell belongs to the
  units of the registers and clock gate enables in its fan-out cone,
  traced back through logic and repair buffers and stopped at registers.
  A cell that reaches no register takes the units of its fan-in cone
  (registers and memory outputs). A cell with more than one unit is
  counted as shared, and one with none as ports and constants.
- Spares. ``spare_*`` and ``sparetie_*`` cells are spares, except the 27
  that release 1.3 wired, which have a row of their own. Taps have no
  power view and fillers are not in the netlists, so both take 0 mW.
- Clock gates. A gate passes an edge when ENA or SE is high before the
  rising edge of its CLK in the dump. The count is checked against the
  rising edges of its GCLK and given as a share of the run's clock cycles.
- Register words. A word is a register name without its last index, split
  by clock gate where an array is gated entry by entry. Its rate is the
  share of the edges that reach it in which any of its bits changes. A
  partition's ungated words receive the edges that its root gate passes.

Results
-------

The band table gives ``u_band0``. The other bands are in ``groups.txt``,
at 4.971, 4.841 and 4.761 mW in the workload and within 0.02 mW of
``u_band0`` in the sustained window.

Band partition ``u_band0``:

=========================== =========== ===== ============ =====
Group                       Workload mW %     Sustained mW %
=========================== =========== ===== ============ =====
Clock buffers and inverters       0.434   8.6        0.854   8.4
Clock delay cells                 0.047   0.9        0.093   0.9
Clock gates                       0.028   0.6        0.050   0.5
Clock nets, switching             0.380   7.5        0.748   7.4
Register clock pins               0.595  11.8        1.171  11.6
Register data and outputs         0.729  14.4        1.443  14.2
Hold buffers                      0.111   2.2        0.216   2.1
Other repair buffers              0.281   5.6        0.565   5.6
Logic, band transform             1.020  20.2        2.050  20.2
Logic, filter branches            0.781  15.5        1.617  16.0
Logic, gain                       0.500   9.9        1.103  10.9
Logic, history                    0.015   0.3        0.030   0.3
Logic, input                      0.005   0.1        0.011   0.1
Logic, config                     0.000   0.0        0.000   0.0
Logic, shared                     0.009   0.2        0.018   0.2
Spares                            0.056   1.1        0.110   1.1
Leakage, RVT                      0.001   0.0        0.001   0.0
Leakage, LVT                      0.013   0.3        0.013   0.1
Leakage, SLVT                     0.042   0.8        0.039   0.4
Standard cells                    5.050 100.0       10.133 100.0
=========================== =========== ===== ============ =====

Synthesis partition:

=============================== =========== ===== ============ =====
Group                           Workload mW %     Sustained mW %
=============================== =========== ===== ============ =====
Clock buffers and inverters           1.190   6.0        2.259   5.3
Clock delay cells                     0.021   0.1        0.039   0.1
Clock gates                           0.008   0.0        0.012   0.0
Clock nets, switching                 1.299   6.5        2.465   5.7
Register clock pins                   3.012  15.1        5.593  13.0
Register data and outputs             2.158  10.8        5.247  12.2
Hold buffers                          0.368   1.8        0.911   2.1
Other repair buffers                  2.869  14.4        6.378  14.9
Logic, inverse transforms             3.457  17.3        7.428  17.3
Logic, synthesis branches             2.771  13.9        6.964  16.2
Logic, twiddle                        2.124  10.7        4.358  10.2
Logic, band combiner                  0.240   1.2        0.626   1.5
Logic, history                        0.097   0.5        0.215   0.5
Logic, coefficient                    0.038   0.2        0.086   0.2
Logic, commutator and sequencer       0.017   0.1        0.033   0.1
Logic, shared                         0.022   0.1        0.041   0.1
Spares                                0.013   0.1        0.025   0.1
Leakage, RVT                          0.004   0.0        0.003   0.0
Leakage, LVT                          0.032   0.2        0.029   0.1
Leakage, SLVT                         0.197   1.0        0.174   0.4
Standard cells                       19.939 100.0       42.889 100.0
=============================== =========== ===== ============ =====

The top's own cells:

============================= =========== ===== ============ =====
Group                         Workload mW %     Sustained mW %
============================= =========== ===== ============ =====
Clock buffers and inverters         1.111  17.6        1.589  16.0
Clock delay cells                   0.487   7.7        0.716   7.2
Clock gates                         0.006   0.1        0.007   0.1
Clock nets, switching               1.159  18.4        1.677  16.9
Register clock pins                 1.568  24.9        2.659  26.8
Register data and outputs           0.291   4.6        0.511   5.2
Hold buffers                        0.342   5.4        0.476   4.8
Other repair buffers                0.355   5.6        0.557   5.6
Logic, alignment                    0.714  11.3        1.450  14.6
Logic, decoder                      0.034   0.5        0.052   0.5
Logic, pack                         0.019   0.3        0.023   0.2
Logic, sub stage                    0.010   0.2        0.004   0.0
Logic, other units and shared       0.034   0.5        0.027   0.3
Spares wired by the change          0.006   0.1        0.006   0.1
Spares, unused                      0.153   2.4        0.152   1.5
Leakage, RVT                        0.002   0.0        0.002   0.0
Leakage, LVT                        0.003   0.0        0.003   0.0
Leakage, SLVT                       0.004   0.1        0.004   0.0
Standard cells                      6.297 100.0        9.915 100.0
============================= =========== ===== ============ =====

All levels take 45.860 mW in the workload and 93.330 mW in the sustained
window. Rows of 0.000 mW in both activities are left out here and kept in
``groups.txt``. The top's other units are the acknowledge queue, the
configuration buffer, the timer, gating, drain and reset.

Reconciliation
--------------

In the workload, this run's levels match the sign-off command's standard
cells (the sum of its clock, sequential and combinational groups in each
``report.json``) to within 0.3%:

============ ============== ========= ==================
Level        Command, mW    This run  Residual
============ ============== ========= ==================
Band         5.036          5.050     +0.014 mW (+0.3%)
Synthesis    19.930         19.939    +0.008 mW (+0.04%)
Top          6.300          6.297     -0.003 mW (-0.05%)
============ ============== ========= ==================

The command measures one band, whose clock in its activity file toggles
3,184 times, that is 1,592 edges. ``u_band0``'s root gate passes 1,593
edges in this run's dump, and those of ``u_band1`` to ``u_band3`` pass
1,564, 1,532 and 1,500, so those bands are 1.3%, 3.9% and 5.5% below the
command's band, close to their share of edges. The small residual left is
most likely the boundary. The command analyses each level alone, with
driving cells at its inputs and 4 fF at its outputs, while this run
analyses the assembled design, where a partition's port nets carry the
other level's wires and pins and are charged to the level of their driver.
The two time bases also differ by 0.015% (2,776.312 ns against 2,775.888
ns).

In the sustained window, this run with an ideal clock gives 93.547 mW,
the project's figure to the last digit written, from the same libraries,
netlists, parasitics, constraints and dump. With the routed tree's clock
slews the total is 93.329 mW (-0.219 mW, -0.23%), because the internal
power tables are then read at the tree's slews instead of the ideal
clock's zero slew.

The sum usually quoted for the command's figures, about 73.3 mW, is not
a standard-cell sum. It is the command's ``power_mw`` less the
specification's memory share (specification, section Power), which still
holds the memory models' own power, 3.36 mW in a band and 13.48 mW in the
synthesis partition. The command's standard cells add up to 46.374 mW.
That sum is for the whole run, in which the root gates pass only 0.480 to
0.528 of the edges, so the partitions' clocks stand still for about half
the run. In the sustained window every root gate passes every edge and
the datapath runs at full rate. That gives 93.33 mW, with 10.1 mW a band
against 5.0, 42.9 mW in the synthesis partition against 19.9 and 9.9 mW
in the top against 6.3.

Clock gates
-----------

``clock_gates.txt`` lists every gate, with gates of the same unit and
registers on one row. In the sustained window:

- The five root gates of the top pass every edge (0.480 to 0.528 of the
  workload's). Each band's root gate also clocks 320 alignment ring
  registers of the top.
- Of the band's 84 gates, 48 gate the history (20 registers each) and pass
  1.0 to 1.1% of the edges, and 16 gate the transform's reorder buffer (32
  each) at 3.1%. The write-data gates of the configuration, coefficient
  and gain words (164 registers) pass none. Most datapath gates pass every
  other edge, among them ``_33897_`` with 496 registers of
  ``u_transform.u_first`` and ``_33900_`` with 294 of
  ``u_transform.u_second``. Three filter gates pass every edge
  (``u_filter.sum``, ``sample_operand`` and ``product``, 123 registers).
- In the synthesis partition, 7 of the 10 gates pass every other edge,
  ``_118071_`` with 2,020 delay-line registers of the inverse transforms
  and ``_118070_`` with 652 among them. The weight registers of the
  sequencer and the twiddle (128 registers) are clocked at every edge, and
  ``u_seq.o_tap`` at 3.1%.

Registers behind no clock gate
------------------------------

Behind no gate of their own level are 193 of a band's 3,064 registers,
2,502 of the synthesis partition's 5,727 and 369 of the top's 2,111, and
every spare flop. ``ungated_registers.txt`` lists the words among them
that change in fewer than half of the edges they receive:

- In a band they are the 78 spare flops and 36 bits of control
  registers, with 0.160 mW of clock pins in the sustained window.
- In the synthesis partition they are 602 bits with 0.826 mW of clock
  pins. The largest are
  the low halves of the inverse transforms' multiplier products
  (``g_fft[*].u_fft.u_mul.m1_low`` and ``m2_low``, 224 bits, rate 0.41 in
  the workload and 0.56 in the window), the coefficient write data
  ``u_coef.wd_e_q`` (64 bits, rate 0), and the combiner's ``u_comb.i_q``
  and ``q_q`` (128 bits, rate 0.44 in the workload and 0.50 in the
  window).
- In the top they are 472 bits with 0.648 mW, of which the 108 spare
  flops take 0.152 mW. The
  decoder's ``part_cfg_data`` (64 bits), the configuration buffer's words
  (64), the acknowledge queue's ``word_q`` (45) and the gating unit's
  ``close_q`` (28) take no new value in the sustained window.

Lines from the tools
--------------------

The bench, for the whole run and the window::

    WINDOW open at 0.222 ns, cycle 0
    WINDOW closed at 2776.110 ns, after cycle 3125
    BENCH PASS
    WINDOW open at 1839.270 ns, cycle 2071
    WINDOW closed at 2748.582 ns, after cycle 3094
    BENCH PASS

STA, for the whole run and then the window::

    PARASITICS 952 of 178420 drivers without full parasitics, 3875 open outputs
    ANNOTATED 1.00000 586276 of 586276 pins, at least 0.999
    TOTAL ideal design 7.250366e-02 memories 2.653358e-02 standard_cells 4.597008e-02
    TOTAL propagated design 7.239408e-02 memories 2.653358e-02 standard_cells 4.586050e-02
    REGISTERS 20545 registers, 20545 clock pins kept, 124859 other pins stopped
    PARASITICS 952 of 178420 drivers without full parasitics, 3875 open outputs
    ANNOTATED 1.00000 586276 of 586276 pins, at least 0.999
    TOTAL ideal design 1.438096e-01 memories 5.026220e-02 standard_cells 9.354743e-02
    TOTAL propagated design 1.435908e-01 memories 5.026220e-02 standard_cells 9.332856e-02

The instances add up to 45.860 and 93.330 mW in double precision, against
the 45.861 and 93.329 mW that STA adds in single precision.

Files in this folder
--------------------

``scripts/power_breakdown.py`` wrote all four, and the first line of each
gives its command:

- ``groups.txt``: every level and group in both activities, the repair
  buffers and clock delay cells by name, the taps, fillers and memories.
- ``reconciliation.txt``: the totals against the command and the
  project's check.
- ``clock_gates.txt``: the clock gates and their shares of the edges.
- ``ungated_registers.txt``: the words behind no gate that change in fewer
  than half of their edges, then the 15 words of any kind with the most
  clock-pin power on edges that change nothing.

The per-instance tables, the STA logs and the dumps stay in
``/var/cache/fbr-power``.

Not measured, or estimates
--------------------------

- The memories are outside every sum. Their power in ``groups.txt`` comes
  from the kit's memory models, which have a typical view only, and the
  command's macro group adds the specification's fixed share.
- Only TT was measured. SS and FF were not.
- The activity comes from a zero-delay gate-level run, so glitches are
  not counted and the logic rows are a lower bound.
- The top's clock port net, from the port to the first buffer, has no
  driving cell, so its switching power is counted nowhere, as in the
  project's check.
- The second pass reads each pin's duty back from ``sta`` with three
  decimals, so the duties that weigh the clock pins' conditions are
  rounded to 0.001.
- The unit rule counts 69 to 138 logic cells a level as shared, at 0.3% of
  a level's power at most. Partition port nets are charged to the level
  of their driver.
- The savings below are the power that the named cells take in the
  sustained window. Nothing was changed or tried, so what a change would
  save is not measured.

Savings opportunities
---------------------

1. The top's 1,280 alignment ring registers (``u_align*.ring_i_q`` and
   ``ring_q_q``) receive every edge of their band's root gate, and each
   10-bit entry takes a new value in one edge of 16 (rate 0.062). They
   take 1.49 mW of clock-pin power on edges that change nothing (0.75 mW
   in the workload).
2. The synthesis partition's 8,284 ``place*`` buffers take 5.99 mW, 14% of
   the partition, and all its 9,221 repair buffers 6.38 mW. Its 3,920 hold
   buffers take 0.91 mW more.
3. The top's clock tree (buffers, delay cells, gates and nets) takes 3.99
   mW, 40% of the top's own power. Its 560 clock delay cells take 0.99 mW
   with their output nets.
4. Register clock pins take 12.94 mW over all levels (1.17 mW a band, 5.59
   mW in the synthesis partition, 2.66 mW in the top), and the clock trees
   15.74 mW more, together 31% of the sustained window's 93.33 mW.
5. The 438 spare flops (78 in each band, 18 in the synthesis partition,
   108 in the top) never change and take 0.62 mW of clock-pin power in the
   window. The top's 108 take 0.15 mW in both activities, because they sit
   on its ungated tree.
6. The top's other ungated words that change in fewer than half of their
   edges take 0.50 mW of clock pins in the window, most of them with no
   new value in it (the decoder's configuration data, the configuration
   buffer, the acknowledge queue and the gating unit's ``close_q`` among
   them). The synthesis partition's ungated coefficient write data
   ``u_coef.wd_e_q`` takes 0.09 mW more at rate 0.
7. The largest logic units are the synthesis partition's inverse
   transforms (7.43 mW), synthesis branches (6.96 mW) and twiddle (4.36
   mW), and the band transform (2.05 mW a band, 8.19 mW over four bands).
   Leakage is 0.43 mW in all (0.5%), so a change of threshold voltage saves
   little.
