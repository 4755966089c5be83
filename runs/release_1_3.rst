.. ============================================================================
.. release_1_3.rst : runs R27 to R30, release 1.3 SRAM clock gating
.. ============================================================================

==================================================
Runs R27 to R30: release 1.3, SRAM clock gating
==================================================

1 Cause
=======

Release 1.1 draws 83.89 mW on the workload at TT (R20, R26), and 44.37 mW of
it is the power of the ten SRAM views. The fakeram views charge 1.345 pJ for
each rising and each falling edge of a clock pin with no condition on the
enables, and all 16 SRAM clock pins ran on ungated core_clk in every cycle,
while the enables are high in 0.6% (capture SRAMs) and 7.9 to 11.5% (R banks)
of the workload's cycles (``runs/power_breakdown.rst``). The 25.0 mW of the
specification's per-macro figures do not depend on the design.

2 Change
========

``lp/rtl.patch``, applied after release 1.1's patches to a source copy of
its own (``make lp-src``), puts a clock gate in front of each SRAM clock pin
inside the SRAM wrappers, 16 in all (specification, section 8.1). No other
RTL changes. ``make lp`` synthesizes the copy at 1,000 ps with the base's
constraints and lays it out with ``flow/config_lp.mk``: release 1.1's die and
core as fixed values and the base's macro, pin, tap and grid scripts. Two
steps are new.

- ``flow/macro_gates.tcl`` runs before global placement. It finds the 16
  gates by their gated net, which clocks one SRAM pin, sizes each to
  ``MACRO_GATE_CELL`` and fixes it on the free site nearest to its pin, 2.6 to
  2.9 um away, below the macro's halo. The placer then draws each enable flop
  and its AND gate to the gate.
- The SRAM clock branches (``flow/clock_trunk.tcl``, ``flow/sram_clocks.tcl``)
  take a gate's clock pin off core_clk before the tree, as they take an SRAM
  clock pin in the base, hang it on its group's branch after the tree and aim
  the arrival at the SRAM pin behind the gate, 60 ps ahead of the mean
  register arrival at SS. The base's and release 1.1's layouts are unchanged
  by this: their final DEFs are byte-equal to R26's.

``signoff/similaun_dpd_lp.toml`` signs release 1.3 off with its locked limits
and a ``[frozen]`` table that keeps outline and pins against release 1.1's
final DEF.

3 Closure runs
==============

3.1 R27: gates as synthesized
-----------------------------

R27 placed the netlist with the gates as the wrapper instantiates them
(ICGx1, RVT) and built the tree. The SRAM branches came out far late of their
aim, since the chain of each group could not be shortened below one buffer:

::

    SRAM clocks: registers arrive at 312.4 ps on average, SRAMs aimed at 252.4
    SRAM clocks: group 1 of 2 SRAMs, 1 chain buffers, BUFx12f_ASAP7_75t_L at the pins, arrives at 378.6 ps, +126.3 from the aim
    SRAM clocks: group 2 of 12 SRAMs, 1 chain buffers, BUFx12f_ASAP7_75t_L at the pins, arrives at 402.0 ps, +149.6 from the aim
    SRAM clocks: group 3 of 2 SRAMs, 1 chain buffers, BUFx12f_ASAP7_75t_L at the pins, arrives at 379.3 ps, +126.9 from the aim

The SRAM pins would have arrived 66 to 90 ps after the mean register, beyond
the 80 ps skew limit and with 50 ps of hold to buffer at every SRAM input.
Timing the R27 database at SS with placement parasitics showed the cause in
the gate itself: an ICGx1 takes 187 ps from CLK to GCLK into an SRAM clock pin
(25 fF). The run stopped after the tree step. The same database, with the 16
gates swapped in turn, gave these means:

=================== ================= ==================
Gate cell           CLK to GCLK (ps)  SRAM pin (ps)
=================== ================= ==================
ICGx1 (RVT)         186.9             398.5
ICGx2 (LVT)         82.4              294.1
ICGx4 (LVT)         53.8              265.5
ICGx4 (SLVT)        44.8              256.5
ICGx8DC (LVT)       32.5              246.8
ICGx8DC (SLVT)      26.7              241.1
=================== ================= ==================

3.2 R28: gates sized at placement
---------------------------------

R28 sizes the gates to ICGx8DC (LVT) as they are fixed, the fastest LVT gate,
which meets the aim with the branches' own chains:

