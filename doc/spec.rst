======================================
Penobscot-SQM design specification
======================================

1 Design
========

Penobscot-SQM is the semi-codeless P(Y) signal quality monitor of a
dual-frequency GNSS ground reference receiver. It takes four deserialized
sample lanes (L1 I, L1 Q, L2 I and L2 Q), tracks up to 12 satellites in 6
correlator engines, estimates the W bit from the L1 prompt, accumulates
W-despread correlations, and computes tracking discriminators, deformation
ratios and code-carrier divergence for every satellite. Results leave on a
32-bit valid/ready stream, and an APB3 port programs the channels. The
behaviour at the ports and registers is given in the Penobscot-SQM interface
specification, which this document does not repeat.

The block is built on sky130hd as one flat level, ``penobscot_sqm``. The
sizing parameter ``N_ENGINES`` (package ``sqm_pkg``) is 6, so the block
serves 12 satellite contexts. The architecture accepts 6 to 12 engines and
was planned at 10. Trial synthesis gave about 12,000 cells per engine on a
base of about 15,400, or 135,113 cells at 10 engines, and 6 is the count
within 6 to 10 that comes nearest to the planned 83,000 cells. The two-row
floorplan of section 9 holds up to 10 engines.

The units are listed below.

======================  ===================  =============================================
Unit                    Module               Function
======================  ===================  =============================================
lane receiver           ``sqm_lane_rx``      elastic and deskew buffers, alignment
sample broadcast        ``sqm_broadcast``    7-cycle sample and time-mark distribution
correlator engine (6)   ``sqm_engine``       two contexts, NCOs, P code, taps, W despread,
                                             integrator drain
shared unit             ``sqm_shared``       discriminators, ratios, divergence, results
APB port                ``sqm_apb_*``        APB3 front end and bridge to the core
register fabric         ``sqm_reg_fabric``   address decode, pipelined register bus
global registers        ``sqm_global_regs``  alignment, result and status registers
time mark               ``sqm_time_mark``    pin register, edge detect, mark counter
======================  ===================  =============================================

2 Clocks and modes
==================

The block has six clocks, each created on its own port.

=================================  ==========  =========  ==========================================
Clock                              Frequency   Period     Source
=================================  ==========  =========  ==========================================
``core_clk``                       102.3 MHz   9.775 ns   chip PLL locked to the 10.23 MHz reference
``lane_clk0`` to ``lane_clk3``     25.575 MHz  39.100 ns  recovered by the PHY
``apb_clk``                        50 MHz      20.000 ns  system bus
=================================  ==========  =========  ==========================================

The lane clocks are frequency-locked to ``core_clk`` (four core cycles per
lane word) but their phase wanders, so every crossing between them is
asynchronous. Two modes are timed. In ``func`` both ``scan_mode`` and
``scan_en`` are 0. In ``shift`` both are 1 and every clock port runs at
40 ns. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
Timing holds at ss_100C_1v60 and ff_n40C_1v95, with 5% on-chip variation on
cells and nets and 10% on the SRAMs, whose Liberty view is typical only.

3 Lane receiver
===============

3.1 Buffers
-----------

Each lane has a dual-clock buffer of 32 words of 8 bits. The write side
captures ``lane_dataN`` in a register next to the pin and writes one word on
every lane clock. Its 6-bit Gray write pointer crosses to the core through
two-stage synchronizers, and the Gray read pointer crosses back. The buffer
absorbs phase wander and holds an early lane until the others catch up.

3.2 Alignment
-------------

The aligner runs in the core domain. In search, it reads each lane as words
arrive and compares the word at the head of the buffer with ``ALIGN_WORD``.
Each match opens a candidate with a count of ``ALIGN_PERIOD`` words, and up
to four candidates are tracked per lane. A candidate whose count expires on
a match is confirmed, and the lane then holds with that word at its head. A
candidate that expires on any other word is dropped.

When all four lanes hold and every buffer's occupancy is within the deskew
window of 20 words, the aligner waits a start margin of 4 words and reads
the four lanes together. The master word counter then runs from word 0 of
the period. Once running, the aligner reads one sample every two core
cycles, the earlier sample of a word first, and advances the read pointer on
every second read. The alignment word leaves as two zero samples marked
valid.

A lane whose head at master word 0 is not the alignment word is marked
misaligned. It searches again, holds at its next confirmed alignment word,
and rejoins when master word 0 finds that word at its head. If the confirmed
word sits where word 0 cannot reach it within the deskew window, the common
alignment of all four lanes restarts, and every sample is invalid until it
runs again. This covers a lane that relocks with a later skew than before.

3.3 Broadcast
-------------

Every sample reaches the wipeoff of every engine exactly 7 core cycles after
the elastic-buffer read, the same for all four lanes. The stages are listed
below.

=====  ===================  ==========================================
Stage  Register             Place
=====  ===================  ==========================================
1      buffer read          lane receiver, west end of the spine
2      broadcast source     lane receiver
3 - 5  trunk                along the spine, at most 900 um apart
6      padding              next to each engine region
7      engine input         inside the engine
=====  ===================  ==========================================

Engines near the receiver take extra local registers in place of trunk
stages, so that every path has the same depth. A fixed depth keeps the
inter-frequency bias constant across relocks. The bus carries the four
4-bit samples, a valid bit per band, the slot tick and the period start.
The time mark travels with the same depth.

4 Correlator engine
===================

4.1 Contexts
------------

Each engine holds two satellite contexts. Context A is processed in the
first cycle of each sample slot and context B in the second, on the same
sample, so an engine never stalls. A context's partial registers are clocked
only in its own cycle.

4.2 Carrier NCOs and wipeoff
----------------------------

Each band has a 32-bit phase accumulator and a 16-bit cycle counter per
context. The three top phase bits select a cos and sin pair from the values
-2, -1, 1 and 2, and the complex sample is rotated by the negative phase.
The wiped values lie within -32 and 32.

4.3 P-code generator
--------------------

The P code is X1 xor X2, with X2 delayed by PRN chips. X1 is X1A xor X1B
and X2 is X2A xor X2B. Each of the four 12-bit registers r[11:0] outputs
r[11] and shifts to {r[10:0], f}, where f is the XOR of r[k-1] over the
terms X^k of its polynomial. The registers are these.

========  ================================================  =======  ======
Register  Polynomial                                        Initial  Period
========  ================================================  =======  ======
X1A       1 + X^6 + X^8 + X^11 + X^12                       0x248    4092
X1B       1 + X + X^2 + X^5 + X^8 + X^9 + X^10 + X^11       0x554    4093
          + X^12
X2A       1 + X + X^3 + X^4 + X^5 + X^7 + X^8 + X^9         0x925    4092
          + X^10 + X^11 + X^12
