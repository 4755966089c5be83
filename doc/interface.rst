.. ============================================================================
.. interface.rst : Similaun-DPD ports, ring frames and registers
.. ============================================================================

==========================
Similaun-DPD interface
==========================

1 Ports
=======

All data ports are single data rate on the rising edge of their clock. The
table below lists every port by interface.

===================================== ==== ===== ========= ========== ==========================================
Port                                  Dir  Width Clock     Edge       Function
===================================== ==== ===== ========= ========== ==========================================
``orxa_clk``                          in   1               west       forwarded lane A clock
``orxa_i``, ``orxa_q``                in   16    orxa_clk  west       lane A sample, two's complement
``orxa_valid``                        in   1     orxa_clk  west       lane A sample qualifier
``orxa_rst_n``                        in   1     async     west       lane A domain reset
``orxb_clk``                          in   1               west       forwarded lane B clock
``orxb_i``, ``orxb_q``                in   16    orxb_clk  west       lane B sample, two's complement
``orxb_valid``                        in   1     orxb_clk  west       lane B sample qualifier
``orxb_rst_n``                        in   1     async     west       lane B domain reset
``ref_a_i``, ``ref_a_q``              in   16    core_clk  east       band A reference sample
``ref_b_i``, ``ref_b_q``              in   16    core_clk  east       band B reference sample
``ref_valid``                         in   1     core_clk  east       one reference sample pair per asserted cycle
``coef_valid``                        out  1     core_clk  east       coefficient write strobe
``coef_index``                        out  6     core_clk  east       0 to 23 band A, 24 to 47 band B
``coef_i``, ``coef_q``                out  20    core_clk  east       coefficient s4.16, zero when not valid
``coef_last``                         out  1     core_clk  east       with the 48th write of a complete set
``core_clk``                          in   1               southeast  core clock
``core_rst_n``                        in   1     async     east       core domain reset
``ring_clk``                          in   1               south      ring clock
``ring_rst_n``                        in   1     async     south      ring domain reset
``ring_in_valid``, ``ring_in_data``   in   1, 16 ring_clk  south      ring words in
``ring_out_valid``, ``ring_out_data`` out  1, 16 ring_clk  south      ring words out
``scan_en``                           in   1               south      shift enable and clock gate test enable
``scan_in``, ``scan_out``             in,  12    per chain south      chains 0 to 8 core_clk, 9 orxa_clk,
                                      out                             10 orxb_clk, 11 ring_clk
===================================== ==== ===== ========= ========== ==========================================

Lane pins are sampled on every rising edge of the lane clock; a sample is
taken when ``orx*_valid`` is 1. Lane data is stable from 450 ps before to
450 ps after each rising edge at the pins. A reference sample pair is taken in
every ``core_clk`` cycle with ``ref_valid`` at 1.

The edges are those of every release. Release 1.6 has a smaller outline
(200.448 x 125.280 um against 224.856 x 140.400 um), with the pins in the
same order on the same edges and layers at other places; its ports,
registers and behaviour are release 1.5's.

2 Ring frames
=============

A frame is two words. ``ring_in_valid`` is 1 for both words and 0 for at least
one cycle between frames. The first word is the header, the second the data.

===== ========== ==========================================================
Bits  Field      Meaning
===== ========== ==========================================================
15    ANSWERED   set by the node that executed the frame
14    WRITE      1 write, 0 read
13    ERROR      set by the executing node when the access was refused
12:8  HOP        nodes still to pass before the addressed one
7:0   ADDR       register address
===== ========== ==========================================================

A node handles each frame as follows:

- A frame with ANSWERED set passes unchanged.
- A frame with HOP not zero passes with HOP decremented by one.
- A frame with HOP zero is executed. The node sets ANSWERED, sets ERROR if the
  access is refused, and on a read replaces the data word with the register
  value. A refused write leaves the data word unchanged.

Every word leaves ``ring_out_*`` exactly three ring cycles after it entered. A
burst of valid words of a length other than two passes unchanged and is not
executed. The third cycle is needed for that rule, because a burst of three is
told from a frame only by ``ring_in_valid`` in the cycle after its second
word. ``ring_out_valid`` is 0 while the node is in reset.

