.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

=============================
Similaun-DPD design review
=============================

1 Findings
==========

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan was fixed as
stated. The last column names the test or run that covers the finding. Runs of
the testbench are named by their plusargs (``test=...``).

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
R1    A lane reset alone sends the FIFO write pointer   serious  Every crossing is reset by both of its domains    ``test=reset_lane``, ``test=reset_sweep``
      to zero while the read side still holds its              through synchronized copies and stays idle
      pointer, so the core reads stale words as                until both are released. A lane reset during
      samples. A ring reset alone toggles the start            capture ends it with LANE_RESET.
      handshake and the core loads reset values.
R2    Ring frames are executed by every node after the  serious  Frames carry an ANSWERED bit, set by the           ``test=ring``
      addressed one, because each passes HOP 0 on.               executing node. Answered frames pass unchanged.
R3    Setup writes land in an open handshake and are    serious  Setup registers stay in the ring domain. Writes   ``test=ring``
      torn, a START while busy overwrites SRAMs that             and START are refused while BUSY. The ring side
      the solve still reads, and a status read right             sets BUSY and the run number as it issues START.
      after START reports the previous run.
R4    R is never cleared, so a second solve sums both   serious  The six R banks are cleared during capture.       ``test=align`` (second_solve after
      runs and overflows 20 bits.                                                                                  another case, no reset between)
R5    A full-scale reference at ROWS = 1,021 gives      serious  Every row entry enters at 2^13 or less per        ``test=fullscale``
      R entries of twice the 20-bit range.                       component, bounding R at 370,700.
R6    A zero diagonal reaches the divider, which has    serious  R[k][k] = 0 gives w[k] = 0 exactly. A silent      ``test=silent``
      no seed for zero.                                          band writes the pass-through set (see S3).
                                                                 ROWS below 24 is refused.
R7    A core reset after the 10th of 48 writes leaves   serious  ``coef_last`` marks the 48th write, and the        ``test=coef_reset``
      the actuator with a mixed set.                             actuator applies a set only on it.
R8    A trunk along the south band and a balanced tree  serious  A trunk from the southeast pin to a root at the   lane report on the extracted layout
      give about 400 to 440 ps of core insertion.                centre of the sinks, LVT clock buffers, clock     (not run yet)
                                                                 wire on M5/M6, SRAM clock pins facing south.
R9    An own trunk with gated branches left to the      serious  The tree builder balances everything below the    lane report and sign-off clocks check
      builder gave 84 ps of skew against 80.                     root with every gate's net listed, at most one    (not run yet)
                                                                 gate level per sink.
R10   With scan_en held at 1, no edge passes an ICG in  serious  The flow's SDC leaves scan_en free. Only the two  sign-off hold in shift mode at FF
      the flow's timer, so shift hold is never                   sign-off mode SDCs hold it.                       (not run yet)
      repaired.
R11   Cells and area were undercounted, with 27         serious  The basis generator time-shares four              first synthesis cell count by unit
      parallel basis multipliers idle 97% of the time.           multipliers. ENGINES is set from the first        (runs/)
                                                                 synthesis.
R12   Swapping flops to scan flops after a floorplan    serious  The core is sized with every flop counted as its  floorplan check in CI
      sized on the plain netlist starts it at 57%.               scan flop.
R13   A parameter unit that alternates bands one        minor    The parameter unit accepts an operation in any    solver schedule model at ENGINES 1 to 3;
      operation at a time needs 528 cycles a row at              cycle from any row in flight.                     ``test=workload``
      ENGINES = 3.
R14   The plan named an open simulator for the          minor    The testbench runs on the project's simulator     ``make bench``
      testbench.                                                 and also builds under Verilator.
===== ================================================= ======== ================================================= ==========================================

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan and
was fixed in the specification before the units were written.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
S1    The start can take effect one sample earlier or   serious  Running sample counters on all three streams,     ``test=align`` with no allowance
      later relative to the observed stream, so the              zeroed together after any core or lane reset.
      same DELAY pairs samples differently in each               The observed capture starts at the first
      capture and the lanes can slip separately.                 reference count plus DELAY.
S2    After a core reset alone the ring side stays      serious  Either reset aborts the run. The core stops       ``test=reset_core``, ``test=reset_ring``
      BUSY forever. After a ring reset alone a new               without ``coef_last`` on its copy of the ring
      START is accepted while the old solve runs.                reset. The ring side clears BUSY and sets
                                                                 ABORTED on its copy of the core reset.
S3    With one band silent, ``coef_last`` (index 47)    serious  All 48 coefficients are always written, with      ``test=silent``
      is never sent or is sent with a partial set.               ``coef_last`` on index 47. A silent band sends
                                                                 its pass-through set and reports SILENT.
S4    A ring node leaving reset in the middle of a      serious  A frame is two words with valid high and at       ``test=ring``, ``test=reset_ring``
      frame takes a data word as a header.                       least one idle cycle between frames. After
                                                                 reset a node drops words until valid is low.
===== ================================================= ======== ================================================= ==========================================