X2B       1 + X^2 + X^3 + X^4 + X^8 + X^9 + X^12            0x554    4093
========  ================================================  =======  ======

X1A and X2A share one chip counter of period 4092, and X1B and X2B another
of period 4093. On the chip advance that ends a period, the registers of
that counter reload their initial values instead of shifting. A 37-bit
history holds X2 of the last 37 chips, and the code chip is X1 xor the X2
of PRN chips ago. PRN values outside 1 to 37 are taken as 1. At the channel
start every register holds its initial value and the history is clear.

The generator keeps the structure and short cycles of the GPS P code. It
does not model the X1 epoch of 1.5 s, the weekly reset or the Y encryption,
which the semi-codeless W estimate replaces.

4.4 Taps and partials
---------------------

A 32-sample code history gives the L1 taps h[0] to h[10] (one chip early
to one chip late, prompt at h[5]) and the L2 early, prompt and late taps at
a programmable offset and spacing. Per W interval, each context sums 22 L1
partials, 6 L2 partials and the L1 prompt magnitude. A sum covers at most
31 chips of about 5 samples, each at most 32 in magnitude, so 16-bit
partials cannot overflow.

4.5 W boundary and drain
------------------------

At a W boundary, in one cycle, the sign of the L1 prompt I partial gives the
W estimate. It conditionally negates the 28 partials, copies them with the
prompt magnitude into the context's hold registers, and clears the
partials. The hold registers are clocked only at boundaries.

The hold registers drain into the engine's 256x32 SRAM through port 0 as
read-modify-write updates. A read is issued, its data arrives after the
falling edge and is registered at the next rising edge, the sum is formed in
the following cycle, and the word is written back. Reads and writes of two
words are interleaved, so each update takes two port cycles. The first
interval of an epoch writes without reading, so no clearing pass is needed.
Port 1 is disabled and its inputs are tied.

A boundary that comes while the context's hold registers still drain
discards the new interval and counts it. The port serves the drain first,
then bank reads of the shared unit, then APB window reads.

4.6 Epochs and banks
--------------------

After a time mark, each running context closes its epoch at its next W
boundary. The drain of that interval is followed by six plain writes: the
code phase, both carrier phases, the valid sample counts of both bands, and
the epoch word. The bank is then queued for the shared unit and marked busy
until its packet is complete. The next epoch uses the other bank. If that
bank is still busy when the epoch would first write it, the epoch is lost:
its writes are suppressed, it is counted, and the next packet of the
satellite is flagged.

5 Shared unit
=============

The shared unit takes closed banks from a queue that the engines' close
notifications fill. For each, a sequencer runs a fixed program: it reads the
35 bank words over the pipelined bank bus, computes the powers and products
in a pipelined multiplier, the discriminators and ratios in a pipelined
divider, and the divergence filters in an ALU, then writes the 16-word
packet into a 32-word output FIFO and releases the bank. Programs do not
overlap, so a program's state writes always come before the next program's
state reads, also when both banks of one satellite are queued back to back.
A program copies ``RESULT_SHIFT``, ``CMC_SCALE``, ``K1`` and ``K2`` when it
starts and uses the copy for every word, so a register write during a
program takes effect from the next one.

The smoothing states live in the 512x32 state SRAM, 16 words per context
slot. Each context keeps a run-first flag, set by the channel start and
cleared by the first epoch of the run that is written to a bank. The epoch
snapshot carries the flag in bit 27 of the epoch word, which is the first
word that a program reads, and a program that finds it set initializes the
states from its own measurement instead of reading stale or random SRAM
contents. The mark travels with the bank, so an epoch of an earlier run
that is still queued when the channel starts again continues that run's
states and cannot make the new run's first epoch continue them.

The unit starts a program only when the FIFO can take a whole packet. While
``res_ready`` is low it waits between satellites, and the busy banks keep
every queued epoch intact.

6 APB port and register bus
===========================

The APB front end runs in ``apb_clk`` and passes each transfer to the core
by a request toggle, with address and write data held stable. The core side
returns read data and status by an acknowledge toggle. The held address and
data have no reset and change only while no request is outstanding.

The core side drives a pipelined register bus to the global registers, the
lane receiver, every engine and the shared unit. Only one access is
outstanding at a time. An outstanding-access flag in the core domain is
cleared only by core reset and by the return of the response. While it is
set after an APB-side reset, new transfers end with ``apb_pslverr``, so an
old response can never answer a new transfer.

7 Memories
==========

The block holds 7 SRAMs of the sky130_sram_macros library, each behind a
wrapper that uses port 0 alone.

====================  =====================================  ===============  =======
Instance              Macro                                  Size (um)        Use
====================  =====================================  ===============  =======
one per engine (6)    sky130_sram_1kbyte_1rw1r_32x256_8      479.8 x 397.5    banks
shared unit (1)       sky130_sram_2kbyte_1rw1r_32x512_8      683.1 x 416.5    states
====================  =====================================  ===============  =======

Both macros have a typical Liberty view only, so their timing and power are
estimates. The plan takes 3 mW for each 256x32 and 4 mW for the 512x32, or
22 mW for the seven.

8 Resets
========

Every reset is asserted asynchronously and released through a synchronizer
in each domain that it reaches. Core-domain logic that keeps running sees
``apb_rst_n`` and ``lane_rst_nN`` through synchronizers for assertion as
well as release, so that a reset of one side never clears part of a word
that the core is using.

The synchronized core reset is copied once for each engine, once for the
shared unit and once for the units between them. Each copy is a register
that asserts with the pin and releases one core clock after the
synchronizer, so every region leaves reset in the same cycle and no reset
net spans the die. In ``scan_mode`` each copy passes the pin through.

===============  =====================================  ================  ======
Reset            Clears                                 Slowest clock     Min.
===============  =====================================  ================  ======
``core_rst_n``   core domain, read sides and write      lane clock        160 ns
                 sides of all lane buffers, both APB    (39.1 ns)
                 bridge sides
``lane_rst_nN``  lane N write side, its read and        lane clock        160 ns
                 aligner state in the core
``apb_rst_n``    APB front end, core side of the        APB clock         80 ns
                 bridge                                 (20 ns)
===============  =====================================  ================  ======

Each minimum length is four cycles of the slowest clock that the reset
reaches. The two-stage synchronizer of that clock needs two edges to see the
assertion, and two more cover the clock's phase against the pin and the
clearing of the pipeline behind it. In ``scan_mode`` every synchronizer
passes its reset pin through.

9 Floorplan
===========

