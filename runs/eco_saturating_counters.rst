==========================================
Release 1.2 change: saturating counters
==========================================

1 Change
========

Release 1.2 makes the status counts of ``LANE_STATUS``, ``LOST_EPOCHS`` and
the context ``STATUS`` registers saturate (specification, section 14). The
change is built into release 1.1's final database by the stage
``flow/eco_counters.tcl``. Its inputs are that database, rebuilt by make
and checked against the released DEF's SHA-256, and the cones that
``scripts/eco_cones.py`` takes from the patched synthesis.

The patched synthesis has 89,819 cells against 89,622 for release 1.1, with
the same 26,117 registers under the same names and cell families. The cone
script gives these figures:

.. code-block:: text

    eco_cones: 432 registers changed, 432 pins, 1365 cone cells, 1370 new nets,
               624 anchor nets, 1153 cells in the released cones

The registers are the 8 restart and 8 misalignment bits of the lane
receiver, the 32 bits of ``LOST_EPOCHS`` and the 2 x 16 bits of each of the
12 contexts. The table below gives each group's cone in both syntheses. A
cell that two groups share counts in each.

=====================  =========  ==================  ==================
Counter                Registers  Cone, release 1.1   Cone, release 1.2
=====================  =========  ==================  ==================
restart count          8          36                  36
misalignment count     8          17                  23
``LOST_EPOCHS``        32         66                  110
``STATUS`` discarded   192        537                 615
``STATUS`` lost        192        614                 705
=====================  =========  ==================  ==================

The new cones are mostly two-input gates: 240 ``nor2_1``, 197 ``nand2_1``,
117 ``o21a_1``, 114 ``inv_1``, 100 ``a21oi_1``, 93 ``nand4_1``, 88
``xnor2_1`` and 59 ``xor2_1`` of the 1,365. The review counted 267 of the 1,365 cone cells that duplicate
gates which stay in the layout for their other loads.

2 Trials
========

Each trial ran the stage on the same database and cones. The figures are
the stage's own, on the router's extraction at the slow corner in the
functional mode, after the last routing round. Release 1.1 reads +0.147 ns
there.

=====  ====================================================  =========  ======  ===========
Trial  Stage                                                 Setup WNS  Slew    Cells
                                                             (ns)       misses  added
=====  ====================================================  =========  ======  ===========
t1     cones at the mean place of their registers, no        -4.259     835     1,365
       repair
t2     20 rounds toward the mean of each net's other pins,   -0.097     14      1,375
       repair with 0.02 ns of setup margin
t3     t2 with 20% slew and capacitance margins and 0.3 ns   -0.004     4       1,445
       of setup margin
t4     t3 with repair and routing repeated on the extracted  +0.303     0       1,547
       wires (two rounds)
t5     t4 with every existing cell and net held during       +0.108     0       1,396
       repair, gates removed only when every output is dead
=====  ====================================================  =========  ======  ===========

In t1 the cones sat near the registers that they feed, but the gates that
decode a context's lost epoch read the drain registers of its engine, and
their weak drivers slewed up to 1.65 ns on the long wires. Moving
each cell toward its nets' other pins (t2) pulled such gates between their
inputs and outputs. Routed wires were then longer than the placement
estimates, so t3 added margins and t4 a second round of repair on the
extracted wires. The review found that t4's repair had also worked on
paths that the change never touches: it put 139 buffers on existing nets,
10 scan data pins among them, and raised the whole design to its 0.3 ns
margin (design review CR-2). t5 holds every existing cell and signal net
during repair and stops if a held net changes its pins. It is the stage
that the release uses.

3 Release stage
===============

The stage's summary for t5 follows. Make rebuilds it exactly: the changed
DEF of three runs here and of the clean run 25 had the same SHA-256.

