# Tools of the d2d_top flow: gatesyn for synthesis, laypnr under
# OpenROAD-flow-scripts for the layout

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_SYNTH = gatesyn tools/top_synth.tcl
TOP_PNR = /usr/local/bin/laypnr
TOP_THREADS ?= 4

# The tree builder spends skew on timing unless it is bounded. These flags
# replace the flow's own tree settings.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# laypnr's repair pads ends that meet hold narrowly, against coupling
# (RSZ-9495); the top's ECO keeps to the ends under its own margin.
ECO_REPAIR_ARGS = -hold_missed_only
# The repairs after the tree and at global routing do the same. With the
# padding, global routing's repair added about 690 hold buffers, most of
# them in the corridors beside the write buffer SRAMs, on ends that already
# met the 10 ps margin; without it, 46 (runs/d2d_top_route.rst). The
# global-route hook (top_global_route.tcl) passes the option on there.
TREE_REPAIR_ARGS = -hold_missed_only

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/d2d_top/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
  OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) LINK_LEF=$(abspath $(LINK_LEF)) \
  LINK_LIB_SLOW="$(abspath $(LINK_LIB_SLOW))" LINK_LIB_FAST="$(abspath $(LINK_LIB_FAST))" \
  LINK_GDS="$(abspath $(LINK_GDS))" LINK_CLOCK="$(abspath $(LINK_CLOCK))" CTS_ARGS="$(TOP_CTS_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/top_global_route.tcl ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
  TREE_REPAIR_ARGS="$(TREE_REPAIR_ARGS)" \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD))/synth/d2d_top.v

# a script of the project's in the layout tool, on a saved stage
TOP_RUN = $(TOP_ORFS) run
