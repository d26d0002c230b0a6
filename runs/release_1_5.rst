=================================
Release run: release 1.5
=================================

1 Change
========

Release 1.5 repairs two defects of the shared unit that gave wrong results
at the result port under legal programming, and corrects the Gray pointer
report's bit spread. The floorplan, the spare cells and every flow script
are release 1.4's.

The unit read ``RESULT_SHIFT``, ``CMC_SCALE``, ``K1`` and ``K2`` straight
from the register while a program ran. Each bank word was shifted as it
arrived, the two halves of word 29 were multiplied in two cycles and the
filters applied their gains in cycles of their own, so a ``RESULT_CTRL``
write during a program mixed two settings in one packet, and even in the
two powers of one discriminator. A program now copies the four fields when
it starts and uses the copy throughout (interface specification, 5.2).

A channel start cleared the slot's state-valid bit, and the start of any
program of that slot set it. An epoch of the earlier run still queued
behind other programs then ran after the start, initialized the states from
the old run and set the bit, and the new run's first epoch reported a
divergence across the restart as valid. Each engine context now marks the
first written epoch of a run in bit 27 of the epoch word, which is the
first word a program reads, and only a marked epoch initializes the states
(interface specification, 7.1 and 8.4). The state-valid bits and the
channel start path to the shared unit are gone.

The testbench gained a phase in two runs, each seen to fail on release
1.4's RTL and to pass on the repair:

=====================  ============================================  ==============================================
Run                    Phase                                         On release 1.4's RTL
=====================  ============================================  ==============================================
``stall``, seed 5      ``RESULT_CTRL`` written three times after     5 packets whose words come from two settings,
                       each of two marks, once with ``res_ready``    e.g. context 0, mark 6, word 4 0xFFFF8001
                       low; every packet checked against one
                       setting in force during its program
``restart``, seed 10   seven contexts stopped and started while      old runs' packets and new runs' first packets
                       their epochs wait in the queue, three with    wrong, e.g. context 11, mark 7, divergence
                       ``res_ready`` high, four with it held low     valid 1 and word 15 0xFDA71010
=====================  ============================================  ==============================================

Each repair has a failing case in the sign-off configuration, a patch that
puts the defect back (``tests/cases/result_ctrl_not_copied.patch`` must
fail the stall run, ``tests/cases/run_first_mark_removed.patch`` the
restart run). Applied, each failed only its own run (bench 19 of 20 items).
The twelve bench runs took 33.5 s together in run 52's sign-off, and 35.5 s
in CI beside it, against the 40 s that the sign-off asks for and that
design.json states.

2 Runs
======

All runs are on this machine with ``PNR_THREADS=8`` unless noted.

- Run 50: release 1.4 rebuilt from commit 5561e79 with ``PNR_THREADS=6``
  (the same DEF SHA-256 as run 46, e1fcca7d962e...), extracted by
  ``signoff run ... --only slack`` (setup +0.485 ns, hold +0.109 ns), and
  the Gray pointer report run before and after its correction.
- Run 51: the repaired RTL (commit 46dc221) through ``make final``, judged
  with ``signoff run ... --only
  macros,grid,routing,sdc,constrained,exceptions,slack,electrical,size,bench,placement,power,goals
  --record`` (13 passed), which renewed ``runs/signoff.csv``, and the own
  reports on its layout and extraction.
- Run 52: ``make signoff SIGNOFF_FORM=--release SIGNOFF_CORES=10`` from a
  clean checkout of commit bde63d1 with an empty build folder.
- CI on a clean clone of commit bbe467e with an empty HOME, beside run 52.

Run 52 ended "make signoff: every step passed" in 90 minutes: the flow,
the views with the spare list, the sign-off in its release form
(``signoff run signoff/penobscot_sqm.toml --release -j 10``) and every own
report with its failing case. Its finished DEF has run 51's SHA-256
(8fc3523d9e62...), and so had CI's. CI passed in 27.5 minutes (1,649 s)
beside it, with the function checks (mutants 1,242 s) and the layout
branch side by side.

