.. ============================================================================
.. design_review.rst : findings of the design reviews and their cover
.. ============================================================================

=============================
Similaun-DPD design review
=============================

1 Findings
==========

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan was fixed as
stated. The last column names the test or run that covers the finding. Runs of
the testbench are named by their plusargs (``test=...``) and layout runs by
their number in ``runs/runs.rst``.

.. list-table:: First review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - R1
   - A lane reset alone sends the FIFO write pointer to zero while the read side still holds its pointer, so the core reads stale words as samples. A ring reset alone toggles the start handshake and the core loads reset values.
   - serious
   - Every crossing is reset by both of its domains through synchronized copies and stays idle until both are released. A lane reset during capture ends it with LANE_RESET.
   - ``test=lane_reset``, ``test=sweep_start``, lane FIFO sweep points in ``test=align`` and ``test=bands``
 * - R2
   - Ring frames are executed by every node after the addressed one, because each passes HOP 0 on.
   - serious
   - Frames carry an ANSWERED bit, set by the executing node. Answered frames pass unchanged.
   - ``test=ring``
 * - R3
   - Setup writes land in an open handshake and are torn, a START while busy overwrites SRAMs that the solve still reads, and a status read right after START reports the previous run.
   - serious
   - Setup registers stay in the ring domain. Writes and START are refused while BUSY. The ring side sets BUSY and the run number as it issues START.
   - ``test=ring``
 * - R4
   - R is never cleared, so a second solve sums both runs and overflows 20 bits.
   - serious
   - The six R banks are cleared during capture.
   - ``test=align`` (second_solve right after another case, without a core reset)
 * - R5
   - A full-scale reference at ROWS = 1,021 gives R entries of twice the 20-bit range.
   - serious
   - Every row entry enters at 2^13 or less per component, bounding R at 370,700.
   - ``test=fullscale``
 * - R6
   - A zero diagonal reaches the divider, which has no seed for zero.
   - serious
   - R[k][k] = 0 gives w[k] = 0 exactly. A silent band writes the pass-through set (see S3). ROWS below 24 is refused.
   - ``test=bands``, ``test=ring`` (ROWS = 23 refused)
 * - R7
   - A core reset after the 10th of 48 writes leaves the actuator with a mixed set.
   - serious
   - ``coef_last`` marks the 48th write, and the actuator applies a set only on it.
   - ``test=core_reset``
 * - R8
   - A trunk along the south band and a balanced tree give about 400 to 440 ps of core insertion.
   - serious
   - A trunk from the southeast pin to a root at the centre of the sinks, LVT clock buffers, clock wire on M5 and M6, SRAM clock pins facing south.
   - lane report and clock report of run R13: 290.3 ps at SS
 * - R9
   - An own trunk with gated branches left to the builder gave 84 ps of skew against 80.
   - serious
   - The tree builder balances everything below the root, at most one gate level per sink. Listing the gated nets to the builder was tried and left them unbalanced (``runs/clock_trunk.rst``), so it balances them unlisted.
   - run R13: 18.3 ps over the registers, 62.0 ps with the SRAM pins
 * - R10
   - With scan_en held at 1, no edge passes an ICG in the flow's timer, so shift hold is never repaired.
   - serious
   - The flow's SDC leaves scan_en free. Only the two sign-off mode SDCs hold it.
   - run R13: shift hold at FF +12.5 ps
 * - R11
   - Cells and area were undercounted, with 27 parallel basis multipliers idle 97% of the time.
   - serious
   - The basis generator time-shares four multipliers. ENGINES is set from the first synthesis.
   - ``runs/synth_cells.rst``
 * - R12
   - Swapping flops to scan flops after a floorplan sized on the plain netlist starts it at 57%.
   - serious
   - The core is sized with every flop counted as its scan flop.
   - floorplan check in CI (54.07% in run R13)
 * - R13
   - A parameter unit that alternates bands one operation at a time needs 528 cycles a row at ENGINES = 3.
   - minor
   - The parameter unit accepts an operation in any cycle from any row in flight.
   - ``model/solver_schedule.py`` at ENGINES 1 to 3 (1,204, 602 and 412 cycles), ``test=workload``
 * - R14
   - The plan named an open simulator for the testbench.
   - minor
   - The testbench runs on the project's simulator and also builds under Verilator.
   - ``make bench``, ``make bench-verilator``

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan and
was fixed in the specification before the units were written.

