.. ============================================================================
.. release_1_4.rst : runs R31 to R38, release 1.4 spare cells
.. ============================================================================

==================================================
Runs R31 to R38: release 1.4, spare cells
==================================================

1 Cause
=======

Release 1.3 (R30) carries no spare cells, so any logic change after tape-out
needs new base layers. Its timing views also show the four reset pins 30 to
240 ps more setup slack than the block has: the SDC bounds the reset paths
with ``set_max_delay 1000.0 -ignore_clock_latency``, while a view's setup
arc is measured from the block's clock pin with the capture clock's
insertion taken off. The comparison of the views with flat timing added
the target clock delay back on both sides, so it could not see this.

2 Change
========

Release 1.4 is release 1.3's synthesized netlist, unchanged, laid out anew
with ``flow/config_spare.mk`` in release 1.1's die, core and pins, with the
base's macro, pin, tap and grid scripts and release 1.3's SRAM gate
placement and clock branches. Three steps are new.

- ``flow/spare_cells.tcl`` runs before global placement, after the SRAM
  clock gates are fixed. It finds the core, the macros and the strips
  between neighbouring north macros by query, puts a lattice of points
  18 um by 17 um over the open standard-cell area and a column on each
  strip's centre line (four points 9 um apart from the core's top, then one
  every 14 um down to the strip's foot), and fixes one module on the free
  footprint nearest each point, clear of macro halos, the 2 um pin strips,
  blockages, taps and the SRAM clock gates. 96 modules of 18 gates, two
  scan flops and their tie cells result (specification, section 8.2).
  Gates and tie cells are ``dont_touch``. Every flop starts on core_clk
  with D tied low and SE on ``scan_en``.
- ``flow/spare_domains.tcl`` runs after global placement and before the
  scan stitch. The two modules nearest the centre of ring_clk's flops, and
  the two nearest each lane clock's flops, move their flops to that clock.
  The stitch then puts every spare flop on a chain of its own domain. A
  spare flop's D is constant, so the stitch never ends a chain on one.
- ``flow/lane_buffers.tcl`` runs after the tree, before timing repair, and
  gives every lane bit the same chain of three BUFx2 RVT buffers
  (section 5).

The hand-off of release 1.4 writes its timing views with reset-pin arcs
that include the capture clock's insertion (section 8). The packages of
release 1.1, the grade and release 1.3 are written as before.

3 Layout runs
=============

3.1 R31: modules as wide as the lattice's
-----------------------------------------

R31 placed every module as two rows of about 3.9 um. Global routing ended
with two gcell edges over their capacity on M6, at the top of the channel
between R banks 2 and 3, where both banks' pins face the channel:

::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    bbox = (116.8500, 132.2400) - (117.4200, 132.8100) on Layer -

That channel's rows are 5.94 um wide, and the modules at 128.3 and 137.3 um
filled two thirds of each row. Release 1.3's layout already had its tightest
area there (97% of what detailed routing can fill). The flow ran on to
the end, but the run was judged at global routing and not signed off.

3.2 R32: upright modules in the strips
--------------------------------------

A module in a strip now stands upright, five rows of about 2.05 um, each
with its own tie cell, so that the macro pins on either side keep their
access and their buffers keep room. Global routing had no overflow:

::

    Total          3771656        648675           17.20%             0 /  0 /  0

The first sign-off of R32 stopped in the netlist read, because each tie net
had the name of its tie cell, which Verilog cannot hold. Tie nets are named
``spare_MMM_lowR`` since. The whole sign-off then passed every check but
``record``, which had no row of release 1.4 to compare with: setup +28.1 ps
at SS, hold +13.3 ps at FF, 44.51 mW on the workload and 14.994 mW of logic
against the 15.0 mW goal.

3.3 R33: lane input buffers
---------------------------

The lane spread of release 1.3 came from the input buffers (section 5).
R33 fixed every lane input buffer to BUFx2 RVT and ``dont_touch`` before
repair. Sign-off with ``--record`` passed (SIGNOFF PASS, 29 checks), with
setup +27.2 ps, hold +13.1 ps and 14.911 mW of logic, and the own checks
passed. Lane B's spread was still 11.2 ps at SS: hold repair after routing
had put a BUFx4 hold buffer at the pin of ``orxb_q[6]`` and ``orxb_i[8]``,
ahead of the input buffer, which the port's driver then drove 10 ps slower.

