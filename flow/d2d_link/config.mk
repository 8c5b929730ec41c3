# d2d_link layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = d2d_link
export DESIGN_NICKNAME = d2d_link
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# libraries: slow corner, RVT, LVT and SLVT, SRAM views
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Setup is repaired at SS and hold at FF in one session. The SRAM views are
# typical only, so the same file stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file, so the override keeps ours.
# DFFHQx4 and the other flops without a scan twin are barred, and the scan
# flops and clock gates come only from the scan swap and the RTL. The weak
# xp cells stay barred, except the HB delay cells, which pad a hold path with
# fewer cells than buffers do. They cut the hold cells after the tree by about
# a third.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* \
  INV*xp*_ASAP7* MAJ*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# constraints; the flow drops SDC_FILE after synthesis, so the clock tree
# step finds the file under its own name
export SDC_FILE = $(PROJECT_DIR)/constraints/d2d_link.sdc
export LINK_SDC = $(SDC_FILE)
export MODE = flow

# floorplan
export DIE_AREA = 0 0 74.304 92.88
export CORE_AREA = 0.54 0.54 73.764 92.34
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/pre_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# clock tree
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Global routing weighs no net by its slack: with the weights, the band at
# the replay SRAM's foot kept a track over its capacity that the router did
# not move out of it (runs/d2d_link_route.rst, trials A57 and A58). The
# repairs after global routing and the ECO still time every path.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
  -critical_nets_percentage 0

# finishing; the SRAM views have no layout, fakeregfile included
export GDS_ALLOW_EMPTY = fake.*
