# The specification's targets that sign-off does not measure (doc/checks.rst)

PYTHON ?= python3
LINK_FLOORPLAN_DEF ?= $(BUILD)/d2d_link/d2d_link_floorplan.def
TOP_DEF ?= $(BUILD)/d2d_top/final/d2d_top.def
LINK_NETLIST ?= $(BUILD)/d2d_link/final/d2d_link.v
TOP_NETLIST ?= $(BUILD)/d2d_top/final/d2d_top.v
CHECK_LINK_LEF ?= $(firstword $(wildcard $(BUILD)/d2d_link/views/d2d_link.lef $(BUILD)/d2d_link/abstract/d2d_link.lef) \
  $(BUILD)/d2d_link/views/d2d_link.lef)
IR_REPORTS ?= $(BUILD)/signoff/d2d_link/report.json $(BUILD)/signoff/d2d_top/report.json
LINK_DEF ?= $(BUILD)/d2d_link/final/d2d_link.def
# SPARES_DIR=runs writes the reports and pictures that the release keeps
SPARES_DIR ?= $(BUILD)/checks
ifndef SPARES_COMMIT
SPARES_COMMIT := $(shell git rev-parse --short=12 HEAD 2>/dev/null)
endif

.PHONY: check-targets check-utilization check-channels check-slvt check-ir check-cells test-checks \
  check-spares check-spares-d2d_link check-spares-d2d_top

# every check runs, and the target fails if any of them did
check-targets:
	status=0; \
	for check in utilization channels slvt ir cells; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

check-utilization:
	$(PYTHON) scripts/check_targets.py utilization $(LINK_FLOORPLAN_DEF)

check-channels:
	$(PYTHON) scripts/check_targets.py channels $(TOP_DEF) --block-lef $(CHECK_LINK_LEF)

check-slvt:
	$(PYTHON) scripts/check_targets.py slvt $(LINK_NETLIST) --top d2d_link
	$(PYTHON) scripts/check_targets.py slvt $(TOP_NETLIST) --top d2d_top

check-ir:
	$(PYTHON) scripts/check_targets.py ir $(IR_REPORTS)

check-cells:
	$(PYTHON) scripts/check_targets.py cells $(TOP_NETLIST) $(LINK_NETLIST)

# spare-cell groups of both levels, from the routed layouts
check-spares:
	status=0; \
	for level in d2d_link d2d_top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-$$level || status=1; \
	done; \
	exit $$status

check-spares-d2d_link:
	$(PYTHON) scripts/check_spares.py $(LINK_DEF) --keepout-tcl flow/d2d_link/foot_band.tcl foot_band \
	  --report $(SPARES_DIR)/d2d_link_spares.rst --picture $(SPARES_DIR)/d2d_link_spares.png \
	  --exempt $(SPARES_DIR)/d2d_link_spares_exempt.csv \
	  $(if $(SPARES_COMMIT),--commit $(SPARES_COMMIT))

# the plain channels are the gaps beside the outer partitions
check-spares-d2d_top:
	$(PYTHON) scripts/check_spares.py $(TOP_DEF) --lef $(CHECK_LINK_LEF) \
	  --channel u_link0,u_link1 --channel u_link2,u_link3 \
	  --report $(SPARES_DIR)/d2d_top_spares.rst --picture $(SPARES_DIR)/d2d_top_spares.png \
	  --exempt $(SPARES_DIR)/d2d_top_spares_exempt.csv \
	  $(if $(SPARES_COMMIT),--commit $(SPARES_COMMIT))

# the checks above and the simulations, each on its bad inputs
test-checks:
	$(PYTHON) tests/test_checks.py
	$(PYTHON) tests/test_spares.py
