.. ============================================================================
.. specification.rst : Similaun-DPD block specification
.. ============================================================================

=====================================
Similaun-DPD block specification
=====================================

1 Function
==========

Similaun-DPD estimates the digital predistortion coefficients of one transmit
chain that carries two bands (A and B). It captures 1,024 observed PA output
samples and 1,024 reference samples of each band, forms a cross-band memory
polynomial basis from the observed samples, folds every basis row into an upper
triangular matrix R by complex Givens rotations, and solves R by
back-substitution for 24 complex coefficients per band. The 48 coefficients are
written to the actuator on the coefficient port. Setup and status pass over a
register ring.

The block is the hardened level ``similaun_dpd``. It is built in ASAP7 with ten
SRAM macros and runs at 1.0 GHz on ``core_clk``. The chip carries four copies,
one per transmit chain. Ports and registers are listed in the interface
document (*Similaun-DPD interface*).

A run proceeds as follows:

1. Software writes ``DELAY_A``, ``DELAY_B`` and ``ROWS`` and writes ``START``.
2. Capture stores 1,024 samples of each of the four streams. The six R banks
   are cleared at the same time.
3. The basis generator forms one row pair (one row of each band) per sample
   index n, for n = 3 to ROWS + 2, and the solver folds each row into its
   band's R.
4. Back-substitution solves both bands and writes 48 coefficients, index 0
   to 47, with ``coef_last`` on index 47.
5. ``STATUS`` reports the run as done with its flags.

Software that times a run out can use the following bound. With D the
larger of ``DELAY_A`` and ``DELAY_B`` and P the row pair period that the
RTL takes (section 5.4), ``coef_last`` follows the first reference sample that the
capture takes (count N0, section 3) by at most 1,024 + D lane clock periods
and P x ROWS + 20,400 core cycles. The bound holds at one to three engines
and at either core clock frequency when each lane delivers a sample on every
edge of its clock from its count N0 on, starting no later than reference
sample N0, and the reference delivers at least one sample per lane clock
period. A lane whose count trails the reference count when reference sample
N0 arrives adds one lane clock period for each count that it trails.

The lane clock periods cover the capture up to observed sample
N0 + D + 1,023. The 20,400 cycles cover that sample's crossing into the core
domain (about 9 ns), at most 281 cycles of solver fill and drain, and
back-substitution, which takes 20,076 to 20,099 cycles when both bands are
solved and fewer when a band is silent. START takes effect in the core
within five core cycles of the ring edge that executes it, and N0 is the
count of the first reference sample that the core receives after that.

The parameter ``ENGINES`` (1 to 3, default 2) sets the number of rotation
engines in the solver and with it the throughput.

2 Clocks and resets
===================

2.1 Clocks
----------

The four clocks are asynchronous to each other.

============ ============== ====================================================
Clock        Frequency      Use
============ ============== ====================================================
core_clk     1,000 MHz or   capture, basis, solver, back-substitution, ports
             1,100 MHz      ``ref_*`` and ``coef_*``
orxa_clk     491.52 MHz     lane A pins and the write side of its FIFO
orxb_clk     491.52 MHz     lane B pins and the write side of its FIFO
ring_clk     100 MHz        register ring and setup registers
============ ============== ====================================================

In scan shift every clock runs at 100 MHz. core_clk runs at 1,100 MHz in
the 1.1 GHz speed grade (section 10.1) and at 1,000 MHz otherwise.

2.2 Resets
----------

Each reset port is active low and asynchronous. It passes a two-flop
synchronizer in its own domain, and the flops of the domain are then reset
synchronously (ASAP7 scan flops have no asynchronous reset). The six run
flag flops of the core domain are the exception: a start or a ring reset
clears them, and a core reset leaves them (in releases 1.0 to 1.4 a core
reset clears them too). The core reset passes a further two register stages
so that it reaches every core flop within one period.

============= ======================= =========================================
Reset         Domain leaves reset     Clears
============= ======================= =========================================
core_rst_n    4th core edge after the capture, basis, solver, back-substitution,
              pin rises (below)       the core side of every crossing but the
                                      run flags, the sample counters, the
                                      coefficient port
orxa_rst_n    2 lane cycles after the lane A pin flops, the write side of its
              pin rises               FIFO, the core side's view of lane A
orxb_rst_n    as lane A               as lane A
ring_rst_n    2 ring cycles after the ring node, setup registers, status,
              pin rises               ``REFUSAL``, the ring side of the
                                      handshake, the core's run flags
============= ======================= =========================================

The 4th rising edge of ``core_clk`` after ``core_rst_n`` rises, counting the
first edge that samples the pin high as the first, takes the first reference
sample.