After a reset the node takes words only once it has sampled
``ring_in_valid`` at 0 on an edge out of reset, at the earliest the 3rd
rising edge of ``ring_clk`` after ``ring_rst_n`` rises (counting the first
edge that samples the pin high as the first), so the first frame may start
on the 4th. A frame that is partly received by then is dropped whole.

3 Registers
===========

The registers are in the ring domain. Addresses not listed read as zero with
ERROR set, and writes to them are refused. ``REFUSAL`` at 0x06 is listed from
release 1.5 on. In earlier releases 0x06 is unlisted, as 0x07 and above still
are.

======= ========== ===== ========= ==================================================
Address Name       Type  Reset     Function
======= ========== ===== ========= ==================================================
0x00    ID         R     0x5D03    block identifier (0x5D02 in releases 1.1 to 1.4,
                                   0x5D01 in release 1.0)
0x01    CONTROL    W     0x0000    bit 0 START: write 1 to start a run; reads return 0
0x02    STATUS     R     0x0000    run status, see below
0x03    DELAY_A    RW    0x0000    bits 9:0, observed A delay in samples (0 to 1,023)
0x04    DELAY_B    RW    0x0000    bits 9:0, observed B delay in samples (0 to 1,023)
0x05    ROWS       RW    0x03FD    bits 9:0, row pairs per run (24 to 1,021)
0x06    REFUSAL    RW1C  0x0000    bits 2:0, causes of refused frames, see below
======= ========== ===== ========= ==================================================

Unused bits read as zero. A ``ROWS`` write is refused unless the whole
16-bit data word lies in 24 to 1,021. The bits of ``STATUS`` are listed
below.

====== ============ ====================================================================
Bit    Name         Meaning
====== ============ ====================================================================
0      BUSY         a run is in progress; set as START is accepted
1      DONE         the last run has finished; cleared as START is accepted
2      SATURATED    the last run limited an arithmetic result
3      OVERFLOW_A   lane A's FIFO dropped a sample during the last run
4      OVERFLOW_B   lane B's FIFO dropped a sample during the last run
5      SILENT_A     band A was silent; its pass-through set was written
6      SILENT_B     band B was silent; its pass-through set was written
7      LANE_RESET   a lane reset ended the last capture; no coefficients were written
8      ABORTED      the last run was ended by a core reset; DONE stays 0
9      CORE_RESET   the core domain is in reset now
10     LANE_A_RESET the lane A reset pin ``orxa_rst_n`` is low now
11     LANE_B_RESET the lane B reset pin ``orxb_rst_n`` is low now
15:12  RUN          run number, incremented as START is accepted (modulo 16)
====== ============ ====================================================================

Bits 2 to 7 are reported together as the run finishes, and bits 1 to 8 are
cleared as START is accepted. DONE, with the run's flags, is set within four
ring cycles after ``coef_last``, or after the lane reset that ends a
capture. A ring reset clears the bits of a run without setting ABORTED.
Bits 9 to 11 show the resets as they stand: START does not clear them, and
a ring reset does not either, so ``STATUS`` reads its reset value 0x0000
after a ring reset only with both lane reset pins high. Bits 10 and 11 take
the pins through a two-flop synchronizer on ``ring_clk`` and need no lane
clock; they change one to two ring cycles after the pin, and a read
executed more than two ring cycles after a pin change returns its new level
(specification, section 2.4).

``REFUSAL`` tells software why a frame was refused. The node that executes a
refused frame sets ERROR in it and, from release 1.5, the bit of each cause in
``REFUSAL``. The bits are listed below.

====== ============ ====================================================================
Bit    Name         Set by a frame refused because
====== ============ ====================================================================
0      BUSY         a run is in progress (START, or a write to ``DELAY_A``, ``DELAY_B``
                    or ``ROWS``, while BUSY is 1)
1      RESET        the core is in reset or a lane reset pin is low (START while
                    LANE_A_RESET or LANE_B_RESET is 1, or any access to ``CONTROL`` or
                    ``STATUS`` while the core is in reset)
2      REQUEST      of the access itself (an address not listed, a write to ``ID`` or
                    ``STATUS``, a ``ROWS`` write outside 24 to 1,021)
====== ============ ====================================================================

A frame refused for two causes sets both bits. A bit stays 1 until a write to
``REFUSAL`` with that bit at 1 clears it, or a ring reset does. A write with a
bit at 0 leaves that bit, and a read changes nothing. Accesses to ``REFUSAL``
are never refused, also while the core is in reset. A core reset or a lane
reset alone leaves the bits.