.. list-table:: Second review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - S1
   - The start can take effect one sample earlier or later relative to the observed stream, so the same DELAY pairs samples differently in each capture and the lanes can slip separately.
   - serious
   - Running sample counters on all three streams, zeroed together after any core or lane reset. The observed capture starts at the first reference count plus DELAY.
   - ``test=align`` with no allowance
 * - S2
   - After a core reset alone the ring side stays BUSY forever. After a ring reset alone a new START is accepted while the old solve runs.
   - serious
   - Either reset aborts the run. The core stops without ``coef_last`` on its copy of the ring reset. The ring side clears BUSY and sets ABORTED on its copy of the core reset.
   - ``test=core_reset``, ``test=ring_reset``
 * - S3
   - With one band silent, ``coef_last`` (index 47) is never sent or is sent with a partial set.
   - serious
   - All 48 coefficients are always written, with ``coef_last`` on index 47. A silent band sends its pass-through set and reports SILENT.
   - ``test=bands``
 * - S4
   - A ring node leaving reset in the middle of a frame takes a data word as a header.
   - serious
   - A frame is two words with valid high and at least one idle cycle between frames. After reset a node drops words until valid is low.
   - ``test=ring``, ``test=ring_reset``

3 Layout review
===============

A review of the layout of run R14 and of its records found the cases below.
The closing sign-off run R16 and the release run R17, both passed, cover
the findings below as the table names.

.. list-table:: Layout review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - L1
   - The record of the whole sign-off run gives the worst slack of each mode and corner but not the worst paths, so a later run cannot be compared with it path by path.
   - minor
   - The worst-path report of the whole sign-off run is added to its record.
   - the closing sign-off run, R16
 * - L2
   - In the functional mode ``scan_out`` of chains 0 to 6, 9 and 10 stays unknown after every reset, because each shows its chain's last flop and no reset clears those flops. The four-state reset check of R14 saw it in all 1,033 samples and passed, since it did not judge ``scan_out``. A chip-level simulation from X carries the unknown into the chip's test logic.
   - major
   - Each chain ends on a flop that its domain's reset clears, chosen by a query in the scan stitching. The four-state reset check judges ``scan_out``.
   - ``make check-reset-x`` on the final netlist of R16, ``runs/scan_out_reset.rst``
 * - L3
   - The cell record said that ``ENGINES`` = 2 was the only value meeting both the 640-cycle period and the size. The 640 cycles are the specification's period for two engines, and one engine meets its own period of about 1,240 cycles with 1,204.
   - minor
   - ``runs/synth_cells.rst`` states the choice on synthesized counts.
   - ``runs/synth_cells.rst``
 * - L4
   - The records give 69.4 mW for the ten SRAMs, while the specification's figures add to 25 mW, and no record says why.
   - minor
   - The power breakdown record splits the SRAM figure into the views' own power and the specification's figures, per macro and per rail.
   - ``runs/power_breakdown.rst``

4 Hand-off review
=================

A review of the hand-off package and of the integration notes against what
the chip needs found the cases below.

.. list-table:: Hand-off review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - H1
   - The hand-off SDCs source a Tcl file from the sign-off command's installation, which exists only on this machine, and take the reference, coefficient, ring and scan port arrivals from its procedure, so no timing tool elsewhere can read them.
   - major
   - Per mode and corner SDCs with the port arrivals resolved to plain figures.
   - ``make handoff-check``, with its failing twin ``make handoff-check-bad``
 * - H2
   - The hand-off holds one timing model per corner, written from the func SDC, which drops the setup check from ``scan_in``. Chip scan shift timing then has no setup arc at ``scan_in``.
   - major
   - Six Liberty models, func and shift at SS, TT and FF.
   - ``make handoff``
 * - H3
   - The integration notes give only the 350 ps limit of core_clk insertion, not the block's insertion at each corner, which the actuator's clock must match for the synchronous crossing.
   - major
   - The notes give core_clk insertion per corner from the release run.
   - the release run, R17
 * - H4
   - The notes name ``build/handoff`` and one SPEF per corner, while ``make handoff`` writes ``build/flow/handoff`` and one SPEF.
   - minor
   - The notes name ``build/flow/handoff`` and one SPEF from sign-off's extraction, whose three corners are identical.
   - ``make handoff``

