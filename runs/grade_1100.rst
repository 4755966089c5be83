.. ============================================================================
.. grade_1100.rst : runs R21 to R26, the 1.1 GHz speed grade
.. ============================================================================

=============================================
Runs R21 to R26: the 1.1 GHz speed grade
=============================================

1 Grade
=======

Release 1.2 is the release 1.1 function (ID 0x5D02) laid out anew with
core_clk at 909 ps, in the die, core and pins of release 1.1. ``make grade``
synthesizes the patched source copy of release 1.1 with the grade's layout
constraints (``constraints/grade_1100``) and runs the flow with the grade's
settings (``flow/config_1100.mk``) into its own results folder. The settings
take release 1.1's die (224.856 x 140.400 um) and core (1.080 to 223.776 um
by 1.080 to 139.320 um) as fixed values and skip the outline sizing, and the
macro, pin, tap and grid scripts run unchanged on that outline.
``signoff/similaun_dpd_1100.toml`` signs the grade off with the grade's
locked limits and a ``[frozen]`` table that keeps outline and pins against
release 1.1's final DEF. The base and release 1.1 read none of these files.

2 Starting point, R21
=====================

``make grade-start`` times the release 1.1 layout (R20, rebuilt here with
the same cells, die and slacks) with the grade's func SDC on release 1.1's
sign-off parasitics at SS. The loss against 1,000 ps is
(1,000 - 909) - (30.0 - 27.3) = 88.3 ps, and the report reads:

::

    failing endpoints 353, worst -63.3 ps, total -11197.9 ps

    unit                                         endpoints  worst ps   total ps
    u_backsub/u_mult                                  8     -39.8     -101.9
    u_basis                                          11     -18.4      -57.3
    u_solver/engine[0].u_engine/u_dot_i              35     -58.6    -1342.4
    u_solver/engine[0].u_engine/u_dot_q              37     -50.6    -1221.7
    u_solver/engine[1].u_engine/u_dot_i              41     -63.3    -1572.2
    u_solver/engine[1].u_engine/u_dot_q              38     -58.5    -1395.0
    u_solver/u_param                                179     -55.9    -5416.6
    u_solver/u_sched                                  4     -31.9      -90.7

    cells      endpoints  worst ps   total ps
    12-15          37     -38.2     -632.1
    16-19         117     -56.9    -3408.7
    20-23         158     -58.6    -5423.7
    24-27          41     -63.3    -1733.4

The misses are the engines' dot products (151 endpoints), the parameter
unit (179) and a few paths of the back-substitution multiplier, the
scheduler and the basis generator. They are 12 to 27 logic cells deep,
buffers and inverters not counted. The report lists setup misses alone, and
none of them is a port, crossing or reset-pin path.

3 Closure run, R22
==================

Cause. Every failing cone was laid out for 1,000 ps: synthesis had mapped
it for that period and the flow's repair had stopped at that slack.

Fix. The plan's first steps were taken in one run. Synthesis ran at 909 ps
(synthesis estimated a 64 ps miss before layout), and the flow's timing repair
after the clock tree and after global routing did the threshold swaps, with
hold repair at SS and FF after each repair step, as in the base. Its
swaps fall on the cells of violating paths, and its power recovery after
global routing moved cells with slack back to a slower threshold. Against
the synthesized netlist, the final layout changed the threshold of 12,713
cells and the size of 1,399. Of the swaps, 9,965 lie in the parameter unit
(5,015), the two engines (4,448), the back-substitution multiplier, the
scheduler and the row store, and the rest in other units. Placement,
the clock tree and routing ran as in the base, with no setting changed.
The run met timing at global routing (+9.1 ps at SS, no negative slack),
so the later closure steps of the plan (placement of the engines beside
their banks, useful skew, a post-route ECO stage, a pipeline stage in the
RTL) were not needed and were not run. The flow's figures by stage, from
its own estimates with scan_en free:

=================================== ============ ========== ============
Stage                               WNS (ps)     TNS (ps)   Hold (ps)
=================================== ============ ========== ============
Global placement                    -2.3         -2.3       -9.5
Detailed placement                  -7.1         -77.4      -5.6
Global routing, after repair        +9.1         0          +15.0
Final report                        +15.4        0          +12.6
=================================== ============ ========== ============

Global routing ended with 10 overflowing tracks on 10 gcell edges after its
extra iterations (17 in the base), 0.0% of the die above full, and the
router left no violation after its fifth pass. The table compares the
grade with the release 1.1 layout at 909 ps. Sign-off's figures are at SS
for setup and at FF for hold.

