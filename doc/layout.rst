.. ============================================================================
.. layout.rst : Similaun-DPD floorplan, grid and clocks as built
.. ============================================================================

==========================================
Similaun-DPD layout
==========================================

1 Floorplan
===========

The block is a 224.856 um by 140.400 um die with its long side east-west.
The ten SRAMs stand along the north edge of the core, and the logic fills
the rows below and between them. The picture shows the routed block of run
R16 with its clock nets over the cells. The observation SRAMs are at the
northwest, the R banks at the north centre and the reference SRAMs at the
northeast.

.. image:: similaun_dpd_layout.png
   :width: 100%

The outline follows from the netlist. The core is sized so that the cells,
with every flop counted as its scan twin, the taps and the macros fill 54%
of it, and the die has a margin of 1.08 um and an aspect of 1.6. The table
gives the outline as built.

============================== ===================================
Item                           Value
============================== ===================================
Die                            224.856 x 140.400 um, 31,570 um²
Core                           222.696 x 138.240 um, 30,785 um²
Rows                           512 of 0.270 um
Utilization at the floorplan   54.0% (cells, taps and macros)
Standard cells after routing   57,769, of which 12,632 scan flops
                               and 108 clock gates
Taps, fill                     4,512 taps, fill in every row
SLVT share of standard cells   12.6% (limit 35%)
============================== ===================================

Every macro is flush with the north edge of the core and turned so that
its clock pin faces south. Each signal pin edge faces a channel that it
shares with a mirrored neighbour. The table lists the macros from west to
east.

============================= ================== =========== ==========
Instance                      Macro              x (um)      Turned
============================= ================== =========== ==========
u_capture/u_obs_a_mem         fakeram_256x128    1.080       R180
u_capture/u_obs_b_mem         fakeram_256x128    33.800      MX
u_solver/u_bank0              fakeregfile_128x64 72.348      R180
u_solver/u_bank1              fakeregfile_128x64 90.708      MX
u_solver/u_bank2              fakeregfile_128x64 99.068      R180
u_solver/u_bank3              fakeregfile_128x64 117.428     MX
u_solver/u_bank4              fakeregfile_128x64 125.788     R180
u_solver/u_bank5              fakeregfile_128x64 144.148     MX
u_capture/u_ref_a_mem         fakeram_256x128    174.336     R180
u_capture/u_ref_b_mem         fakeram_256x128    207.056     MX
============================= ================== =========== ==========

The lane pins are on the west edge, each lane clock in the middle of its
pins. The reference and coefficient ports are on the east edge, with
``core_clk`` and ``core_rst_n`` at its south end. The ring ports,
``scan_en`` and each chain's scan pair are on the south edge.

2 Power grid
============

The grid is fed at the block's supply pins, which are its M8 straps. The
table gives the straps of each rail.

======= ========== ========== ================================
Layer   Width (um) Pitch (um) Use
======= ========== ========== ================================
M1, M2  0.018      0.54       rails along the rows
M5      0.120      5.4        core straps
M5      0.120      2.4        over the SRAMs, to their M4 pins
M6      0.288      5.4        core straps
M7      0.544      10.8       core straps
M8      1.600      8.0        straps and supply pins
======= ========== ========== ================================

Signals stop at M7, so M8 carries supply alone. The vias from M6 to M7
stand at a pitch of 78 nm, which keeps them 46 nm apart against the deck's
45 nm.

The drop is judged as the chip will feed the block. The chip's M9 straps
are taken to cross the block every 40 um per rail, VDD from x = 10 um and
VSS 20 um later, and each crossing with an M8 pin of its rail is a feed
point: 102 for VDD and 85 for VSS. The M7 and M8 pitches are half those of
a plain grid, because the register files in the middle of the die dropped
3.8% with the plain one.

3 Clocks
========

3.1 core_clk
------------

``core_clk`` enters at the southeast corner. A buffer at the pin drives a
trunk leg of 166 um on M6 and M7, at twice the spacing, to one LVT BUFx12f
at the centre of the 11,897 registers (112.2, 55.5 um). The tree builder
balances everything below that root, the branches behind the 108 clock
gates included, with LVT buffers and a bound of 30 ps on skew. Each
register sits behind at most one clock gate.

