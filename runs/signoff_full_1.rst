.. ============================================================================
.. signoff_full_1.rst : first whole sign-off run, R13
.. ============================================================================

====================================
Run R13: first whole sign-off run
====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` emptied the flow's build folder,
rebuilt the layout from the RTL at commit 1362f82 with the flow at commit
94a9bea, and ran every check of the sign-off command in both modes (func,
shift) at SS, TT and FF, on 4 cores. The rebuild to GDS took 1 min 56 s and
the sign-off 43 min 18 s, 45 min 18 s in all. The final DEF was the same, byte
for byte, as that of the layout judged in part in R12. The run wrote its
main figures to ``runs/signoff.csv``.

2 Verdict
=========

Every check passed or had nothing to judge, so ``signoff/pending`` holds no
row. The last lines of the report:

::

    PASS  drc          3 of 3 items passed, 2374 s
    PASS  gatesim      22 of 22 items passed, 2468 s
    PASS  mutants      2 of 2 items passed, 2598 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Timing
========

The table gives the worst slack of each mode and corner, in ps, on the
extracted layout. No endpoint misses, so the total negative slack is 0
throughout.

========= ========= ========= ========= =========
Mode      Corner    Setup     Hold
========= ========= ========= ========= =========
func      SS        +18.6     +34.0
func      TT        +296.8    +22.1
func      FF        +374.5    +12.5
shift     SS        +648.1    +34.0
shift     TT        +769.0    +22.1
shift     FF        +831.6    +12.5
========= ========= ========= ========= =========

Sign-off's clock figures agree with the project's clock report to within
2 ps: core_clk arrives at 283.0 ps on average at SS, the registers spread
17.3 ps, the port registers lie at most 4.4 ps from the mean, and the
largest clock slew at a register is 32.4 ps at TT (limit 60).

The project's clock report on the same layout gives insertion and skew
per clock against their budgets, in ps at SS, midway between early and
late and counted from the port. The other corners are in the layout
document.

============ ========== ========== ========== ==========================
Clock        Insertion, Insertion, Skew       Budget
             mean       latest
============ ========== ========== ========== ==========================
core_clk     281.5      290.3      18.3       350 insertion, 80 skew
core_clk and --         290.3      62.0       80 skew
SRAM pins
orxa_clk     85.9       86.6 (1)   1.6        150 insertion
orxb_clk     87.1       87.5 (1)   2.5        150 insertion
ring_clk     74.4       75.0       1.6        none
============ ========== ========== ========== ==========================

(1) At the lane pin registers, where the budget applies. Their data less
clock arrival spreads 2.6 ps (lane A) and 2.9 ps (lane B) against 60.

The project's lane report, read on sign-off's own parasitics, agrees
within 2 ps and passed every figure at every corner:

::

    core_clk insertion                   350.0     291.1     214.8     174.2
    core_clk skew                         80.0      60.3      41.6      33.2
    PASS every figure within its limit at every corner

The layout targets passed too: 13.5% SLVT cells, 54.07% utilization at
the floorplan, and a 1.602:1 die with its long side east-west.

4 Layout
========

The table gives the layout figures of the run.

=================================== ================================
Figure                              Value
=================================== ================================
Die, core                           31,570 um², 30,785 um²
Placed cells, cell area             58,114, 9,730 um²
Utilization (cells, taps, macros)   55.8%
Global route overflow               0
Router violations, deck violations  0, 0
Wire length                         358.7 mm, 606,978 vias
Hold buffers in the netlist         890
Power at the workload               83.9 mW, 69.4 mW of it in SRAMs
Static drop, VDD and VSS            1.59%, 1.94%
Row pair period at ENGINES = 2      602 cycles (goal 640)
=================================== ================================

5 Not checked
=============

The kit's drc deck ran on 69 of the die's 345 windows of 10 um, and left
out 55,645 markers in rules that stock blocks break too. The rtl check
rests 734 of its 39,408 compare points on random cycles, not on proof.

Equivalence and rtl compare with ``scan_en`` at 0, so sign-off compared
neither the scan chains nor the scan outputs. The project's flush bench
(``make check-scan``) shifted through all 12 chains of the final netlist,
in the restitched order, with no wrong bit. ``make equiv-6_final`` also
proved the final netlist equal to the RTL, with ``scan_en`` at 0.

Power and drop count the SRAMs at their Liberty power and the locked macro
figures, and the chip's M9 pitch behind the feed points is this block's
assumption. The lane data spread and lane clock insertion come from the
project's clock report (``make clock-report``, passed at all three
corners), since sign-off does not judge them.
