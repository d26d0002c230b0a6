==================================
Layout run: core_clk balance
==================================

1 Run
=====

Run 8 adds a balance step after the tree of run 7. Each tree entry (a leaf
buffer, or the clock gate above it) whose registers arrive more than 0.52
ns before the latest register gets one clkbuf_4 a round in front, while its
own latest register stays before the latest of all. The step added 3,824
buffers in five rounds. The run went on to detailed routing and the final
database.

2 Diagnosis
===========

The first versions went wrong in two ways. Delay buffers outside the
engine regions were pushed out by legalizing, up to 400 um from their gate,
and then drove the long wire themselves (0.76 ns each). They now join the
region of the cell that they feed. Moving late leaves one level up the
tree overloaded the upper nets, and the latest arrival went from 4.74 to
5.02 ns, so late leaves are left as they are.

3 Result
========

The figures are listed below. The final column is timed with the flow's
extracted parasitics.

===========================  ==============  ==============  ==============
Figure                       Run 7 tree      Run 8 tree      Run 8 final
===========================  ==============  ==============  ==============
core_clk arrival (ns)        3.50 to 4.74    4.19 to 4.74    4.06 to 4.63
core_clk skew (ns)           1.24            0.55            0.57
lane clock skew (ns)         0.09 to 0.17    0.09 to 0.17    0.10 to 0.17
lane clock latest (ns)       1.80            1.80            1.75
setup, func (ns)             n/a             n/a             -0.517
TNS, func (ns)               n/a             n/a             -14.4
hold, ff_n40C_1v95 (ns)      n/a             n/a             +0.090
router violations            n/a             n/a             0
utilization                  n/a             n/a             57.5%
===========================  ==============  ==============  ==============

The worst setup paths at the final stage are the enables of the gate
copies in engine 2 (-0.52 ns) and reset recovery into its context
registers (-0.46 ns).

::

  u_gate_code_freq.u_cell_copy1/GATE   12.44   12.96   -0.52 (VIOLATED)
  interval_l2[13]$_DFF_PP0_/RESET_B    13.67   14.12   -0.46 (VIOLATED)

4 Open points
=============

The core_clk insertion delay of 4.63 ns is over the 4.5 ns limit. The
global route still overflowed on 581 tracks, which the router cleared. The
outline gives 57.5% instead of 58%. Sign-off was not run on this layout.
