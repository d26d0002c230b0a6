=====================================
Penobscot-SQM integration notes
=====================================

1 Design
========

Penobscot-SQM is delivered as one flat hard block, ``penobscot_sqm``, on
sky130hd with six correlator engines and 12 satellite contexts. Release 1.1
has an outline of 1,857.94 by 2,744.48 um (release 1.0: 1,914.06 by
2,744.48 um), with the same ports, pin sides and function. Ports and
registers are given in the Penobscot-SQM interface specification, and the
floorplan and clocking in the Penobscot-SQM design specification. The
figures below were measured on the routed layout of release 1.1 (runs 20
and 22, which are the same layout), unless named otherwise.

1.1 Release 1.2
---------------

Release 1.2 changes only the status counts, which saturate instead of
wrapping (interface specification, section 5.2). It is an ECO on release
1.1's routed layout with every existing cell in place, so the outline,
ports, pins and their order are those of release 1.1, and its LEF abstract
equals release 1.1's byte for byte. The timing views, the netlist, the SPEF
and the GDS are renewed, and the chip must take all of them from release
1.2. The insertion delays below stay within 3 ps of release 1.1's, as
``make clock-report`` gives them on release 1.2's sign-off extraction
(run 25).

==============  =========  ===================  ===================
Clock           Registers  ss_100C_1v60 (ns)    ff_n40C_1v95 (ns)
==============  =========  ===================  ===================
``core_clk``    24,893     3.631 to 4.150       1.346 to 1.533
``lane_clk0``   285        1.260 to 1.309       0.448 to 0.493
``lane_clk1``   285        1.620 to 1.674       0.583 to 0.615
``lane_clk2``   285        1.681 to 1.738       0.601 to 0.631
``lane_clk3``   285        1.481 to 1.529       0.542 to 0.568
``apb_clk``     91         0.973 to 1.008       0.337 to 0.369
==============  =========  ===================  ===================

The lane interface through the PHY view is unchanged at both corners
(section 3.3), and ``make check-views`` passes on release 1.2's views at
the three corners within 0.050 ns. The release 1.2 views are built from
its commit (1f2fed2) by ``make counters-views`` into
``build/penobscot_sqm_eco``.

1.2 Release 1.3
---------------

Release 1.3 builds release 1.2's function from its RTL, with a clock
network and sizing designed for power and clock gates in front of idle
enable registers, the engines' register read data and the broadcast's data
stages (design specification, sections 10, 13 and 15). Its power on the
workload is 137.5 mW at tt_025C_1v80 (an estimate, with the SRAMs'
typical-only views), within the 140.0 mW goal. The figures below come from
run 37; run 39, ``make signoff`` from a clean checkout of the release
commit d0e9bad, built the same DEF (the same SHA-256) and ended SIGNOFF
PASS (``runs/release_1_3.rst``).

The abstract changes against release 1.2. The die is ten rows lower,
1,857.94 by 2,717.28 um (5.049 mm2, was 2,744.48 um high), because the
recovered cell area left release 1.2's outline under its utilization
floor. The 211 pins keep their sides (88 north, 46 south, 37 east, 40
west) and their order on every side: the north pins and the two highest
side pins move down by 27.2 um with the top edge, the south pins stay, and
the other east and west pins move down by 9.52 or 13.6 um. The chip
floorplan must take the new LEF and GDS.

Insertion delays, from ``make clock-report`` on the sign-off extraction:

==============  =========  ===================  ===================
Clock           Registers  ss_100C_1v60 (ns)    ff_n40C_1v95 (ns)
==============  =========  ===================  ===================
``core_clk``    24,911     3.871 to 4.392       1.418 to 1.634
``lane_clk0``   285        1.400 to 1.493       0.503 to 0.540
``lane_clk1``   285        1.637 to 1.727       0.589 to 0.634
``lane_clk2``   285        1.541 to 1.631       0.548 to 0.597
``lane_clk3``   285        1.251 to 1.389       0.452 to 0.501
``apb_clk``     91         1.104 to 1.149       0.389 to 0.422
==============  =========  ===================  ===================

The timing views, netlist, SPEF and GDS are renewed, and ``make
check-views`` checks them at the three corners in ``make signoff``. Each
timing view is written in a flow run of its own corner, so the fast view
carries the fast corner's clock-to-output.

1.3 Release 1.4
---------------

