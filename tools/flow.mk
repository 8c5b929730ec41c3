# Synthesis, layout and equivalence targets for each level (tools/README.rst)

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
# detailed routing may take eight threads on a quiet machine; runs repeat
# only at the same count
ROUTE_THREADS ?= 8
LAYPNR ?= $(shell command -v laypnr)
GATESYN ?= $(shell command -v gatesyn)
EQCHECK ?= $(shell command -v eqcheck)
PYTHON ?= python3

comma := ,
empty :=
space := $(empty) $(empty)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

# synthesis libraries at SS: RVT, LVT and SLVT, SRAM views last (their unit is ns)
SYNTH_VT ?= RVT LVT SLVT
SYNTH_EFFORT ?= high
SRAMS := fakeregfile_64x64 fakeram7_64x256 fakeram7_256x34
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach sram,$(SRAMS),$(NLDM)/$(sram).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(subst VT,,$(SYNTH_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# DFFHQx4 and the other flops without a scan twin are barred, as are the scan
# flops and clock gates, which come only from the scan swap and the RTL.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

define level_flow
$(1)_BUILD ?= $(BUILD)/$(1)
$(1)_FILES ?= flow/$(1)/files.f
$(1)_SDC ?= constraints/$(1).sdc
$(1)_SOURCES = $$(wildcard $$(shell grep -v '^\#' $$($(1)_FILES)))
$(1)_RESULTS = $$($(1)_BUILD)/orfs/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_BUILD)/orfs/logs/asap7/$(1)/base
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) WORK_HOME=$$(abspath $$($(1)_BUILD)/orfs) \
  OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(THREADS) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_BUILD)/synth/$(1).v) \
  $$(if $$($(1)_CTS_ARGS),CTS_ARGS="$$($(1)_CTS_ARGS)")

# synthesis
$$($(1)_BUILD)/synth/$(1).v: $$($(1)_SOURCES) $$($(1)_FILES) $$($(1)_SDC) tools/synth.tcl
	mkdir -p $$(@D)
	MODE=func SYNTH_THREADS=$$(THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_LIBS="$$(SYNTH_LIBS)" SYNTH_LEFS="$$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	  $$(GATESYN) tools/synth.tcl $(1) $$($(1)_FILES) $$($(1)_SDC) $$(@D) > $$(@D)/synth.log 2>&1 \
	  || { tail -40 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^cells|^registers|^area' $$(@D)/synth.log

.PHONY: synth-$(1) floorplan-$(1) place-$(1) gpl-$(1) check-$(1) ci-$(1) abstract-$(1) image-$(1) eqcheck-$(1) \
  cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) layout-$(1) views-$(1)
synth-$(1): $$($(1)_BUILD)/synth/$(1).v

# layout stages, a database after each; every target reruns all of its stages
floorplan-$(1): synth-$(1)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

gpl-$(1):
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-$(1): gpl-$(1)
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and routing, a database after each stage. The ECO reads the
# filled database and writes the one that finishing reads.
cts-$(1):
	$$($(1)_ORFS) do-4_1_cts do-4_cts

grt-$(1):
	$$($(1)_ORFS) do-5_1_grt

route-$(1):
	$$($(1)_ORFS) NUM_CORES=$$(ROUTE_THREADS) do-5_2_route
	$$($(1)_ORFS) do-5_3_fillcell

eco-$(1):
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$$($(1)_ORFS) do-5_route.sdc

# Final database, DEF and GDS, with the pin shapes copied onto the drawn
# metal, as sign-off and the level above read them
final-$(1):
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $$($(1)_BUILD)/final
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final/$(1).def
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_BUILD)/final/$(1).odb
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_BUILD)/final/$(1).v
	klayout -zz -rd in_gds=$$($(1)_RESULTS)/6_final.gds -rd out_gds=$$($(1)_BUILD)/final/$(1).gds \
	  -r flow/common/pin_shapes.py

# the whole layout from synthesis, one stage after the other
layout-$(1): floorplan-$(1)
	for stage in place cts grt route eco final views; do \
	  $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $$$$stage-$(1) || exit 1; \
	done

# Views for the level above: the abstract, and one Liberty file a corner,
# each written in a session with that corner alone
views-$(1):
	mkdir -p $$($(1)_BUILD)/views
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=views_lef \
	  ABSTRACT_STAGE=6_final ABSTRACT_LEF=$$(abspath $$($(1)_BUILD)/views/$(1).lef)
	$$(foreach corner,slow:SS typical:TT fast:FF, \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/write_timing_view.tcl) \
	    RUN_LOG_NAME_STEM=views_$$(lastword $$(subst :, ,$$(corner))) CORNERS=$$(firstword $$(subst :, ,$$(corner))) \
	    VIEW_SDC=$$(abspath $$($(1)_SDC)) VIEW_LIB=$$(abspath $$($(1)_BUILD)/views/$(1)_$$(lastword $$(subst :, ,$$(corner))).lib) \
	    || exit 1;)

