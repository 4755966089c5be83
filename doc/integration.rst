.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

===============================
Similaun-DPD integration notes
===============================

1 Hand-off views
================

The block is delivered as one hardened macro, ``similaun_dpd``, placed four
times in the chip, once per transmit chain. ``make handoff`` builds the views
below from a clean checkout into ``build/handoff``.

==================== ==================================== =================================================
View                 File                                 Use
==================== ==================================== =================================================
Layout               ``similaun_dpd.gds``                 chip GDS merge (the SRAM views are fakeram
                                                          abstracts with no transistor layout)
Abstract             ``similaun_dpd.lef``                 chip floorplan and routing
Timing               ``similaun_dpd_{slow,typ,fast}.lib`` chip timing, one file per corner
Netlist              ``similaun_dpd.v``                   chip netlist and equivalence
Parasitics           ``similaun_dpd_{slow,typ,fast}.spef`` flat timing of the chip, per corner
Constraints          ``func.sdc``, ``shift.sdc``          the block's two modes
Lane report          ``lane_report.txt``                  lane and core clock figures from extracted timing
==================== ==================================== =================================================

Each timing view is written in a session with only its own corner loaded,
from an SDC without ``set_driving_cell``. With several corners loaded the fast
view would take the slow clock-to-output delay and hide hold misses at the
chip level.

2 Placement in the chip
=======================

The outline is a 1.6:1 rectangle with its long side east-west. The lane pins
are on the west edge, so the block sits with its west edge towards the
observation receivers. The reference and coefficient ports are on the east
edge, facing the actuator. ``core_clk`` enters at the southeast corner from the
chip clock spine, and the ring and scan pins are on the south edge. The SRAMs
stand along the north edge, so nothing of the chip should route over them
below M5.

Signals use M1 to M7 inside the block. The supply pins are on the block's top
strap layer, and the chip feeds them from its own grid above. The specification
allows 3% static drop per rail for the block alone, so the chip's own share
of the drop adds to it.

3 Clocks and timing at the boundary
===================================

``core_clk`` reaches the block's registers with at most 350 ps of insertion
at SS, which matches the actuator's own insertion, because samples and
coefficients cross between the two synchronously. The reference and
coefficient budgets are counted from the mean core clock arrival at the port
registers: the reference inputs may arrive up to 450 ps after the clock edge,
and the coefficient outputs are valid 400 ps before the next edge at the
actuator.

The lane clocks are forwarded with their data. Each lane's data is stable
from 450 ps before to 450 ps after every rising edge at the pins, and the block
keeps its own forwarded-clock insertion within 150 ps and the spread of
data-minus-clock arrival at its first flops within 60 ps, so the whole window
stays usable after the board.

The four clocks are asynchronous. The chip must not time paths between them
other than the bounds that the block's SDC carries.

4 Reset and start-up
====================

Each of the four reset pins is asynchronous and active low and must be held
low for at least 40 ns with all clocks running. The domains may be released
in any order. After the last of the core and both lanes is released, the
sample counters start together, so the delay registers must be calibrated
again after every core or lane reset.

5 Scan
======

Twelve chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 8 on
``core_clk``, 9 on ``orxa_clk``, 10 on ``orxb_clk`` and 11 on ``ring_clk``. Each
chain is clocked by one domain only, so the chip's scan controller must clock
each chain with its own clock at 100 MHz in shift. ``scan_en`` is also the test
enable of every clock gate and forces the SRAM chip enables low.
