.. ============================================================================
.. releases.rst : Similaun-DPD releases, results and known limits
.. ============================================================================

=====================
Similaun-DPD releases
=====================

1 Releases
==========

Similaun-DPD is released as the hardened ASAP7 block ``similaun_dpd`` in
several layouts of one function. Each release is either a layout of its own
or a change of an earlier one, and each has its own sign-off configuration
and make target. The table lists them.

=========== ======= ====== ========================================== ===================================== ================
Release     Clock   ID     Layout                                     Sign-off configuration                Built by
=========== ======= ====== ========================================== ===================================== ================
1.0, base   1.0 GHz 0x5D01 the released RTL synthesized and laid out  ``signoff/similaun_dpd.toml``         ``make final``
1.1         1.0 GHz 0x5D02 a logic change on the base's layout        ``signoff/similaun_dpd_eco.toml``     ``make eco``
1.2, grade  1.1 GHz 0x5D02 release 1.1's RTL, mended, laid out anew   ``signoff/similaun_dpd_1100.toml``    ``make grade``
                           at 909 ps
1.3         1.0 GHz 0x5D02 release 1.1's RTL with SRAM clock gates,   ``signoff/similaun_dpd_lp.toml``      ``make lp``
                           laid out anew
1.4         1.0 GHz 0x5D02 release 1.3's netlist laid out anew with   ``signoff/similaun_dpd_spare.toml``   ``make spare``
                           spare modules
1.5         1.0 GHz 0x5D03 release 1.4's final layout changed by      ``signoff/similaun_dpd_metal.toml``   ``make metal``
                           metal alone
1.6         1.0 GHz 0x5D03 release 1.5's netlist laid out anew in a   ``signoff/similaun_dpd_compact.toml`` ``make compact``
                           smaller outline
=========== ======= ====== ========================================== ===================================== ================

Releases 1.0 to 1.5 share one outline of 224.856 x 140.400 um and one set
of pins, so the chip can take any of their abstracts without a floorplan
change. The designs of record are release 1.5 for a chip that keeps that
outline at 1.0 GHz, release 1.6 for a chip floorplanned for the smaller
outline, and the grade for a chip at 1.1 GHz. The grade has no SRAM clock
gates or spares.

The three designs of record carry the run flags' mend: the six run flags
are held through a core reset, so that a run that a core reset meets at
its end reads DONE with its own flags or ABORTED (specification, section
2.2). Release 1.5 takes it as a further metal-only change, and the grade
and release 1.6 are laid out anew from the mended RTL (``flags/``). Their
packages from the release run R56 on carry it, and the earlier layouts and
packages do not (section 10). The registers and
the ID of each release are given in ``doc/interface.rst``, and every layout
run in ``runs/runs.rst``.

2 Release 1.6
=============

Release 1.6 lays out release 1.5's function anew in an outline a fifth
smaller. Its netlist is the release 1.5 RTL with the run flags' mend
synthesized at 1,000 ps with release 1.3's operator choices (52,440
cells), which is also release 1.5's reference for equivalence. It carries release 1.4's spare modules and lane buffer chains,
with no spare used. Its settings (``flow/config_compact.mk``) are release
1.4's with an outline and placement settings of their own.

The die follows from the area goal at 1.6:1 with its long side east-west.
With the margin of 1.08 um, the core's height is a whole number of rows and
its top edge lies on an M4 track. The table gives the outline.

============================== ==========================================
Item                           Value
============================== ==========================================
Die                            200.448 x 125.280 um, 25,112.1 um²
Area goal                      at most 25,255 um², 80% of release 1.5's
                               31,569.8 um²
Core                           198.288 x 123.120 um
Rows                           456 of 0.270 um, 3,672 sites of 0.054 um
Utilization at the floorplan   68.15%, within 0.5 point
Utilization after placement    at most 72.15%
============================== ==========================================

The pins stand on the same edges and layers and in the same order as
release 1.5's, at new places, and VDD and VSS keep every shape on M8. The
sign-off's feed points are where the chip's M9 straps, every 40 um per
rail, cross the new M8 pins, and its configuration has no frozen table,
since the outline is new. Beside the timing, drop and routing limits of
the earlier releases, its goals are the die area, a workload power of at
most 50.0 mW at TT, a logic power of at most 15.0 mW and a row pair period
of at most 640 cycles.