The limits of the specification are 350 ps of insertion and 80 ps of skew
over every register and SRAM pin. The insertion is split into stage
budgets, and the table compares them with the extracted arrivals of R16 at
SS.

=========================================== =========== ==============
Stage                                       Budget (ps) R16 at SS (ps)
=========================================== =========== ==============
Port and trunk to the root                  80          105.1
Tree, clock gates and leaves, to the mean   200         168.3
Latest register over the mean, and OCV      50          7.4 + 14.0
Reserve                                     20          55.2
Insertion, latest register                  350         294.8
=========================================== =========== ==============

The arrivals are midway between early and late, and the 5% late derate
adds 14.0 ps at the latest register. They count from the port, so the
port's own driver on its pin wire (about 19 ps) is included. The trunk is
25 ps over its budget, which the tree and the reserve absorb at every
corner (the latest register is 280.8, 208.7 and 169.5 ps at SS, TT and FF
against 350). A second trunk buffer halfway was 9 ps slower than
one leg, so the trunk stays in one leg and the tree makes up the time. The
skew budget is 40 ps within a leaf group and 30 ps across groups. The
widest gated group spreads 11.6 ps and all registers 16.0 ps.

3.2 SRAM clocks
---------------

The SRAM clock pins are taken off ``core_clk`` before the tree and hung on
branches of their own from the root afterwards: one for the observation
SRAMs, one for the six R banks and one for the reference SRAMs. Each
branch has the number of stages, and its last buffers the size, that clock
its SRAMs 60 ps ahead of the mean register arrival at SS on placement
estimates.

The advance is set by two facts. Every SRAM input needs 50 ps of hold,
while the inputs had 514 ps (256x128) and 687 ps (128x64) of setup slack,
so an early SRAM clock costs nothing and takes the hold buffers off the
SRAM inputs. The 80 ps between any register and SRAM pin bounds it: with
the registers spreading 16 ps at SS, an advance of 60 ps leaves the whole
set about 65 ps apart.

3.3 Lane and ring clocks
------------------------

``orxa_clk`` and ``orxb_clk`` get small trees beside their west pins, and
the lane pin registers stand next to the pins, reached through buffers
only. Every pin register of a lane gets the same hold buffers, so the
spread of data less clock arrival over them stays small. ``ring_clk`` gets
its own tree from its south pin.

3.4 Measured
------------

The table gives the figures of ``make clock-report`` on the extracted
layout of R16, with the specification's limits, which the report holds
the layout to at every corner. Arrivals are midway between early and late,
with the port's driver included, in ps.

===================================== ======= ======= ======= =======
Figure                                SS      TT      FF      Limit
===================================== ======= ======= ======= =======
core_clk insertion, mean              273.4   202.0   162.6
core_clk insertion, latest register   280.8   208.7   169.5   350
core_clk skew, registers              16.0    11.8    12.8
core_clk skew, registers and SRAMs    65.4    49.0    40.7    80
SRAM pins ahead of the mean           47-58   34-42   27-34
ref and coef registers off the mean   2.8     2.6     4.1
orxa_clk insertion, lane A registers   83.3    59.1    46.5    150
orxb_clk insertion, lane B registers   85.6    60.6    47.7    150
Lane A spread, data less clock        2.8     2.1     1.6     60
Lane B spread, data less clock        2.2     1.4     1.2     60
ring_clk insertion                    75.8    53.2    41.1
===================================== ======= ======= ======= =======

4 Scan and hold
===============

At stitching each chain ends on an ungated flop that its domain's reset
clears, found by a logic query of the placed netlist with the resets held
at 0, so that ``scan_out`` is known after reset in the functional mode too.
After the tree each chain is restitched leaf net by leaf net, keeping its
flops and its last flop, so that most shift paths start and end on one
leaf. Hold is repaired at the slow and fast corners with a margin of
15 ps, against the layout's constraints, in which ``scan_en`` is free and
each input takes the earlier of its functional and shift budgets. The
margin was chosen from sign-off, which found 13.8 ps of hold slack at FF
where the repair had aimed at 15. The final netlist of R16 holds 937 hold
buffers, in front of 453 shift inputs and 167 data inputs, most of the
latter on the lane pin registers and the reference port registers.