The sign-off's verdict lines (run 52, release form):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock, design, size, structure, bench, antenna, equiv, coverage,
          crossings, grid, placement, parasitics, electrical, slack,
          corners, macros, exceptions, constrained, clocks, sdc, rtl,
          routing, power, lvs, ir, mutants, gatesim
    PASS  drc          3 of 3 items passed, 3727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS penobscot_sqm: 31 passed; not applicable: frozen, rebuilt,
          levels

3 Figures
=========

The table gives release 1.4's figures (run 49) against release 1.5's (run
52, sign-off, and the own reports on its extraction).

=====================================  ======================  ======================
Figure                                 Release 1.4 (run 49)    Release 1.5 (run 52)
=====================================  ======================  ======================
setup slack, func ss / tt / ff         +0.485 / +2.734 /       +0.328 / +2.400 /
                                       +3.392 ns               +3.199 ns
hold slack, func ss / tt / ff          +0.367 / +0.171 /       +0.367 / +0.181 /
                                       +0.109 ns               +0.105 ns
setup slack, shift ss / tt / ff        +2.089 / +5.102 /       +2.806 / +5.354 /
                                       +6.322 ns               +6.324 ns
hold slack, shift ss / tt / ff         +0.367 / +0.171 /       +0.367 / +0.181 /
                                       +0.109 ns               +0.087 ns
register clock slew, tt                131.5 ps                134.0 ps
power on the workload, tt              138.52 mW               138.89 mW
clock / sequential / combinational     47.30 / 33.99 / 42.49   47.13 / 33.91 / 43.10
/ SRAM power (estimate)                / 14.75 mW              / 14.75 mW
static IR drop                         0.107%                  0.107%
cell area                              1,391,641 um2           1,396,675 um2
utilization (own report)               57.54%                  57.64%
cells at synthesis                     89,000                  89,492
core_clk registers                     25,301                  25,333
core_clk at ss, skew                   3.645 to 4.127 ns,      3.758 to 4.241 ns,
                                       0.483 ns                0.484 ns
core_clk at ff, skew                   1.326 to 1.532 ns,      1.365 to 1.563 ns,
                                       0.205 ns                0.198 ns
Gray pointers, slow: delay / spread    1.233 / 0.549 ns        0.951 / 0.352 ns
Gray pointers, fast: delay / spread    0.410 / 0.190 ns        0.315 / 0.124 ns
throughput                             51.151 Msps, 0 lost     51.151 Msps, 0 lost
coverage, lines / branches             not listed here         99.4% / 98.7%
mutants, all / control                 90.0% / 95.0%           86.7% / 95.0%
router violations / DRC / LVS          0 / 0 / match           0 / 0 / match
global routing overflow                79 tracks               74 tracks
=====================================  ======================  ======================

Release 1.4's Gray spreads in this table are the corrected measure on its
layout (run 50). The worst setup path moved into the shared unit's
multiplier (``operand_b[2]`` to ``half_low[21]``, +0.328 ns at
ss_100C_1v60), a path the repair did not touch; the worst hold is lane 2's
data capture in the shift mode at ff_n40C_1v95 (+0.087 ns). The 32 more
core_clk registers are the program's copy of ``RESULT_CTRL`` and the
run-first flags and their snapshots, less the state-valid bits. The
insertion at ss_100C_1v60 leaves 0.259 ns to the 4.5 ns limit.

The mutant draw follows the RTL, so release 1.5 drew other mutants than
release 1.4. Of the 30 in the draw, four survived: ``lost_epochs[20]``
stuck at 0 and ``copy_mark_count[12]`` stuck at 0, which the sign-off
bench cannot reach and the project's preload benches check
(design specification, 12); the case match of ``step_divides`` stuck at
0; and ``!context_mapped`` stuck at 0 in the register decode, an access to
an unused offset of a context page, which no bench run made. The control
draw's survivor is ``tag1`` of engine 1's drain left without reset.

