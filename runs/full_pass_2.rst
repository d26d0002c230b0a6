==================================
Second full sign-off pass (run 9)
==================================

The whole sign-off ran on the routed layout of commit 87b68eb (the reset
branches, SRAM read buffers, last design-rule repair, taller engine regions
and port buffers of ``runs/first_full_pass.rst``), in both modes at the
three corners, with ``-j 8 --record``. A first attempt was ended by the
kernel's out-of-memory killer while a CI test ran beside it, and the run
was repeated alone in 87 minutes. It ended SIGNOFF OPEN, and its figures
are in ``runs/signoff.csv``.

The excerpt below is the run's verdict line for every check, with the
failing items of the three open checks shortened.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  bench        19 of 19 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  placement    4 of 4 items passed, 456 s
    PASS  antenna      1 of 1 items passed, 492 s
    PASS  crossings    9 of 9 items passed, 514 s
    PASS  grid         7 of 7 items passed, 574 s
    PASS  parasitics   3 of 3 items passed, 1058 s
    OPEN  electrical   17 of 19 items passed, 1059 s
    OPEN  slack        42 of 45 items passed, 1070 s
    PASS  corners      12 of 12 items passed, 1076 s
    PASS  macros       11 of 11 items passed, 1480 s
    PASS  exceptions   3 of 3 items passed, 1859 s
    PASS  gatesim      22 of 22 items passed, 1860 s
    OPEN  clocks       38 of 40 items passed, 1860 s
    PASS  constrained  19 of 19 items passed, 1860 s
    PASS  sdc          27 of 27 items passed, 1861 s
    PASS  power        8 of 8 items passed, 1984 s
    PASS  ir           2 of 2 items passed, 2272 s
    PASS  rtl          7 of 7 items passed, 2431 s
    PASS  routing      6 of 6 items passed, 3042 s
    PASS  mutants      2 of 2 items passed, 3130 s
    PASS  lvs          11 of 11 items passed, 3316 s
    PASS  drc          3 of 3 items passed, 5066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
          fail slew/func/ss_100C_1v60: 20 pins over; worst clkbuf_0__000571__copy28/A 1.222 ns (at most 0.75), g_engine[3].u_engine.u_partials.u_gate_part
          fail slew/shift/ss_100C_1v60: 20 pins over; worst clkbuf_0__000571__copy28/A 1.222 ns (at most 0.75), g_engine[3].u_engine.u_partials.u_gate_par
          fail setup/func/ss_100C_1v60: -0.028692 ns (at least 0), g_engine[4].u_engine.g_context[0].u_context.l1_freq[0]$_DFF_PP0_/Q to g_engine[4].u_eng
          fail recovery/shift/ss_100C_1v60: -0.78895 ns (at least 0), core_rst_n to g_engine[0].u_engine.g_context[1].u_context.u_pcode.x2a[5]$_DFF_PP1_/S
          fail setup/shift/ss_100C_1v60: -0.34874 ns (at least 0), core_rst_n to g_engine[0].u_engine.g_context[1].u_context.u_gate_chip.u_cell_copy11/GAT
          fail slew/func/tt_025C_1v80: 211.45 ps (at most 150), g_engine[3].u_engine.u_drain.sram_write_data[7]$_DFF_P_/CLK; 1887 of 26117 pins over
          fail slew/shift/tt_025C_1v80: 211.45 ps (at most 150), g_engine[3].u_engine.u_drain.sram_write_data[7]$_DFF_P_/CLK; 1887 of 26117 pins over
    SIGNOFF OPEN penobscot_sqm (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item is listed in ``signoff/pending``. The project's own
reports on the same layout gave core_clk 6.09 to 7.05 ns of insertion and
0.96 ns of skew at the slow corner (2.23 to 2.55 ns and 0.32 ns at the
fast corner) on the sign-off extraction, Gray pointers at most 1.238 ns
with 0.444 ns of bit spread, and 59.7% utilization; these were measured on
a clean clone of the same commit (``make clock-report``, ``make
gray-report`` and ``make utilization`` on its CI build).
