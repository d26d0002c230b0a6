==================================
Layout run: core_clk trunk
==================================

1 Design
========

The core_clk tree is built in two parts. ``flow/clock_trunk.tcl`` builds a
trunk of clkbuf_16 cells from the south-edge pin: a root at the pin, one
repeater, a hub on the spine's centre line, one branch above each engine
column, a tap in each engine region and in the spine below each column,
and four quarter taps under each tap, split at the register-weighted
medians of its sinks. Every quarter tap is six cells from the pin, no leg
is longer than 1,000 um, and the trunk nets have double width and spacing
on met3 and met4. The tree builder then builds only the nets below the 36
quarter taps, the nets behind the clock gates, and the lane and APB trees.
Regions, columns, taps and macros are found by query.

After the tree, ``flow/clock_balance.tcl`` places every tree buffer at the
centre of its load pins, deepest first, and has it join the group of the
region it stands in, because the legalizer keeps cells without a group out
of every region (``runs/clock_tree_cause.rst``). Early quarter taps then
get clkbuf_4 delay buffers in front. Gate copies join the group of the
region at their registers' centre in ``flow/clock_gates.tcl``.

2 Trials
========

Every trial started from the placement of commit 87b68eb and ran the tree
step alone, with the slow corner and 4 threads. Figures are core_clk at
ss_100C_1v60 with placement parasitics and the setRC clock wire values,
derate included, as ``make clock-report`` gives them.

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

In t1 the gates and tap buffers, which joined no group, were pushed to the
region edges (1,384 gates over 60 um from their registers, up to 627 um),
which showed how the legalizer treats regions. From t2 on every gate is
within 15.4 um of its registers' centre. In t2 each tap fed about 500
sinks, and the local trees took 5 to 7 levels and 0.4 to 0.8 ns of skew,
which the quarter taps of t3 cut to 2 to 5 levels. In t4 the latest pin
was engine 3's SRAM clock pin, whose leaf buffer had been placed at the
macro's origin. In t5 the branch of the east column stood below the state
SRAM, and once routed its legs detoured 1,704 um for a 1,095 um box.

Up to t6 the nets behind the gates had no tree, and the gates drove their
registers directly: on the routed t6 layout 15,350 register clock pins
were over 150 ps at tt_025C_1v80 (worst 0.392 ns) with the flow's
extraction. Listing them (t7) gave none over 150 ps at the estimate (worst
0.109 ns), but the tree builder does not balance the gated branches then,
and the skew rose to 1.21 ns. The flow keeps t7.

3 Result
========

Trials t5 and t6 were routed with no router violations and extracted by the
flow. The table below compares them with the reference layout.

====================================  ==============  ==============  ==============  ==============
Figure                                87b68eb         t5              t6              t7
====================================  ==============  ==============  ==============  ==============
core_clk, ss, estimate (ns)           5.87 to 6.43    4.10 to 4.79    4.00 to 4.70    3.75 to 4.95
core_clk skew, ss, estimate (ns)      0.56            0.70            0.70            1.21
core_clk, ss, flow extraction (ns)    5.83 to 6.48    4.44 to 5.18    4.21 to 5.07    not routed
core_clk skew, ss, flow extr. (ns)    0.65            0.74            0.86            not routed
core_clk, ss, sign-off extr. (ns)     6.09 to 7.05    not run         not run         not run
core_clk, ff, estimate (ns)           n/a             1.66 to 1.94    1.61 to 1.91    1.51 to 1.97
core_clk, ff, extraction (ns)         2.23 to 2.55 *  1.76 to 2.09    1.67 to 2.07    not routed
lane clocks, ss, latest (ns)          2.04 *          1.60            1.60            1.62
lane clock skew, ss, worst (ns)       0.41 *          0.29            0.29            0.27
cells from pin to register            14 to 22        n/a             8 to 13         8 to 14
register slew, tt, worst (ns)         0.211 *         n/a             0.392           0.109 (est.)
register pins over 150 ps, tt         1,876 *         n/a             15,350          0 (est.)
clock cell input slew, ss, worst      1.222 *         n/a             0.626           not measured
delay buffers in the tree             9,725           72              72              88
router violations                     0               0               0               not routed
====================================  ==============  ==============  ==============  ==============

Figures marked * are on the sign-off extraction of the reference layout.
For t5 and t6 the lane, slew and level figures are on the flow's
extraction, and for t7 on the placement estimate.
The flow's extraction reads the latest arrival 0.37 to 0.39 ns later than
the placement estimate on the new trunk, against 0.05 ns on the old tree,
and on the old tree the sign-off extraction read another 0.58 ns later.

4 Open points
=============

The core_clk tree still misses both limits at the slow corner: 4.95 ns
against 4.5 ns and 1.21 ns against 0.6 ns at the estimate of t7. The skew
of t7 comes from gated branches that the tree builder leaves unbalanced
once their nets are listed, and the tap balance only acts at the quarter
taps. The hub and branch stages take 0.5 to 0.7 ns each, because each
drives 1,100 to 1,300 um of wire. Sign-off was not run on any trial, t7
was not routed, and the typical-corner slews of t5 were not measured.
