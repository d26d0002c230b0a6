# ============================================================================
# pnr.mk : laypnr under the flow scripts
# ============================================================================
# Included by the top Makefile after tools.mk, run from the repository root.

FLOW_HOME   ?= /opt/orfs/flow
LAYPNR      ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

# The stock flow runs every stage on laypnr. Its database can only be read
# by laypnr again, so scripts that other tools read go through DEF.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and delays a small tree to match a later one and spare hold cells, which
# pushes the lane trees past their 3.5 ns insertion limit. Copies of the
# clock gates and buffers above clkbuf_1 took the core tree from 5.27 to
# 5.18 ns and its skew from 1.57 to 1.27 ns at the slow corner.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.45 -no_tree_balance \
  -clone_clock_gates -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

PNR_MAKE += CTS_ARGS="$(PNR_CTS_ARGS)"

# A Tcl script of OpenROAD commands on a laypnr database
PNR_TCL = $(LAYPNR) -no_init -threads $(PNR_THREADS) -exit
