=====================
First placement
=====================

1 Runs
======

The synthesized netlist was taken through the floorplan, scan swap, global
placement, scan stitching, detailed placement, a first clock tree and
global routing with ``make floorplan place grt`` on 8 threads, in about 9
minutes per run. Two sizes were placed.

- At 10 engines (135,113 cells) in the plan's first outline of 2,800 x
  2,240 um, the engine regions had to be capped at 462 um and stood at 76
  to 80% local density. Utilization was 68.3% placed and 71.1% at global
  route, and global route overflowed on about 4,300 tracks. A 2,800 x 2,490
  um outline with regions near 61% still overflowed on 908. This confirmed
  the engine count of 6 chosen from the trial synthesis.
- At 6 engines (89,379 cells) the outline was set to 1,800 x 2,640 um
  (4.75 mm2, 1.47 to 1), with three engine SRAMs in each edge row.

2 Six engines
=============

The table gives the figures at the slow corner in the functional mode.
Placed slacks use ideal clocks. At global route the clock tree is built and
parasitics are estimated.

==============================================  ====================  ================
Figure                                          Placed                Global route
==============================================  ====================  ================
utilization (cells, taps and SRAMs / core)      59.0%                 61.5%
engine regions (480 x 607 um)                   58.9-59.3%
lane receiver region / spine / channels         48.7 / 16.6 / 2.0%
worst setup slack, core_clk                     -1.01 ns              -0.57 ns
total negative slack, core_clk                                        -12.2 ns
worst setup slack, APB / lane clocks            +8.56 / +20.4 ns
hold, slow corner                                                     +0.46 ns
global route overflow                                                 807 tracks
core_clk insertion delay                                              3.90-5.20 ns
core_clk skew                                                         1.30 ns
==============================================  ====================  ================

3 Long paths and changes
========================

The worst placed path ran from an engine's latched register offset
(``g_engine[4].request_offset``) through the engine's register read select
and an ``a22oi_1`` driving a long wire (2.5 ns of slew) into the register
fabric's response stage (``u_reg_fabric.g_response[2].rdata_q[30]``), with
-1.01 ns of slack. The read select and the wire to the fabric did not fit
one cycle together, so the engine's response now leaves from a register,
one cycle later. The register bus waits for each acknowledge, so the extra
cycle changes no behaviour at the ports other than a 10 ns longer APB
access.

At global route the worst paths end on the engine partial sums
(``g_engine[5].u_partials.partial_b[16]``, -0.57 ns). They follow from the
clock tree: registers behind clock gates arrive up to 1.3 ns after the
others, and the partial registers are gated. The clock tree is the next
work, together with the overflow in the 150 um column below the APB channel
and the utilization, which is 1 point over the 58% target at placement.

4 Not run
=========

These runs did not cover the fast corner, the shift mode, detailed routing
or extraction.