The own checks of release 1.6 are release 1.4's on its layout, with its own
utilization bounds and a failing twin of them, and the spare census with
every spare unused. The release run holds its abstract to release 1.5's by
edge, layer and order (``make pin-order``) and the chain table of
``doc/integration.rst`` to its scan flush check (``make chain-notes``),
each with its twin. Its hand-off package is written like release 1.5's, the
same byte for byte from the same commit. The README gives its targets and
measured results.

3 Release 1.5
=============

Release 1.5 adds the REFUSAL register at 0x06, which records why a frame
was refused (BUSY, RESET or REQUEST), and changes the ID to 0x5D03. It is
release 1.4's final layout with 40 spare gates and three ring_clk spare
flops wired in, and no cell added, removed, moved or resized. The spare
patch finds the logic nets that it needs by their exact function and the
spares by type, domain and distance. Only the 77 touched nets are routed,
on M2 to M5, in a session that holds every other net as special wiring,
and their wiring is spliced into release 1.4's DEF. The other 64,718 nets,
the 943 clock nets among them, are equal to release 1.4's in connections
and wiring. Eight masks are made again (V1, M2, V2, M3, V3, M4, V4 and M5).
No device layer or cell changes, and the M1 mask stays. Every worst slack
equals release 1.4's (``runs/release_1_5.rst``).

The run flags' mend moves one more gate input: the AND2 that enables the
six flags takes the ring reset's core copy in place of the core reset, and
its two nets are routed with the others, 79 in all. Every worst slack and
the workload power stay as in R43 (``runs/run_flags.rst``).

The release run R43 (``make release`` on commit c8a5760, in a fresh clone
with an emptied build, on a 47 GB machine without swap, 19:04 to 22:24 UTC)
rebuilt the six layouts of the time (the base, release 1.1, the grade,
release 1.3, release 1.4 and release 1.5, release 1.4's final layout
changed by connections and wires alone), signed them off two at a time and
wrote five hand-off packages. Its verdicts were:

::

    SIGNOFF PASS similaun_dpd_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.5, release 1.4, release 1.3, release 1.1 and the grade were
signed off with the release bars, the base without them. Each passed in
both modes (func and shift) at SS, TT and FF, with every goal met and no
open item. Every own check passed, each with its failing twin: release
1.5's seventeen (the spare census in release 1.5's mode, the mask list and
the wiring comparison among them), release 1.4's thirteen, release 1.3's
twelve and eight each of the others. Every hand-off read check and model
comparison passed, release 1.5's reset pins within 0.4 ps of flat timing,
except the grade's model comparison, whose ``ring_in_valid`` miss is listed
in ``tb/pending`` as since R22. The abstract comparisons of the grade and
of releases 1.3, 1.4 and 1.5 with release 1.1 passed. The final DEFs of the
five earlier layouts are byte-equal to R38's, release 1.4's start DEF among
them. The peak memory of the sign-offs, each with its tool runs, was 15.5 to
18.4 GB (release 1.5 18.1 GB, release 1.4 and release 1.1 18.4 GB), and the
machine never ran short.

Sign-off's lock check had no locked copy to compare with in the run's clone
and was not applicable there. The same check run in the project checkout
passed. Flat timing across a hierarchy (``levels``) does not apply, because
the block is one level. The runs R39 to R42 that led to R43, two of them
release runs stopped before their sign-offs, are recorded in
``runs/release_1_5.rst``. The final DEF, GDS and netlist of releases 1.1,
1.3 and 1.4 that R43 signed off are listed with their SHA-256 in
``runs/release_files.tsv``, and later release runs hold the rebuilt files
to them.

4 Release 1.4
=============