5 Release 1.1 change
====================

The plan for the release 1.1 change (lane reset status and START refusal,
made on the release 1.0 layout) was reviewed before the change was written,
and the project's own documents were read for the release. The findings and
their cover are below.

.. list-table:: Release 1.1 review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - E1
   - The register bank has no lane input, and the lane's own synchronized reset leaves ``lane_rx`` only as its core-clock copy. Wiring that copy in makes the crossing core to ring, so new lane-to-ring exceptions would match no path, and taking the lane synchronizer's second stage adds a load to the last flops of chains 9 and 10.
   - serious
   - The bits take the reset pins themselves into the ring domain through two-flop synchronizers in the register bank. The change touches ``reg_bank.v`` and the two pin nets in ``similaun_dpd.v``, nothing in ``lane_rx.v``. No SDC exception is added, since the reset-pin bound covers the new paths, and each new first stage is listed under its pin's reset crossing.
   - sign-off's ``equiv``, ``rtl``, ``crossings`` and ``exceptions`` on the release 1.1 layout
 * - E2
   - Rebuilding the base from the version history with the sources edited in place breaks the ECO form and the build from a clean checkout: a checkout without the release commit builds nothing, and the flow in continuous integration would lay out the changed RTL from scratch, which is not the release.
   - serious
   - The RTL and flow scripts of release 1.0 stay as released, so ``make final`` rebuilds the base. The RTL, testbench and own-check changes are patches in ``eco/`` applied to a copy. The change has its own sign-off configuration with a ``[frozen]`` table and its own goals. Continuous integration stays on the base flow and adds the function checks of the patched copy.
   - ``make signoff`` and ``make release`` from a clean checkout, ``make ci``
 * - E3
   - The bits miss the case they are for if they are built on the lane synchronizer. With the lane clock stopped and its pin low, the lane synchronizer never clocks, so such a bit reads 0, START is accepted and the capture waits until a core or ring reset, and from power-up with the clock off the bit is unknown. The plan also said that a lane in reset ends a run 0.6 ms after START, while it is about 40 ns.
   - serious
   - The bits sample the reset pins on the ring clock, and START is refused while either is 1. The rationale is corrected. A lane clock that stops with its pin high stays a listed limit of the specification.
   - testbench runs with the pin low and the lane clock stopped, START refused; the four-state reset check with a lane clock off
 * - E4
   - The own checks hard-code release 1.0. The reset check expects ID 0x5D01 and fails on the changed netlist, and the scan check's chain table comes from stitching, so four new flops would be on no chain.
   - minor
   - A patch in ``eco/`` updates the reset check. The layout change script rewrites the chain table, with chain 11 still ending on a flop that the ring reset clears.
   - own checks on the release 1.1 layout
 * - E5
   - The hand-off comparison covered SS and FF only, while six views ship, so a TT view written with another corner loaded would pass.
   - minor
   - Every delivered view is compared with flat timing. The failing twin breaks a TT view among its cases.
   - ``make handoff-models`` and its failing twin ``make handoff-models-bad``
 * - E6
   - Two of the project's own scripts give the same clock figures differently. For release 1.0 the README gave core_clk latest register 283.2 ps, skew 65.1 ps and lane insertion 82.7 / 85.2 ps at SS (lane report), the integration notes 280.8, 65.4 and 83.3 / 85.6 ps (clock report).
   - minor
   - The lane report's figures, on sign-off's extraction that the chip receives, are the figures of record in the README and the integration notes. The clock report reads the flow's own extraction, which gives the clock trunk less capacitance, and takes lane insertion at the latest lane register (the FIFO), not at the first flops. The notes say so once.
   - the release run
 * - E7
   - The block carries no spare cells, so a logic change after tape-out needs new base layers.
   - minor
   - Listed as a known limit in the README and the integration notes. No spares are added in this release.
   - none (listed limit)

6 Release 1.2 speed grade
=========================

