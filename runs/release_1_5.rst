.. ============================================================================
.. release_1_5.rst : runs R39 to R43, release 1.5 metal-only change
.. ============================================================================

=======================================================
Runs R39 to R43: release 1.5, a metal-only change
=======================================================

1 Change
========

Release 1.5 adds the REFUSAL register at 0x06 and changes the ID to 0x5D03
(``doc/interface.rst``, sections 3 and 4). Release 1.4's base layers are
taken as made, so the change is built on release 1.4's final layout from
its spare cells and new wires alone. The RTL is release 1.3's with one more
patch of ``reg_bank.v`` (``metal/rtl.patch``), and the bench and the reset
check take patches of their own (``metal/bench.patch``,
``metal/checks.patch``).

The layout change runs in four steps (``tools/release_spare_metal.mk``).

- The start is release 1.4's final layout as ``make spare`` rebuilds it.
  Its DEF must hash to run R38's SHA-256 (537ee82f...), or the change
  stops. Every run below matched it.
- ``metal/spare_patch.py`` reads the start netlist and finds the 20 nets
  that the new logic takes as inputs by their exact truth table over the
  named registers and ports they depend on. It then takes 40 spare gates
  and three ring_clk spare flops by cell type, clock domain and distance to
  what they join, and writes the connection edits, the touched nets and the
  table of spares used. No cell is added, removed, moved or resized.
- ``metal/eco_route.tcl`` reads release 1.4's DEF, applies the edits, turns
  every untouched net (64,503 of them, 1,243,635 shapes) into a special net
  with its shapes as special wires, and routes only the 77 touched nets.
- ``metal/def_splice.py`` takes the touched nets' entries from that session
  and puts them into release 1.4's DEF, every other line unchanged. The
  flow's final report and GDS merge then run on it as the flow variant
  ``metal``.

The table lists the nets taken from the layout and the function each was
found by.

======================== ===================== ================================================
Input                    Net                   Function
======================== ===================== ================================================
addr0, not_addr1         _1964_, _0024_        frame address bit 0, inverted bit 1
write                    _1967_                the frame's write bit
addr_4_to_7              _2018_                address 0x04 to 0x07
not_addr_id              u_ring/_034_          address other than 0x00
is_rows                  _2029_                address 0x05
start_control            _2027_                address 0x01 with write data bit 0
busy_setup_write         _2035_                a setup write while BUSY
reset_control_status     _2037_                CONTROL or STATUS while the core is in reset
request_base             _2038_                every refusal for the request itself but ROWS
rows_out_of_range        _2031_                write data outside 24 to 1,021
execute, execute_read    _2066_, u_ring/_031_  the node executes the frame, a read
busy, ring_rst           _2013_, _2053_        BUSY and the ring domain's reset
lane_a/b_in_reset        _1814_, _1815_        the lane reset pins, sampled on ring_clk
not_wdata0 to 2          _0078_ to _0080_      write data bits 2:0, inverted
======================== ===================== ================================================

``request_base`` was the only input of the refusal OR to move: its load
now takes ``request_base`` and not 0x06, so a REFUSAL access is never
refused. The three read-data bits take the old data input of the ring
node's register ORed with the new terms, ID bit 0 among them.

2 Spares used
=============

The spares used stand in ``spares_used.tsv`` of the hand-off package, one
row each with its module, function and distance to its farthest fan-in and
fan-out (Manhattan, between cell centres). The table sums them by type.

============================= ======= ============================================
Spare type                    Used    Functions
============================= ======= ============================================
SDFHx1 RVT, ring_clk          3       REFUSAL bits 0 to 2 (modules 006 and 007)
NOR2xp33 RVT                  16      address decode, clear, hold, set and reset
                                      of each bit
AND2x2 RVT and LVT            8       address 0x06, causes, write access, read
AOI21xp5 RVT                  3       the three causes
OR2x2 RVT                     4       lane reset, read data bits 2:0
INVx1 RVT and INVx2 LVT       6       register outputs, no access, address 0x00
NAND2xp5 RVT                  2       not 0x06, not a REFUSAL write
AOI22xp5 RVT                  1       read data bit 0
============================= ======= ============================================