Release 1.4 carries 96 spare modules, 2,220 cells in all: 18 gates tied low
with open outputs, two scan flops on their domain's tree and chain, and
their tie cells in each (specification, section 8.2). They are fixed by
query before global placement on an 18 by 17 um lattice over the
standard-cell area and on the centre line of each strip between the north
macros, so that every point of the standard-cell area has four modules
within 40 um, measured around the macros (worst 39 um). Four spare flops
each of ring_clk, orxa_clk and orxb_clk sit within 40 um of their domain's
logic. The spare census (``make spare-census``) checks all of this on the
final layout and prints reach against slack: 62 of the 92 tiles of 18 um
keep at least 100 ps of setup slack at SS and are promised, and the other
30, in the solver, need new base layers for a change.

Release 1.4's timing views give the reset pins setup arcs that include the
capture clock's insertion, and its model comparison holds them within
0.5 ps of flat timing, where release 1.3's views read them 30 to 240 ps
optimistic. The lane spread of release 1.3 came from hold repair sizing
each lane bit's input buffer on its own. Every lane bit of release 1.4 gets
the same buffer chain before repair, and the spread falls to 2.1 and 1.3 ps
(``runs/release_1_4.rst``).

5 Release 1.3
=============

Release 1.3 cuts the workload power at TT from 83.89 to 43.97 mW. The
fakeram views charged a fixed energy for every edge of an SRAM clock pin,
and every pin ran on core_clk in every cycle while the SRAMs are accessed in
0.6 to 11.5% of them. Each pin now has a clock gate enabled by its access
enable. The gates are fixed beside their pins at placement and sized to
ICGx8DC, because an ICGx1 put the SRAM pins up to 90 ps late (run R27). The
second layout run (R28) closed. The saving is what the fakeram views charge
for an idle clock edge, and a characterized SRAM view that conditions its
clock energy on the enable would show less (``runs/release_1_3.rst``).

6 Release 1.2, the 1.1 GHz grade
================================

The grade started from the release 1.1 layout timed at 909 ps, which missed
by 63.3 ps on 353 endpoints in the engines' dot products and the parameter
unit. Synthesis at 909 ps and the flow's timing repair, which swapped
thresholds on the violating paths, closed it at the first layout run (R22).
The swaps raise the SLVT share from 12.6% to 25.2% and leakage at TT from
1.38 to 1.44 mW (``runs/grade_1100.rst``).

The grade with the run flags' mend is the same flow on the mended RTL
(52,684 cells at synthesis), in release 1.1's outline and pins as before.
It closed at its first layout (R53) with 17.8 ps of setup slack at SS and
13.4 ps of hold at FF, against 21.1 and 13.0 ps in R43, and the release
sign-off R57 passed on the layout of the release run R56
(``runs/run_flags.rst``).

7 Release 1.1 and the base
==========================

Release 1.1 reports each lane's reset pin in STATUS (bits 10 and 11,
sampled on ring_clk), refuses START while either is set, and reads ID
0x5D02. It is the base's final layout with the logic change applied by the
layout change script: 63 cells added, no base cell moved and 178 nets
routed anew (``runs/release_1_1.rst``). The base is the release 1.0 layout,
which ``make final`` rebuilds from the released RTL.

8 Results of releases 1.1 to 1.5
================================

