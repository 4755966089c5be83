.. ============================================================================
.. signoff_full_3.rst : closing sign-off run, R16
.. ============================================================================

===================================
Run R16: closing whole sign-off run
===================================

1 Run
=====

Three changes followed R14. The scan stitching now ends every chain on a
flop that its domain's reset clears (run R15, record *Scan chain ends known
after reset*), the records were corrected, and the locked limits gained the
outline goal on ``die_area_um2``. To sign off the result, ``make signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 95bd349 with an
empty build folder, on 4 cores. It rebuilt the layout from the RTL at
commit 1362f82, ran the sign-off command in both modes at SS, TT and FF,
then the clock report, the own checks and the worst-path report. The whole
target took 68 min 9 s. The run's figures were written to
``runs/signoff.csv``, so the record check was not applicable in this run.

2 Result
========

The verdict and the goals, from the command's output:

::

    PASS  goals        2 of 2 items passed, 0 s
      bench_row_pair_cycles   602 (at most 640)
      die_area_um2            31570 (at most 31570)
    SIGNOFF PASS similaun_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks, from ``make own-checks`` on the same layout:

::

    check-scan           PASS     5 s
    check-scan-bad       PASS     7 s
    check-reset-x        PASS     4 s
    check-reset-x-bad    PASS     6 s
    lane-report          PASS   404 s
    lane-report-bad      PASS   251 s
    check-targets        PASS    10 s
    check-targets-bad    PASS    10 s

The die is 224.856 by 140.400 um, 31,569.8 um\ :sup:`2`, which meets the
goal of at most 31,570 um\ :sup:`2`. The table compares the main figures
with R14.

=================================== ============ ============
Figure                              R14          R16
=================================== ============ ============
Setup slack, func, SS / TT / FF     +18.6 /      +25.0 /
(ps)                                +296.8 /     +302.3 /
                                    +374.5       +368.1
Hold slack, func and shift,         +34.0 /      +34.4 /
SS / TT / FF (ps)                   +22.1 /      +22.2 /
                                    +12.5        +13.1
Setup slack, shift, SS (ps)         +648.1       +654.5
core_clk insertion, latest, SS (ps) 290.3        283.2
core_clk skew with SRAM pins, SS    62.0         65.1
(ps)
Lane clock insertion A / B, SS (ps) 86.6 / 87.5  82.7 / 85.2
Lane spread A / B, SS (ps)          2.6 / 2.9    2.3 / 1.8
Static IR drop, VDD / VSS           1.59% /      1.59% /
                                    1.94%        1.94%
Placed cells                        58,114       57,769
SLVT share                          13.5%        12.6%
Power, workload at TT (mW)          83.9         83.9
DRC and router violations           0 and 0      0 and 0
=================================== ============ ============

3 Worst paths
=============

``make worst-paths`` timed the final layout in OpenROAD with sign-off's
SPEF and the block's SDCs. Its worst slacks equal sign-off's in every mode
and corner that it ran. The ten worst setup endpoints of ``func`` at SS are
all in the solver's rotation engines and parameter unit. Logic counts the
cells after the launching register, buffers the buffers and inverters
among them, and the clock columns give the late launch and early capture
arrival in ps.

==== ======= ============================================ ============================================ ===== ======= ====== =======
Rank Slack   Startpoint                                   Endpoint                                     Logic Buffers Launch Capture
==== ======= ============================================ ============================================ ===== ======= ====== =======
1    25.0    engine[1].u_engine/s_q_q[0]                  engine[1].u_engine/u_dot_i/single_q[23]      24    3       302.6  250.1
2    28.3    engine[1].u_engine/s_q_q[0]                  engine[1].u_engine/u_dot_i/single_q[30]      25    3       302.6  251.1
3    29.2    engine[1].u_engine/s_q_q[0]                  engine[1].u_engine/u_dot_i/single_q[27]      25    2       302.6  250.2
4    29.7    engine[0].u_engine/s_i_q[7]                  engine[0].u_engine/u_dot_i/pair_q[26]        21    7       302.4  252.2
5    29.8    engine[1].u_engine/neg_s_q_q[1]              engine[1].u_engine/u_dot_q/single_q[27]      26    5       299.4  251.7
6    30.8    engine[1].u_engine/neg_s_q_q[1]              engine[1].u_engine/u_dot_q/single_q[23]      25    6       299.4  255.3
7    31.1    engine[1].u_engine/s_q_q[0]                  engine[1].u_engine/u_dot_i/single_q[29]      25    3       302.6  250.2
8    31.4    engine[1].u_engine/s_i_q[1]                  engine[1].u_engine/u_dot_i/pair_q[28]        19    6       302.1  250.6
9    32.4    u_param/r_scaled_q[6]                        u_param/c_raw_q[11]                          21    6       297.1  251.4
10   32.5    engine[1].u_engine/neg_s_q_q[1]              engine[1].u_engine/u_dot_q/single_q[31]      26    5       299.4  252.2
==== ======= ============================================ ============================================ ===== ======= ====== =======

