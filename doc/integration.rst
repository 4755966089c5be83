.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

===============================
Similaun-DPD integration notes
===============================

Similaun-DPD is delivered as one hardened macro, ``similaun_dpd``, which the
chip places four times, once per transmit chain. The delivery is release
1.1: the release 1.0 layout with the lane reset status bits and the START
refusal added by a layout change that moved no cell (``doc/interface.rst``
gives the registers, ID 0x5D02). The measured figures of these notes come
from the release run R20 (``make release``), which signed off the release
1.1 layout. Each figure that a later layout will change is marked with its
run.

The block comes in two speed grades of the one function. Release 1.1 is
the 1.0 GHz grade, and release 1.2 adds a 1.1 GHz grade, a layout of its own
of the release 1.1 RTL closed with core_clk at 909 ps. Release 1.3 is a
lower-power layout of the 1.0 GHz grade with a clock gate at each SRAM clock
pin (section 1.2). Release 1.4 lays out release 1.3's netlist anew with
spare cells for metal-only changes (section 1.3), and it is the 1.0 GHz
design of record from release 1.4 on. Release 1.5 adds the REFUSAL register
to release 1.4 from its spare cells, changing metal and via masks only
(section 1.4), and is the 1.0 GHz design of record from then on. The 1.1
GHz grade stays release 1.2's layout, without the gates or the spares.
These five layouts have the same outline, pins and supply pins, so the
chip's floorplan takes any of their abstracts unchanged. Release 1.6 lays
out release 1.5's function anew in an outline a fifth smaller for chips
floorplanned anew (section 1.5), with pins of its own in the same order. Every other file of a
package belongs to its own layout, and a chip takes one package whole. The
figures of these notes are those of release 1.1 unless sections 1.1 and 1.2
give the others'.

1 Hand-off package
==================

``make handoff`` writes the package into ``build/flow/handoff`` from the
final layout and the output of a whole sign-off run, and ``make release``
builds it as the last step of the release run. The table lists the files.

============================================ ================================ ========================================
File                                         Content                          Use
============================================ ================================ ========================================
``similaun_dpd.gds``                         layout                           chip GDS merge (the SRAMs are fakeram
                                                                              abstracts with no transistor layout)
``similaun_dpd.lef``                         abstract                         chip floorplan and routing
``similaun_dpd_func_{ss,tt,ff}.lib``         timing model, functional mode    chip functional timing at each corner,
                                                                              setup at SS and hold at FF
``similaun_dpd_shift_{ss,tt,ff}.lib``        timing model, scan shift         chip scan shift timing, which needs the
                                                                              ``scan_in`` setup arcs that the func
                                                                              models drop
``similaun_dpd_{func,shift}_{ss,tt,ff}.sdc`` constraints per mode and corner, flat timing in any STA tool with the
                                             port arrivals resolved to plain  netlist and the kit's Liberty
                                             figures against the port clock
                                             at that corner
``similaun_dpd.v``                           final netlist                    chip netlist, equivalence, flat timing
``similaun_dpd.spef``                        parasitics of sign-off's         flat timing at every corner
                                             extraction
``lane_report.txt``                          lane report on extracted timing  lane and core clock figures per corner
``manifest.txt``                             size and SHA-256 of every file   completeness of a delivery
============================================ ================================ ========================================

The extraction has one RC corner, so its SS, TT and FF files are the same
and one SPEF serves all three. The rule compares them and writes one file
per corner if they ever differ. The SPEF divides hierarchical names with
``|``, because the flat instance names contain ``/``, and OpenSTA matches it
to the delivered Verilog without any renaming.

Each SDC is generated for its mode and corner from the block's own SDC,
read on the final layout with sign-off's parasitics. Clocks are
propagated, and every exception keeps its written reason. A port budget
that the block's SDC counts from the mean clock arrival (section 4) is
written as a plain figure against the edge at the block's clock pin. The
figure is the budget plus the arrival at the register nearest the mean,
late for ``-max`` and early for ``-min``, so at SS a ``ref_*`` input reads
``-min 252.226 -max 750.339`` and a ``coef_*`` output ``-min -252.226 -max
99.661`` in run R17. A negative ``-min`` output delay means that the output
must not change until that many ps after the edge. ``make handoff-check``
reads each SDC in OpenSTA with only the delivered netlist and SPEF and the
kit's Liberty, fails on any warning or error except the kit's own Liberty
warning 1212, and compares the worst setup and hold slack with sign-off's.
In run R20 all six agreed within 0.04 ps, against an allowance of 2 ps.
Its failing twin, ``make handoff-check-bad``, reads a copy without
``core_clk`` and a copy with the ``ref_*`` budget 600 ps later, and must fail
on both.