Each lane reset pin also passes a two-flop synchronizer of its own on
``ring_clk``, without reset and without the lane clock, which gives
``STATUS.LANE_A_RESET`` or ``LANE_B_RESET`` (section 2.4).

Every reset must be held low for at least 40 ns while all four clocks run. This
covers the slowest path that a reset must clear: a core reset is seen by the
ring side through a two-flop synchronizer on the 10 ns ring clock (at most
three ring cycles, 30 ns, after the core domain enters reset), and the core
reset reaches the lane side of each FIFO within three lane cycles.

A lane reset pin may also be low while its lane clock is stopped, as when the
receiver is switched off. The lane domain enters reset only on edges of its
own clock, so the 40 ns count from the time that the lane clock runs again,
and the pin must stay low that long before it rises.

A lane takes samples again from the 8th rising edge of its clock after
``orx*_rst_n`` rises, counting the first edge that samples the pin high as the
first. Samples on earlier edges are dropped. The lane waits that long because
its FIFO is released only after the core side's own release has come back
through a synchronizer, which takes at most four lane cycles. After a core
reset, the lanes take samples again at most eight lane cycles after the core
domain leaves reset.

Each crossing is reset by both of its domains. Each side takes a synchronized
copy of the other side's reset, clears its own pointers or toggle flops, and
stays idle until both resets are released. A port whose logic is in reset
accepts nothing: samples on ``orx*_*`` or ``ref_*`` and ring frames that
arrive before their domain has left reset are dropped.

A reset of one domain alone has these effects:

- ``core_rst_n`` ends any run at once. No further coefficient is written, so
  ``coef_last`` of an interrupted set is never sent. If a run is busy, the
  ring side clears ``BUSY`` and sets ``ABORTED`` one ring cycle after
  ``CORE_RESET`` becomes 1. The run flags (``STATUS`` bits 2 to 7) are held
  through a core reset, because the ring side takes them on the done toggle,
  which may already be in its synchronizer when the reset comes. A run that
  ends just before a core reset therefore reads either ``DONE`` with its own
  flags or ``ABORTED``. While the core is in reset, ``STATUS.CORE_RESET`` is
  1 and accesses to ``CONTROL`` and ``STATUS`` answer with the error bit. A
  ``STATUS`` read still returns the status, ``LANE_A_RESET`` and
  ``LANE_B_RESET`` included.
- ``orxa_rst_n`` or ``orxb_rst_n`` empties that lane's FIFO. If a capture is
  running, it ends, the run finishes with ``LANE_RESET`` set and no
  coefficients are written. While the pin is low, ``STATUS.LANE_A_RESET``
  (``LANE_B_RESET`` for lane B) is 1 and START is refused.
- ``ring_rst_n`` returns the setup registers to their reset values and clears
  ``STATUS`` and the run number, apart from the bits that show resets as they
  stand (``CORE_RESET``, ``LANE_A_RESET``, ``LANE_B_RESET``). The core sees the
  ring domain enter reset and
  aborts a running run as a core reset would, without writing further
  coefficients.

From release 1.5, ``REFUSAL`` records the cause of every refused access
(section 7). Of the resets, only a ring reset clears it. A core or lane reset
alone leaves its bits, and the accesses that such a reset refuses set its
``RESET`` bit.

2.3 Sample counters
-------------------

The core keeps a 16-bit sample counter on each of the three streams (reference,
observed A, observed B). Each counts the samples that its stream delivers into
the core clock domain: the reference at ``ref_valid``, an observed stream as
samples leave its FIFO. All three are zeroed together whenever the core or
either lane is in reset, so they start together when the last of the three
domains leaves reset. The offset between the counts of matching reference and
observed samples is then fixed for as long as the three domains stay out of
reset, and the delay registers calibrate it.

2.4 Lane reset bits
-------------------

``STATUS.LANE_A_RESET`` and ``LANE_B_RESET`` (interface document, section 3)
are 1 while ``orxa_rst_n`` or ``orxb_rst_n`` is low. Each pin is taken into the
ring domain by the two-flop synchronizer of section 2.2, which does not need
the lane clock, so a lane whose clock has stopped still shows its reset. The
bits show the pins as they stand, as ``CORE_RESET`` shows the core: START does
not clear them. While either bit is 1, START is refused with the error bit, as
it is while the core is in reset.

With the clocks running, a bit follows its pin as below, counted from the pin
change.

=========== ========================================= ==========================
Pin         Bit                                       Earliest STATUS read to
                                                      return the new level
=========== ========================================= ==========================
falls       becomes 1 on the second ring edge after   executed 20 to 30 ns (2 to
            the fall, 10 to 20 ns (1 to 2 ring        3 ring cycles) after the
            cycles) after it                          fall