The die is 1,857.94 um by 2,744.48 um (5.099 mm2, 1.48 to 1), and the core
is inset to whole sites and rows, 1,837.70 um by 2,722.72 um (3,995 sites by
1,001 rows, 5.004 mm2). The outline follows from the routed design area,
counted as ``make utilization`` counts it (cells, taps and SRAMs over the
core), which must lie within 57.5 to 58.0%. The layout of release 1.0 held
2.871 mm2, and release 1.1's clock tree added about 0.02 mm2; on the
routed layouts of release 1.1's outline (1,001 rows) the design held 2.882
to 2.889 mm2, or 57.6 to 57.7%. Release 1.3's clock network took about
0.023 mm2 of cells out, which left that outline 57.2% full, so release 1.3
lost ten rows (991 rows, 2,717.28 um high, 57.7 to 57.8%). Release 1.4's
spare cells (section 16) add 0.024 mm2, about 0.5 points. One row moves
the utilization by about 0.06 points and one column of sites by 0.015,
but the repair and tree cells of one placement against another moved it
by up to 0.3 points on release 1.4's layouts. The north SRAM row routed
with the core's top edge 0.8, 1.2 or 1.6 um above a 6.9 um gcell grid line
and overflowed with 2.5 or 3.6 um, so only five or ten rows more keep the
edge in that range (1.4 and 1.2 um above a line). Five rows held the routed
layouts at 57.95 to 58.10%, at and over the limit, and ten rows hold the
release layout at 57.54%, so the outline takes back all ten rows, release
1.2's outline. The width, the pin sides and the pin order stay. The SRAM
rows and engine bands keep their heights, and the spine takes the 27.2
um. The 1.5 to 1 bound holds down to a die 1,830 um wide.

The data flow runs from the lanes at the west edge through the lane
receiver and the broadcast along the spine, into the six engines and back
to the shared unit, whose results leave at the east edge. Engines 0 to 2
have their SRAMs in a row along the north edge (R0, port-0 edge facing
south), and engines 3 to 5 along the south edge (MX, port-0 edge facing
north), counted from the west. Each row is cut into three columns of 1,331
sites (612.26 um, the last 613.18 um), one per engine band.

The SRAM rows keep no cell rows beside the SRAMs, so the strips between
and beside the SRAMs carry wires only, and each is as wide as what it
carries. Each SRAM has its port-0 address, select and write-enable pins
(nine) on its west edge, four tied port-1 pins on its east edge and two on
its outer edge, and all its data pins on the port-0 edge. The strip at the west core edge
(40 um) carries the first SRAM's nine pins, and the one at the east core
edge (20 um) four tied pins. The channel between the first two SRAMs
(138 um) takes the rest. The channel between the second and third SRAM
(200 um) carries, in the north row, the 88 APB and time-mark pins on met2
(120 um at a pitch of 1.38 um) and, in the south row, the 46 clock, reset
and scan pins on met2 (124 um at 2.76 um). On the first trial outline, with the SRAMs
centred in their columns, that north channel was 129 um wide and global
routing overflowed at its mouth (Layout run: outline at 58%). The lane pins are on met3 at the west edge and the result
pins on met3 at the east edge. The SRAM rows keep cell rows only in the
top 150 um of the north pin channel, which holds the APB front end, and in
the bottom 60 um of the south pin channel, which holds the port buffers
and the clock's root. Logic beside the SRAMs stretched each engine over the
SRAM row and raised the placed wire length by 40%, and buffers packed there
overflowed global routing at the strips' mouths (Floorplan on the freeze
outline, section 3).

Each engine's logic is guided into a band of its column just inside its
SRAM's port-0 edge. The band is sized so that the engine's cells, grown by
22% with the clock trees and repair (as measured on the frozen design),
fill 52% of it, and all bands take the height of the largest. The two
north bands under the APB pin channel leave an 80 um corridor between them
for the APB wires to the spine, so those two bands are 40 um narrower than
the others and set the common height. The 52% keeps the bands about as
tall as on the freeze outline (50% there), so that the spine keeps its
height in the narrower die.

