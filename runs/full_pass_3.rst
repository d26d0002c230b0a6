=================================
Third full sign-off pass (run 15)
=================================

1 Run
=====

The whole sign-off ran on the routed layout of the freeze floorplan (plan
c5 of ``runs/floorplan_freeze.rst``, placement density 0.42), built from
commit 420d2fb on a new machine with an empty build folder. ``make
signoff`` built the hand-off views and ran ``signoff run`` with ``-j 8``;
the sign-off itself took 93 minutes, its DRC most of it. The first call
stopped at the views, because the hand-off corner libraries shared a make
function name with the clock report and ``view-sdc`` asked for a library
that does not exist. The function was renamed (420d2fb) and the run
repeated.

The run ended SIGNOFF FAIL on two checks, both faults of the sign-off
configuration and neither of the layout. Every other check passed in both
modes at the three corners. The verdict lines are below.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  bench        20 of 20 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 438 s
    PASS  antenna      1 of 1 items passed, 470 s
    PASS  equiv        6 of 6 items passed, 487 s
    FAIL  crossings    8 of 9 items passed, 558 s
    PASS  grid         7 of 7 items passed, 662 s
    PASS  placement    4 of 4 items passed, 754 s
    PASS  electrical   19 of 19 items passed, 1100 s
    PASS  parasitics   3 of 3 items passed, 1103 s
    PASS  slack        42 of 42 items passed, 1117 s
    PASS  corners      12 of 12 items passed, 1126 s
    PASS  macros       11 of 11 items passed, 1695 s
    PASS  exceptions   3 of 3 items passed, 2280 s
    PASS  clocks       40 of 40 items passed, 2282 s
    PASS  constrained  19 of 19 items passed, 2282 s
    PASS  sdc          27 of 27 items passed, 2282 s
    PASS  power        8 of 8 items passed, 3184 s
    PASS  lvs          11 of 11 items passed, 3774 s
    PASS  rtl          7 of 7 items passed, 3862 s
    PASS  ir           2 of 2 items passed, 3912 s
    PASS  gatesim      24 of 24 items passed, 4485 s
    PASS  routing      6 of 6 items passed, 4504 s
    PASS  mutants      2 of 2 items passed, 4803 s
    PASS  drc          3 of 3 items passed, 5577 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 160 s
    FAIL  record       9 of 18 items passed, 0 s
    SIGNOFF FAIL penobscot_sqm (not signed off): 29 passed; failed: crossings, record; not applicable: frozen,

2 Causes and fixes
==================

Crossings. The configuration kept a crossing entry for the reset pins in
the shift mode. Since the shift constraints hold the six reset pins
constant (the test procedure of ``doc/integration.rst``, section 8), the
shift mode only shifts the chains and sign-off searches no crossing in it,
so the entry matched nothing and failed:

.. code-block:: text

    fail other/core_rst_n: core_rst_n, lane_rst_n0, lane_rst_n1, lane_rst_n2,
      lane_rst_n3 and 1 more: matches no crossing that an earlier entry has
      not taken
    note: mode shift only shifts scan chains, and was not searched

The entry was removed (a941a29), and ``signoff run --only crossings`` on
the same synthesized netlist and constraints then passed 8 of 8 items. The
functional reset entry is unchanged.

Record. ``runs/signoff.csv`` still held the figures of run 9, and nine of
them moved by more than 2% with the new outline and layout (die and core
area, cell area, wire length, power, setup slack, timed and excepted
endpoints, exceptions). They were renewed on this layout with ``signoff run
--only placement,routing,power,slack,constrained,exceptions --record``.

3 Figures
=========

The table compares run 15 with run 9, the last whole sign-off (commit
87b68eb). Sign-off figures are on its own extraction; the clock,
utilization and Gray pointer figures are the project's reports on the same
extraction.

=====================================  =====================  =====================
Figure                                 Run 9                  Run 15
=====================================  =====================  =====================
setup slack, func, ss_100C_1v60        -0.029 ns              +0.482 ns
hold slack, worst mode and corner      +0.055 ns              +0.122 ns
recovery, shift, ss_100C_1v60          -0.789 ns              not timed (constant)
slew at clock gate copies              1.222 ns               within 0.75 ns
register clock slew, tt_025C_1v80      211 ps, 1,887 over     102.5 ps, 0 over
core_clk insertion, ss_100C_1v60       6.09 to 7.05 ns        3.58 to 4.11 ns
core_clk skew, ss_100C_1v60            0.96 ns                0.53 ns
utilization                            59.7%                  55.7%
cell area                              1.498 mm2              1.381 mm2
wire length                            6.47 m                 5.52 m
power on the workload, tt_025C_1v80    206.7 mW               143.6 mW
IR drop, worst rail                    0.17%                  0.113%
global routing overflow                907 tracks             33 tracks
router violations                      0                      0
Gray pointer delay / spread            1.238 / 0.444 ns       1.335 / 0.428 ns
=====================================  =====================  =====================

The own reports on run 15 all passed: ``check-views`` (three corners and
the abstract, 211 pins), ``phy-timing``, ``check-floorplan`` and its fault
case, ``scan-chains``, ``scan-shift`` (21 chains), ``clock-report`` and its
fault case, ``gray-report``, ``utilization`` and ``xprop``.

The same floorplan at placement densities of 0.46 and 0.50 (runs 16 and
17, judged by the flow and the clock report on the kit-rule extraction)
gave core_clk 4.23 to 4.71 ns and 5.09 to 5.47 ns at the slow corner, over
the 4.5 ns limit, and 108 and 110 tracks of overflow, so the density stays
at 0.42.

4 Not checked
=============

Crossings passed in a run of its own after the fix, not in this whole run,
and the record was renewed by a partial run on the same layout. Release
1.0 repeats the whole sign-off from a clean checkout. Global routing still
ends with 33 tracks of overflow at the state SRAM's port-0 corner and the
spine's centre, which detailed routing clears.
