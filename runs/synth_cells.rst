.. ============================================================================
.. synth_cells.rst : cells by unit, first synthesis of the full RTL
.. ============================================================================

======================================
Cells by unit at first full synthesis
======================================

1 Run
=====

The full RTL of commit cc9a0d0 (every unit listed in ``design.json``) was
synthesized with ``make synth`` at the slow corner, LVT, RVT and SLVT
libraries, registers kept under their source names, against
``constraints/flow.sdc``. Synthesis reported 50,804 cells, 12,298 of them
registers, and met the 1,000 ps clock by 4 ps on its own layout estimate.

2 Cells by unit
===============

The counts below cover every leaf cell under each instance of the top
level. The SRAM and clock gate wrappers of all units are counted together
on their own row, which includes the ten SRAM macros. Areas are the
Liberty areas in um².

=================== ======== ==========
Unit                Cells    Area (um²)
=================== ======== ==========
u_lane_a                 910      176.9
u_lane_b                 908      176.8
u_capture              3,075      462.4
u_basis                6,996    1,058.4
u_solver              33,108    5,145.4
u_backsub              4,780      942.6
u_ring                   125       22.3
u_regs                   254       39.5
u_status                  34        4.7
reset synchronizers        8        1.4
top level glue           360       19.0
wrappers                 246    7,194.1
total                 50,804   15,243.4
=================== ======== ==========

The solver holds two thirds of the cells. The 236 wrapper cells besides the
macros are the 108 clock gates (ICGx1) and the gates and buffers that hold
the SRAM enables low under ``scan_en``.

3 Threshold voltages
====================

The share of SLVT cells came out at 15.2% (7,733 of 50,794 standard
cells), with 10,615 LVT and 32,446 RVT cells. The specification's limit
of 35% applies to the layout, where repair adds cells of its own.

4 Size parameter
================

The solver alone was also synthesized at each value of ``ENGINES``, with the
block's settings, at commit 1362f82. The table gives its cells, the block's
cells with the solver's count replaced, and the row pair period that the
workload run measures at the ports beside the specification's period for
the same number of engines (1,200 / ENGINES + 40 cycles).

======= ======== ================ ================ ======== ==============
ENGINES Solver   Block,           Block,           Period,  Period,
        cells    synthesized      placed           measured specification
======= ======== ================ ================ ======== ==============
1       28,477   about 46,400     about 52,000     1,204    about 1,240
2       34,114   52,011 (run R13) 58,114 (run R13) 602      about 640
3       49,272   about 67,200     about 75,000     412      about 440
======= ======== ================ ================ ======== ==============

Every value meets the specification's period for its own number of
engines, so the period does not decide ``ENGINES``. It is set on the
synthesized counts against the planned size of about 50,000 cells. Two
engines gave 50,804 cells at the first synthesis (section 1) and 52,011 at
the frozen RTL of commit 1362f82, which is 4% over the plan. One engine
comes to about 46,400 cells (7% under) and three to about 67,200 (34% over),
so two engines lie nearest and ``ENGINES`` stays at 2.

The counts for one and three engines are estimates from the solver's count
alone. Each takes the block at two engines and replaces its solver:

::

    ENGINES = 1    52,011 - 34,114 + 28,477 = 46,374
    ENGINES = 3    52,011 - 34,114 + 49,272 = 67,169

Placement adds about 12% to the synthesized count (58,114 / 52,011 = 1.117
at two engines). The placed counts for one and three engines apply the same
factor and were not run. Neither estimate was synthesized as a whole block.
