==================================
Layout run: power recovery (1.3)
==================================

Release 1.3 recovers the power that release 1.1's fixed-shape core_clk tree
added (157.7 mW on release 1.2, runs 24 to 26, against 143.6 mW on release
1.0), against the locked goal of at most 140.0 mW on the workload at
tt_025C_1v80. This record gives the fold of release 1.2's change into the
RTL, the power before any change, each fix with its expected and measured
saving, and the tree's figures.

1 Fold of release 1.2's change
==============================

Release 1.2's three patches (RTL, model, bench) were applied to ``rtl/``,
``model/`` and ``tb/`` at commit c4f22eb, and the lock of release 1.3 was
copied over ``model/``, ``tb/`` and the limits. What was compared:

- ``rtl/``: every one of the 32 files has the SHA-256 of the same file in
  release 1.2's patched copy, as make wrote it in run 25
  (``build/penobscot_sqm_eco/src/rtl`` of that clean build): 32 of 32
  equal, 0 missing or extra. The three files that the patch changes:

  ==============================  ==================
  File                            SHA-256 (first 16)
  ==============================  ==================
  ``rtl/sqm_engine_context.sv``   9b1ff5b6d02ab5f3
  ``rtl/sqm_global_regs.sv``      d520c609fa5b1f4b
  ``rtl/sqm_lane_rx.sv``          2ff246a89a883df1
  ==============================  ==================

- ``model/`` and ``tb/``: equal to the patched copy of run 25 file for file
  (``diff -r``), and equal to the lock, which adds ``tb/pending``.
- The patched bench and model files equal the lock's copies byte for byte
  (``cmp``): ``model/sqm_model.py``, ``model/sqm_model_pkg.sv``,
  ``tb/penobscot_sqm_tb.sv`` and ``tb/sqm_tb_scoreboard.sv``.

The patches, the change stage, its configuration and removed-cell list and
their make rules then left the main branch; release 1.2 stays buildable
from commit 1f2fed2.

Failing cases added with the fold, each seen to fail once:

====================================  =============================================
Case                                  Result
====================================  =============================================
``make model-counters-fault``         the model with ``count_up`` wrapping prints
                                      "status counters: FAIL" and exits 1
``make counter-preload-fault``        the RTL with ``tests/cases/counters_wrap.patch``
                                      fails 26 checks naming ``STATUS discarded
                                      intervals``, ``LOST_EPOCHS`` and ``STATUS
                                      lost epochs``
sign-off fault ``counters_wrap``      listed in ``signoff/penobscot_sqm.toml``; the
                                      bench's slip run must fail on it
====================================  =============================================

2 Where the power goes
======================

Run 27 rebuilt the folded RTL with release 1.2's flow (commit c4f22eb,
``make final`` in an empty build folder) and ran the sign-off's power
check on it (``signoff run ... --only power``). Its figures, in mW on the
workload at tt_025C_1v80:

====================  ========  ===========================================
Figure                Run 27    Release 1.2 (run 26), for reference
====================  ========  ===========================================
power_mw              155.52    157.73
clock_power_mw        57.19     59.33
sequential_power_mw   40.38     40.42
combinational_power   43.20     43.23
macro_power_mw        14.75     14.75 (typical-only SRAM views: estimate)
internal_power_mw     97.66     99.12
switching_power_mw    57.79     58.54
leakage_power_mw      0.075     0.075
====================  ========  ===========================================

The clock networks' share by tree level and cell type comes from the same
run's ``power/instances.tsv`` and extraction (``make clock-power``). The
core_clk network took 56.61 mW of the 57.19; the lane and APB trees the
rest. Wire is the extracted capacitance of the nets that each class drives.

