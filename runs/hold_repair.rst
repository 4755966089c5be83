.. ============================================================================
.. hold_repair.rst : hold buffers after the tree, runs R1, R4 and R11
.. ============================================================================

=====================================
Runs R1, R4 and R11: hold repair
=====================================

1 Runs
======

R1 was the first trial of the tree step: the builder's own tree from the
port, SRAMs on it as built, chains stitched by location before the tree,
and repair with a hold margin of 15 ps at the slow and fast corners. It
closed setup at +17.5 ps on placement estimates and inserted 6,541 hold
buffers. R4 and R11 ran the same repair after the fixes below.

2 Cause
=======

The hold paths of R1 were read at FF before repair, with the layout's
constraints (``scan_en`` free). 4,192 endpoints had less than the 15 ps
margin, and three kinds made up all of them.

============================ ========= =========== ==============
Endpoint                     Count     Worst (ps)  Cause
============================ ========= =========== ==============
SI of a scan flop            3,223     -37.6       chain order
SRAM input                   868       -61.4       SRAM clock
D of a flop                  101       -27.4       ports, logic
============================ ========= =========== ==============

A shift path is a wire from QN to the next SI. Between two flops on one
leaf net its hold slack is about 25 ps at FF, since the clock paths are
common up to the leaf buffer. The chains had been stitched by location
before the tree existed, so almost every hop joined two leaf nets, and the
skew and the 5% derate on the two separate branches took the slack below
the margin.

Every SRAM input needs 50 ps of hold. With the SRAM clocked at the same
time as the flops that drive it, a plain path from a flop misses by about
20 ps at FF. The same inputs had 514 ps (256x128) and 687 ps (128x64) of
setup slack at SS.

3 Fix
=====

After the tree each chain keeps its flops and is restitched leaf net by
leaf net, in the order in which the chain crossed its strip before. The
12 chains cross 849 leaf groups, so that 849 of the 12,620 shift paths
still join two branches. How many joined two branches before was not
counted.

The SRAM clock pins hang on branches of their own from the trunk's root.
Each branch has the number of stages, and its last buffers the size, that
clocks its SRAMs 60 ps ahead of the mean register arrival at SS on
placement estimates. The specification allows 80 ps between any core_clk
register and SRAM pin, which bounds the advance. With a 50 ps advance in
R11 the extracted spread was 51 ps, and hold repair inserted 1,787 buffers
(tree step and global route together); at 60 ps the spread was 68 ps and
repair inserted 1,063.

The table counts the endpoints under the margin at FF before repair, and
the buffers that repair then inserted.

========================== ======= ======== ======= ========= ===========
Run                        SI      SRAM     D       Buffers,  Buffers,
                                                    tree step global route
========================== ======= ======== ======= ========= ===========
R1                         3,223   868      101     6,541     --
R4, restitched, SRAM       426     0        107     689       --
branches
R11, advance 50 ps         --      --       --      1,658     129
R11, advance 60 ps         --      --       --      814       249
R13, grid at half pitch    --      --       --      992       604
========================== ======= ======== ======= ========= ===========

The counts are those that repair reports, including buffers that it took
out again within the same step. The shift hold of the lane pins added 66
endpoints after R8 (record of runs R8 and R9). The final netlist of R13
holds 890 hold buffers, 787 of them from the tree step. They delay 515
shift inputs, 365 data inputs (mostly those of the lane pin registers and
the reference port registers) and 10 gates, and none an SRAM input. The
denser grid of R12 moved placement and the tree, and the inserted count
rose from 1,063 to 1,596, so it varies by about half between layouts of
the same netlist.

4 Not checked
=============

A hold margin of 8 ps was tried once on R4's layout. It saved 199 buffers
and was not kept, because sign-off found 13.8 ps of hold slack at FF with
the 15 ps margin, so the margin covers what extraction takes away with
little to spare. The order of the leaf groups within a chain follows
geometry, not clock arrival; ordering them by arrival was not tried.