.. code-block:: text

    stage     mode  corner setup_wns  setup_tns  hold_wns   hold_tns   slew    cap
    before    func  slow      0.147      0.000     0.429      0.000      0      0
    before    shift fast      6.100      0.000     0.102      0.000      0      0
    routed1   func  slow     -0.081     -0.163     0.430      0.000      2      0
    routed2   func  slow      0.110      0.000     0.430      0.000      0      0
    routed    func  slow      0.108      0.000     0.430      0.000      0      0
    routed    shift fast      6.100      0.000     0.102      0.000      0      0
    cells added 1396, cells removed 886, antenna diodes removed 0, register pins 432
    nets rewired in round 1 706, routing rounds 2, antenna rounds 0, diodes added 0
    router violations 0, antenna nets 0

The first round rewired 706 nets (the anchors, the kept old data nets and
the new nets), the second 25 nets of cells that repair had resized. No
antenna diode was needed and the router left no violation.

The sign-off's frozen check reads:

.. code-block:: text

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 886 changes
    figures: cells_added 1396, cells_removed 886, cells_resized 0, cells_moved 0,
             nets_rerouted 3415

The size goals follow from the cones with a quarter added for the
buffers and sizing of repair and the router's rework (specification,
section 14): 1.25 x 1,365 cone cells gives 1,706 cells added, 1.25 x
1,153 cells of the released cones gives 1,441 cells removed, and 1.25 x
(1,370 new nets + 624 anchor nets + 1,153 old cone nets) gives 3,934 nets
rerouted. The table below sets them against the figures.

=================  ============  =========
Figure             Goal (max)    Measured
=================  ============  =========
cells_added        1,706         1,396
cells_removed      1,441         886
nets_rerouted      3,934         3415
=================  ============  =========

4 Slack before and after
========================

The table below gives the worst slack of each mode and corner from the
sign-off's slack check, on its own extraction: release 1.1 from run 22,
release 1.2 from run 24.

=====  ==============  ===============  ===============  ==============  ==============
Mode   Corner          Setup, 1.1 (ns)  Setup, 1.2 (ns)  Hold, 1.1 (ns)  Hold, 1.2 (ns)
=====  ==============  ===============  ===============  ==============  ==============
func   ss_100C_1v60    +0.187           +0.128           +0.462          +0.462
func   tt_025C_1v80    +2.285           +2.284           +0.224          +0.224
func   ff_n40C_1v95    +3.127           +3.126           +0.123          +0.123
shift  ss_100C_1v60    +1.637           +1.637           +0.439          +0.439
shift  tt_025C_1v80    +4.973           +4.973           +0.184          +0.184
shift  ff_n40C_1v95    +6.184           +6.184           +0.084          +0.084
=====  ==============  ===============  ===============  ==============  ==============

Only the functional setup slack at the slow corner moved. Its worst path
is still ``g_engine[1].u_engine.context_b_cycle`` to ``product_l2_q[5]``, as
in release 1.1, a path that the change does not touch. ``context_b_cycle``
is an anchor of the new cones, and its output now carries 19.4 fF against
15.6 fF, so its clock-to-output delay rose from 0.839 to 0.869 ns. The
rest of the 0.059 ns is spread over the path. The new counter cones' own worst
path follows at +0.174 ns:

.. code-block:: text

    0.1276 g_engine[1].u_engine.context_b_cycle -> g_engine[1].u_engine.product_l2_q[5]
    0.1736 g_engine[2].u_engine.u_drain.job_active -> ...g_context[0].u_context.status_discards[14]
    0.1774 g_engine[2].u_engine.u_drain.job_active -> ...g_context[0].u_context.status_discards[15]
    0.1878 res_ready -> u_shared.u_fifo.half_full[1]

5 Found on the way
==================

A report target in the change's own make depended on the base layout's
final DEF rule, which in that make pointed at the change's flow variant.
Run beside the trials, it rebuilt the timing ECO of release 1.1 into that
variant and overwrote the changed layout. The change's equivalence job
then found restart and misalignment counts that wrapped, which exposed the
overwrite. The base rules are now left out of the change's make, and the
stage was run again to the same DEF.

6 Not checked
=============

- The stage's stop test and its figures use the router's extraction at one
  corner for both corners. The sign-off's slack check judges the
  extracted layout at all three.
- The four-state reset check runs on the patched RTL, as for release 1.1,
  not on the changed layout's netlist.