OpenSTA passes no edge through the kit's clock gate cells while their test
enable is held at 1, so with the kit's SEQ Liberty it leaves every gated
register unclocked in shift mode. The read check therefore uses copies of
the SEQ files in which the enabled clock arc of each clock gate has no
``when`` condition (``scripts/icg_liberty.py`` writes them). The chip's STA
needs the same edit, or a tool that times through the gate, to time the
shift mode from the netlist.

Each timing model is written in a session with only its own corner loaded,
from the stand-alone SDC without ``set_driving_cell``, on sign-off's
parasitics. With several corners loaded, the fast model would take the
slow clock-to-output delay and hide hold misses at the chip level. The
shift models carry the 12 setup arcs of ``scan_in``, which the func models
drop. The model writer leaves out path exceptions that use ``-through`` or
``-to``, so a model can be tighter than flat timing.

``make handoff-models`` compares each of the six models with flat timing of
the delivered netlist, SPEF and SDC. Both sides read the view's own SDC, the
model in a one-cell wrapper, and the worst slack of every port group is
compared for input setup and hold and for clock-to-output late and early.
The tolerance of a group is 1.5 ps, for reading the tables between their
index points, plus the largest Elmore delay of the group's boundary nets,
because a model holds each boundary net as a lumped load driven from an
ideal source. Its failing twin, ``make handoff-models-bad``, breaks a func TT
view (the FF model under the TT name), a shift TT output table and a shift
FF constraint table, and must fail on exactly those.

A setup arc cannot carry the reset pins' bound of 1,000 ps, which the SDC
sets with ``-ignore_clock_latency``, because the arc is measured from the
block's clock pin with the insertion taken off. Read from the models, the
reset pins show 30 to 240 ps more slack than the block has (``core_rst_n``
the most, at SS). The chip must time the reset pins from the SDC and the
netlist, or allow that margin. The comparison therefore holds the reset
pins to slack plus the target clock delay on both sides. In release 1.1
``orxa_rst_n`` and ``orxb_rst_n`` reach flops of two clocks, their lane's
reset synchronizer and the new status synchronizers on ``ring_clk``, and
each model carries a setup arc to both clocks on these pins.

1.1 Speed grades
----------------

``make release`` builds the packages of both grades and of release 1.3. The
table says which package, constraints and models go with which grade.

==================== ============================== ==============================
Item                 1.0 GHz grade (release 1.1)    1.1 GHz grade (release 1.2)
==================== ============================== ==============================
Package folder       ``build/flow/handoff``         ``build/flow/handoff_1100``
core_clk in the SDCs 1,000 ps, 30.0 ps setup        909 ps, 27.3 ps setup
                     uncertainty                    uncertainty
Crossing and reset   1,000 ps                       909 ps
pin bounds
Timing models        from the release 1.1 layout    from the grade's layout
Abstract             224.856 x 140.400 um           equal to the 1.0 GHz grade's
Sign-off             ``signoff/similaun_dpd_eco``   ``signoff/similaun_dpd_1100``
configuration        ``.toml``                      ``.toml``
==================== ============================== ==============================

The two abstracts are compared by ``make abstract-compare``: outline, pin
names, directions, uses and every shape's layer and rectangle, supply pins
included. Its failing twin, ``make abstract-compare-bad``, moves one lane
pin by one M4 track and must fail on that pin alone. The grades differ in
their clock insertion, which the chip balances against: the 1.1 GHz grade's
core_clk reaches its latest register at 275.2 ps at SS and its registers
and SRAM pins spread over 71.4 ps (run R22), against 283.2 and 65.1 ps for
the 1.0 GHz grade. Each package's ``lane_report.txt`` has its own figures at
every corner.