Every name above lies under ``u_solver``, and no path starts or ends at an
SRAM. The worst path is a product of the sine register with an R entry and
its addition in the engine's dot product, 24 cells deep in one cycle. Its
launch register is clocked 52 ps later than its capture register with the
5% derates, of which about 25 ps is the tree's own skew between their two
leaves. If more margin were needed, the next change would be useful skew on
the capture leaves of the dot products (a delay on their leaf nets after
the tree), and after it a threshold swap of those cones (SLVT is 12.6% of
the cells against a limit of 35%). A further pipeline stage in the dot
product would cost a change of the frozen RTL and of the engine's schedule.

The worst hold endpoints at FF are the same in both modes at the top. The
table gives the first five of each.

===== ==== ======= ==================================================== ====================================================== =============================================
Mode  Rank Slack   Startpoint                                           Endpoint                                               What holds it
===== ==== ======= ==================================================== ====================================================== =============================================
func  1    13.1    u_capture/obs_b_addr_q[2]                            u_capture/u_obs_b_mem/u_mem/addr_in[2]                 SRAM clock advance (capture 148.2 ps against
                                                                                                                               launch 153.2 ps) and one buffer
func  2    13.5    port scan_in[11]                                     u_ring/second_data_q[1]/SI                             one hold buffer
func  3    13.7    u_solver/u_rows/store_entry[85].value_q[6]           u_solver/u_rows/store_entry[94].value_q[6]/SI          clock-to-output and wire alone, capture leaf
                                                                                                                               26.6 ps later than launch
func  4    13.7    u_capture/obs_b_addr_q[3]                            u_capture/u_obs_b_mem/u_mem/addr_in[3]                 SRAM clock advance and one buffer
func  5    13.8    u_capture/obs_b_addr_q[4]                            u_capture/u_obs_b_mem/u_mem/addr_in[4]                 SRAM clock advance and one buffer
shift 1    13.1    u_capture/obs_b_addr_q[2]                            u_capture/u_obs_b_mem/u_mem/addr_in[2]                 as func 1
shift 2    13.5    port scan_in[11]                                     u_ring/second_data_q[1]/SI                             one hold buffer
shift 3    13.7    u_capture/obs_b_addr_q[3]                            u_capture/u_obs_b_mem/u_mem/addr_in[3]                 as func 4
shift 4    13.8    u_capture/obs_b_addr_q[4]                            u_capture/u_obs_b_mem/u_mem/addr_in[4]                 as func 5
shift 5    14.3    u_capture/obs_b_we_q                                 u_capture/u_obs_b_mem/u_mem/we_in                      SRAM clock advance and one buffer
===== ==== ======= ==================================================== ====================================================== =============================================

The bounds of ``func`` at SS are given below, with the worst slack of each
crossing group, reset pin and port group in ps.