::

    SRAM clocks: registers arrive at 303.6 ps on average, SRAMs aimed at 243.6
    SRAM clocks: group 1 of 2 SRAMs, 2 chain buffers, BUFx12f_ASAP7_75t_L at the pins, arrives at 245.7 ps, +2.1 from the aim
    SRAM clocks: group 2 of 12 SRAMs, 1 chain buffers, BUFx12f_ASAP7_75t_L at the pins, arrives at 250.3 ps, +6.7 from the aim
    SRAM clocks: group 3 of 2 SRAMs, 2 chain buffers, BUFx12f_ASAP7_75t_L at the pins, arrives at 246.9 ps, +3.3 from the aim

The table compares the two runs at the tree step (placement parasitics, SS)
and R28 after sign-off.

=================================== ============ ============ ============
Figure                              R27          R28, tree    R28, sign-off
=================================== ============ ============ ============
Gate CLK to GCLK, mean              186.9 ps     32.5 ps      --
SRAM pins against their aim         +126 to +150 +2 to +7     --
SRAM pins against mean register     +66 to +90   -50 to -55   see section 5
Setup WNS after repair              --           +17.8 ps     +23.1 ps
Hold buffers after repair           --           1,092        --
=================================== ============ ============ ============

The whole flow took about two minutes a run on eight threads. R28 reached
global route with 20 overflowing gcell edges after the router's extra
iterations, and detailed routing ended with no violation.

4 Sign-off of R28
=================

``signoff run signoff/similaun_dpd_lp.toml`` on R28 (without ``--release``,
with ``--record``) ended with

::

    SIGNOFF PASS similaun_dpd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives the worst slack of each mode and corner in ps.

========= ================ ================ ================ ================
Corner    Setup func       Setup shift      Hold func        Hold shift
========= ================ ================ ================ ================
SS        +23.1            +666.1           +31.8            +31.8
TT        +297.8           +779.3           +21.2            +21.2
FF        +369.3           +839.1           +12.7            +12.7
========= ================ ================ ================ ================

The goals read 602 cycles a row pair (at most 640), a die of 31,570 um²
(31,569 to 31,570), 43.97 mW (at most 50.0) and 14.45 mW of logic (at most
15.0). Synthesis gave 52,328 cells, 58,022 are placed, utilization is
54.20% at the floorplan and 54.98% after placement. Mutants: 29 of 30 caught
with one set aside by rule, and 20 of 20 in control logic, as for release
1.1. The survivor is the R bank read enable stuck at 1, listed in
``tb/pending`` as equivalent (``mutant-equivalent:r-bank-read-enable``): in
release 1.3 it also holds that bank's read gate open, which no port shows.
Coverage is 99.08% of lines and 99.24% of branches, as for release 1.1.

5 Clocks
========

The clock report on sign-off's SS parasitics counts 16 SRAM clock pins, all
behind a clock gate of their own:

::

    SRAM clock pins: 16, 16 of them behind a clock gate of their own
    core_clk registers and SRAM pins:    215.1 to    278.2, spread   63.1
    PASS every clock limit at SS

Insertion is 278.2 ps and skew 63.1 ps at SS over 11,897 registers and the 16
SRAM pins (release 1.1: 283.2 and 65.1 ps).

6 Power
=======

Sign-off's power check ran the workload (``test=workload``, 100.6 us) on the
final netlist with the TT libraries and the extracted parasitics:
43.97 mW against 83.89 mW for release 1.1 (R26). ``scripts/power_compare.py``
wrote the tables below from the two runs' ``power/instances.tsv`` and the
enable duty that ``make lp-clock-check`` counted on the same workload. Figures
rest on the fakeram views, which are estimates.

The SRAMs, in mW. View is the power of the fakeram Liberty view on the
workload's activity, Added the specification's figure for the macro.

=========================== ======== ======== ======= ===== =========== ====================
SRAM                        View R26 View R28 Leakage Added Counted R28 Enable high (%)
=========================== ======== ======== ======= ===== =========== ====================
u_capture/u_obs_a_mem/u_mem 2.819    0.145    0.129   4.000 4.145       clk 0.6
u_capture/u_obs_b_mem/u_mem 2.819    0.145    0.129   4.000 4.145       clk 0.6
u_capture/u_ref_a_mem/u_mem 2.819    0.145    0.129   4.000 4.145       clk 0.6
u_capture/u_ref_b_mem/u_mem 2.819    0.145    0.129   4.000 4.145       clk 0.6
u_solver/u_bank0/u_mem      5.518    0.754    0.129   1.500 2.254       rclk 11.5, wclk 11.4
u_solver/u_bank1/u_mem      5.515    0.561    0.129   1.500 2.061       rclk 7.9, wclk 8.0
u_solver/u_bank2/u_mem      5.514    0.598    0.129   1.500 2.098       rclk 8.6, wclk 8.7
u_solver/u_bank3/u_mem      5.514    0.636    0.129   1.500 2.136       rclk 9.3, wclk 9.3
u_solver/u_bank4/u_mem      5.515    0.674    0.129   1.500 2.174       rclk 10.0, wclk 10.0
u_solver/u_bank5/u_mem      5.515    0.713    0.129   1.500 2.213       rclk 10.7, wclk 10.7
=========================== ======== ======== ======= ===== =========== ====================

