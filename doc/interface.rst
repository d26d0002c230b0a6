=====================================
Penobscot-SQM interface specification
=====================================

1 Overview
==========

Penobscot-SQM takes four deserialized sample lanes from the RF and ADC chip,
tracks up to 12 satellites in 6 correlator engines and sends one result
packet per satellite and epoch on a 32-bit valid/ready stream. An APB3 port
programs the channels. This document gives what is seen at the ports and in
the registers, fully enough to verify the block from. Internal structure is
in the design specification.

All multi-bit values are two's complement unless a field is marked unsigned.
Bit 0 is the least significant bit.

2 Ports
=======

2.1 Port list
-------------

The block has the 209 signal ports below.

===================  ====  =====  ==========  ==============================================
Port                 Dir   Width  Clock       Function
===================  ====  =====  ==========  ==============================================
``lane_clk0..3``     in    1      own         recovered word clock of lane N, 25.575 MHz
``lane_rst_n0..3``   in    1      async       lane N reset, active low
``lane_data0..3``    in    8      lane_clkN   lane N word, two 4-bit samples
``apb_clk``          in    1      own         APB clock, 50 MHz
``apb_rst_n``        in    1      async       APB reset, active low
``apb_psel``         in    1      apb_clk     APB select
``apb_penable``      in    1      apb_clk     APB enable
``apb_pwrite``       in    1      apb_clk     APB write
``apb_paddr``        in    16     apb_clk     APB byte address
``apb_pwdata``       in    32     apb_clk     APB write data
``apb_prdata``       out   32     apb_clk     APB read data
``apb_pready``       out   1      apb_clk     APB ready
``apb_pslverr``      out   1      apb_clk     APB error
``time_mark``        in    1      core_clk    epoch time mark, one pulse of 1 or more cycles
``res_valid``        out   1      core_clk    result word valid
``res_ready``        in    1      core_clk    result word accepted
``res_last``         out   1      core_clk    last word of a packet
``res_data``         out   32     core_clk    result word
``core_clk``         in    1      own         core clock, 102.3 MHz
``core_rst_n``       in    1      async       core reset, active low
``scan_mode``        in    1      static      test mode, 0 in functional operation
``scan_en``          in    1      core_clk    scan shift enable, 0 in functional operation
``scan_in``          in    21     per chain   scan chain inputs
``scan_out``         out   21     per chain   scan chain outputs
===================  ====  =====  ==========  ==============================================

2.2 Clocks
----------

The clocks are listed below. The lane clocks are frequency-locked to
``core_clk`` through the station reference, but their phase wanders, so they
are treated as asynchronous to the core and to each other.

=============  ==========  ==========  =================================
Clock          Frequency   Period      Relation
=============  ==========  ==========  =================================
``core_clk``   102.3 MHz   9.775 ns    main clock, twice the sample rate
``lane_clkN``  25.575 MHz  39.100 ns   asynchronous
``apb_clk``    50 MHz      20.000 ns   asynchronous
=============  ==========  ==========  =================================

In scan shift every clock port is driven at 40 ns.

3 Lanes
=======

3.1 Sample format
-----------------

Each lane carries one signal component.

=========  =========
Lane       Component
=========  =========
0          L1 I
1          L1 Q
2          L2 I
3          L2 Q
=========  =========

A word holds two 4-bit samples in two's complement (-8 to 7). Bits [3:0]
hold the earlier sample and bits [7:4] the later one. A lane delivers one
word on every rising edge of its lane clock, so each band runs at 51.15
million complex samples per second. ``lane_dataN`` changes no earlier than
2 ns and settles by 16 ns after the rising edge of ``lane_clkN`` at the pin.

3.2 Alignment word
------------------

The PHY replaces one word in every ``ALIGN_PERIOD`` words of each lane by
the alignment word ``ALIGN_WORD``. Both are registers of the global page
(reset values 0xB5 and 256). Data words take every 8-bit value, so a match
is accepted only when the same value recurs exactly ``ALIGN_PERIOD`` words
later on the same lane. The block tracks up to four candidate matches per
lane at a time. A match that finds four candidates open is dropped.
Alignment can therefore take longer than the bound of section 3.3 when more
than three data words of a period match ``ALIGN_WORD`` on a lane.

