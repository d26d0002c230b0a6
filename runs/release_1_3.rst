=================================
Release run: release 1.3
=================================

1 Runs
======

Release 1.3 is commit d0e9bad. Its runs, on this machine, from clean
checkouts with empty build folders, with ``PNR_THREADS=8``:

- Run 39, ``make signoff SIGNOFF_FORM=--release SIGNOFF_CORES=10`` on
  commit d0e9bad: the flow, the views, the sign-off in its release form and
  every own report with its failing case. "make signoff: every step
  passed"; the sign-off ended SIGNOFF PASS at ``penobscot_sqm`` with 31
  checks passed and frozen, rebuilt and levels not applicable. 99 minutes,
  beside a CI run of commit d0ce44d. The finished DEF has the SHA-256 of run
  37's (0891f19b3903...), whose figures the sign-off record holds.
- Run 40, ``signoff run signoff/penobscot_sqm.toml --release -j 14`` in the
  same folder after run 39: SIGNOFF PASS penobscot_sqm, 31 passed; frozen,
  rebuilt and levels not applicable; record 18 of 18; 64 minutes. Its
  verdict lines equal run 39's (section 2).

Two earlier candidates did not meet the power goal: run 33 (commit
0d69834, 146.86 mW) and run 34 (commit 8552d01, 141.88 mW). Both passed
every own report; their sign-off ended SIGNOFF FAIL on the record and the
open goal. Their lines are in this file at commit daf9bf6.

2 Sign-off verdict lines (run 39, release form)
===============================================

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock, design, size, structure, bench, placement, coverage, equiv,
          crossings, grid, antenna, parasitics, electrical, slack, corners,
          exceptions, constrained, clocks, sdc, macros, routing, power, lvs,
          ir, rtl, gatesim, mutants, drc, goals, faults, record
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       18 of 18 items passed
    SIGNOFF PASS penobscot_sqm: 31 passed; not applicable: frozen, rebuilt,
          levels

3 Figures (run 39, sign-off)
============================

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
setup slack, func ss / tt / ff         +0.184 / +2.602 / +3.305 ns
hold slack, func ss / tt / ff          +0.428 / +0.212 / +0.132 ns
setup slack, shift ss / tt / ff        +1.674 / +4.874 / +6.197 ns
hold slack, shift ss / tt / ff         +0.428 / +0.212 / +0.112 ns
register clock slew, tt                132.3 ps
power on the workload, tt              137.54 mW (clock 45.83, sequential
                                       34.13, combinational 42.82, SRAMs
                                       14.75, an estimate)
static IR drop                         0.109% (1.97 mV)
die / core                             5,048,543 / 4,953,557 um2
utilization (own report)               57.78%
cells at synthesis                     89,000
throughput                             51.151 Msps, 0 lost results
coverage / mutants                     lines 99.41%, branches 98.74% /
                                       90.0% (27 of 30), control 95.0%
router violations / DRC / LVS          0 / 0 / match
global routing overflow                53 tracks (aim, not a sign-off item)
=====================================  =====================================

4 Own reports (run 39)
======================

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
check-views                     PASS at slow, typ and fast, within 0.050 ns (209 ports);
                                abstract 211 pins on 1857.94 x 2717.28 um
check-views-fault               both bad views refused
phy-timing                      PASS at ss_100C_1v60 and ff_n40C_1v95
phy-timing-fault                FAIL at ss_100C_1v60, as it must
check-floorplan                 all passed
check-floorplan-fault           3 failed, as they must
scan-chains, scan-shift         PASS; 21 chains, 26,135 scan flops, 1,813 shift cycles
scan-shift-fault                the swapped chain fails, as it must
final-clock-report              core_clk 3.871-4.392 ns (skew 0.521) at ss, 1.418-1.634 ns
                                (0.216) at ff; lane clocks at most 1.727 ns, skew at most
                                0.138 ns; all within limits
clock-report-fault              92 unclocked sinks and apb_clk without sinks found
gray-report                     PASS at slow and fast; at most 1.303 ns delay and 0.597 ns
                                spread (slow, lane 0 read), 0.398 / 0.181 ns (fast)
final-utilization               PASS, 57.78%, every region within 58.0%
final-utilization-fault         over-50% limit and 59% floor both fail, as they must
xprop, xprop-fault              control outputs known in all 597 samples; the floating reset
                                fails, as it must
final-equiv                     EQUIVALENT: the layout's netlist equals the RTL, register by
                                register, scan_en held at 0
equiv-fault                     the changed gate was found
clock-power, clock-power-fault  45.831 mW in 6,436 clock cells, 81.6 pF of wire; the table
                                without the root's row fails
gating-report, its fault        93.4% of registers behind a gate (core_clk 93.6%, pass
                                fraction 0.237); the activity without one enable fails
model-counters, its fault       PASS; the wrapping model fails, as it must
counter-preload, its fault      PASS; the wrapping counters fail on all three wide counts
mark-preload, its fault         PASS (204 checks); engine 1's stuck bit 12 fails, every failed
                                check a mark count of engine 1
==============================  ==============================================================

The abstract's outline and the 211 pins' shapes equal run 34's (the
LEFs differ only in the pins' antenna areas, which follow the routing).

5 Limiting paths and what is open
=================================

The worst setup slack, +0.184 ns, is in the functional mode at
ss_100C_1v60 (on the flow's extraction the path runs from ``l1_freq[0]`` to
``l1_cycles[15]`` in engine 2's context 1), and the worst hold slack,
+0.112 ns, at ff_n40C_1v95 in the shift mode. core_clk's insertion leaves
0.108 ns to its 4.5 ns limit at ss_100C_1v60, and its skew 0.079 ns to 0.6
ns (0.052 ns on the second placement, run 38). The Gray pointers' largest
spread grew from 0.156 ns (run 34) to 0.597 ns at the slow corner, within
1.0 ns. Open: the global routing overflow of 53 tracks, an aim. The
sign-off's mutant check counts one survivor more than release 1.2's draw
(engine 1's mark count bit 12), which the project's own preload bench
catches (``make mark-preload``).