The 1.1 GHz grade's timing models give ``ring_in_valid`` 16.5 ps (SS),
11.4 ps (TT) and 8.2 ps (FF) less setup slack than flat timing in OpenSTA,
because the layout tool that writes them times one gate of that path
slower. The port keeps about 4 ns of slack, so the pessimism costs the chip
nothing, and every other port group agrees within its tolerance
(``runs/grade_1100.rst``, section 5).

1.2 Release 1.3
---------------

Release 1.3 has release 1.1's function, registers, ID (0x5D02), SDCs and
port budgets. Its 16 SRAM clock gates cut the workload power at TT from
83.89 mW to 43.97 mW (run R28). The table says which files go with it.

==================== ==============================================
Item                 Release 1.3
==================== ==============================================
Package folder       ``build/flow/handoff_lp``
core_clk in the SDCs 1,000 ps, 30.0 ps setup uncertainty, as release 1.1
Crossing and reset   1,000 ps, as release 1.1
pin bounds
Timing models        from the release 1.3 layout
Abstract             equal to release 1.1's (``make abstract-compare``
                     with ``NEW_LEF`` set, and its failing twin)
Power for the chip   43.97 mW on the workload at TT, static drop 0.49%
                     (VDD) and 0.60% (VSS)
Sign-off             ``signoff/similaun_dpd_lp.toml``
configuration
==================== ==============================================

core_clk reaches release 1.3's latest register at 278.2 ps at SS, and its
registers and SRAM pins spread over 63.1 ps (run R28), against 283.2 and
65.1 ps for release 1.1. The chip's clock balancing takes the figures of the
package that it uses. The SRAM power figure rests on the fakeram views, which
charge a fixed energy for every clock edge, so it is an estimate
(``runs/release_1_3.rst``, section 6).

1.3 Release 1.4
---------------

Release 1.4 has release 1.3's function, registers, ID (0x5D02), netlist
before layout, SDCs and port budgets. Its layout adds 96 spare modules for
metal-only changes (specification, section 8.2), and its timing views give
the reset pins arcs that do not overstate their slack. The table says which
files go with it.

==================== ==============================================
Item                 Release 1.4
==================== ==============================================
Package folder       ``build/flow/handoff_spare``
core_clk in the SDCs 1,000 ps, 30.0 ps setup uncertainty, as release 1.1
Crossing and reset   1,000 ps, as release 1.1
pin bounds
Timing models        from the release 1.4 layout, with reset-pin setup
                     arcs that include the capture clock's insertion
Reset-pin arc tables ``similaun_dpd_{func,shift}_{ss,tt,ff}_reset_arcs.tsv``,
                     the arrival added to each arc
Abstract             equal to release 1.1's (``make abstract-compare``
                     with ``NEW_LEF`` set, and its failing twin)
Sign-off             ``signoff/similaun_dpd_spare.toml``
configuration
==================== ==============================================

In release 1.4's views each reset pin's setup arc to a clock carries that
clock's arrival at the pin's capture register, measured in the view's own
session at clock slews from 0 to 640 ps. A chip that keeps the block's
``set_max_delay -ignore_clock_latency`` bound on the reset pins reads from
these views what flat timing gives, within the comparison's tolerance, and
needs no margin. A chip that times the reset pins as ordinary clocked inputs
with propagated clocks finds these arcs pessimistic by the block's insertion.
Release 1.1's, the grade's and release 1.3's packages stay as delivered,
and for them the chip must still time the reset pins from the SDC and the
netlist, as said above.

The spare flops lengthen the scan chains (section 7). A metal-only change
that uses a spare flop leaves it on its chain, or stitches it out and
updates the chain table that the chip's test program reads.

1.4 Release 1.5
---------------

Release 1.5 is release 1.4 with one more register, made from release 1.4's
spare cells and new wires alone, so that only metal and via masks change
and the 1.0 GHz design of record moves to it. For software, the ID reads
0x5D03, and REFUSAL at address 0x06 (RW1C) records why a frame was refused:
bit 0 BUSY, bit 1 RESET and bit 2 REQUEST (``doc/interface.rst``, sections
3 and 4). Address 0x06 no longer returns ERROR, and 0x07 and above still
do. For the chip, the base layers, outline, pins, supply pins, scan chains,
clock trees, SDCs and port budgets are release 1.4's, and the timing views
differ from release 1.4's only where the ring logic changed. The table says
which files go with it.