3.4 R34: one buffer chain for every lane bit
--------------------------------------------

R34 gives every lane bit its input buffer and two delay buffers of BUFx2
RVT, all ``dont_touch``, before repair. In release 1.3 the bits with this
chain kept 18.5 to 20.4 ps of hold slack at FF, above the 15 ps margin, and
in R34 repair added nothing to any of the 66 bits:

::

    Lane buffers: 66 bits, each an input buffer and 2 delay buffers of BUFx2_ASAP7_75t_R
    66 BUFx2 > BUFx2 > BUFx2 > SDFHx1        (every lane pin to its first flop)

R34's whole sign-off with ``--record`` wrote the figures of record of
release 1.4 to ``runs/signoff.csv``.

4 Spare census
==============

``make spare-census`` on the final layout of R38 (``scripts/spare_census.py``)
counts every spare cell by function, drive and threshold voltage against the
module's contents in ``flow/config_spare.mk``, follows every spare input to
a tie cell of its own module and every gate output to nothing, traces every
spare flop's clock to its port through a built tree and finds it on a chain
of that clock, and measures reach on a 1 um raster of the standard-cell
area, moving only through rows, so that distance runs around the macros.
Its report ends with:

::

    total 2220 found, 2220 expected
    3360 gate inputs and flop D pins, 1728 gate outputs, 2220 masters checked
    192 spare flops, 192 on their domain's built clock tree, 192 on a chain of their domain
    0-10 um 0.0%, 10-20 um 6.8%, 20-30 um 85.9%, 30-40 um 7.3%, 40-50 um 0.0%, beyond 50 um 0.0%
    worst 39 um at 1.5 1.5 um (nearest: spare_000 6, spare_001 22, spare_003 23, spare_002 39)
    spare-census: PASS, 0 failures, 96 modules

The table gives the spare flops of the three small domains. A domain's
logic is the centre of its own flops, spares left out.

========== ======= =================== ================= ==================
Domain     Flops   Centre (um)         Spare flops       Within 40 um
========== ======= =================== ================= ==================
ring_clk   107     42.1, 16.6          4                 4
orxa_clk   316     11.7, 43.8          4                 4
orxb_clk   316     12.7, 29.0          4                 4
core_clk   11,897  115.6, 59.3         180               20
========== ======= =================== ================= ==================

Nine modules, with 162 spare gates and four ring_clk flops, lie within 40 um of
the register ring's logic, against release 1.1's change of 116 simple
gates and four flops. Reach against slack, over the 92 tiles of 18 um
that hold standard cells: 62 tiles keep at least 100 ps at SS or hold no
endpoint and are promised (18,670 endpoints), and 30 need new base layers
(7,484 endpoints). Every promised tile has at least four modules within
40 um. The tiles that need new base layers hold the engines, the parameter
unit and the logic around them, whose worst slack there is +29 to +99 ps
at SS.

The failing twin (``make spare-census-bad``) breaks a copy of the final DEF
four ways and must fail on each by name:

::

    FAIL tie_input spare_000_g05/B: on net net581 driven by input593/Y, not a tie of spare_000
    FAIL open_output spare_003_g00/Y: net spare_003_g00_Y_eco reaches 1 other pin: u_lane_b/_1035_/A1
    FAIL domain ring_clk: 0 spare flops within 40 um of its logic (centroid 42.1 16.6), at least 4 required
    FAIL reach at 171.5 138.5: 4th nearest spare module 72 um away, limit 40 um; 758 of 21549 points beyond

5 Lane spread
=============

Release 1.3's lane spread of 13.6 and 13.8 ps at SS (release 1.1: 2.3 and
1.8 ps) was traced in its final layout and stage databases. Every first
flop lies 1.5 to 3.0 um from its pin, as in release 1.1, every wire segment
is under 2.3 um, and the lane trees reach their first flops within 1 ps of
each other. The bits split by the input buffer at the pin:

======= =============== ======================== =========================
Lane    Input buffer    Bits                     Data minus clock at SS
======= =============== ======================== =========================
A       BUFx3 SLVT      10 (orxa_q[8] and 9      -4.5 to -0.3 ps
                        others)
A       BUFx2 RVT       23                       +7.7 to +9.1 ps
B       BUFx3 SLVT      17 (orxb_q[7] and 16     -6.0 to -5.0 ps
                        others)
B       BUFx2 RVT       16                       +6.4 to +7.8 ps
======= =============== ======================== =========================

