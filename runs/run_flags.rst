.. ============================================================================
.. run_flags.rst : runs R53 to R57, run flags kept through a core reset
.. ============================================================================

===========================================================
Runs R53 to R57: run flags kept through a core reset
===========================================================

1 Fault
=======

STATUS must show a run that a core reset meets at its end either as done,
with that run's own flags, or as aborted (interface document, sections 3
and 4). Every layout up to release 1.6 as signed off in R52 could instead
read DONE with flags that the run did not have. The run status block
cleared its six flags one register after the core reset reached it, while
the ring side takes the flags on the done toggle and masks that toggle only
with its own synchronized copy of the core reset, which comes 10 to 30 ns
later. A toggle already inside the ring's synchronizer when the reset came
was then taken with the flags at zero. The comment above the done toggle
said that the ring saw the reset first, which holds for the toggle alone.

The bench sweeps of section 3 show the fault on the release 1.5 RTL as it
was (Verilator, 1.0 GHz):

::

    BENCH FAIL [433661.087 ns] silent_a, core reset 4.1 ns after coef_last: STATUS after the core
      reset is 0xd002 (RUN 13 DONE), expected RUN 13 and DONE with flags 0x08, or ABORTED
    BENCH FAIL [507233.945 ns] saturate, core reset 11.3 ns after coef_last: STATUS after the core
      reset is 0xf002 (RUN 15 DONE), expected RUN 15 and DONE with flags 0x01, or ABORTED
    BENCH FAIL [133952.081 ns] lane B reset in a capture, core reset 25.7 ns after it: STATUS after
      the core reset is 0xc002 (RUN 12 DONE), expected RUN 12 and DONE with flags 0x20, or ABORTED

Six of the twelve steps of each sweep failed, at 4.1 to 22.1 ns after
``coef_last`` and at 7.7 to 29.3 ns after the lane pin, and the grade's RTL
failed at 7.7 to 25.7 ns and 11.3 to 29.3 ns. Sign-off's crossing check
had passed on the waiver that the flags are held until the ring side takes
them, which the core reset made untrue.

2 Mend
======

The flags are now cleared by a start or by the ring reset's core copy, and
a core reset leaves them (``flags/rtl.patch``, applied after the patches of
each delivered release). The ring reset also gives them a value at
power-up, and the ring side never takes them before a run's done toggle.
The comment above the done toggle and the crossing waiver of each
configuration now say what holds. Releases 1.0 to 1.4 keep the fault,
because their layouts are frozen.

The grade and release 1.6 are synthesized and laid out anew from the
mended RTL with their own scripts, unchanged. Release 1.5 stays a
metal-only change of release 1.4's final layout. In the synthesized netlist
the flags are enabled by one AND2 of the inverted core reset stage and the
inverted start, which feeds nothing else. The spare patch finds that gate
by its function, checks that its output reaches the six flag flops alone,
and moves its core reset input to the nearest net that carries the
inverted ring reset copy, 7 um away:

::

    pin moved              u_status/_35_/A from u_status/_02_ to net754
    pins moved: 1
    nets touched: 79

No cell is added, and the two nets are routed with the 77 of the REFUSAL
change. Sign-off's equivalence of the changed layout against the mended
RTL and its frozen check passed in R53 (nets rerouted 79, the goal now 79).

3 Test
======

The bench patch of the mend (``flags/bench.patch``) adds two sweeps to
existing runs, since the bench has its twelve runs already.
``test_core_reset`` runs twelve whole runs of the cases ``saturate``,
``silent_a`` and ``silent_b`` in turn, each with a 40 ns core reset 0.5 to
40.1 ns after the core edge that samples ``coef_last``, in steps of
3.6 ns. ``test_lane_reset`` ends twelve captures with a reset of lane A or
B in turn and puts a 40 ns core reset 0.5 to 40.1 ns after the lane pin.
After each reset STATUS must read DONE with the run's own flags and nothing
else, or ABORTED with no flag, with BUSY 0 and the run number of the run.
Both sweeps fail on the RTL without the mend, on both stacks, and pass with
it. With the mend the 1.0 GHz RTL reads ABORTED at 0.5 ns and the grade's at
0.5 and 4.1 ns, and every later step reads DONE with the right flags. The
twelve runs take 34.2 s in Verilator at 1.0 GHz, against 28.1 s before.