=====================  ======  ===================================  ========  ========
Class                  Cells   Types                                mW        Wire pF
=====================  ======  ===================================  ========  ========
root, hub              2       buf_16                               0.18      0.26
branches               9       buf_16                               0.71      1.42
taps and tap delays    14      buf_16, clkbuf_4                     0.72      1.02
upper                  10      buf_16                               0.77      1.06
middle                 59      buf_16                               3.44      4.18
leaves                 281     clkbuf_16                            11.51     11.34
gate copies            2,397   sdlclkp_1                            10.28     3.76
gate buffers           2,397   clkbuf_16 1,079, _8 712, _4 606      11.87     48.66
free-register first    393     clkbuf_2                             1.40      0.21
free-register buffers  393     clkbuf_8 219, clkbuf_16 174          9.41      5.31
leaf balance           1,978   clkbuf_1                             6.32      1.48
all core_clk           7,933                                        56.61     78.70
=====================  ======  ===================================  ========  ========

The 24,886 core_clk registers add 40.07 mW of their own (sequential, not
in the clock figure), most of it their clock pins: 0.04 pJ a clock edge
pair in the kit's Liberty, about 4.1 uW for a register that sees every
cycle.

3 Trials of the tree at the tree step
=====================================

Each trial below rebuilt the tree step alone in a scratch session on the
placed database of the release placement (the flow's own pre-tree steps,
gate copies and tree), and read every core_clk register clock pin at
ss_100C_1v60 with placement parasitics; the figures are the latest
register and the spread by kind of sink before the balance. Gated: a gate
with a buffer of its own; direct: a gate that drives its registers; free:
the buffer of registers without a gate.

=====  ================================================  ==========  ========================================
Trial  Change                                            Latest      Result
=====  ================================================  ==========  ========================================
s1     sizing with the clocks ideal                      10.69 ns    every cell sized on pin load alone (no
                                                                     wire is estimated for an ideal clock):
                                                                     set_propagated_clock before the estimate
s2     repeaters every 400 um, gated gates on middles    6.82 ns     1,587 gates on middles made 332 middles
                                                                     and taps of 443 fF; 10 cells a path
s3     repeaters every 800 um, gated gates on leaves,    4.43 ns     gated 3.70-4.43, direct 3.55-4.29, free
       a small buffer in front of the other leaves                   3.47-4.23; 11 cells a path
s4     s3, every copy split until its gate drives its    4.28 ns     5,289 copies (2,529 before); rejected
       registers                                                     for the copies' clock pins
s5     s3 without repeaters                              3.99 ns     gated 3.32-3.99, direct 3.19-3.85, free
                                                                     3.03-3.79; 9 cells a path: kept
s6     s5, one kind of sink to a leaf                    4.16 ns     76 more leaves, heavier middles: rejected
s7     s5, clkdlybuf4s18_1 in front of the leaves        4.14 ns     direct gates 0.07 ns later than gated:
       of direct gates and register buffers                          rejected
s8     s5 with clkbuf_1 in front                         4.01 ns     as s5; kept (cheaper than clkbuf_2)
=====  ================================================  ==========  ========================================

4 Measured savings
==================