The table compares every target of the specification with the measured
results of releases 1.1 to 1.5. Releases 1.1, 1.3 and 1.4 are from the
release run R43, whose layouts of them are byte-equal to R38's and to
those rebuilt in R56. Release 1.5 and the grade are the mended layouts of
R56 (the grade's sign-off repeated in R57). Where the grade's limit
differs, it is given second.

============================================ ================= ================= ================= ================= ================= =================
Target (specification)                       Limit             Release 1.5,      Release 1.4,      Release 1.3,      Release 1.1,      Release 1.2,
                                                               1.0 GHz           1.0 GHz           1.0 GHz           1.0 GHz           1.1 GHz
============================================ ================= ================= ================= ================= ================= =================
core_clk period                              1,000 / 909 ps    1,000 ps          1,000 ps          1,000 ps          1,000 ps          909 ps
Row pair period, ENGINES = 2                 at most 640       602 cycles        602 cycles        602 cycles        602 cycles        602 cycles at
                                                                                                                                       908 ps
Outline (die area goal)                      31,569 to 31,570  31,569.8 um²      31,569.8 um²      31,569.8 um²      31,569.8 um²      31,569.8 um²
                                             um²
Setup slack, func, SS                        at least 0        +28.7 ps          +28.7 ps          +23.1 ps          +25.0 ps          +17.8 ps
Setup slack, shift, SS                       at least 0        +661.4 ps         +661.4 ps         +666.1 ps         +654.5 ps         +542.4 ps
Hold slack, func and shift, SS / FF          at least 0        +33.7 / +12.3 ps  +33.7 / +12.3 ps  +31.8 / +12.7 ps  +34.4 / +11.4 ps  +36.0 / +13.4 ps
core_clk insertion at SS (latest register)   at most 350 ps    279.3 ps          279.3 ps          278.0 ps          283.2 ps          281.2 ps
core_clk skew at SS (registers, SRAM pins)   at most 80 ps     66.3 ps           66.3 ps           63.0 ps           65.1 ps           69.4 ps
Lane clock insertion at SS, A / B            at most 150 ps    85.4 / 86.3 ps    85.4 / 86.3 ps    83.9 / 85.1 ps    82.7 / 85.2 ps    81.8 / 90.1 ps
Lane data-minus-clock spread at SS, A / B    at most 60 ps     2.1 / 1.3 ps      2.1 / 1.3 ps      13.6 / 13.8 ps    2.3 / 1.8 ps      2.2 / 1.6 ps
Static IR drop, VDD / VSS                    at most 3%        0.53% / 0.71%     0.53% / 0.71%     0.49% / 0.60%     1.59% / 1.94%     1.75% / 2.13%
SLVT share of standard cells                 at most 35%       11.1%             11.1%             13.9%             12.6%             20.1%
Utilization                                  54% at the        as release 1.4    54.20% at the     54.20% at the     54.07% at the     55.23% after
                                             floorplan, at                       floorplan,        floorplan,        floorplan         placement
                                             most 58% after                      55.74% after      54.98% after
                                             placement                           placement         placement
Outline and pins                             1.6:1, E-W;       equal to release  equal to release  equal to release  224.856 x         equal to release
                                             release 1.1's     1.1's             1.1's             1.1's             140.400 um        1.1's
Signal routing layers                        M1 to M7          M2 to M7          M2 to M7          M2 to M7          M2 to M7          M2 to M7
DRC and router violations                    none              0 and 0           0 and 0           0 and 0           0 and 0           0 and 0
Cells                                        about 50,000      60,770 placed     60,770 placed     58,022 placed     57,801 placed     58,725 placed
Spare modules within 40 um of every point    at least 4        4 (worst 39 um)   4 (worst 39 um)   --                --                --
                                             (release 1.4)
Spare flops within 40 um of their logic      at least 4 each   1, 4 and 4 left   4, 4 and 4        --                --                --
                                             (release 1.4)
Line and branch coverage                     at least 90%      99.1% / 99.2%     99.1% / 99.2%     99.1% / 99.2%     99.1% / 99.2%     99.1% / 99.2%
Mutants caught, all / control                26 of 30 / 14 of  29 of 30 / 19 of  29 of 30 / 20 of  29 of 30 / 20 of  29 of 30 / 20 of  29 of 30 / 20 of
                                             20                20                20                20                20                20
Workload power at TT                         at most 50.0 mW   44.45 mW          44.45 mW          44.0 mW           83.9 mW           92.3 mW
                                             (releases 1.3
                                             to 1.5)
Logic power                                  at most 15.0 mW   14.93 mW          14.93 mW          14.45 mW          14.52 mW          16.0 mW
                                             (releases 1.3,
                                             1.4)
Change: base cells moved                     0                 0                 --                --                0                 --
Change: cells added                          at most 75        0                 --                --                63                --
Change: nets routed anew                     at most 300       79                --                --                178               --
============================================ ================= ================= ================= ================= ================= =================

The clock figures are the lane report's, on sign-off's extraction. The
core_clk skew is taken over the registers, the spare flops and the SRAM
pins. The spare flops are those of ring_clk, orxa_clk and orxb_clk. Logic
power is the sum of clock, sequential and combinational power. The grade's
row pair period is measured by the bench at 908 ps, the nearest period that
its 1 ps precision can make. The three change rows give release 1.1's goals
(``runs/release_1_1.rst``, section 4). Release 1.5's own are no cell added,
removed, resized or moved and at most 79 nets routed anew, its touched
nets with the mend, and its new wires keep to M2 to M5. The two power goals are those of
releases 1.3 to 1.5. The base in R38 equals release 1.0 (R17) in its cell
count, die and worst slacks. Release 1.4's cell count includes its 2,220
spare cells.

Sign-off counts 69.4 mW of release 1.1's power in the SRAMs (the fakeram
views' own power plus the limits' figures per macro), 29.5 mW of release
1.3's and release 1.4's and 76.2 mW of the grade's, whose limits take the
figures times 1.1. Leakage is 1.38, 1.38, 1.37 and 1.44 mW for release 1.1,
release 1.3, release 1.4 and the grade (``runs/power_breakdown.rst``,
``runs/release_1_3.rst``, ``runs/release_1_4.rst``,
``runs/grade_1100.rst``).

