==========================
Layout run: spare cells
==========================

1 Design
========

Release 1.4 places 130 groups of spare cells in the base layers, for a
later change in mcon and met1 to met4 alone (specification, section 16).
Each group holds inv_1, inv_2, buf_2, buf_4, two nand2_1, two nor2_1,
xor2_1, xnor2_1, mux2_1, a22oi_1, o22ai_1, two sdfxtp_1 and one sdfrtp_1
behind an sdlclkp_1, and two conb_1 ties, 187.7 um2. The flow places the
groups right after the power grid on a checkerboard over the engine bands
and the spine, fixed and marked do-not-touch, so that every cell row site
outside the pin channels lies within 150 um of a group's centre. The reach
is derived from sdfxtp_1's output transition at ss_100C_1v60 (0.75 ns at
220 um of wire, 0.53 ns at 150 um).

2 Development layouts
=====================

The first layouts with spares found four faults, each fixed before the
next run. The table below lists them with the figures of each layout (flow
estimate at ss_100C_1v60 unless marked (s), the sign-off's own figure).

===  =========================  ======  ====  ===========  =======  ========  ==========================================
Run  Layout                     Groups  Rows  Utilization  Setup    Overflow  Found
===  =========================  ======  ====  ===========  =======  ========  ==========================================
41   enables tied low           118     996   57.79%       +0.245   24        ``view-spares``: a group split across the
                                                                              state SRAM (412.5 um), seven groups with
                                                                              cells in the keep-out, a site 170.8 um
                                                                              from any group
42   fixes of 41                130     996   57.95%       +0.282   39        ``make clock-report``: 390 unclocked spare
                                                                              registers (the tied-low enable gives a
                                                                              constant clock in timing); sign-off
                                                                              structure, equiv, rtl, crossings,
                                                                              electrical, slack, constrained, clocks
                                                                              passed
43   enable from the reset      130     996   58.04%       +0.052   27        utilization over 58.0%
     register
44   1,001 rows                 130     1001  57.79%       +0.370   63        sign-off electrical: state SRAM din0[28]
                                                           (s)                and din0[12] at 0.803 and 0.764 ns, over
                                                                              0.75 ns at ss_100C_1v60; power 139.70 mW
===  =========================  ======  ====  ===========  =======  ========  ==========================================

Run 41's split group had its cells in row pieces on both sides of the
state SRAM, because a group took the nearest row piece at each height
however far it lay. A group now takes only a row piece within its width of
its point, and its point keeps a group's width and half of it clear of the
keep-out. The flow measures the reach again from the placed groups' centres
and stops beyond 150 um.

A clock gate whose enable is tied low gives a constant clock in static
timing, so run 42's spare registers had no clock in any view, and the
clock report failed with 390 unclocked sinks. The gate's enable now comes
from the group's reset register, whose D is tied low, so the gate shuts at
the first clock after power-up and timing still sees the clock. The spare
registers then entered the leaf balance and arrived within the design
registers' spread (run 44: 3.820 to 4.024 ns against 3.814 to 4.144 ns at
the estimate).

Five rows more than release 1.3's 991 held runs 42 and 43 at 57.95 and
58.04%, at and over the limit, and six to nine rows put the core's top edge
off the gcell grid by amounts that overflowed before (specification,
section 9), so the outline takes back release 1.2's 1,001 rows.

The sign-off extraction gave run 44's two state SRAM data nets about 11%
more slew than the flow's own extraction, on 889 and 978 um routes around
the SRAM's port-0 corner. The ECO stage now repairs slew to 15% under the
limit.

3 Findings of release 1.3's review
==================================

3.1 Gray pointer spread
-----------------------

The spread of 0.597 ns on run 37 (lane 0's read pointer, bit 2 at 1.303 ns
against about 0.75 ns for the other bits) came from scan stitching. The
pointer register was the last flop of its chain inside the lane receiver's
cluster, so its output net also fed the scan input of a flop of lane 2 175
um away: 198 um of wire on the crossing net, a buf_1 that slew repair put
in front of the first synchronizer stage, and an upsized register. Clock
latency played no part (launch 4.080 to 4.081 ns, capture 1.416 to 1.417
ns), and the distance between a pointer register and its first stage did
not set the spread (lane 0's write bit 3 lies 100.7 um from its stage and
takes 0.910 ns). The same hop gave lane 2's read bit 2 134 um of wire on
run 37.