Where DONE comes was read in a simulation of the bench's runs with a
monitor on the register bank: 26.7 and 29.1 ns after ``coef_last`` rose,
and 31.7 and 36.1 ns after a lane pin fell that ended a capture. The
interface gives four ring cycles.

4 Runs
======

The table gives the runs of the mend. R53 built the three mended layouts
on a new machine, after the base and releases 1.1, 1.3 and 1.4 had been
rebuilt there equal to R43's files. Its sign-off was partial: design,
equivalence and frozen on release 1.5, and slack and electrical on the
grade and release 1.6.

====== ============================================ ==================================================
Run    Change                                       Result
====== ============================================ ==================================================
R53    mended RTL; grade and release 1.6 laid out   release 1.5: equiv and frozen pass, 79 nets
       anew, release 1.5 one pin more               rerouted; release 1.6: setup +35.7 ps, hold
                                                    +13.6 ps, 8 overflow edges; grade: setup
                                                    +17.8 ps at 909 ps, hold +13.4 ps, 7 edges
R54    ``make release`` on e9fa705                  release 1.5 SIGNOFF PASS with the release bars;
                                                    release 1.6 failed its record check, so the run
                                                    stopped before the grade and the base
R55    release 1.6 sign-off with ``--record`` on    SIGNOFF PASS, 28 passed; the record row renewed
       R53's layout
R56    ``make release`` on 714f48d                  releases 1.1, 1.3, 1.4 equal to R43's files;
                                                    base, release 1.5 and release 1.6 SIGNOFF PASS
                                                    with their own checks; the grade failed its
                                                    record check alone (synthesis cells), so the run
                                                    stopped before its hand-off steps
