.. ============================================================================
.. release_1_6.rst : runs R44 to R52, release 1.6 compact outline
.. ============================================================================

=======================================================
Runs R44 to R52: release 1.6, the compact outline
=======================================================

1 Change
========

Release 1.6 is release 1.5's function laid out anew in an outline a fifth
smaller. The netlist is the release 1.5 RTL synthesized at 1,000 ps with
release 1.3's operator choices (52,020 cells), the same file that serves
release 1.5 as the reference of equivalence. The layout takes release 1.4's
settings (``flow/config_spare.mk``) with those of ``flow/config_compact.mk``
on top: the die, the placement density, placement padding, the order in
which the local clock domains choose their spare modules and the spare
lattice pitch. Every other script, the power grid and the clock trunk are
release 1.4's.

The die is 200.448 x 125.280 um (25,112.1 um2, 1.600:1), 456 rows of
0.27 um between the 1.08 um margins, the height nearest the area goal of at
most 25,255 um2 at 1.6:1 whose core top lies on an M4 track. At the
floorplan it holds 9,335.0 um2 of cells (flops as scan twins) and taps and
7,303.3 um2 of macros over a 24,413.2 um2 core, 68.15%, which the
specification states (section 10.5).

2 Floorplan
===========

The scripts find the macros, rows and pins by query, so the arrangement of
release 1.1 carries over unchanged. The ten macros stand flush with the
north edge in data-flow order. Their row of 179.04 um (four 16.72 um SRAMs,
six 8.36 um banks, two 16 um and three 10 um channels) leaves 9.6 um for
each of the two gaps between the macro groups, against 21.8 um before. The
band below the macros is 39.1 um tall. The west pins run from 8.2 to
36.2 um at 0.384 um, and the east pins from 2.1 to 36.2 um at 0.240 um and
closer, each 4 um below the SRAMs.

The maps show the placed design of run R52, placement density
above and the RUDY routing estimate below, with the macros outlined (make
compact-maps). Both are OpenROAD's heat maps of the placed DEF.

.. image:: release_1_6_density.png
   :width: 60%

.. image:: release_1_6_rudy.png
   :width: 60%

The tables give the mean of each 20 x 12.5 um bin, in percent, north at the
top. Density reads 55 to 70% over the south band and the solver's region,
and higher where bins hold macros. RUDY is highest over the bank strip
(46 to 55% at x = 80 to 120 um, y = 87 to 125 um), where the banks' read
data meets the solver in the bank channels, and reads 20 to 29% in the south
band.

::

    density                                         RUDY
     112.5   84  68  71  62  80  88  66  76  69  92    46  35  39  38  49  54  40  38  32  46
     100.0   87  74  70  70  83  87  66  74  47  92    52  41  43  43  53  55  43  41  31  52
      87.5   87  73  72  72  82  86  63  75  70  92    51  35  43  39  46  48  38  43  36  52
      75.0   87  73  74  58  59  55  54  78  70  92    51  34  40  26  28  27  28  45  42  53
      62.5   88  61  78  67  68  65  65  79  67  92    51  31  38  23  24  33  34  44  39  52
      50.0   88  66  74  65  64  65  65  78  69  92    51  33  39  27  29  30  29  42  38  52
      37.5   87  74  75  66  68  63  66  78  70  92    43  32  35  27  31  27  30  39  33  45
      25.0   55  55  50  70  71  63  65  56  52  57    21  23  21  26  30  26  26  25  20  22
      12.5   67  59  68  70  69  66  68  67  62  67    21  25  24  25  26  24  25  26  22  23
       0.0   62  65  64  64  63  58  64  63  55  69    16  20  22  20  19  17  22  21  14  17

3 Runs
======

Each run was judged at global route, and a fix went into the next run only
where the congestion report, a map or the spare census pointed at it. The
table gives the global-route overflow and the cause found.

====== ============================================ ======== ==================================================
Run    Change                                       Overflow Cause found
====== ============================================ ======== ==================================================
R44    density 0.72, release 1.4's spare order      1        R bank read multiplexers at the top of the third
                                                             bank channel, one M6 edge over the fifth bank
R45    density 0.70 / 0.68 / 0.66                   0 / 2 /  lower densities push cells into the bank channels
                                                    7        and overflow M6 there
R46    0.70, lane B chooses its spares first        1        M2 in the south band's centre, where full adders
                                                             and AND-OR gates filled 78% of a 10 x 8 um window
R47    one free site beside FAx1, AO222x2, OA222x2  0        sign-off passed but for the record row; the spare
                                                             census found the south corners' fourth module
                                                             44 um away; FAx1 alone: 10 edges
