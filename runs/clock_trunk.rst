==================================
Layout run: core_clk trunk
==================================

1 Design
========

With ``CLOCK_TRUNK = 1`` in the flow settings of commit 8a5f9b8, the trunk
script of that commit (``flow/clock_trunk.tcl``) builds the upper core_clk
tree of clkbuf_16 cells ahead of the tree step.
A root stands at the south-edge pin, a hub on the spine's centre line
straight above it, and one branch on that line above each engine column.
Each branch drives one tap in each engine band of its column and one in
its part of the spine, and the first column also drives a tap in the lane
receiver's region. Every tap drives four quarter taps, split at the
register-weighted medians of its sinks. Engine bands, the lane region, the
spine, its macros and the pin are found by query. No leg between two trunk
cells is longer than 1,400 um, and the trunk nets have double width and
spacing on met3 and met4. The tree builder then builds only the nets below
the 40 quarter taps, the nets behind their clock gates, and the lane and
APB trees.

The trunk is off by default. The leaf balance of ``flow/clock_balance.tcl``
runs on the tree builder's own tree only, for the reason given in
section 3.

2 Trials on the reference layout
================================

The first trials started from the placement of commit 87b68eb, whose
legalizer kept every cell that joined no group out of the engine regions
(``runs/clock_tree_cause.rst``). The trunk cells, gate copies and tree
buffers then had to join the group of the region they stood in. Since the
groups are dissolved before the tree, that joining and the step that
moved tree buffers back to their loads are gone. The figures below are
core_clk at ss_100C_1v60 with placement parasitics, as ``make
clock-report`` gives them on the tree stage.

===  ==========================================================  ==============  ==========
No.  Change                                                      Arrival (ns)    Skew (ns)
===  ==========================================================  ==============  ==========
t1   trunk to 9 taps, gates taken out of their groups            3.61 to 5.06    1.45
t2   cells join the region group at their place, tree buffers    3.43 to 4.93    1.50
     back at their loads, taps clear of macros
t3   four quarter taps per tap                                   3.27 to 5.23    1.96
t4   quarters split by register weight, early taps delayed       4.30 to 5.06    0.76
t5   tree buffers at their load pins, not cell origins           4.10 to 4.79    0.70
t6   branches moved beside the state SRAM                        4.00 to 4.70    0.70
t7   nets behind the clock gates listed for the tree builder     3.75 to 4.95    1.21
===  ==========================================================  ==============  ==========

Up to t6 the nets behind the gates had no tree: on the routed t6 layout
15,350 register clock pins were over 150 ps at tt_025C_1v80 with the flow's
extraction. Listing them (t7) removed those, but the builder does not
balance the gated branches then, and the skew rose to 1.21 ns.

3 Trials on the freeze outline
==============================

Every trial below ran ``make final`` with ``PNR_THREADS=3`` or 4 on the
merged branch, from the current synthesized netlist and SRAM views, on
the floorplan of commit 5bd1262 (die 1,914.06 x 2,744.48 um).
The stock run went from the floorplan to the ECO stage, and each trunk
trial started from copies of its placement, so all share one placement.
The stock tree is the tree builder's own tree with the arguments of
``tools/pnr.mk`` and the leaf balance.

The table below gives core_clk at ss_100C_1v60 on the tree stage database
with placement parasitics.

=====  ====================================================  ==============  ==========
No.    Tree                                                  Arrival (ns)    Skew (ns)
=====  ====================================================  ==============  ==========
stock  tree builder's tree, leaf balance                     3.57 to 3.95    0.38
t8     t7 trunk ported: lane tap, spine taps east of it,     latest 6.31     n/a
       leaf balance kept
t9     t8 with the leaf balance skipped                      3.17 to 5.11    1.94
t10    hub above the pin, 1,400 um reach                     2.80 to 4.73    1.92
=====  ====================================================  ==============  ==========

In t8 the latest register stood at 5.09 ns before the leaf balance, which
found 2,113 entries more than 0.52 ns early in its first round and put a
delay buffer in front of each. The buffers loaded the quarter taps, the
latest register moved later every round, and after eight rounds 13,027
delay buffers stood in the tree. The run was stopped
at global routing. In t9 the hub stood halfway between the outer columns,
so the pin leg took two stages, and the three south bands were reached
through the hub on the spine's centre line, about 1,200 um of detour. The
hub of t10 stands above the pin, and the 1,400 um reach lets the root
drive the whole 1,360 um leg to it, which saved one stage on every path.

4 Result
========

Each routed layout was extracted with ``make view-spef``, and its ECO
database was measured with ``make clock-report STAGE_DB=../eco/6_final.odb``
on that extraction. Register clock pin slews and clock cell input slews
came from a scratch session on the same database and SPEF. Timing,
overflow and router figures are the flow's own (``6_finish.rpt``, the last
GRT-9038 line of ``5_1_grt.log`` and ``5_2_route.log``). The table below
compares the three routed layouts.

