Runs
====

Each row is one run of a level through the stage it reached. Timing is at
SS in mode func with 5% OCV and 25 ps of setup uncertainty. Hold (at FF),
overflow and DRC have no figure until a level has a clock tree and routes.
The first back-end row gives timing after the clock tree and the DRC count
of the detailed route, whose database was lost at fill. The rows of run
2026-12-25-full-pass give routed timing on extracted parasitics. The
records beside this table give the cause and fix of each run that decided
something.

=============================== ========= ============ ========== ============ ======= ========== ===== ============ =================================
Run                             Level     Stage        WNS (ps)   TNS (ps)     Hold    Overflow   DRC   Area (um2)   Record
=============================== ========= ============ ========== ============ ======= ========== ===== ============ =================================
2026-12-24 band speed script    fbr_band  placement    -281.8     not kept     none    none       none  3,071        2026-12-24-partitions
2026-12-24 band TAPS 4, Booth   fbr_band  placement    -21.1      not kept     none    none       none  2,815        2026-12-24-partitions
2026-12-24 band TAPS 3          fbr_band  placement    -11.5      -18.1        none    none       none  2,517        2026-12-24-partitions
2026-12-24-trial                fbr_band  placement    0.0        0.0          none    none       none  3,201        2026-12-24-partitions
2026-12-24 synthesis first      fbr_synth placement    -104.7     -16,582      none    none       none  10,046       2026-12-24-partitions
2026-12-24 synthesis split      fbr_synth placement    -78.8      -10,417      none    none       none  10,225       2026-12-24-partitions
2026-12-24 synthesis copies     fbr_synth placement    -75.0      -11,934      none    none       none  10,194       2026-12-24-partitions
2026-12-24-trial                fbr_synth placement    -15.3      -274         none    none       none  10,194       2026-12-24-partitions
2026-12-24 top first floorplan  fbr_top   placement    0.0        0.0          none    none       none  1,596        2026-12-24-trial
2026-12-24-trial                fbr_top   placement    -1.1       -1.6         none    none       none  1,584        2026-12-24-trial
2026-12-24 band back end         fbr_band  route, lost  -19.7      -119         +9.7    none       0     3,540        2026-12-24-band-backend
2026-12-25-full-pass            fbr_band  GDS          +14.8      0            +8.0    none       0     3,520        2026-12-25-full-pass
2026-12-25-full-pass            fbr_synth GDS          -20.8      -89          -1.3    none       0     10,626       2026-12-25-full-pass
2026-12-25-full-pass            fbr_top   GDS          -22.8      -28          -22.3   none       0     1,766        2026-12-25-full-pass
2026-12-25-eco-stage            fbr_band  ECO, copy    +14.8      0            +8.0    none       0     3,520        2026-12-25-eco-stage
2026-12-25-synth-closure        fbr_synth GDS          -3.2       -6           +8.2    none       0     10,725       2026-12-25-synth-closure
2026-12-25-top-closure          fbr_top   GDS          -21.5      -64          -29.6   none       0     1,647        2026-12-25-top-closure
2026-12-25-closure              fbr_band  GDS          +23.0      0            +5.2    none       0     3,503        2026-12-25-closure
2026-12-25-closure              fbr_synth ECO, GDS     +3.6       0            +8.0    none       0     10,725       2026-12-25-closure
2026-12-25-closure              fbr_top   GDS, no ECO  -19.9      -588         -8.0    none       0     1,715        2026-12-25-closure
2026-12-25-top-timing A         fbr_top   route        -22.3      not kept     -2.6    none       0     not kept     2026-12-25-top-timing
2026-12-25-top-timing B         fbr_top   route        -1.05      -1.05        -2.05   none       0     1,821        2026-12-25-top-timing
2026-12-25-top-timing C         fbr_top   ECO, copy    +8.75      0            +7.77   none       0     1,888        2026-12-25-top-timing
2026-12-25-clean                fbr_band  ECO, GDS     +22.0      0            +4.0    none       0     3,554        2026-12-25-clean
2026-12-25-clean                fbr_synth ECO, GDS     +4.8       0            +8.0    none       0     10,725       2026-12-25-clean
2026-12-25-clean                fbr_top   ECO, GDS     +20.4      0            +7.7    none       0     1,878        2026-12-25-clean
2026-12-25-top-timing D         fbr_top   ECO          +19.57     0            +15.77  none       0     1,977        2026-12-25-top-timing
2026-12-25-grid E               fbr_top   route        -12.57     -20.06       +18.51  none       0     1,984        2026-12-25-grid
2026-12-25-grid F               fbr_top   ECO, GDS     +13.80     0            +13.94  none       0     1,975        2026-12-25-grid
2026-12-25-release              fbr_band  ECO, GDS     +22.0      0            +4.0    none       0     3,554        2026-12-25-release
2026-12-25-release              fbr_synth ECO, GDS     +4.8       0            +8.0    none       0     10,725       2026-12-25-release
2026-12-25-release              fbr_top   ECO, GDS     +19.6      0            +15.6   none       0     1,978        2026-12-25-release
2026-12-26-grid                 fbr_top   placement    not timed  not timed    none    none       none  not kept     2026-12-26-grid
2026-12-26-delay-cells          fbr_band  ECO, copy    +22.84     0            +10.09  none       0     3,538        2026-12-26-delay-cells
2026-12-26-release              fbr_band  ECO, GDS     +22.8      0            +7.7    none       0     3,538        2026-12-26-release
2026-12-26-release              fbr_synth ECO, GDS     +2.8       0            +9.1    none       0     10,722       2026-12-26-release
2026-12-26-release              fbr_top   ECO, GDS     +15.4      0            +14.2   none       0     1,659        2026-12-26-release
2026-12-26-spares band tree     fbr_band  tree         +0.05      0            none    none       none  3,566        2026-12-26-spares
2026-12-26-spares top tree      fbr_top   tree         -0.38      -0.67        none    none       none  not kept     2026-12-26-spares
2026-12-26-synth-margin swaps   fbr_synth ECO, swaps   +2.78      0            +8.60   none       0     not read     2026-12-26-synth-margin
2026-12-26 synth ECO, held      fbr_synth ECO, copy    -2.18      -8.45        +8.88   none       0     not read     2026-12-26-eco-repair
2026-12-26-eco-repair           fbr_synth ECO, copy    +2.78      0            +8.88   none       0     not read     2026-12-26-eco-repair
2026-12-26 top at 35f481e       fbr_top   route        -45.31     -1,375.6     +1.62   none       0     not read     2026-12-26-eco-repair
2026-12-26 top at 35f481e       fbr_top   ECO          -4.23      -17.35       +6.31   none       0     not read     2026-12-26-eco-repair
2026-12-26-top-wires trial      fbr_top   route        +16.40     0            -2.67   none       0     not read     2026-12-26-top-wires
2026-12-26-release-attempt      fbr_band  ECO, GDS     +24.2      0            +10.2   none       0     3,621        2026-12-26-release-attempt
2026-12-26-release-attempt      fbr_synth ECO, GDS     +2.8       0            +8.9    none       0     10,739       2026-12-26-release-attempt
2026-12-26-release-attempt      fbr_top   ECO, GDS     +39.3      0            +15.4   none       0     1,770        2026-12-26-release-attempt
2026-12-26-release-1.2          fbr_band  ECO, GDS     +26.1      0            +9.3    none       0     3,621        2026-12-26-release-1.2
2026-12-26-release-1.2          fbr_synth ECO, GDS     +2.8       0            +8.9    none       0     10,739       2026-12-26-release-1.2
2026-12-26-release-1.2          fbr_top   ECO, GDS     +23.5      0            +14.4   none       0     1,770        2026-12-26-release-1.2
2026-12-27 ECO, unrouted        fbr_top   ECO          none       none         none    none       0     1,770        2026-12-27-eco1-trial
2026-12-27 ECO, second pass     fbr_top   ECO, GDS     +23.3      0            +16.2   none       0     1,770        2026-12-27-eco1-trial
2026-12-27-eco1-trial           fbr_top   ECO, GDS     +23.3      0            +15.7   none       0     1,770        2026-12-27-eco1-trial
2026-12-27-release-1.3          fbr_band  ECO, GDS     +26.1      0            +9.3    none       0     3,621        2026-12-27-release-1.3
2026-12-27-release-1.3          fbr_synth ECO, GDS     +2.8       0            +8.9    none       0     10,739       2026-12-27-release-1.3
2026-12-27-release-1.3          eco1 top  ECO, GDS     +23.3      0            +15.7   none       0     1,770        2026-12-27-release-1.3
2026-12-27 synth no GPL buffers fbr_synth placement    -211.5     -160,382     none    none       none  9,873        2026-12-27-power-levers
2026-12-27 band no GPL buffers  fbr_band  placement    -3.4       -6.9         none    none       none  3,304        2026-12-27-power-levers
2026-12-27 band ABC_AREA 0      fbr_band  placement    -124.4     -11,510      none    none       none  3,756        2026-12-27-power-levers
2026-12-27 band tree H          fbr_band  clock tree   +0.01      0            +10.0   none       none  3,549        2026-12-27-power-levers
2026-12-27 synth tree G         fbr_synth clock tree   -1.5       -4.0         +9.7    none       none  10,534       2026-12-27-power-levers
2026-12-27 top ring gates       fbr_top   clock tree   0.0        0            +7.2    none       none  1,923        2026-12-27-power-levers
2026-12-27 band P5              fbr_band  clock tree   +0.46      0            +10.0   none       none  not kept     2026-12-27-power-levers
2026-12-27 synth P5 P7 B        fbr_synth clock tree   -0.90      not kept     +9.9    none       none  not kept     2026-12-27-power-levers
2026-12-27 synth P6             fbr_synth clock tree   -1.13      -4.0         +9.8    none       none  11,263       2026-12-27-power-levers
2026-12-27-release-1.4-trial    fbr_band  GDS          +18.5      0            +5.8    none       0     3,646        2026-12-27-release-1.4-trial
2026-12-27-release-1.4-trial    fbr_synth GDS          -5.05      -9.4         +5.3    none       0     11,354       2026-12-27-release-1.4-trial
2026-12-27-release-1.4-trial    fbr_top   clock tree   -1.80      -1.8         +7.6    none       none  not kept     2026-12-27-release-1.4-trial
2026-12-28-reset-budgets        fbr_band  ECO, GDS     +9.26      0            +8.88   none       0     3,673        2026-12-28-reset-budgets
2026-12-28-reset-budgets        fbr_synth ECO, GDS     +0.29      0            +5.51   none       0     11,396       2026-12-28-reset-budgets
2026-12-28 top, BUFx2 on scan   fbr_top   global route -1,088.77  -34,459      -511.11 none       839   not read     2026-12-28-reset-budgets
2026-12-28-reset-budgets        fbr_top   global route -22.24     -22.64       +3.24   none       15    not read     2026-12-28-reset-budgets
2026-12-28 top, strip padded    fbr_top   global route -212.29    -4,588       +24.72  none       none  not read     2026-12-28-top-route
2026-12-28-top-route            fbr_top   route        -22.29     -22.29       -4.19   none       0     not read     2026-12-28-top-route
2026-12-28-top-route            fbr_top   ECO, GDS     +21.58     0            +5.34   none       0     2,062        2026-12-28-top-route
2026-12-30 first build          fbr_synth clock tree   -0.57      not kept     +9.92   none       none  not kept     2026-12-30-partition-trees
2026-12-30-partition-trees      fbr_band  ECO, GDS     +3.76      0            +10.27  none       0     3,660        2026-12-30-partition-trees
2026-12-30-partition-trees      fbr_synth clock tree   -8.92      -10.88       +9.88   none       none  11,221       2026-12-30-partition-trees
2026-12-30-partition-trees      fbr_synth route        -33.05     -6,181       none    none       1317  not read     2026-12-30-partition-trees
=============================== ========= ============ ========== ============ ======= ========== ===== ============ =================================

