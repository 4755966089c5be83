.. ============================================================================
.. lane_shift_hold.rst : lane pin hold in shift mode, runs R8 and R9
.. ============================================================================

=======================================
Runs R8 and R9: lane pins in shift mode
=======================================

1 Runs
======

R8 judged slack, electrical limits and clocks of the first routed layout
(R7) in sign-off, both modes at SS, TT and FF. Setup met at every corner
(+25.7 ps at SS in functional mode) and functional hold met (+13.8 ps at
FF). Shift hold failed at all three corners:

::

    fail hold/shift/SS: -0.004051 ns (at least 0), orxa_i[7] to u_lane_a/pin_i_q[7]$_DFF_P_/D; 66 of 26211 endpoints miss, by 0.2119 ns in all
    fail hold/shift/FF: -0.008303 ns (at least 0), orxb_q[0] to u_lane_b/pin_q_q[0]$_DFF_P_/D; 66 of 26211 endpoints miss, by 0.4776 ns in all

2 Cause
=======

The 66 endpoints are the D pins of the lane pin registers. In functional
mode the lane data is stable 450 ps past the lane clock edge at the pins,
but in shift mode the tester may change it right at the mean clock
arrival, as for every other port. The layout's constraints carried only
the functional budget, so the lane pins were never repaired for hold.

3 Fix
=====

The layout's constraints now give the lane inputs the earlier of the two
minimum delays, 0 ps past the mean lane clock arrival. Repair adds about
three buffers before each lane pin register. In R9 every slack item passed:

======================== ============ ============
Figure                   R8           R9
======================== ============ ============
Setup, func, SS (ps)     +25.7        +24.7
Hold, func, FF (ps)      +13.8        +13.1
Hold, shift, FF (ps)     -8.3         +13.1
Lane A data spread (ps)  --           15.6
======================== ============ ============

The lane data less clock spread stays well inside the 60 ps of the
specification, since every pin register gets the same buffers.

4 Not checked
=============

R9 also ran layout and decks checks. Its power and drop checks stopped
on a netlist in which an SRAM clock buffer and its output net had one
name, and its parasitics check failed on the same nets. Both were mended
by naming new nets apart from their drivers (run R10).