5 Routing
=========

Signals route on M2 to M7. Clock nets that drive no register route on M5
to M7, and the clock wire is estimated on M5 and M6 in the tree step. The
M6 and M7 width tables (32, 160, 288 nm and up) admit no wire of twice the
least width under a via, so the trunk's rule doubles the spacing alone.

The register file's own M4 obstruction stops 100 nm inside its sides,
where its pins and supply stripe ends lie. For routing it is drawn over
the whole macro, as the 256x128 SRAM's is, so that every pin is reached
from outside on M4. The routed layout is checked against the kit's view of
the macro.

6 Results
=========

Run R16 rebuilt the layout from nothing and passed the whole sign-off in
both modes at SS, TT and FF. The table gives its main figures.

===================================== ==============================
Figure                                Value
===================================== ==============================
Setup slack, func at SS               +25.0 ps
Hold slack, func and shift at FF      +13.1 ps
Global route overflow                 0
Router and deck violations            0, 0
Wire length                           357.5 mm
Power at the workload                 83.9 mW
Static drop, VDD and VSS              1.59%, 1.94% (limit 3%)
Row pair period at ENGINES = 2        602 cycles (goal 640)
===================================== ==============================

7 Release 1.1 change
====================

Release 1.1 is the layout above with a logic change applied to its final
database, so that no cell of it moved. The change adds 63 cells (four
synchronizer flops beside the register bank, at about x = 45 um, y = 17 um,
and 59 gates), removes 31 gates of the old cones, and routes 178 nets anew.
The four flops join chain 11 and hang on the ``ring_clk`` leaf nearest
them. The new loads of the lane reset pins are joined behind each pin's
input buffer, so that the pins' load is unchanged, and their nets run 68
and 50 um from the west edge to the register bank. The table gives the
figures of the release 1.1 layout in runs R19 and R20 that differ from R16's.

===================================== ==============================
Figure                                Value
===================================== ==============================
Standard cells placed                 57,801 (57,769 in R16)
Hold slack, func and shift at FF      +11.4 ps
Wire length                           357.9 mm
Chain 11                              107 flops
===================================== ==============================

The worst hold path at FF is now ``scan_in[11]`` to the first flop of
chain 11, ``u_ring/second_data_q[1]``, which stands among the new cells
(13.5 ps in R16, where the worst was 13.1 ps on an SRAM address input). ``runs/release_1_1.rst`` has the details.

8 Release 1.2 speed grade
=========================

The 1.1 GHz grade is a layout of its own of the release 1.1 RTL, closed at
909 ps in the die and core of release 1.1, which its settings give as fixed
values. The macros, pins, taps and power grid come from the same scripts on
that outline and stand where they stand in release 1.1, and sign-off holds
outline and pins to release 1.1's final layout. The clock trunk, tree and
SRAM clock branches are built as in the base. The picture shows the routed
grade of run R22.

.. image:: similaun_dpd_1100_layout.png
   :width: 100%

Synthesis at 909 ps gives 51,573 cells, 18.0% of them SLVT. The flow's
timing repair after the tree and after global routing swaps thresholds on
the violating paths, mostly in the engines' dot products and the parameter
unit, and recovers power on the rest. The table gives the figures of R22
that differ from release 1.1's.

===================================== ==============================
Figure                                Value
===================================== ==============================
Standard cells after routing          57,738
Utilization after placement           54.93% (at most 58%)
SLVT share of standard cells          25.2% (limit 35%)
Hold buffers                          826
Setup slack, func at SS               +21.1 ps at 909 ps
Hold slack, func and shift at FF      +13.0 ps
core_clk insertion and skew at SS     275.2 and 71.4 ps
Lane clock insertion at SS, A and B   85.0 and 86.9 ps
Wire length                           356.3 mm
Power at the workload                 92.2 mW, leakage 1.44 mW
Static drop, VDD and VSS              1.75%, 2.13% (limit 3%)
===================================== ==============================