The alignment word is passed to the engines as two zero samples that are
marked valid, so the sample count never changes.

3.3 Alignment and deskew
------------------------

After reset each lane searches its stream for a confirmed alignment word and
holds at it. When all four lanes hold, and the occupancy of every lane buffer
is within the deskew window of 20 words, the block waits 4 more words and
then reads all four lanes together, starting with the alignment words. From
then on a master word counter expects the alignment word on every lane at
word 0 of each period. If the occupancy of any holding lane exceeds the
deskew window before all four hold, every hold is released and the search
starts again.

A skew of up to 20 words (782 ns) between lanes is tolerated. From 22 words
on, the lanes never hold together, ``LANE_STATUS.common`` stays 0 and the
search repeats. Between 20 and 22 words the outcome depends on the phase of
the lane clocks.

A lane whose word at a master word 0 is not the alignment word is marked
misaligned. Its samples are then passed on as zeros, marked invalid. It
searches again and rejoins at word 0 of a later period, when its confirmed
alignment word is held at the head of its buffer at that time. If its
alignment word is confirmed at a position that word 0 cannot reach within the
deskew window (the latest lane moving five or more words later; a move of
four words can go either way with the phase of the lane clocks, and an
earlier lane may move further and still rejoin), the common alignment of
all four lanes is restarted. During that restart every sample of both bands
is marked invalid.

A lane whose buffer runs empty or full while it is aligned, as when its
clock stops, is marked misaligned at the next word and searches again.

Alignment after reset takes at most three periods plus the skew, 3,168
core cycles at the reset period (792 words), and the pointer synchronizers
add up to 3 cycles more (3,171 was the worst seen in the lane unit test).

3.4 Band validity
-----------------

A sample of a band is valid when both lanes of that band are aligned. A
channel integrates only valid samples, counts them per band, and flags an
epoch that contained invalid samples of a band as incomplete.

4 APB port
==========

4.1 Transfers
-------------

The port follows APB3. A transfer ends when ``apb_pready`` is 1 in the access
phase. ``apb_pready`` is 0 while the core side performs the transfer, for
about 12 APB cycles for a register and up to 80 for an SRAM window read.
Writes to a full 32-bit word only are supported; ``apb_paddr[1:0]`` are
ignored.

A transfer ends with ``apb_pslverr`` = 1, and has no effect, when:

- ``core_rst_n`` or ``apb_rst_n`` is asserted, or was released less than
  the synchronizer lag ago;
- the register bus still has a response outstanding from an access that a
  reset of the APB side interrupted;
- the address is outside the map, or a write is made to a read-only address.

The first two end in the first access cycle, or after one wait cycle when
the setup phase fell in the reset. The address and the access are decoded
in the core, so the last refusal takes as long as a register access (6 to
7 access cycles). Reads of an error transfer return 0.

4.2 Order of requests
---------------------

Only one transfer is in progress at a time. A write takes effect in its
unit before ``apb_pready`` rises. The outcome where a transfer meets the
running logic is given below.

==========================================  ============================================================
Requests that meet                          Outcome
==========================================  ============================================================
APB write to a carrier or code frequency    applies from the next sample of that context
APB write to ``L2_TAP``                     applies from the next sample of that context
APB write to ``PRN``                        applies from the next channel start
APB write to ``CODE_PHASE``                 the next sample of that context restarts the W interval; its
                                            partials are discarded and counted as a discarded interval;
                                            a write whose next sample is a W boundary discards the
                                            interval that ends there
APB write to ``W_CHIPS``                    applies from the next W boundary of that context
APB write of ``CTRL.start``                 the channel starts at the next period start (master word 0)
Engine SRAM window read against drain and   drain first, then bank reads, then the window read; the
bank read on port 0                         window read waits, and returns the word as it is then
State SRAM window read against the program  the program first; the read waits for a free port cycle
==========================================  ============================================================