Before the change every SRAM pin had a rising edge in every cycle. The
saving is what the fakeram views charge for an idle clock edge. A
characterized SRAM view that conditions its clock energy on the enable would
charge less for an idle edge, so the same change would save less there.

The logic by unit, in mW (top holds the clock tree, the SRAM branch buffers
and the hold buffers that repair placed at the top level):

=============== ====== ====== ======
Unit            R26    R28    Change
=============== ====== ====== ======
u_solver        6.553  6.651  +0.097
top             3.587  3.404  -0.182
u_backsub       3.228  3.234  +0.006
u_capture       0.476  0.479  +0.003
u_lane_b        0.262  0.262  +0.000
u_lane_a        0.262  0.262  -0.000
u_basis         0.083  0.085  +0.001
u_regs          0.052  0.052  +0.000
u_status        0.011  0.011  +0.000
u_ring          0.006  0.006  -0.000
u_core_rst_sync 0.002  0.002  -0.000
all logic       14.523 14.449 -0.074
=============== ====== ====== ======

Sign-off splits the logic into clock 3.04 mW (release 1.1: 3.15), sequential
7.09 mW (7.08) and combinational 4.31 mW (4.29). The clock part falls
because the SRAM branch buffers no longer drive the SRAM pins in idle cycles,
and the 16 gates take 32.2 uW together: from 0.70 uW for a capture gate to
2.77 uW for bank 0's read gate. Leakage is 1.38 mW, as for release 1.1.

=================== ===== ===== ======
Part                R26   R28   Change
=================== ===== ===== ======
SRAM views          44.37 4.52  -39.85
SRAM added figures  25.00 25.00 +0.00
Logic               14.52 14.45 -0.07
Block               83.89 43.97 -39.92
=================== ===== ===== ======

Static drop at the workload's power is 0.49% on VDD (3.43 mV at
``u_solver/u_bank2/u_mem``) and 0.60% on VSS (4.19 mV at
``u_solver/_10314_``), against 1.59% and 1.94% for release 1.1.

7 Cells with tied inputs
========================

The 1.1 GHz grade's model miss on ``ring_in_valid`` comes from an OA33x2
whose three A inputs are on one net. ``scripts/tied_inputs.py`` counts such
cells: release 1.3's synthesized netlist has 7,630 cells with two or more
inputs on one net, release 1.1's 7,684, mostly AO32, OA332 and AO332 cells
where synthesis maps a smaller function onto a larger cell. A search of the
synthesis manual found no setting that removes them alone. Barring the
complex AO and OA cells from use would change the mapping of the whole
netlist, so it was not tried, and release 1.3 keeps release 1.1's mapping
style. Whether release 1.3's own hand-off models show such a miss is in
section 8.

8 Bench checks of the SRAM clock gates
======================================

``lp/macro_clock_check.sv`` is bound to the two SRAM models, so that it runs
alike on the RTL and on a netlist, with the bench's ungated core_clk and its
``scan_en`` as reference. For each of the 16 SRAM clock pins it checks that
the pin rises in exactly the cycles in which its enable at the SRAM, or
``scan_en``, was high before the core_clk edge (edge check), that every
SRAM input of that pin still holds its value from before the edge when the
pin rises (race check), and that no enable is high at an edge that
``scan_en`` opened (shift check). ``make lp-clock-check`` runs the locked
bench's workload test with it on the release 1.3 RTL. The table gives the
counts of that run, 100,624 judged cycles with ``scan_en`` low throughout.

========================= =============== =============== ===============
Pin                       Edges           Enabled cycles  Enable high
========================= =============== =============== ===============
each 256x128 clk (four)   606             606             0.60%
u_bank0 rclk / wclk       11,524 / 11,520 11,524 / 11,520 11.45 / 11.45%
u_bank1 rclk / wclk       7,920 / 8,000   7,920 / 8,000   7.87 / 7.95%
u_bank2 rclk / wclk       8,640 / 8,704   8,640 / 8,704   8.59 / 8.65%
u_bank3 rclk / wclk       9,360 / 9,408   9,360 / 9,408   9.30 / 9.35%
u_bank4 rclk / wclk       10,080 / 10,112 10,080 / 10,112 10.02 / 10.05%
u_bank5 rclk / wclk       10,800 / 10,816 10,800 / 10,816 10.73 / 10.75%
========================= =============== =============== ===============