==================== ==============================================
Item                 Release 1.5
==================== ==============================================
Package folder       ``build/flow/handoff_metal``
Masks made again     V1, M2, V2, M3, V3, M4, V4 and M5, from
                     ``mask_list.tsv`` in the package. No device layer
                     and no cell changes, and M1 keeps its mask.
Spares used          ``spares_used.tsv`` in the package: 40 gates and
                     three ring_clk flops in nine modules
Timing models        from the release 1.5 layout, with release 1.4's
                     reset-pin arcs and tables
Abstract             equal to release 1.1's (``make abstract-compare``
                     with ``NEW_LEF`` set, and its failing twin)
Scan chains          release 1.4's (section 7); the three flops that
                     hold REFUSAL stay on chain 11
Sign-off             ``signoff/similaun_dpd_metal.toml``
configuration
==================== ==============================================

Release 1.5's package is the same byte for byte each time it is written
from the same commit: its GDS header dates and SPEF date are fixed and its
lane report names no build folder. The earlier packages keep the bytes
they were delivered with. One ring_clk spare flop is left for a later
change, with all 180 core_clk and the four of each lane clock, and 1,688
of the 1,728 spare gates (specification, section 8.2).

1.5 Release 1.6
---------------

Release 1.6 is release 1.5's function in an outline a fifth smaller, for a
chip that is floorplanned anew. It is a second 1.0 GHz design of record:
release 1.5 stays the design for chips that have placed its outline. The
ID reads 0x5D03 in both, since their registers and behaviour are the same,
and the chip tells them apart by the abstract it instantiates. Ports,
port budgets, clocks, resets, the chain count and order by domain, and
software are release 1.5's. The outline, pin places, supply pins, scan
chain lengths, clock figures and every view are its own. The table says
which files go with it.

==================== ==============================================
Item                 Release 1.6
==================== ==============================================
Package folder       ``build/flow/handoff_compact``
Outline              200.448 x 125.280 um (25,112.1 um2), 1.6:1, long
                     side east-west
Pins                 release 1.5's edges, layers and order, respaced
                     along the shorter edges (``make
                     compact-pin-order`` and its failing twin)
Supply pins          M8, 15 straps a rail (section 2)
Timing models        from the release 1.6 layout, with reset-pin arcs
                     and tables as release 1.5's
Scan chains          release 1.6's own (section 7)
Sign-off             ``signoff/similaun_dpd_compact.toml``
configuration
==================== ==============================================

Release 1.6's package is the same byte for byte each time it is written
from the same commit, as release 1.5's is. Every one of its masks is new,
so it carries no mask list. Its 90 spare modules are all unused.

2 Placement in the chip
=======================

The outline is a rectangle of 224.856 by 140.400 um (1.6:1) with its long
side east-west. The ten SRAMs stand along the north edge. The table gives
the ports on each edge.

====== ====================================================================
Edge   Ports
====== ====================================================================
West   lane A and lane B pins, each lane clock in the middle of its pins
East   ``ref_*`` and ``coef_*``, with ``core_clk`` and ``core_rst_n`` at the
       south end
South  ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``
       and ``scan_out``
North  none
====== ====================================================================

The block therefore sits with its west edge towards the observation
receivers and its east edge towards the actuator. ``core_clk`` comes from
the chip's clock spine at the southeast corner. Signals inside the block
use M2 to M7, and its supply pins are on M8.

The abstract blocks M1 to M8 over the whole outline, SRAMs included, so
the chip routes over the block on M9 only. Signal pins are 0.024 um wide
and 0.084 um deep. The table gives them by edge.

====== ====== ======= ======== ======================== ===================
Edge   Layer  Inputs  Outputs  Span (um)                Closest pitch (um)
====== ====== ======= ======== ======================== ===================
East   M4     67      48       y = 2.076 to 51.324      0.192
West   M4     70      0        y = 16.284 to 51.324     0.480
South  M5     32      29       x = 3.084 to 217.596     0.192
====== ====== ======= ======== ======================== ===================