Area is the design area that placement reports (cells and memories for a
partition, the top's own cells for the top), except the synthesis-only rows,
which give the cell area after synthesis, and the partitions' rows of
2026-12-26, which give their design area after routing. The row of
2026-12-26-grid is the flow's drop analysis of a placed top, whose timing
was not read. The rows of 2026-12-26-spares are trial builds with spares,
the band from its scan database and the top on release 1.1's partitions.
The record 2026-12-26-idle-power reads the power of the top's own cells on
the files of runs 2026-12-26-release and 2026-12-26-release-attempt, and
adds no row. The rows of
2026-12-27 are release 1.3's change on the routed top of run
2026-12-26-release-1.2, whose cells and area it keeps. The first left the
change's new nets without wires, so its timing was not read. The second
also rewired 113 nets away from the change, which the third gave back. Run
2026-12-27-release-1.3 also rebuilt release 1.2's top, whose ECO stage
read setup +23.51 ps and hold +18.35 ps as in run
2026-12-26-release-1.2; it was not signed off again and has no row. Its
row "eco1 top" is release 1.3's changed top, from its sign-off. The rows
of 2026-12-27-power-levers are single stages run again from release 1.3's
databases with one setting changed. Their clock tree rows give setup and
hold after the tree's repair with placement estimates, and the top's area
is its own cells. The rows of 2026-12-27-release-1.4-trial are trial builds of release
1.4's RTL, not the release, and give the partitions' design area after
routing.
The rows of 2026-12-28-reset-budgets give the partitions' timing from
their sign-off and their design area after routing. Its two top rows give
timing on the global routes with the routing stage's estimates, and the
DRC count where the detailed route stood when it was stopped. The rows
of 2026-12-28-top-route give the top's padded trial on the global routes,
its routed timing on the routing stage's extraction, and its ECO row from
its sign-off, with the top's own cell area.

The rows of 2026-12-30-partition-trees give the band's timing from its
sign-off and its design area after routing, the synthesis partition's
timing after the tree with placement estimates and its design area there,
and its routing stage's setup on the global routes after repair, with the
DRC count after the detailed route's second pass, where it stood when it
was stopped.