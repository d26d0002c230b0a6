=====================================
Penobscot-SQM integration notes
=====================================

1 Design
========

Penobscot-SQM is delivered as one flat hard block, ``penobscot_sqm``, on
sky130hd with six correlator engines and 12 satellite contexts. The die is
1,800 um wide and 2,640 um tall, and the outline is fixed at RTL freeze.
Ports and registers are given in the Penobscot-SQM interface specification,
and the floorplan and clocking in the Penobscot-SQM design specification.
No layout has been routed yet, so the block is not signed off and the views
below do not exist until the flow completes.

2 Hand-off views
================

``make views`` runs the flow to the finished layout, writes the block
abstract and copies the views into ``build/penobscot_sqm/``. ``make final``
alone writes the finished DEF.

========================  ======================================================
File                      Content
========================  ======================================================
``penobscot_sqm.gds``     layout, with the SRAM layouts of the kit merged
``penobscot_sqm.lef``     abstract for chip placement and routing
``penobscot_sqm.lib``     timing abstract of the routed block
``penobscot_sqm.v``       routed netlist, scan chains included
``penobscot_sqm.spef``    parasitics of the routed block
``penobscot_sqm.sdc``     constraints as the layout was timed
``final.def``             finished layout as DEF
========================  ======================================================

The SDC view is the functional mode with the test pins left free, which is
the mode the layout is built in. For sign-off of each mode, read
``constraints/penobscot_sqm.sdc`` with ``SQM_MODE`` set to ``func`` or
``shift``. The constraints source the sign-off command's own SDC helper to
place each port budget at the mean clock arrival of the registers, so they
need that command installed.

3 Pins and routing layers
=========================

The pins are placed by side as below.

=====  ===================================================  =====  ==========
Side   Ports                                                Layer  Pitch (um)
=====  ===================================================  =====  ==========
west   ``lane_data0..3``, ``lane_clk0..3``,                 met3   2.72
       ``lane_rst_n0..3``, lane by lane
north  ``apb_*`` and ``time_mark``                          met2   1.38
south  ``core_clk``, ``core_rst_n``, ``scan_mode``,         met2   2.76
       ``scan_en``, ``scan_in``, ``scan_out``
east   ``res_valid``, ``res_ready``, ``res_last``,          met3   2.04
       ``res_data``
=====  ===================================================  =====  ==========

The west pins are centred on the spine, with each lane clock among its own
data bits. The north pins sit over the wide channel between the SRAMs of
engines 1 and 2, and the south pins over the one between engines 4 and 5.
The east pins lie below the state SRAM. Signals use met1 to met4. Met5
carries the block's supply straps over the whole outline, so chip signals
cannot cross the block.

4 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAMs. The grid has met1 rails, met4 straps (1.60 um wide, 27.14 um pitch)
and met5 straps (3.20 um wide, 27.20 um pitch) running east to west over the
whole die. The supply pins are 10 um stubs at the east and west ends of
every met5 strap. The chip must connect both ends of every strap, since the
block is fed from nowhere else.

The static IR-drop limit of the block is 3% per rail, from its pins to every
cell. In a hierarchy the drops of the levels add, so the chip grid must
deliver the supply at the pin stubs within its own share of the chip budget
and leave the block its 3%. The drop has not been analysed yet. The SRAM
power behind it is an estimate of 3 mW for each 256x32 and 4 mW for the
512x32, 22 mW for the seven.

5 Clocks
========

The block has six clock ports, each with its own tree inside the block.

=================================  ==========  =========  ==========  =========  ================
Clock                              Frequency   Period     Skew (max)  Insertion  Relation
=================================  ==========  =========  ==========  =========  ================
``core_clk``                       102.3 MHz   9.775 ns   0.6 ns      4.5 ns     main clock
``lane_clk0`` to ``lane_clk3``     25.575 MHz  39.100 ns  0.5 ns      3.5 ns     asynchronous
``apb_clk``                        50 MHz      20.000 ns                         asynchronous
=================================  ==========  =========  ==========  =========  ================

``core_clk`` comes from the chip PLL locked to the 10.23 MHz reference. The
lane clocks are recovered by the PHY and are frequency-locked to
``core_clk`` (four core cycles per lane word), but their phase wanders, so
every crossing between them, the core and ``apb_clk`` is asynchronous. The
block constraints bound each crossing by its data-path delay of at most 8
ns and check no hold on it. The chip must not time these clocks against
each other. In scan shift every clock port runs at 40 ns.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Timing
holds at ss_100C_1v60 and ff_n40C_1v95 with 5% on-chip variation on cells
and nets.