5 Register map
==============

5.1 Pages
---------

The 16-bit byte address space is divided as follows.

=================  ===================================  ======
Address            Page                                 Access
=================  ===================================  ======
0x0000 to 0x003F   global registers                     RW/RO
0x1000 to 0x12FF   context pages, 0x40 bytes each,      RW/RO
                   context c at 0x1000 + 0x40 c
0x4000 to 0x57FF   engine SRAM windows, 0x400 bytes     RO
                   each, engine e at 0x4000 + 0x400 e
0x8000 to 0x87FF   state SRAM window                    RO
=================  ===================================  ======

Context c (0 to 11) is served by engine c/2, as context A when c is even and
context B when c is odd. Any other address, an unused offset inside a page
included, ends with ``apb_pslverr``.

5.2 Global registers
--------------------

The global page holds the following registers.

======  ================  ======  ==========  =================================================
Offset  Name              Access  Reset       Fields
======  ================  ======  ==========  =================================================
0x00    ``ID``            RO      0x53514D06  [31:8] 0x53514D, [7:0] engine count
0x04    ``ALIGN_WORD``    RW      0x000000B5  [7:0] alignment word
0x08    ``ALIGN_PERIOD``  RW      0x00000100  [9:0] words between alignment words, 64 to 1023
0x0C    ``LANE_STATUS``   RO      0           [3:0] lane aligned, [4] common alignment running,
                                              [15:8] restarts of common alignment (counts),
                                              [23:16] lane misalignments (counts)
0x10    ``RESULT_CTRL``   RW      0x009A8408  [4:0] ``RESULT_SHIFT``, [11:8] ``K1``,
                                              [15:12] ``K2``, [31:16] ``CMC_SCALE``
0x14    ``LOST_EPOCHS``   RO      0           [31:0] epochs lost over all satellites (counts)
0x18    ``MARK_COUNT``    RO      0           [15:0] time marks received
======  ================  ======  ==========  =================================================

A program takes ``RESULT_CTRL`` once, when it starts; a write applies from
the next program.

A write to ``ALIGN_WORD`` or ``ALIGN_PERIOD`` restarts the common alignment.
``ALIGN_PERIOD`` reads back as written; values below 64 act as 64.

A lane reset is not counted as a misalignment, and each misalignment counts
once, however long the lane takes to rejoin. Restarts count writes of
``ALIGN_WORD`` and ``ALIGN_PERIOD`` and lanes found beyond the start margin.
A release of the holds during the search is not counted.

The fields marked as counts start at 0 after the core reset and are cleared
only by it. Up to four lanes can add to the misalignment count, and up to
six engines to ``LOST_EPOCHS``, in one core cycle. The behaviour at the top
of a count depends on the release, as the table below gives.

=======  ==========================================================================
Release  Counts of ``LANE_STATUS``, ``LOST_EPOCHS`` and the context ``STATUS``
=======  ==========================================================================
1.1      wrap modulo 2^8, 2^32 and 2^16
1.2      saturate, holding all ones (0xFF, 0xFFFF_FFFF, 0xFFFF) until the core reset
=======  ==========================================================================

A count that reaches its top in the middle of a multi-lane or multi-engine
addition ends at all ones. ``MARK_COUNT`` is a time-mark index and wraps in
both releases.

5.3 Context registers
---------------------

Each context page holds the following registers.

======  ================  ======  ==========  ================================================
Offset  Name              Access  Reset       Fields
======  ================  ======  ==========  ================================================
0x00    ``CTRL``          RW      0           [0] enable, [1] start (write 1, reads 0),
                                              [2] running (RO)
0x04    ``PRN``           RW      1           [5:0] satellite PRN, 1 to 37
0x08    ``L1_CARR_FREQ``  RW      0           [31:0] L1 carrier phase step per sample
0x0C    ``L2_CARR_FREQ``  RW      0           [31:0] L2 carrier phase step per sample
0x10    ``CODE_FREQ``     RW      0x33333333  [31:0] code phase step per sample, unsigned,
                                              0x08000000 or more (at most 32 samples per
                                              chip); below that the interval sums are
                                              undefined