``runs/grade_1100.rst`` has the starting point, the closure run and the
worst paths.

9 Release 1.3 SRAM clock gating
===============================

Release 1.3 is a layout of its own of the release 1.1 RTL with a clock gate
at each SRAM clock pin (specification, section 8.1), closed at 1,000 ps in
the die and core of release 1.1, which its settings (``flow/config_lp.mk``)
give as fixed values. Macros, pins, taps and the power grid come from the
base's scripts and stand where they stand in release 1.1. The picture shows
the routed layout of run R28.

.. image:: similaun_dpd_lp_layout.png
   :width: 100%

The 16 gates are fixed before global placement, each on the free site
nearest to its SRAM clock pin, 2.6 to 2.9 um from it below the macro's
halo, and sized to ICGx8DC (LVT). An ICGx1 takes 187 ps at SS to drive an
SRAM clock pin, which put the SRAM pins up to 90 ps after the mean register
(run R27). Each gate's clock pin is hung on its group's SRAM branch after
the tree, as an SRAM clock pin is in the base, and the branch is aimed at
the SRAM pin behind the gate, 60 ps ahead of the mean register arrival at
SS. The gate's enable is checked at the gate, whose clock arrives about
30 ps ahead of the SRAM pin and 90 ps ahead of the enable register, so the
enable keeps most of a cycle of setup slack and its hold check gains the
advance. The table gives the figures of R28 that differ from release 1.1's.

===================================== ==============================
Figure                                Value
===================================== ==============================
Synthesized cells                     52,328
Standard cells after routing          58,022
Utilization at the floorplan          54.20% (54% within 0.5 point)
Utilization after placement           54.98% (at most 58%)
SLVT share of standard cells          13.9% (limit 35%)
Hold buffers after the tree           1,092
Setup slack, func at SS               +23.1 ps
Hold slack, func and shift at FF      +12.7 ps
core_clk insertion and skew at SS     278.0 and 63.0 ps
Lane clock insertion at SS, A and B   83.9 and 85.1 ps
Lane data-minus-clock spread at SS    13.6 and 13.8 ps
Wire length                           362.7 mm
Power at the workload                 43.97 mW, leakage 1.38 mW
Static drop, VDD and VSS              0.49%, 0.60% (limit 3%)
===================================== ==============================

``runs/release_1_3.rst`` has the two closure runs, the clocks, the worst
paths and the power record.


10 Release 1.4 spare cells
==========================

Release 1.4 is release 1.3's netlist laid out anew with 96 spare modules
(specification, section 8.2), at 1,000 ps in the die and core of release
1.1 (``flow/config_spare.mk``). Macros, pins, taps, the power grid, the SRAM
clock gates and the SRAM clock branches come from release 1.3's scripts.
The picture shows the routed layout of run R34, with the spare cells in
red.

.. image:: similaun_dpd_spare_layout.png
   :width: 100%

The modules are fixed before global placement, so the placer works around
them. The lattice covers the standard-cell area below and between the
north macros at 18 by 17 um. Each of the seven strips between neighbouring
north macros has a column on its centre line, four modules 9 um apart from
the core's top and then one every 14 um to the strip's foot. A lattice
module is two rows of about 3.9 um. A strip module stands upright, five
rows of about 2.05 um, because the R bank channels are 5.94 um wide and
both banks' pins face them: wide modules there put two gcell edges on M6
over capacity at the top of a channel (run R31). After global placement
the two modules nearest the register ring's flops take ring_clk on their
flops, and the two nearest each lane's flops take that lane's clock,
before the chains are stitched.

Every lane bit gets the same chain before timing repair, its input buffer
and two delay buffers of BUFx2 RVT, all ``dont_touch``. Left to repair,
the bits of a lane ended on different cells, a few ps apart at FF and 10 to
12 ps apart at SS, which is release 1.3's lane spread of 13.6 and 13.8 ps
and lane B's 11.2 ps in run R33. The table gives release 1.4's figures
that differ from release 1.3's, from the release run R38, which rebuilt
R34's layout byte for byte.

===================================== ==============================
Figure                                Value
===================================== ==============================
Spare modules, cells                  96, 2,220 (1,728 gates, 192
                                      flops, 300 tie cells)