rises       becomes 0 on the second ring edge after   executed 20 to 30 ns (2 to
            the rise, 10 to 20 ns (1 to 2 ring        3 ring cycles) after the
            cycles) after it                          rise
=========== ========================================= ==========================

The first ring edge after the pin change samples the pin, 0 to 10 ns after the
change, and the second flop passes it on one ring cycle later. A ``STATUS``
read returns the bits as they stand in the ring cycle before the edge that
executes the frame, the edge that takes the idle cycle after its data word. A
read executed more than two ring cycles (20 ns) after a pin change therefore
returns the new level, and a read executed less than two ring cycles after it
returns the old one. A pin change inside the setup window of a ring edge may
be taken one edge later, which adds that window to each bound.

The lane domain leaves reset two lane cycles after its pin rises, at most
4.1 ns, and the capture sees that release within three core cycles more. A
bit falls at least 10 ns after its pin rises, so it never reads 0 while its
lane is still in reset from its pin, and a START accepted once it reads 0 is
not ended by that reset.

While the core is in reset, a ``STATUS`` read answers with the error bit and
still returns both bits. The synchronizers have no reset, so a ring reset does
not clear the bits: from the first frame after a ring reset they show the pins.
When all four pins rise together, the bits fall within one ring edge of the
ring domain's release, before the first frame after it can be executed, so
they read 0 from that frame.

A lane reset acts in the lane domain only on edges of the lane clock. A lane
clock that stops while its pin is high is a stated limit: the bit reads 0,
START is accepted and the capture waits with ``BUSY`` set. If the pin then
falls while the clock is stopped, the bit reads 1 and further STARTs are
refused, but the running capture waits on until the lane clock runs again and
the lane reset ends it with ``LANE_RESET``, or until a core or ring reset.

3 Capture
=========

A start arms capture. The first reference sample that the core receives after
the start has count N0. The capture then stores:

- reference samples with counts N0 to N0 + 1,023 (both bands, from the same
  ``ref_valid`` cycles),
- observed A samples with counts N0 + DELAY_A to N0 + DELAY_A + 1,023,
- observed B samples with counts N0 + DELAY_B to N0 + DELAY_B + 1,023.

Sample index i (0 to 1,023) of a stream is the i-th stored sample. Counts are
compared modulo 2^16. The observed streams lag the reference physically (the
loop through the DAC, PA and observation receiver), so the observed count of
N0 + DELAY lies in the future when the start takes effect. If it does not, the
stream is stored from the next time its counter reaches that value. The delay
registers must be set so that this does not happen.

Four samples pack into one 128-bit SRAM word: sample i is in word i / 4, bits
32 (i mod 4) + 15 down to 32 (i mod 4) hold I and the 16 bits above hold Q. Each
stream fills one 256x128 SRAM.

Capture ends when all four streams are stored. While it runs, the solver clears
its six R banks (128 writes each), so every solve starts from R = 0.

4 Basis
=======

4.1 Formats
-----------

Samples are 16-bit two's complement I and Q (Q1.15). For a sample x = (I, Q) the
envelope is

    e = min((I^2 + Q^2) >> 15, 32767)

an unsigned value with 15 fraction bits, limited just below unity. The six
envelope products of a sample index are, with 1.0 represented as 32,768:

===== =========================== ===========================
p     band A                      band B
===== =========================== ===========================
0     32768                       32768
1     eA                          eB
2     eB                          eA
3     (eA * eA) >> 15             (eB * eB) >> 15
4     (eA * eB) >> 15             (eA * eB) >> 15
5     (eB * eB) >> 15             (eA * eA) >> 15
===== =========================== ===========================

The term of product p for band b is, per component, (x_b * p) >> 17, a signed
value in -8,192 to 8,191. Every shift is arithmetic and rounds towards minus
infinity.

4.2 Rows
--------

The row of band b for sample index n holds 25 complex entries. Entry
j = 6 t + p (tap t = 0 to 3, product p = 0 to 5) is the term of product p
formed from sample index n - t of both bands. Entry 24 is the band's reference
sample n shifted right by two bits per component. Every entry therefore lies
within 2^13 per component, which keeps R inside 20 bits (section 5.1).

Rows are formed for n = 3 to ROWS + 2 in increasing n. ROWS lies between 24 and
1,021. The row of band A and the row of band B for the same n form a row pair.

The terms of one sample index take 27 real products (four squares, three
envelope products and twenty term products). They run on a group of four
pipelined multipliers, and the terms of the three previous sample indexes are
kept for the older taps. The next row pair is formed while the solver works on
the current one.

5 QR solver
===========

5.1 Scaling and formats
-----------------------