0x14    ``CODE_PHASE``    WO      0           [31:0] code NCO phase, see section 6.3
0x18    ``W_CHIPS``       RW      20          [4:0] P chips per W interval, 16 to 31
0x1C    ``L2_TAP``        RW      0x00000105  [4:0] L2 prompt tap, [10:8] early-late spacing
0x20    ``STATUS``        RO      0           [15:0] discarded intervals (counts),
                                              [31:16] lost epochs (counts)
======  ================  ======  ==========  ================================================

``W_CHIPS`` reads back as written; values below 16 act as 16. A read of
``CODE_PHASE`` returns 0. Writing ``CTRL`` with start = 1 and enable = 1
starts the channel at the next period start; writing enable = 0 stops it at
once, discards its partials and lets a draining interval finish. A start
written while the channel runs restarts it at the next period start. The
partials that a stop discards are not counted as a discarded interval. The ``STATUS`` counts behave
as section 5.2 gives for each release.

6 Channel processing
====================

6.1 Sample slots
----------------

A new complex sample of each band reaches the engines every two core
cycles. Context A of an engine uses it first and context B one cycle later.
Every context sees every sample slot, valid or not, so its NCOs advance on
every slot while the channel runs.

6.2 Carrier wipeoff
-------------------

Each band has a 32-bit carrier phase accumulator per context, cleared at the
channel start. Sample n uses phase p(n), and p(n+1) = p(n) + ``Lx_CARR_FREQ``
modulo 2^32. ``Lx_CARR_FREQ`` is signed. A 16-bit cycle counter extends the
accumulator to 48 bits, with the step sign-extended: the counter adds the
carry out of the 32-bit sum and subtracts 1 on every sample while the step
is negative. The three top bits of p(n) select the mixing values below.

==========  ===  ===  ===  ===  ===  ===  ===  ===
p[31:29]    0    1    2    3    4    5    6    7
==========  ===  ===  ===  ===  ===  ===  ===  ===
cos         2    1    -1   -2   -2   -1   1    2
sin         1    2    2    1    -1   -2   -2   -1
==========  ===  ===  ===  ===  ===  ===  ===  ===

The wiped sample is I' = I cos + Q sin and Q' = Q cos - I sin.

6.3 P code and taps
-------------------

The code NCO is a 32-bit accumulator a(n), set to 0 at the channel start.
Sample n uses the current code chip, then a(n+1) = a(n) + ``CODE_FREQ``;
a carry out advances the code generator by one chip and increments the
16-bit chip counter. The reset value of ``CODE_FREQ`` gives 5 samples per
chip.

The P code is X1 xor X2 delayed by PRN chips, built from four 12-bit shift
registers X1A, X1B, X2A and X2B. The generator is defined in the design
specification, section 4.3, and the reference model follows it bit for bit.

A 32-sample code history holds the chip of sample n at h[0] and that of
sample n - j at h[j]. A chip of 0 multiplies by +1, a chip of 1 by -1. The
history is cleared at the channel start.

The taps are:

- L1 tap k, k = 0 to 10, uses h[k]. Tap 5 is the L1 prompt. Tap 0 is one
  chip early and tap 10 one chip late.
- L2 early, prompt and late use h[t - s], h[t] and h[t + s], with t the L2
  prompt tap and s the spacing of ``L2_TAP``. An index outside 0 to 31 is
  clamped to that range.

6.4 W intervals and despreading
-------------------------------

A W interval holds ``W_CHIPS`` chips, counted from the channel start or from
the last ``CODE_PHASE`` write. The sample after the carry that completes the
interval is the first sample of the next interval: the W boundary.

Over each interval, a context sums for each tap the code sign times I' and
times Q' of each valid sample: 22 L1 partials and 6 L2 partials. It also
sums ``abs(I') + abs(Q')`` of the L1 prompt product, the prompt magnitude.

