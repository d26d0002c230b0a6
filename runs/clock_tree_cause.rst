====================================
Layout run: core_clk tree cause
====================================

1 Run
=====

The core_clk tree of the routed layout of commit 87b68eb (sign-off run 9)
was walked stage by stage from the pin to its latest and earliest
registers at ss_100C_1v60. The walk was made three times: on the tree
stage database with placement parasitics, on the final database with the
flow's own extraction, and on the final database with the sign-off's
extraction at ss_100C_1v60. Arrivals include the 5% late derate of the
constraints, as the clock report counts them. A second query measured, for
every clock buffer of the final database, its distance from the centre of
its loads and whether it stands in a region. Both queries are scratch
sessions and are not kept.

2 Cause
=======

The latest register is 3,098 um from the pin (Manhattan), but its clock
path covers 6,383 um from driver to load in 15 cells, because the tree
builder's trunk wanders across the spine and back. Routing adds little:
the routed length of every trunk net is within 7% of its bounding box.
Cell delays make up 6.79 ns of the 7.05 ns, and they are large because
each stage drives 400 to 1,550 um of wire.

The three last stages of that path show the main fault. The gate copy
(``u_gate_partial_a.u_cell_copy10``) stands among its registers at the
west edge of engine 0, but the buffers that the tree builder put below it
join no group, and the legalizer keeps such cells out of every region. One
was moved to the region's east edge, 648 um away, and the leaf buffer to
below its south edge, 654 um from its registers. On the final database,
1,102 clock buffers whose loads lie in an engine or lane region stand
outside every region and 150 um or more from their loads, and 905 more
stand 50 to 150 um away. The worst slew of the sign-off run (1.22 ns at
``clkbuf_0__000571__copy28/A``) is the same case: copy 28 stands at its
registers in engine 3, its buffer was moved 335 um to above the region's
north edge, and repair had sized the copy down to sdlclkp_1. The statement
that the gate copies were legalized away from their registers does not
hold on this layout. Every copy is within a few microns of its registers.

The earliest register sits behind five clkbuf_4 delay buffers (1.06 ns)
of the balance step, which added 9,725 of them in all. The sign-off
extraction reads the long-wire stages 10 to 15% slower than the flow's
estimate (for example 0.703 against 0.766 ns at the gate copy), and the
short-wire stages of the earliest path hardly slower, so the skew grows
from 0.53 to 0.96 ns. The derate adds 0.34 ns to the latest arrival and
0.29 ns to the earliest. No cell that timing or hold repair inserted is on
either path. In the whole core_clk network the final database holds the
tree builder's 2,806 buffers, the 9,725 delay buffers, one buf_1 and two
antenna diodes; hold repair put its 5,500 buffers on data paths only.

3 Latest path
=============

The table below gives the latest path (``g_engine[0].u_engine.u_partials.
partial_a[16][5]``), with the distance from each driver to its load on the
path, the routed length of the driven net, and the cell delay and output
arrival on the tree stage database (estimate) and on the sign-off
extraction.

===  ===============================  =========  ========  ========  ========  ========  ========  ========
No.  Cell                             Master     Distance  Routed    Cell est  Arr. est  Cell s/o  Arr. s/o
                                                 (um)      (um)      (ns)      (ns)      (ns)      (ns)
