.. ============================================================================
.. power_breakdown.rst : workload power by SRAM, logic and rail
.. ============================================================================

===============================================
Run R14: workload power by SRAM, logic and rail
===============================================

1 Run
=====

Sign-off's power check of run R14 ran the workload testbench
(``test=workload``, two solves at ROWS 24 and 64, 100.6 us) on the final
netlist with the TT libraries, the extracted parasitics and the functional
mode at 0.7 V. The simulation gave the activity of every one of the
255,391 pins. The block draws 83.92 mW, and 69.37 mW of it is counted in
the ten SRAMs. R13 gave the same figures. This record splits them up from
the run's table of instance power and the inputs of its drop analysis.
Nothing was run again for it.

::

    total    83.92 mW on the run test=workload, mode func, corner TT
    drop/VDD 1.5937 % (at most 3), 11.2 mV at u_solver/u_bank2/u_mem (103.248, 122.376)
    drop/VSS 1.9381 % (at most 3), 13.6 mV at u_solver/u_bank1/u_mem (94.888, 122.76)

2 SRAM power
============

Each SRAM is counted with two figures added together. The first is the
power of its fakeram Liberty view on the workload's activity. The second is
the specification's figure for the macro (4.0 mW for a 256x128, 1.5 mW for
a 128x64), which sign-off adds to every instance of the macro on top of the
view's power, as the locked limits set it (``[power] macro_mw``). The table
gives both parts of each instance in mW, with the share of the workload in
which its enables are high.

============================ ======== ========= ======== ====== ====== ======= ==================
Instance                     Internal Switching Leakage  View   Added  Counted Enables high (%)
                                      (uW)
============================ ======== ========= ======== ====== ====== ======= ==================
u_capture/u_obs_a_mem/u_mem  2.690    0.09      0.129    2.819  4.000  6.819   ce 0.6
u_capture/u_obs_b_mem/u_mem  2.690    0.07      0.129    2.819  4.000  6.819   ce 0.6
u_capture/u_ref_a_mem/u_mem  2.690    0.05      0.129    2.819  4.000  6.819   ce 0.6
u_capture/u_ref_b_mem/u_mem  2.690    0.05      0.129    2.819  4.000  6.819   ce 0.6
u_solver/u_bank0/u_mem       5.385    3.61      0.129    5.518  1.500  7.018   ren 11.5, wen 11.4
u_solver/u_bank1/u_mem       5.384    2.12      0.129    5.515  1.500  7.015   ren 7.9, wen 8.0
u_solver/u_bank2/u_mem       5.384    1.38      0.129    5.514  1.500  7.014   ren 8.6, wen 8.6
u_solver/u_bank3/u_mem       5.384    0.56      0.129    5.514  1.500  7.014   ren 9.3, wen 9.3
u_solver/u_bank4/u_mem       5.385    0.83      0.129    5.515  1.500  7.015   ren 10.0, wen 10.0
u_solver/u_bank5/u_mem       5.385    1.01      0.129    5.515  1.500  7.015   ren 10.7, wen 10.7
============================ ======== ========= ======== ====== ====== ======= ==================

The view's figure is high because of its clock pins. Each view charges
1.345 pJ for every rising and every falling edge of a clock pin, with no
condition on the chip enable, and the workload clocks every SRAM clock pin
in every cycle (2 x 10^9 transitions a second). A clock pin therefore draws
2 x 1.345 pJ x 1 GHz = 2.69 mW whether the SRAM is accessed or not. The
256x128 has one clock pin, and the 128x64 register file has two (``rclk``
and ``wclk``), both on ``core_clk``, so it draws 5.38 mW although it is the
smaller macro. The address, data and enable pins add 0.013 pJ a transition,
a few uW. Leakage is the same 128.9 uW in both views, so it does not follow
the size either. The switching column is the power of the nets that each
SRAM drives.

The next table adds the parts up by macro type, in mW.

==================== ========= ======= ======= ========
Macro                Instances View    Added   Counted
==================== ========= ======= ======= ========
fakeram_256x128      4         11.28   16.00   27.28
fakeregfile_128x64   6         33.09    9.00   42.09
All SRAMs            10        44.37   25.00   69.37
==================== ========= ======= ======= ========

The specification's 25 mW for the ten macros is therefore the added part
alone. The other 44.37 mW is the views' own power, 43.07 mW of it internal
power (all but about 0.03 mW at the clock pins) and 1.29 mW leakage. Neither part is a
measurement. The fakeram views are typical-only abstracts whose power
tables were not characterized, so every SRAM figure in this record is an
estimate.

3 Logic and rails
=================

The standard cells alone draw 14.56 mW on the workload (9.33 mW internal,
5.14 mW switching, 0.09 mW leakage), which is the total less the SRAMs as
counted. Sign-off splits the same 14.56 mW into 3.16 mW of clock,
7.10 mW of sequential and 4.29 mW of combinational power.

The block has one supply, so VDD and VSS carry the same current. The table
gives the power and the current in each rail at 0.7 V and TT.

====================================== ============ ============== ==========
Part                                   Power (mW)   Current (mA)   Kind
====================================== ============ ============== ==========
Logic                                  14.56        20.8           computed
SRAMs as counted                       69.37        99.1           estimate
Block as counted                       83.92        119.9          estimate
SRAMs at the specification's figures   25.00        35.7           estimate
Logic and SRAMs at those figures       39.56        56.5           estimate
====================================== ============ ============== ==========

4 Drop analysis
===============

The static drop analysis of each rail took the same instance powers as the
power check: 6.82 mW for each 256x128, 7.01 to 7.02 mW for each 128x64, and
83.92 mW in all on each rail. The worst drop of both rails lies at the
register files (VDD at bank 2, VSS at bank 1), which the analysis counts at
about 4.7 times the specification's 1.5 mW. The drop figures of 1.59% and
1.94% are therefore taken at more SRAM current than the specification's
target assumes.

5 Not checked
=============

The drop was not run with the SRAMs at the specification's figures alone,
so the margin that this leaves is not known. The power is that of one
workload run at TT, and glitches are not counted. No SRAM view with
characterized power tables was available.