They come from nine modules (003, 006 to 011, 015, 016), 14 cells from
module 007 beside the register bank. The farthest fan-in or fan-out of any
used spare is 51.5 um, on the ring clock's 10 ns period. After the change,
ring_clk has one unused spare flop (``spare_006_f0``) within 16 um of its
logic, core_clk 180 and each lane clock four, and 1,688 of the 1,728 spare
gates are left. Module 007 keeps six unused gates and is left out of the
reach figure, which stays at 39 um for four modules. The spare census of
release 1.5 passed, and its twin failed on each break, a used input put
back on its tie net among them.

3 Runs
======

3.1 R39: first sign-off
-----------------------

R39 signed off the first layout of the change before the bench patch was
written. Layout, timing, frozen base layers, goals, DRC, LVS and ``rtl``
passed. Three things failed.

- The released bench expects ID 0x5D02 and failed on 0x5D03 in the ring,
  ring_reset, all_resets and lane_status runs, in RTL and gate simulation.
  That was expected, and the bench patch followed.
- ``equiv`` left 117 of 12,728 registers undecided
  (``u_solver.engine[*].u_engine.u_dot_i.single_q``, ``u_param.e1_q``,
  ``g0_q``, ``g1_q``). The layout carries release 1.3's synthesis, while
  the reference was synthesized anew from the patched RTL, and the change
  to the register bank made synthesis build the dot products and the
  Goldschmidt multipliers another way. Proving two multipliers of unlike
  structure equal ran out of the solver's conflict limit.
- ``record`` found no row of release 1.5 in ``runs/signoff.csv``.

Fix: the reference synthesis now builds its operators as release 1.3's
synthesis did (its operator choices, ``SYNTH_LIKE``), and 80 of 80
operators came out alike. ``equiv`` then passed in 41 s. Release 1.3's own
netlist is unchanged byte for byte.

3.2 R40: sign-off with the bench patch
--------------------------------------

R40 signed off the same layout with the bench patch and the new reference
(``make signoff-metal SIGNOFF_FLAGS=--record``), with SIGNOFF PASS
without the release bars, 29 checks passed. Its figures went to
``runs/signoff.csv``. Its mask list named ten masks, V1 to M6. Of the
touched nets, five (``_1814_``, ``_1815_``, ``_1964_``, ``_2053_``,
``u_ring/_031_``) had wiring up to M5 in release 1.4 and none above, while
the router had put 77 um of the new wiring on M6. The own checks that read
the floorplan and placement failed, because the variant copied their DEFs,
which a fresh build does not have.

Fix: the touched nets are routed on M2 to M5, which keeps the M6 and V5
masks. The route stayed at 0 router violations with 1,365 um of wire
against 1,363 um. The variant copies release 1.4's floorplan, placement and
clock tree databases, from which the checks write their DEFs.

3.3 R41 and R42: release runs stopped
-------------------------------------

R41 was stopped in its layouts to take the M2 to M5 routing. R42 stopped
at the change's step that copies the floorplan and placement DEFs (the
fault above), before any sign-off, and showed that the record row of R40
had to be committed before a release run.

3.4 R43: the release run
------------------------

R43 is ``make release`` on commit c8a5760 in a fresh clone with an emptied
build, on the machine without swap (section 6).

4 Mask list
===========

``make metal-mask-list`` compares release 1.4's final GDS with release
1.5's layer by layer, flat, after checking that every cell and every
instance other than a via is the same. The table gives R43's list.

====== ======== ========= ========= ========== ==========
Layer  GDS      Shapes    Shapes    XOR (um²)  Mask
                only old  only new
====== ======== ========= ========= ========== ==========
M1     19/0     187       227           0.0000 kept
M2     20/0     587       842           3.1578 made again
V1     21/0     187       227           0.1341 made again
V2     25/0     103       250           0.1144 made again
M3     30/0     253       692           5.8933 made again
V3     35/0     51        183           0.1011 made again
M4     40/0     105       465          13.5502 made again
V4     45/0     14        110           0.0714 made again
M5     50/0     21        165          10.0875 made again
====== ======== ========= ========= ========== ==========