The failing twins run the same test on faulty copies of the sources
(``lp/rtl_variant.py``). With the gate of ``u_obs_a_mem`` held open,
``make lp-clock-check-bad`` fails on that pin alone (100,625 edges against
606 enabled cycles). With that SRAM's gated clock passed through a
nonblocking stage, so that it rises after the registers that feed it have
taken their new values, ``make lp-race-check-bad`` reports a race on that
pin alone, at all 606 edges. A force on the gate's enable could not serve
as the first twin, because the simulator joins the wrapper's port and net
and the SRAM then saw its enable high too.

The same monitor passed on three netlists without delays and with the kit's
cell models: the synthesized netlist, the placed one and the final one, in
which each SRAM gate sits behind four or five clock tree buffers
(``make lp-clock-check-netlist``, ``make clock-check-final``). Each run gave
the RTL's counts and no edge, race or shift error. The capture SRAMs'
enable, write enable and address registers are clocked by core_clk itself,
one gate ahead of their SRAM's gated clock, while every other SRAM input is
launched behind a gate of its own. The monitor shows that no simulation
that was run reads those inputs early, but the clock structure alone does
not ensure it.

``make lp-shift-burst`` runs the locked bench inside ``lp/shift_burst_tb.sv``,
which raises ``scan_en`` for eight core cycles 16 ns after the bench has
driven the last sample that the capture stores. The capture ends nine
cycles after that sample, the basis generator reads sample set 0 four
cycles later and set 1 sixteen cycles after set 0, and in between no SRAM
access is due, so the window was placed from the bench's own event and the
RTL's schedule. Single-cycle bursts over every edge from 3,355.5 to
3,435.5 ns harmed the result only at the set 0 read and from 3,383.5 ns on.
The run passes, every gate is opened by ``scan_en`` for exactly eight
cycles, and every pin keeps the enabled counts of the run without a burst.
``make lp-shift-burst-bad`` ties every 128x64 ``wen_in``, and in a second
copy every 256x128 ``ce_in``, high at the SRAM while the gate keeps the
masked enable. Both runs fail, on the monitor's edge and shift checks. The
coefficients do not catch them: in the burst a tied SRAM repeats its last
write or reads the address that it last accessed, because the registers
that feed it change only when an access is issued. This weakness of the
burst test is listed here, and the monitor stands in for the comparison.

Sign-off's mutant draw on release 1.3 did not land on a gate's test enable,
so no mutant of that kind needed listing. It set one mutant aside by rule
(``~scan_en`` stuck at 1 in ``u_ref_a_mem``'s ``ce_in``, visible only in
shift), and its one survivor is the R bank read enable stuck at 1, listed
since release 1.1.

9 Worst paths
=============

``make lp-worst-paths`` on R28's sign-off parasitics gives the ten worst
setup endpoints of func at SS below, with the clock arrival at the launching
register (late, with the 5% OCV derate) and at the capturing register
(early, derated down), in ps. All ten lie in the solver, in engine 1's dot
products and the parameter unit's scaling.

==== ===== ======================================== ================================================== ====== =======
Rank Slack Startpoint                               Endpoint                                           Launch Capture
==== ===== ======================================== ================================================== ====== =======
1    23.1  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[35]`` 296.5  246.4
2    23.9  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[36]`` 296.5  246.3
3    26.7  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[26]`` 296.5  246.3
4    26.9  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[31]`` 296.5  253.7
5    27.4  ``u_solver/u_param/i_scaled_q[2]``       ``u_solver/u_param/i_raw_q[16]``                   293.0  245.5
6    28.1  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[32]`` 296.5  246.5
7    28.6  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[33]`` 296.5  246.4
8    29.6  ``u_solver/engine[1].u_engine/s_i_q[9]`` ``u_solver/engine[1].u_engine/u_dot_i/pair_q[30]`` 296.5  245.7
9    29.8  ``u_solver/engine[1].u_engine/c_q[9]``   ``u_solver/engine[1].u_engine/u_dot_q/pair_q[35]`` 296.0  252.6
10   30.0  ``u_solver/u_param/i_scaled_q[2]``       ``u_solver/u_param/i_raw_q[12]``                   293.0  245.5
==== ===== ======================================== ================================================== ====== =======