At SS the SLVT buffer takes 18.6 ps from the pin and the RVT buffer 30.6
to 30.8 ps, 12.2 ps apart. At FF, where hold is repaired, they are 9.7 and
13.8 ps, 4.1 ps apart. After placement every lane input buffer of both
releases was the SLVT cell. In release 1.1 the setup repair after the tree
resized every lane buffer to BUFx2 RVT before hold repair ran. In release
1.3 that step kept nothing, and hold repair after global routing settled 39
lane bits by swapping their input buffer to BUFx2 RVT and left 27 on the
SLVT cell, whose hold slack at FF (15.2 to 16.8 ps) was just above the
15 ps margin. Tenths of a ps of wire decided the side of each bit, and a
4 ps choice at FF became a 12 ps spread at SS.

Release 1.4 fixes the cause: every lane bit gets its input buffer and two
delay buffers, all BUFx2 RVT and ``dont_touch``, before repair
(``flow/lane_buffers.tcl``). With the input buffer alone fixed (R33), hold
repair still put a BUFx4 at two lane B pins and lane B spread by 11.2 ps.
With the whole chain fixed (R34), repair added nothing to any lane bit, and
the lane report reads:

::

    figure, ps                           limit        SS        TT        FF
    lane A clock insertion               150.0      85.4      60.6      47.4
    lane A data minus clock spread        60.0       2.1       1.8       1.8
    lane B clock insertion               150.0      86.3      61.2      47.7
    lane B data minus clock spread        60.0       1.3       0.9       0.7

The spread is 2.1 ps on lane A and 1.3 ps on lane B at SS (R36, R38), within
1 ps of release 1.1's.

6 Sign-off
==========

The whole sign-off of R34 (``signoff run signoff/similaun_dpd_spare.toml
--record``) ended with

::

    SIGNOFF PASS similaun_dpd_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the release runs R36 to R38 repeated it with ``--release`` (section 11). The
table gives the worst slack of each mode and corner in ps, R30's release
1.3 figure in parentheses.

========= ================ ================ ================ ================
Corner    Setup func       Setup shift      Hold func        Hold shift
========= ================ ================ ================ ================
SS        +28.7 (+23.1)    +661.4 (+666.1)  +33.7 (+31.8)    +33.7 (+31.8)
TT        +301.3 (+297.8)  +778.2 (+779.3)  +22.3 (+21.2)    +22.3 (+21.2)
FF        +369.4 (+369.3)  +839.0 (+839.1)  +12.3 (+12.7)    +12.3 (+12.7)
========= ================ ================ ================ ================

Sign-off's structure, equivalence and RTL checks passed with the 2,220
spare cells in the final netlist and not in the synthesized one, and no
configuration entry was needed for them.

7 Power
=======

Sign-off's power run of the workload at TT gives release 1.4 44.45 mW
against release 1.3's 43.97 mW (R30). ``scripts/power_compare.py`` on the
two runs' instance tables splits it:

================== ======== ======== ======
Part (mW)          R30      R34      Change
================== ======== ======== ======
SRAM views         4.52     4.52     +0.00
SRAM added figures 25.00    25.00    +0.00
Logic              14.45    14.93    +0.48
Block              43.97    44.45    +0.48
================== ======== ======== ======

The logic rise is the spares' clock. The 192 spare flops draw 0.224 mW,
all of it internal power at the clock edge, since their D never changes.
The clock trees grew from 697 to 796 buffers to reach them, and their
buffers draw 3.05 mW against 2.73 mW, 0.32 mW more. The 1,728 spare gates
and 300 tie cells only leak, 0.45 uW together, and the 132 lane delay
buffers draw 0.8 uW. By kind, clock power is 3.33 mW (3.04), sequential
7.33 (7.09), combinational 4.27 (4.31) and leakage 1.37 (1.38). The logic
goal of 15.0 mW is met with 0.068 mW to spare, so a later change that
clocks more flops has little room under it. The plan had expected
0.2 mW for the spares and had not counted the clock trees that reach them.
Static drop is 0.53% on VDD and 0.71% on VSS (R30: 0.49% and 0.60%), both
at a leaf clock buffer near the R banks.

8 Reset-pin models
==================