Release 1.6's outline is 200.448 by 125.280 um, with the same edges, the
SRAMs along the north edge and the pins in the same order on the same
layers. The side pins are respaced by release 1.1's rules, which keep them
4 um below the SRAMs, and the table gives them.

====== ====== ======= ======== ======================== ===================
Edge   Layer  Inputs  Outputs  Span (um)                Closest pitch (um)
====== ====== ======= ======== ======================== ===================
East   M4     67      48       y = 2.076 to 36.204      0.192
West   M4     70      0        y = 8.172 to 36.204      0.384
South  M5     32      29       x = 3.084 to 193.884     0.192
====== ====== ======= ======== ======================== ===================

The supply pins are M8 straps 1.6 um wide across the core, from x = 1.080
to 199.368 um, 8 um apart per rail: 15 VDD straps from y = 7.68 um and
15 VSS straps from y = 5.08 um (17 of each in release 1.5's outline).

3 Clocks
========

3.1 core_clk
------------

Reference samples and coefficients cross between the block and the
actuator synchronously, so the actuator's clock must be balanced to the
``core_clk`` insertion at the block's port registers (65 reference and 48
coefficient registers). The table gives that insertion per corner from the
clock report on sign-off's extraction, in ps from the ``core_clk`` pin,
midway between early and late arrival and with the port's driver included.

====== ============== ============== ============== ============ ======= =====
Corner Mean, all      Earliest port  Latest port    Latest       Limit   Run
       registers      register       register       register
====== ============== ============== ============== ============ ======= =====
SS     276.3          274.5          276.1          283.1        350     R20
TT     204.5          204.6          207.4          211.3        350     R20
FF     164.9          165.6          169.5          171.9        350     R20
====== ============== ============== ============== ============ ======= =====

The lane report, on the same extraction, gives the latest register as
283.2, 211.3 and 171.8 ps. It is the figure of record (README), and the two
differ only in rounding. Release 1.0's notes took the clock report on the
flow's own extraction, which gives the clock trunk about 2 fF less and every
``core_clk`` arrival about 2.3 ps less (280.8 ps latest at SS in run R17);
the port registers there read 270.6 to 272.8 ps at SS, 3 to 4 ps early.

Sign-off counts the port budgets of section 4 from its own mean arrival,
which was 276.3, 204.4 and 164.8 ps at SS, TT and FF in run R20.

The SRAM clock pins hang on branches of their own from the root of the
register tree and are clocked earlier than the registers, which takes the
hold buffers off the SRAM inputs. The table gives the advance and the skew
that it leaves, in ps.

====== ================= ================= ========== =========== ======= =====
Corner SRAM clock pins   Ahead of the      Skew,      Skew, with  Limit   Run
                         mean              registers  SRAM pins
====== ================= ================= ========== =========== ======= =====
SS     218.1 to 230.1    46.2 to 58.1      14.3       65.1        80      R20
TT     161.9 to 171.8    32.7 to 42.6      11.9       49.4        80      R20
FF     130.8 to 139.4    25.5 to 34.1      13.1       41.2        80      R20
====== ================= ================= ========== =========== ======= =====

The advance is closed inside the block's own timing. The chip sees it only
in flat timing, which reads the same arrivals from the netlist and SPEF.

3.2 Lane clocks
---------------

The lane clocks are forwarded with their data. Each lane's data is stable
from 450 ps before to 450 ps after every rising edge at the pins. The block
spends part of that window in the spread of data-minus-clock arrival at its
first flops, and the rest remains for the board and the chip's lane
routing. The table gives the figures of the lane report on sign-off's
parasitics, in ps.

====== ========= ========= ========= ========= ================= =====
Corner Clock     Clock     Spread    Spread    Window left at    Run
       insertion insertion lane A    lane B    the pins, A / B
       lane A    lane B                        (either side)
====== ========= ========= ========= ========= ================= =====
SS     82.7      85.2      2.3       1.8       447.7 / 448.2     R20
TT     58.6      60.4      1.7       1.2       448.3 / 448.8     R20
FF     46.1      47.5      1.4       1.1       448.6 / 448.9     R20
Limit  150       150       60        60
====== ========= ========= ========= ========= ================= =====

3.3 Ring clock and crossings
----------------------------

