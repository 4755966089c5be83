.. ============================================================================
.. scan_out_reset.rst : scan chain ends known after reset
.. ============================================================================

===========================================
Scan chain ends known after reset
===========================================

1 Cause
=======

In the functional mode each ``scan_out`` bit shows the last flop of its
chain through one buffer. The scan stitching took the last flop of each
strip as it came, and only avoided the first stage of a synchronizer. In
R13, chains 0 to 6, 9 and 10 ended on flops that no reset clears (the
solver's row store and parameter registers, and lane FIFO words), so
``scan_out`` stayed unknown after every reset. The four-state reset check
saw it on the final netlist and passed, because ``scan_out`` was exempt:

::

    scan_out       test      1033 samples    1033 unknown, first at 140.000 ns, bits 0067f
    RESET X PASS: 1033 samples of 8 outputs

2 Fix
=====

The stitching step now asks the layout tool's logic simulation which flops
reset clears. With ``scan_en`` and the four reset ports held at 0 by case
analysis, every flop whose D pin has a constant value gets the inverse on
its QN, and the rounds repeat until no flop is added. A flop behind a clock
gate is taken only once the gate's enable is 1. A first pass with the resets
free finds flops that are constant without reset, and these are not counted.
Every case analysis is removed again before placement goes on. On the
placed netlist 2,431 of 12,632 flops are known after reset, within 29
rounds.

A chain may end on a flop that is known within five rounds (the reset
synchronizer, the two core reset stages and the register itself), whose
clock passes no clock gate and which is not the first stage of a
synchronizer. Among these, the flop of the chain's own strip nearest to its
``scan_out`` pin is moved to the end of the chain. Where a strip has none
within 100 um, it takes the nearest one from another strip of its domain
and gives that strip its own flop nearest to the newcomer, so that chain
lengths stay as they are. Two chains needed such an exchange:

- Chain 1 has no candidate in its strip. It took ``u_status/overflow_b_q``
  from chain 0, 26.6 um from its pin, of 269 in the rest of ``core_clk``.
- Chain 3 has one candidate in its strip, 144.5 um from its pin. It took
  ``u_basis/row_valid_q`` from chain 4, 62.2 um from its pin.

The testbench of the reset check now judges ``scan_out`` like every other
data output, on the synthesized netlist and on the final one.

3 Chains before and after
=========================

The table below gives each chain in R13 and in the layout built at commit
31cedab, with flop names shown without their synthesis suffix. Chain
lengths are unchanged. "Known" gives the round of the query
in which the last flop is known after reset, or "no". The distance is
Manhattan, from the centre of the last flop to the centre of the
``scan_out`` pin, at global placement where the chains are stitched.

===== ======== ====== ==================================== ===== ======= ============================== ===== =======
Chain Clock    Flops  Last flop, R13                       Known um      Last flop, 31cedab             Known um
===== ======== ====== ==================================== ===== ======= ============================== ===== =======
0     core_clk 1,321  u_solver/u_rows/store_entry[9]       no    41.5    u_lane_b/read_bin_q[0]         5     34.3
                      .value_q[27]
1     core_clk 1,322  u_solver/u_rows/store_entry[36]      no    20.3    u_status/overflow_b_q          5     26.6
                      .value_q[27]
2     core_clk 1,322  u_solver/u_rows/store_entry[38]      no    8.2     u_basis/computing_q            5     86.9
                      .value_q[7]
3     core_clk 1,322  u_solver/u_rows/store_entry[7]       no    19.4    u_basis/row_valid_q            5     62.2
                      .value_q[15]
4     core_clk 1,322  u_solver/u_param/m22_q[12]           no    36.0    u_basis/row_last_q             5     86.5
5     core_clk 1,322  u_solver/u_param/g1_q[0]             no    6.2     u_backsub/rd_en_q              5     73.7
6     core_clk 1,322  u_solver/u_param/e2_q[0]             no    19.0    u_backsub/done_q               5     29.6
7     core_clk 1,322  u_backsub/u_ring_b/stage_q[12][17]   17    12.3    u_backsub/coef_last_q          5     41.4
8     core_clk 1,322  u_backsub/u_ring_b/stage_q[7][27]    22    30.0    u_backsub/coef_q_q[17]         5     21.0
9     orxa_clk 316    u_lane_a/fifo_mem[5][24]             no    48.1    u_lane_a/u_lane_rst_sync       2     56.8
                                                                         /stage2_q
10    orxb_clk 316    u_lane_b/fifo_mem[4][23]             no    30.2    u_lane_b/u_lane_rst_sync       2     26.8
                                                                         /stage2_q
11    ring_clk 103    u_ring/first_data_q[12]              no    17.4    u_ring_rst_sync/stage2_q       2     17.6
===== ======== ====== ==================================== ===== ======= ============================== ===== =======

In R13, chains 7 and 8 ended on pipeline stages that the reset flushes
with zeros after 17 and 22 cycles, and chain 11 on a ring input register
that the testbench loads with known data, so the simulation found those
three known. The rest were unknown in every sample. With the new ends the
simulation finds no unknown ``scan_out`` bit.

4 Slack
=======

Sign-off's slack group was run on the new layout. The table below gives the
worst slack in ps against R13's whole sign-off run.

========================= ======= =========
Slack (ps)                R13     31cedab
========================= ======= =========
Hold, shift, SS           +34.0   +34.4
Hold, shift, TT           +22.1   +22.2
Hold, shift, FF           +12.5   +13.1
Hold, func, SS            +34.0   +34.4
Hold, func, TT            +22.1   +22.2
Hold, func, FF            +12.5   +13.1
Setup, func, SS           +18.6   +25.0
Setup, shift, SS          +648.1  +654.5
========================= ======= =========

All 36 slack items passed. The functional reports list no ``scan_out``
path among their worst. In shift at SS the listed ``scan_out`` paths of
chains 2, 5, 9 and 10 have +4.3 ns or more of their 10 ns period, and
repair put two inverters on chain 2's branch. Sign-off's electrical group
passed all 13 items (slew, capacitance and the port buffers).

5 Checks
========

The layout was rebuilt from synthesis with ``make final``, and the checks
below were run on it.

====================== ==============================================================
Target                 Result
====================== ==============================================================
check-scan             12 chains flushed on the final netlist, 0 wrong bits
check-scan-bad         chain 0 fails, the other 11 pass, as expected
check-reset-x          synthesized and final netlist, 1,033 samples, no unknown output
check-reset-x-bad      fails on ``coef_valid``, and on ``scan_out`` bit 0 alone once
                       chain 0's last flop loses its reset in the final netlist
check-floorplan        every floorplan and scan target passes
====================== ==============================================================

The new testbench was also run once on R13's final netlist. It fails on
``scan_out``, with bits 0 to 6, 9 and 10 unknown:

::

    scan_out       data      1033 samples    1033 unknown, first at 140.000 ns, bits 0067f
      FAIL 1 other outputs were unknown after reset

On the new chain order ``check-scan-bad`` stopped at first with "chain 0
did not fail". The two flops that it swaps at positions 600 and 601 now
have escaped net names on SI, and the broken copy ended such a name at the
closing bracket, so the simulator could not read the copy. The copy now
leaves a space after an escaped name, and the check fails as expected.

6 Not checked
=============

Only the slack and electrical groups of sign-off were run on this layout.
The crossing check, which judges the chain ends next to synchronizers, the
equivalence check, the gate-level simulation and the deck checks were not,
and the whole sign-off run that confirms the layout is still to come. The
query holds all four resets at once. Each reset alone is covered only by the
testbench, which releases them in turn. Shifting with a reset asserted was
not simulated. The distances are those at global placement, and were not
measured on the final layout. Of the three longest new branches to the port
buffers (chains 2, 4 and 5, 74 to 87 um), chain 4's path does not appear in
the timing reports and was not looked at.