Release 1.4 is release 1.3's function with spare cells in the base layers
for a later change in the signal layers alone (design specification,
section 16). The spares are 130 groups of 19 cells, named
``spare_<region>_<n>_<type>``, fixed in place, with every input tied and
every output open. They hold no function, so the ports, the modes and the
timing at the ports are those of release 1.3.

The abstract changes against release 1.3. The die takes back release 1.2's
height, 1,857.94 by 2,744.48 um (5.099 mm2), because the spares would have
left release 1.3's outline over its utilization limit. The 211 pins keep
their sides and their order on every side. Against release 1.3 the 88
north pins move up by 27.2 um with the top edge, the 40 west pins by 13.6
um and 35 east pins by 6.8 um, and the 46 south pins and the two lowest
side pins stay (compared on the first layouts of both outlines). The chip
floorplan must take the new LEF and GDS.

A later metal-only change draws its cells from the spare list (section
2.6) and leaves every base layer as it is.

Insertion delays of release 1.4's layout, from ``make clock-report`` on the
sign-off extraction of run 48 (the spare registers included in
``core_clk``):

==============  =========  ===================  ===================
Clock           Registers  ss_100C_1v60 (ns)    ff_n40C_1v95 (ns)
==============  =========  ===================  ===================
``core_clk``    25,301     3.645 to 4.127       1.326 to 1.532
``lane_clk0``   285        1.677 to 1.738       0.604 to 0.643
``lane_clk1``   285        1.322 to 1.445       0.473 to 0.514
``lane_clk2``   285        1.460 to 1.523       0.526 to 0.563
``lane_clk3``   285        1.468 to 1.538       0.528 to 0.576
``apb_clk``     91         1.299 to 1.318       0.468 to 0.487
==============  =========  ===================  ===================

