====================================
Release 1.2 (runs 25 and 26)
====================================

1 Run
=====

Release 1.2 is release 1.1 with saturating status counts, built as an ECO
on release 1.1's routed layout (Layout run: release 1.2 change). Run 25
cloned the release commit 1f2fed2 into an empty folder beside the locked
limits, with an empty build folder, and ran ``make signoff
SIGNOFF_CORES=10``. That rebuilt release 1.1's layout from the RTL, applied
the patches, synthesized them, built the change, wrote both releases'
hand-off views, ran the change's sign-off in its release form
(``signoff run signoff/penobscot_sqm_eco.toml --release``) and then every
project report with its failing case on the changed layout. It took
114 minutes (6,845 s), of which the sign-off took about 80. CI ran
beside its first 26 minutes.

Run 26 then ran ``signoff run signoff/penobscot_sqm_eco.toml --release
-j 14`` in the same folder on the same commit. It ended ``SIGNOFF PASS
penobscot_sqm-eco: 32 passed; not applicable: rebuilt, levels`` in 83
minutes (4,991 s), with every check of section 2 passing again and the
same figures.

The rebuilt release 1.1 DEF has the released SHA-256
(``1559ff36...798cb4``), and the changed DEF has the SHA-256 of run 24
(``31963952...59a785f``), on which the sign-off record was written.

2 Verdict
=========

The sign-off's verdict line for every check:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        20 of 20 items passed, 91 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 344 s
    PASS  placement    4 of 4 items passed, 438 s
    PASS  crossings    8 of 8 items passed, 482 s
    PASS  equiv        6 of 6 items passed, 516 s
    PASS  grid         7 of 7 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  electrical   19 of 19 items passed, 643 s
    PASS  slack        42 of 42 items passed, 698 s
    PASS  corners      12 of 12 items passed, 718 s
    PASS  frozen       7 of 7 items passed, 802 s
    PASS  macros       11 of 11 items passed, 961 s
    PASS  exceptions   3 of 3 items passed, 1147 s
    PASS  constrained  19 of 19 items passed, 1191 s
    PASS  clocks       40 of 40 items passed, 1192 s
    PASS  sdc          27 of 27 items passed, 1194 s
    PASS  routing      6 of 6 items passed, 1640 s
    PASS  rtl          7 of 7 items passed, 2145 s
    PASS  power        8 of 8 items passed, 2433 s
    PASS  lvs          11 of 11 items passed, 2527 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  ir           2 of 2 items passed, 2628 s
    PASS  gatesim      24 of 24 items passed, 2848 s
    PASS  drc          3 of 3 items passed, 4494 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 163 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_channel_msps=51.151 bench_lost_results=0 bench_cycles=89999
             synth_cells=89812 die_area_um2=5.0991e+06 core_area_um2=5.0035e+06
             cell_area_um2=1.4035e+06 wire_length_um=5.5294e+06 power_mw=157.73
             period_ns=9.775 setup_slack_ns=0.12757 hold_slack_ns=0.084142
             timed_endpoints=1.2038e+05 exceptions=23 excepted_endpoints=838
             max_delays_ns=8
    SIGNOFF PASS penobscot_sqm-eco: 32 passed; not applicable: rebuilt, levels

3 Own reports
=============

``make signoff`` ran the steps below after the sign-off, each on the changed
layout and the sign-off's extraction. A step that fails does not stop the
others.

The table below gives each step and the line that it ended with.

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
``release-1-1-check``           ``build/penobscot_sqm/final.def: OK``
``signoff-change``              SIGNOFF PASS penobscot_sqm-eco (section 2)
``change-parasitics``           the three sign-off extractions exist
``counters-removed-check``      the committed list of removed cells equals the change's
``counters-lef-check``          the abstract of release 1.2 equals release 1.1's
``counters-fault``              the unknown pattern, the missing anchor and the short list
                                each failed
``change-check-views``          PASS at slow, typ and fast, within 0.050 ns; abstract PASS,
                                211 pins
``change-check-views-fault``    both bad views were refused
``change-phy-timing``           PASS at ss_100C_1v60 and ff_n40C_1v95
``change-phy-timing-fault``     the late window was refused
``change-check-floorplan``      all passed
``change-check-floorplan-...``  3 failed, as the three planted faults require
``change-scan-chains``          PASS, 26,117 scan flops in 21 chains
``change-scan-shift``           PASS (21 chains, 1,812 shift cycles)
``change-scan-shift-fault``     trace and shift both fail on the broken netlist
``change-clock-report``         all clocks within their limits at both corners
``change-clock-report-fault``   92 unclocked sinks, ``apb_clk`` reaches no sink
``change-gray-report``          PASS at slow and fast
``change-gray-report-fault``    the 1 ps spread limit fails the report
``change-utilization``          PASS, 57.78%, every region within 58.0%
``change-utilization-fault``    fails over 50% and under 59%
``change-xprop``                control outputs known in all 597 samples after reset
``change-xprop-fault``          the floating reset fails the check
``change-equiv``                EQUIVALENT (exit 0), changed layout against the patched RTL
``change-equiv-fault``          the changed gate was found
``model-counters``              status counters: PASS
``counter-preload``             PASS
``counter-preload-fault``       release 1.1 fails on its wrapping counters
==============================  ==============================================================

The run ended with ``make signoff: every step passed``.


4 Limiting paths
================

The table below gives the worst setup and hold path of each mode at its
binding corner, from the sign-off's slack check.

=====  =====  ==============  =========  ==================================================================
Mode   Check  Corner          Slack      Path
=====  =====  ==============  =========  ==================================================================
func   setup  ss_100C_1v60    +0.128 ns  ``g_engine[1].u_engine.context_b_cycle`` to ``product_l2_q[5]``
func   hold   ff_n40C_1v95    +0.123 ns  ``scan_in[9]`` to ``g_engine[4].u_engine.u_partials.partial_b[1][14]``
shift  setup  ss_100C_1v60    +1.637 ns  ``u_apb_front.request_address[7]`` to ``u_reg_fabric.global_valid``
shift  hold   ff_n40C_1v95    +0.084 ns  ``lane_data1[6]`` to ``u_lane_rx.g_lane[1].u_buffer.capture[6]``
=====  =====  ==============  =========  ==================================================================

The paths are those of release 1.1. Only the functional setup slack
moved, from +0.187 ns to +0.128 ns on the same path. It does not pass
through the change, but its start register's output now also feeds the new
cones (Layout run: release 1.2 change, section 4).