At the boundary the W estimate is w = +1 when the L1 prompt I partial is 0 or
more, else -1. The 28 partials are multiplied by w, joined by the prompt
magnitude, and added into the context's integrators (section 7). The
boundary's own sample already belongs to the next interval, so no sample is
lost.

A boundary that comes while the previous interval is still being added into
the SRAM discards the new interval's partials and counts a discarded
interval. A discarded interval adds no samples to the epoch's counts.
While every interval of both contexts of an engine has 79 samples or more,
the drain discards none. Otherwise which intervals of that engine are
discarded is free, and each one is counted.

7 Integrators and epochs
========================

7.1 Integrator words
--------------------

Each context has two banks of 64 words in its engine's SRAM, at word address
{context, bank, word}. The words are listed below.

=======  ==========================================================
Word     Content
=======  ==========================================================
0 - 21   L1 tap k I at word 2k, Q at word 2k + 1, despread sums
22 - 27  L2 early I, early Q, prompt I, prompt Q, late I, late Q
28       L1 prompt magnitude sum
29       code phase at the closing boundary, {chip counter, a[31:16]}
30       L1 carrier phase at the closing boundary, {cycles, p[31:16]}
31       L2 carrier phase at the closing boundary, {cycles, p[31:16]}
32       valid L1 samples integrated in the epoch, unsigned
33       valid L2 samples integrated in the epoch, unsigned
34       epoch word: [15:0] ``MARK_COUNT`` at the close,
         [23:16] discarded intervals in the epoch (saturating),
         [24] epochs were lost before this one, [25] L1 incomplete,
         [26] L2 incomplete, [27] first written epoch of the run
=======  ==========================================================

Words 0 to 28 are 32-bit sums that wrap. The first interval of an epoch
writes them without adding.

7.2 Epochs
----------

``time_mark`` is registered at its pin. After a rising edge of
``time_mark``, every running context closes its epoch at its next W
boundary, so that no interval is split. Epochs must be at least 10,000 core
cycles apart. The bank is the epoch's parity, so one bank accumulates while
the other is read out. The first epoch of a run uses bank 0, and each close,
a lost epoch's included, moves to the other bank. If the interval that ends
at the closing boundary is discarded, the epoch closes at the next boundary
whose interval is kept. A channel start clears the lost flag, so the first
packet of a run carries it only when an epoch of that run was lost.

A closed bank is busy until its packet has been computed. If a new epoch
finds its bank still busy, that epoch is lost: nothing is written, the
satellite's and the global lost counters increment, and the next packet of
that satellite carries the lost flag.

8 Results
=========

8.1 Stream
----------

Words leave on ``res_data`` when ``res_valid`` and ``res_ready`` are both 1
at a rising edge of ``core_clk``. ``res_last`` marks the last word of a
packet. ``res_valid`` stays 1 and ``res_data`` stays stable until the word is
taken. Packets of one satellite leave in epoch order; the order between
satellites is free. An output FIFO
holds two packets. While it cannot take a whole packet, the unit waits
between satellites, and the busy banks keep the queued epochs intact.

8.2 Packet
----------

Each packet has 16 words.

====  ==============================================================
Word  Content
====  ==============================================================
0     [28:24] context number, [15:0] epoch ``MARK_COUNT``
1     status: [0] lost epochs before, [1] L1 incomplete, [2] L2
      incomplete, [3] divergence valid, [15:8] discarded intervals
2     valid L1 samples integrated, unsigned
3     valid L2 samples integrated, unsigned
4     DLL discriminator, Q15 in [15:0], sign-extended
5     L1 PLL discriminator, Q15, sign-extended
6     L2 PLL discriminator, Q15, sign-extended
7-11  deformation ratios of L1 taps 0 to 4 and 6 to 10, two per word,
      the lower tap in [15:0], Q15
12    code phase (integrator word 29)
13    L1 carrier phase (integrator word 30)
14    code-carrier value x of the epoch
15    divergence f1 - f2
====  ==============================================================