6 Port timing
=============

The budgets below are the time taken outside the block. Except for the
lanes, they count from the clock at the block's registers (the mean arrival
of the tree), so the chip must balance its clock at the partner's registers
against the block's insertion delay. Lane data is specified against the lane
clock at the pin, since the PHY sends the two together.

=========================================  ==========  ====================  ====================
Ports                                      Clock       Input (min / max)     Output (min / max)
=========================================  ==========  ====================  ====================
``lane_dataN``                             lane_clkN   2.0 / 16.0 ns, pin
``time_mark``                              core_clk    0 / 4.4 ns
``res_ready``                              core_clk    0 / 4.9 ns
``res_valid``, ``res_last``, ``res_data``  core_clk                          0 / 4.9 ns
``apb_*``                                  apb_clk     0 / 8.0 ns            0 / 8.0 ns
=========================================  ==========  ====================  ====================

Inputs are driven by a sky130_fd_sc_hd__buf_4 and every output carries 20
fF. Every net is held to 0.75 ns of transition. Note that the SRAM views
limit their address and mask pins to 0.04 ns, the edge of their tables,
which no cell of the kit drives, so those pins are held to the 0.75 ns
limit instead. ``time_mark`` pulses must be at least 10,000 core cycles
apart.

7 Resets
========

Every reset is asserted asynchronously at its pin and released through a
synchronizer in each clock domain that it reaches. In functional operation
the paths from the reset pins are bounded to 8 ns and have no removal check,
so the chip can drive them from any domain. The resets can be asserted in any order and alone.

===================  ===============  ==============================
Reset                Minimum length   Slowest clock reached
===================  ===============  ==============================
``core_rst_n``       160 ns           lane clock (39.1 ns)
``lane_rst_nN``      160 ns           lane clock (39.1 ns)
``apb_rst_n``        80 ns            APB clock (20 ns)
===================  ===============  ==============================

Each length is four cycles of the slowest clock that the reset reaches, so
those clocks must run while the reset is asserted. A reset applied while a
lane clock is stopped must be held until that clock has run for four
cycles. After the resets end, APB transfers end with ``apb_pslverr`` until
both sides of the APB bridge are out of reset. The lanes then align within
three alignment periods and the skew, 3,168 core cycles at the reset period
of 256 words.

8 Scan and modes
================

Two modes are timed. In ``func`` both ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, every clock port runs at 40 ns, and every port has
8 ns in and out against its own clock. ``scan_mode`` passes every reset pin
straight through its synchronizer, so a reset pin then reaches its registers
directly. ``scan_en`` also opens every clock gate.

The tester follows this procedure, and the shift mode's constraints hold the
six reset pins at 1 to match it.

1. With every clock stopped, set ``scan_mode`` to 1 and ``scan_en`` to 1.
2. Hold ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3`` and ``apb_rst_n``
   at 1 for the whole of each load and unload.
3. Shift the chains at a clock period of 40 ns or more.
4. A reset that the test applies is asserted and released with every clock
   stopped, and the next clock edge follows the release by at least 40 ns.

The reset paths are therefore not timed in the shift mode. Releasing a reset
within 40 ns of a clock edge in scan mode is outside the procedure and is
not covered by sign-off.

The 21 chains shift on the rising edge of their clocks as listed below.

=========  ==============================  ========================================
Chains     Clock                           Functional port budget
=========  ==============================  ========================================
0 to 15    ``core_clk``                    20% of the period (1.955 ns)
16 to 19   ``lane_clk0`` to ``lane_clk3``  20% of the period (7.82 ns)
20         ``apb_clk``                     20% of the period (4.0 ns)
=========  ==============================  ========================================

The scan outputs stay connected to the last flop of each chain, so they
toggle in functional operation too. The chains are stitched by location
after placement, so the netlist view carries the chains and the RTL does
not.

9 SRAM views
============

The seven SRAMs (six sky130_sram_1kbyte_1rw1r_32x256_8 and one
sky130_sram_2kbyte_1rw1r_32x512_8) have a typical Liberty view only
(TT_1p8V_25C). Both corners use it, with 10% on-chip variation on the SRAMs'
own delays. Every path into or out of an SRAM, the timing abstract of the
block and every power and IR-drop figure that includes the SRAMs are
therefore estimates.