4 Outcomes where requests meet
==============================

The table below gives the outcome wherever two requests can meet on one
register, port or resource. The ``REFUSAL`` bits that it names are set from
release 1.5 on. Earlier releases set ERROR alone.

======================================================== ==========================================================
Case                                                     Outcome
======================================================== ==========================================================
Write to DELAY_A, DELAY_B or ROWS while BUSY             refused: ERROR and REFUSAL.BUSY set, register
                                                         unchanged
Write of ROWS outside 24 to 1,021                        refused: ERROR and REFUSAL.REQUEST set, register
                                                         unchanged
Write to ID or STATUS                                    refused: ERROR and REFUSAL.REQUEST set, register
                                                         unchanged
Read or write of an address not listed                   refused: ERROR and REFUSAL.REQUEST set, a read
                                                         returns zero
START while BUSY                                         refused: ERROR and REFUSAL.BUSY set, the running run
                                                         goes on
START while the core is in reset                         refused: ERROR and REFUSAL.RESET set, and
                                                         REFUSAL.BUSY as well if BUSY is 1
START while LANE_A_RESET or LANE_B_RESET is 1            refused: ERROR and REFUSAL.RESET set
START accepted while a lane reset pin is low but its     the run finishes with LANE_RESET and writes no
bit still reads 0                                        coefficients
Access to CONTROL or STATUS while the core is in reset   ERROR and REFUSAL.RESET set; a STATUS read still
                                                         returns the status, LANE_A_RESET and LANE_B_RESET
                                                         included
Frame refused for two causes                             ERROR set, and the REFUSAL bit of each cause (RESET
                                                         and REQUEST for a write to STATUS while the core is
                                                         in reset, BUSY and RESET for START while BUSY with a
                                                         lane reset pin low)
Write to REFUSAL                                         never refused (also while the core is in reset),
                                                         clears the bits written 1 and keeps those written 0
REFUSAL read in the frame right after a refused frame    returns the bits of that frame's causes and any
                                                         earlier bits not yet cleared, and changes nothing
Setup writes in back-to-back frames                      each executed in order; the later one wins
STATUS read in the frame right after START               BUSY = 1, DONE = 0, RUN incremented
Ring frame while the ring domain is in reset             dropped; ``ring_out_valid`` stays 0
Ring frame arriving during the node's first cycles       dropped whole until the node has sampled
after reset                                              ``ring_in_valid`` at 0 on an edge out of reset; the
                                                         first frame may start on the 4th rising ``ring_clk``
                                                         edge after ``ring_rst_n`` rises (section 2)
R bank read and write of one address in one cycle        the read returns the old contents
Lane sample while the lane FIFO is full                  sample dropped; OVERFLOW of that lane set for the run
Lane sample while the lane or core domain is in reset    dropped
Reference sample while the core is in reset              dropped
Core reset in the middle of a coefficient set            no further write and no ``coef_last``; the actuator keeps
                                                         its active set; ABORTED set
Core reset within 12 ns after ``coef_last``              STATUS may read ABORTED; the set is complete and
                                                         applied
Core reset 12 ns or more after ``coef_last``             STATUS reads DONE with the run's own flags
Ring reset during a run                                  the core aborts as for a core reset; setup and status
                                                         return to their reset values, except that
                                                         LANE_A_RESET and LANE_B_RESET show the pins
Ring reset with REFUSAL bits set                         every bit cleared, REFUSAL reads 0x0000
Core reset or lane reset with REFUSAL bits set           every bit kept, and a frame that the reset refuses
                                                         sets REFUSAL.RESET
Lane reset during capture                                capture ends; the run finishes with LANE_RESET and
                                                         writes no coefficients
Core reset after a lane reset that ends a capture        STATUS reads DONE with LANE_RESET, or ABORTED
Lane reset outside capture                               the sample counters restart together when the lane
                                                         leaves reset
Lane reset pin low while its lane clock is stopped       LANE_A_RESET or LANE_B_RESET is 1 and START is refused;
                                                         the lane domain enters reset when its clock runs
START while a lane clock is stopped with its pin high    accepted; the capture waits with BUSY set (a stated
                                                         limit, specification, section 2.4)
======================================================== ==========================================================