The plan for the 1.1 GHz speed grade (the release 1.1 function in a new
layout closed at 909 ps, in the outline and pins of release 1.1) was reviewed
before the grade's files were written, against the draft grade limits and the
released sources. The review found no fault in the function at 1.1 GHz,
because no FIFO, handshake or schedule depends on the core period, and the
port and crossing budgets kept margin when recomputed. The findings and their
cover are below.

.. list-table:: Release 1.2 review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - S1
   - Reusing the floorplan scripts does not give release 1.1's outline. The outline script sizes the core from the netlist at 54% with 512 rows, so one site column more (4.0 um² of cell area) makes the die 224.910 um wide and 31,577 um², and the pins and grid, placed from the die edges, move. A 909 ps netlist differs in area. Fixing the outline by hand then fails the floorplan check's 54% within 0.5 point, which leaves 132 um² of growth.
   - serious
   - The grade's settings (``flow/config_1100.mk``) give release 1.1's die and core as fixed values and skip the sizing step. Its sign-off configuration keeps outline and pins against release 1.1's final layout in a ``[frozen]`` table, the die goal is 31,569 to 31,570 um², and the floorplan check and the layout targets hold the grade's utilization to at most 58% and its outline settings to the layout.
   - sign-off's ``frozen`` and ``goals`` on the grade, ``make abstract-compare`` and its failing twin, ``make grade-check-floorplan``
 * - S2
   - The slack arithmetic was off: the loss at 909 ps is (1,000 - 909) - (30.0 - 27.3) = 88.3 ps, not 88.6 ps, so the worst path of the release 1.1 layout starts near -63 ps.
   - minor
   - Figures corrected.
   - ``make grade-start`` on the release 1.1 layout (run R21)
 * - S3
   - The netlist is 64% RVT, not mostly LVT, so a move to LVT everywhere would change about 32,000 cells for no setup need, and a faster flop loses hold at FF. The shift path from ``store_entry[85].value_q[6]`` to ``store_entry[94]`` at +13.7 ps would fall to about +7.9 ps (LVT) or +4.5 ps (SLVT).
   - minor
   - Thresholds change only where timing repair finds a violating path, with hold repair after each repair step. The SLVT share is counted on the final layout and held to 35%.
   - sign-off hold at FF in both modes on the grade, ``make grade-check-targets``
 * - S4
   - The crossing bound binds every mode. Both released SDCs carry 1,000 ps ``set_max_delay`` bounds in func and shift, so reusing the released shift SDC fails the grade's SDC check at 0.909 ns.
   - minor
   - The grade has its own func, shift and layout SDCs (``constraints/grade_1100``) with every crossing and reset-pin bound at 909 ps.
   - sign-off's ``sdc``, ``exceptions`` and ``slack`` in both modes on the grade
 * - S5
   - The testbench cannot make a 909 ps clock. At 1 ps precision the 454.5 ps half period rounds to 455 ps, and the coefficient cutoff of four 0.909 ns periods falls up to 4 ps short of four real periods, so a reset pin edge near a clock edge in the all-resets run could flag a legal write.
   - minor
   - The grade's design description gives core_clk a period of 0.908 ns, which the bench runs (454 ps half periods, 0.1% faster than the grade), and a target of 0.909 ns, which the layout is closed at.
   - sign-off's ``bench`` on the grade at ``+period_ns=0.908``

7 Release 1.3 SRAM clock gating
===============================