Run 28 is the first layout of the new clock network (commit a902c4f's
scripts, release placement, release 1.2's outline), run 30 the same with
the data-path power recovery at a 0.3 ns margin, and run 31 run 30 on the
outline with ten rows fewer (commit ff48075). Each was judged by the
sign-off's power check (``--only power``) and ``make clock-power``. The
core_clk network by class, in mW:

=====================  ========  ========  ========  ========
Class                  Run 27    Run 28    Run 30    Run 31
=====================  ========  ========  ========  ========
root, hub, branches    0.88      0.80      0.81      0.83
taps, tap delays       0.72      0.36      0.37      0.38
upper                  0.77      1.11      1.10      1.20
middle                 3.44      2.98      2.99      2.85
leaves                 11.51     11.22     11.22     11.04
leaf front cells       --        0.91      0.91      0.68
gate copies            10.28     10.99     10.99     10.61
gate buffers           11.87     9.64      9.64      9.75
free-register cells    10.81     7.53      7.53      7.63
leaf balance           6.32      2.93      2.93      3.21
all core_clk           56.61     48.46     48.48     48.17
=====================  ========  ========  ========  ========

Run 28's leaf figure holds its front cells (clkbuf_2, 219), which the
classification of that commit counted as leaves; 0.91 mW is their share
on run 30's classification.

==============================  ========  ========  =========================
Fix                             Expected  Measured  Measured as
==============================  ========  ========  =========================
tree balanced by construction   3.2       3.39      leaf balance, run 27 to 28
gates sized by load             1.4       1.52      gates and gate buffers
one buffer per free group       2.6       2.37      free cells and front cells
tree cells sized by load        2.1       0.85      trunk, taps, upper, middle,
                                                    leaves (more leaves, more
                                                    leaf wire: 13.2 pF against
                                                    11.3)
repeaters                       0         0         not built
data-path power recovery        0.5       0.25      run 28 to 30, combinational
==============================  ========  ========  =========================

Totals on the workload at tt_025C_1v80:

====================  ========  ========  ========  ========
Figure (mW)           Run 27    Run 28    Run 30    Run 31
====================  ========  ========  ========  ========
power_mw              155.52    147.08    146.83    146.86
clock_power_mw        57.19     49.19     49.21     48.82
sequential_power_mw   40.38     40.35     40.33     40.33
combinational_power   43.20     42.79     42.55     42.97
macro_power_mw        14.75     14.75     14.75     14.75
====================  ========  ========  ========  ========

The two attempts so far (the clock network, runs 28 and 31; with the
data-path recovery, run 30) miss the 140.0 mW goal by 6.8 to 7.1 mW.

5 The tree on two placements
============================

The clock report (``make clock-report``) on the kit's extraction of each
routed layout (``make view-spef``, the sign-off's extraction of the same
DEF):

=========================================  ==============  ==============  ==============
Figure                                     Run 28 (0.42)   Run 29 (0.46)   Run 31 (0.42)
=========================================  ==============  ==============  ==============
core_clk at ss_100C_1v60 (ns)              3.903-4.380     3.889-4.374     3.895-4.384
core_clk skew at ss (ns)                   0.477           0.485           0.489
core_clk at ff_n40C_1v95 (ns)              1.415-1.630     1.437-1.636     1.440-1.641
core_clk skew at ff (ns)                   0.215           0.199           0.200
leaf balance cells                         990             1,300           1,103
latest register at the placement estimate  3.986           4.053           n/a
=========================================  ==============  ==============  ==============

Both placements meet 4.5 ns and 0.6 ns at both corners, with 0.12 ns of
insertion margin at ss (release 1.2: 0.35 ns). The extraction adds about
0.40 ns to the placement estimate on this tree.

6 Third attempt: clock gates in front of idle enable registers
===============================================================

The clock-gating report (``make gating-report``) on run 31 gave 87.5% of
the 24,886 core_clk registers behind a gate, 3,115 without one, and a
register-weighted pass fraction of 0.293. Of the 3,115, 1,354 are enable
registers, whose hold multiplexer feeds Q back while the clock pin still
toggles every cycle. From the workload's gate-level activity of release
1.2's layout, the select of each hold multiplexer (or the valid that loads
the group) gave each group's enable duty. The 24 groups with the largest
saving (876 bits, duties 0 to 2.5%, the divider's iteration 22 to 23%)
were estimated at 3.2 mW: bits x 4.1 uW x (1 - duty), less about 4 uW for
each gate copy. All 41 groups were worth about 4.0 mW; the others are
small or have enables that read the register itself or a late input.

The RTL change (specification, sections 13 and 15) was checked before the
layout: the sign-off's bench (20 of 20), coverage (3 of 3) and mutants
(28 of 30 caught, 93.3%, the same survivors as before: ``lost_epochs[20]``,
the sequencer's ``step_divides`` match and the drain's ``tag1`` reset), a
four-state run of the 12 bench runs and the reset check, and a sequential
equivalence check of each changed module against the old one (proved for
the engine, the drain and five shared-unit modules; the whole shared unit
timed out, undecided, and rests on the bench). The layout's netlist (run
32) is proved equal to the new RTL by the equivalence tool (EQUIVALENT,
register by register, ``scan_en`` held at 0).

Run 32 is run 31's flow on the changed RTL (440 clock gates at synthesis,
from 396; 88,802 cells, from 89,819, since the hold multiplexers go):
57.67% utilization, setup +0.373 ns and hold +0.095 ns on the flow's own
extraction, 1,190 balance cells.