The layout as built is described in ``doc/layout.rst``. The table names the
run record that gives the worst paths of each release.

=========================== ==========================
Release                     Worst paths
=========================== ==========================
Release 1.0                 ``runs/signoff_full_3.rst``
Release 1.1                 ``runs/release_1_1.rst``
Release 1.2, the grade      ``runs/grade_1100.rst``
Release 1.3                 ``runs/release_1_3.rst``
Release 1.4                 ``runs/release_1_4.rst``
Release 1.5                 ``runs/release_1_5.rst``
=========================== ==========================

9 Hand-off packages
===================

``make release`` builds a hand-off package for each release from its own
layout. Each holds the GDS, the abstract LEF, the final netlist, one SPEF
from sign-off's extraction, a Liberty timing model and a stand-alone SDC
for each of the modes func and shift at SS, TT and FF, the lane report and
a manifest with the size and SHA-256 of every file. The packages of
releases 1.4 to 1.6 also hold the reset-pin arc table of each view, and
release 1.5's the mask list and the table of spares used. The table gives
each package's folder.

=========================== ==================================
Release                     Package
=========================== ==================================
Release 1.1                 ``build/flow/handoff``
Release 1.2, the grade      ``build/flow/handoff_1100``
Release 1.3                 ``build/flow/handoff_lp``
Release 1.4                 ``build/flow/handoff_spare``
Release 1.5                 ``build/flow/handoff_metal``
Release 1.6                 ``build/flow/handoff_compact``
=========================== ==================================

The packages of releases 1.5 and 1.6 are the same byte for byte whenever
they are written from the same commit (fixed GDS and SPEF dates, no build
folder in the lane report), and the earlier ones keep the bytes they were
delivered with. From release 1.6 on, the release run writes the packages
of releases 1.6 and 1.5 and of the grade, and holds the layouts of
releases 1.1, 1.3 and 1.4 to R43's files. ``doc/integration.rst`` says how
the chip uses each package and which package goes with which design.

10 Known limits
===============

The run records list the known limits of the results plainly. Those that
hold across the releases are these:

- The SRAM views are typical-only abstracts (fakeram), so every figure
  that involves an SRAM's timing or power is an estimate.
- The IR drop assumes the chip's M9 straps cross the block every 40 um per
  rail.
- The DRC deck samples 69 of the 345 windows of the die.
- Sign-off's rtl check rests about 740 of its 39,500 compare points on
  random runs for each layout.
- OpenSTA needs an edited clock gate view to time the shift mode from the
  netlist (``doc/integration.rst``, section 1).
- The timing models of release 1.1, the grade and release 1.3 show the
  reset pins 30 to 240 ps more slack than the block has, and stay as
  delivered, so for them the chip must time the reset pins from the SDC
  and netlist.
- The grade's timing models of runs R22 to R43 read ``ring_in_valid``
  input setup 8.2 to 16.5 ps pessimistic against flat timing, beyond the
  tolerance of 1.5 ps, a miss listed in ``tb/pending``
  (``handoff-models-1100``). The mended grade's package of R57 holds every
  group within its tolerance.
- The testbench's listed misses and six equivalent mutants stand in
  ``tb/pending``.