The spine between the engine regions is 606 um tall (579 um on release 1.3's outline). The lane receiver takes
its west end, in a region as wide as its cells need at the same density.
The 512x32 SRAM (R0) closes the east end, centred in the spine with its
port-0 corner on the global router's 6.9 um grid, 5.52 um west of the core
edge. Soft blockages 15 um wide cover the first 200 um of its west edge
and the first 550 um of its south edge from the port-0 corner, because the
read data, the write data and the address meet there. A 50 um square at
the corner was tried as well and raised the overflow there. The result registers are guided into a band 100 um
wide at the east core edge below the state SRAM. The shared unit, the
register fabric and the broadcast are placed freely in the spine at a
placement density of 0.42.

The regions hold their groups' cells through placement, and the legalizer
keeps cells of no group out of them. Tree and repair buffers belong to no
group, so the flow dissolves the groups before the clock gate copies and
the clock tree are placed, and from then on every cell may stand among the
registers that it serves. The regions stay in the database for the
reports.

Each SRAM read output has a buffer in the first row beside its pin, inside
the engine band or the spine, because the output allows only 27.6 fF,
about 130 um of wire.

Signals route on met1 to met4. The grid uses met1 rails, met4 straps over
the standard cells and met5 straps over the whole die, the SRAMs included.
The supply pins are the met5 straps, fed at their east and west ends, so
the chip cannot route over the block. The three SRAMs of a row and their strips
need at least 1,699 um, which admits no more than six engines in this
outline.

10 Clock trees and scan
=======================

The ``core_clk`` tree starts at its south-edge pin and spans the die,
SRAM clock pins included, with at most 0.6 ns of skew and 4.5 ns of
insertion delay. The four lane trees and the APB tree are small and sit at
their edges. The lane trees keep within 0.5 ns of skew and 3.5 ns of
insertion delay. Clock gates are the kit's sdlclkp cells behind
``sqm_clock_gate``, with ``scan_en`` as test enable.

Each clock gate is copied for every group of up to 24 registers within
100 um that it feeds, once the placement groups are dissolved. The groups
come from halving the gate's registers at the median of their longer side,
and each copy stands at its group's centre. Since release 1.3 each copy is
sized by its load, its register clock pins and the wire to them at the
placement estimate, with every clock propagated. Where that load is at
most 18 fF (sdlclkp_2) or 30 fF (sdlclkp_4), the gate drives its registers
itself; otherwise an sdlclkp_1 drives one clock buffer beside it,
clkbuf_4, clkbuf_8 or clkbuf_16 up to 33, 58 and 99 fF, and clkbuf_16
above. These loads keep each cell's output transition within 0.18 ns at
ss_100C_1v60 with a 0.25 ns input in the kit's Liberty, about 0.12 ns at
tt_025C_1v80, against the 150 ps that sign-off allows at the registers.
The largest groups reach about 109 fF at the estimate (104 fF extracted,
24 registers in 77 by 60 um), with 0.118 ns at the farthest register at
tt_025C_1v80 on a development layout, so the group limit stays; larger
groups would need a second buffer level. Splitting copies until every gate
drove its registers itself was tried: it doubled the copies to 5,289, each
with a clock pin that toggles every cycle, for 0.15 ns less insertion.
Registers without a gate are grouped the same way (up to 16 within 100
um) and get one buffer, sized by the same rule (two before release 1.3).

The ``core_clk`` tree above those cells has a fixed shape, built by the
flow's own script, with every cell sized by its load:

=====  ==========================  ===============================================
Level  Cells                       Place and load
=====  ==========================  ===============================================
1      root                        beside the pin, drives the hub
2      hub                         spine centre line above the pin
3      nine branches               beside the hub, each drives one long wire
4      nine taps                   one per zone: south bands, spine and north
                                   bands of the three columns
5      upper cells                 up to 6 middles within 500 um, in every zone
6      middle cells                up to 8 leaves within 300 um
7      leaves                      up to 16 gates with a buffer, or up to 16
                                   gates that drive their registers and
                                   register buffers, within 150 um; a leaf of
                                   the second kind has a clkbuf_1 in front
=====  ==========================  ===============================================

Every level below the taps is clustered by halving, each cell stands at
its cluster's centre, and every level is built in every zone, so that each
register is 9 cells from the pin: root, hub, branch, tap, upper, middle,
then a leaf, a gate and its buffer, or a clkbuf_1, a leaf and a gate or
register buffer. Each tree cell takes the smallest clock buffer (clkbuf_2
to clkbuf_16) whose output transition at ss_100C_1v60 stays within 0.25 ns
below the uppers and 0.20 ns on the trunk (root, hub, branches, taps) and
the uppers for its load at the placement estimate. Release 1.4 gives the
trunk and the uppers buf_16 above clkbuf_4's load (37 fF): behind the slow
transitions at the far ends of the trunk wires (0.33 to 0.46 ns on run 39)
buf_16 is 0.04 to 0.08 ns faster than clkbuf_16 at ss_100C_1v60, and on
release 1.3's two placements it took the latest register from 4.392 and
4.388 ns to 4.096 and 4.191 ns with 113 and 224 fewer leaf-balance cells
(Layout run: spare cells, section 3.2). Below the uppers buf_16's larger
input pin slows the level above about as much as it gains. At the estimate
these cells take 0.39 to 0.45 ns each, so the levels are near balanced. Extracted loads are larger than estimated on the
trunk (a median of 1.19 times, up to 1.40), so 14 of the 20 trunk cells
are over 0.20 ns there (the root 0.458 ns at 295 fF), and 16 cells below
the taps over 0.25 ns (up to 0.354 ns), all within the 0.75 ns limit.

Taps whose latest register comes before the latest of all get one clkbuf_4
in front for each full 0.22 ns by which they are more than 0.15 ns early,
so a tap less than 0.37 ns early gets none. After the tree, a clkbuf_1
goes in front of each whole leaf whose registers all arrive more than 0.33
ns before the latest register, one a round, as long as the leaf's own
latest register stays ahead of the latest of all; entries (a gate, or a
register buffer) that are still that early then get clkbuf_1 cells of
their own. Release 1.2's balance padded 1,978 to 2,261 entries one by one.
Each of these cells sees every clock edge, about 2.9 uW on the workload,
so the window is as wide as the skew limit allows with a margin: at 0.30
ns release 1.3's tree needed 990 to 1,300 cells (1,190 on run 32), at
0.33 ns 854 on the release placement and 867 at placement density 0.46
(runs 37 and 38). The extraction widens the spread at the estimate by
0.16 to 0.22 ns at ss_100C_1v60, so a wider window would leave too little
of the 0.6 ns limit. The leaves of gates with a buffer arrive about 0.25 ns later than
those of the sinks one cell short at the estimate; a delay cell matched to
the gate in front of the latter (clkdlybuf4s18_1) made those 0.07 ns later
than the former and the latest register 0.15 ns later, so a clkbuf_1
stands there and the balance pads the early leaves.

A spare gate (section 16) hangs on the nearest leaf of gates that drive
their registers, as deep as those gates, rather than joining the
clustering, where the 130 spare gates made 27 more leaves (run 44).

The root and branch wires (1,360 to 1,560 um) could take repeaters
(``repeater_span`` in the tree script). At 800 um spans they cut the slew
at the wires' far ends from about 0.5 ns to 0.2 ns, but each repeater adds
a cell to every path: the latest register came 0.44 ns later at the
placement estimate (4.43 against 3.99 ns), which the 4.5 ns insertion
limit does not leave room for, since the extraction added 0.40 ns to the
estimate on the same tree. The span is 0, so no wire gets one.

On the layouts of this tree with the 0.33 ns window and the RTL of
section 13's last change, the kit's extraction gave:

==========================  =====================  =====================
Figure                      Run 37 (density 0.42)  Run 38 (density 0.46)
==========================  =====================  =====================
core_clk at ss_100C_1v60    3.871 to 4.392 ns      3.840 to 4.388 ns
skew at ss_100C_1v60        0.521 ns               0.548 ns
core_clk at ff_n40C_1v95    1.418 to 1.634 ns      1.400 to 1.639 ns
skew at ff_n40C_1v95        0.216 ns               0.239 ns
leaf-balance cells          854                    867
==========================  =====================  =====================

That leaves 0.108 ns of insertion margin and 0.052 ns of skew margin at ss
on the less favourable placement (release 1.2: 0.35 ns of insertion
margin). Release 1.4's tree (buf_16 trunk and uppers, spare gates on
existing leaves, the 390 spare registers counted) gave on the kit's
extraction:

==========================  =====================  =====================
Figure                      Run 48 (density 0.42)  Run 47 (density 0.46)
==========================  =====================  =====================
core_clk at ss_100C_1v60    3.645 to 4.127 ns      3.644 to 4.149 ns
skew at ss_100C_1v60        0.483 ns               0.506 ns
core_clk at ff_n40C_1v95    1.326 to 1.532 ns      1.338 to 1.532 ns
skew at ff_n40C_1v95        0.205 ns               0.194 ns
leaf-balance cells          652                    805
==========================  =====================  =====================

That leaves 0.351 ns of insertion margin and 0.094 ns of skew margin at ss
on the less favourable placement. With the 0.30 ns window the same tree gave 0.464 to 0.489 ns of
skew on four layouts (runs 28, 29, 31 and 34).

The tree builder's own tree is used for the lane and APB trees only. For
``core_clk`` its upper clusters joined registers that lay far apart, and on
neighbouring placements it gave 3.8 to 5.9 ns at the placement estimate,
depending on its choice of clustering (Layout run: core_clk tree
structure).

