=====================
Penobscot-SQM runs
=====================

1 Runs
======

Every run that decided something has a record in this folder. The table
below lists them with the furthest stage that each reached. Slacks are in
ns at ss_100C_1v60 in the functional mode. At synthesis, WNS and TNS time
the netlist as written, before layout buffers its high-fanout nets, and the
figure in parentheses is the synthesis estimate of the layout. Run 3
builds for a late derate of 10%, the others for 5%. Layout slacks are in
the functional mode unless marked (f), which is the flow's own mode with
the test pins free. Hold is at ff_n40C_1v95. Area is that of the standard
cells, without the SRAMs and taps.

===  ========================  ========  ==========  ==============  =========  ======  ========  ===  ==========  =======
No.  Record                    Engines   Stage       WNS             TNS        Hold    Overflow  DRC  Area (mm2)  Cells
===  ========================  ========  ==========  ==============  =========  ======  ========  ===  ==========  =======
1    trial_synthesis           10        synthesis   -4.68 (+0.01)   -4,416     n/a     n/a       n/a  1.54        135,113
2    trial_synthesis           6         synthesis   -4.63 (+0.10)   -3,726     n/a     n/a       n/a  0.99        86,816
3    trial_synthesis           6         synthesis   -4.46 (+0.22)   -3,689     n/a     n/a       n/a  0.99        89,379
4    first_placement           10        global rt.  not read        not read   n/a     4,300     n/a  n/a         135,113
5    first_placement           6         global rt.  -0.57           -12.2      +0.46   807       n/a  n/a         89,379
6    first_full_pass           6         sign-off    -0.66 (s)       -36.4 (s)  +0.071  581       0    1.39        89,672
7    first_full_pass           6         routed      -1.95 (s)       -49.0 (s)  +0.075  n/a       n/a  n/a         89,629
8    first_full_pass           6         routed      -0.029 (s)      -0.03 (s)  +0.055  907       0    1.50        89,629
9    full_pass_2               6         sign-off    -0.029 (s)      -0.03 (s)  +0.055  907       0    1.50        89,622
10   floorplan_freeze          6         routed      +0.695 (s)      0 (s)      +0.119  370       0    1.38        89,629
11   floorplan_freeze          6         routed      +0.28           0          n/a     42        0    n/a         89,629
12   floorplan_freeze          6         routed      +0.804          0          +0.130  28        0    n/a         89,629
13   floorplan_freeze          6         routed      n/a             n/a        n/a     36        n/a  n/a         89,629
14   floorplan_freeze          6         routed      n/a             n/a        n/a     33        n/a  n/a         89,629
15   full_pass_3               6         sign-off    +0.482 (s)      0 (s)      +0.122  33        0    1.38        89,622
16   full_pass_3               6         routed      +0.69           0          n/a     108       0    n/a         89,622
17   full_pass_3               6         routed      +0.74           0          n/a     110       0    n/a         89,622
18   release_1_0               6         sign-off    +0.482 (s)      0 (s)      +0.122  33        0    1.38        89,622
19   outline_58                6         routed      +0.74 (f)       0 (f)      n/a     52        0    1.42        89,629
20   outline_58                6         routed      +0.15 (f)       0 (f)      n/a     68        0    1.40        89,629
21   outline_58                6         routed      +0.62 (f)       0 (f)      n/a     106       0    1.39        89,629
22   release_1_1               6         sign-off    +0.187 (s)      0 (s)      +0.084  68        0    1.40        89,622
23   release_1_1               6         sign-off    +0.187 (s)      0 (s)      +0.084  68        0    1.40        89,622
24   eco_saturating_counters   6         sign-off    +0.128 (s)      0 (s)      +0.084  n/a       0    1.40        89,812
25   release_1_2               6         sign-off    +0.128 (s)      0 (s)      +0.084  68 / n/a  0    1.40        89,812
26   release_1_2               6         sign-off    +0.128 (s)      0 (s)      +0.084  68 / n/a  0    1.40        89,812
27   power_recovery            6         routed      +0.524          0          +0.096  80        0    1.40        89,819
28   power_recovery            6         routed      +0.254          0          +0.112  114       0    1.37        89,819
29   power_recovery            6         routed      +0.367          0          +0.088  57        0    1.38        89,819
30   power_recovery            6         routed      +0.214          0          +0.104  92        0    1.37        89,819
31   power_recovery            6         routed      +0.088          0          +0.102  89        0    1.38        89,819
32   power_recovery            6         routed      +0.373          0          +0.095  62        0    1.37        88,802
33   release_1_3               6         sign-off    +0.210 (s)      0 (s)      +0.103  89        0    1.38        89,812
34   release_1_3               6         sign-off    +0.407 (s)      0 (s)      +0.108  62        0    1.37        88,795
35   power_recovery            6         routed      +0.133          0          +0.068  72        0    1.37        88,802
36   power_recovery            6         routed      +0.117          0          +0.114  62        0    n/a         89,000
37   power_recovery            6         routed      +0.184 (s)      0 (s)      +0.112  53        0    1.38        89,000
38   power_recovery            6         routed      +0.416          0          +0.133  52        0    1.37        89,000
39   release_1_3               6         sign-off    +0.184 (s)      0 (s)      +0.112  53        0    1.38        89,000
40   release_1_3               6         sign-off    +0.184 (s)      0 (s)      +0.112  53        0    1.38        89,000
41   spare_cells               6         routed      +0.245          0          +0.100  24        0    1.39        89,000
42   spare_cells               6         routed      +0.282          0          +0.110  39        0    1.40        89,000
43   spare_cells               6         routed      +0.052          0          +0.113  27        0    1.40        89,000
44   spare_cells               6         routed      +0.370 (s)      0 (s)      +0.107  63        0    1.40        89,000
45   spare_cells               6         routed      +0.287 (s)      0 (s)      +0.092  66        0    1.40        89,000
46   spare_cells               6         routed      +0.372          0          +0.116  79        0    1.40        89,000
47   spare_cells               6         routed      +0.338          0          +0.084  121       0    1.40        89,000
48   spare_cells               6         sign-off    +0.485 (s)      0 (s)      +0.109  79        0    1.39        89,000
49   release_1_4               6         sign-off    +0.485 (s)      0 (s)      +0.109  79        0    1.39        89,000
50   release_1_5               6         routed      +0.485 (s)      0 (s)      +0.109  79        0    1.39        89,000
51   release_1_5               6         routed      +0.328 (s)      0 (s)      +0.087  74        0    1.40        89,492
52   release_1_5               6         sign-off    +0.328 (s)      0 (s)      +0.087  74        0    1.40        89,492
===  ========================  ========  ==========  ==============  =========  ======  ========  ===  ==========  =======