No device layer differs and no cell changes inside, so the base masks
stand. M1 holds 414 shapes that differ, the landings of the new V1
cuts on cell pins, while its merged geometry is equal, so the M1 mask is
not made again. Its failing twin failed on each of its three breaks (a
gate shape in the top cell, a shape inside a standard cell and an M1
square without a reason).

The DRC deck samples 69 of the die's 345 windows. Their extents were read
from sign-off's clips (the box of the via cuts in each), and six of them
hold touched nets, the DRC check of R43 passing in all of them:

::

  window23: _2053_ execute_n refusal1_hold refusal2_d refusal2_next_n refusal2_set request_cause_n spare_011_low1
  window24: refusal2_set request_cause_n spare_011_low1
  window27: _2053_ rdata0_extra rdata0_new refusal1_d refusal1_hold refusal1_next_n refusal1_set spare_008_low1 u_ring/_054_
  window28: refusal2_set
  window32: _2053_ execute_n refusal2_d refusal2_next_n refusal2_set request_cause_n spare_011_low1
  window56: refusal2_hold refusal2_next_n refusal2_set spare_016_low1

5 Wiring comparison
===================

``make metal-wiring`` compares release 1.5's final DEF with release 1.4's
section by section.

::

    pass sections outside NETS: 547717 lines equal (components, pins, special nets)
    pass untouched nets: 64718 equal in connections and wiring
    pass clock nets: 943 equal in connections and wiring
    nets touched: 77 (40 new, 37 rewired, 0 unchanged)
    touched nets in the 69 DRC windows: 6 windows hold some
    WIRING PASS

Everything outside the NETS section (components, pins, special nets) is
equal line for line, and so are the connections and wiring of every net
but the 77 touched ones, the clock nets among them. Sign-off's ``frozen``
check agrees: base layers, pins and outline kept, 0 cells added, removed,
resized or moved, and 77 nets rerouted against the goal of at most 77. No
hold or slew repair was needed on a touched net, so no spare buffer was
used for it.

6 Before and after
==================

The table compares release 1.5 in R43 with release 1.4 in R38. Every other
sign-off figure is equal, and R43's release 1.4 equals R38's.

===================================== ================ ================
Figure                                Release 1.4, R38 Release 1.5, R43
===================================== ================ ================
Worst setup slack, func, SS / TT / FF +28.7 / +301.3 / as release 1.4
                                      +369.4 ps
Worst setup slack, shift, SS / TT /   +661.4 / +778.2  as release 1.4
FF                                    / +839.0 ps
Worst hold slack, both modes, SS / TT +33.7 / +22.3 /  as release 1.4
/ FF                                  +12.3 ps
core_clk insertion and skew, SS       279.3 / 66.3 ps  279.3 / 66.3 ps
Lane insertion, A / B, SS             85.4 / 86.3 ps   85.4 / 86.3 ps
Lane spread, A / B, SS                2.1 / 1.3 ps     2.1 / 1.3 ps
ring_clk arrival, SS                  82.70 ps         82.62 ps
Ring input budget, worst setup        4,075.3 ps       3,773.8 ps
Registers                             12,636           12,639
Nets rerouted against the start       (a new layout)   77
Wire length                           370,961 um       372,075 um
Vias                                  622,463          622,878
Wire capacitance                      54.656 pF        54.827 pF
Workload power, TT                    44.450 mW        44.451 mW
Clock / sequential / combinational    3.334 / 7.329 /  3.335 / 7.329 /
power                                 4.269 mW         4.269 mW
Logic power (goal at most 15.0 mW)    14.932 mW        14.933 mW
Leakage                               1.371 mW         1.371 mW
Static drop, VDD / VSS                0.53% / 0.71%    0.53% / 0.71%
Line / branch coverage                99.08% / 99.24%  99.08% / 99.24%
Mutants, all / control                29 of 30 / 20 of 29 of 30 / 19 of
                                      20               20
===================================== ================ ================

