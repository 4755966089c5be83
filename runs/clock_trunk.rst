.. ============================================================================
.. clock_trunk.rst : core_clk trunk and tree builder runs R2, R3
.. ============================================================================

=================================
Runs R2 and R3: core_clk trunk
=================================

1 Runs
======

Both runs built the trees on the placement of the RTL at commit 1362f82,
with a placed trunk from the southeast pin to a root buffer at the centre of
the 11,897 core_clk registers (112.3, 55.4 um), LVT buffers, the SRAM clock
pins taken off before the tree, and the skew bound at 30 ps. Figures are
placement estimates at SS, before repair.

2 Cause
=======

In R2 the root net and the outputs of all 108 clock gates were listed as
the nets to build. The tree builder then built one tree per listed net and
balanced none of them against another. The gated branches came out a whole
gate and tree later than the registers on the root: gated registers arrived
up to 511 ps after the edge, and the core_clk registers lay 261 ps apart. A
list of the root net alone stopped the builder, which then found no tree
reaching its root.

3 Fix
=====

In R3 no net is listed. The builder starts at the port, keeps the placed
trunk as it stands, adds its own root buffer at the pin and balances
everything below the trunk, the gated branches included. The trunk was also
tried in two legs of 83 um with a buffer between them. The single leg came
out 9 ps earlier, because a buffer costs more than the wire it saves, so
the trunk is one leg.

The clock report of R3 gives, in ps at SS:

::

    core_clk   ungated                                         2895    281.9    285.9    290.5      8.6
    core_clk   u_solver/u_rows/store_entry[*].u_gate/u_icg     3840    278.8    284.5    293.3     14.5
    core_clk   all                                            11897    278.8    285.0    293.3     14.5
    trunk core_clk_trunk_1/Y                        113.7

The table compares the three trees.

======================== ============ ============ =============
Figure                   R2, nets     R3, two legs R3, one leg
                         listed
======================== ============ ============ =============
Insertion, mean (ps)     --           293.8        285.0
Insertion, latest (ps)   511          300.9        293.3
Register spread (ps)     261 (1)      12.1         14.5
Trunk output (ps)        --           123.0        113.7
======================== ============ ============ =============

(1) Early against late arrival with derates, as the builder counts it. The
R3 figures are midway between early and late.

The trunk's rule was asked for at twice the width and spacing on M6 and M7.
These layers take only the widths of their width table (32, 160 and 288 nm
and up), and a via there must be as wide as the metal, so the router kept
the least width and dropped the rule, spacing included, on 167 um of the
trunk. The rule now doubles the spacing alone, which the router kept on all
but 2 um next to the pins.

4 Routed layout
===============

On the extracted layout of run R13, and of R14 with the same figures, the
trunk output arrives 99.6 ps after the edge at SS, 19.6 ps over its stage
budget of 80 ps (stage budgets in *Similaun-DPD layout*, section 3.1). The
table gives the trunk and the latest register at each corner, from the
clock report and from the lane report on sign-off's parasitics, in ps.

================================= ======= ======= ======= =========
Figure                            SS      TT      FF      Limit
================================= ======= ======= ======= =========
Trunk output                      99.6    75.4    62.2    80 budget
Latest register, clock report     290.3   213.8   172.6   350
Latest register, lane report      291.1   214.8   174.2   350
================================= ======= ======= ======= =========

The overrun is absorbed because the tree below the root came in 18.1 ps
under its 200 ps budget and the latest register with its derate 26.7 ps
under its 50 ps at SS, which leaves the 20 ps reserve whole (latest
register 290.3 ps against 350), and because at TT and FF the trunk itself
stays inside its budget.

5 Not checked
=============

R2 was neither repaired nor routed. Both runs judge skew on placement
estimates; the extracted figures of the routed layout are in the record of
the whole sign-off run.
