==================================
Layout run: clock gate copies
==================================

1 Runs
======

Run 4 placed the new netlist (89,679 cells) on the 1800 um by 2640 um
outline with the stock tree settings. Run 5 moved to the outline of
1859.78 um by 2744.48 um and copied every clock gate once for each group of
about 16 registers, placed at the centre of its group. Run 5 also marked
the copies as leaves of the tree and was routed.

2 Diagnosis
===========

At the slow corner 21,771 of the 24,885 core_clk sinks sit behind clock
gates. In run 4 a gate was placed by its enable logic, up to 240 um from
the middle of its registers, and the tree below it added 1.0 to 1.5 ns.
The engine drain gate is an example.

::

  g_engine[1].u_engine.u_drain.u_gate_operand.u_cell  CLK 3.367  GCLK 3.994
  33 registers over 199 x 342 um, arriving at 5.142 to 5.197 ns

The tree builder fed such gates earlier (2.4 to 3.7 ns) but not by enough,
and the ungated registers alone spread from 3.95 to 4.75 ns.

3 Result
========

The copies removed the long subtrees, and the lane trees came within their
limits. The leaf marking let registers behind a copy without a buffer
reach a slew of 0.87 ns, and core_clk became later. The outline change
removed half of the overflow, which had been at the shared unit's cells
south-west of the state SRAM.

The figures are listed below.

===========================  ==============  ==============
Figure                       Run 4           Run 5
===========================  ==============  ==============
core_clk arrival (ns)        3.90 to 5.20    4.44 to 5.82
core_clk skew (ns)           1.30            1.38
lane clock skew (ns)         0.31 to 0.67    0.08 to 0.17
lane clock latest (ns)       2.34            1.81
setup, func (ns)             -0.33           -0.32
global route overflow        751             403
===========================  ==============  ==============

Run 5's worst paths are SRAM reads into ``u_drain.read_capture``. Its
routed layout had no router violations and no antenna violations.
