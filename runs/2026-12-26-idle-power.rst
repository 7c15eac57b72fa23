Idle power with the spares
==========================

Idle standard-cell power rose from 2.92 mW in release 1.1 (run
2026-12-26-release) to 3.73 mW in the release 1.2 run at 40f4e8d (run
2026-12-26-release-attempt), and the idle ratio from 3.16% to 3.99%
against the specification's 15%. The power reports of the two runs put
the whole rise in the top's own cells (1.67 to 2.48 mW); the bands (0.08
mW each, leakage alone, their clocks gated off) and the synthesis
partition (0.92 mW) did not move.

What was run
------------

``top_power_by_name.tcl`` in this folder loads what the hand-off's power
report loads (``tests/idle_power.tcl``: TT libraries, the three final
netlists and SPEF files, the idle run's activity) and sums the power of the
top's own cells by instance name, digits folded. It was run on the final
files and idle activity of both runs, with the functional constraints of
the current commit for both (the clock period, 888 ps, is the same). Its
totals match the hand-off's reports (1.6737 and 2.4832 mW against 1.6741
and 2.4839 mW). The two outputs are in this folder.

What it shows
-------------

============================== ============= ============== =========
Top cells                      Release 1.1   Run at 40f4e8d Change
============================== ============= ============== =========
Clock tree buffers and loads   0.824 mW      1.468 mW       +0.644 mW
(1,062 and 1,211 cells)
Spare cells (784)              none          0.162 mW       +0.162 mW
Everything else                0.850 mW      0.853 mW       +0.003 mW
Total                          1.674 mW      2.483 mW       +0.810 mW
============================== ============= ============== =========

The tree rows are the names that the tree builder and its repairs give
(``clk_leaf_*``, ``clkbuf_*``, ``clk_delay_*``, ``clkload*``, ``wire*``
and the ``max_length*`` buffers, some of which sit on the register tree,
for example between ``clknet_2_2_0_clk_regs`` and its branch). The spare
cells' 0.162 mW is the clock pins of the 112 spare flops; the 672 spare
gates, tied low, take under 0.001 mW. Leaf buffers grew from 51 to 66,
register-tree leaf buffers from 16 to 31 and delay buffers from 461 to
553.

The cause is the plan itself: a spare flop is clocked from the clock root
(specification, section Spare cells), and the top's 112 spare flops stand
in 50 clusters spread over its whole core, where its own registers are
few and grouped. The tree runs out to every cluster on the ungated
register clock, which toggles in the idle run as in any other. The gates
cost nothing. The bands' spare flops take the band's clock, which stands still in
the idle run (a band's idle power is leakage alone), so they cost nothing
there, and the synthesis partition's 18 spare flops changed its idle
power by less than 0.01 mW.

Not done
--------

- Putting the spare flops of the top behind a clock gate of their own,
  held off by a tie cell and enabled in metal by the change that uses
  one, would remove most of the 0.81 mW. It changes the tree and the
  spare plan and was not tried; the ratio is a quarter of its limit.
- The workload power with and without the spares was not compared the
  same way.