- Releases 1.0 to 1.4, and the packages of release 1.5 and the grade
  written before the release run R56, clear the run flags at a core reset.
  A STATUS read after a core reset that meets the end of a run can then
  show DONE without the run's flags (in simulation up to 26 ns after
  ``coef_last`` and 29 ns after a lane reset that ends a capture). Their
  layouts are frozen, and their sign-off configurations keep the waiver
  that the flags are held, which the base's configuration now qualifies.
- The bench's sweeps of a core reset at the end of a run step the reset
  every 3.6 ns at one phase of the ring clock each, so the outcome is
  checked at 12 points, not at every phase.

The limits of the SRAM clock gates (release 1.3 on) are these:

- The shift burst test of the SRAM clock gates runs on the RTL only. On a
  netlist with scan chains, ``scan_en`` shifts every flop and the burst is
  no longer the same test.
- The shift burst test does not catch a tied-high SRAM enable through the
  coefficients, only through the SRAM clock monitor's check that no access
  happens in shift (``runs/release_1_3.rst``, section 8).
- The capture SRAMs' enable and address registers are clocked one gate
  ahead of their SRAM's gated clock, so that no simulation race arises
  there is shown by the monitor, not by the clock structure
  (specification, section 8.1).

The limits of the spares (release 1.4 on) are these:

- Release 1.4 has 96 spare modules where the plan expected 75 to 80,
  because a strip between macros is a dead end and needs four modules
  close to its far end.
- Its logic power is 14.93 mW against the 15.0 mW goal, 0.48 mW above
  release 1.3's, most of it the clock and internal power of the 192 spare
  flops.

The limits of release 1.5 are these:

- The bench cannot aim START at the one ring cycle in which the core has
  just entered reset while BUSY is still 1, and predicts REFUSAL in the
  ring run and after the ring resets alone, as two rows of its patched
  copy's ``tb/pending`` say.
- Sign-off's mutant draw put no mutant in the REFUSAL logic.
- Its reference for equivalence is the patched RTL built with release
  1.3's operator choices, because the multipliers of a fresh build left
  117 registers undecided.
- In R43 the reset-pin model comparison of releases 1.4 and 1.5 bounded
  pessimism by each pin's capture register's own clock arrival, which
  allows up to about 246 ps on ``core_rst_n`` at SS, while every pin read
  within 0.4 ps of flat timing (``runs/release_1_5.rst``). The comparison
  has since been tightened to hold each reset pin within its group's
  tolerance on both sides, with a pessimistic twin.

The limits of release 1.6 are these:

- Global routing ends with eight edges each a track over its adjusted
  capacity (seven on M6, one on M4) at the east side of the fifth R bank,
  against the target of 0. The router reports free tracks there and
  detailed routing is clean. Lower placement densities and soft blockages
  over the bank channels made it worse (``runs/release_1_6.rst``, section
  3).
- Its logic power (14.92 mW) sits 0.08 mW under the 15.0 mW goal, and
  layouts that differed only in placement, clock buffers or the mend's
  netlist read 14.79 to 15.03 mW, so a change to the layout must be held to
  the goal again.
- Its spare lattice pitch is 17.4 um against release 1.4's 18 um, and lane
  B chooses its spare modules before lane A and the ring, so that every
  point keeps four modules within 40 um and each local domain four flops.
- The pin check holds edge, layer and order against release 1.5's
  abstract, not the pitch or size of the pins.
- The reset-pin twin on the pessimistic side adds 10 ps to one pin's arcs;
  a fault between the tolerance (1.5 to 2.3 ps) and 10 ps is caught only
  by the comparison's rule, which no twin exercises at that size.
- The release run signs off the base, releases 1.5 and 1.6 and the grade.
  Releases 1.1, 1.3 and 1.4 keep R43's sign-off, because their rebuilt
  final DEF, GDS and netlist, the sign-off version and every kit file equal
  R43's, and no setting line of their sign-off configurations and
  constraints has changed since (comments have). The GDS files are compared
  with their header dates read as zero.
- The abstracts of the grade and release 1.5 are no longer compared with
  release 1.1's in the release run, since release 1.1's package is not
  written again. Sign-off's frozen check holds the grade's outline and pins
  to release 1.1's layout and release 1.5's base layers, pins and outline
  to release 1.4's.