Standard cells after routing          60,770
Utilization at the floorplan          54.20% (54% within 0.5 point)
Utilization after placement           55.74% (at most 58%)
SLVT share of standard cells          11.1% (limit 35%)
Setup slack, func at SS               +28.7 ps
Hold slack, func and shift at FF      +12.3 ps
core_clk insertion and skew at SS     279.3 and 66.3 ps
Lane clock insertion at SS, A and B   85.4 and 86.3 ps
Lane data-minus-clock spread at SS    2.1 and 1.3 ps
Wire length                           371.0 mm
Power at the workload                 44.45 mW, leakage 1.37 mW
Static drop, VDD and VSS              0.53%, 0.71% (limit 3%)
===================================== ==============================

``runs/release_1_4.rst`` has the layout runs, the spare census, the clocks,
the reset-pin models and the power record.

11 Release 1.5 metal-only change
================================

Release 1.5 is release 1.4's final layout with the REFUSAL register and ID
0x5D03 made from its spare cells and new wires (``metal/``). Every cell,
fill included, stays where release 1.4 put it, and so do the die, the core,
the pins and every wire but those of the 79 touched nets. The run flags'
mend moves one gate input more (``u_status/_35_`` A to the ring reset's
inverted core copy). The picture shows the routed layout of the release run
R56, with the unused spare cells in
red and the 43 used ones in yellow, most of them in the modules beside the
register ring at the south-west.

.. image:: similaun_dpd_metal_layout.png
   :width: 100%

The touched nets are the 40 new nets, the tie nets of the used spares'
rows, the nets that gain a load and the old data inputs that the read data
bits and the refusal OR leave. They are routed on M2 to M5 in a session in
which every other net is held as special wiring, so that the router can
neither move a neighbour nor a clock trunk, and their wiring is spliced
into release 1.4's DEF. The table gives release 1.5's figures that differ
from release 1.4's, from the release run R56.

===================================== ==============================
Figure                                Value
===================================== ==============================
Spare cells used                      40 gates, 3 ring_clk flops
Nets routed anew                      79 (40 new, 39 rewired)
Untouched nets, clock nets            64,716 and 943, wiring equal to
                                      release 1.4's
Masks made again                      V1, M2, V2, M3, V3, M4, V4, M5
Wire length                           372.1 mm
Power at the workload                 44.45 mW, logic 14.93 mW
===================================== ==============================

``runs/release_1_5.rst`` has the runs, the spares used, the mask list and
the wiring comparison.

12 Release 1.6 compact outline
==============================

Release 1.6 lays out release 1.5's netlist anew, with release 1.4's spare
modules and lane buffer chains, in a die of 200.448 x 125.280 um
(``flow/config_compact.mk``), 79.5% of release 1.5's. The die follows from
the area goal at 1.6:1 (specification, section 10.5). Macros, pins, taps,
the power grid, the clock trunk, the SRAM clock gates and the spare lattice
come from release 1.4's scripts, which find everything by query, so the
arrangement of section 2 is kept: the macro groups flush north, the
observation SRAMs north-west, the R banks over the solver and the reference
SRAMs north-east, with 16 um and 10 um channels. The two gaps between the
macro groups fall from 21.8 to 9.6 um, the band below the macros from
54.2 to 39.1 um, and the east pin run from 49.2 to 34.1 um. The picture
shows the routed layout of the release run R56, with the spare modules
ringed. It is the layout of the netlist with the run flags' mend, which
the scripts and settings below laid out first in run R53.

.. image:: similaun_dpd_compact_layout.png
   :width: 100%

The core holds 68.15% at the floorplan (cells with scan twins, taps and
macros) and 70.23% after placement. Net of the macro halos its rows cover
15,236.9 um2, filled to 64.6% after placement and 66.3% after the clock
tree and repair (cells and taps), against about 46% in release 1.5. The solver's cells spill
from under the banks into the centre of the south band, beside the basis
generator and the multipliers of the parameter unit, as planned.

The layout was judged at global route in runs R44 to R52, on the netlist
before the mend, and each fix below answers what one of them showed.

