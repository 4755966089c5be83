.. ============================================================================
.. signoff_full_2.rst : confirming sign-off run, R14
.. ============================================================================

======================================
Run R14: confirming whole sign-off run
======================================

1 Run
=====

Commits after R13 changed the flow's reports, the own checks, the hand-off
rules and the documents, but no RTL, constraint or layout setting. To show
that the last commit still signs off, ``make signoff`` ran in a fresh clone
of commit cd5a5d4, with an empty build folder, on 4 cores. It rebuilt the
layout from the RTL, ran the sign-off command in both modes at SS, TT and
FF, then the clock report and the own checks.

2 Result
========

The verdict line of the command:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable only because the clone stood in a folder
without the locked limits beside it; it passed in R13. The record check
found every main figure within 2% of ``runs/signoff.csv``. The figures
equal those of R13 to the last digit, as the table shows, because the flow
runs on a pinned thread count.

=================================== ========= =========
Figure                              R13       R14
=================================== ========= =========
Setup slack, func, SS (ps)          +18.6     +18.6
Hold slack, worst, FF (ps)          +12.5     +12.5
Setup slack, shift, SS (ps)         +648.1    +648.1
core_clk mean insertion, SS (ps)    283.0     283.0
Static IR drop, worst rail          1.94%     1.94%
Placed cells                        58,114    58,114
DRC and router violations           0 and 0   0 and 0
Power, workload at TT (mW)          83.9      83.9
=================================== ========= =========

The clock report passed every clock limit at SS, TT and FF, and the own
checks passed 8 of 8 on the same layout, each with its failing twin.
The whole target took 54 min 11 s.