The design has full scan with mux-D flops in 21 chains: chains 0 to 15 on
``core_clk``, 16 to 19 on ``lane_clk0`` to ``lane_clk3`` and 20 on
``apb_clk``. No chain changes clock, and none ends on a synchronizer's first
stage. Flops are swapped after the floorplan and stitched by location after
the first global placement. Each register that launches a clock-domain
crossing (84 of them, the Gray pointer bits among them) is stitched just
ahead of the nearest flop of its chain, so that its scan output adds only a
short branch to the crossing net. On run 37 a chain left the lane receiver
from lane 0's read pointer bit 2, whose net then took 198 um of wire and a
slew buffer in front of its synchronizer, and that pointer's bit spread was
0.597 ns at ss_100C_1v60 (late arrivals only, as the report then measured
it).

11 Budgets
==========

11.1 Sample rate and drain
--------------------------

Each lane word holds two samples at 25.575 MHz, so each band runs at 51.15
Msps and ``core_clk`` is exactly twice the sample rate. The shortest W
interval is 16 chips of 5 samples, or 160 core cycles. A context's drain
needs 29 updates of two port cycles and, at an epoch's close, six plain
writes, so 64 port cycles. With both contexts closing in adjacent cycles the
drain needs 128 port cycles, within the 160 of the shortest interval. The
32 free cycles and the cycles of ordinary intervals serve bank and window
reads.

11.2 Shared unit
----------------

The shortest epoch is 10,000 core cycles. Twelve satellites then leave 833
cycles per program (500 at the planned 20), against 35 bank reads of about 8
cycles each and about 60 cycles of arithmetic and state access.

11.3 Lane buffer
----------------

The 32 words cover the deskew window of 20 words, the start margin of 4
words, and 8 words for the synchronizer lag of the pointers (two core
cycles plus two lane cycles, under 2 words), the read pipeline and the phase
wander. Lock after reset takes at most three periods and the skew: three
periods of 256 words and 24 words are 792 words, or 3,168 core cycles.

11.4 Area
---------

The plan took 83,000 cells and 31,000 flops at 10 engines, or about 1.36
mm2 of cells after the clock trees and repair, with 2.19 mm2 of macros and a
core of 6.12 mm2 at 58% utilization. At 6 engines the figures are as below.
Cells, registers and cell area at synthesis are measured on the synthesized
netlist, before scan, clock trees and repair. The routed figures are those
of the routed layout of run 20 in the run table, the layout of release 1.1.

==============================  =====================  ==========================
Figure                          6 engines              Basis
==============================  =====================  ==========================
cells at synthesis              89,629                 measured on the netlist
registers                       26,117                 measured, all scan flops
standard-cell area, synthesis   0.99 mm2               measured
cell area, routed               1.40 mm2               measured, without taps
tap area                        0.06 mm2               measured
SRAM area                       1.43 mm2               six 0.191 and one 0.285
core                            5.004 mm2              section 9
utilization, routed             57.7%                  measured, target 58%
==============================  =====================  ==========================

The SRAM area comes from the macro outlines. Every SRAM figure for timing
and power rests on their typical-only views and is an estimate. The core
stays under the 7 mm2 bound.

11.5 Timing
-----------

At the slow corner, SRAM read data arrives about 5.4 ns after the rising
edge and goes only into a register. The result outputs leave from registers
at the east edge and have 9.775 - 4.9 - 0.29 = 4.58 ns for clock-to-output
and wire. ``time_mark`` is registered next to its pin, with 4.4 ns of input
delay. Each Gray pointer's launch and capture flops sit together at the west
edge, so that each bit stays within the 8 ns bound on crossings and the
bits of one pointer within 1.0 ns of each other.

12 Verification
===============

The reference model (``sqm_model_pkg``) is written from this specification
and the interface specification. The self-checking top-level testbench
drives the four lanes, the APB port, the time mark and the result stream,
and compares every result packet with the model. Its runs cover the
sustained workload on all 12 satellites, which measures the throughput and
gives the activity for power, and each case of the design review. An RTL
assertion holds the 7-cycle broadcast latency in every run.

Since release 1.2 the testbench takes the 8-bit counts of ``LANE_STATUS``
past their top by traffic. The restart run writes ``ALIGN_WORD`` 260 times,
and the slip run moves all four lanes 65 times for 259 misalignments, each
count read against the model. No bench run reaches the top of
``LOST_EPOCHS`` or of a context's ``STATUS`` counts, and the sign-off bench
may not reach inside the design. A preload bench of the project's own
(``tests/counters/counter_preload_tb.sv``) therefore forces
``LOST_EPOCHS`` to 0xFFFF_FFFC and both ``STATUS`` counts of contexts 0 and
11 to 0xFFFC before the channels start. It then drives discarded intervals
and lost epochs by function past the top, checks that each count holds at
all ones while a neighbouring context counts from zero, and checks that a
core reset clears them. On a copy of the RTL whose counters wrap, as release 1.1's
did (``tests/cases/counters_wrap.patch``), the preload bench must fail on
each wide counter, and the sign-off bench's slip run must fail; the model's
own counter check must fail on a model whose counts wrap
(``tests/cases/model_counts_wrap.patch``).

Two runs meet the shared unit's programs with register writes. The stall
run writes ``RESULT_CTRL`` three times after each of two marks, once with
``res_ready`` held low, and checks every packet against one setting in
force during its program (``tests/cases/result_ctrl_not_copied.patch``,
which reads the register throughout a program, must fail it). The restart
run stops and starts seven contexts while their closed epochs wait in the
queue, three with ``res_ready`` high and four with it held low until each
new run is past its first W boundary. It checks the old runs' late packets
against their own states and the first packet of each new run for
divergence valid 0 and word 15 = 0
(``tests/cases/run_first_mark_removed.patch``, the earlier state-valid
bits, must fail it).

The sign-off bench also never takes the time-mark count past bit 11, and
once the broadcast's mark-count registers had gates of their own (section
13), the sign-off's mutant draw picked one of them, engine 1's copy of
bit 12 stuck at 0, which survived. A second preload bench
(``tests/counters/mark_preload_tb.sv``, ``make mark-preload``) forces the
time-mark count a few marks below 16'h1000, and after a core reset below
16'hFFFF, before the channels start, runs a context in every engine and
compares all 16 bits of the mark count in each epoch packet, the
``MARK_COUNT`` register and the engine window's epoch word with the count
of marks driven, across the carry into bit 12 and the wrap. On a copy of
the RTL with that bit stuck (``tests/cases/mark_count_bit12.patch``) it
must fail, and every failed check must be a mark count of engine 1 (``make
mark-preload-fault``). The two preload benches are the only forced state in
the project's tests. The sign-off's mutant check runs its own bench only,
so it still counts that mutant as a survivor.