# placed database: checks, DEF for the early sign-off, picture, abstract
check-$(1):
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_STAGE=2_floorplan CHECK_GRID=1 \
	  CHECK_DEF=$$(abspath $$($(1)_BUILD)/$(1)_floorplan.def) CHECK_SDC_LOG=$$(abspath $$($(1)_LOGS)/1_synth.log)
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed \
	  CHECK_STAGE=$$(or $$(STAGE),3_3_place_gp) CHECK_TIMING=1 \
	  CHECK_ROWS=$$(if $$(filter 3_5% 3_place,$$(STAGE)),1,0) CHECK_GRID=$$(if $$(filter 3_5% 3_place,$$(STAGE)),1,0) \
	  CHECK_DEF=$$(abspath $$($(1)_BUILD)/$(1)_placed.def) CHECK_SDC_LOG=$$(abspath $$($(1)_LOGS)/1_synth.log)

# CI goes on past global placement to the legal placement, which costs half a
# minute and lets the rows, the grid and the keep-outs be judged too.
ci-$(1): floorplan-$(1)
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) place-$(1)
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) check-$(1) STAGE=3_place
	$$(PYTHON) scripts/check_floorplan.py $(1) --def $$($(1)_BUILD)/$(1)_placed.def \
	  --floorplan-def $$($(1)_BUILD)/$(1)_floorplan.def
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) abstract-$(1) STAGE=3_place
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) eqcheck-$(1) STAGE=3_place

abstract-$(1):
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  ABSTRACT_STAGE=$$(or $$(STAGE),2_floorplan) ABSTRACT_LEF=$$(abspath $$($(1)_BUILD)/abstract/$(1).lef)

# IMAGE=route draws the final DEF instead of the placed one
image-$(1):
	IMAGE_DEF=$$(abspath $$(if $$(filter route,$$(IMAGE)),$$($(1)_BUILD)/final/$(1).def,$$($(1)_BUILD)/$(1)_placed.def)) \
	  IMAGE_PNG=$$(abspath runs/$(1)_$$(or $$(IMAGE),place).png) \
	  IMAGE_LEFS="$$(SYNTH_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $$(THREADS) flow/common/save_image.tcl

# equivalence of the last netlist of the flow with the RTL, scan_en held at 0
# and the scan outputs taken off both sides
eqcheck-$(1):
	rm -rf $$($(1)_BUILD)/eqcheck && mkdir -p $$($(1)_BUILD)/eqcheck/in
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_STAGE=$$(or $$(STAGE),3_3_place_gp) NETLIST_OUT=$$(abspath $$($(1)_BUILD)/eqcheck/layout.v)
	$$(PYTHON) tools/strip_ports.py scan_out $$($(1)_BUILD)/eqcheck/layout.v $$($(1)_BUILD)/eqcheck/in/net.v
	$$(GATESYN) ref --top $(1) $$(foreach lib,$$(SYNTH_LIBS),--lib $$(lib)) --remove-port scan_out \
	  -o $$($(1)_BUILD)/eqcheck/in/ref.v --findings $$($(1)_BUILD)/eqcheck/in/ref.found \
	  $$(shell grep -v '^\#' $$($(1)_FILES)) > $$($(1)_BUILD)/eqcheck/ref.log 2>&1
	cp -r $$($(1)_BUILD)/synth/hints $$($(1)_BUILD)/eqcheck/in/hints
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(strip $$(SYNTH_LIBS)))|" \
	  tools/eqcheck.yaml.in > $$($(1)_BUILD)/eqcheck/job.yaml
	cd "$$$$(realpath $$($(1)_BUILD)/eqcheck)" && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; exit $$$$status
endef

# The layout tool's tree builder spends skew on timing unless it is bounded,
# and sign-off holds the port registers to 30 ps of the mean clock arrival.
# These flags replace the flow's own tree settings, so the buffers are named
# again. The tree's nets get no non-default rule: by default the upper half
# of the levels got double spacing, and the trunks of the queue SRAMs' gated
# clocks cross the band at the replay SRAM's foot, whose gcells global
# routing fills to their last track (runs/d2d_link_route.rst, trials A48 and
# A49).
d2d_link_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 20 -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

$(eval $(call level_flow,d2d_link))