No worst slack outside the ring domain moved by 1 ps or more. The ring
domain's input budget lost 301.5 ps of its slack at SS, on
``ring_in_valid`` through the frame decode and seven spare gates to the D
pin of REFUSAL bit 2 (``spare_006_f1``), the used spare with the longest
wires (50.5 um). The ring clock's arrival moved by 0.08 ps, and core_clk's
by under 0.01 ps, from the coupling of the new wires. The mutant draw on
the patched RTL differs from release 1.4's. Its two survivors are an R
bank's read enable stuck at 1 and, among the control mutants, the basis
generator's ``launch`` stuck at 0 in the logic of ``fetch_done_q``, both
listed as equivalent in ``tb/pending`` (``r-bank-read-enable``,
``basis-fetch-done``). None of the drawn mutants fell in the REFUSAL logic.

7 Release run R43
=================

R43 ran ``make release`` on commit c8a5760 in a fresh clone with an emptied
build, on the 47 GB machine with its swap turned off, from 19:04 to 22:24 UTC. It built
the six layouts in 13 minutes, signed them off two at a time, release 1.5
and release 1.4 first, and wrote the five hand-off packages. The final
DEFs of the base, release 1.1, the grade, release 1.3 and release 1.4 are
byte-equal to R38's, and release 1.4's start DEF matched R38's hash.

::

    SIGNOFF PASS similaun_dpd_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of the six layouts passed with its twin, release 1.5's
seventeen among them. All five hand-off packages were written. Every read check and model
comparison passed with its twin, except the grade's model comparison, whose
``ring_in_valid`` miss is listed in ``tb/pending`` as since R22. Release
1.5's reset pins read 0.04 to 0.39 ps pessimistic against flat timing at
every corner (``core_rst_n`` at TT the most), within bounds of the capture
register's own arrival (243.5 ps for ``core_rst_n`` at SS, 75.7 to
78.6 ps for the others), and the reset twin failed on ``core_rst_n``
alone. The abstract comparisons of the grade and of releases 1.3, 1.4 and
1.5 with release 1.1 passed, each twin failing on the moved pin alone.

The table gives each sign-off's peak memory, summed over the sign-off and
every process below it and sampled every two seconds. The machine's used
memory, sampled every 30 s, peaked at 31.2 GB at 19:17 UTC, while the sign-off of run R40 ran its own checks beside it, and 26.6 GB with the release run alone of 47 GB.

====================== ============ ===========
Sign-off               Peak memory  Length
====================== ============ ===========
Release 1.5            18.1 GB      42 min
Release 1.4            18.4 GB      39 min
Release 1.3            16.4 GB      39 min
Release 1.1            18.4 GB      40 min
The 1.1 GHz grade      16.4 GB      41 min
The base               15.5 GB      41 min
====================== ============ ===========

The release run took 3 hours and 20 minutes, with no swap and 47 GB of memory.

8 What failed or went unchecked
===============================

- The bench cannot aim START at the one ring cycle in which the core has
  just entered reset and BUSY is still 1, so START in a core reset is judged
  with BUSY already 0 (``tb/pending`` of the patched copy,
  ``bench-scope:refusal-core-entry``). REFUSAL is predicted and read back
  only in the refusal part of the ring run and after the ring resets of the
  ring_reset and all_resets runs (``bench-scope:refusal-model``).
- Sign-off's mutant draw put no mutant in the REFUSAL logic. Twelve faults
  placed by hand in that logic were each caught by the bench in a scratch
  copy, which the project does not keep.
- The refusal tests ride in the ring run at sign-off, because the bench
  has the most runs that sign-off takes. CI runs them alone.
- The reset-pin comparison now bounds pessimism by the capture register's
  own clock arrival, which allows up to about 246 ps for ``core_rst_n`` at
  SS (its register's arrival of 243.5 ps and the tolerance), looser than
  release 1.4's bound by the register spread (57 ps). Every
  pin read within 0.4 ps of flat timing, and no twin breaks the pessimistic
  side.
- The DRC windows are taken as the box of the via cuts in each of
  sign-off's clips, a little smaller than the windows drawn.
- The spare census leaves module 007, which keeps six unused gates, out of
  the reach figure, so reach is judged on the other 95 modules.
- The equivalence reference is the patched RTL built with release 1.3's
  operator choices, not a fresh synthesis, whose multipliers the proof could
  not decide (R39).
- Release 1.5's package was written a second time from R43's layout and
  sign-off, with the same commit, into a folder of its own: all 26 files
  and the manifest were equal byte for byte. A package from another clone
  and build was not compared.