Run 6 is the whole sign-off on layout r8, run 7 the layout with the reset
branches (exp2), and run 8 the layout with the SRAM read buffers, the last
design-rule repair and the taller engine regions (exp4, and the same on a
clean checkout). Figures marked (s) are the sign-off's, on its own
extraction, in the functional mode; runs 7 and 8 were judged with
``--only slack,electrical,clocks``. Run 9 is the whole sign-off on the
layout of run 8 with the port buffers (commit 87b68eb); its shift-mode
slack was -0.79 ns (recovery from the reset pins).

Run 15 is the whole sign-off on the kept plan c5 (commit 420d2fb), and
runs 16 and 17 the same floorplan at placement densities of 0.46 and 0.50,
judged by the flow's own figures and the clock report. Run 18 is release
1.0, the whole sign-off in its release form from a clean checkout of
commit c6ea574, which ended SIGNOFF PASS.

Run 24 is the release 1.2 change (``eco_saturating_counters``) on release
1.1's layout, judged with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,frozen,equiv,goals
--record``, which wrote its figures to ``runs/signoff.csv``. The change
routes incrementally, so it has no global routing overflow of its own. The
trials t1 to t5 of its record ran the stage alone. Run 25 is release 1.2,
``make signoff`` from a clean checkout of commit 1f2fed2 with the change's
sign-off in its release form, which ended SIGNOFF PASS; its overflow is
that of the rebuilt release 1.1 layout. Run 26 is ``signoff run
signoff/penobscot_sqm_eco.toml --release`` in the same folder after it,
which also ended SIGNOFF PASS.

Runs 27 to 31 are release 1.3's development layouts (Layout run: power
recovery), with the flow's own figures at the end of the ECO stage in the
functional mode on its own extraction; each has the sign-off's power check
(``--only power``) or clock report on the kit's extraction as its record
says. Run 27 is the folded RTL with release 1.2's flow (155.5 mW), run 28
the new clock network (147.1 mW), run 29 the same at placement density
0.46 for the tree's second placement, run 30 run 28 with the data-path
power recovery (146.8 mW), run 31 run 30 on the outline with ten rows
fewer, and run 32 run 31 with the clock gates in front of idle enable
registers (141.9 mW). Runs 33 and 34 are ``make signoff`` from clean
checkouts of commits 0d69834 and 8552d01 (``runs/release_1_3.rst``); both
passed every own report and left the power goal open, so neither is a
release. Runs 35 to 38 are the fourth attempt (Layout run: power recovery,
section 8): run 35 run 32's build files with the leaf-balance window at
0.35 ns (140.4 mW), run 36 the new RTL with that window (136.7 mW), run 37
the new RTL with the 0.33 ns window on the release placement, built with 8
threads as ``make signoff`` builds it and judged with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions`` (137.5
mW; run again with ``--record``, which wrote ``runs/signoff.csv``), and
run 38 the same at placement density 0.46 for the tree's second placement,
judged by the flow's figures and the clock report. Run 39 is release 1.3,
``make signoff`` with the sign-off in its release form from a clean
checkout of commit d0e9bad, which ended SIGNOFF PASS with every own report
passing; its layout is run 37's (the same DEF SHA-256). Run 40 is
``signoff run signoff/penobscot_sqm.toml --release`` in the same folder
after it, which also ended SIGNOFF PASS.