Each timing view is written in a session of its own mode and corner. With
``RESET_ARCS=1`` the session then measures, for each reset pin and each
clock that captures it, the early arrival of that clock at the pin's capture
register, at clock pin slews of 0 to 640 ps, and ``scripts/reset_arcs.py``
adds it to every setup table of that pin and clock, interpolated at each
table's related pin slew. The arrivals go into the package as one table a
view. Each reset pin has one capture register per clock (the first stage of
its synchronizer). The func SS table of R38 reads, in ps at 0 and 320 ps of
clock slew:

============== ========= ========================================== ========= =========
Pin            Clock     Capture register                           At 0 ps   At 320 ps
============== ========= ========================================== ========= =========
``core_rst_n`` core_clk  ``u_core_rst_sync/stage1_q``               221.672   252.020
``orxa_rst_n`` orxa_clk  ``u_lane_a/u_lane_rst_sync/stage1_q``      53.298    84.162
``orxa_rst_n`` ring_clk  ``u_regs/u_lane_a_rst_to_ring/stage1_q``   47.296    77.285
``orxb_rst_n`` orxb_clk  ``u_lane_b/u_lane_rst_sync/stage1_q``      53.776    84.576
``orxb_rst_n`` ring_clk  ``u_regs/u_lane_b_rst_to_ring/stage1_q``   47.110    77.099
``ring_rst_n`` ring_clk  ``u_ring_rst_sync/stage1_q``               47.015    76.999
============== ========= ========================================== ========= =========

``make handoff-models`` then holds the reset pins on raw slack, like every
other pin: the model may show at most the group's tolerance (1.5 ps and the
boundary net's Elmore delay) more slack than flat timing, and at most that
tolerance and the spread of the capture clock's register arrivals at the
corner less. On release 1.3's package (R30) the model read these pins 32 to
233 ps optimistic. The table gives model minus flat slack on release 1.4's
package, worst over the six views.

============== ========= ====================== ======================== ==========
Pin            Clock     Release 1.3 (R30, SS)  Release 1.4 (R38, worst) Tolerance
============== ========= ====================== ======================== ==========
``core_rst_n`` core_clk  +232.68                -0.393 (func_tt)         2.314
``orxa_rst_n`` orxa_clk  +60.18                 -0.182 (func_ss)         1.506
``orxa_rst_n`` ring_clk  +56.27                 -0.082 (func_ss)         1.506
``orxb_rst_n`` orxb_clk  +61.24                 -0.195 (func_ss)         1.509
``orxb_rst_n`` ring_clk  +56.11                 -0.087 (func_ss)         1.509
``ring_rst_n`` ring_clk  +55.89                 -0.120 (func_ss)         1.505
============== ========= ====================== ======================== ==========

Model minus flat slack is in ps; a negative figure is a model that shows
less slack than the block has. Release 1.3's figures are those of its func
SS view in R30.

The failing twin (``make handoff-models-reset-bad``) takes the added
arrival back off ``core_rst_n``'s arcs in the func SS view and must fail on
that pin alone:

::

    FAIL handoff-models: func_ss core_rst_n input_setup core_clk: model 1107.178 ps, flat 877.374 ps, +229.804 ps beyond 2.314 ps
    handoff-models-reset-bad: the check failed as expected

Release 1.1's, the grade's and release 1.3's packages are written as before.
Without ``RESET_ARCS`` the view session and the hand-off rule do what they
did: release 1.3's package, written again from R30's layout and sign-off
while the change was made, had a manifest equal to R30's, and its model
comparison report was the same line for line. The release run R38 wrote
all three again from its own layouts and sign-offs. In each manifest the
lines of the abstract, the netlist and the twelve Liberty views and SDCs
equal R30's. The GDS, the SPEF and the lane report differ from R30's in
bytes, and were compared with them: the GDS files are equal once the date
fields of their library and structure headers are cleared, the SPEF files
differ only in their ``*DATE`` line, and the lane reports only in the path
of the parasitics that they name.

9 Worst paths
=============

``make spare-worst-paths`` on R38's sign-off parasitics gives the ten worst
setup endpoints of func at SS below, with the clock arrival at the
launching register (late, derated) and at the capturing register (early,
derated), in ps.