The project's own scripts cover what the sign-off command does not measure:
utilization and region density, skew and insertion delay per clock, the Gray
pointers' delay and bit spread at both corners, a scan shift simulation
through every chain, and a short four-state simulation in which no control
output is unknown after reset.

The Gray pointer report takes a pointer's bit spread as a bus-skew check
does: the latest late arrival of any bit (max path, late derate, the later
of rise and fall) less the earliest early arrival of any bit (early derate,
the earlier of rise and fall). It measures the spread at the
synchronizers' D pins and against the capture clocks, at ss_100C_1v60 and
ff_n40C_1v95, and removes the pessimism of the clock path that the two
registers share, as setup and hold checks do. A bit whose path or arrival
is missing fails the report. Its failing case
(``tests/cases/gray_slow_bit.tcl``) adds 1.2 ns to one bit's wire, and the
report must fail that pointer alone at both corners.

13 RTL freeze
=============

The RTL is frozen at the state in which the full sign-off first ran with the
reset branches of section 8, with ``N_ENGINES`` = 6. Later RTL changes need
a reason from a sign-off report, a review or a failing test, and each is
recorded in ``runs/`` with that reason. The outline was first sized at freeze from
the 2.990 mm2 of cells, taps and SRAMs of the frozen design's first routed
layout. Closure then took 0.12 mm2 of cells out, so release 1.1 keeps the
RTL, function, ports and pin sides and derives a smaller outline from the
routed area (section 9). RTL changes after the freeze are release 1.2's
saturating counters (section 14), whose patch release 1.3 folds into the
RTL, and release 1.3's clock gates in front of idle enable registers
(section 15), whose reason is the clock-gating report's figure: 3,115
core_clk registers saw every clock edge on the workload, 1,354 of them
enable registers whose enables were true in 0 to 2.5% of cycles (up to 23%
for the divider's iteration), at about 4.1 uW each. Any further change
needs a figure from a report as its reason.

The clock gates in front of two groups of plain registers (section 15) are
the next such change. Their reason is the gate-level activity of the
workload on the layout of run 34: the 192 bits of the engines'
``reg_rdata`` toggle at most 0.00013 times a cycle, and the 480 data bits
of the broadcast at most 0.245, the 240 mark-count bits among them only at
a time mark, while all of them see every clock edge. Every register keeps
the value it had in every cycle. A sequential equivalence check, run once
for this change and not part of the build, proved ``sqm_engine`` and
``sqm_broadcast`` equal at their ports to their previous RTL, with
``scan_en`` at 0, from a reset held for 6 clock cycles (Layout run: power
recovery, section 8, which gives the setup, the failing cases and what
stayed undecided).

14 Release 1.2 change
=====================

Release 1.2 changed only the event counts of ``LANE_STATUS``,
``LOST_EPOCHS`` and the context ``STATUS`` registers, which saturate
instead of wrapping (interface specification, section 5.2). It was built
as an ECO on release 1.1's routed layout: the RTL, model and testbench
changes were patches applied to copies, a layout stage built the 432
changed register bits' cones into release 1.1's final database with every
existing cell in place, and a sign-off configuration of its own held
ports, pins, outline, placement and clock trees to release 1.1's layout.
That stage, its configuration and its make rules are described in this
specification at commit 1f2fed2, from which release 1.2 is rebuilt.

Each patched counter keeps the register type of release 1.1: the 8-bit
restart count keeps its enable, and the context counts add the saturation
to their increment instead of an enable. Release 1.3 folds the three
patches into ``rtl/``, ``model/`` and ``tb/``, each file equal to release
1.2's patched copy, and builds the counters from the RTL with the rest of
the design.


15 Power
========

The locked limits hold a goal of at most 140.0 mW on the workload at
tt_025C_1v80, as the sign-off's power check measures it: the typical
corner, its own extraction and the activity of a gate-level run of the
workload. The SRAMs have typical views only, so their share (about 14.7 mW
for the seven) and the total are estimates.

Before any release 1.3 change, the rebuilt layout of release 1.2's function
(the folded RTL with release 1.1's flow, run 27) drew 155.5 mW: 57.2 mW in
the clock networks, 40.4 mW in the registers, 43.2 mW in combinational
cells and 14.7 mW in the SRAMs. The fixes below are derived from that
run's clock power table (``make clock-power``; Layout run: power recovery,
section 2) and from the kit's Liberty: the internal energy of one clock
cycle (rise and fall, at 30 fF and 0.1 ns) is 0.016, 0.027, 0.047, 0.089,
0.174 and 0.214 pJ for clkbuf_1, clkbuf_2, clkbuf_4, clkbuf_8, clkbuf_16
and buf_16, that is 1.6 to 21.9 uW at 102.3 MHz, and a net toggling every
cycle costs 0.331 uW per fF. The cell counts after each fix are those of
the tree step on the release placement.

==========================================  ================================  ========
Fix                                         Derivation                        Expected
==========================================  ================================  ========
tree balanced by construction               1,978 leaf-balance cells (6.32    3.2 mW
                                            mW) down to about 990
gates sized by load; a gate drives its      buffer internal power scaled by   1.4 mW
registers where its slew allows             the buffers' cycle energy (2,397
                                            to 1,591 buffers), less the
                                            stronger gates' output stage
one buffer per group of registers without   393 first cells (1.40 mW) gone,   2.6 mW
a gate, sized by load                       buffer internal 5.11 mW scaled
                                            by sizes, plus 219 small buffers
                                            in front of leaves
tree cells sized by load                    leaf and middle internal power    2.1 mW
                                            scaled by sizes (281 clkbuf_16
                                            and 59 buf_16 before), smaller
                                            input pins
repeaters on root and branch wires          not built: 0.44 ns more           0
                                            insertion (section 10)
data-path power recovery                    cells on paths with setup slack   0.5 mW
                                            over 0.3 ns made smaller; about
                                            1,000 of 90,000 cells, 0.1% of
                                            area at the tree step
==========================================  ================================  ========

