.. ============================================================================
.. release_1_0.rst : release run R17, release 1.0
.. ============================================================================

========================
Run R17: release 1.0 run
========================

1 Run
=====

``make release`` ran in a fresh clone of commit d5d0fee with an empty
build folder, on 4 cores for sign-off and 8 for the layout flow. It checked
that the checkout was clean, rebuilt the layout from the RTL at commit
1362f82, ran ``signoff run signoff/similaun_dpd.toml --release``, the clock
report, the own checks (the lane report among them), the worst-path report,
the hand-off package and its SDC read check, and stopped at nothing. It
started at 05:04 UTC and ended at 06:16 UTC, 71 min 47 s in all. An
earlier start on commit 7a7688b was stopped after about 20 minutes, because the
read check had meanwhile failed on the R16 netlist (five unconnected adder
carries raised a not-found warning). Commit d5d0fee mends the check, and
the read of the R16 package then passed.

2 Result
========

The verdict of the release bars, from the release log:

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS similaun_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing that the plain run R16 had not, and every
figure of the run equals R16's except the simulator's run time, so
``signoff/pending`` stays empty. The record check, not applicable in R16,
found all 16 main figures within 2% of ``runs/signoff.csv``.

The own checks, from the same log:

::

    check-scan           PASS     5 s
    check-scan-bad       PASS     5 s
    check-reset-x        PASS     4 s
    check-reset-x-bad    PASS     6 s
    lane-report          PASS   364 s
    lane-report-bad      PASS   222 s
    check-targets        PASS     9 s
    check-targets-bad    PASS    10 s

The read check of the hand-off SDCs, from ``make handoff-check``:

::

    func   SS     setup             25.00       25.00     0.00  ok
    func   FF     hold              13.14       13.14    -0.00  ok
    shift  SS     setup            654.50      654.50     0.00  ok
    shift  FF     hold              13.14       13.14    -0.00  ok
    PASS handoff-check: 6 reads within 2 ps of sign-off

3 Hand-off package
==================

The package was written to ``build/flow/handoff``. The table lists its
files with their sizes, as its manifest gives them with their SHA-256.

================================= ============== ==============================
File                              Size (bytes)   Content
================================= ============== ==============================
``similaun_dpd.gds``              112,868,018    layout
``similaun_dpd.lef``              39,457         abstract
``similaun_dpd.v``                13,076,938     final netlist
``similaun_dpd.spef``             107,350,973    sign-off's extraction, one
                                                 file for all corners
``lane_report.txt``               2,348          lane report
``similaun_dpd_func_ss.lib``      660,187        timing model, func, SS
``similaun_dpd_func_tt.lib``      662,366        timing model, func, TT
``similaun_dpd_func_ff.lib``      656,422        timing model, func, FF
``similaun_dpd_shift_ss.lib``     674,086        timing model, shift, SS
``similaun_dpd_shift_tt.lib``     675,993        timing model, shift, TT
``similaun_dpd_shift_ff.lib``     669,951        timing model, shift, FF
``similaun_dpd_func_ss.sdc``      10,026         constraints, func, SS
``similaun_dpd_func_tt.sdc``      10,029         constraints, func, TT
``similaun_dpd_func_ff.sdc``      10,029         constraints, func, FF
``similaun_dpd_shift_ss.sdc``     8,340          constraints, shift, SS
``similaun_dpd_shift_tt.sdc``     8,343          constraints, shift, TT
``similaun_dpd_shift_ff.sdc``     8,343          constraints, shift, FF
``manifest.txt``                  1,749          sizes and SHA-256 of the above
================================= ============== ==============================

The core_clk insertion that the integration notes give to the chip, at
the port registers and midway between early and late arrival, is 270.6 to
272.8 ps at SS, 201.3 to 204.6 ps at TT and 162.7 to 166.7 ps at FF, with
every register within 280.8, 208.7 and 169.5 ps.

4 Not checked
=============

The release bars ran the DRC deck on the same 69 of the die's 345 windows
as the plain run, and did not judge 56,388 markers of the 15 rules that
stock blocks break. The rtl check rests 746 of its 39,408 compare points
on random runs (an earlier version of this record gave 734, the figure of
R14's netlist). Every SRAM timing and power figure rests on typical-only
fakeram views. The timing models were not compared with flat timing of the
block, and no STA tool other than OpenSTA read the SDCs. The failing twin
of the read check, ``make handoff-check-bad``, is not part of the release
target; it was run on the R16 package and failed on both broken copies as
it must. The GDS was not compared with the abstract.
