=====================================
First full sign-off pass (layout r8)
=====================================

1 Run
=====

The whole sign-off ran once on the routed full-size layout r8 (6 engines,
89,672 cells at synthesis, 118,480 placed instances), built from commit
0dcd94c, with both modes (``func``, ``shift``) at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95. It was started as::

    signoff run signoff/penobscot_sqm.toml -j 8 --record

with the configuration's tool time-outs doubled (``patience = 2``). It took
70 minutes, the kit's DRC deck being the last step (4,172 s), and peaked
near 13 GB. Its figures are in ``runs/signoff.csv``.

2 Result by check
=================

The table below gives the verdict of every check. "Row" means that the
check passed, but failed on its own pending row, because the pending list
still held the row that says the layout had not been judged yet.

===========  ========  =================================================
Check        Verdict   Finding
===========  ========  =================================================
lock         pass
design       pass
bench        pass      10 runs, channel_msps 51.151, lost_results 0
coverage     pass      lines 99.4%, branches 98.4%
mutants      pass      27 of 30 (90%), control 17 of 20 (85%)
gatesim      open      20 of 20 runs fail from all ones or a random start
size         pass      89,672 cells
equiv        row       final netlist equal to the synthesized one
rtl          row       36 of 78,871 points on 20,000 random cycles
structure    row
crossings    row
placement    row
macros       row
grid         row
routing      row       0 router violations
antenna      row
power        row       165.6 mW on the workload
ir           row       0.14% static drop
drc          row       0 violations; density not checked
lvs          row       SRAMs as black boxes
corners      row
parasitics   row
slack        open      3 of 45 items fail (below)
clocks       open      register clock slew at the typical corner
electrical   open      13 of 19 items fail (below)
sdc          row
constrained  row
exceptions   row
goals        pass
record       row       first figures written, nothing to compare
===========  ========  =================================================

3 Failing lines
===============

3.1 Slack
---------

The three slack items that failed are quoted below.

.. code-block:: text

    recovery/func/ss_100C_1v60: -0.66167 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q to
      g_engine[2]...interval_l2[13]$_DFF_PP0_/RESET_B; 185 of 10103 endpoints miss, by 36.43 ns in all
    setup/func/ss_100C_1v60: -0.62201 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q to
      g_engine[2]...u_gate_code_freq.u_cell_copy1/GATE; 16 of 54447 endpoints miss, by 7.306 ns in all
    recovery/shift/ss_100C_1v60: -0.077336 ns, core_rst_n to
      g_engine[2]...interval_l2[14]$_DFF_PP0_/RESET_B; 18 of 10103 endpoints miss, by 0.8073 ns in all

Every corner met hold (worst +0.071 ns, func and shift at ff_n40C_1v95).
Setup was met at tt_025C_1v80 (+2.35 ns) and ff_n40C_1v95 (+3.00 ns).

3.2 Electrical
--------------

Slew and capacitance failed in both modes at all three corners. The slow
corner's lines are quoted below.

.. code-block:: text

    slew/func/ss_100C_1v60: 250 pins over; worst g_engine[0].u_engine.u_sram.u_macro/din0[8] 3.938 ns (at most 0.75)
    capacitance/func/ss_100C_1v60: 73 pins over; worst g_engine[3].u_engine.u_sram.u_macro/dout0[30]
      115 fF (at most 27.56), hold35841/X 161.8 fF (at most 81.49)
    port_buffers: 3 ports meet logic with no buffer or pad between: lane_rst_n0, lane_rst_n2, lane_rst_n3

3.3 Clocks
----------

.. code-block:: text

    slew/func/tt_025C_1v80: 219.2 ps (at most 150), g_engine[3].u_engine.u_partials.partial_a[12][14]$_DFF_P_/CLK;
      4092 of 26109 pins over

3.4 Gate-level simulation
-------------------------

.. code-block:: text

    synth/test=workload: fails from ones: BENCH FAIL 0.0 ns: res_last on word 0 of a packet
    final/test=workload: fails from seed2, ones: BENCH FAIL 39.1 ns: res_last on word 3 of a packet

4 Diagnosis
===========

4.1 Reset recovery and clock gate enables
-----------------------------------------

