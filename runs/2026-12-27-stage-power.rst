Stage power
===========

The recombiner's standard-cell power at TT is signed off on the workload
test (``+test=workload``, 3,126 cycles at 888 ps) with each partition's
netlist in one instance of the top-level testbench, band in ``dut.u_band0``
and synthesis in ``dut.u_synth``, and the rest of the design as RTL. The next
release must take at least 10% off each level, and every idea has to be
judged before a full run to GDS. ``scripts/stage_power.sh`` measures the
same workload on the database of an earlier stage. This run (run
2026-12-27-stage-power) calibrated it on the files of run
2026-12-27-release-1.3 at placement, clock tree, global route and final for
both partitions and the top. Nothing was rebuilt, and ``signoff`` was not
run. Its figures were read from its reports of that run.

Running the script
------------------

You give the level and the database, and the stage follows from the
database name (``--stage place|cts|grt|final`` overrides it)::

    scripts/stage_power.sh fbr_band build/fbr_band/results/asap7/fbr_band/base/5_cts.odb
    scripts/stage_power.sh fbr_synth build/fbr_synth/final/final.odb
    scripts/stage_power.sh fbr_top build/fbr_top/groute.odb

At final the SPEF beside the database is read unless ``--spef`` names
another. At the top the bench takes the partitions' final netlists
(``BAND_NETLIST`` and ``SYNTH_NETLIST``, by default those under ``build/``).
The work goes to ``build/stage_power/LEVEL-STAGE`` or to
``STAGE_POWER_DIR``. The script writes the database's netlist without its
taps and fillers, builds a Verilator testbench with that netlist in place of
its instance (cell models from ``tests/gate_models.sh``), dumps the whole
workload run from time 0 and runs OpenROAD's power analysis at TT on the
database itself. It ends with ``STAGE POWER PASS`` and these lines (band,
clock tree)::

    fbr_band at cts: standard cells 5.0657 mW (memories apart)
      internal 2.9711, switching 2.0410, leakage 0.0536 mW
      clock network 0.9167 mW (655 cells), registers 1.3890 mW, combinational 2.7601 mW
      apart: 3.3565 mW in 2 macros, 2 of them memories
      parasitics: placement estimate
      clock: propagated, tree built
      activity coverage: 1.0000 75052 of 75052 pins (at least 0.99), unreached by the analysis: 168 of 74908 pins

The parasitics follow the stage:

========== ============================================================= =============================
Stage      Parasitics                                                    Clock
========== ============================================================= =============================
place      ``estimate_parasitics -placement``, kit wire RC               ideal, 0-ps edge, tree absent
cts        ``estimate_parasitics -placement``, clock wires on M5         propagated
grt        ``estimate_parasitics -global_routing`` on the stored routes  propagated
final      the extracted SPEF                                            propagated
========== ============================================================= =============================

At the top's global route M6 and M7 take the raised RC of
``flow/fbr_top/route.tcl``. Before the tree the figures hold no tree
buffers and no clock wires. The script does not estimate them, so you must
add the tree before you compare a placement figure with a later one
(below). The script stops with status 1 when a file or tool is missing,
the bench does not pass, a step fails, a report line cannot be read, any
cell's figure is not between 0 and 10 mW, the groups do not add up to the
report's total, or the dump covers less than 99% of the pins or the
analysis leaves more than 1% of them without activity.

Calibration on release 1.3
--------------------------

Standard cells at TT in mW, memories apart. The command's figures are
its clock, sequential and combinational groups, which hold no memory. Its
``internal_power_mw``, ``switching_power_mw`` and ``leakage_power_mw`` (band
8.40 mW, synthesis 33.41 mW in sum) also hold the memories' own Liberty
power (3.36 and 13.48 mW), so they are not a standard-cell figure. The top
has no memories, and both ways give 6.30 mW. The command signed off the
changed top (``fbr_top_eco1``), whose cells are those of the top's final
database.

=========== ============ ========== ======== ============= ========= =============
Level       Stage        Std cells  To final Clock network Registers Combinational
=========== ============ ========== ======== ============= ========= =============
fbr_band    place        4.208      -16.9%   0.127         1.404     2.677
fbr_band    cts          5.066      -0.0%    0.917         1.389     2.760
fbr_band    grt          5.284      +4.3%    0.944         1.419     2.921
fbr_band    final        5.066               0.892         1.396     2.778
fbr_band    command      5.036      -0.6%    0.892         1.389     2.755
fbr_synth   place        17.128     -14.1%   0.246         5.144     11.738
fbr_synth   cts          19.759     -0.8%    2.571         5.156     12.033
fbr_synth   grt          20.839     +4.6%    2.667         5.268     12.904
fbr_synth   final        19.928              2.518         5.205     12.205
fbr_synth   command      19.930     +0.0%    2.517         5.238     12.175
fbr_top     place        3.391      -46.1%   0.234         2.085     1.072
fbr_top     cts          6.170      -1.9%    2.854         2.025     1.290
fbr_top     grt          6.572      +4.5%    2.987         2.025     1.561
fbr_top     final        6.292               2.761         2.018     1.513
fbr_top     eco1 final   6.293      +0.0%    2.762         2.018     1.514
fbr_top     command      6.300      +0.1%    2.775         2.019     1.506
=========== ============ ========== ======== ============= ========= =============

The final split against the command's instance table (``power/instances.tsv``
of its power check, standard cells summed): band internal 3.009 against
2.994 mW, switching 2.001 against 1.985 mW, leakage 0.056 against 0.056 mW.
Synthesis gives 11.795, 7.900 and 0.233 mW against 11.806, 7.890 and 0.235
mW, and the changed top 4.135, 2.150 and 0.009 mW against 4.123, 2.169 and
0.009 mW. The memories came to 3.357 mW in the band (the command 3.360 mW)
and 13.444 mW in the synthesis partition (13.479 mW). Every output line is
in ``results.txt`` in this folder.