- At a target density of 0.72 the placer packed the R banks' read
  multiplexers into the top of the third bank channel, and one M6 edge
  over the bank beside it was a track short. At 0.70 it cleared, while
  0.68 and 0.66 pushed more cells into the bank channels and overflowed M6
  there (two and seven edges).
- Taking the lanes' spare modules in release 1.4's order left lane B a
  second module 42 um from its flops, because lane A and the ring had
  taken the four nearest in the southwest corner. Lane B now chooses
  first, and the farthest of the six is 19 um from its domain's flops.
- The multipliers' full adders and AND-OR gates reached 78% of a 10 by
  8 um window in the south band, and M2 was a track short there. A free
  site either side of each FAx1, AO222x2 and OA222x2 cleared it, for about
  5% more global-route wire. Padding the full adders alone left ten edges.
- At release 1.4's 18 um lattice pitch the narrower core left 9.1 um
  beyond the outer columns, and the spare census found the south corners'
  fourth module 44 um away. At 17.4 um a twelfth column fits, 90 modules in
  all, and the worst reach is 38 um.
- The south pins' places scale with the core's width, but the ring group
  keeps its fixed pitch, so in the narrower core ``scan_in[2]`` fell among
  other ring pins and ``scan_in[0]`` before ``scan_out[10]``, out of release
  1.5's order. Their places are now worked out on release 1.1's core width
  and scaled to this core (``PIN_SOUTH_REFERENCE_WIDTH``).
- With that placement the tree builder drove its leaves with 238 BUFx4 in
  place of BUFx8, and the logic power came to 15.03 mW, over its 15.0 mW
  limit, with the clock at 3.34 mW against 3.20 mW before. Without BUFx4
  on the list the clock draws 3.12 mW and the logic 14.79 mW.

With these changes global routing of R52 ended with six M6 edges each a
track over its adjusted capacity (7 tracks of demand on edges of 6), all
on the R bank strip at the top of the core: at the west side of the fourth
bank beside the second bank channel, and at the east side of the fifth
bank beside the third. The mended netlist (R53, R56) ends with eight
edges a track over, seven on M6 and one on M4, all at x = 118 to 122 um and
y = 117 to 125 um, at the east side of the fifth bank beside the third
channel and up to the core's top edge. There the solver's read-data nets cross a bank into a
channel, and only M6 runs east-west over the banks. The count moved
between none and seven from run to run, and the clock tree's buffers
alone moved it from one to six. The router reports free tracks there, and
detailed routing is clean. Soft blockages at 50% over the bank channels
and lower densities made it worse. The macro groups and pin runs were not
moved, since no timing path and no other overflow pointed at them. The
overflow target of 0 is therefore missed (``doc/releases.rst``).

The table gives release 1.6's figures from the release run R56.

===================================== ==============================
Figure                                Value
===================================== ==============================
Die                                   200.448 x 125.280 um,
                                      25,112.1 um2 (at most 25,255)
Utilization, floorplan and placed     68.15% and 70.23%
Standard-cell density, net of halos   64.6% placed, 66.3% routed
Spare modules                         90 (84 on core_clk, 2 on each
                                      of ring_clk, orxa_clk and
                                      orxb_clk), all unused
Standard cells after routing          60,474
SLVT share of standard cells          12.6% (limit 35%)
Global-route overflow                 8 edges, 1 track each
                                      (target 0)
Setup slack, func at SS               +35.7 ps
Hold slack, func and shift at FF      +13.6 ps
core_clk insertion and skew at SS     271.2 and 65.4 ps
Lane clock insertion at SS, A and B   84.2 and 82.8 ps
Lane data-minus-clock spread at SS    1.0 and 1.6 ps
Wire length                           367.8 mm
Power at the workload                 44.44 mW, logic 14.92 mW
Static drop, VDD and VSS              0.78%, 0.86% (limit 3%)
===================================== ==============================

``runs/release_1_6.rst`` has the runs before the mend, the density and
congestion maps, the clock and lane figures, the worst paths and the
comparison with release 1.5, and ``runs/run_flags.rst`` the runs of the
mended layout.
