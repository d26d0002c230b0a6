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