One synchronized core reset fed about 17,000 registers over the whole die.
Repair built it as a string of some 30 buffers, 9 ns from the synchronizer
to engine 2 in the north-east, and the clock gate enables that the reset
reaches missed by the same cause. The RTL now takes one retimed copy of
the reset per engine, one for the shared unit and one for the units between
them (``sqm_reset_branch``). Each copy asserts with the pin and releases
one clock after the synchronizer, so every region leaves reset in the same
cycle. On the next layout both misses were gone. The shift-mode miss comes
from the reset pins' 8 ns bound through the scan bypass, and it is still
open (section 5).

4.2 SRAM pins
-------------

The SRAM read outputs allow 27.6 fF, which is about 130 um of wire. Repair
placed their first buffers in the channels beside the SRAMs, up to 600 um
from the pins. Hold repair then put weak delay cells (clkbuf_1) on the long
SRAM input nets, and nothing repaired their slew afterwards. The layout now
sets a firm buf_4 in the free row beside each read output (224 in all),
kept from repair, and runs repair_design once more after hold repair. On
the next layout no read output was over its limit.

4.3 Clock slew
--------------

The tree builder aimed at 0.2 ns at the slow corner on its trunk but let
leaf nets of the gate copies go slower. On extracted parasitics 4,092
register clock pins were over the 150 ps that the clock check allows at the
typical corner. The builder now also bounds the slew at the register pins
(``-max_sink_slew``). At 0.2 ns the count fell to 1,887. The estimate that
the builder works from reads clock wires lighter than the extraction.

4.4 Gate-level simulation
-------------------------

The netlists started from all ones or from a random state, as gate-level
simulation must. The result monitor checked the stream before the bench had
applied its first reset and failed at 0 ns. The monitor now starts at the
first core reset, and all 20 gate-level runs pass.

4.5 Pending rows
----------------

Nineteen checks passed but failed on their own rows, which said that the
layout had not been judged yet. The pending list now carries only the
items that failed.

5 Left open
===========

The items below were still open after the fixes above.

- Shift-mode recovery from the reset pins. Through the scan bypass the
  pins drive every register of the core, and repair strings fanout-1
  buffers from the south pins to the north engines (about 4 ns to the
  branch multiplexer, and 5 ns below it). The worst was -0.79 ns at 55
  endpoints on the run with the branches (exp4).
- The core_clk tree's insertion delay. The routed layouts gave 4.19 to 4.74
  ns (r8) and 5.9 to 6.4 ns (exp4) against 4.5 ns. The tree builder's depth
  (9 to 16 levels of 0.2 to 0.45 ns at the slow corner) varied by a
  nanosecond between layouts that differ only in placement.
- The core utilization, 57.5% on r8 and 59.7% with the changes above,
  where the tree and the repairs grew. Section 6 gives the outline that
  58% asks for.

6 Gray pointers
===============

The Gray pointer report read the routed r8 DEF with the sign-off's
extracted parasitics at both corners and passed. The worst pointer at the
slow corner was lane 3's write pointer. Its data path was 0.988 ns against
8 ns, and its bits were 0.169 ns apart at capture, or 0.203 ns against the
capture clock, where the limit is 1.0 ns. At the fast corner the worst
delay was 0.307 ns.

7 Outline at RTL freeze
=======================

The RTL was frozen after the reset branches (section 4.1). Its routed layout
(exp4, identical on a clean checkout) holds 1,498,201 um2 of cells, 63,392
um2 of taps and 1,428,814 um2 of SRAMs, 2.990 mm2 in all, which fill 59.7%
of the present core. At 58% the core must hold 5.156 mm2. Keeping the core
height, and with it the SRAM rows and the 6.9 um grid line under the north
row, gives the outline below.

=================  ===================  ===================
Outline            Core (um)            Die (um)
=================  ===================  ===================
present            1,839.54 x 2,722.72  1,859.78 x 2,744.48
58% at freeze      1,893.82 x 2,722.72  1,914.06 x 2,744.48
=================  ===================  ===================

The frozen outline is 4,117 sites by 1,001 rows, 5.156 mm2 of core in a die
of 5.253 mm2, 1.43 to 1. The layout runs of this record still use the
present outline.

8 Not run
=========

``make views`` (the timing views of the block) has not been run on any
routed layout yet. DRC density was not checked by the sign-off's deck. The
SRAMs were treated as black boxes in DRC and LVS, and their timing rests
on typical views only.