R48    spare lattice at 17.4 um (90 modules)        1        one M6 edge over the fifth bank, as in R44;
                                                             soft 50% blockages over the bank channels: 6
R49    R48's layout, sign-off with ``--record``     1        SIGNOFF PASS without the release bars; the own
                                                             checks and hand-off on it passed but the pin
                                                             order against release 1.5's abstract (seven
                                                             south pins)
R50    ``make release`` on f622ac6                  1        stopped once the hash check had passed, for the
                                                             pin order found on R49
R51    south pins placed on release 1.1's width     1        one M6 edge over the fourth bank, beside the
       and scaled; sign-off with ``--record``                second channel; the logic power goal failed at
                                                             15.03 mW, the clock tree's leaves on 238 BUFx4
R52    clock tree without BUFx4, sign-off with      6        SIGNOFF PASS without the release bars, logic
       ``--record``; BUFx8 and BUFx12f alone                 14.79 mW; six M6 edges on the bank strip. BUFx8
                                                             and BUFx12f alone: 15.01 mW, stopped
====== ============================================ ======== ==================================================

The six edges left in R52 each carry 7 tracks of demand on an edge of 6, on
M6 at the top of the core over the R bank strip: three at the west side of
the fourth bank (x = 104.9 to 106.0 um, y = 117.4 to 121.4 um), beside the
second bank channel, and three at the east side of the fifth bank
(x = 120.3 to 121.4 um, y = 120.8 to 122.6 um), beside the third. The nets
are the solver's read-data multiplexing and their buffers, which cross a
bank into a channel where only M6 runs east-west over the banks. R44, R48
and R51 had one such edge, R47 none, and the clock tree's buffers alone
took R51's one to R52's six. The router reports free tracks on each edge,
and detailed routing ends with no violation. The overflow target of 0 is
missed. Moving a macro group or respacing the pins would not change the
bank strip, and the tries that could (channel blockages, lower densities)
made it worse, so the layout was kept.

4 Release 1.6 against release 1.5
=================================

The table compares the sign-off figures of run R52 with release 1.5's from
the release run R43.

===================================== ================= =================
Figure                                Release 1.5 (R43) Release 1.6 (R52)
===================================== ================= =================
Die                                   31,569.8 um2      25,112.1 um2
Utilization, floorplan / placed       54.20 / 55.74%    68.15 / 70.08%
Standard-cell density, placed         about 46%         64.4%
Standard cells after routing          60,770            60,267
Spare modules                         96                90
Setup, func SS / TT / FF (ps)         +28.7 / +301.3 /  +21.5 / +296.5 /
                                      +369.4            +368.1
Setup, shift SS / TT / FF (ps)        +661.4 / +778.2 / +671.2 / +782.8 /
                                      +839.0            +841.9
Hold, both modes SS / TT / FF (ps)    +33.7 / +22.3 /   +25.9 / +18.9 /
                                      +12.3             +12.3
Workload power at TT                  44.45 mW          44.31 mW
Clock / sequential / combinational    3.335 / 7.329 /   3.116 / 7.351 /
                                      4.269 mW          4.326 mW
Logic power                           14.93 mW          14.79 mW
Leakage                               1.371 mW          1.376 mW
Static drop, VDD / VSS                0.53 / 0.71%      0.82 / 0.74%
SLVT share                            11.1%             13.0%
Wire length                           372.1 mm          380.8 mm
Global-route overflow                 0 (release 1.4)   6 edges
===================================== ================= =================

The drop rose as the review expected (about 0.75 and 1.0%), since the same
current flows through rails under a smaller area. Clock power fell by
0.22 mW with the shorter trunk and a tree of larger leaf buffers, and
combinational power rose by 0.06 mW with 2% more wire. The worst setup
paths of func at SS are in the rotation engines' dot products, as in
release 1.5, and in the parameter unit's scaling, which is placed in the
south band's centre. The table gives the worst five, from the worst-path
report on sign-off's parasitics.

====== ================================================ ==============================================
Slack  Startpoint                                       Endpoint
====== ================================================ ==============================================
+21.5  ``u_solver/u_param/h0_q[4]``                     ``u_solver/u_param/e1_q[13]``
+22.9  ``u_solver/engine[0].u_engine/neg_s_q_q[3]``     ``u_solver/engine[0].u_engine/u_dot_q/single_q[26]``
+23.3  ``u_solver/engine[1].u_engine/s_i_q[1]``         ``u_solver/engine[1].u_engine/u_dot_i/pair_q[32]``
+25.2  ``u_solver/u_param/m22_q[2]``                    ``u_solver/u_param/g0_q[12]``
+25.8  ``u_solver/engine[1].u_engine/s_i_q[1]``         ``u_solver/engine[1].u_engine/u_dot_i/pair_q[34]``
====== ================================================ ==============================================

