# Barberton-D2D: protocol models, both levels' flows, CI and sign-off.
# The tools' own commands stand in tools/; this file names only targets.

THREADS ?= 4
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/grade.mk
include tools/flow.mk
include flow/d2d_top/d2d_top.mk
include tools/sim.mk
include tools/handoff.mk
include scripts/checks.mk
include tools/eco.mk

.PHONY: help model designs ci ci-function ci-early ci-checks signoff

help:
	@echo "GRADE=1.2 (833 ps, the default) or GRADE=1.1 (909 ps) picks the speed grade; each builds into build/GRADE"
	@echo "make model          protocol models (outside CI)"
	@echo "make ci             the checks that CI runs on every landing"
	@echo "make place-d2d_link / place-d2d_top   flow of one level through placement"
	@echo "make layout-d2d_link  the partition from synthesis to GDS and its views"
	@echo "make signoff        every level from a clean checkout, then sign-off"
	@echo "make timing-1.1     timing of the GRADE=1.2 layouts against 909 ps"
	@echo "make handoff        hand-off views of both levels in HANDOFF ($(BUILD)/handoff)"
	@echo "make check-views    the views against the final layouts and a fresh timing run"
	@echo "make latency-netlist  latency and NAK runs of the bench on both final netlists"
	@echo "make eco-metal-LEVEL ECO=NAME  the metal-only ECO eco/NAME.tcl on LEVEL's release database"
	@echo "make eco-trial      the trial patches of both levels, their ECO sign-off and the top on the patched partition"
	@echo "make eco-refusal    the ECO stage refusing a patch that moves a cell"

# protocol models, outside CI
model:
	model/murphi/run.sh

# design descriptions of both grades for sign-off, generated from the RTL folders
designs:
	$(PYTHON) scripts/design_json.py
	git diff --exit-code designs
	test -z "$$(git status --porcelain designs)"

# CI: lock, design, bench, coverage and mutants at both levels, the partition's flow to
# global placement with its equivalence proof, early sign-off of both levels,
# and the project's own checks
ci: designs ci-checks ci-d2d_link ci-early ci-function

# The two levels' function checks run side by side, four cores each.
ci-function:
	mkdir -p $(BUILD)
	signoff run signoff/d2d_link.toml $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_d2d_link > $(BUILD)/ci_function_d2d_link.log 2>&1 & \
	link=$$!; \
	signoff run signoff/d2d_top.toml $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_d2d_top; \
	top=$$?; \
	wait $$link; \
	link=$$?; \
	cat $(BUILD)/ci_function_d2d_link.log; \
	test $$top -eq 0 -a $$link -eq 0

ci-early: top-synth
	signoff run signoff/d2d_link.toml $(SIGNOFF_VARS) --early $(BUILD)/d2d_link/d2d_link_placed.def -j $(THREADS)
	signoff run signoff/d2d_top.toml $(SIGNOFF_VARS) --early $(BUILD)/d2d_top/synth/d2d_top.v -j $(THREADS)

ci-checks:
	$(PYTHON) model/d2d_model.py selftest
	$(PYTHON) tests/test_check_floorplan.py
	$(PYTHON) tests/test_views.py
	$(MAKE) --no-print-directory test-checks
	$(MAKE) --no-print-directory map-latency
	$(MAKE) --no-print-directory link-repairs

# starting utilization of the partition, on the floorplan that ci-d2d_link writes
ci-early: check-utilization

# The partition is rebuilt to GDS with its views for the top, its floorplan
# and placement are written out for the target checks, and it is signed off
# whole. Its sign-off folder is its own, because a run empties it.
.PHONY: signoff-d2d_link
signoff-d2d_link:
	$(MAKE) layout-d2d_link
	$(MAKE) check-d2d_link STAGE=3_place
	$(MAKE) image-d2d_link IMAGE=route
	signoff run signoff/d2d_link.toml $(SIGNOFF_VARS) -j 8 --out $(BUILD)/signoff/d2d_link

# The top is built on the partition's final views and GDS, then signed off,
# and the project's own checks run on both levels' final layouts. Every step
# runs, and the target fails if any of them did.
.PHONY: signoff-d2d_top signoff-checks
signoff-d2d_top:
	$(MAKE) top-synth top-floorplan top-place top-layout
	signoff run signoff/d2d_top.toml $(SIGNOFF_VARS) -j 8 --out $(BUILD)/signoff/d2d_top

signoff-checks:
	status=0; \
	for check in scan-shift reset-sim check-targets check-spares top-flat top-bus-plan check-views latency-netlist \
	  link-repairs-netlist map-latency link-repairs; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) signoff-d2d_link || status=1; \
	$(MAKE) signoff-d2d_top || status=1; \
	$(MAKE) signoff-checks || status=1; \
	$(if $(filter 1.2,$(GRADE)),$(MAKE) timing-1.1 || status=1;) \
	exit $$status

# The 1.1 GHz grade on the 1.2 GHz grade's layouts: sign-off's timing checks
# of both levels against 909 ps and that grade's budgets, each in a folder of
# its own.
.PHONY: timing-1.1
timing-1.1:
	signoff run signoff/d2d_link.toml -D grade=1.1 -D period=909 -D build=$(BUILD) --only timing -j 8 \
	  --out $(BUILD)/signoff/d2d_link_909
	signoff run signoff/d2d_top.toml -D grade=1.1 -D period=909 -D build=$(BUILD) --only timing -j 8 \
	  --out $(BUILD)/signoff/d2d_top_909