==== ===== ================================================== ==================================================== ====== =======
Rank Slack Startpoint                                         Endpoint                                             Launch Capture
==== ===== ================================================== ==================================================== ====== =======
1    28.7  ``u_solver/engine[1].u_engine/s_i_q[9]``           ``u_solver/engine[1].u_engine/u_dot_i/pair_q[30]``   296.0  248.5
2    29.2  ``u_solver/engine[1].u_engine/c_q[7]``             ``u_solver/engine[1].u_engine/u_dot_i/pair_q[31]``   297.7  250.3
3    31.7  ``u_solver/engine[1].u_engine/neg_s_q_q[0]``       ``u_solver/engine[1].u_engine/u_dot_q/single_q[34]`` 298.9  248.4
4    32.1  ``u_solver/engine[1].u_engine/neg_s_q_q[0]``       ``u_solver/engine[1].u_engine/u_dot_q/single_q[32]`` 298.9  248.8
5    32.6  ``u_solver/engine[1].u_engine/s_i_q[9]``           ``u_solver/engine[1].u_engine/u_dot_i/pair_q[26]``   296.0  250.2
6    32.7  ``u_solver/engine[1].u_engine/s_i_q[9]``           ``u_solver/engine[1].u_engine/u_dot_i/pair_q[32]``   296.0  248.5
7    33.5  ``u_solver/engine[1].u_engine/data_q2_q[4]``       ``u_solver/engine[1].u_engine/u_dot_q/single_q[26]`` 296.9  248.5
8    33.9  ``u_solver/engine[1].u_engine/s_i_q[0]``           ``u_solver/engine[1].u_engine/u_dot_q/pair_q[26]``   298.0  249.9
9    34.0  ``u_solver/engine[1].u_engine/neg_s_q_q[0]``       ``u_solver/engine[1].u_engine/u_dot_q/single_q[36]`` 298.9  248.5
10   34.4  ``u_solver/engine[0].u_engine/c_q[2]``             ``u_solver/engine[0].u_engine/u_dot_q/pair_q[30]``   299.0  248.4
==== ===== ================================================== ==================================================== ====== =======

All ten lie in the engines' dot products, as in release 1.3, and are
launched 47 to 51 ps later than they are captured, about 27 ps of it the
5% derate on a 270 ps clock arrival. None of these cones is promised for a
spare change. The worst hold endpoint at FF is a scan input,
``u_solver/engine[1].u_engine/u_dot_q/pair_q[24]`` SI at +12.3 ps.

10 Hand-off
===========

``make release`` wrote release 1.4's package into
``build/flow/handoff_spare`` from its own layout and sign-off parasitics,
with the reset-pin arc tables. Its checks in the release run R38 gave:

::

    PASS handoff-check: 6 reads within 2 ps of sign-off
    PASS handoff-models: every group of every view within its tolerance of flat timing
    handoff-models-bad: the check failed as expected
    handoff-models-reset-bad: the check failed as expected
    abstract-compare: outline 224.856 x 140.4 um, 248 pins (2 supply), 280 shapes in the release
    abstract-compare: PASS, same outline and every pin on the same layer at the same place

Release 1.1's abstract for the comparison is the one that R38 wrote into
release 1.1's package, whose lines in the manifest equal R30's. The
abstract comparison's twin failed on the moved pin alone. The same
comparison of the grade's and release 1.3's abstracts passed, each twin
failing on the moved pin alone. Before R38, these checks were run once by
hand in R36's clone on R36's layout and sign-off output (``make
release-handoff-spare``, then ``make abstract-compare abstract-compare-bad``
with ``NEW_LEF`` set), with the same lines.

11 Release runs, R35 to R38
===========================

R35 was ``make release`` in a fresh clone of commit a446c09, the five
sign-offs three at a time on four threads each as the Makefile runs them,
release 1.4, release 1.3 and release 1.1 first. About 12 minutes into
sign-off, with all three in their first checks, memory ran out and the
kernel stopped release 1.4's sign-off:

::

    Out of memory: Killed process 5449 (python3) total-vm:12595208kB, anon-rss:8657512kB

Each sign-off process held 7 to 8.5 GB and its tool runs up to 10 GB more,
on a 47 GB machine with no swap. The run was stopped and gave no result.
R36 is ``make release`` in a fresh clone of commit d91e422 on the same
machine with 23 GB of swap added and nothing else running. The Makefile was
not changed: two at a time would have taken about an hour longer.