=================================== ================== ==================
Figure                              R21 (release 1.1   R22 (grade)
                                    layout at 909 ps)
=================================== ================== ==================
Worst setup slack, func at SS       -63.3 ps           +21.1 ps
Total negative slack                -11,197.9 ps       0
Failing endpoints                   353                0
Worst hold slack, func and shift    +11.4 ps           +13.0 ps
SLVT share of standard cells        12.6%              25.2%
Utilization after placement         54.85%             54.93%
Cells, synthesized                  51,583             51,573
Standard cells after routing        57,801             57,738
Hold buffers                        937                826
Leakage at TT                       1.38 mW            1.44 mW
=================================== ================== ==================

The synthesized netlist at 909 ps is 62.3% RVT, 19.6% LVT and 18.0% SLVT,
and the final layout 55.5%, 19.3% and 25.2%. Leakage at TT grows by 5%,
and is 1.6% of the workload power.

4 Sign-off of R22
=================

The whole sign-off of R22 passed every check but ``record``, which failed
because ``runs/signoff.csv`` had no row for the grade yet. A run with
``--record`` on the checks that give figures wrote those rows. The base and
release 1.1 were signed off side by side with it on their rebuilt layouts
and passed. Worst slack by mode and corner, in ps:

========= ================ ================ ================ ================
Check     func SS          func TT          func FF          shift SS / TT /
                                                             FF
========= ================ ================ ================ ================
Setup     +21.1            +257.7           +320.2           +565.9 / +683.6
                                                             / +745.5
Hold      +34.9            +22.6            +13.0            +34.9 / +22.6 /
                                                             +13.0
========= ================ ================ ================ ================

The worst setup path runs from the engine's cosine register
``engine[1].u_engine/c_q[3]`` to ``u_dot_q/pair_q[31]`` through 22 logic
cells. Its launching register is clocked 48.8 ps later than its capturing
register (287.2 against 238.4 ps), so the tree costs it that much; the next
nine are in the parameter unit and the basis generator at +22.5 to +25.5 ps.
The worst hold path at FF is the shift path from
``u_param/cs_entry[2].value_q[40]`` to ``cs_entry[3]``. The crossing bounds
keep 565.9 ps or more, the reset-pin bounds 796.4 ps or more, and the lane
inputs 342.0 ps. Power on the workload at TT is 92.23 mW, of which 76.23 mW
is in the SRAMs (the views' own power at 908 ps plus the limits' 4.4 and
1.65 mW per macro) and 16.0 mW in the logic (83.89, 69.37 and 14.52 mW for
release 1.1). The static drop is 1.75% on VDD and 2.13% on VSS (1.59% and
1.94% for release 1.1).

The lane report on sign-off's extraction, in ps:

=================================== ======= ======= ======= =======
Figure                              SS      TT      FF      Limit
=================================== ======= ======= ======= =======
Lane A clock insertion              85.0    60.4    47.2    150
Lane A data minus clock spread      1.4     1.3     1.3     60
Lane B clock insertion              86.9    61.7    48.2    150
Lane B data minus clock spread      1.6     1.3     1.2     60
core_clk insertion                  275.2   203.9   166.7   350
core_clk skew, registers and SRAMs  71.4    50.7    41.9    80
=================================== ======= ======= ======= =======

The skew is 6.3 ps larger than release 1.1's 65.1 ps at SS, and the tree
carries no intentional skew. The own checks passed 8 of 8 on the grade,
each with its failing twin: scan flush, reset from X with ID 0x5D02, lane
report, and layout targets with utilization judged after placement against
58%.

5 Hand-off of the grade
=======================

The grade's package is built as release 1.1's, into
``build/flow/handoff_1100``, from the grade's layout and sign-off. Its six
stand-alone SDCs carry core_clk at 909 ps and every crossing and reset-pin
bound at 909 ps, and the read check found all six within 2 ps of sign-off.
``make abstract-compare`` found the grade's abstract equal to release 1.1's:

::

    abstract-compare: outline 224.856 x 140.4 um, 248 pins (2 supply), 280 shapes in the release
    abstract-compare: PASS, same outline and every pin on the same layer at the same place

Its failing twin moved ``orxa_i[3]`` by one M4 track (0.192 um) and failed on
that pin alone.

The comparison of the six timing models with flat timing failed on one
port group, ``ring_in_valid`` input setup on ``ring_clk``, in all six views:

::

    func_ss    -16.506 ps  ring_in_valid input_setup ring_clk   1096.4 % of tolerance
    func_tt    -11.399 ps  ring_in_valid input_setup ring_clk   757.2 % of tolerance
    func_ff     -8.222 ps  ring_in_valid input_setup ring_clk   546.1 % of tolerance

The shift views give the same figures. Every other figure was within its
tolerance. The worst flat path runs from ``ring_in_valid`` through the ring
node and the register bank to ``u_regs/flags_q[4]`` (4,001.0 ps of slack at
SS). Read in the layout tool, the same netlist, SPEF and SDC give 3,984.6 ps,
within 0.1 ps of the model's 3,984.5 ps. The two tools part on one gate of
the path, the OA33x2 ``u_regs/_256_``, whose three A inputs share one net:
117.2 ps in the layout tool and 101.9 ps in OpenSTA at the same input slew
(91.6 ps) and load (4.4 fF). The model therefore follows the writer's own
delay calculation and is pessimistic by that difference. The miss is listed
in ``tb/pending`` (``handoff-models-1100``) with these figures, and the
release run records it as a listed miss rather than stopping. Release 1.1's
models agreed within 0.6 ps on this group.

6 Release runs, R23 to R26
==========================

Each release run is ``make release`` in a fresh clone with an emptied
build folder. R23 (commit f5df94e) stopped at the grade's sign-off, which
found no design description, because only the layout target wrote it.
Commit 00d1c21 writes it from the grade's own targets first. R24 (commit
e9ad6ac) ended 50 minutes in when the machine was shut down, with the
sign-offs still running and no failure logged. R25 (commit eca15f4) passed
all three sign-offs and every own check, and stopped at the failing twin of
the grade's model comparison. That twin requires the three views that it
leaves untouched to pass, and they fail on the listed ``ring_in_valid``
group of section 5:

::

    FAIL handoff-models: func_ss ring_in_valid input_setup ring_clk: model 3984.525 ps, flat 4001.031 ps, -16.506 ps beyond 1.506 ps
    handoff-models-bad: an untouched view failed

Commit 315343b sets the groups of a listed miss aside in that test, and in
no other, and every other group of the untouched views must still pass. Run
on R25's package, the twin then failed as designed on the broken views,
with six failures of the listed group set aside. With no group listed
(release 1.1) it behaves as before.

R26 ran on commit d6d1cea from 23:20 to 01:02 UTC (102 minutes): the three
layouts in turn (6 minutes), the three sign-offs side by side on
three threads each, each followed by its clock report, own checks and
worst-path report, then both hand-offs side by side and the abstract
comparison. Its log:

::

    base (release 1.0 layout, signoff/similaun_dpd.toml):
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release 1.1 (signoff/similaun_dpd_eco.toml, --release):
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.2, the 1.1 GHz grade (signoff/similaun_dpd_1100.toml, --release):
    SIGNOFF PASS similaun_dpd_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS handoff-check-eco
    PASS handoff-check-1100
    PASS handoff-models-eco
    FAIL handoff-models-1100, a listed miss of tb/pending
    abstract-compare: PASS, same outline and every pin on the same layer at the same place

The own checks passed 8 of 8 on each of the three layouts. Sign-off's lock
check was not applicable in the clone, which has no locked copy beside it;
``signoff lock`` in the project's checkout passed (0 of 5 locked files
missing or changed). Every sign-off figure of the three reports equals
R25's except the simulators' run times, and the grade's final DEF is
byte-equal to R25's. The base and release 1.1 give the figures recorded
for them in ``runs/signoff.csv`` (cells, die, worst setup and hold slack,
power, wire length), which are R20's: setup at SS +25.0 ps in func and
+654.5 ps in shift, hold at FF +13.1 ps (base) and +11.4 ps (release
1.1), and for the change 63 cells added, 0 base cells moved and 178 nets
routed anew.

7 Not run or open
=================

- The SRAM figures (timing and power) rest on the typical-only fakeram
  views and are estimates.
- The plan's closure steps 4 to 7 were not run, because step 3 closed the
  grade at the first run.
- The grade's timing models are pessimistic by 8 to 17 ps on
  ``ring_in_valid`` input setup (section 5), a listed miss. OpenSTA's own
  model writer was tried on the same files of run R25 and did worse: 320
  port groups outside their tolerance, every one optimistic, by up to
  33.3 ps. Mapping that gate without tied inputs was not tried.
- The threshold swaps were left to the flow's repair, which also changed
  cells outside the failing cones of R21 (2,748 swaps) and moved some cells
  to slower thresholds in its power recovery. No swap was made by an own
  script.