Commit 315c2bc, after the release, makes the bridge run read and write
offsets 0x24, 0x30 and 0x3C of contexts 0, 5 and 11, each of which must end
with ``apb_pslverr`` and read data 0, and then reads every register of
those pages back at its reset value. On a copy of the RTL without that
term the run failed on all 18 transfers. ``signoff run ... --only
mutants`` on that commit (938 s, the same draw) caught the mutant: 27 of
30 (90.0%), control 19 of 20 (95.0%). The bridge run's simulated time grew
from 114 to 124 us. Timed one run at a time in alternation on the busy
machine, the twelve runs took 33.9 and 35.6 s before the change and 36.1
and 35.8 s after it, and the sign-off's bench check beside CI gave 39.9 s,
so the 40 s budget is nearly used. CI on a clean clone of commit 315c2bc
with an empty HOME, the machine otherwise idle, passed in 26.8 minutes
(1,605 s); its mutant check caught 27 of 30 (90.0%) and its bench runs
took 38.6 s together.

4 Gray pointer bit spread
=========================

Until release 1.5 the report kept, for each bit, the later of the rise and
fall arrivals of the max-delay paths, and took the spread as the latest of
these less the earliest. A bus-skew check takes the latest late arrival of
one bit against the earliest early arrival of another. The report now
does that, at the synchronizers' D pins and against the capture clocks, and
removes the pessimism of the clock path that two registers share, as setup
and hold checks do. The timer returns no min path into the first stages,
whose hold is cut by the constraints, so the early arrival is the D pin's
own min arrival, and the report checks that the pin's only source is the
pointer register.

On release 1.4's layout (run 50) the correction adds about 0.15 ns at the
slow corner, in line with the 0.1 to 0.2 ns that was expected. Spreads in
ns, the old measure against the new one at the D pins and against the
capture clocks:

===========  ======  ======  ==========  ===============  ===============
Pointer      Corner  Old     At D        Against clock    No credit
===========  ======  ======  ==========  ===============  ===============
lane0.write  slow    0.203   0.310       0.492            0.839
lane0.read   slow    0.052   0.230       0.253            0.698
lane1.write  slow    0.153   0.278       0.278            0.768
lane1.read   slow    0.061   0.299       0.298            0.675
lane2.write  slow    0.402   0.548       0.549            1.010
lane2.read   slow    0.018   0.177       0.206            0.634
lane3.write  slow    0.107   0.230       0.423            0.735
lane3.read   slow    0.114   0.339       0.413            0.726
lane0.write  fast    0.083   0.096       0.190            0.321
lane0.read   fast    0.016   0.071       0.079            0.245
lane1.write  fast    0.047   0.090       0.090            0.264
lane1.read   fast    0.015   0.092       0.092            0.234
lane2.write  fast    0.149   0.187       0.187            0.360
lane2.read   fast    0.005   0.054       0.066            0.226
lane3.write  fast    0.028   0.088       0.138            0.256
lane3.read   fast    0.023   0.095       0.125            0.243
===========  ======  ======  ==========  ===============  ===============

The last column leaves the shared clock path's pessimism in, and was
computed once for comparison; it is not part of the report. Without that
credit lane 2's write pointer would read 1.010 ns on release 1.4's layout,
over the 1.0 ns limit. The credit is the late less early arrival, on the
rising edge, at the last clock pin that the two registers share, and it
assumes rising-edge registers, which every pointer register and first stage
is.

On release 1.5's layout (run 51's extraction, the layout that run 52
rebuilt) the largest delay and spread in ns are:

===========  ================================  ================================
Pointer      Slow: delay / at D / vs clock     Fast: delay / at D / vs clock
===========  ================================  ================================
lane0.write  0.951 / 0.314 / 0.352             0.296 / 0.109 / 0.124
lane0.read   0.770 / 0.181 / 0.231             0.237 / 0.057 / 0.073
lane1.write  0.940 / 0.256 / 0.277             0.315 / 0.106 / 0.111
lane1.read   0.762 / 0.180 / 0.244             0.234 / 0.057 / 0.086
lane2.write  0.916 / 0.224 / 0.226             0.289 / 0.064 / 0.065
lane2.read   0.781 / 0.204 / 0.308             0.240 / 0.064 / 0.095
lane3.write  0.942 / 0.196 / 0.245             0.302 / 0.060 / 0.078
lane3.read   0.772 / 0.206 / 0.231             0.237 / 0.065 / 0.071
===========  ================================  ================================

Every pointer spreads by at most 0.352 ns at the slow corner (lane 0's
write pointer, against the capture clock). The cause of lane 2's write
pointer falling from 0.549 to 0.226 ns on the new placement was not
traced.

The failing case adds 1.2 ns to the wire into lane 1's read pointer bit 3
(``tests/cases/gray_slow_bit.tcl``). The report must then fail that
pointer alone, at D and against the clock, at both corners, with no delay
over its limit and no bit unmeasured (run 50: 1.479 ns slow, 1.336 ns
fast). Probes run once and not kept as make rules: with no extraction, or
the fast extraction given as the slow one, the report fails; with one
bit's clock-to-output arc disabled it fails on the unmeasured bit.

5 Own reports (run 52)
======================

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
view-spares                     130 groups, 2,470 cells, 24,398 um2 (1.75%); farthest site
                                144.5 um; every group whole, fixed, tied and within reach
check-views, its fault          PASS at slow, typ and fast, within 0.050 ns (209 ports);
                                abstract 211 pins on 1857.94 x 2744.48 um; the bad views
                                refused
phy-timing, its fault           PASS at ss_100C_1v60 and ff_n40C_1v95; the late window
                                refused
check-floorplan, its fault      all passed; 3 failed, as they must
scan-chains, scan-shift         PASS; 21 chains, 26,167 scan flops, 1,815 shift cycles
final-clock-report, its fault   all clocks within their limits; 92 unclocked sinks and
                                apb_clk without sinks found
gray-report, its fault          PASS at slow and fast (0.352 / 0.124 ns largest spread);
                                the slowed bit fails its pointer at both corners (1.470 /
                                1.340 ns)
final-utilization, its fault    PASS, 57.64%; the 50% limit and 59% floor fail
xprop, xprop-fault              control outputs known in all 597 samples; the floating
                                reset fails
final-equiv                     EQUIVALENT, 2,470 spare cells and 650 spare nets left out
equiv-fault, equiv-spare-fault  the changed gate was found; a spare tie reaching a design
                                gate stops the copy
clock-power, gating-report      both pass with their failing cases (clock 47.135 mW; 93.6%
                                of the registers behind gates)
model and preload checks        pass, each with its failing case
==============================  ==============================================================

6 What is open or unchecked
===========================

The bench checks each packet against any one ``RESULT_CTRL`` value in
force between the arrival of the packet two places ahead and its own, a
window of about two programs. A copy taken at another single moment, such
as one program late, would often pass, and a write after the last use of a
field inside a program cannot be seen. The restart run picks the contexts
to restart from the round-robin order it expects; with seeds 1 and 21 only
one of two held-low restarts at the second mark met a waiting program. The
scoreboard keeps one earlier run per context, so a context restarted twice
while epochs of two earlier runs wait would be checked against the wrong
run; no run does that. Not exercised: a restart with a changed
configuration, a queued epoch that is itself its run's first epoch caught
by a restart, and a core reset during queued programs with
``RESULT_CTRL`` writes. The Python copy of the model follows the new rule,
but nothing checks its result program.

The Gray pointer spread rests on the shared clock path credit described
in section 4; without it release 1.4's layout would have missed the limit
on one pointer. Open, as in release 1.4: the global routing overflow (74
tracks on the release layout, an aim), and the pin channels' cell rows, up
to 539 um from a spare group. No lock limit was found to misstate the
requirements. The bench runs take 33.5 to 38.6 s together, near the 40 s
that the sign-off asks for, so a longer run would need time taken from
another.