Where the stages differ
-----------------------

At placement the tree is missing, and with it most of the clock network's
power (0.77 of the band's 0.89 mW, 2.27 of the synthesis partition's 2.52
mW and 2.53 of the top's 2.76 mW). The registers are within 3.3% of their
final figure, because the dump gives their clock pins the gated rate
already. The hold buffers (instances ``hold*``) come later too. The band
ends with 3,194 of them (0.11 mW), the synthesis partition with 3,920 (0.37
mW) and the top with 2,095 (0.34 mW). The placement figure plus the tree of
the clock-tree stage is still 1.3%, 2.4% and 4.5% under final, which is
the hold buffers and the wires of the later stages.

At the clock tree the tree is built and repaired, and 2,597 of the band's
hold buffers, 2,376 of the synthesis partition's and 821 of the top's are
in. The rest arrive with the repairs of the routing stage. Their absence
and the placement estimate of the wires nearly cancel, to -0.0%, -0.8% and
-1.9%.

At the global route the cells of the partitions are those of the routed
database, and the gap is wire capacitance. The estimate from the global
routes and the kit's layer RC puts switching power 10.5% above extraction
in the band (2.211 against 2.001 mW) and 9.5% above in the synthesis partition
(8.653 against 7.900 mW), and the top's tree comes out 0.23 mW high. In the
synthesis partition the ECO after routing also moves 4,002 cells from SLVT
to LVT, which takes leakage from 0.270 to 0.233 mW.

At final the figures agree with the command's within 0.6%. The command
extracts its own parasitics and counts the toggles in its own simulation,
while this script reads the flow's SPEF and a dump of the Verilator bench.

A stage's figure is therefore biased by the same amount for every variant
built through the same flow. An idea should be judged by the change that
it makes at one stage, against the release measured at the same stage. A
change of the tree, or of the hold repair, needs the clock-tree stage at
the earliest.

Cost
----

Per stage, on four threads, the band takes 82 to 92 s with a peak of 0.7 GB,
the synthesis partition 243 to 274 s with 1.6 GB, and the top 285 to 314 s
with 2.0 GB. Most of it is the Verilator build (63 to 72 s, 201 to 223 s and
269 to 285 s). The power session takes 10 to 58 s and the simulation under
2 s. ``cost.txt`` in this folder lists every step.

Method checks
-------------

These points were found on the way and decided the method:

- With the clock defined, ``report_power`` gives every pin of the clock
  network the clock's own rate (2 transitions in 888 ps) and ignores the
  dump. The band's final clock network then came to 1.317 mW and its
  memories to 6.330 mW, against 0.892 and 3.357 mW from the dump (the band's
  clock runs 51% of the time). The script therefore reads the dump and
  then drops the clocks.
- The dump must be read while a clock is defined (STA-0820). The port
  budgets are read as before the tree, because a budget referred to a clock
  pin crashes OpenROAD once the clocks are dropped.
- Before the tree, the driving cell of the clock port gave the ideal clock
  nets slews of up to 2.3 ns, and ``report_power`` limits a pin's
  activity to one transition per slew. The synthesis partition's registers
  fell to 3.47 mW until the ideal clock's pins were given their 0-ps edge.
- With four threads in the power analysis, six runs of the top at placement
  gave 3.38 mW twice, 3.90 mW once and 1e22 W or more three times. The
  analysis now runs on one thread, and eight runs gave the same figure. The
  netlist, the parasitics and the build still use four.
- Read with its partitions' typical views, the top lost the activity of 708
  cells that the partitions' outputs drive (0.087 mW), because
  ``report_power`` does not follow the views' clock-to-output arcs. The top
  is now read without the views and gives 6.293 mW against the command's
  6.300 mW. Within a partition the memories' outputs have the same arcs.
  The script counts the pins that the analysis leaves without activity (168
  in the band, 992 in the synthesis partition, 0 at the top). In the
  synthesis partition they include 192 cells behind the memories, which the
  command's table gives 0.021 mW.
- ``read_guides`` with ``6_route.guide`` gives no estimate (GRT-0008). The
  routes stored in ``6_1_global_route.odb`` give the same figure as running
  ``global_route`` again (5.2843 against 5.2844 mW in the band, 20.8394
  against 20.8387 mW in the synthesis partition), and save 138 and 281 s
  (``global_routes.txt``).
- The VCD reader of OpenROAD's timer takes a real variable's identifier for
  a time when it begins with ``#``. The script drops the bench's real variables from the
  dump.

Not run and estimates
---------------------

- The tree's power before the tree is not estimated. The placement figure
  leaves it out and says so.
- The simulation has no delays, so glitch power is left out, as in the
  command.
- Only TT, mode func and the workload test were measured.
- The power of the pins behind the memories' outputs is left out (the
  unreached pins above).
- The bench at the top used release 1.3's final partition netlists at every
  stage of the top.
- The re-route comparison was run for both partitions, not for the top.
- ``signoff`` was not run. Its figures are those of run
  2026-12-27-release-1.3.
- The script takes the RTL around a partition's netlist from the working
  tree. During the partition runs of this record (16:02 to 16:20)
  ``rtl/band/fbr_band_butterfly.sv`` already held the change committed later
  as 676fa64. The dumps of all eight partition runs are byte for byte those
  of the same stages run between 15:27 and 15:44 on the RTL of ec360be.