====================  ========  ========
Figure (mW)           Run 31    Run 32
====================  ========  ========
power_mw              146.86    141.88
clock_power_mw        48.82     48.18
sequential_power_mw   40.33     36.24
combinational_power   42.97     42.71
macro_power_mw        14.75     14.75
====================  ========  ========

The gates saved 5.0 mW against 3.2 expected, most of it in the registers'
clock pins; 91.0% of the core_clk registers are now behind a gate, with a
pass fraction of 0.258. The goal is still missed by 1.9 mW.

7 Three attempts
================

=======  ===========================================  ==========  ============
Attempt  What                                         Best run    power_mw
=======  ===========================================  ==========  ============
1        clock network sized and balanced for power   28          147.08
2        with the data-path power recovery            30, 31      146.83
3        with clock gates on idle enable registers    32          141.88
=======  ===========================================  ==========  ============

Each is recorded above with its figures. After the third attempt the goal
of 140.0 mW stood open in ``tb/pending`` at 141.9 mW. What limited it: the
clock networks took 48.2 mW, of which 11.1 mW were the 2,511 gate copies
and 11.4 mW the leaves; the registers took 36.2 mW, most of it the clock
pins of gated registers whose enables are open 48% of the time (the
correlator partials and steps) and of the 2,239 core_clk registers that
still saw every clock; the repair buffers of the data paths took about 19
mW. The remaining enable groups (about 0.8 mW), the engines' ``reg_rdata``
(192 plain registers that change in 0.01% of cycles, about 0.8 mW if given
an enable and a gate) and the groups left out for their enables (about 0.4
mW) were the known levers left. Section 8 is a fourth attempt, which meets
the goal.

8 Fourth attempt: balance window and gates on plain registers
==============================================================

The cause was read from run 34's sign-off power check
(``power/instances.tsv``), its routed netlist and the gate-level activity
of the workload (``activity/activity.tcl``):

- The leaf balance took 1,190 clkbuf_1 cells and 3.49 mW (2.9 uW a cell),
  each on an always-running clock, to hold the spread at the placement
  estimate within 0.30 ns, while the extracted skew (0.464 ns) left 0.14
  ns of the 0.6 ns limit.
- Of the 2,239 core_clk registers without a gate, 192 are the engines'
  ``reg_rdata`` (at most 0.00013 toggles a cycle, mean 0.00001) and 480
  the broadcast's data stages (``trunk_data``, ``pad_data``,
  ``engine_data``: at most 0.245, mean 0.11); 240 of these are the mark
  count, which changes only at a time mark, and the samples change when
  the lane receiver's read register loads, about every second cycle. A
  register that sees every clock costs about 4.1 uW in its clock pin.
- Of the data-path repair buffers (17,565 ``rebuffer`` cells, 19.4 mW),
  558 in six trees carry each engine's ``product_context`` (5.6 mW, 4.6 mW
  of it the switching of the context multiplexers' select pins and wire,
  which a copy of the register would not remove), and the despread array
  in front of the hold registers (464 cells an engine, 0.34 to 0.36 mW an
  engine) toggles every cycle with the context multiplexer.

Trials at the tree step, on the placed database of run 32 (the same
harness as section 3; figures at the placement estimate at ss_100C_1v60):

=====  =================================================  ========  ======  ======  ===================================
Trial  Change                                             Latest    Gates   Delay   Result
=====  =================================================  ========  ======  ======  ===================================
s9     as run 32 (balance window 0.30)                    4.024 ns  2,644   1,224   reference
s10    copies of gates whose enables are open in at most  4.199 ns  2,033   1,840   wide copies 0.17 ns late: the
       3% of cycles for 48 registers within 150 um, one                                 balance pads every other leaf;
       buffer for each normal part                                                      rejected (4.5 ns insertion limit)
