=================================
Release run: release 1.4
=================================

1 Runs
======

Release 1.4 is commit fef060d. Its runs, on this machine, from clean
checkouts with empty build folders, with ``PNR_THREADS=8``:

- Run 49, ``make signoff SIGNOFF_FORM=--release SIGNOFF_CORES=10`` on
  commit fef060d: the flow, the views with the spare list, the sign-off in
  its release form (``signoff run signoff/penobscot_sqm.toml --release -j
  10``) and every own report with its failing case. "make signoff: every step
  passed"; the sign-off ended SIGNOFF PASS at ``penobscot_sqm`` with 31
  checks passed and frozen, rebuilt and levels not applicable. 125 minutes,
  beside a CI run of the same commit. The finished DEF
  has run 46's SHA-256 (e1fcca7d962e...), whose figures run 48 wrote into
  the sign-off record.
- CI on a clean clone of the same commit with an empty HOME, beside run
  49: passed in 41.8 minutes (2,508 s).

A separate ``signoff run signoff/penobscot_sqm.toml --release`` after run
49 was not made: run 49's own sign-off step is that command, and a second
run of about an hour would not have ended before this session had to land.

An earlier clean run of commit f532785 was stopped after its CI twin had
failed the floorplan check on the spare layout (the unit of a spare flop,
then the spare registers off the chains and their tied SCE pins); commit
fef060d fixes the check, and the layout is unchanged.

2 Sign-off verdict lines (run 49, release form)
===============================================

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock, design, size, structure, bench, coverage, antenna,
          placement, equiv, crossings, grid, parasitics, electrical, slack,
          corners, macros, exceptions, constrained, clocks, sdc, routing,
          power, lvs, rtl, ir, gatesim, mutants, drc, goals, faults
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  drc          3 of 3 items passed, 5409 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS penobscot_sqm: 31 passed; not applicable: frozen, rebuilt,
          levels

3 Figures (run 49, sign-off)
============================

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
setup slack, func ss / tt / ff         +0.485 / +2.734 / +3.392 ns
hold slack, func ss / tt / ff          +0.367 / +0.171 / +0.109 ns
setup slack, shift ss / tt / ff        +2.089 / +5.102 / +6.322 ns
hold slack, shift ss / tt / ff         +0.367 / +0.171 / +0.109 ns
register clock slew, tt                131.5 ps
power on the workload, tt              138.52 mW (clock 47.30, sequential
                                       33.99, combinational 42.49, SRAMs
                                       14.75, an estimate)
static IR drop                         0.107% (1.93 mV)
die / core                             5,099,079 / 5,003,543 um2
cell area                              1,391,641 um2
utilization (own report)               57.54%
cells at synthesis                     89,000
throughput                             51.151 Msps, 0 lost results
mutants                                90.0%, control 95.0%
router violations / DRC / LVS          0 / 0 / match
global routing overflow                79 tracks (aim, not a sign-off item)
=====================================  =====================================

4 Own reports (run 49)
======================

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
view-spares                     130 groups, 2,470 cells, 24,398 um2 (1.75%); farthest site
                                144.5 um; every group whole, fixed, tied and within reach
spare-list-fault                the missing, unfixed and distant spares were refused
check-views                     PASS at slow, typ and fast, within 0.050 ns (209 ports);
                                abstract 211 pins on 1857.94 x 2744.48 um
check-views-fault               both bad views refused
phy-timing                      PASS at ss_100C_1v60 and ff_n40C_1v95
phy-timing-fault                the late window refused
check-floorplan                 all passed
check-floorplan-fault           3 failed, as they must
scan-chains, scan-shift         PASS; 21 chains, 26,135 scan flops, 390 spare registers
                                apart, 1,813 shift cycles
scan-shift-fault                the swapped chain fails both checks; a spare in a chain and
                                a spare SCE on scan_en each fail the trace
final-clock-report              core_clk 3.645-4.127 ns (skew 0.483) at ss, 1.326-1.532 ns
                                (0.205) at ff; spare registers 3.661-4.104 / 1.339-1.490
                                ns; all clocks within their limits
clock-report-fault              92 unclocked sinks and apb_clk without sinks found
gray-report, its fault          PASS at slow and fast; a 1 ps spread limit fails
final-utilization, its fault    PASS, 57.54%, spares 1.75%; the 50% limit and 59% floor fail
xprop, xprop-fault              control outputs known in all 597 samples; the floating
                                reset fails
final-equiv                     EQUIVALENT, 2,470 spare cells and 650 spare nets left out
equiv-fault                     the changed gate was found
equiv-spare-fault               a spare tie reaching a design gate stops the copy
clock-power, gating-report      both pass with their failing cases
model and preload checks        pass, each with its failing case
==============================  ==============================================================

5 Limiting paths and what is open
=================================

The worst setup slack, +0.485 ns, is in the functional mode at ss_100C_1v60,
from the core reset branch ``g_core_reset[2].u_branch.branch`` to engine
2's ``product_l2_i[0]``, and the worst hold slack, +0.109 ns, at
ff_n40C_1v95 (functional and shift modes alike). core_clk's insertion
leaves 0.373 ns to its 4.5 ns limit at ss_100C_1v60 (0.351 ns on the
second placement, run 47), and its skew 0.117 ns to 0.6 ns (0.094 ns),
with the 390 spare registers counted. The Gray pointers' largest spread
is 0.402 ns at the slow corner (lane 2's write pointer). Open: the global
routing overflow of 79 tracks, an aim; the pin channels' cell rows, up to
539 um from a spare group; and CI's time, 41.8 minutes beside run 49,
which was not measured alone (Layout run: spare cells, section 5).
