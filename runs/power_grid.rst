.. ============================================================================
.. power_grid.rst : static drop from the chip's feed points, runs R10 and R12
.. ============================================================================

==================================
Runs R10 and R12: static IR drop
==================================

1 Runs
======

Sign-off judged the drop of each rail at the workload's power, 83.9 mW.
Each SRAM counts in it with its view's own power on the workload plus the
locked 4 mW for each 256x128 and 1.5 mW for each 128x64, which makes
69.4 mW for the ten SRAMs and leaves 14.6 mW for the logic (*Run R14:
workload power by SRAM, logic and rail*, sections 2 and 3). The grid
was fed as the chip will feed it: the block's supply pins are its M8
straps, and the chip's M9 straps are taken to cross them every 40 um per
rail, VDD from x = 10 um and VSS 20 um later. Each crossing is one feed
point (``[power] sources`` in the sign-off configuration).

2 Cause
=======

R10 failed the 3% limit on both rails, at the register files in the middle
of the die:

::

    fail drop/VDD: 3.7524 % (at most 3), 26.3 mV at u_solver/u_bank3/u_mem (121.608, 122.376)
    fail drop/VSS: 3.8181 % (at most 3), 26.7 mV at u_solver/u_bank3/u_mem (121.608, 122.76)

The six register files and the solver around them draw the densest current
of the block. With M8 straps every 16 um, each strap carried its current
up to 20 um to the next feed point, and the largest branch currents of the
drop analysis lay on M8 (7.8 mA) and on the vias from M8 down to M6. With
M7 straps every 21.6 um, no M7 strap crossed bank 3 at all, so its current
ran sideways on M6 for up to 15 um.

3 Fix
=====

M7 straps now run every 10.8 um and M8 straps every 8 um, at the same
widths. Each M8 strap carries half the current, every register file has an
M7 strap over it, and the chip's M9 straps meet twice as many M8 pins. M7
carries 11.4% of its tracks in signal wire after the change, against 11.0%
before, and detailed routing stayed clean.

============================== =========== ===========
Figure                         R10         R12
============================== =========== ===========
M7 pitch, M8 pitch (um)        21.6, 16    10.8, 8
Feed points, VDD and VSS       54, 45      102, 85
Drop, VDD                      3.75%       1.59%
Drop, VSS                      3.82%       1.94%
Power (mW)                     83.9        83.9
============================== =========== ===========

4 Not checked
=============

The chip's M9 pitch is an assumption of this block, since the chip's own
grid is not yet drawn. A wider M9 pitch at the chip puts more current on
each M8 strap. Current density is not judged by sign-off, and ASAP7 gives
no limit for it. The drop was not run with the SRAMs at the locked figures
alone, which would put 44.4 mW less on the grid.