s11    s10 at 72 registers within 200 um                  4.364 ns  1,798   2,119   rejected, as s10
s12    s10, copies halved while over 24 fF                4.209 ns  2,332   2,112   rejected, as s10
s13    s12 at 72 within 200 um                            4.258 ns  2,321   2,141   rejected, as s10
s14    s12 at 18 fF                                       4.189 ns  2,536   1,969   rejected, as s10
s15    s9, balance window 0.32 ns                         4.024 ns  2,644   903     latest unchanged
s16    s9, balance window 0.33 ns                         4.024 ns  2,644   743     latest unchanged; kept
s17    s9, balance window 0.35 ns                         4.024 ns  2,644   565     latest unchanged
s18    s9, balance window 0.40 ns                         4.024 ns  2,644   311     latest unchanged
=====  =================================================  ========  ======  ======  ===================================

The fix, put into one change:

- Balance window 0.33 ns in place of 0.30 (``flow/clock_balance.tcl``),
  chosen from the extracted skew of the 0.35 ns layouts (runs 35 and 36:
  0.514 and 0.550 ns at ss_100C_1v60), which left too little of the 0.6 ns
  limit for a second placement.
- Clock gates in front of the engines' ``reg_rdata`` (enable: a response,
  or the cycle after one, or reset) and of each broadcast data stage's
  samples and mark count (the source loads a field when its input differs
  from what it holds, a later stage when the stage before it loaded in the
  previous cycle, which a flag per field and stage records; flags set in
  reset). Reason: the activity figures above. Every existing register
  holds the value it held before in every cycle. Expected saving, from the
  share of cycles each gate is open, counted at every gate in the sign-off
  bench's workload run on the new RTL (90,307 core cycles): 0.77 mW for
  ``reg_rdata`` (open 0.06%), 0.90 mW for the mark count (0.04%) and 0.43
  mW for the samples (48.8%), 2.10 mW in all after 36 gates at 2.8 uW and
  18 flags at 4.1 uW.

Checks of the RTL change, before the layout: the sign-off's bench (20 of
20), coverage (3 of 3) and mutants (27 of 30 caught, 90%, over the 85%
bar; control 19 of 20); sequential equivalence of ``sqm_engine`` and
``sqm_broadcast`` against their previous RTL with the equivalence tool
(each gate a latch cell, ``scan_en`` held at 0, reset held for 6 cycles:
EQUIVALENT both ways; the same job fails when the flags reset to 0 or the
``reg_rdata`` enable lacks ``reg_ack``; with reset held 1 or 2 cycles it is
inconclusive, because the old unreset data registers hold their power-up
values for up to 5 cycles, and the specification's shortest core reset is
about 16 cycles); the four-state reset check (``make xprop``); and the
simulator's lint (no new warning). These proofs ran once in scratch folders
and are not part of the build; the layout's netlist is proved equal to the
RTL by ``make final-equiv`` in ``make signoff``.

The mutant draw on the new RTL picked one mutant in the changed code that
survived: engine 1's broadcast copy of mark count bit 12 stuck at 0. The
same fault applied to the previous RTL also passes all 20 bench runs,
since no run takes the time-mark count past bit 11. The bench is locked,
so an own preload bench (``tests/counters/mark_preload_tb.sv``, ``make
mark-preload``; specification, section 12) checks the mark count's 16
bits in every engine across the carry into bit 12 and the wrap; on a copy
with that bit stuck (``tests/cases/mark_count_bit12.patch``) it fails, and
every failed check is a mark count of engine 1 (``make
mark-preload-fault``). A sweep that stuck each of the 16 bits of every
engine's copy at 0 and at 1 (192 runs, not part of the build) failed the
bench each time and named the faulted engine. The sign-off's mutant check
runs its own bench only and still counts the mutant as a survivor.

Runs (``--only power`` unless said; clock figures from ``make
clock-report`` on the kit's extraction; setup and hold on the flow's own
extraction unless marked (s)):

===  =====================================  =========  ======  ========  ===========  ===========  =======
Run  Layout                                 power_mw   Setup   Hold      ss skew      ff skew      Balance
===  =====================================  =========  ======  ========  ===========  ===========  =======
35   run 32's RTL, window 0.35, 4 threads   140.36     +0.133  +0.068    0.514        0.234        539
36   new RTL, window 0.35, 6 threads        136.68     +0.117  +0.114    0.550        0.231        n/a
37   new RTL, window 0.33, density 0.42     137.54     +0.184  +0.112    0.521        0.216        854
     (release placement, 8 threads)                    (s)     (s)