===  ===============================  =========  ========  ========  ========  ========  ========  ========
1    clkbuf_0_core_clk                clkbuf_16  626       627       0.324     0.370     0.334     0.378
2    clkbuf_1_0_0_core_clk            clkbuf_16  815       835       0.396     0.774     0.459     0.851
3    clkbuf_2_0_0_core_clk            clkbuf_16  249       713       0.427     1.211     0.505     1.381
4    clkbuf_3_0_0_core_clk            clkbuf_16  26        28        0.292     1.508     0.318     1.706
5    clkbuf_4_0_0_core_clk            clkbuf_16  436       439       0.310     1.818     0.297     2.004
6    clkbuf_5_0_0_core_clk            clkbuf_16  205       236       0.325     2.149     0.303     2.314
7    clkbuf_6_1_0_core_clk            clkbuf_16  34        36        0.238     2.389     0.240     2.556
8    clkbuf_7_1_0_core_clk            clkbuf_16  866       1,555     0.462     2.851     0.490     3.046
9    clkbuf_8_2_0_core_clk            clkbuf_16  7         7         0.356     3.225     0.379     3.462
10   clkbuf_9_4_0_core_clk            clkbuf_16  67        710       0.359     3.585     0.383     3.844
11   clkbuf_10_9__f_core_clk          clkbuf_16  611       769       0.461     4.048     0.515     4.363
12   clkbuf_leaf_40_core_clk          clkbuf_8   683       696       0.522     4.580     0.585     4.970
13   u_gate_partial_a.u_cell_copy10   sdlclkp_4  440       445       0.703     5.292     0.766     5.771
14   clkbuf_0__000547__copy10         clkbuf_8   648       674       0.602     5.899     0.684     6.465
15   clkbuf_leaf_0__000547__copy10    clkbuf_16  654       727       0.472     6.379     0.531     7.014
===  ===============================  =========  ========  ========  ========  ========  ========  ========

The register clock pin arrives at 6.430 ns on the estimate, 6.471 ns on
the flow's extraction and 7.051 ns on the sign-off extraction (6.124,
6.163 and 6.716 ns without the derate).

4 Earliest path
===============

The earliest path (``g_engine[4].u_engine.u_partials.partial_b[13][5]``)
shares stages 1 to 6 with the latest one. Its remaining stages are listed
below, with the same columns.

===  ===============================  =========  ========  ========  ========  ========  ========  ========
No.  Cell                             Master     Distance  Routed    Cell est  Arr. est  Cell s/o  Arr. s/o
                                                 (um)      (um)      (ns)      (ns)      (ns)      (ns)
===  ===============================  =========  ========  ========  ========  ========  ========  ========
7    clkbuf_6_0_0_core_clk            clkbuf_8   7         8         0.247     2.398     0.236     2.552
8    clkbuf_7_0_0_core_clk            clkbuf_16  302       303       0.274     2.672     0.269     2.822
9    clkbuf_8_0_0_core_clk            clkbuf_16  394       502       0.347     3.021     0.361     3.187
10   clkbuf_9_0_0_core_clk            clkbuf_16  128       267       0.335     3.361     0.352     3.547
11   clkbuf_10_0__f_core_clk          clkbuf_16  74        205       0.295     3.658     0.307     3.856
12   clkbuf_leaf_0_core_clk           clkbuf_16  133       304       0.303     3.962     0.303     4.160
13   u_gate_partial_b.u_cell_copy1    sdlclkp_4  54        53        0.364     4.328     0.363     4.533
14   clkbuf_0__000579__copy1          clkbuf_8   20        76        0.268     4.596     0.266     4.800
15   clock_delay_1674                 clkbuf_4   2         1         0.225     4.821     0.223     5.024
16   clock_delay_4251                 clkbuf_4   5         3         0.209     5.031     0.207     5.231
17   clock_delay_6590                 clkbuf_4   5         4         0.210     5.241     0.208     5.440
18   clock_delay_8429                 clkbuf_4   5         3         0.210     5.451     0.208     5.648
19   clock_delay_9450                 clkbuf_4   2         1         0.218     5.669     0.217     5.865
20   clkbuf_leaf_1__000579__copy1     clkbuf_8   4         55        0.232     5.902     0.229     6.094
===  ===============================  =========  ========  ========  ========  ========  ========  ========

It arrives at 5.902 ns on the estimate and 6.094 ns on the sign-off
extraction (5.621 and 5.804 ns without the derate). On the tree stage
database the earliest register of all is another one, at 5.867 ns, so the
estimate gave 5.87 to 6.43 ns and 0.56 ns of skew for this layout.

5 Not run
=========

The typical-corner slews were not walked. The 4.19 to 4.74 ns that the
tree builder reported in an earlier session came from another layout
(run 8 of ``runs/layout_clock_balance.rst``) and was not reproduced; on
this layout the tree step itself reported 4.52 to 6.10 ns before the
balance step.