================================ =================== ================================================
Group                            Slack               Worst endpoint
================================ =================== ================================================
orxa_clk to core_clk, 1.0 ns     +656.3              u_lane_a/obs_data_q[0]
core_clk to orxa_clk, 1.0 ns     +829.8              u_lane_a/u_overflow_ack_to_lane/stage1_q
orxb_clk to core_clk, 1.0 ns     +654.5              u_lane_b/obs_data_q[8]
core_clk to orxb_clk, 1.0 ns     +829.4              u_lane_b/u_overflow_ack_to_lane/stage1_q
ring_clk to core_clk, 1.0 ns     +729.1              u_regs/u_ring_rst_to_core/stage1_q
core_clk to ring_clk, 1.0 ns     +776.4              u_regs/flags_q[2]
core_rst_n, 1.0 ns               +900.6              u_core_rst_sync/stage1_q
orxa_rst_n, 1.0 ns               +901.6              u_lane_a/u_lane_rst_sync/stage1_q
orxb_rst_n, 1.0 ns               +908.9              u_lane_b/u_lane_rst_sync/stage1_q
ring_rst_n, 1.0 ns               +907.5              u_ring_rst_sync/stage1_q
Lane A inputs, setup / hold      +335.6 / +433.7     u_lane_a/pin_q_q[9] / pin_q_q[1]
Lane B inputs, setup / hold      +338.1 / +431.2     u_lane_b/pin_q_q[4] / pin_i_q[10]
ref inputs, setup / hold         +243.3 / +57.0      u_capture/ref_a_sample_q[31] / ref_valid_q
ring inputs, setup / hold        +4,077.0 / +47.0    u_regs/flags_q[3] / u_ring/first_valid_q
coef outputs, setup / hold       +334.6 / +128.7     port coef_last / coef_valid
ring outputs, setup / hold       +4,531.3 / +123.7   port ring_out_valid / ring_out_data[15]
================================ =================== ================================================

The coefficient outputs lost 71 ps of setup slack against R14 (+405.6 ps),
because ``coef_last``'s register now ends chain 7 and also drives that
chain's ``scan_out`` buffer.

4 Chain ends
============

The table gives the chains of R14 and R16. Chain lengths did not change.
"Known" tells whether the four-state reset check found that ``scan_out``
bit known after reset in the functional mode.

===== ======== ====== ========================== ===== ================================= =====
Chain Clock    Flops  Last flop, R14             Known Last flop, R16                    Known
===== ======== ====== ========================== ===== ================================= =====
0     core_clk 1,321  row store entry            no    u_lane_b/read_bin_q[0]            yes
1     core_clk 1,322  row store entry            no    u_status/overflow_b_q             yes
2     core_clk 1,322  row store entry            no    u_basis/computing_q               yes
3     core_clk 1,322  row store entry            no    u_basis/row_valid_q               yes
4     core_clk 1,322  u_param/m22_q[12]          no    u_basis/row_last_q                yes
5     core_clk 1,322  u_param/g1_q[0]            no    u_backsub/rd_en_q                 yes
6     core_clk 1,322  u_param/e2_q[0]            no    u_backsub/done_q                  yes
7     core_clk 1,322  u_ring_b/stage_q[12][17]   yes   u_backsub/coef_last_q             yes
8     core_clk 1,322  u_ring_b/stage_q[7][27]    yes   u_backsub/coef_q_q[17]            yes
9     orxa_clk 316    u_lane_a/fifo_mem[5][24]   no    u_lane_a/u_lane_rst_sync/stage2_q yes
10    orxb_clk 316    u_lane_b/fifo_mem[4][23]   no    u_lane_b/u_lane_rst_sync/stage2_q yes
11    ring_clk 103    u_ring/first_data_q[12]    yes   u_ring_rst_sync/stage2_q          yes
===== ======== ====== ========================== ===== ================================= =====

The reset check on R16's final netlist judged ``scan_out`` like every other
output and passed, and its failing twin found bit 0 unknown once chain 0's
last flop lost its reset:

::

    scan_out       data      1033 samples       0 unknown
    RESET X PASS: 1033 samples of 8 outputs
    scan_out       data      1033 samples    1033 unknown, first at 140.000 ns, bits 00001

Shift hold was +34.4, +22.2 and +13.1 ps at SS, TT and FF, against +34.0,
+22.1 and +12.5 ps in R14. The crossing check passed all 12 items with
chains 9 to 11 ending on the second stage of their reset synchronizers.

5 Not checked
=============

The DRC deck ran on 69 of the die's 345 windows, and 56,388 markers of the
15 rules that stock blocks break were not judged. The rtl check rests 746
of its 39,408 compare points on random runs (an earlier version of this
record gave 734, the figure of R14's netlist). Every SRAM timing and power
figure rests on typical-only fakeram views and is an estimate. The worst
path report was made in OpenROAD on sign-off's parasitics and is not part
of sign-off. Shifting with a reset asserted was not simulated.