R36 ran from 09:00 UTC. It rebuilt the five layouts (each final DEF
byte-equal to R30's for the base, release 1.1, the grade and release 1.3,
and to R34's for release 1.4) and signed off release 1.4, release 1.3 and
release 1.1 with the release bars:

::

    SIGNOFF PASS similaun_dpd_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their figures equal R34's and R30's. Release 1.4's own checks all passed,
each with its twin: scan flush through the chains with the spares, reset
from X, lane report, layout targets, floorplan band, the clock report's
twin, the SRAM clock monitor on the final netlist, and the spare census
with its twin. At 10:06, during release 1.3's and release 1.1's own
checks, the build disk was full. The swap file of R35's fix, the builds of
four earlier release runs and a CI run shared it. Their checks failed on
writing their DEF copies:

::

    [ERROR ODB-0172] Cannot write DEF file .../checks_eco/layout/.../2_floorplan.def: No space left on device (os error 28)

and the run stopped before the grade's and the base's sign-offs and the
hand-offs. Release 1.4's hand-off was made afterwards from R36's output
(section 10).

R37 was ``make release`` again on commit d91e422 in a fresh clone, from
10:13 UTC, with the disk cleared of the earlier builds (44 GB free). It
rebuilt the five layouts, again byte-equal, and signed off release 1.4,
release 1.3 and release 1.1 with the release bars, with the same lines and
figures as R36. All own checks of the three passed, each with its twin,
release 1.4's thirteen among them. The grade's and the base's sign-offs
started at 11:40, after the first three had finished their own checks, and
were at 25 and 23 of their 29 checks, with none failed, when the run was
stopped at 12:27 UTC so that the work could land within the session. The
hand-offs did not run in R37.

R38 was ``make release`` on commit baa41a9 (the commit of R37's code with
the records of R31 to R37) in a fresh clone with an emptied build, from
12:47 to 15:19 UTC, with 23 GB of swap and nothing else running. It ended
with every step:

::

    SIGNOFF PASS similaun_dpd_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each final DEF is byte-equal to R30's (base, release 1.1, the grade,
release 1.3) or R34's (release 1.4). The figures in each sign-off report
equal R30's or R34's; only times and paths differ. Every own check of the
five layouts passed, each with its twin: release 1.4's thirteen (scan
flush through the chains with the spares, reset from X, lane report,
layout targets, floorplan band, the clock report's twin, the SRAM clock
monitor on the final netlist and the spare census with its twin, the
census giving the same table as in R36). All four hand-offs were written;
their read checks and model comparisons passed, with their twins, except
the grade's model comparison, whose ``ring_in_valid`` miss is listed in
``tb/pending`` as since R22 and read the same in R30 (16.5, 11.4 and
8.2 ps pessimistic at SS, TT and FF against 1.5 ps). The three abstract
comparisons with release 1.1 passed (section 10). Release 1.4's reset-pin
comparison gives the figures of section 8 line for line as in R36. The
release record ``build/release.txt`` of R38 holds all these lines. The
figures of this record are R38's where a section names it, and R34's or
R36's elsewhere, which R38 equals.

12 Not run or open
==================

- The shift burst test of the SRAM clock gates runs on the RTL only. On the
  final netlist ``scan_en`` shifts every chain, so a burst there scrambles
  the state and is not the same test. The SRAM clock monitor does run on
  release 1.4's final netlist (``clock-check-final``).
- The release run needs more than the machine's 47 GB with five sign-offs
  three at a time (R35). It passed with 23 GB of swap (R36 to R38).
- The three earlier packages written again by R38 are not byte-equal to
  R30's: their GDS date fields, the SPEF ``*DATE`` line and the lane
  report's parasitics path differ (section 8). A package written at
  another time differs in these, so a comparison of deliveries must read
  past them.
- 96 modules were placed where the plan expected 75 to 80, because each
  strip between the north macros is a dead end and needs four modules near
  its far end. The spares take 2,220 cells and about 205 um² of cell area.
- Logic power is 14.93 mW against the 15.0 mW goal (section 7).
- Reach is promised only where a tile keeps at least 100 ps of setup slack
  at SS. In R36 and R38, 30 of the 92 tiles of 18 um
  (7,484 of 26,154 endpoints), in the solver, need new base layers for a
  change.
- A chip that times the reset pins as ordinary clocked inputs, without the
  SDC's ``-ignore_clock_latency`` bound, finds release 1.4's reset arcs
  pessimistic by the block's insertion (section 8).
- The pessimism bound of the reset-pin comparison is the spread of the
  capture clock over all its registers (up to 57 ps for core_clk at SS),
  although each reset pin has one capture register.
- The spare census checks a spare flop's own chain links only; breaks in
  other flops' chains are left to the scan flush.
- The power figures rest on the fakeram views and are estimates.