Every one of these paths is launched 40 to 50 ps later than it is captured.
About 27 ps of that is the derate, which moves a 270 ps clock arrival by
5% either way, and the rest is the tree's own spread between the two
registers. The worst hold endpoint of func at FF is
``u_solver/engine[0].u_engine/data_i1_q[0]`` at +12.7 ps, launched at
147.3 ps and captured at 171.7 ps. The crossings keep 666 ps of slack or
more against their 1,000 ps bound, and ``ring_in_valid`` keeps 4,049 ps of
input setup slack.

10 Hand-off
===========

``make lp-handoff`` wrote release 1.3's package into
``build/flow/handoff_lp`` from R28's layout and sign-off parasitics, with one
layout tool session for each mode and corner of the six timing views. Its
checks gave:

::

    PASS handoff-check: 6 reads within 2 ps of sign-off
    PASS handoff-models: every group of every view within its tolerance of flat timing
    abstract-compare: outline 224.856 x 140.4 um, 248 pins (2 supply), 280 shapes in the release
    abstract-compare: PASS, same outline and every pin on the same layer at the same place

The abstract was compared here with release 1.1's abstract of the release
run R26. Unlike the 1.1 GHz grade's, release 1.3's models agree with flat
timing on ``ring_in_valid`` too, so no model miss is listed for it.

11 Release runs, R29 and R30
============================

R29 was ``make release`` in a fresh clone of commit 84f274c with the four
sign-offs side by side on three threads each, while a CI run went on in
another clone. Memory ran out 20 minutes in, and the kernel stopped the
grade's sign-off:

::

    Out of memory: Killed process 3401 (python3) total-vm:12218724kB, anon-rss:8132256kB

The run was stopped and gave no result. Each sign-off process held 6 to
8.5 GB, with up to 4.6 GB more in its tool runs, on a 47 GB machine.
Commit 54f7ac0 runs the four sign-offs three at a time on four threads
each, release 1.3 first, and R30 is ``make release`` in a fresh clone of
that commit, with nothing else running.

R30 ran from 03:33 to 05:58 UTC (145 minutes) and ended with every step
passed. Its log reads:

::

    release of commit 54f7ac0, started 2026-12-25 03:33 UTC
    PASS handoff-check-1100
    PASS handoff-check-lp
    PASS handoff-check-eco
    PASS handoff-models-lp
    FAIL handoff-models-1100, a listed miss of tb/pending
    PASS handoff-models-eco
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    abstract-compare: PASS, same outline and every pin on the same layer at the same place   (grade)
    abstract-compare: PASS, same outline and every pin on the same layer at the same place   (release 1.3)
    release ended 2026-12-25 05:58 UTC

Release 1.3's own checks all passed in R30 (scan flush, reset from X, lane
report, layout targets and floorplan band, each with its twin, the clock
report's twin, ``lp-bench`` and the SRAM clock check on the final netlist),
and its abstract comparison's twin failed on the moved pin alone. The final
DEFs of all four layouts are byte-equal to R28's (release 1.3) and R26's
(base, release 1.1, grade), and every sign-off figure of the base, release
1.1 and the grade equals R26's. Sign-off's lock check had no locked copy in
the clone and was not applicable. The same check in the project checkout
passed.

12 Not run or open
==================

- The SRAM clock monitor and the shift burst run on the simulator in CI and
  among release 1.3's own checks, not in sign-off's bench. Both reach into
  the design (the monitor is bound to the SRAM models, and the burst drives
  the bench's ``scan_en`` from a top around the locked bench), which
  sign-off's bench does not take.
- The shift burst does not catch a tied-high SRAM enable through the
  coefficients, only through the monitor (section 8).
- The capture SRAMs' control registers are clocked one gate ahead of their
  SRAM's gated clock. No simulation that was run shows a race there, but the
  clock structure does not rule one out (section 8).
- The power figures rest on the fakeram views and are estimates. A
  characterized SRAM view that charges clock energy by the enable would show
  a smaller saving.
- The lane data-minus-clock spread at SS rose from 2.3 and 1.8 ps (release
  1.1) to 13.6 and 13.8 ps, against a limit of 60 ps. The lane registers
  were placed anew, and the cause was not looked into further.
- Sign-off's rtl check rests 738 of its 39,436 compare points on 20,000
  random cycles, not on a proof.
- The mutant survivor (R bank read enable stuck at 1) is the equivalent
  mutant listed since release 1.1. The cells with tied inputs stay
  (section 7).