8.3 Arithmetic
--------------

Let S be ``RESULT_SHIFT``. r(v) is v shifted right arithmetically by S and
saturated to -32768 to 32767. pow(I, Q) = r(I)^2 + r(Q)^2, unsigned.
div(n, d) for a signed 32-bit n and an unsigned 32-bit d is 0 when d = 0,
else sign(n) times the smaller of 32767 and floor(abs(n) 32768 / d).

The discriminators are:

- DLL = div(pow(E2) - pow(L2), pow(E2) + pow(L2)), with E2 and L2 the L2
  early and late words (I, Q).
- L1 PLL = div(r(P1I) r(P1Q), pow(P1)), with P1 the L1 prompt words 10, 11.
- L2 PLL = div(r(P2I) r(P2Q), pow(P2)), with P2 words 24, 25.
- ratio k = div(word 2k, word 10), the in-phase sum of tap k against the
  prompt's.

Products and sums that exceed 32 bits wrap modulo 2^32, except pow, whose
sum is at most 2^31.

8.4 Code-carrier divergence
---------------------------

Let x = (word 29 times ``CMC_SCALE``) - word 30, modulo 2^32. Each context
slot keeps x_prev, c, f1 and f2 in the state SRAM.

- The first epoch of a run that is written to a bank (epoch word bit 27,
  section 7.1) sets x_prev = x, c = 0, f1 = 0 and f2 = 0. Divergence valid
  is 0 and word 15 is 0. If the run's first epoch is lost, the next written
  epoch initializes.
- Every other epoch takes d = x - x_prev, x_prev = x and c = c + d. When
  the epoch is complete in both bands, f1 = f1 + ((c - f1) >>> K1) and
  f2 = f2 + ((c - f2) >>> K2), and divergence valid is 1. An incomplete
  epoch leaves f1 and f2 unchanged, with divergence valid 0.

Word 15 is f1 - f2 after the update. All of these are 32-bit and wrap.
Each program writes its slot's states before the next program of the same
slot reads them. An epoch of an earlier run whose program runs after a new
channel start continues that run's states, and the new run's first epoch
initializes them again. Slot c takes words 16c to 16c + 15 of the state SRAM
(bytes from 0x8000 + 0x40 c). x_prev, c, f1 and f2 are its first four
words, and the rest are unused.

9 Resets
========

Every reset is asserted asynchronously at its pins and released through a
synchronizer in each clock domain that it reaches. Core-domain logic that
keeps running sees ``apb_rst_n`` and ``lane_rst_nN`` only through
synchronizers, assertion included.

=================  ===============  ===========================================
Reset              Minimum length   Effect when asserted alone
=================  ===============  ===========================================
``core_rst_n``     160 ns           the whole block: channels stop, every
                                    register returns to reset, both lane buffer
                                    sides and both APB bridge sides clear.
                                    SRAM contents are kept but are no longer
                                    used.
``lane_rst_nN``    160 ns           lane N only: its buffer and aligner state
                                    clear, its samples are invalid until it
                                    rejoins; the other lanes and all channels
                                    run on
``apb_rst_n``      80 ns            the APB front end and the core side of the
                                    bridge; a transfer in progress is dropped:
                                    the master gets no response, a write whose
                                    setup phase has ended may still take effect
                                    with its own address and data, and no other
                                    register changes because of it
=================  ===============  ===========================================

The minimum lengths cover four cycles of the slowest clock that each reset
reaches. After a reset ends, the first APB transfer is accepted once both
sides of the bridge are out of reset; transfers before that end with
``apb_pslverr``.

10 Test mode
============

With ``scan_mode`` = 1 every reset synchronizer passes its reset pin
through. With ``scan_en`` = 1 the 21 chains shift from ``scan_in`` to
``scan_out`` on the rising edge of their clocks: chains 0 to 15 on
``core_clk``, 16 to 19 on ``lane_clk0`` to ``lane_clk3`` and 20 on
``apb_clk``. Functional operation needs ``scan_mode`` = 0 and ``scan_en`` = 0.
