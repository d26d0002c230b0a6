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