Runs 41 to 47 are release 1.4's development layouts (Layout run: spare
cells): run 41 the first spare groups with their gate enables tied low on
996 rows, run 42 the groups kept compact and clear of the keep-out (judged
with ``--only structure,equiv,rtl,size,placement,clocks,slack,electrical,
crossings,constrained``, all passed; the power check was stopped), run 43
the gate enable from each group's reset register, run 44 the same on 1,001
rows (judged with ``--only structure,equiv,rtl,placement,clocks,slack,
electrical,power,goals,constrained``: electrical failed on two state SRAM
data pins, power 139.70 mW), run 45 with the ECO's slew margin, the Gray
pointer stitch and the trunk sizing (``--only bench,placement,slack,
electrical,power,goals,clocks``, all passed, power 139.46 mW), run 46 with
the spare gates on existing leaves, the release candidate (power 138.52
mW, ``--only power``), and run 47 run 46's flow at placement density 0.46.
Run 46's flow on 996 rows held 58.10% and, at density 0.46, 57.96%. Run
48 is run 46's layout judged with ``--only bench,size,placement,routing,
power,slack,exceptions,constrained,electrical,clocks,goals --record``
(all passed, power 138.52 mW), which wrote ``runs/signoff.csv``. Run 49 is
release 1.4, ``make signoff`` with the sign-off in its release form from a
clean checkout of commit fef060d (``runs/release_1_4.rst``); its layout is
run 46's (the same DEF SHA-256).

Runs 50 to 52 belong to release 1.5 (``runs/release_1_5.rst``). Run 50 is
release 1.4's layout built again (run 46's DEF SHA-256) and extracted with
``--only slack``, on which the Gray pointer report was run before and after
its correction. Run 51 is the repaired shared unit's layout, judged with
``--only macros,grid,routing,sdc,constrained,exceptions,slack,electrical,
size,bench,placement,power,goals --record`` (13 passed, power 138.89 mW),
which wrote ``runs/signoff.csv``. Run 52 is release 1.5, ``make signoff``
with the sign-off in its release form from a clean checkout of commit
bde63d1; its layout is run 51's (the same DEF SHA-256).

Runs 10 to 14 are the freeze outline's trials fp7, c2, c3, c4 and c5 of
``floorplan_freeze``. Run 10 was judged with ``--only
slack,electrical,clocks`` (its setup and hold figures are the worst over
both modes and all corners); the others carry the flow's own figures at the
end of routing, on its own extraction. Overflow is the last figure of
global routing, before detailed routing, for every layout run.

2 Records
=========

The records are listed below.

=========================  ====================================================
Record                     Decision
=========================  ====================================================
trial_synthesis            cell count at 10 engines, and ``N_ENGINES`` = 6
first_placement            outline 1,800 x 2,640 um at 6 engines; engine register
                           response registered
layout_clock_gates         clock gate copies at their register groups
layout_tree_corner         the tree built at the slow corner alone
layout_clock_balance       early leaves padded to the latest
first_full_pass            reset branches, SRAM read buffers, taller regions,
                           RTL freeze and the 58% outline
full_pass_2                the whole sign-off on the landed layout: SIGNOFF OPEN
handoff_views              hand-off SPEF from the sign-off extraction, derated
                           clock-to-output arcs in the timing views
clock_tree_cause           tree buffers kept out of the engine regions set the
                           core_clk insertion, skew and clock slews
clock_trunk                core_clk trunk to quarter taps, left off for its skew
                           and clock slews
floorplan_freeze           SRAM columns, engine bands, cleared SRAM rows, region
                           groups dissolved before the tree
full_pass_3                the whole sign-off on the freeze floorplan: every
                           check passed but crossings and record, both faults
                           of the configuration; density kept at 0.42
release_1_0                release 1.0 from a clean checkout: SIGNOFF PASS
clock_tree_structure       core_clk built by the flow to a fixed shape, since
                           the tree builder's tree swung by 2 ns between
                           neighbouring placements
outline_58                 outline of 3,995 sites for 57.7%, SRAM strips sized
                           by the pins they carry
release_1_1                release 1.1 from a clean checkout, the sign-off
                           record renewed, then the release-form run
eco_saturating_counters    release 1.2 as an ECO on release 1.1's layout: cone
                           transfer, repair of the new logic only, two
                           routing rounds
release_1_2                release 1.2 from a clean checkout in one run: the
                           change's sign-off in release form and every own
                           report with its failing case
power_recovery             release 1.3's clock network and sizing for power,
                           the outline ten rows lower
release_1_3                release 1.3 from a clean checkout: SIGNOFF PASS in
                           release form, every own report passed (two earlier
                           candidates missed the power goal)
spare_cells                release 1.4's spare cell groups, the Gray pointer
                           stitch, the trunk sizing and the outline back to
                           1,001 rows
release_1_4                release 1.4 from a clean checkout: SIGNOFF PASS in
                           release form
release_1_5                the shared unit's two repairs, the Gray pointer
                           spread as a bus-skew check takes it, and release
                           1.5 from a clean checkout
=========================  ====================================================