``ring_clk`` reaches its registers at up to 78.0, 54.7 and 42.3 ps at SS, TT
and FF
in run R20, and has no insertion limit. The lane report's lane insertion is
taken at each lane's first flops, as the specification defines it. The
clock report's figure for a lane clock is its latest register, a FIFO
register about 0.5 ps later. The four clocks are
asynchronous to each other. The chip must time no path between them
beyond the bounds that the block's SDCs carry.

4 Boundary budgets
==================

The chip must meet the budgets below at the block's pins. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every port is loaded with 5 fF in both
modes. An input figure gives the earliest and latest arrival after the clock
edge. An output figure gives what the receiving side needs, its hold time
after the edge (minimum) and its setup time before the next edge (maximum).
A budget counted from "pin" is taken against the clock edge at the block's
clock pin, and one counted from "mean" against the mean arrival of that
clock at the block's registers (section 3). In the hand-off SDCs the second
kind is resolved into a plain figure against the port clock at each corner.

The table gives the budgets of the functional mode, in ps.

======================================== ========= ====== ============== ==============
Ports                                    Clock     From   Input          Output
                                                          (min, max)     (min, max)
======================================== ========= ====== ============== ==============
``orxa_i``, ``orxa_q``, ``orxa_valid``   orxa_clk  pin    450, 1,585
``orxb_i``, ``orxb_q``, ``orxb_valid``   orxb_clk  pin    450, 1,585
``ref_*``                                core_clk  mean   0, 450
``coef_*``                               core_clk  mean                  0, 400
``ring_in_*``, ``ring_out_*``            ring_clk  mean   0, 5,000       0, 5,000
``scan_in``, ``scan_out`` 0 to 8         core_clk  mean   0, 500 (1)     0, 500 (1)
``scan_in``, ``scan_out`` 9              orxa_clk  mean   0, 1,017 (1)   0, 1,017 (1)
``scan_in``, ``scan_out`` 10             orxb_clk  mean   0, 1,017 (1)   0, 1,017 (1)
``scan_in``, ``scan_out`` 11             ring_clk  mean   0, 5,000 (1)   0, 5,000 (1)
``*_rst_n``                              own       pin    0 (2)
``scan_en``                                               held at 0
======================================== ========= ====== ============== ==============

(1) Only hold is checked in this mode, because the tester drives and reads
the chains in shift alone.

(2) Each reset pin is asynchronous and bounded by a maximum delay of
1,000 ps to the first stage of its synchronizer, without a hold check.

In scan shift every clock runs at 100 MHz (10,000 ps). The table gives the
budgets of the shift mode, in ps.

======================================== ========= ====== ============== ==============
Ports                                    Clock     From   Input          Output
                                                          (min, max)     (min, max)
======================================== ========= ====== ============== ==============
``ref_*``, ``scan_in`` 0 to 8            core_clk  mean   0, 5,000
``coef_*``, ``scan_out`` 0 to 8          core_clk  mean                  0, 5,000
lane A pins, ``scan_in`` 9               orxa_clk  mean   0, 5,000
``scan_out`` 9                           orxa_clk  mean                  0, 5,000
lane B pins, ``scan_in`` 10              orxb_clk  mean   0, 5,000
``scan_out`` 10                          orxb_clk  mean                  0, 5,000
``ring_in_*``, ``scan_in`` 11            ring_clk  mean   0, 5,000
``ring_out_*``, ``scan_out`` 11          ring_clk  mean                  0, 5,000
``*_rst_n``                              own       pin    0 (2)
``scan_en``                                               held at 1
======================================== ========= ====== ============== ==============

5 Supply
========

5.1 Pins
--------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Its supply
pins are its M8 straps, which run east-west across the core from x = 1.080
to 223.776 um. The table gives them as the final layout places them.

===== ===== =========== =========== ====== =========================== =====
Pin   Layer Width (um)  Pitch (um)  Straps Centres (um)                Run
===== ===== =========== =========== ====== =========================== =====
VDD   M8    1.600       8.0         17     y = 7.68 + 8 k, k = 0 to 16 R17
VSS   M8    1.600       8.0         17     y = 5.08 + 8 k, k = 0 to 16 R17
===== ===== =========== =========== ====== =========================== =====