========================================  ==============  ==============  ==============
Figure                                    stock           t9              t10
========================================  ==============  ==============  ==============
core_clk, ss (ns)                         3.79 to 4.20    3.38 to 5.49    3.12 to 5.14
core_clk skew, ss (ns)                    0.40            2.11            2.02
core_clk, ff (ns)                         1.40 to 1.55    1.27 to 2.04    1.17 to 1.88
core_clk skew, ff (ns)                    0.14            0.76            0.71
lane clocks, ss, latest (ns)              1.67            1.73            1.73
lane clock skew, ss, worst (ns)           0.14            0.14            0.14
cells from pin to latest register         10              12              11
register clock pins over 150 ps, tt       0               34              34
register clock slew, tt, worst (ns)       0.104           0.183           0.184
clock cell input slew, ss, worst (ns)     0.359           0.578           0.563
func setup worst slack, ss (ns)           0.64            0.55            0.45
hold worst slack, ff (ns)                 0.14            0.09            0.06
global route overflow (tracks, edges)     300, 265        402, 346        441, 375
router violations                         0               0               0
========================================  ==============  ==============  ==============

The stock tree meets every target of this comparison: latest 4.20 ns
against the 4.5 ns limit and skew 0.40 ns against 0.6 ns. Both trunks miss
insertion and skew, cost 0.09 to 0.19 ns of setup slack, 0.05 to 0.08 ns
of hold slack and 100 to 140 tracks of overflow, and leave 34 register
clock pins over 150 ps at the typical corner, the worst of them in the APB
front end (``u_apb_front.request_wdata[27]``). The trunk therefore stays off.

The latest paths show why. The trunk stages of t10 above the quarter taps
take 0.53 to 0.74 ns each, and the band of its latest register (engine 2)
is reached only at the fourth stage, 2.69 ns from the pin, and its quarter
tap at the fifth, 3.08 ns. Below it the tree builder still needs three
stages to the gate copy and two behind it, which add 2.06 ns. The hub was
moved west of the state SRAM to x = 1,204 um, beside the column's own
branch at 1,206 um, so that branch adds 0.72 ns without covering any
distance. The stock tree reaches the band of its latest register (engine
4) at its second stage and spends five more stages within about 500 um of
it, as the tree builder does, but it is still one stage shorter. The
table below gives the arrivals along both paths at ss_100C_1v60.

=========================================  ========  ========
Latest path, ss (ns)                       stock     t10
=========================================  ========  ========
first cell in the register's band          0.90      2.69
clock gate input                           3.21      4.22
register                                   4.20      5.14
=========================================  ========  ========

5 Trials on the current floorplan
=================================

The floorplan changes that main made meanwhile (the state SRAM at the top
of the spine, keep-outs at its corner, an 80 um APB corridor and placement
density 0.42) were merged, and the stock tree and the trunk of t10 were
run again in the same way on one placement of commit 7664cc6, with the
same measurements. The table below compares them.

========================================  ==============  ==============
Figure                                    stock           t10
========================================  ==============  ==============
core_clk, ss (ns)                         5.28 to 5.67    3.11 to 5.01
core_clk skew, ss (ns)                    0.39            1.91
core_clk, ff (ns)                         1.96 to 2.10    1.17 to 1.81
core_clk skew, ff (ns)                    0.14            0.64
core_clk, ss, placement estimate (ns)     5.09 to 5.35    2.83 to 4.56
lane clocks, ss, latest (ns)              2.00            1.64
lane clock skew, ss, worst (ns)           0.14            0.11
cells from pin to latest register         14              10
register clock pins over 150 ps, tt       0               47
register clock slew, tt, worst (ns)       0.104           0.185
clock cell input slew, ss, worst (ns)     0.334           0.677
func setup worst slack, ss (ns)           0.45            0.56
hold worst slack, ff (ns)                 0.11            0.12
global route overflow (tracks, edges)     50, 40          56, 45
router violations                         0               0
========================================  ==============  ==============

On this floorplan the tree builder's own tree grew from 12 to 16 levels,
and core_clk misses its 4.5 ns limit by 1.17 ns at the slow corner. Its
latest path serves the shared unit's FIFO registers in the spine (gate
``u_shared.u_fifo.g_word[13].u_gate.u_cell``), and 11 of its 13 buffers
stand within a box of 410 by 600 um before the gate. The latest register
of the trunk is 0.66 ns earlier, and the trunk gains 0.11 ns of setup
slack, but it leaves 1.91 ns of skew, since early taps are no longer
delayed, and 47 register clock pins over 150 ps at the typical corner, the
worst again in the APB front end, so it still stays off.

6 Open points
=============

Neither tree meets the core_clk limits on the current floorplan. The
cause of the stock tree's four extra levels there was not found. The
trunk needs a balance of its own for the early taps (lane receiver and
spine), which the leaf balance of the stock tree is not, and the local
trees of the register clock pins over 150 ps were not examined. A trunk that splits at the pin into a south
row, the spine and a north row, and drops a branch that stands at the
hub, was not tried. Sign-off was not run on any of these layouts.