Rotations keep column norms, so every entry of R and every partly rotated row
entry lies within sqrt(ROWS) times the largest row entry:
32 x 8,192 x sqrt(2) = 370,700 at ROWS = 1,021, inside the signed 20-bit range
of 524,287. R entries and row entries are 20-bit two's complement I and Q.

============= ========= ============================================
Quantity      Format    Range
============= ========= ============================================
R, row entry  s20       integer
c             u1.17     0 to 131,072 (1.0)
s (I and Q)   s1.17     -131,072 to 131,072
coefficient   s4.16     -524,288 to 524,287 (1.0 is 65,536)
============= ========= ============================================

5.2 Rotation
------------

For each step k = 0 to 23 of a row x, the parameter unit reads the diagonal
entry r = R[k][k] (real, non-negative) and the row entry x[k], and forms

    S = r^2 + xI[k]^2 + xQ[k]^2        (unsigned, 40 bits)

If S is zero, c = 131,072, s = 0 and r' = 0. Otherwise:

1. z is the number of leading zeros of S as a 40-bit value, and h = z rounded
   down to an even number. M = (S << h) >> 16 is a 24-bit value in
   [2^22, 2^24), that is, a fraction in [0.25, 1).
2. The reciprocal square root y = 1/sqrt(M) and the square root g = sqrt(M) are
   computed by the Goldschmidt iteration of section 5.3, both as u2.22.
3. c  = min((r  * y) >> (25 - h/2), 131,072)
4. sI = clamp((xI[k] * y) >> (25 - h/2), -131,072, 131,072), and sQ alike
5. r' = min(g >> (2 + h/2), 524,287)