The abstract gives the same pins: 17 of each net on M8, 1.6 um wide and
222.696 um long, at a pitch of 8.0 um.

5.2 Feed and drop
-----------------

The drop figures assume that the chip's M9 straps cross the block every
40 um per rail, VDD from x = 10 um and VSS 20 um later, and that each
crossing with an M8 pin of its rail is a feed point. The specification
allows the block 3% of static drop per rail, and the chip's own drop down
to its M9 straps comes on top. The table gives the block's drop at the
workload's power.

===== =========== ========== ========== ======= =====
Rail  Feed points Drop (%)   Drop (mV)  Share   Run
===== =========== ========== ========== ======= =====
VDD   102         1.59       11.2       3%      R17
VSS   85          1.94       13.6       3%      R17
===== =========== ========== ========== ======= =====

A wider M9 pitch at the chip puts more current on each M8 strap and was
not analysed.

5.3 Power
---------

VDD and VSS carry the same current, because the block has one supply. The
table gives the workload's power and the current in each rail at 0.7 V and
TT. The SRAM figures are estimates, because each SRAM is counted at the
power of its typical-only fakeram view plus the specification's figure for
the macro (*Run R14: workload power by SRAM, logic and rail*, section 2).
The drop figures above use the same SRAM figures.

================= =========== ============= ========== =====
Part              Power (mW)  Current (mA)  Kind       Run
================= =========== ============= ========== =====
Logic             14.52       20.7          computed   R17
SRAMs             69.37       99.1          estimate   R17
Block             83.89       119.8         estimate   R17
================= =========== ============= ========== =====

6 Resets
========

Each of the four reset pins is asynchronous and active low. It must be held
low for at least 40 ns with all four clocks running, and the domains may
be released in any order. The table gives what each reset does alone.

============== ======================== =========================================
Reset          Domain leaves reset      Effect of this reset alone
============== ======================== =========================================
``core_rst_n`` 4th core edge after the  ends any run at once with no further
               pin rises (below)        coefficient, so ``coef_last`` of an
                                        interrupted set is never sent. If a run
                                        is busy, the ring side clears BUSY and
                                        sets ABORTED one ring cycle after
                                        CORE_RESET becomes 1. The run flags are
                                        kept.
``orxa_rst_n`` 2 lane cycles after the  empties the lane's FIFO. A running
               pin rises                capture ends, and the run finishes with
                                        LANE_RESET and writes no coefficients.
``orxb_rst_n`` as lane A                as lane A
``ring_rst_n`` 2 ring cycles after the  returns the setup registers to their
               pin rises                reset values and clears STATUS and the
                                        run number. The core aborts a running
                                        run as for a core reset.
============== ======================== =========================================

The 4th rising edge of ``core_clk`` after ``core_rst_n`` rises, counting
the first edge that samples the pin high as the first, takes the first
reference sample.

A receiver that is switched off should hold its lane's reset pin low. The
pin is sampled on ``ring_clk`` into STATUS bit 10 (lane A) or 11 (lane B),
whether or not the lane clock runs, and START is refused with ERROR set
while either bit is 1. A lane clock that stops while its pin is high is not
seen, and a capture then waits until a core or ring reset. The pin's load
is unchanged from release 1.0, because the new synchronizer is fed behind
the pin's input buffer.

A lane takes samples again from the 8th rising edge of its clock after its
reset pin rises. The sample counters of the three streams restart together
when the last of the core and both lanes leaves reset, so the delay
registers must be calibrated again after every core or lane reset.

7 Scan
======

Every flop is a scan flop, and twelve chains run from ``scan_in[n]`` to
``scan_out[n]``, each within one clock domain. The table gives each chain
with its length and with the polarity of ``scan_out`` against ``scan_in``,
from the flush test of the final netlist.

.. _scan-chains-1.1:

============== ========== ======== ========== =====
Chain          Clock      Flops    Polarity   Run
============== ========== ======== ========== =====
0              core_clk   1,321    inverted   R20
1 to 8         core_clk   1,322    true       R20
9              orxa_clk   316      true       R20
10             orxb_clk   316      true       R20
11             ring_clk   107      inverted   R20
============== ========== ======== ========== =====