Together these give about 9.8 mW, which would leave about 145.7 mW, over the
goal. The remaining registers that see every clock are the other lever:
3,115 of the 24,886 core_clk registers have no gate, 1,348 of them enable
registers whose data change in a few percent of cycles, at about 4.1 uW
each for their clock pins (0.04 pJ a cycle). Clock-gating efficiency on
the workload (``make gating-report``): 87.6% of all registers sit behind a
gate, and a core_clk register sees the clock in 29.3% of cycles, weighted by
registers (release 1.2's layout, run 26).

Release 1.3 puts an ``sqm_clock_gate`` (test enable ``scan_en``) in front
of 24 groups of enable registers, 876 bits, whose enables the workload
holds true in at most a few percent of cycles: in the shared unit the
datapath's ``scaled``, ``in_phase``, ``sum_a``, ``sum_b``,
``code_carrier`` and ``prompt_in_phase``, the multiplier's three stages,
the divider's holding, operand, remainder, quotient, result and lower-ratio
registers, the filter's ``running_sum`` and ``filter_1``, the sequencer's
``word_data`` and ``word_index``, and the state SRAM's read and write data;
in each engine ``mark_latch`` and the drain's bank and window addresses
and job registers. Each gate's enable is the group's load condition, open
during reset as in the contexts, and the registers load whenever their
gate opens, so the hold multiplexers go. The enables were taken from the
gate-level activity of the workload (the hold multiplexer's select, or the
valid that loads the group); the expected saving was 3.2 mW, and the
layout measured 5.0 mW (run 32: 146.9 to 141.9 mW), most of it in the
registers' clock pins (sequential 40.3 to 36.2 mW). Left out are the lane
aligner's counters and pointer, whose enables come from the lane state
machine and read the counter itself, the result FIFO's stream registers,
whose enable holds the late ``res_ready``, and the drain's ``job_word``,
whose enable reads itself. 91.0% of the core_clk registers now sit behind
a gate, and they see the clock in 25.8% of cycles, weighted by registers.

A fourth step gates plain registers that load every cycle and widens the
leaf balance's window (Layout run: power recovery, section 8). Each
engine's ``reg_rdata`` takes its clock from ``u_gate_response``, enabled
by ``response_ack`` or ``reg_ack``, and during reset: a response loads its
word, and the next cycle loads the zero that the response data holds
outside a response. In the broadcast, the samples and the mark count of
each of the 15 data stages have a gate each. The source loads a field only
when its input differs from what it holds, and a later stage only when the
stage before it loaded in the previous cycle, which a loaded flag per field
and stage records. The flags are set in reset and the source's enable
includes the reset, so the data bits, which have no reset, still fill with
the read register's zeros in reset. The flags make each gate exact on its
own: a stage loads whenever its input may have changed, whatever the lane
receiver's read register and the time-mark counter do, and the control
pipeline's ``tick`` and ``mark_pulse`` would have saved only the 18 flags'
clock pins (about 0.07 mW).

The expected saving of each group is given below. It is the registers'
clock pins at 4.1 uW each, scaled by the share of cycles in which the gate
is shut, less 2.8 uW for each gate and 4.1 uW for each flag, and for the
window the leaf-balance cells that a trial of the tree step left out, at
2.9 uW each. The share is the one counted at every gate in the
testbench's workload run on the RTL (90,307 core cycles).

=========================  =========  =====  =====  ==========  ========  ========
Group                      Registers  Gates  Flags  Gate open   Expected  Measured
=========================  =========  =====  =====  ==========  ========  ========
engine ``reg_rdata``       192        6      0      0.06%       0.77 mW
broadcast mark count       240        15     9      0.04%       0.90 mW
broadcast samples          240        15     9      48.8%       0.43 mW
gates, total               672        36     18                 2.10 mW   3.68 mW
balance window 0.33 ns     --         --     --     --          1.4 mW    1.06 mW
=========================  =========  =====  =====  ==========  ========  ========

The gates were measured between runs 35 and 36 (both at a 0.35 ns
window), the window as the leaf-balance cells' power between runs 34 and
37 (1,190 to 854 cells). The release candidate's layout (run 37) draws
137.54 mW on the workload, 2.46 mW under the goal: 45.8 mW in the clock
networks, 34.1 mW in the registers, 42.8 mW in combinational cells and
14.7 mW in the SRAMs (an estimate). 93.6% of the core_clk registers now
sit behind a gate, and they see the clock in 23.7% of cycles, weighted by
registers.

Release 1.4's spare cells (section 16) and its tree changes (section 10)
move the release layout to 138.52 mW (run 46), 1.48 mW under the goal:
47.30 mW in the clock networks, 34.0 mW in the registers, 42.5 mW in
combinational cells and 14.7 mW in the SRAMs (an estimate). The spare
gates' clock pins and the wire to them cost about 1.5 mW. The release
layout has 652 leaf-balance cells (release 1.3: 854) and 409 leaves (run
45, with the spare gates clustered into leaves of their own: 438).


16 Spare cells
==============

Release 1.4 places spare cells in the base layers, so that a later fix of
a few gates and a register or two in any unit can be made in the signal
layers alone: mcon, met1 to met4 and the vias between them. Every cell,
every cell's place and every layer below mcon stay as they are. The
spares are built by the flow (``flow/spare_cells.tcl``) right after the
power grid, before global placement, and are fixed in place, so every
later step places, sizes and routes around them.

16.1 Groups
-----------

A group is a small cluster of cells in two or three neighbouring rows,
about 30 um wide. Its mix is drawn from the cell types that the block's
own synthesized netlist uses most (release 1.3's netlist, counted by
synthesis), so that a fix maps onto the cells that the changed logic
would have had. The table below gives one group.

============  ============  =====  ==========  ===========================================
Type          Cell          Count  In netlist  Reason
============  ============  =====  ==========  ===========================================
inv1, inv2    inv_1, inv_2  1 + 1  2,664, 627  polarity; inv_2 drives 490 um within the
                                               transition limit
buf2, buf4    buf_2, buf_4  1 + 1  57, 22      buf_4 drives the wire back from the group
                                               (840 um within the transition limit)
nand2a, b     nand2_1       2      7,198       enables and compares
nor2a, b      nor2_1        2      7,585       enables and compares
xor2, xnor2   xor2_1,       1 + 1  6,692,      compares and counter bits
              xnor2_1              3,596
mux2          mux2_1        1      18          a select or a hold multiplexer
aoi22         a22oi_1       1      2,910       the most used AOI; also an a21oi
oai22         o22ai_1       1      3,542       the most used OAI; also an o21ai
dffa, dffb    sdfxtp_1      2      16,005      the register without reset (dfxtp_1 in
                                               the netlist, its scan twin in the layout)
dffr          sdfrtp_1      1      9,268       the register with asynchronous reset
gate          sdlclkp_1     1      476         clocks the group's three registers
tielogic,     conb_1        2      --          ties every input
tieflop
============  ============  =====  ==========  ===========================================

One group holds 19 cells and 187.7 um2. Each input is tied through one of
the group's two tie cells: the logic cells' inputs to ``tielogic``'s low
output (net ``spare_<region>_<n>_logic_low``), the registers' D, SCD and
SCE and the gate's SCE to ``tieflop``'s low output (``_flop_low``), and
the reset register's RESET_B to its high output (``_flop_high``). Every
output is left open, except the gate's GCLK, which clocks the three
registers (``_gated_clock``), and the reset register's Q, which is the
gate's enable (``_enable``). A fix cuts a spare input from its tie net and
joins it to the changed logic, in metal.

The gate's clock pin hangs on the core_clk tree like any other gate. A
gate whose enable is tied low gives a constant clock in static timing,
and the registers behind it then count as unclocked (seen on the first
layout with spares, 390 unclocked sinks in ``make clock-report``). The
enable therefore comes from the group's reset register, whose D is tied
low: whatever that register powers up to, the gate shuts at the first
clock edge that it passes and stays shut. The spare registers are thus
clocked in every timing view, through a gate, and the tree report, the
skew and the insertion delay count them. Their clock pins stop toggling
after power-up, and only the gate's own clock pin and the wire to it
toggle. The gate hangs on the nearest existing leaf (section 10), and the
130 groups cost about 1.5 mW of clock power on the release layout (run 46:
47.30 mW in the clock networks against release 1.3's 45.83 mW; with a leaf
of their own the spare gates had cost 1.9 mW, run 44). A fix that needs a register on a lane
clock or on apb_clk moves the gate's clock pin onto that clock's tree,
where the gate adds 0.35 to 0.41 ns at ss_100C_1v60 against lane skews of
about 0.1 ns today, so such a fix is timed against the 0.5 ns lane skew
limit. A fix that uses the reset register ties the gate's enable low or to
the new logic, all in metal.

The spare registers do not join the scan chains. Their D, SCD and SCE are
tied low, so they hold no function, and a chain through every group would
carry scan wires to each grid point and change the 21 chains' lengths. A
fix that puts a spare register to use can stitch it into the nearest
chain in metal: its SCD to the chain, its SCE to ``scan_en``, its new
neighbour's SCD to its Q, and the group gate's enable to the new logic
with the gate's SCE on ``scan_en``, so that the register is clocked in
shift. The spares are fixed and marked do-not-touch in the database, so a
fix script clears that mark on the cells and nets that it edits and sets
it again.

Every cell is named ``spare_<region>_<n>_<type>``, with the region of
section 9 that holds the group (``engine_0`` to ``engine_5``,
``lane_rx``, ``port_east``, or ``spine`` for the shared unit, the register
fabric and the broadcast, which are placed freely in the spine) and the
type of the table above. Every script finds the spares by the pattern
``spare_*``.

16.2 Reach
----------

A changed register-to-register path runs from a design register along a
new wire to the nearest group, through a few spare cells, and from a
spare buffer along a second wire to the capturing register. The first
wire is the limit, because the design's most common register (sdfxtp_1)
has the weakest drive that must cross it. At ss_100C_1v60, with 0.20 fF
per um of wire and a 0.3 ns clock transition, its output transition
reaches the constraints' 0.75 ns at 220 um of wire; at 150 um it is
0.53 ns. The spare gates drive only their neighbours in the group
(nor2_1 reaches 0.75 ns at 100 um, the AOI and OAI at 70 um), and buf_4
drives the way back.

The delay leaves room at that length. At ss_100C_1v60 the path spends
1.06 ns in the register with 150 um of wire, about 2.0 ns in three spare
cells (two gates and the multiplexer), 0.42 ns in buf_4 with 150 um of
wire, 0.70 ns of setup (sdfrtp_1), 0.294 ns of uncertainty and up to
0.6 ns of skew, which leaves about 4.7 ns of the 9.775 ns period for the
logic that the path keeps.

The bound counts the register's own pin load only. A register that
already drives a loaded net (282 of the 15,718 sdfxtp_1 outputs of the
first spare layout carry more than 20.7 fF) reaches the limit sooner, and
such a fix takes its wire from a spare buffer beside the register's
loads or from the register's existing load net.

Every cell row site outside the pin channels therefore lies within
150 um of a group's centre, measured as a Manhattan distance, which is a
third below the 220 um bound to allow for routes that detour and for
extraction above the estimate.

16.3 Grid
---------

A group covers the diamond of sites within its reach, so the groups stand
on a checkerboard: rows of groups 130 um apart, groups 260 um apart in a
row, every other row shifted by 130 um. A grid point off the cell rows
moves to the nearest usable site, and each site that the lattice still
leaves farther than 140 um from a group (beside SRAMs and keep-outs) gets
a group of its own at the usable site within 140 um that covers the most
such sites. The 20 and 10 um under the reach cover those moves and the
difference between a grid point and the centre of the group's placed
cells, from which the flow measures the reach again and stops if any row
site lies beyond it. The grid is laid over the engine
bands and the spine, between the two SRAM rows, and each group takes the
name of the floorplan region that holds its centre.

No group stands in a pin channel, since the channels carry the port
wires. Their cell rows (the APB front end at the top of the north
channel, the port buffers and the clock's root at the bottom of the south
channel) lie up to about 540 um from a group, beyond the reach. A fix
there needs its wire repeated by spare buffers or the changed logic's own
cells, and it is listed as a limit of this release. No group cell stands
within 60 um of the state SRAM's west edge or of the first 550 um of its
south edge from the port-0 corner, where global routing overflowed on
release 1.3 (45 gcell edges, all but a few within 50 um of that edge and
corner, and the rest in the spine's centre). A group's centre also stays
20 um inside the engine bands' outer edges, whose first rows hold the
SRAM read-data buffers, and 40 um from any other group's centre.

16.4 Area and outline
---------------------

On release 1.3's netlist the grid gives 130 groups, 2,470 cells and
24,398 um2, 2.1% of the synthesized cell area and 1.75% of the routed
cell area with the trees and repair (run 46). The spares count in the utilization
of section 9, which they raise by about 0.5 points, and the outline
regains five of the ten rows that release 1.3 took out (section 9).

16.5 Checks
-----------

The spare list (``penobscot_sqm_spares.csv``) is written from the routed
database with the other hand-off views, and the integration notes
describe it. Its check fails unless
every group is whole, every spare is fixed, every input sits on its
group's tie net or clock, every other output is open, no group lies in a
pin channel or keep-out, and every row site outside the pin channels lies
within the reach.

The own checks find the spares by their name and treat them as follows.

=======================  ==========================================================
Check                    Spares
=======================  ==========================================================
scan chains              counted apart while their SCD and SCE sit on their
                         group's tie net; any other register off the chains fails
shift simulation         not on a chain, so not shifted
clock tree report        counted as core_clk sinks, listed apart with their arrivals
four-state reset         runs on the RTL, which holds no spares
utilization              counted in the utilization, listed apart
equivalence proof        taken out of the layout netlist where their outputs are
                         open or reach only their own group; any other spare
                         output fails the proof
=======================  ==========================================================