38   new RTL, window 0.33, density 0.46     not run    +0.416  +0.133    0.548        0.239        867
===  =====================================  =========  ======  ========  ===========  ===========  =======

Run 37 is the release candidate's layout: core_clk 3.871 to 4.392 ns at
ss_100C_1v60 and 1.418 to 1.634 ns at ff_n40C_1v95; run 38, the second
placement, 3.840 to 4.388 ns and 1.400 to 1.639 ns. Both meet 0.6 ns and
4.5 ns at both corners, with 0.052 ns of skew margin and 0.108 ns of
insertion margin at ss on the less favourable one. Run 37's sign-off
figures (``--only bench,size,placement,routing,power,slack,constrained,
exceptions``): setup +0.184 ns (func, ss_100C_1v60), hold +0.112 ns
(shift, ff_n40C_1v95), 89,000 cells at synthesis, utilization 57.78%, 0
router violations, global-route overflow 53 tracks. Its limiting setup
path on the flow's extraction runs from ``l1_freq[0]`` to
``l1_cycles[15]`` in engine 2's context 1 (+0.04 ns there).

====================  ========  ========  ========  ========
Figure (mW)           Run 32    Run 35    Run 36    Run 37
====================  ========  ========  ========  ========
power_mw              141.88    140.36    136.68    137.54
clock_power_mw        48.18     46.33     n/a       45.83
sequential_power_mw   36.24     36.28     n/a       34.13
combinational_power   42.71     43.00     n/a       42.82
macro_power_mw        14.75     14.75     14.75     14.75
====================  ========  ========  ========  ========

The core_clk network by class (``make clock-power``), run 34 (the sign-off
layout of run 32's build files) against run 37, in mW:

=====================  ================  ================
Class                  Run 34            Run 37
=====================  ================  ================
root, hub, branches    0.80              0.80
taps, tap delays       0.42              0.39
upper, middle          4.11              4.02
leaves, front cells    12.02             11.83
free-register buffers  5.69 (383)        4.19 (289)
leaf balance           3.49 (1,190)      2.43 (854)
gate copies            11.14 (2,511)     11.45 (2,563)
gate buffers           9.79 (1,658)      9.99 (1,729)
all core_clk           47.47             45.09
=====================  ================  ================

==============================  ========  ========  ==============================
Fix                             Expected  Measured  Measured as
==============================  ========  ========  ==============================
balance window 0.35 ns          1.9       1.52      run 32 to 35, total
balance window 0.33 ns          1.4       1.06      leaf balance, run 34 to 37
gates on ``reg_rdata`` and the  2.10      3.68      run 35 to 36, total (window
broadcast data                                      0.35 on both)
==============================  ========  ========  ==============================

The gates saved more than expected, as the third attempt's did: beside the
registers' clock pins (sequential 36.28 to 34.13 mW) the free-register
buffers in front of them went (383 to 289, 5.69 to 4.19 mW). Run 37 draws
137.54 mW, 2.46 mW under the goal, and the power row leaves
``tb/pending``.

Considered and not taken:

- Moving the despread from the hold registers' inputs to their read port
  (the hold registers take the partials as they are, and the drain read
  inverts the word): a bench, coverage and mutant run (28 of 30) and a
  bounded and inductive equivalence proof of the engine partials passed in
  a scratch tree, and synthesis lost 32,057 um2 of cells; expected saving
  about 2 mW. Not taken, because the requirements fix the architecture's
  W-boundary negation in one cycle at the boundary, and the smaller area
  would take the utilization to about 57.1%, under the 57.5% floor, which
  would cost the outline more rows.
- Copies of ``product_context`` to cut its buffer trees: about 1 mW after
  the copies' own clock pins, since most of the 5.6 mW is the select pins'
  and wire's switching.
- Gating the broadcast stages on the control pipeline's ``tick`` and
  ``mark_pulse`` in place of the flags (design review, section 8,
  PR4-8): about 0.07 mW more; the flags keep each stage's gate exact
  without relying on how the lane receiver's read register and the
  time-mark counter load.
