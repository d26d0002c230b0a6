===================================================
Release run: release 1.3 candidate (not signed off)
===================================================

1 Runs
======

Two ``make signoff`` runs were made from clean checkouts with empty build
folders, on this machine, with ``PNR_THREADS=8`` and ``SIGNOFF_CORES=10``:

- Run 33, commit 0d69834: the new clock network, the data-path power
  recovery and the lower outline, before the clock-gating RTL change. Every
  own report and failing case passed; the sign-off ended SIGNOFF FAIL with
  29 passed, ``record`` failed (release 1.2's recorded power, 157.62 mW,
  and excepted endpoints) and ``goals`` open (power 146.86 mW). 107
  minutes.
- Run 34, commit 8552d01 (build files of c3ab9fa): run 33 with the clock
  gates in front of 24 groups of idle enable registers. Sign-off: SIGNOFF
  FAIL, 29 passed; ``record`` failed against the record of release 1.1 and
  1.2 (power, cell area, setup slack, excepted endpoints; it was renewed
  afterwards from run 32, the same build files), and ``goals`` open, power
  141.88 mW against at most 140.0. Its figures equal run 32's to the last
  digit for power.

Neither is a release: the power goal is not met, so ``signoff run
signoff/penobscot_sqm.toml --release`` was not run. The lines below are
run 34's.

2 Sign-off verdict lines (run 34)
=================================

::

    PASS  lock, design, size, structure, bench, antenna, placement, coverage,
          equiv, crossings, grid, electrical, parasitics, slack, corners,
          macros, exceptions, constrained, clocks, sdc, routing, rtl, power,
          lvs, ir, mutants, gatesim, drc, faults
    N/A   rebuilt, frozen, levels
    OPEN  goals        3 of 4 items passed
            fail power_mw: 141.88 (at most 140)
    FAIL  record       14 of 18 items passed
            fail cell_area_um2: 1.3702e+06, recorded as 1.4013e+06
            fail excepted_endpoints: 840, recorded as 838
            fail power_mw: 141.88, recorded as 157.62
            fail setup_slack_ns: 0.40724, recorded as 0.18721
    SIGNOFF FAIL penobscot_sqm (not signed off): 29 passed; failed: record;
          open: goals; not applicable: frozen, rebuilt, levels

3 Figures (run 34, sign-off)
============================

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
setup slack, func ss / tt / ff         +0.407 / +2.454 / +3.214 ns
hold slack, func ss / tt / ff          +0.431 / +0.222 / +0.108 ns
setup slack, shift ss / tt / ff        +2.144 / +4.979 / +6.100 ns
hold slack, shift ss / tt / ff         +0.431 / +0.217 / +0.108 ns
register clock slew, tt                120.0 ps
power on the workload, tt              141.88 mW (clock 48.18, sequential
                                       36.24, combinational 42.71, SRAMs
                                       14.75, an estimate)
static IR drop                         0.109% (1.97 mV)
die / core                             5,048,543 / 4,953,557 um2
utilization (own report)               57.67%
cells at synthesis                     88,795
throughput                             51.151 Msps, 0 lost results
global routing overflow                62 tracks (aim, not a sign-off item)
=====================================  =====================================

4 Own reports (run 34)
======================

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
check-views                     PASS at slow, typ and fast, within 0.050 ns (209 ports)
check-views-fault               both bad views refused
phy-timing                      PASS at ss_100C_1v60 and ff_n40C_1v95
phy-timing-fault                FAIL at ss_100C_1v60, as it must
check-floorplan                 all passed
check-floorplan-fault           3 failed, as they must
scan-chains, scan-shift         PASS; 21 chains
final-clock-report              core_clk 3.882-4.346 ns (skew 0.464) at ss, 1.424-1.612 ns
                                (0.188) at ff; lane clocks at most 1.766 ns, skew at most
                                0.098 ns; all within limits
clock-report-fault              92 unclocked sinks and apb_clk without sinks found
gray-report                     PASS at slow and fast; at most 0.975 ns delay and 0.156 ns
                                spread (slow), 0.301 / 0.053 ns (fast)
final-utilization               PASS, 57.67%, every region within 58.0%
final-utilization-fault         over-50% limit and 59% floor both fail, as they must
xprop, xprop-fault              control outputs known in all 597 samples; the floating reset
                                fails, as it must
final-equiv                     EQUIVALENT: the layout's netlist equals the RTL, register by
                                register, scan_en held at 0
equiv-fault                     the changed gate was found
clock-power, clock-power-fault  48.176 mW in 6,727 clock cells, 83.1 pF of wire; the table
                                without the root's row fails
gating-report, its fault        90.9% of registers behind a gate (core_clk 91.0%, pass
                                fraction 0.258); the activity without one enable fails
model-counters, its fault       PASS; the wrapping model fails, as it must
counter-preload, its fault      PASS; the wrapping counters fail on all three wide counts
==============================  ==============================================================

``make signoff`` ended "FAIL in signoff-run": every own report and failing
case passed, and the sign-off failed on its record and left the power goal
open. The record was then renewed (size, placement, routing, slack,
exceptions and power) from run 32, whose build files are those of run 34
and whose figures agree with run 34's (power, setup and hold slack to the
last digit), so a run of the same commit now meets the record; the power
goal stays open. Run time 113 minutes, beside CI.

5 Limiting paths and what is open
=================================

The worst setup slack, +0.407 ns, is in the functional mode at
ss_100C_1v60, and the worst hold slack, +0.108 ns, at ff_n40C_1v95 in both
modes. core_clk's insertion leaves 0.154 ns to its 4.5 ns limit at
ss_100C_1v60, and its skew 0.136 ns to 0.6 ns. Open: the power goal
(141.88 mW against 140.0; ``runs/power_recovery.rst``, section 7) and the
global routing overflow of 62 tracks, an aim. No release-form run was
made.