The power on the workload is 138.52 mW at tt_025C_1v80 (run 48, an
estimate with the SRAMs' typical-only views), within the 140.0 mW goal.
The timing views, netlist, SPEF and GDS are renewed, and ``make
check-views`` checks them at the three corners in ``make signoff``.

1.4 Release 1.5
---------------

Release 1.5 repairs the shared unit. Seen at the ports, a ``RESULT_CTRL``
write now applies from the next program, so every word of a packet comes
from one setting, and the first packet of every run has divergence valid 0
and word 15 = 0, also when an epoch of the earlier run was still queued at
the start. Bit 27 of the epoch word (integrator word 34, readable in the
engine SRAM windows) marks the first written epoch of a run (interface
specification, 5.2, 7.1 and 8.4).

The outline, the pins, their layers and their places are release 1.4's.
The layout is new, so the timing views, netlist, SPEF and GDS are renewed,
and the scan chains, stitched by location, end on other registers.

Insertion delays of release 1.5's layout, from ``make clock-report`` on
the sign-off extraction of run 51 (the layout that run 52 rebuilt):

==============  =========  ===================  ===================
Clock           Registers  ss_100C_1v60 (ns)    ff_n40C_1v95 (ns)
==============  =========  ===================  ===================
``core_clk``    25,333     3.758 to 4.241       1.365 to 1.563
``lane_clk0``   285        1.412 to 1.518       0.513 to 0.553
``lane_clk1``   285        1.328 to 1.478       0.479 to 0.531
``lane_clk2``   285        1.562 to 1.635       0.562 to 0.595
``lane_clk3``   285        1.290 to 1.383       0.462 to 0.489
``apb_clk``     91         1.144 to 1.212       0.400 to 0.423
==============  =========  ===================  ===================

The power on the workload is 138.89 mW at tt_025C_1v80 (run 51, an
estimate with the SRAMs' typical-only views), within the 140.0 mW goal.

2 Hand-off views
================

2.1 Files
---------

``make views`` runs the flow to the finished layout and writes the views
below into ``build/penobscot_sqm/``. ``make view-files`` writes them from a
finished layout that the build folder already holds. Nothing that these
targets write is committed.

=================================  ================================================
File                               Content
=================================  ================================================
``penobscot_sqm.gds``              layout, with the SRAM layouts of the kit merged
``penobscot_sqm.lef``              abstract for chip placement and routing
``penobscot_sqm_CORNER.lib``       timing view of the functional mode, per corner
``penobscot_sqm_CORNER.spef``      parasitics of the routed block, per corner
``penobscot_sqm.v``                routed netlist, scan chains included
``penobscot_sqm_func.sdc``         functional mode as timed on the routed block
``penobscot_sqm_shift.sdc``        scan shift mode as timed on the routed block
``final.def``                      finished layout as DEF
``penobscot_sqm_spares.csv``       spare cells, one row each (section 2.6)
=================================  ================================================

The corners are named as in the table below.

=========  ================  ==================  ==================================
CORNER     Liberty corner    Extraction rules    Sign-off use
=========  ================  ==================  ==================================
``slow``   ss_100C_1v60      max                 setup and hold
``typ``    tt_025C_1v80      nom                 register clock slew, power
``fast``   ff_n40C_1v95      min                 hold
=========  ================  ==================  ==================================

2.2 How the views are built
---------------------------

The parasitics are extracted from the finished DEF by the open layout tool
with the kit's OpenRCX rules of each corner. The cuts get the nominal contact
resistances of sky130A's Magic technology file (9.3 ohm on mcon, 4.5 on via,
3.41 on via2 and via3, 0.38 on via4), since the technology LEF gives them
none. The three files then equal the sign-off extraction of the same layout.
The router's own extraction was not used, because views built on it gave
the results outputs up to 0.11 ns less delay than the block has on the
sign-off extraction.

The constraints of each mode are ``constraints/penobscot_sqm.sdc`` with
``SQM_MODE`` set to ``func`` or ``shift``, read on the routed block at the
slow and fast corners and written back out. Each port budget then names the
register clock pin whose arrival lies nearest the mean of its tree, so the
files read without the sign-off command installed. They name pins inside
the block and the slow library's sky130_fd_sc_hd__buf_4 as driving cell, so
they serve flat timing of the routed netlist with its SPEF. A chip that
times the block through its Liberty view gives the ports its own budgets.

The timing views come from the flow's ``generate_abstract`` step, run once
for each corner in a session of its own (``CORNERS`` set to that corner
alone, the typical one taking ``TYP_LIB_FILES`` of ``flow/config.mk``). It
reads the routed database, that corner's SPEF and the functional
constraints without their ``set_driving_cell`` lines. With several corners
loaded, the fast view would take the slow clock-to-output times, and a
driving cell would be counted into every arc. The model writer leaves the
clock-to-output arcs at nominal delay, while its setup, hold and clock tree
figures carry the 5% on-chip variation of the constraints, so
``flow/derate_outputs.py`` applies the constraints' late derate (1.05) and
early derate (0.95) to those arcs afterwards. The abstract LEF is written by
the same step.

2.3 Using the timing views
--------------------------

Each view carries the insertion delay of the block's trees as clock tree
path arcs, and its setup, hold and clock-to-output arcs count from the clock
pin. The chip must therefore time the block with its clocks propagated. An
ideal clock takes the tree delay out of the clock-to-output times. The
views model the functional mode, with ``scan_mode`` and ``scan_en`` held at
0, so those two pins have no arcs and scan shift is timed on the netlist
with ``penobscot_sqm_shift.sdc``. All three files name their library
``penobscot_sqm``, so each is read for its own corner (``read_liberty
-corner``).

2.4 View check
--------------

``make check-views`` compares every view with the routed block at its
corner. The block is timed on the routed database with the corner's
sign-off SPEF where a sign-off run left one in
``build/signoff/penobscot_sqm/parasitics`` and on the hand-off SPEF
otherwise, under the functional constraints with the clock ports undriven,
as the views are written. The same probes are then timed on the view
through a wrapper with the clock periods and uncertainties of the
specification. Each probe times one port against a plain delay at the pin,
as listed below.

==================  ===========  ==============  ==============
Port                Clock        Max (ns)        Min (ns)
==================  ===========  ==============  ==============
``apb_psel``        apb_clk      8.000           0.000
``apb_pwdata[17]``  apb_clk      8.000           0.000
``lane_data0[0]``   lane_clk0    16.000          2.000
``lane_data1[7]``   lane_clk1    16.000          2.000
``lane_data2[3]``   lane_clk2    16.000          2.000
``lane_data3[5]``   lane_clk3    16.000          2.000
``res_valid``       core_clk     4.900           0.000
``res_data[31]``    core_clk     4.900           0.000
==================  ===========  ==============  ==============

The check fails on a missing view, a port that is missing from a view or has
the wrong direction, a port that the block lacks, and a setup or hold slack
that differs from the block's by more than 0.050 ns. The abstract is read
back into the open layout tool, and each pin is compared with the block's
port by name, direction and use, with the macro size against the die.
``make check-views-fault`` checks the fast view at the slow corner and an
abstract without ``res_valid``, and passes only if both are refused.

The table below gives the largest difference between view and block at
each corner, from ``make check-views`` on the routed layout of release 1.1
(run 22) with the sign-off extraction of that layout. None of the probed paths passes
through an SRAM.

=========  ======================  ======================  ===========
CORNER     Setup, largest (ns)     Hold, largest (ns)      Result
=========  ======================  ======================  ===========
``slow``   0.015 (apb_pwdata[17])  0.036 (apb_psel)        pass
``typ``    0.011 (apb_pwdata[17])  0.022 (apb_psel)        pass
``fast``   0.009 (apb_pwdata[17])  0.016 (apb_psel)        pass
=========  ======================  ======================  ===========

The abstract of the same layout passed with all 211 pins on 1,857.94 by
2,744.48 um. On an earlier layout (commit 87b68eb) the views that the flow
wrote before these steps, from the
flow's own constraints and extraction, missed by up to 0.75 ns on the results
outputs at the slow corner (``runs/handoff_views.rst``).

2.5 Limits of the views
-----------------------

* Arcs through the SRAMs rest on their typical-only views and are
  estimates. None of the probes passes through an SRAM.
* The model writer leaves out path exceptions with ``-through`` or ``-to``
  and warns that the model may then be too tight.
* The clock-to-output correction scales a whole arc by one factor. It is
  exact where every cell and net on the path carries the design-wide
  derate, as on the registered results outputs that were probed. An output
  path through an SRAM, which carries 10%, would be under-derated.
* The views are checked at eight ports. The other ports rest on the same
  writer without a comparison of their own.

2.6 Spare list
--------------

``make views`` writes ``penobscot_sqm_spares.csv`` from the finished DEF
(``scripts/spare_list.py``) and checks the spares as it writes it. Each
row gives one spare cell with the columns below.

===============  ==========================================================
Column           Content
===============  ==========================================================
``instance``     instance name, ``spare_<region>_<n>_<type>``
``cell``         kit cell without the library prefix (``nand2_1``)
``x_um``         lower-left corner in the die, um
``y_um``         lower-left corner in the die, um
``orientation``  DEF orientation (``N``, ``FS``)
``region``       floorplan region of the group (``engine_0`` to
                 ``engine_5``, ``lane_rx``, ``port_east``, ``spine``)
``group``        the group's prefix, ``spare_<region>_<n>``
``tie_nets``     the tie net or nets on the cell's inputs; empty for a tie
                 cell
===============  ==========================================================

A group's three registers take their clock from the group's gate
(``_gated_clock``), whose enable is the reset register's Q (``_enable``).
A change that uses a spare cuts its input from the tie net and joins it to
the changed logic in mcon and met1 to met4, and clears the database's
do-not-touch mark on the cells and nets that it edits. The check fails
unless every group is whole and fixed, every input sits on its own group's
tie net or clock, every other output is open, no group lies in a pin
channel or the state SRAM's keep-out, and every row site outside the pin
channels lies within 150 um of a group's centre. The cell rows in the pin
channels (the APB front end and the port buffers) lie farther, up to about
540 um.

3 Lane PHY timing view
======================

3.1 Cell
--------

The PHY lies outside the block, beside its west edge. The block hands over
a black-box Liberty view of it, cell ``lane_phy``, which
``scripts/phy_view.py`` writes at build time for each timing corner
(``build/penobscot_sqm/phy/lane_phy_CORNER.lib``) together with a netlist
that joins the PHY to the block. The cell has the outputs listed below.

========================  =========  =====  ==========================================
Pin                       Direction  Width  Timing
========================  =========  =====  ==========================================
``lane_clk0..3``          out        1      recovered word clock, 39.100 ns
``lane_data0..3``         out        8      two arcs from the rising edge of lane_clkN
========================  =========  =====  ==========================================

Each data bit has a late arc that settles 16.0 ns after the rising edge of
its own lane clock and an early arc that changes no earlier than 2.0 ns
after it. The early arc carries ``min_delay_flag`` and an SDF condition, so
that OpenSTA keeps it as an arc set of its own beside the late one. Both
arcs add the drive that the block's constraints assume, a
sky130_fd_sc_hd__buf_4 of the same corner with an ideal input edge. The arc
delay is that cell's delay into the load less its unloaded delay, and the
output transition is its own. That is how the timer applies
``set_driving_cell``, so the view puts the data exactly where the block's
input delays do.

3.2 Use at the chip
-------------------

The chip instantiates ``lane_phy`` beside the block and joins each lane's
clock and data. Each lane clock is created on its PHY pin with a period of
39.100 ns, propagated into the block, with the setup uncertainty of 1.173 ns
and the hold uncertainty of 0.050 ns of the specification. The four lane
clocks are asynchronous to each other, to core_clk and to apb_clk, and are
never timed against them.

3.3 Lane check
--------------

``make phy-timing`` times the joined netlist in OpenSTA at the slow and fast
corners, with the PHY view against the block's timing view, and reports the
worst setup and hold slack of every lane. It fails on a missing view, a
netlist that does not link, a lane bit without a timed setup and hold path,
a path that is not launched and captured by its own lane clock, a slack that
is not a number, and a negative slack. ``make phy-timing-fault`` moves the
window 22.5 ns late (first change at 24.5 ns, settled at 38.5 ns) and
passes only if the slow corner then fails.

The table below gives the worst slack of each lane from ``make phy-timing``
with the timing views of the routed layout of release 1.1 (run 22).

====  ==================  =================  ==================  =================
Lane  Setup, slow (ns)    Hold, slow (ns)    Setup, fast (ns)    Hold, fast (ns)
====  ==================  =================  ==================  =================
0     21.911              1.468              22.002              1.740
1     22.065              1.374              22.057              1.690
2     22.147              1.279              22.063              1.685
3     21.848              1.499              21.987              1.756
====  ==================  =================  ==================  =================

On the layout of run 15 the fault case gave setup slacks of -0.587 to
-0.874 ns at the slow corner and failed, as it must; it was not run again
on release 1.1.

In the block's view every bit of ``lane_dataN`` has a setup and a hold arc
against the rising edge of ``lane_clkN`` and against no other clock, so the
result repeats the block's own port check from the chip's side, through the
views that the chip will use. The setup margin of about 21.6 ns is the lane
period less the 16 ns window and the uncertainty. The hold margin of about
1.5 ns is the 2 ns early edge less the block's hold requirement at its
capture registers. The window is the specification's, not a measurement of
a PHY, and the figures are those of the views of the layout named above.

4 Pins and routing layers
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

5 Supply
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
and leave the block its 3%. The sign-off's static analysis on run 22, with
the supply ideal at every pin stub, gave 0.121% on VDD and 0.124% on VSS
(2.2 mV). The block draws 157.6 mW on the workload at tt_025C_1v80, from
switching activity of the workload test without cell delays, so glitch
power is left out. The SRAM power in it is an estimate of 3 mW for each
256x32 and 4 mW for the 512x32, 22 mW for the seven.

6 Clocks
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

The chip balances its clock tree against the block's insertion delay,
from each clock pin to the block's registers and SRAM clock pins. The
table below gives the earliest and latest arrival of each tree on release
1.1 (run 22), from ``make clock-report`` on the sign-off extraction. The
typical corner is not in that report; there the sign-off's port check puts
the mean ``core_clk`` arrival at the port registers at 2.07 ns (3.70 ns at
the slow corner and 1.37 ns at the fast one).

==============  =========  ===================  ===================
Clock           Registers  ss_100C_1v60 (ns)    ff_n40C_1v95 (ns)
==============  =========  ===================  ===================
``core_clk``    24,893     3.628 to 4.150       1.346 to 1.533
``lane_clk0``   285        1.260 to 1.309       0.448 to 0.493
``lane_clk1``   285        1.620 to 1.674       0.583 to 0.615
``lane_clk2``   285        1.681 to 1.738       0.601 to 0.631
``lane_clk3``   285        1.481 to 1.529       0.542 to 0.568
``apb_clk``     91         0.973 to 1.008       0.337 to 0.369
==============  =========  ===================  ===================

7 Port timing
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

8 Resets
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

9 Scan and modes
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

10 SRAM views
=============

The seven SRAMs (six sky130_sram_1kbyte_1rw1r_32x256_8 and one
sky130_sram_2kbyte_1rw1r_32x512_8) have a typical Liberty view only
(TT_1p8V_25C). Both corners use it, with 10% on-chip variation on the SRAMs'
own delays. Every path into or out of an SRAM, the timing abstract of the
block and every power and IR-drop figure that includes the SRAMs are
therefore estimates.