The diagonal entry becomes (r', 0). The engines then update every entry
j = k + 1 to 24 of R's row k and of x:

    R'I = rnd(c RI + sI xI + sQ xQ)       R'Q = rnd(c RQ + sI xQ - sQ xI)
    x'I = rnd(c xI - sI RI + sQ RQ)       x'Q = rnd(c xQ - sI RQ - sQ RI)

where rnd(v) = (v + 2^16) >> 17, limited to the signed 20-bit range. Each
product is exact, and the three products of one result are summed before
rounding. x[k] itself becomes zero and is not stored. Limiting r' or an
updated entry sets the sticky saturation flag of the run. The limits on c and s
do not set it, because they only catch the truncation of an exact unit value
(s = -1 when r = 0 and x is negative real, for example). The envelope limit of
section 4.1 is part of the basis definition and does not set the flag either.

5.3 Goldschmidt reciprocal square root
--------------------------------------

The iteration follows the method of *Goldschmidt division implementation*
(sections "Reciprocal approximator" and "Glue code"): a table gives a seed,
and each iteration multiplies the running values by a correction factor formed
from them, so no value waits on a division. Two iterations are used, and every
product keeps 22 fraction bits, because the truncation loss that the reference
shows in its "Conclusion" grows with the number of iterations.

The seed table has 96 entries, indexed by i = M >> 17 (32 to 127):

    seed[i] = round(2^22 / sqrt((i + 0.5) / 128))

With M22 = M >> 2, all values u2.22 and products truncated::

    y0 = seed[i]
    g  = (M22 * y0) >> 22
    h  = y0 >> 1
    two times:
        t = (g * h) >> 22
        d = 2^21 - t                  (signed)
        g = g + ((g * d) >> 22)
        h = h + ((h * d) >> 22)
    y  = 2 h

5.4 Schedule
------------

A row enters the solver as a 25-entry vector in the row store, which holds four
vectors: two rows of each band in flight. Each step k of a row is one operation
of the parameter unit followed by 24 - k element updates on the engines.

- The parameter unit is pipelined. It accepts one operation in any cycle, from
  either band and any row in flight. Its latency, from the read of R[k][k] to c
  and s at the engines, is at most 22 cycles, including the SRAM read and both
  Goldschmidt iterations.
- Each of the ENGINES rotation engines has six real multipliers and finishes
  one element update every two cycles.
- Step k + 1 of a row starts once its entry x[k + 1] has been updated by step k
  and the previous row of the same band has written R[k + 1][k + 1].
- Consecutive rows of a band overlap: row r + 1 enters step k once row r has
  written row k of R. Row pairs of the two bands interleave.

A row pair needs 600 element updates, so the row pair period is about
1,200 / ENGINES + 40 cycles: about 1,240, 640 and 440 cycles for one, two and
three engines. The RTL takes 1,200, 602 and 412 cycles. The workload test
measures it (section 9).

5.5 R banks
-----------

R is held in six 128x64 two-port SRAMs. Entry R[k][j] of band b lies in bank
j mod 6 at address 64 b + offset, where the offset counts the entries of the
bank's columns in increasing column order and, within a column, in increasing
row order. Column j holds rows 0 to min(j, 23). An entry is 20-bit I in bits
19:0 and 20-bit Q in bits 39:20. Each bank takes one read and one write per
cycle. A read and a write of one address in one cycle return the old contents;
the scheduler never issues such a pair for an entry that the read needs.

6 Back-substitution
===================

After the last row pair, each band is solved for k = 23 down to 0:

    acc  = (R[k][24] << 16) - sum over j = k+1 to 23 of R[k][j] w[j]
    w[k] = acc / R[k][k]

The sum is exact (complex products of s20 entries and s4.16 coefficients). The
division by the real d = R[k][k] uses a Goldschmidt reciprocal:

1. If d = 0, w[k] = 0 exactly: column k was zero in every row.
2. z is the number of leading zeros of d as a 20-bit value, and D = d << z (bit
   19 set, a fraction in [0.5, 1)).
3. The seed table has 64 entries, indexed by i = (D >> 13) - 64:
   seed[i] = round(2^22 * 128 / (64 + i + 0.5)).
4. With N = seed[i] and E = ((D << 2) * seed[i]) >> 22, two times:
   F = 2^23 - E, N = (N * F) >> 22, E = (E * F) >> 22.
5. wI[k] = (accI * N) >> (42 - z), and wQ[k] alike, each limited to the s4.16
   range. Limiting sets the saturation flag.

A band whose R[0][0] is zero was silent: its tap-0 term was zero in every row,
which is the case when every observed sample n = 3 to ROWS + 2 of the band has
I and Q within 0 to 3.
Its coefficients are the pass-through set, w[0] = 65,536 and every other
coefficient zero, and its ``SILENT`` status bit is set. A silent band is not
solved, so it never sets ``SATURATED``.

The 48 coefficients leave after both bands are solved, one per cycle with
``coef_valid``, index 0 to 23 for band A and 24 to 47 for band B, with
``coef_last`` on index 47. Coefficient index 24 b + j belongs to basis entry j.
``coef_i`` and ``coef_q`` are zero when ``coef_valid`` is low. The actuator
applies a set only on ``coef_last``, so a reset in the middle of a set leaves
its active set unchanged.

7 Register ring
===============

Frames of 16-bit words pass through the nodes of the ring on ``ring_clk``. The
frame format, the node's rules and the register map are in the interface
document. Setup registers live in the ring domain. ``START`` snapshots them into
the core by a toggle handshake through two-flop synchronizers. The setup
registers cannot change while the run is busy, because writes to them are then
refused, so they are stable until the core's done toggle returns. The ring side
sets ``BUSY`` and increments the run number as it issues the start, so a status
read in the frame right after the start already reports the new run.

From release 1.5, software can tell why a frame was refused. The register bank
sets ERROR in the refused frame as before and sets the bit of each cause in
``REFUSAL`` (interface document, section 3), which software clears by writing
1 to it. ``ID`` reads 0x5D03. The three bits are ``ring_clk`` registers of the
register bank, reset synchronously by the ring domain's reset like its other
registers. Every input of the refusal terms is a ring-domain signal already.
The core reset is taken as the ring side's synchronized copy and the lane
reset pins as the outputs of their ``ring_clk`` synchronizers (section 2.2),
so the change adds no clock-domain crossing. Release 1.5 builds these
registers and their logic from spare cells (sections 8.2 and 10.4).

8 Scan and clock gating
=======================

Every flop becomes a scan flop (SDFH) in the layout, and twelve chains are
stitched by location: chains 0 to 8 on ``core_clk``, 9 on ``orxa_clk``, 10 on
``orxb_clk`` and 11 on ``ring_clk``. Each chain stays in one clock domain, so no
lockup latch is needed, and no chain ends on the first stage of a synchronizer.
Each chain ends on an ungated flop that its domain's reset clears, so every
``scan_out`` is known after reset in the functional mode as well, where it
shows that flop. ``scan_en`` selects the shift path and is the test enable of every clock gate.
SRAM chip enables are forced low while ``scan_en`` is high.

Clock gates (ASAP7 ICG cells) gate the capture writers, the basis generator and
the solver. Every core register sits behind at most one clock gate. The
reference and coefficient port registers are on ungated clocks.

8.1 SRAM clock gates
--------------------

From release 1.3 each SRAM clock pin has a clock gate of its own inside its
SRAM wrapper, 16 gates in all, built from the ``clock_gate`` wrapper. Function,
registers and ID (0x5D02) are those of release 1.1. The table gives the enable
of each gate. Each enable is the registered enable that the macro pin already
receives, with ``scan_en`` masked as before, so the macro sees a rising clock
edge in exactly the cycles in which it is accessed.

============== ===== ============ ============================== ============
Wrapper        Pin   Gate         Enable                         Test enable
============== ===== ============ ============================== ============
sram_256x128   clk   u_clock_gate ``ce & ~scan_en`` (ce_in)      ``scan_en``
sram_128x64    rclk  u_read_gate  ``rd_en & ~scan_en`` (ren_in)  ``scan_en``
sram_128x64    wclk  u_write_gate ``wr_en & ~scan_en`` (wen_in)  ``scan_en``
============== ===== ============ ============================== ============

Reads and writes happen on the same edges as before. A macro's read data
holds between its reads, as before, and every user takes read data in the
cycle right after its own read. The read and write ports of an R bank are
clocked by separate gates, and in a cycle with both enables both pins see the
same edge. A read and a write of one address in one cycle return the old
contents (section 5.5), and the scheduler issues such a pair only for an entry
that the read does not need, so the order of the two gated edges never
matters.

In shift mode the test enable holds every gate open, so the macro clock pins
run and are timed as before, while the masked enables stay low. Shift neither
reads nor writes a macro.

A gated macro clock reaches the macro one gate after core_clk. In a simulation
without delays a register that launches a macro input on the same edge must
not reach the macro ahead of that gated edge, or the macro takes the new
value. Each macro input is therefore checked in simulation: at every rising
edge of a macro clock pin, each input of the macro must still hold the value
that it had before that core_clk edge. The same monitor checks that every pin
high. The monitor runs with the workload test on the RTL and on the
synthesized, placed and final netlists without delays, and fails on a copy of
the RTL in which one macro's clock arrives after the registers that feed it.
The enable, write enable and address registers of the four 256x128 SRAMs are
clocked by core_clk itself, one gate ahead of their SRAM's gated clock, while
every other SRAM input is launched behind a clock gate. No race was seen in
any of these runs, but for those registers it is the check, not the clock
structure, that shows it.

8.2 Spare cells
---------------

From release 1.4 the layout carries spare modules for later metal-only
changes. Function, registers, netlist before layout and ID (0x5D02) are those
of release 1.3. Every module holds the cells in the table below, sized from
release 1.1's change counted as simple gates (116 simple gates and four
flops, with two or three simple gates for each AO32, OA211, AO221 or
similar complex cell). Every gate input and every flop D is tied low by a
tie cell of the module, every gate output is open, and gates and tie cells
are ``dont_touch``. The flops are scan flops on a clock tree and a scan
chain of their own domain, with SE on ``scan_en``, so a change that uses
one leaves its chain and its clock as they are.

