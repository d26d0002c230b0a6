==================================
Floorplan on the freeze outline
==================================

1 Starting point
================

The layout of commit 87b68eb (run 9) used a die 1,859.78 um wide. Its engine
regions were as wide as their SRAMs (479.8 um) and 57 to 59% full, the strip
east of each row's last SRAM was soft-blocked and empty, and the spine's
centre was the routing hot spot. Global routing left 907 tracks of overflow,
which detailed routing cleared. The freeze outline (die 1,914.06 x
2,744.48 um, core 1,893.82 x 2,722.72 um) adds 54 um of width, which on that
plan would have landed in the empty strips.

The trials below were run on the frozen netlist (89,629 cells) with 6
threads. Overflow figures marked (3) come from a global route with three
congestion iterations on the tree step's database, which is how each idea
was judged before routing; the others are the flow's own global route with
30 iterations.

2 Trials
========

The trials are listed in order. HPWL is the placer's final wire length.

=====  ========================================================  ==========  ==============  ===============
Trial  Change                                                    HPWL (m)    First routes    Overflow
=====  ========================================================  ==========  ==============  ===============
ref    layout of run 9 (old outline)                             4.03        30,237          3,574 (3), 907
fp2    SRAMs centred in three columns; regions are whole         5.66        172,072         39,849 (3)
       columns (strips beside the SRAMs included), all at
       the core's even density of 42%
d60    fp2 with placement density 0.60                           5.60        184,912         48,462 (3)
fp3    regions are the bands inside the SRAMs' port-0 edges,     4.71        52,153          8,628 (3)
       sized for 50%; strips soft-blocked
fp5    strips without cell rows                                  4.67        86,645          15,216 (3)
fp6    fp5 with the region groups dissolved before the tree      4.67        17,119          1,008 (3)
fp7    fp6 through detailed routing, density 0.50                4.67        20,458          370
c1     density 0.42                                              n/a         21,175          118
c2     c1 with a 50 um corridor under the north pin channel      n/a         16,487          42
       and rows kept at the south pins
c3     c2 with keep-outs at the state SRAM's port-0 edges        n/a         14,004          28
c4     c3 with the keep-out closed round the corner and the      n/a         15,022          36
       corridor 80 um
c5     c4 with the state SRAM's port-0 corner on the router's    n/a         12,977          33
       6.9 um cell grid
c6     c5 with a 50 um square kept free at that corner           n/a         14,233          52
c7     c5 with the state SRAM at the top of the spine (40 um      n/a         13,073          50
       above, 133 um below), without the square
=====  ========================================================  ==========  ==============  ===============

The flow of c5 is the one kept (c6 and c7 were reverted).

3 Causes and fixes
==================

Even density (fp2, d60). With each engine spread over its whole column at
42%, the placer's fill cells held every region at that density, each engine
was stretched over the SRAM row, and placed wire length rose by 40%. The
vertical crossings of a line inside the bands doubled per micron (3,923
nets against 1,497), most of them clock gate copies' enables and clocks,
and repair buffers. The bands were therefore made the regions, sized for
50% once grown, and the strips beside the SRAMs left without logic.

Strip mouths (fp3). Under soft blockages the strips still took about 300
tree and repair buffers each, and global routing overflowed at their mouths.
The SRAM rows now keep no cell rows except the APB front end's box in the
north pin channel and, from c2 on, 60 um of rows at the south pins.

Buffers outside the regions (fp5). A cell that belongs to no group may not
be legalized inside a region, so the tree builder's buffers under the clock
gate copies and the repair buffers were pushed to the bands' edges: 1,838
of them stood in the 40 um below the north bands, and the band edges
overflowed. The groups serve global placement only, so the flow now
dissolves them before the tree; the regions stay for the reports. This was
the largest single gain (15,216 to 1,008), and it is also the cause of the
clock gate copies driving their tree buffers across 300 um or more (1.22 ns
of slew on run 9).

Spine centre (fp7, c1). With a placement density of 0.50 the shared unit
packed to 61 to 80% after growth at the spine's centre; 0.42 spreads it.
The engine bands are 38 to 41% full at placement, so the setting does not
change them.

APB corridor (c2, c4). The APB wires run from the north pin channel down to
the spine along the boundary of the two columns beneath it. The two bands
there leave a corridor between them, 80 um from c4 on.

State SRAM corner (c3 to c7). Its port-0 pins sit on its west and south
edges and meet at the south-west corner, and its 32 read-data wires run from
the buffers under the south edge round that corner to the shared logic west
of it, beside the write data and the address. Three different attempts left
28 to 52 tracks of overflow there and at the spine's centre: keep-outs along
both port-0 edges (c3, c4), the SRAM's corner on the router's 6.9 um cell
grid, since the routing cell at the corner was cut by 0.46 um of its west
edge and 1.94 um of its south edge (c5), and room for the logic under the
south edge instead of round the corner (c6 with a free square at the
corner, c7 with the SRAM moved up). The figures move by about 20 tracks from
one placement to the next, and none of the three reached 0. Detailed
routing ends every one of them with 0 violations. The layout keeps c5's
plan: the SRAM on the grid, 6.44 um west of the core edge, with 15 um
keep-outs along both port-0 edges.

4 Figures
=========

Sign-off was run with ``--only slack,electrical,clocks`` on fp7 (15 min, 6
jobs): all three pass, with setup slack +0.695 ns and hold slack +0.119 ns
over both modes and all corners, and no slew, capacitance or fanout miss.
The own reports on fp7 give 55.7% utilization (engine bands 49.2 to 50.7%,
lane region 48.7%), and core_clk 4.20 to 4.68 ns with 0.48 ns of skew at
ss_100C_1v60 on the sign-off extraction (6.09 to 7.05 ns and 0.96 ns on run
9). The tree builder's result moved with each placement: 5.30 to 5.74 ns on
c2 and 4.64 to 5.15 ns on c3, on the same extraction.

5 Not checked
=============

The trials between fp2 and c7 were judged by global routing and the flow's
own reports. Sign-off ran only on fp7, and only slack, electrical and
clocks. Global routing did not reach 0 overflow; the best figure is 28
tracks (c3), and the kept plan gave 33 (c5).