``scan_en`` high selects the shift path of every scan flop. It is also the
test enable of every clock gate and holds the SRAM chip enables low, so the
SRAM contents are kept during shift. To shift, the chip holds ``scan_en``
high and clocks each chain with its own domain's clock at up to 100 MHz.
``scan_in`` is sampled on the rising edge and ``scan_out`` changes after
it. The four clocks may shift together, because no chain crosses a domain
and none needs a lockup latch. A full load takes 1,322 shift cycles, the
length of the longest chain in run R20. Chain 11 takes the four new
synchronizer flops of release 1.1 and still ends on the ring reset
synchronizer's second stage. The flush test shifted every chain
on one 100 MHz clock with every reset held high. Shifting with a reset
asserted was not simulated.

Release 1.4's spare flops join the chains of their own domains, 180 on
core_clk, four on each lane clock and four on ring_clk, so its chains are
longer. The table gives them from the flush test of its final netlist, and
release 1.5 keeps them.

.. _scan-chains-1.4:

============== ========== ======== ========== =====
Chain          Clock      Flops    Polarity   Run
============== ========== ======== ========== =====
0              core_clk   1,341    inverted   R38
1 to 8         core_clk   1,342    true       R38
9              orxa_clk   320      true       R38
10             orxb_clk   320      true       R38
11             ring_clk   111      inverted   R38
============== ========== ======== ========== =====

A full load of release 1.4 takes 1,342 shift cycles. A spare flop's D is
tied low, so after a functional clock it holds 0 until a change uses it.

Release 1.6 is a synthesis of its own, stitched by its own placement, with
90 spare modules instead of 96, so its chains differ from release 1.5's.
Patterns for release 1.6 must be built from this table, which the hand-off
check ``make compact-chain-notes`` holds to the flush test of its final
netlist.

.. _scan-chains-1.6:

============== ========== ======== ========== =====
Chain          Clock      Flops    Polarity   Run
============== ========== ======== ========== =====
0              core_clk   1,340    true       R56
1              core_clk   1,341    inverted   R56
2              core_clk   1,340    true       R56
3              core_clk   1,341    inverted   R56
4              core_clk   1,340    true       R56
5              core_clk   1,341    inverted   R56
6              core_clk   1,340    true       R56
7 to 8         core_clk   1,341    inverted   R56
9              orxa_clk   320      true       R56
10             orxb_clk   320      true       R56
11             ring_clk   114      true       R56
============== ========== ======== ========== =====

A full load of release 1.6 takes 1,341 shift cycles. Its 168 core_clk spare
flops lie on chains 0 to 8, and chain 11 holds the three REFUSAL flops and
four ring_clk spare flops.

In the functional mode each ``scan_out`` shows the last flop of its chain.
The scan stitching chooses that flop among ungated flops that their
domain's reset clears, so every ``scan_out`` is known after reset in either
mode. The four-state reset check of runs R16, R17, R19 and R20 judged
``scan_out`` like every other output and found no unknown bit after reset.

8 Known limits
==============

The table lists the limits of the results.

========================== ============================================ =====
Limit                      Effect                                       Run
========================== ============================================ =====
Typical-only SRAM views    every SRAM timing arc (derated by 10%) and
                           every SRAM power figure is an estimate
DRC windows                the deck ran on 69 of the die's 345 windows  R20
                           of 10 um
RTL compare points         742 of 39,420 rest on 64 random runs of      R20
                           20,000 cycles rather than on proof; the
                           count is fixed for one netlist, and moved
                           from 734 (R14) to 746 (R15 to R17) with the
                           netlist
Reset pins in the models   the timing models show the reset pins 30 to
                           240 ps more slack than the block has
                           (section 1)
No spare cells             a logic change after tape-out needs new base
                           layers, since the block has no spare cells
Supply feed                the drop assumes the chip's M9 straps every
                           40 um per rail (section 5.2)
Run flags at a core reset  releases 1.0 to 1.4, and the packages of
                           release 1.5 and the grade written before
                           R56, clear the run flags at a core reset,
                           so a STATUS read after a core reset that
                           meets the end of a run can show DONE
                           without that run's flags; the packages of
                           R56 on carry the mend
========================== ============================================ =====