The scan stitch now puts each of the 84 registers that launch a
clock-domain crossing into its chain just ahead of its nearest flop that
launches none, at most 46.5 um away on the release placement. The write
pointers keep a smaller spread of their own (up to about 0.4 ns), where
timing repair leaves a buffer between a pointer bit and its stage, and
that was left alone.

3.2 core_clk insertion
----------------------

On run 39 the latest register at ss_100C_1v60 (``g_engine[2]``'s
``partial_b[19][2]``, 4.392 ns) sat behind the levels below.

==============  ==========  ======  ==========  ==========  =======
Level           Cell        Fanout  Wire (um)   Delay (ns)  Arrival
==============  ==========  ======  ==========  ==========  =======
root            buf_16      1       1,618       0.511       0.511
hub             clkbuf_16   9       42          0.593       1.104
branch          buf_16      1       975         0.438       1.542
tap             clkbuf_8    2       347         0.526       2.067
upper           clkbuf_16   4       523         0.439       2.507
middle          clkbuf_16   6       613         0.442       2.949
leaf balance    clkbuf_1    1       1           0.303       3.252
leaf            clkbuf_16   15      348         0.391       3.643
gate copy       sdlclkp_1   1       12          0.388       4.030
gate buffer     clkbuf_16   15      325         0.358       4.388
==============  ==========  ======  ==========  ==========  =======

Half of the insertion lies above the taps, where the wires themselves take
only 0.02 to 0.07 ns but leave slow transitions (0.33 to 0.46 ns) at the
hub and the taps, and clkbuf_8 and clkbuf_16 are the kit's slowest cells
under a slow input. The hub, the taps and the uppers now take buf_16 above
clkbuf_4's load. On release 1.3's two placements that took the latest
register from 4.392 to 4.096 ns and from 4.388 to 4.191 ns, with 113 and
224 fewer leaf-balance cells and skews of 0.453 and 0.552 ns. Middles and
leaves of buf_16, a guard in the balance, a wider trunk spacing and moving
the hub were measured or estimated and gained nothing (about 0 to 0.11 ns
later, or up to 0.65 mW more).

3.3 Continuous integration
--------------------------

See section 5.

4 Release layout
================

Run 46 is the release candidate, the layout that ``make signoff`` builds
from the release commit (the same DEF SHA-256, e1fcca7d962e..., built with
4 and with 8 threads). Run 48 judged it with ``--record`` and the own
reports ran on run 48's extraction; run 47 is the same flow at placement
density 0.46, extracted with ``--only parasitics``. The table below sets
them beside release 1.3 (runs 37 to 39).

==================================  ======================  ======================  ======================
Figure                              Release 1.3 (run 39)    Release 1.4 (run 48)    Density 0.46 (run 47)
==================================  ======================  ======================  ======================
spare groups / cells / area         none                    130 / 2,470 / 24,398    130 / 2,470 / 24,398
                                                            um2 (1.75%)             um2 (1.75%)