R57    the grade's record cell count renewed        SIGNOFF PASS with the release bars, 30 passed
       (size-only run with ``--record``); the       (lock among them, in the project's checkout)
       grade's release sign-off on R56's layout
====== ============================================ ==================================================

R54 failed on one line:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 3.6778e+05, recorded as 3.808e+05 (within 7.62e+03)

The mended netlist is a new synthesis (52,440 cells against 52,020), and
its layout has 13 mm less wire than R52's, outside the record's 2% band.
Every other figure stayed within it. R55 signed off the same layout, whose
final DEF is byte-equal to R54's, with ``--record``, and the new row was
committed before R56.

R56 ran ``make release`` in a fresh clone of 714f48d with an emptied build,
on a 47 GB machine without swap, from 13:04 to 15:17 UTC. It rebuilt the
seven layouts and found the final DEF, GDS and netlist of releases 1.1, 1.3
and 1.4 equal to R43's, with sign-off 1.6d and all 197 kit files as in R43
and no setting line of their configurations and constraints changed, so
R43's sign-off of them stands; the hash twin and the settings twin failed
as they must. It signed off releases 1.6 and 1.5, then the grade and the
base, two at a time:

::

    SIGNOFF PASS similaun_dpd_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS similaun_dpd_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL similaun_dpd_1100 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
            fail synth_cells: 52684, recorded as 51573 (within 1.03e+03)
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The peak memory of the sign-offs was 14.0 GB (release 1.6), 19.0 GB
(release 1.5), 19.5 GB (the grade) and 17.2 GB (the base), and 28.6 GB on
the machine. The grade's failure stopped the run before its hand-off steps,
which were then run in the same clone and build: the packages of releases
1.6 and 1.5 with their read checks, model comparisons, model twins and
reset-pin twins, the chain table check of release 1.6 and its twin, and the
pin order against release 1.5's abstract (248 items) and its twin, all of
which passed. The base's own checks of R56 were disturbed by a second copy
of them started by hand in the same folders (its lane report read a
half-written file), and were run again alone: eight passed with their
twins. Release 1.6 passed its fourteen own checks, release 1.5 its
seventeen, and the grade its eight on R56's sign-off output. R57 then
signed off the grade's layout of R56 with the release bars (peak 16.7 GB)
after a size-only run had renewed its recorded cell count. The release
packages were written once, so their byte-for-byte repeat was not checked
in these runs.

The table compares the mended layouts with the figures they replace, at SS
for setup and at FF for hold, with power at TT.

====================================== ================= ================= ================= =================
Figure                                 Release 1.5,      Release 1.5,      Release 1.6,      Release 1.6,
                                       R43               R56               R52               R56
====================================== ================= ================= ================= =================
Synthesized cells                      52,020            52,440            52,020            52,440
Setup slack, func, SS                  +28.7 ps          +28.7 ps          +21.5 ps          +35.7 ps
Setup slack, shift, SS                 +661.4 ps         +661.4 ps         +671.2 ps         +668.9 ps
Hold slack, FF                         +12.3 ps          +12.3 ps          +12.3 ps          +13.6 ps
core_clk insertion / skew, SS          279.3 / 66.3 ps   279.3 / 66.3 ps   277.9 / 69.5 ps   271.2 / 65.4 ps
Lane insertion, SS, A / B              85.4 / 86.3 ps    85.4 / 86.3 ps    83.0 / 80.3 ps    84.2 / 82.8 ps
Workload power / logic power           44.45 / 14.93 mW  44.45 / 14.93 mW  44.31 / 14.79 mW  44.44 / 14.92 mW
Static drop, VDD / VSS                 0.53 / 0.71%      0.53 / 0.71%      0.82 / 0.74%      0.78 / 0.86%
Wire length                            372.07 mm         372.07 mm         380.8 mm          367.8 mm
Global-route overflow                  --                --                6 edges           8 edges
Nets routed anew                       77                79                --                --
====================================== ================= ================= ================= =================

Release 1.5's netlist in the layout keeps release 1.4's cells, so only its
reference for equivalence grew with the new synthesis. The grade, laid out
anew at 909 ps, is compared with R43's figures below.

====================================== ================= =================
Figure                                 Grade, R43        Grade, R56
====================================== ================= =================
Synthesized cells                      51,573            52,684
Setup slack, func / shift, SS          +21.1 / +565.9 ps +17.8 / +542.4 ps
Hold slack, SS / FF                    +34.9 / +13.0 ps  +36.0 / +13.4 ps
Workload power / logic power           92.2 / 16.0 mW    92.3 / 16.0 mW
Static drop, VDD / VSS                 1.75 / 2.13%      1.75 / 2.13%
Wire length                            356.3 mm          359.8 mm
Global-route overflow                  10 edges          7 edges
====================================== ================= =================

5 Not checked
=============

- The sweeps place the core reset every 3.6 ns, each at one phase of the
  ring clock against the core clock, so the outcome is checked at twelve
  points of each sweep rather than at every phase. The bound of 12 ns in
  the interface, within which ABORTED may still be read, comes from the
  synchronizer path (a core reset reaches the ring side's copy within
  about three core cycles and two ring edges) and is not swept at every
  phase either. The sweeps saw ABORTED at 0.5 ns (1.0 GHz) and at 0.5 and
  4.1 ns (the grade).
- Sign-off's mutant draw of R53's checks put one mutant in the run status
  block (``solved_end`` in the SILENT_B term, caught by the bands run) and
  none in the new clear term.
- Power-up without a ring reset leaves the run flags unknown until the
  first start. The ring side never takes them before a run's done toggle,
  and the four-state reset check, which asserts every reset, sees no
  unknown output.
- Releases 1.0 to 1.4 keep the fault, and their configurations keep the
  waiver that R43 signed off; the base's configuration states the fault in
  its waiver.
