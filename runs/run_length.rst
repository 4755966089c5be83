.. ============================================================================
.. run_length.rst : simulation runs behind the run length bound
.. ============================================================================

===========================================
Simulation runs behind the run length bound
===========================================

1 Cause
=======

The specification's section 1 gave the time from START to ``coef_last`` as
ROWS row pair periods and about 22,800 core cycles more. That figure had no
term for DELAY and was not a bound. The capture waits for observed sample
N0 + DELAY + 1,023, which comes one lane clock period after the one before,
so every count of the larger DELAY adds about two core cycles at 1.0 GHz.
Section 1 now gives a bound in lane clock periods for the capture and in
core cycles for the rest, with the figures below.

2 Runs
======

The bench runs ``workload``, ``fullscale``, ``align`` and ``bands`` were
run under Verilator on the RTL at commit 9ec3891 with ENGINES set to 1, 2
and 3, at a core period of 1.0 ns, and at 0.909 ns for two and three
engines. The same four runs were repeated on release 1.5's delivered source
copy (run flags' mend included) at two engines and gave the same cycle
counts. A monitor was added to a copy of the testbench for these runs and
was not kept. It recorded the ring edge that executed START, the core's run
start, the pin edge of the last observed sample that the capture stored, the
end of the capture, the solver's done and ``coef_last``. Every run ended with
BENCH PASS, 15 cases at each engine count.

The table gives the cycles from the end of the capture to the solver's done,
over ROWS of 24, 32, 48, 64 and 1,021, and the cycles from the solver's done
to ``coef_last``.

======= ================ ===================== ===================== ================
ENGINES End of capture   Back-substitution,    Back-substitution,    Row pair period
        to solver done   both bands solved     one band silent       (workload)
======= ================ ===================== ===================== ================
1       1,200 ROWS + 140 20,076 to 20,099      9,547 to 9,549        1,200
        or + 141
2       602 ROWS + 220   20,076 to 20,096      9,542 to 9,569        602
3       412 ROWS + 280   20,079 to 20,098      9,538 to 9,561        412
        or + 281
======= ================ ===================== ===================== ================

The solver's cycles differ by one cycle at most between data sets. Back-substitution
spreads over 23 cycles, because the coefficient stores rotate freely through
24 positions and the sequencer waits for its column or row to come round.
Each division takes the same cycles whatever the divisor, since the
normalizing shifts and the final shifts add up to 21 cycles. A zero divisor
skips the division, and a silent band skips its solve, so both shorten the
run. The bound therefore takes 20,099 cycles for back-substitution.

The last observed sample crossed into the core domain and ended the capture
8.1 to 9.0 ns after its pin edge at 1.0 GHz and 7.5 to 8.4 ns at 0.909 ns,
in the runs whose capture a lane ended. START took effect in the core 3.0 to
4.0 ns after the ring edge that executed it, in the ``sweep_start`` and
``align`` runs.

3 Bound
=======

At three engines the largest sum is 412 ROWS + 281 + 20,099 cycles after
the capture, and the crossing adds up to about 9 ns. Counting the capture as
1,024 + D lane clock periods instead of 1,023 + D gives 2 ns of that back,
so 20,400 cycles cover one to three engines at either core clock, with 13
cycles to spare at three engines on the largest crossing seen.

4 Not checked
=============

- No run fed all three streams at their full rate from equal counts. The
  bench's reference delivers about one sample every two core cycles, and in
  some runs the reference ended the capture. The capture term rests on the
  capture's rule (specification, section 3) and on the crossing measured
  above, not on an end-to-end run at full rate.
- The spread of back-substitution over 23 cycles is argued from the RTL and
  matches the range seen, 20,076 to 20,099 cycles, but no run forced each of
  the 24 positions.
- The solver schedule model prints 1,204 cycles a row pair at one engine,
  where the RTL takes 1,200. Two and three engines agree (602 and 412).
