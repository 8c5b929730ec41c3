# Metal-only ECOs on the release databases, run by laypnr under
# OpenROAD-flow-scripts (tools/README.rst)

# make eco-metal-LEVEL ECO=NAME applies eco/NAME.tcl to LEVEL's database in
# $(BUILD). The variant's folder $(BUILD)/eco/NAME is laid out like $(BUILD),
# so that sign-off reads it with build set to it.

ECO ?=
ECO_RELEASE := 2.5
ECO_SUMS := eco/base-$(ECO_RELEASE).sha256
# 1 accepts a base other than the release's, and the variant says so
ECO_TRIAL_BASE ?= 0
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_VARIANT = eco_$(ECO)
ECO_SIGNOFF_JOBS ?= 4

# The router's result repeats only at the same thread count.
ECO_THREADS := 4
# The router's antenna cure may add diodes and repeaters, which a metal-only
# change can't take: bridges alone.
ECO_ROUTE_ARGS := -bridge_antennas

ECO_SIGNOFF_VARS = -D grade=$(GRADE) -D period=$(PERIOD) -D build=$(ECO_BUILD)

.PHONY: eco-trial eco-refusal eco-base-sums eco-top-timing

# $(1) level, $(2) its flow's make call, $(3) its base results, $(4) its base build folder
define eco_level
.PHONY: eco-metal-$(1) eco-metal-stage-$(1) eco-signoff-$(1)
eco-metal-$(1): eco-metal-stage-$(1)