The worst hold endpoint at FF is a scan input, +12.3 ps from spare flop
``spare_042_f1`` to ``u_solver/engine[1].u_engine/u_dot_q/single_q[19]``.
Shift at SS has 671.2 ps left on the lane A FIFO crossing.

5 Clocks and lanes
==================

The table gives the lane report's figures on sign-off's parasitics of run
R52 against release 1.5's of run R43, at SS.

===================================== ================= =================
Figure, ps at SS                      Release 1.5 (R43) Release 1.6 (R52)
===================================== ================= =================
core_clk insertion (limit 350)        279.3             277.9
core_clk skew (limit 80)              66.3              69.5
Lane A / B insertion (limit 150)      85.4 / 86.3       83.0 / 80.3
Lane A / B spread (limit 60)          2.1 / 1.3         1.1 / 1.3
===================================== ================= =================

The core_clk pin to the farthest corner is 327 um instead of 365 um, and
the insertion fell by 1.4 ps; the share of the trunk and of the tree below
it was not broken down. The skew is taken over 12,075 registers (168 of them spare flops)
and the 16 gated SRAM clock pins, which the SRAM clock gates bring in ahead
of the register mean, as in release 1.5. At TT and FF the core insertion is
204.4 and 165.6 ps and the skew 50.1 and 41.2 ps.

6 Spares
========

The lattice at 17.4 by 17 um and the seven strips between the north macros
give 90 modules (54 lattice, 36 strip) with 2,088 cells: 1,620 gates, 180
flops and 288 tie cells. Every spare is unused. The census of run R52
found every module complete and tied, the 180 flops on their domain's tree
and chains, and the fourth nearest module within 38 um of every point of
the standard-cell area, measured around the macros. Each local domain has
four spare flops within 40 um of its flops' centroid: lane A 12 to 19 um,
lane B 9 to 15 um, the ring 8 to 13 um. Every 18 um tile was promised
(its worst setup slack at SS at least 100 ps, or no endpoint).

7 Own checks, hand-off and release run
======================================

On run R52's layout and sign-off, release 1.6's fourteen own checks passed
with their twins: scan flush, reset from X with ID 0x5D03, lane report,
layout targets, floorplan with its utilization twin (a core cut by a quarter
fails at the floorplan and after placement), clock report twin, the SRAM
clock check on the final netlist and the spare census in release 1.4's mode.
The hand-off package of run R52's layout was written with the reset-pin
arcs (24 files). Its read check put all six views within 2 ps of sign-off,
and the model comparison held every group of every view within its
tolerance of flat timing, the reset pins within 0.2 ps on both sides; the
model twin and both reset-pin twins failed as they must. The pin-order
check against release 1.5's abstract of R43 passed on all 248 items
(70 west, 115 east, 61 south pins and the supplies on M8), and its twin
failed on the two swapped pins alone. The chain table of the integration
notes matched the scan flush on all 12 chains and the full load of 1,341
cycles, and its twin failed on chain 11 alone. The package was written once
in this run, so its byte-for-byte repeat is still to be seen in the
release run.

Release run R50 (``make release`` on f622ac6, a fresh clone with an
emptied build, no swap) rebuilt all seven layouts. Releases 1.1, 1.3 and
1.4 hashed equal to R43's final DEF, GDS and netlist, with sign-off 1.6d and
all 197 kit files as in R43, and the twin failed on its changed byte. The
base's, the grade's and release 1.5's final DEFs were byte-equal to R43's
as well. It was stopped there, because the pin-order check on R49's layout
had found seven south pins out of release 1.5's order.

The release run of release 1.6 was made on the netlist with the run flags'
mend, whose layout differs from R52's (``runs/run_flags.rst``). In R56
(``make release`` on 714f48d) release 1.6 passed sign-off with the release
bars and its fourteen own checks with their twins. Its figures stand
beside R52's in ``runs/run_flags.rst``, section 4.

8 Open items
============

- Global-route overflow: eight edges (seven on M6, one on M4) at the east
  side of the fifth bank in the mended layout of R56, six in R52, against
  0 (section 3).
- The logic power's margin is 0.08 mW in R56 (14.92 mW), and layouts that
  differed only in placement, clock buffers or the mend's netlist read
  14.79 to 15.03 mW.
- The release runs ran in clones without the locked copy, so their lock
  check was not applicable; ``signoff lock`` passes in the project's
  checkout.