========================== ========= ===========================================
Cell                       Per       Use
                           module
========================== ========= ===========================================
INVx1, RVT                 3         inverters
BUFx2, RVT                 2         buffers, wire repair
NAND2xp5, NOR2xp33, RVT    2 each    any logic
AND2x2, OR2x2, RVT         1 each    AND-OR cones of the register ring
XOR2xp5, RVT               1         parity, compare
AOI21xp5, OAI21xp5,        1 each    complex terms
AOI22xp5, RVT
INVx2, AND2x2, BUFx2, LVT  1 each    paths with less slack
SDFHx1, RVT                2         registers, synchronizer stages
TIELOx1, RVT               2, or 5   one for each row of the module, tying every
                           in a      input in it
                           strip
========================== ========= ===========================================

The modules are fixed before global placement, 96 in all, on two patterns
found from the rows and macros of the floorplan:

- a lattice of 13 columns 18 um apart, centred on the core, and rows 17 um
  apart from the south edge, over the standard-cell area below and between
  the north macros (60 modules, two rows of about 3.9 um each);
- a column on the centre line of each of the seven strips between
  neighbouring north macros (the capture channels, the gaps beside the R
  banks and the channels between the R bank pairs), with four modules 9 um
  apart from the core's top and then one every 14 um down to the strip's
  foot (36 modules). A strip is a dead end, so its far end needs the closer
  spacing to have four modules within reach. In a strip the module stands
  upright, five rows of about 2 um, so that the macro pins on both sides
  keep their access.

Every point of the standard-cell area then has four modules within 40 um,
measured as Manhattan distance around the macros. Two modules each, nearest
the register ring's logic and each lane's FIFO, carry flops of ``ring_clk``,
``orxa_clk`` and ``orxb_clk``. The other 180 flops are on ``core_clk``. Spare
gates belong to no domain.

Every spare instance and tie net is named ``spare_MMM_...`` (module MMM from
000): gates ``spare_MMM_g00`` to ``g17``, flops ``spare_MMM_f0`` and ``f1``,
tie cells ``spare_MMM_tieR`` and their nets ``spare_MMM_lowR``. A metal-only
change may use any spare gate or flop of the right domain, and must leave
each flop on its chain, with SE on ``scan_en``, or stitch it out of the
chain. Reach is promised only in a region whose worst setup slack at SS is
at least 100 ps, since a spare stage 40 um away adds 50 to 70 ps there. A
change in a cone with less slack, such as the engines' dot products and the
parameter unit (+29 to +99 ps in the 18 um tiles that hold them), needs new
base layers.