eco-metal-stage-$(1):
	@test -n "$$(ECO)" -a -f "eco/$$(ECO).tcl" || { echo "eco: ECO=NAME names a patch eco/NAME.tcl"; exit 1; }
	note="$$$$($$(PYTHON) eco/base_sums.py check --build $$(BUILD) --level $(1) --sums $$(ECO_SUMS) \
	  --release $$(ECO_RELEASE) --results $(3) $$(if $$(filter 1,$$(ECO_TRIAL_BASE)),--trial))" \
	  || { echo "$$$$note"; exit 1; }; \
	echo "$$$$note"; \
	rm -rf $$(dir $$(abspath $(3)))$$(ECO_VARIANT) $$(ECO_BUILD)/$(1); \
	$(2) FLOW_VARIANT=$$(ECO_VARIANT) NUM_CORES=$$(ECO_THREADS) run \
	  RUN_SCRIPT=$$(abspath flow/common/eco_metal.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_PATCH=$$(abspath eco/$$(ECO).tcl) ECO_BASE_VARIANT=base ECO_BASE_NOTE="$$$$note" \
	  ECO_ROUTE_ARGS="$$(ECO_ROUTE_ARGS)" \
	  || { rm -rf $$(dir $$(abspath $(3)))$$(ECO_VARIANT); exit 1; }; \
	mkdir -p $$(ECO_BUILD)/$(1)/final && echo "$$$$note" > $$(ECO_BUILD)/$(1)/final/base.txt
	test -s $$(dir $$(abspath $(3)))$$(ECO_VARIANT)/6_1_fill.odb
	$(2) FLOW_VARIANT=$$(ECO_VARIANT) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $$(dir $$(abspath $(3)))$$(ECO_VARIANT)/6_final.def $$(ECO_BUILD)/$(1)/final/$(1).def
	cp $$(dir $$(abspath $(3)))$$(ECO_VARIANT)/6_final.odb $$(ECO_BUILD)/$(1)/final/$(1).odb
	cp $$(dir $$(abspath $(3)))$$(ECO_VARIANT)/6_final.v $$(ECO_BUILD)/$(1)/final/$(1).v
	cp $$(dir $$(abspath $(3)))$$(ECO_VARIANT)/6_final.spef $$(ECO_BUILD)/$(1)/final/$(1).spef
	ln -sfn $$(abspath $(4)/synth) $$(ECO_BUILD)/$(1)/synth

eco-signoff-$(1):
	signoff run signoff/$(1)_eco.toml $$(ECO_SIGNOFF_VARS) -D base=$$(BUILD) -j $$(ECO_SIGNOFF_JOBS) \
	  --out $$(ECO_BUILD)/signoff/$(1)
endef

$(eval $(call eco_level,d2d_link,$$(d2d_link_ORFS),$$(d2d_link_RESULTS),$$(d2d_link_BUILD)))
$(eval $(call eco_level,d2d_top,$$(TOP_ORFS),$$(TOP_RESULTS),$$(TOP_BUILD)))

# The partition's GDS with its pin shapes on the drawn metal, and its views
# for the top, one corner a session, as views-d2d_link writes them. The rest
# of the variant's folder is the base's top, so that the top can be timed on
# the patched partition.
eco-metal-d2d_link: ECO_LINK_RESULTS = $(dir $(abspath $(d2d_link_RESULTS)))$(ECO_VARIANT)
eco-metal-d2d_link:
	klayout -zz -rd in_gds=$(ECO_LINK_RESULTS)/6_final.gds -rd out_gds=$(ECO_BUILD)/d2d_link/final/d2d_link.gds \
	  -r flow/common/pin_shapes.py
	mkdir -p $(ECO_BUILD)/d2d_link/views
	$(d2d_link_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=views_lef ABSTRACT_STAGE=6_final ABSTRACT_LEF=$(abspath $(ECO_BUILD)/d2d_link/views/d2d_link.lef)
	$(foreach corner,slow:SS typical:TT fast:FF, \
	  $(d2d_link_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/write_timing_view.tcl) \
	    RUN_LOG_NAME_STEM=views_$(lastword $(subst :, ,$(corner))) CORNERS=$(firstword $(subst :, ,$(corner))) \
	    VIEW_SDC=$(abspath $(d2d_link_SDC)) \
	    VIEW_LIB=$(abspath $(ECO_BUILD)/d2d_link/views/d2d_link_$(lastword $(subst :, ,$(corner))).lib) \
	    || exit 1;)
	mkdir -p $(ECO_BUILD)/d2d_top
	ln -sfn $(abspath $(TOP_BUILD)/synth) $(ECO_BUILD)/d2d_top/synth
	ln -sfn $(abspath $(TOP_BUILD)/final) $(ECO_BUILD)/d2d_top/final

# The top's GDS holds the partitions merged, and the rest of the variant's
# folder is the base's partition with its sign-off report.
eco-metal-d2d_top:
	cp $(dir $(abspath $(TOP_RESULTS)))$(ECO_VARIANT)/6_final.gds $(ECO_BUILD)/d2d_top/final/d2d_top.gds
	ln -sfn $(abspath $(d2d_link_BUILD)) $(ECO_BUILD)/d2d_link
	mkdir -p $(ECO_BUILD)/signoff
	ln -sfn $(abspath $(BUILD)/signoff/d2d_link) $(ECO_BUILD)/signoff/d2d_link

# The top's timing and flat timing on a patched partition, with the base's
# top: after eco-metal-d2d_link and eco-signoff-d2d_link of the same ECO.
# Both run, and the target fails if either did.
eco-top-timing:
	status=0; \
	signoff run signoff/d2d_top.toml $(ECO_SIGNOFF_VARS) --only timing -j $(ECO_SIGNOFF_JOBS) \
	  --out $(ECO_BUILD)/signoff/d2d_top || status=1; \
	$(MAKE) --no-print-directory top-flat BUILD=$(ECO_BUILD) || status=1; \
	exit $$status

# Both levels' trial patches, each signed off in its own folder, and the top
# timed on the patched partition. Each level's steps stop at the first that
# fails, and the target fails if any did. The patches were written for
# release 2.4's databases, so the base check holds them to that release's
# sums, and they run on a build of its commit alone.
ECO_TRIAL_RELEASE := 2.4

eco-trial:
	status=0; \
	{ $(MAKE) eco-metal-d2d_link ECO=trial_d2d_link ECO_RELEASE=$(ECO_TRIAL_RELEASE) && \
	  $(MAKE) eco-signoff-d2d_link ECO=trial_d2d_link && \
	  $(MAKE) eco-top-timing ECO=trial_d2d_link; } || status=1; \
	{ $(MAKE) eco-metal-d2d_top ECO=trial_d2d_top ECO_RELEASE=$(ECO_TRIAL_RELEASE) && \
	  $(MAKE) eco-signoff-d2d_top ECO=trial_d2d_top; } || status=1; \
	exit $$status

# The stage must refuse a patch that moves a cell, and write nothing, and
# the base check must refuse a database whose sums differ.
eco-refusal:
	mkdir -p $(BUILD)/eco
	! $(MAKE) eco-metal-d2d_link ECO=bad_moved_cell > $(BUILD)/eco/refusal.log 2>&1
	grep -H "ECO-0010.*refused" $(BUILD)/eco/refusal.log
	test ! -e $(BUILD)/eco/bad_moved_cell/d2d_link/final
	test ! -e $(dir $(abspath $(d2d_link_RESULTS)))eco_bad_moved_cell/6_1_fill.odb
	$(PYTHON) eco/base_sums.py write --build $(BUILD) --sums $(BUILD)/eco/changed.sha256 --release $(ECO_RELEASE)
	sed -i '/d2d_link.def$$/s/^./x/' $(BUILD)/eco/changed.sha256
	! $(PYTHON) eco/base_sums.py check --build $(BUILD) --level d2d_link --sums $(BUILD)/eco/changed.sha256 \
	  --release $(ECO_RELEASE)
	@echo "eco: both refusals seen"

# sums of the release's base databases, from a build of the release commit
eco-base-sums:
	$(PYTHON) eco/base_sums.py write --build $(BUILD) --sums $(ECO_SUMS) --release $(ECO_RELEASE) \
	  $(if $(BASE_COMMIT),--commit $(BASE_COMMIT))
