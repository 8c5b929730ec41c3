# Layout settings of d2d_top for OpenROAD-flow-scripts
# Paths count from the project's root, where the flow is started.

export DESIGN_NAME = d2d_top
export DESIGN_NICKNAME = d2d_top
export PLATFORM = asap7
export TOP_FLOW_DIR = $(CURDIR)/flow/d2d_top
export COMMON_DIR = $(CURDIR)/flow/common

# constraints; the netlist comes from the make call (SYNTH_NETLIST_FILES)
export SDC_FILE = $(CURDIR)/constraints/d2d_top.sdc
export MODE = flow
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# The platform assigns its own list after this file, so the override keeps
# ours. Flops without a scan twin are barred, and scan flops and clock gates
# come only from the scan swap and the RTL. The full adder is barred as in
# synthesis, since the view writer drops paths through its carry-to-sum arc.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* \
  ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* FAx1*

# partition views: LINK_LEF, and the timing views LINK_LIB_SLOW and
# LINK_LIB_FAST once the partition has them, from the make call
LINK_LEF ?= $(abspath $(BUILD))/d2d_link/views/d2d_link.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(LINK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Setup is repaired at SS and hold at FF in one session. The SRAM views are
# typical only, so the same file stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LINK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LINK_LIB_FAST)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline is frozen (specification, "RTL freeze and the frozen
# outline"): four partitions of 74.304 x 92.88 um, two 4 um channels, a
# 56 um hub and a 1.728 um margin at each end wide, the 2.304 um strip, the
# partition and an 8 um north channel deep, rounded up to whole sites
# (0.054 um) and rows (0.27 um). The figures stand fixed here, so that a
# change to the partition's abstract can't move the die; the floorplan
# check compares the partition's LEF with them.
DIE_SIZE := 364.716 103.41
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_hub.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MACRO_PLACE_HALO = 0 0

# routing layers: signals up to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
# The channel wires are kept from repair before global placement too,
# because timing-driven placement keeps the buffers of its own repair at
# 833 ps, and one of them landed on a channel wire. They are kept from the
# floorplan on as well: with another partition layout's views, the
# floorplan's timing repair put a buffer on one of them
# (runs/d2d_top_route.rst, "the overflow trials").
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/channel_nets.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/channel_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export TIE_SEPARATION = 0

# clock tree
# The flow drops SDC_FILE after synthesis, so the hooks find the file under
# a name of their own.
export TOP_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# finishing: the partitions' GDS merged into the top's, M8 and M9 given the
# resistance of the extraction rules for the drop report
export ADDITIONAL_GDS = $(LINK_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/set_rc_power.tcl

export SKIP_REPORT_METRICS = 1
