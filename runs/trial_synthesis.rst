=================
Trial synthesis
=================

1 Result
========

The first synthesis of the full RTL at ``N_ENGINES`` = 10 gave 135,113 cells
and 40,071 registers, against the plan's 83,000 cells and 31,000 flops. The
standard cells take 1.54 mm2 before scan, clock trees and repair, and the
eleven SRAMs 2.19 mm2. The engines account for most of the excess: each has
about 12,000 cells and 3,512 flops, where the plan took 7,000 and 2,700.

Synthesis ran on the slow corner (ss_100C_1v60) with the functional mode of
the block constraints, registers kept apart and stored in their own
polarity, and the technology LEF for wires (``make synth``). The synthesis
log reports the following.

.. code-block:: text

   Note: [PROOF-001] self-check: proved, each step from the design as read to the netlist
   Note: [FLOW-040] 135113 cells, 40071 of them registers, area 3732870.8; the clock of
         9.77 ns is met with 0.01 ns to spare, by an estimate of the layout
   Note: [FLOW-045] 66 nets drive many data or enable pins of registers ...; their
         buffers are left to layout

2 Cells and flops by unit
=========================

The table below gives each unit at 10 engines. Flops come from the flat
netlist, where registers keep their RTL names. Cells come from a second run
with the unit modules kept apart, since the flat netlist names its gates by
number only; that run totals 135,212 cells, within 0.1% of the flat one.

===========================  ===========  ==========  ========  =========
Unit                         Instances    Cells each  Flops     Plan cells
===========================  ===========  ==========  ========  =========
correlator engine            10           11,986      3,512     7,000
lane receiver                1            4,368       1,627     3,000
shared unit                  1            8,421       1,930     7,000
sample broadcast             1            740         740
register fabric              1            864         333
global registers             1            333         127
bank read fabric             1            341         72
APB front end and bridge     1            151         101
time mark, reset, glue       1            134         21
total                                     135,212     40,071    83,000
===========================  ===========  ==========  ========  =========

Within an engine, the partial sums take 5,776 cells and 1,856 flops, each
of the two contexts about 2,490 cells and 649 flops, and the drain 576
cells. In the shared unit, the 32-word output FIFO is built of flops (1,891
cells, 1,063 flops) and the arithmetic datapath takes 2,981 cells. The rest
of the block, without engines, is about 15,400 cells.

3 Engine count
==============

The block grows by about 12,000 cells per engine on a base of about 15,400,
so 83,000 cells fall at 5.6 engines, below the accepted range of 6 to 12.
A second synthesis with ``N_ENGINES`` = 6 gave the figures below.

==========  =======  =========  ==========  ============
Engines     Cells    Registers  Cell area   Distance to
                                (mm2)       83,000
==========  =======  =========  ==========  ============
10          135,113  40,071     1.54        +52,113
7 (est.)    98,900   29,300     1.13        +15,900
6           86,816   25,655     0.99        +3,816
==========  =======  =========  ==========  ============

The count chosen is 6, the one nearest to 83,000 cells within 6 to 10. It
serves 12 satellites, and the RTL package now sets it. At 6 engines the block holds seven SRAMs, so each
edge row of the floorplan holds three engine SRAMs, and the outline can
shrink. With 1.43 mm2 of macros and about 1.1 mm2 of cells after repair, the
core at 58% utilization is about 4.4 mm2. The count itself is set in the RTL
package, and the outline is fixed only at RTL freeze.

4 Timing at synthesis
=====================

By the layout estimate, which counts buffers that layout will add, the
clock is met with 0.01 ns to spare at 10 engines and 0.10 ns at 6. The
tightest paths are the engine partial-sum adders (9.19 ns of 9.23 ns) and
the enable of the code chip clock gate in each context (8.23 of 8.24 ns), so
layout would have had no margin on them.

Synthesis now builds for a late cell derate of 10%, 5% above the one that
layout and sign-off use. At 6 engines this costs 3% of cells and meets the
clock with 0.22 ns to spare under the higher derate, as the table shows.
The latest path is still the code chip gate enable.

==========================  ======  =========  ==========  =============
Synthesis at 6 engines      Cells   Registers  Cell area   Slack (est.)
                                               (mm2)
==========================  ======  =========  ==========  =============
late derate 5%              86,816  25,655     0.99        +0.10 ns
late derate 10%             89,379  25,943     0.99        +0.22 ns
==========================  ======  =========  ==========  =============

The two runs are not of the same RTL, which was still being edited, so
part of the change in registers (288) comes from the RTL itself.

Timed as written, before any buffering, the 10-engine netlist has a worst
slack of -4.68 ns and a total of -4,416 ns (-4.46 ns and -3,689 ns at 6
engines with the higher derate). These paths end behind 66 high-fanout
nets, such as the write enables of the shared unit's FIFO (32 loads, 8.5 ns
slew), that synthesis leaves to repair in layout.

The clock-domain crossings are bounded at 8 ns by the constraints and were
not in the way; an earlier run without those bounds missed by 2.56 ns on
the APB request path, which was timed as a same-clock path.

5 Not checked
=============

These figures leave out scan flops, clock trees, hold buffers and repair.
The SRAM timing rests on their typical view, so every path into or out of
them is an estimate. The RTL was still being edited during the runs, and
the counts moved by less than 0.1% between them. Synthesis warns of six
reads past the end of arrays in the shared unit (SV-276), where the netlist
may give another value than a simulation.