Release 1.5 (section 10.4) is the first change made from the spares. Its three
``REFUSAL`` registers are three of the four ``ring_clk`` spare flops, and its
logic is made of spare gates near the register ring's logic. The table gives
the spares of each domain in release 1.4, those that release 1.5 uses and
those left after it for later changes.

========================== ============ ============ ==============
Spares                     Release 1.4  Used in 1.5  Left after 1.5
========================== ============ ============ ==============
ring_clk flops             4            3            1
orxa_clk flops             4            0            4
orxb_clk flops             4            0            4
core_clk flops             180          0            180
Gates, of no domain        1,728        40           1,688
========================== ============ ============ ==============

9 Verification
==============

The reference model computes every stored sample, row and coefficient bit for
bit from the four input streams and the setup values. The row pair period is
measured at the ports: the workload test runs the same data at two values of
ROWS and divides the difference of the cycles from ``START`` to ``coef_last``
by the difference of ROWS.

10 Implementation targets
=========================

The block is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% OCV derates, setup uncertainty of 3% of each period and hold
uncertainty of 8 ps. The targets below are those that the layout must meet
beyond timing. The project's own checks measure each one on the final layout,
and the clock figures on extracted timing at every corner.

================================================== ============================
Target                                             Limit
================================================== ============================
core_clk insertion, every register and SRAM pin    at most 350 ps
core_clk skew over the same pins                   at most 80 ps
Lane clock insertion at the lane's first flops     at most 150 ps
Lane data-minus-clock arrival spread at those      at most 60 ps per lane
flops, over all its pins
Pins to first lane flops                           buffers only
SLVT share of standard cells                       at most 35%
Utilization at the floorplan (cells, taps and      54%, within 1 point
macros over the core)
Outline                                            1.6:1, long side east-west
Signal routing layers                              M1 to M7
Static IR drop per rail                            at most 3%, with 4 mW per
                                                   256x128 and 1.5 mW per
                                                   128x64 macro
Row pair period at ENGINES = 2                     at most 640 cycles
================================================== ============================

The lane figures use the mean of the early and late arrival at each pin, so
that the derates cancel, and the insertion is counted from the clock pin.

10.1 Speed grades
-----------------

The block is released in two speed grades of one function (release 1.1,
ID 0x5D02). The 1.1 GHz grade is a separate layout that the chip can take in
place of the 1.0 GHz one without a floorplan change, so its outline, pins and
supply pins are those of the 1.0 GHz grade. The table gives the targets in
which the grades differ. Every other target above holds for both.

================================================== ============== ==============
Target                                             1.0 GHz grade  1.1 GHz grade
================================================== ============== ==============
core_clk period                                    1,000 ps       909 ps
core_clk setup uncertainty                         30.0 ps        27.3 ps
Crossing and reset-pin bound, func and shift       1,000 ps       909 ps
Static IR drop, power per 256x128 / 128x64 macro   4.0 / 1.5 mW   4.4 / 1.65 mW
Outline                                            sized at 54%   224.856 x
                                                                  140.400 um,
                                                                  as 1.0 GHz
Utilization (cells, taps and macros over the core) 54% at the     at most 58%
                                                   floorplan      after
                                                                  placement
Row pair period at ENGINES = 2                     640 cycles     640 cycles
                                                                  (582 ns)
================================================== ============== ==============

The SRAM power of the 1.1 GHz grade is the 1.0 GHz figure times 1.1, since it
follows the access rate. Intentional clock skew, if any, counts in the 80 ps
skew limit. The testbench runs the 1.1 GHz grade with a 908 ps core clock,
because its 1 ps precision cannot make 454.5 ps half periods.

10.2 Release 1.3
----------------

Release 1.3 is a layout of the 1.0 GHz grade with the SRAM clock gates of
section 8.1, which the chip can take in place of release 1.1 without a
floorplan change. Every target above holds for it, with the core_clk
insertion and skew taken over the registers and the 16 SRAM clock pins
behind their gates. The table gives its added targets.

================================================== ============================
Target                                             Limit
================================================== ============================
Outline, pins and supply pins                      those of release 1.1,
                                                   224.856 x 140.400 um
Utilization (cells, taps and macros over the core) 54% within 0.5 point at the
                                                   floorplan, at most 58%
                                                   after placement
Power on the workload at TT (``test=workload``)    at most 50.0 mW
Logic power (clock, sequential and combinational)  at most 15.0 mW
================================================== ============================

