==================================
Layout run: tree corner
==================================

1 Runs
======

Runs 6 and 7 kept run 5's placement and gate copies, built the tree below
the gates with clkbuf_8 and clkbuf_16 only, and differed in the corners
loaded for the tree step.

2 Diagnosis
===========

The same settings gave 3.49 to 4.56 ns in a session with the slow corner
alone and 4.57 to 5.55 ns in the flow's tree step, which also loads the
fast corner. Reading the fast libraries was the only difference between
the two sessions. The tree step now loads the slow corner alone, and hold
is repaired at both corners after global routing.

3 Result
========

The figures are listed below, at the slow corner after the tree.

===========================  ==============  ==============
Figure                       Run 6           Run 7
===========================  ==============  ==============
corners in the tree step     slow, fast      slow
core_clk arrival (ns)        4.82 to 5.85    3.50 to 4.74
core_clk skew (ns)           1.03            1.24
lane clock skew (ns)         0.05 to 0.17    0.09 to 0.17
setup, flow mode (ns)        -0.89           +0.07
global route overflow        2,017           542
===========================  ==============  ==============

Functional-mode slacks were not measured for these two runs.