The plan for release 1.3 (one clock gate per SRAM clock pin, 16 in all, in a
new layout at 1.0 GHz in release 1.1's outline and pins) was reviewed before
its files were written, against the requirements and the plan. The review
worked functional access, scan shift and the mode changes, resets, enable
timing at the gate, a same-address access on two gated ports, simulation
order without delays, insertion and skew, and the power arithmetic (43.5 to
44.8 mW expected, 5.2 mW under the 50 mW goal). It found no serious fault.
The findings and their cover are below.

.. list-table:: Release 1.3 review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - P1
   - The baseline mixed two runs. The split of 14.55 mW logic (3.16 clock, 7.10 sequential, 4.29 combinational) and 83.92 mW in all is from the release 1.0 netlist, while the logic goal is set against release 1.1's 14.52 mW, so the stated allowance of 0.5 mW is 0.48 mW. The idle share of the R banks' clock energy is 88 to 92%, not 90 to 99%.
   - minor
   - The logic power goal is stated once, against release 1.1's 14.52 mW with 0.48 mW of allowance, and the figures are corrected. The power record takes its split from release 1.3's own run and release 1.1's.
   - sign-off's ``goals`` (``logic_power_mw``) on release 1.3; the power record in ``runs/release_1_3.rst``
 * - P2
   - The target table dropped the requirement's 54% starting utilization. With only "at most 58% after placement", a netlist that starts at 57% in the fixed outline would pass.
   - minor
   - The base's floorplan check (54% within 0.5 point) stays for release 1.3 in its fixed outline, and 58% after placement is an added bound.
   - ``make lp-check-floorplan`` (floorplan band and placed bound), ``make lp-check-targets``
 * - P3
   - Gating makes some new logic invisible to the released testbench. A gate held open changes no port, a macro enable pin tied high shows only as an access in shift, and a gate's test enable tied low changes nothing that any run sees. The plan also said wrongly that a gate held shut is invisible: it loses the macro's accesses and fails the testbench.
   - minor
   - A monitor counts the edges of each macro clock pin against the cycles with its enable high on the workload, with a failing twin that holds one gate open. A test raises ``scan_en`` between a capture and its solve and compares the coefficients. A test enable tied low, if the mutant draw lands there, is listed as an equivalent mutant with its reason. The sentence is corrected.
   - ``make lp-clock-check`` and ``lp-clock-check-bad``, ``make lp-shift-burst`` and ``lp-shift-burst-bad``, sign-off's ``mutants`` on release 1.3

8 Release 1.4 spare cells
=========================

The plan for release 1.4 (release 1.3's netlist laid out anew with spare
modules, and hand-off models whose reset-pin arcs include the capture
clock's insertion) was reviewed before its files were written, against the
requirements and the plan. The review worked the sizing case (release 1.1's
change) against the grid, the clock domains and scan chains of the spare
flops, reach around the macros, the timing of a spare stage in the solver,
the model writer's effect on delivered packages, and the budgets.
Utilization, power, clock sinks and the release run's memory were found
sound. The findings and their cover are below.

.. list-table:: Release 1.4 review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - Q1
   - Release 1.1's change is in the ring domain (four flops, two of them ring_clk synchronizers) in a patch of about 11 x 11 um. A 20 um grid puts at most one module there, and every other spare flop within 40 um is on core_clk. Moving a core spare to ring_clk leaves a core chain crossing an asynchronous shift clock, or rewires two chains.
   - serious
   - Spare flops are given per domain: the two modules nearest the register ring's logic carry ring_clk flops, and the two nearest each lane's FIFO carry that lane's clock, each on its own domain's tree and chain. Gates belong to no domain.
   - the spare census per domain (``make spare-census``); the scan flush; sign-off's ``crossings`` and ``clocks`` on release 1.4
 * - Q2
   - A 20 um grid leaves a core corner with three modules within 40 um, the fourth at 42.4 um, and misses the 12 to 18 um strips between the north macros, where the SRAM interface logic sits.
   - serious
   - Lattice pitch 18 by 17 um, centred across the core, and a column on the centre line of every strip between the north macros, four modules 9 um apart from the strip's closed end; reach is measured around the macros. This takes 96 modules.
   - the spare census reach figure and its twin (``make spare-census-bad``)
 * - Q3
   - A change anywhere fails on timing. The solver's worst paths keep +23 to +30 ps at SS, and a spare stage 40 um away adds 50 to 70 ps.
   - serious
   - Reach is promised only in regions with at least 100 ps of setup slack at SS. Each module carries three LVT x2 gates. The specification says that a change in a cone with less slack needs new base layers, and the census prints reach against slack.
   - the spare census reach against slack
 * - Q4
   - Changing the model writer for every package would rewrite the delivered views of release 1.1, the grade and release 1.3 under the same names, and a chip holding one of them would read ``core_rst_n`` about 240 ps optimistic with no warning.
   - serious
   - The new reset-pin arcs are written for release 1.4's package alone. Earlier packages and their integration notes stay as delivered.
   - release 1.4's model comparison and its twin; the manifests and abstract comparisons of the earlier packages
 * - Q5
   - "Never optimistic" is stricter than the rule for every other pin, and core_clk's skew is the wrong pessimism bound for arcs captured on ring_clk or a lane clock.
   - minor
   - Optimism within the group's tolerance, pessimism bounded by the spread of the capture clock's register arrivals at that corner. Since release 1.5, each reset pin's pessimism is bounded by its one capture register's own clock arrival at the corner, in release 1.4's and release 1.5's comparisons.
   - release 1.4's model comparison
 * - Q6
   - Arithmetic: 1.5% of 58,022 is 870, release 1.3 has 11,897 registers and 16 SRAM pins, its clock report reads 278.2 / 63.1 ps, and the utilization step was overstated.
   - minor
   - Figures corrected in the plan.
   - none needed
 * - Q7
   - The register ring maps onto complex AO and OA cells, so counting release 1.1's patch as 59 cells undersizes the modules' simple gates.
   - minor
   - The change is counted as simple gates, two or three per complex cell (116 simple gates and four flops), and the mix follows that count.
   - the specification's spare table (section 8.2)
 * - Q8
   - The next metal-only release must change ID 0x5D02, whose bits are folded into the ring frame register's cones, so it needs spare gates near the ring.
   - minor
   - The ring_clk modules carry the full set of gates as well as their flops.
   - the spare census per domain
 * - Q9
   - Spare flops change the chains' lengths, and the release run signed off release 1.3 first although release 1.4 becomes the design of record.
   - minor
   - The integration notes take the new chain table and full-load length from release 1.4's layout, and release 1.4 is signed off in the first wave of the release run.
   - integration notes, section 7; the release run record

9 Release 1.5 metal-only change
===============================

The plan for release 1.5 (the REFUSAL register and ID 0x5D03, made from
release 1.4's spare cells and new wires on its routed layout) was reviewed
before its files were written, against the requirements and the plan. The
review worked the register frame by frame against the released refusal
logic, two-cause frames, write-1-to-clear, the resets alone and in
mid-traffic, the scan chains, reset from X, hold on the new paths, the
counts against the spares near the ring logic, ring timing, power,
equivalence with renamed registers and the release run's memory. Nothing
was simulated or laid out for it. The register's behaviour, the spares
(about 40 to 80 of the 162 gates within 40 um, three of the four ring_clk
flops), ring timing and power were found sound. The findings and their
cover are below.

.. list-table:: Release 1.5 review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - R1
   - An incremental global and detailed route on the routed database also moves neighbouring nets and clock trunks, whatever their wire type or ``dont_touch``, and can stop on untouched nets without pin access. Nets rerouted then exceed the touched nets, the clock figures leave release 1.4's and more masks change.
   - serious
   - Every untouched net is held: in a session from release 1.4's DEF each one is made special with its shapes as special wires, only the touched nets are routed, and their wiring is spliced into release 1.4's DEF. The wiring of the clock nets and of every untouched net is compared with release 1.4's.
   - sign-off's ``frozen`` and the goal on nets rerouted; ``make metal-wiring`` and its twin; the mask list; run R41
 * - R2
   - Three sign-offs side by side peak at 51 to 56 GB, over the 47 GB of a machine without swap.
   - serious
   - Sign-offs run two at a time, release 1.5 and release 1.4 first, and each one's peak memory is written to the release log.
   - the release run R41, on the machine without swap, and its record
 * - R3
   - Release 1.4's own checks run unchanged fail on release 1.5: the reset-from-X check expects ID 0x5D02, and the floorplan check needs floorplan and placement files that a variant starting from the final database lacks.
   - serious
   - A checks patch of release 1.5 sets ID 0x5D03 and its twin still fails. The floorplan check reads release 1.4's floorplan and placement, which release 1.5 keeps.
   - release 1.5's own checks with their twins in run R41
 * - R4
   - The spare census expects at least four ring_clk spare flops, and one is left after the change.
   - serious
   - The census reads the used spares from the patch's table and takes release 1.5's counts (ring_clk three used and at least one left, the other domains as release 1.4). Its twin puts a used spare's input back on its tie net.
   - ``make spare-census`` and ``spare-census-bad`` on release 1.5
 * - R5
   - ID bit 0 from a spare inverter with its input on the tie net leaves a used spare tied, and serves nothing, because read-data bit 0 needs the address-0 decode anyway.
   - minor
   - The address-0 read decode is ORed into read-data bit 0, and no used spare keeps a tied input.
   - sign-off's ``equiv`` and ``rtl``; the spare census of release 1.5

10 Release 1.6 compact outline
==============================

The plan for release 1.6 (release 1.5's function laid out anew in an
outline a fifth smaller) was reviewed before its files were written,
against the requirements and the plan. The review worked the smaller
outline through by arithmetic: macro widths and channels against the die
width, the south band, pin counts against edge lengths and M4 tracks,
utilization and density with and without halos, the solver's region, clock
path length, static drop, the spare lattice, logic power, memory and the
release run's scope. Nothing was laid out for it. The macro row, the pin
runs, clocks and port budgets, the spare count, logic power and memory were
found sound. The findings and their cover are below.

.. list-table:: Release 1.6 review
 :header-rows: 1
 :widths: 6 34 8 32 20

 * - ID
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - C1
   - The outline fills about 68% of the core at the floorplan and 70% after placement, while the requirements set 54% starting utilization and release 1.4's floorplan and layout-target checks hold 54 +- 0.5% and at most 58%. Both checks fail on release 1.6, and at 54% the core would leave 5,938 um2 for 9,380 um2 of cells.
   - serious
   - Release 1.6 departs from 54% by design, as the grade departs from 1.0 GHz, and the specification says so (section 10.5). The base keeps 54% and is signed off in every release run. Release 1.6's checks take its own bounds: 68.15% within 0.5 point at the floorplan and at most 72.15% after placement.
   - ``make compact-check-floorplan`` with ``check-floorplan-utilization-bad`` (a core cut by a quarter fails at both stages); ``check-targets`` and its twin in runs R52 and R56; the base's sign-off in the release run R56
 * - C2
   - The integration notes would give release 1.5's chain table, while release 1.6 is a new synthesis stitched by its own placement with fewer spare modules, so patterns built from release 1.5's table would load the wrong lengths.
   - serious
   - The notes give release 1.6's chain table and full-load length from its own flush test, and a hand-off check compares them with the scan flush check's table.
   - ``make compact-chain-notes`` and ``chain-notes-bad`` (chain 11 one flop longer) on the layouts of runs R52 and R56; ``check-scan``
 * - C3
   - Density was first given before halos. Net of the 2 um halos the placed cells stand at about 65% of the standard-cell rows, and the solver's region falls from 11,700 to 8,500 um2, so its cells spill into the south band.
   - minor
   - Figures restated net of halos (specification, section 10.5). The first layout was judged at placement and global route by overflow, the density and congestion maps and the worst paths.
   - runs R44 to R52 and the record of release 1.6 (placement density and congestion maps, global-route overflow)
 * - C4
   - The static drop was scaled by the die (0.80) where the rails load the standard-cell area (0.71): about 0.75 and 1.0%, not 0.7 and 0.9%.
   - minor
   - Estimate corrected. It is still within 3%.
   - sign-off's ``ir`` in runs R52 and R56 (0.78 and 0.86% in R56)
 * - C5
   - Two waves of sign-off do not make the release run two hours: R43 spent about 80 min outside its three waves, and release 1.6 adds its own synthesis and layout.
   - minor
   - The estimate is two and a half to three hours. Own checks may run beside a wave within the memory that two sign-offs leave.
   - the record of the release run R56 (``runs/run_flags.rst``): 1 h 54 min from its start to the end of its second wave of sign-offs, peak memory 14.0 to 19.5 GB per sign-off and 28.6 GB on the machine
 * - C6
   - A hash comparison of releases 1.1, 1.3 and 1.4 that covers only layout files passes with a new sign-off command or kit deck, so their sign-off would never run on the installed tools.
   - minor
   - The committed table also holds the sign-off command's version and the hash of every kit file, and the release also compares the setting lines of the sign-off configurations and constraints with R43's commit (comments aside). On any difference ``make release`` signs off all seven layouts.
   - ``make release-hashes`` and ``release-hashes-bad`` in runs R50 and R56; ``release-settings-bad`` in R56