The logic limit allows 0.48 mW over release 1.1's 14.52 mW for the gates and
the new layout.

10.3 Release 1.4
----------------

Release 1.4 is release 1.3's netlist laid out anew with the spare modules of
section 8.2, in release 1.1's outline, pins and supply pins. It takes release
1.3's place as the 1.0 GHz design of record. Every target of release 1.3
holds for it, with the core_clk insertion and skew taken over the registers,
the spare flops and the 16 SRAM clock pins. The utilization band applies at
the floorplan, before the spares are placed. The table gives its added
targets.

================================================== ============================
Target                                             Limit
================================================== ============================
Modules within 40 um of every point of the         at least 4, distance
standard-cell area                                 measured around the macros
Spare flops of ring_clk, orxa_clk and orxb_clk     at least 4 each
within 40 um of their domain's logic
Reach promised in a region                         worst setup slack at SS of
                                                   at least 100 ps
Reset-pin arcs of the timing views                 include the capture clock's
                                                   insertion at each corner
================================================== ============================

The spares add 2,220 cells (1,728 gates, 192 flops and 300 tie cells) and
about 205 um2 of cell area, 0.7 point of utilization.

10.4 Release 1.5
----------------

Release 1.5 adds ``REFUSAL`` and ID 0x5D03 (section 7) to release 1.4 by a
metal-only change. It is release 1.4's routed layout with connections and
wires changed, built from the spares of section 8.2, so every cell stays in
place and only the metal and via masks differ. Ports, ``STATUS``, the other
registers and the core are those of release 1.4. The table gives its targets.

================================================== ============================
Target                                             Limit
================================================== ============================
Function                                           ID 0x5D03 and ``REFUSAL``,
                                                   otherwise release 1.4's
Base layers, outline and pins                      identical to release 1.4's
Timing, func and shift modes at SS, TT and FF      sign-off passes, and every
                                                   change in worst slack from
                                                   release 1.4 of more than
                                                   1 ps outside the ring
                                                   domain is stated with its
                                                   cause
Clock trees and lane paths                         wired as in release 1.4,
                                                   with release 1.4's
                                                   insertion, skew and lane
                                                   figures
Power on the workload at TT (``test=workload``)    at most 50.0 mW
Logic power (clock, sequential and combinational)  at most 15.0 mW
Spare cells                                        those used listed, every
                                                   other one tied with its
                                                   output open
Spare flops of ring_clk                            3 used, at least 1 left
Spare flops of core_clk, orxa_clk and orxb_clk     as in release 1.4, none
                                                   used (180, 4 and 4 left)
Static IR drop per rail                            at most 3%
SLVT share of standard cells                       at most 35%
Signal routing layers                              M1 to M7
Row pair period at ENGINES = 2                     at most 640 cycles
================================================== ============================

10.5 Release 1.6
----------------

Release 1.6 is release 1.5's function laid out anew in an outline a fifth
smaller, for chips that are floorplanned anew. The netlist is release 1.5's
RTL synthesized at 1,000 ps with release 1.3's operator choices, with
``REFUSAL`` and ID 0x5D03 from synthesis, and the layout inserts the spare
modules of section 8.2 and release 1.4's lane buffer chains. Release 1.5
stays the design for chips that have placed its outline, and the two read
the same ID, since their registers and behaviour are the same. Release 1.6
departs by design from the 54% starting utilization of section 10, as the
1.1 GHz grade departs from 1.0 GHz: the die follows from its area goal, and
its own utilization figure takes the place of 54%. The base layout keeps
54% and is signed off in every release run. Every other target of section
10 and the spare targets of release 1.4 hold. The table gives its own.

================================================== ============================
Target                                             Limit
================================================== ============================
Die area, 1.6:1 with the long side east-west       at most 25,255 um2
                                                   (200.448 x 125.280 um,
                                                   25,112.1 um2)
Utilization at the floorplan (cells, taps and      68.15% within 0.5 point
macros over the core)
Utilization after placement                        at most 72.15%
Pins and supply pins                               release 1.5's edges,
                                                   layers and order,
                                                   respaced; supply pins on
                                                   M8
Global-route overflow                              0
Power on the workload at TT (``test=workload``)    at most 50.0 mW
Logic power (clock, sequential and combinational)  at most 15.0 mW
Spare cells                                        every spare unused
================================================== ============================

The die height is 456 rows of 0.27 um plus the two 1.08 um margins, the
height whose core top lies on an M4 track nearest the area goal at 1.6:1.
The 68.15% counts 9,335.0 um2 of cells (each flop as its scan twin) and taps
and 7,303.3 um2 of macros over a core of 24,413.2 um2. Net of the 2 um macro
halos the rows cover 15,236.9 um2, and the standard-cell density there is
about 65% after placement.
