==================================================
Hand-off views on the layout of commit 87b68eb
==================================================

The hand-off views were rebuilt from copies of the routed layout of commit
87b68eb (the layout of run 9) with ``make view-spef``, ``make view-sdc``
and ``make view-timing``, on 2 threads, and compared with the routed block
by ``make check-views`` at each corner on the sign-off extraction of that
layout. ``make views`` from a clean checkout, which also runs the flow to
GDS, was not run.

The views that the flow wrote at that commit came from the flow's own
constraints, with the test pins free, and from its single extraction for
both corners. Against the block, the results outputs were up to 0.75 ns
optimistic in setup at the slow corner.

With each corner's own parasitics and the functional constraints, the input
arcs matched within 18 ps, but the clock-to-output arcs were 0.38 to 0.42
ns early in both setup and hold at the slow corner. With the derates taken
off the block they matched within 6 ps, so the model writer leaves the
clock-to-output arcs at nominal delay while its setup, hold and clock tree
figures carry the derates. The open tool's own timing model, written from
the DEF, had the same fault and its setup arcs 0.17 to 0.23 ns optimistic.
``flow/derate_outputs.py`` now applies the constraints' derates to those
arcs.

Views built on the router's own extraction gave ``res_valid`` and
``res_data`` 0.08 to 0.11 ns less clock-to-output delay than the block on
the sign-off extraction, with the input arcs unchanged. The extraction of
the open layout tool from the DEF, with the kit's rules, equals the sign-off
extraction byte for byte after the header, so ``make view-spef`` uses it.

The comparison itself must leave the block's clock ports undriven, as the
views are written. With the constraints' buf_4 on the clock ports, the lane
arcs read 0.2 to 0.5 ns apart at the slow corner.

The table below gives the largest difference between view and block over
the eight probes at the slow corner.

=========================================  ========================  ========================
Views                                      Setup (ns)                Hold (ns)
=========================================  ========================  ========================
as the flow wrote them at 87b68eb          0.749 (``res_data[31]``)  0.089 (``res_data[31]``)
own corner and mode, outputs underated     0.418 (``res_data[31]``)  0.418 (``res_data[31]``)
with the derated outputs                   0.008 (``apb_psel``)      0.018 (``apb_psel``)
=========================================  ========================  ========================

The steps took the times below on 2 threads.

============================  ==========  ===========
Target                        Wall (s)    Peak memory
============================  ==========  ===========
``make view-spef``            319         0.8 GB
``make view-sdc``             19          1.4 GB
``make view-timing``          58          1.0 GB
``make check-views``          32          1.0 GB
``make check-views-fault``    13          1.0 GB
``make phy-timing``           2           0.04 GB
============================  ==========  ===========

A second run of ``make view-files`` as one target took 317 s (1.4 GB) and
gave the same views, check figures and lane slacks. Both fault cases failed
as they must. The fast view checked at the slow
corner differed by up to 5.67 ns, and the abstract without ``res_valid``
was refused. Not checked here: the shift SDC beyond being written, the ports
that no probe covers, and a timing view of the shift mode, which the block
does not hand over.