farthest row site from a group      n/a                     144.5 um                144.5 um
outline (die)                       1,857.94 x 2,717.28 um  1,857.94 x 2,744.48 um  the same
utilization                         57.78%                  57.54%                  57.58%
cell area (sign-off)                1,375,410 um2           1,391,640 um2           not run
power on the workload               137.54 mW               138.52 mW               not run
setup / hold slack (sign-off)       +0.184 / +0.112 ns      +0.485 / +0.109 ns      +0.338 / +0.084 ns
                                                                                    (flow's estimate)
core_clk at ss_100C_1v60            3.871 to 4.392 ns       3.645 to 4.127 ns       3.644 to 4.149 ns
skew at ss_100C_1v60                0.521 ns                0.483 ns                0.506 ns
core_clk at ff_n40C_1v95            1.418 to 1.634 ns       1.326 to 1.532 ns       1.338 to 1.532 ns
skew at ff_n40C_1v95                0.216 ns                0.205 ns                0.194 ns
spare registers, ss / ff            n/a                     3.661 to 4.104 /        3.729 to 4.121 /
                                                            1.339 to 1.490 ns       1.364 to 1.494 ns
leaf-balance cells / leaves         854 / 408               652 / 409               805 / 427
global routing overflow             53 tracks               79 tracks               121 tracks
router violations                   0                       0                       0
==================================  ======================  ======================  ======================

The Gray pointers' largest delay and bit spread in ns, at each corner, on
the sign-off's extraction of each layout, are given below. The spreads are
late arrivals only, as the report measured them until release 1.5; the
corrected measure gives 0.549 ns for run 48's lane 2 write pointer at the
slow corner (Release run: release 1.5, section 4).

===========  ===============  ===============  ===============  ===============  ===============  ===============
Pointer      Run 39 slow      Run 39 fast      Run 48 slow      Run 48 fast      Run 47 slow      Run 47 fast
===========  ===============  ===============  ===============  ===============  ===============  ===============
lane0.write  1.233 / 0.390    0.390 / 0.130    0.937 / 0.164    0.293 / 0.051    0.915 / 0.069    0.283 / 0.019
lane0.read   1.303 / 0.597    0.398 / 0.181    0.787 / 0.052    0.241 / 0.016    0.762 / 0.014    0.233 / 0.004
lane1.write  0.937 / 0.226    0.290 / 0.080    0.954 / 0.153    0.294 / 0.047    0.945 / 0.143    0.290 / 0.043
lane1.read   0.779 / 0.236    0.240 / 0.086    0.769 / 0.061    0.237 / 0.015    0.805 / 0.060    0.249 / 0.020
lane2.write  1.192 / 0.320    0.377 / 0.108    1.233 / 0.402    0.410 / 0.149    1.238 / 0.405    0.415 / 0.155
lane2.read   0.925 / 0.141    0.283 / 0.041    0.781 / 0.016    0.239 / 0.005    0.788 / 0.025    0.242 / 0.008
lane3.write  0.968 / 0.106    0.298 / 0.033    0.923 / 0.034    0.288 / 0.018    0.929 / 0.051    0.287 / 0.013
lane3.read   0.788 / 0.134    0.242 / 0.040    0.787 / 0.114    0.241 / 0.021    0.797 / 0.104    0.244 / 0.050
===========  ===============  ===============  ===============  ===============  ===============  ===============

Every read pointer now spreads by at most 0.114 ns at the slow corner. The
largest spread left is lane 2's write pointer (0.402 ns), whose bit 5 sits
behind a buffer that timing repair put in front of its first stage, as
section 3.1 says; it is within the 1.0 ns limit and was left alone.

The latest core_clk register leaves 0.373 ns of the 4.5 ns insertion limit
at ss_100C_1v60 on the release placement (0.108 ns on release 1.3) and
0.351 ns on the second, and the skew 0.117 and 0.094 ns of the 0.6 ns
limit (0.079 and 0.052 ns on release 1.3), with the spare registers
counted.

The overflow grew with the taller spine (53 to 79 tracks on the release
placement, 121 at density 0.46); detailed routing clears it with 0
violations, and it remains an aim.

Not run on run 47: the sign-off, so its power, slack and cell area are the
flow's own figures or absent.

5 Continuous integration
========================

CI's power check now runs in a sign-off run of its own (bench, placement,
power and goals, 4 cores) beside the routed run (the other eight checks, 8
cores). Inside the routed run the power check had waited about 5 minutes
for cores (its netlist model started only after the extraction, and its
compile waited for four free slots) and ended 7 minutes after every other
check. Its own chain is about 26 minutes long: 1.9 minutes of export and
extraction, 4.7 of model build on one thread, 3.0 of compile, 15.9 of
workload simulation on one thread and 2.2 of power analysis (run 39's
logs), so CI cannot end sooner than about 5.5 minutes of layout plus that
chain, about 31 minutes. On clean clones with an empty HOME, beside other
sign-off and layout runs (load 11 to 28 on 15 cores), the split CI took 42
and 47 minutes. On a clean clone of the release commit fef060d with an
empty HOME, beside the release run's ``make signoff`` (run 49, which took
the layout to 13 minutes), CI passed in 41.8 minutes (2,508 s): the
function run ended after about 25 minutes, the routed run with its clock
and Gray reports after 40, and the power run last. CI was not measured on
an idle machine, so the aim of about 30 minutes is not shown; the chain
above puts CI's floor there.
