.. ============================================================================
.. release_1_1.rst : runs R18 to R20, release 1.1 by a layout change
.. ============================================================================

=============================================
Runs R18 to R20: release 1.1 by layout change
=============================================

1 Change
========

Release 1.1 reports each lane's reset pin in STATUS (bits 10 and 11,
sampled on ``ring_clk``), refuses START while either is set, and reads ID
0x5D02. The RTL of release 1.0 stays as released, so ``make final`` still
rebuilds the base layout. The RTL, testbench and reset check changes are
patches in ``eco/``, which ``make eco-src`` applies to a copy. ``make eco``
synthesizes the patched copy, compares it with the base's final netlist
(``eco/logic_diff.py``) and applies the difference to the base's final
database (``eco/eco.tcl``), followed by the flow's final report, extraction
and GDS merge. ``signoff/similaun_dpd_eco.toml`` signs the result off with
the same locked limits, a ``[frozen]`` table on the base's final DEF and
its own goals.

2 Logic patch
=============

A new synthesis restructures every unit, so the patch is found by function.
Each of the 14,333 endpoints (register and clock gate inputs, SRAM inputs,
outputs) is paired by name. Random values over 65,536 patterns tell most
changed endpoints apart, but not a change behind a rarely true condition:
a ring frame is executed only with its hop count at zero and its address
matched, so the ID and STATUS bits of the frame register show no difference
in random patterns. Every endpoint whose new cone passes through the
register bank, the top's own gates or a new register is therefore compared
by the solver. The patch report of R18 reads:

::

    endpoints compared     14333
    endpoints proved equal 860
    endpoints changed      23
    nets reused, proved    43
    solver queries         947
    registers added        4
    cells added            63
    nets added             63
    pins reconnected       19
    cells removed          31

The 23 changed endpoints are the four new synchronizer flops, the 13
register bank flops whose next state depends on START being accepted
(BUSY, DONE, ABORTED, the run number, the six flags and the start toggle),
the ring frame register bits that carry ID bits 0 and 1 and STATUS bits 10
and 11, and the frame's error bit. The setup registers are unchanged,
because the refusal concerns CONTROL writes alone. The 31 gates removed are
the old cones' gates that drive nothing once their endpoints take the new
cones. Sign-off's ``equiv`` proves the result equal to the patched RTL's
synthesized netlist.

3 Layout change
===============

The script reads the base's final database and keeps every base cell
locked while the placer legalizes the new ones. Each new cell goes to the
mean of the cells that it connects to. Nets from a port are not counted, so
the synchronizers sit beside the register bank's logic, and the new loads
of ``orxa_rst_n`` and ``orxb_rst_n`` are joined behind each pin's own input
buffer, so the pins' load is as in release 1.0. The filler cells are taken
out while the new cells are legalized and put back under their own names
wherever no new cell landed. The four flops were swapped to SDFH as they
were created, joined chain 11 ahead of ``u_ring/second_data_q[0]`` (107
flops, still ending on ``u_ring_rst_sync`` stage 2) and hung on the
``ring_clk`` leaf whose driver is nearest, 3.8 to 6.2 um away. The report
of the script in R18:

::

    logic patch: 63 cells added, 31 removed
    fillers taken out: 411712
    chain 11: 4 flops joined ahead of position 52 (u_ring/second_data_q\[0\]$_DFF_P_), now 107 flops, last u_ring_rst_sync/stage2_q$_DFF_P_
    repair: 0 buffers added
    fillers removed under new cells: 256

Repair ran with every net and cell outside the change held by
``dont_touch``. It found no slew, capacitance or hold violation on the
touched nets, so no buffer was added. The two pin nets are the longest of
the change: 68 um from lane A's input buffer and 50 um from lane B's to the
register bank, driven by the buffers' BUFx2. Global routing kept the routes
of every other net, and removed the wires of the 19 nets whose pins
changed. Detailed routing then routed the new and changed nets and ended
with 0 violations.

The change took 73 s from the patched copy to the GDS in R18 (synthesis
6 s, the logic patch with its 947 solver queries 38 s, the layout change
8 s, the final report 2 s and the GDS merge 13 s), against 117 s for the
base layout from synthesis to GDS. The flow is fast enough here that the
layout change saves little time. What it gives is a layout in which no
base cell moved.

4 Goals of the change
=====================

The configuration holds the ``frozen`` figures to goals derived from the
change:

- ``cells_moved`` at most 0: the change moves no base cell.
- ``cells_added`` at most 75: the 63 cells of the logic patch (four
  synchronizer flops and 59 gates of the 19 changed cones), with room for
  12 repair buffers (up to four repeaters on each of the two pin nets of
  50 to 70 um, and four hold buffers).
- ``nets_rerouted`` at most 300: about 120 nets whose pins change (the 63
  new nets, the 19 reconnected pins' nets, the nets of the removed gates,
  and the chain, scan enable and clock leaf nets of the new flops), and as
  many again for neighbours that the router moves to clear spacing.

The ``[frozen]`` table keeps outline, pins and placement. It lists the 31
removed gates by name as its only exceptions. The filler cells removed
under new cells do not count as moved or removed cells in the check.

5 Sign-off of the change (R18)
==============================

R18 ran ``make final`` and then ``make signoff-eco SIGNOFF_FLAGS=--record``
in a fresh clone of commit a4e27d4, on 4 cores for sign-off. It wrote the
change's figures to ``runs/signoff.csv``.

The verdict and the checks that the change touches, from the log:

::

    PASS  frozen       4 of 4 items passed, 166 s
            note: placement: frozen.except allows 31 changes
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  crossings    12 of 12 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 1747 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS similaun_dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` figures were 63 cells added, 31 removed, 0 resized, 0
moved and 178 nets routed anew. ``crossings`` found the two new first
stages under the reset crossings of their pins, and ``exceptions`` found
no new path outside the reset-pin bound of 1,000 ps. The rtl check rests
742 of its 39,420 compare points on random runs (746 of 39,408 for the
base). The bench on the patched copy gave 602 cycles per row pair,
coverage 99.1% of lines and 99.2% of branches, and mutants 29 of 30 and 20
of 20 (the control mutants in the register bank are caught by the new
``lane_status`` run).

The own checks ran on the change's layout after sign-off. Seven of eight
passed. The lane report's failing twin stopped at once, because it reads
the clock tree stage, which the change's results folder did not hold.
Commit 2ab12c9 copies the base's stage there, the twin was run again on the
R18 layout and failed as it must (``lane B's spread``), and the worst-path
report, which follows the own checks, was left to R19.

::

    check-scan           PASS     4 s
    check-scan-bad       PASS     5 s
    check-reset-x        PASS     4 s
    check-reset-x-bad    PASS     6 s
    lane-report          PASS   335 s
    lane-report-bad      FAIL     1 s
    check-targets        PASS     8 s
    check-targets-bad    PASS    12 s

The scan flush shifted chain 11 with its 107 flops (``scan_out`` now
inverted against ``scan_in``, since the chain has an odd length). The reset
check read STATUS 0400 and 0800 with each lane pin low and 0800 with lane
B's clock stopped, refused the START there, and found no unknown output
in 1,913 samples.

The table compares the change with the release 1.0 run R17 on sign-off's
figures (slack in ps, insertion and skew from the lane report).

============================================ ================ ================
Figure                                       R17 (1.0)        R18 (1.1)
============================================ ================ ================
Setup slack, func, SS / FF                   +25.0 / +368.1   +25.0 / +368.1
Hold slack, func, SS / FF                    +34.4 / +13.1    +34.4 / +11.4
Setup slack, shift, SS / FF                  +654.5 / +834.4  +654.5 / +834.4
Hold slack, shift, SS / FF                   +34.4 / +13.1    +34.4 / +11.4
core_clk insertion, latest register, SS      283.2            283.2
core_clk skew with SRAM pins, SS             65.1             65.1
ring_clk mean arrival at its registers, SS   75.4             75.7
Static drop, VDD / VSS                       1.59% / 1.94%    1.59% / 1.94%
Power at the workload, TT (mW)               83.889           83.890
Standard cells placed                        57,769           57,801
Registers                                    12,632           12,636
Timed endpoints                              52,632           52,648
Wire length (um)                             357,463          357,854
============================================ ================ ================

The worst func hold at FF moved from an SRAM address input (13.1 ps) to
``scan_in[11]`` into ``u_ring/second_data_q[1]``, the first flop of chain
11, which stands among the new cells (13.5 ps before). Every other worst
slack is unchanged to the last digit.

6 Release run (R19)
===================

``make release`` ran in a fresh clone of commit 2ab12c9 with an empty build
folder. It rebuilt the base, signed it off with its own configuration and,
side by side, built the change and signed it off with the release bars,
each followed by the clock report on sign-off's extraction, the own checks
and the worst-path report. It started at 11:45 UTC, and both sign-offs and
all their checks had passed by 12:40 UTC:

::

    SIGNOFF PASS similaun_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS similaun_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed 8 of 8 on each layout, the lane report's failing twin
included. The base equals release 1.0: every figure of its sign-off equals
R17's to the last digit.

=================================== ================ ================
Figure                              R17              R19 base
=================================== ================ ================
Cells, synthesized / placed         52,011 / 57,769  52,011 / 57,769
Die (um)                            224.856 x 140.4  224.856 x 140.4
Setup slack, func SS (ps)           +25.0            +25.0
Hold slack, func FF (ps)            +13.1            +13.1
Setup slack, shift SS (ps)          +654.5           +654.5
Hold slack, shift FF (ps)           +13.1            +13.1
=================================== ================ ================

The change's figures in R19 equal R18's, apart from the simulator's run
time. The worst-path report gives the bounds that the change touches, in
ps of slack at SS.

======================================== ================ ================
Bound                                    R19 base         R19 1.1
======================================== ================ ================
``orxa_rst_n`` to its first stages       901.6            865.1
``orxb_rst_n`` to its first stages       908.9            887.5
ring_clk to core_clk crossing            729.1            692.5
core_clk to ring_clk crossing            776.4            768.2
Ring inputs, max / min                   4077.0 / 47.0    4045.5 / 47.4
Ring outputs, max / min                  4531.3 / 123.7   4531.7 / 123.3
======================================== ================ ================

The reset bounds are 1,000 ps. The lane reset bounds fell by 21 to 37 ps, because the pins' input buffers
now drive the longer nets to the register bank.

The release target then stopped at the hand-off. Its rules for the change
named the base's results as ``RESULTS``, which the hand-off sets to the
change's folder, so make took the change's own final database as its base
and ran the layout change on it again, which stopped at once (``eco.tcl,
293 divide by zero``). Nothing of the signed-off layout was written over,
since the script writes to a temporary file. Commit 8a2385c names the
base's folder in those rules. The four hand-off steps of the release
target (``handoff``, ``handoff-check``, ``handoff-models``,
``handoff-models-bad``) were then run by hand in the same clone on the
same layout and sign-off output, with the release target's own variables.
The whole release target was repeated later as R20, on commit cfa1baf
(section 7).

The hand-off steps, run by hand in the R19 clone on its release 1.1
layout and sign-off output:

- ``make handoff`` wrote the package (manifest below). The abstract LEF
  equals release 1.0's byte for byte (SHA-256 f7cccb6f...).
- ``make handoff-check`` read the six SDCs with the delivered netlist and
  SPEF and matched sign-off's worst setup and hold slack within 0.04 ps
  (func FF hold 11.37 ps on both sides).
- ``make handoff-models`` failed. 336 of its 348 figures agree within
  tolerance, the largest difference 2.8 ps on ``ref_valid`` input hold at
  TT (tolerance 10.9 ps). The other 12 are ``orxa_rst_n`` and ``orxb_rst_n``
  in every view: flat timing has the new paths from the pins to the
  synchronizers in the register bank (950 to 985 ps of slack against
  ``ring_clk``), while the models carry no arc from those pins to
  ``ring_clk`` (in func FF none for ``orxb_rst_n`` to ``orxb_clk`` either).
  It was taken at the time for a model that keeps one related clock for a
  reset pin that now reaches two domains, and listed as a miss in
  ``tb/pending``. That reading was wrong: the models carry both arcs, and
  the comparison's own search lost one of them (section 7).
- ``make handoff-models-bad`` therefore failed as well, since its untouched
  views fail on the same 12 figures; on release 1.0's package it failed as
  it must.

::

    112908444  26a6d939...  similaun_dpd.gds
        39457  f7cccb6f...  similaun_dpd.lef
     13080600  624b184e...  similaun_dpd.v
         2348  39fd50b0...  lane_report.txt
       662736  5296cf42...  similaun_dpd_func_ss.lib
    107428075  0abdcab6...  similaun_dpd.spef

7 Release run (R20)
===================

The model comparison of R19 failed for a fault of its own search, not of
the models. The R19 models hold a setup arc from ``orxa_rst_n`` and
``orxb_rst_n`` to each of the two clocks (``orxa_clk`` or ``orxb_clk``, and
``ring_clk``). In the one-cell wrapper both arcs end at the same pin, and
the comparison asked for one path per endpoint, so only the worse of the
two came back (the lane clock's, or in func FF ``ring_clk``'s for
``orxb_rst_n``). In the flat netlist the two arcs end at different flops,
so both were found. Commit cfa1baf searches the inputs one capture clock
at a time and reads each search's paths before the next, since a search
frees the paths of the one before. Run on R19's package, the comparison
then passed with 54 figures per func view and 62 per shift view, and its
failing twin failed on the three broken views as designed.

``make release`` then ran in a fresh clone of commit cfa1baf with an empty
build folder, from 15:30 to 16:49 UTC (79 min, both sign-offs on 4 cores
each, side by side), and passed every step:

::

    SIGNOFF PASS similaun_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS similaun_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS handoff-check: 6 reads within 2 ps of sign-off
    PASS handoff-models: every group of every view within its tolerance of flat timing
    handoff-models-bad: the check failed as expected

The own checks passed 8 of 8 on each layout, each failing twin included.
Every figure of both sign-off reports, the lane reports and the worst-path
reports equals R19's. Only the simulators' run times differ, and the GDS
and the SPEF, whose headers carry the date. The SDC read check matched
sign-off within 0.04 ps (shift TT and FF output setup), and every other
read to 0.01 ps.

The model comparison's worst difference per view, in ps, with the group
that comes nearest its tolerance:

::

    func_ss     +2.414 ps  ref_valid input_hold core_clk   39.5 % of tolerance: coef_index output_max core_clk  (54 figures)
    func_tt     +2.774 ps  ref_valid input_hold core_clk   36.8 % of tolerance: ring_in_valid input_setup ring_clk  (54 figures)
    func_ff     +2.229 ps  ref_valid input_hold core_clk   20.4 % of tolerance: ref_valid input_hold core_clk  (54 figures)
    shift_ss    +2.414 ps  ref_valid input_hold core_clk   39.5 % of tolerance: scan_out output_max core_clk  (62 figures)
    shift_tt    +2.774 ps  ref_valid input_hold core_clk   36.8 % of tolerance: ring_in_valid input_setup ring_clk  (62 figures)
    shift_ff    +2.229 ps  ref_valid input_hold core_clk   23.1 % of tolerance: scan_out output_max core_clk  (62 figures)

The lane reset pins at SS, func, as the comparison gives them (slack plus
the target clock delay, flat and model, with the tolerance):

::

    orxa_rst_n  input_setup  orxa_clk   939.985   939.829   -0.156   1.510  ok
    orxa_rst_n  input_setup  ring_clk   949.921   949.842   -0.079   1.510  ok
    orxb_rst_n  input_setup  orxb_clk   964.088   963.976   -0.112   1.508  ok
    orxb_rst_n  input_setup  ring_clk   970.374   970.299   -0.075   1.508  ok

The twin failed on 46 figures of the func TT view (the FF model under the
TT name), 2 of shift TT (``coef_q`` clock-to-output scaled by 1.03) and 2
of shift FF (``ref_b_q`` constraints scaled by 1.10), and on nothing else.
The package manifest of R20:

::

    112908444  d9f8c17c...  similaun_dpd.gds
        39457  f7cccb6f...  similaun_dpd.lef
     13080600  624b184e...  similaun_dpd.v
         2348  9b2af668...  lane_report.txt
       662736  5296cf42...  similaun_dpd_func_ss.lib
    107428075  07008a2c...  similaun_dpd.spef

The netlist, abstract LEF, models and SDCs equal R19's byte for byte, and
the lane report differs only in the paths of the parasitics that it names.

8 Not checked
=============

The DRC deck ran on 69 of the die's 345 windows, and 56,388 markers of the
15 rules that stock blocks break were not judged. The rtl check rests 742
of its 39,420 compare points on random runs. Every SRAM timing and power
figure rests on typical-only fakeram views and is an estimate. The logic
patch's signature step is no proof by itself; the change's equivalence
with the patched RTL rests on sign-off's ``equiv`` and ``rtl``. The new pin
nets run 68 and 50 um unbuffered behind BUFx2 input buffers; their slew and
capacitance passed sign-off's electrical check, and no repeater was tried.
The bench's bounds on the new bits' latency are not judged within 0.1 ns of
the 20 ns bound, and three phases of the read against the pin change are
tested rather than all (rows added to ``tb/pending`` by the bench patch).
Power-up with a lane clock that never starts was simulated on the
synthesized netlist only, outside the reset check. The model comparison
judges each port group's worst slack per clock, not every port of a group.
The block has no spare cells.
