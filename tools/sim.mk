# Scan shift, four-state reset, gate-level latency and map latency runs in Poppy (tools/README.rst)

POPPY ?= poppy
THREADS ?= 4
PYTHON ?= python3
CHECKS_BUILD ?= $(BUILD)/checks
POPPY_NETLIST = $(POPPY) sim -nospecify --threads $(THREADS)
POPPY_RTL = $(POPPY) sim --threads $(THREADS)

# final netlists by default; point these at a placed netlist while the flow is short of it
LINK_NETLIST ?= $(BUILD)/d2d_link/final/d2d_link.v
TOP_NETLIST ?= $(BUILD)/d2d_top/final/d2d_top.v
RESET_RTL ?= rtl/d2d_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/hub/*.sv) \
  $(wildcard rtl/link/*.sv) rtl/d2d_top.sv

# The bench is written and run even when the trace finds a broken chain, so
# that the simulation shows the break as well. Arguments: top, netlists,
# chains, folder.
define scan_shift_run
	rm -rf $(4) && mkdir -p $(4)
	$(PYTHON) scripts/scan_shift.py prepare --top $(1) --netlist $(2) --chains $(3) --out $(4); traced=$$?; \
	test -f $(4)/files.f && $(POPPY_NETLIST) -f $(4)/files.f --top scan_shift_tb > $(4)/sim.log 2>&1; \
	simulated=$$?; test $$simulated -eq 0 || tail -5 $(4)/sim.log; \
	$(PYTHON) scripts/scan_shift.py judge --top $(1) --out $(4) --log $(4)/sim.log; judged=$$?; \
	test $$traced -eq 0 -a $$simulated -eq 0 -a $$judged -eq 0
endef

# Arguments: --rtl FILES or --netlist FILES, folder, simulator command.
define reset_run
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/reset_sim.py prepare $(1) --out $(2) && \
	{ $(3) -f $(2)/files.f --top reset_sim_tb > $(2)/sim.log 2>&1; simulated=$$?; \
	  test $$simulated -eq 0 || tail -5 $(2)/sim.log; \
	  $(PYTHON) scripts/reset_sim.py judge --out $(2) --log $(2)/sim.log && test $$simulated -eq 0; }
endef

.PHONY: scan-shift scan-shift-d2d_link scan-shift-d2d_top scan-shift-case reset-sim reset-sim-rtl \
  reset-sim-netlist reset-sim-case latency-netlist map-latency link-repairs link-repairs-netlist

scan-shift: scan-shift-d2d_link scan-shift-d2d_top

scan-shift-d2d_link:
	$(call scan_shift_run,d2d_link,$(LINK_NETLIST),4,$(CHECKS_BUILD)/scan_shift_d2d_link)

scan-shift-d2d_top:
	$(call scan_shift_run,d2d_top,$(TOP_NETLIST) $(LINK_NETLIST),8,$(CHECKS_BUILD)/scan_shift_d2d_top)

# one netlist given by the caller (CASE_TOP, CASE_NETLIST, CASE_CHAINS, CASE_OUT), for tests/
scan-shift-case:
	$(call scan_shift_run,$(CASE_TOP),$(CASE_NETLIST),$(CASE_CHAINS),$(CASE_OUT))

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	$(call reset_run,--rtl $(RESET_RTL),$(CHECKS_BUILD)/reset_sim_rtl,$(POPPY_RTL))

reset-sim-netlist:
	$(call reset_run,--netlist $(TOP_NETLIST) $(LINK_NETLIST),$(CHECKS_BUILD)/reset_sim_netlist,$(POPPY_NETLIST))

# RTL given by the caller (CASE_RTL, CASE_OUT), for tests/
reset-sim-case:
	$(call reset_run,--rtl $(CASE_RTL),$(CASE_OUT),$(POPPY_RTL))

# The top-level bench's latency and NAK runs on both levels' final netlists
# together, in four states from X, with the kit's cell models renamed for
# each threshold voltage. Inner links are u_link1 and u_link2.
LATENCY_BUILD ?= $(CHECKS_BUILD)/latency_netlist
LATENCY_BENCH = tb/d2d_tb_pkg.sv tb/d2d_tb_far.sv tb/d2d_tb.sv
LATENCY_PERIOD_NS ?= $(PERIOD_NS)
LATENCY_GOALS = $(shell $(PYTHON) -c 'import tomllib; \
  goals = {goal["figure"]: goal.get("max") for goal in tomllib.load(open("signoff/d2d_top.limits.toml", "rb"))["goal"]}; \
  print(goals["bench_request_latency_cycles"], goals["bench_nak_replay_cycles"])')

latency-netlist:
	rm -rf $(LATENCY_BUILD) && mkdir -p $(LATENCY_BUILD)
	test -n "$(word 2,$(LATENCY_GOALS))"
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import netlist; \
	  missing, _ = netlist.write_cell_models(netlist.used_cells(netlist.read_netlists(sys.argv[2:])), sys.argv[1]); \
	  missing and sys.exit(f"no cell model for {missing}")' $(LATENCY_BUILD)/cells.v $(TOP_NETLIST) $(LINK_NETLIST)
	for file in $(abspath $(LATENCY_BUILD)/cells.v $(wildcard models/*.v) rtl/d2d_pkg.sv $(LINK_NETLIST) \
	  $(TOP_NETLIST) $(LATENCY_BENCH)); do echo $$file; done > $(LATENCY_BUILD)/files.f
	status=0; \
	for test in latency nak; do \
	  $(POPPY_NETLIST) -f $(LATENCY_BUILD)/files.f --top tb +test=$$test +period_ns=$(LATENCY_PERIOD_NS) \
	    > $(LATENCY_BUILD)/$$test.log 2>&1 || status=1; \
	  test "$$(tail -1 $(LATENCY_BUILD)/$$test.log)" = "BENCH PASS" || { status=1; tail -5 $(LATENCY_BUILD)/$$test.log; }; \
	done; \
	awk -v latency_limit=$(word 1,$(LATENCY_GOALS)) -v nak_limit=$(word 2,$(LATENCY_GOALS)) -v status=$$status ' \
	  /^latency link [0-9]+: read [0-9]+, write [0-9]+ cycles$$/ { \
	    link = $$3 + 0; worst = ($$5 + 0 > $$7 + 0) ? $$5 + 0 : $$7 + 0; \
	    if (link == 1 || link == 2) { inner = (worst > inner) ? worst : inner; inner_seen++ } \
	    else { outer = (worst > outer) ? worst : outer; outer_seen++ } } \
	  /^FIGURE nak_replay_cycles / { nak = $$3 + 0; nak_seen = 1 } \
	  END { \
	    if (inner_seen != 2 || outer_seen != 2 || !nak_seen) { print "latency-netlist: FAIL, figures missing from the logs"; exit 1 } \
	    printf "request latency: inner links %d cycles, outer links %d cycles (limit %d)\n", inner, outer, latency_limit; \
	    printf "NAK to first replayed beat: %d cycles (limit %d)\n", nak, nak_limit; \
	    failed = status || inner > latency_limit || outer > latency_limit || nak > nak_limit; \
	    print "latency-netlist: " (failed ? "FAIL" : "PASS"); exit failed }' \
	  $(LATENCY_BUILD)/latency.log $(LATENCY_BUILD)/nak.log

# Read latency around map SRAM accesses on the RTL, with the ASAP7 clock gate's
# model. The figures are printed, and the run fails unless the log ends in
# BENCH PASS.
MAP_LATENCY_BUILD ?= $(CHECKS_BUILD)/map_latency
MAP_LATENCY_BENCH = tb/d2d_tb_pkg.sv tb/d2d_tb_far.sv tb/d2d_tb_map_latency.sv

map-latency:
	rm -rf $(MAP_LATENCY_BUILD) && mkdir -p $(MAP_LATENCY_BUILD)
	$(PYTHON) -c 'import re, sys; sys.path.insert(0, "scripts"); import netlist; \
	  used = {cell for path in sys.argv[2:] for cell in re.findall(r"\b\w+_ASAP7_75t_\w+\b", open(path).read())}; \
	  missing, _ = netlist.write_cell_models(used, sys.argv[1]); \
	  missing and sys.exit(f"no cell model for {missing}")' $(MAP_LATENCY_BUILD)/cells.v $(RESET_RTL)
	for file in $(abspath $(MAP_LATENCY_BUILD)/cells.v $(RESET_RTL) $(wildcard models/*.v) $(MAP_LATENCY_BENCH)); do \
	  echo $$file; done > $(MAP_LATENCY_BUILD)/files.f
	$(POPPY_RTL) -f $(MAP_LATENCY_BUILD)/files.f --top tb_map_latency > $(MAP_LATENCY_BUILD)/sim.log 2>&1; \
	  simulated=$$?; grep '^FIGURE map_latency_' $(MAP_LATENCY_BUILD)/sim.log; \
	  test $$simulated -eq 0 -a "$$(tail -1 $(MAP_LATENCY_BUILD)/sim.log)" = "BENCH PASS" || \
	  { grep -E '^ERROR|^BENCH' $(MAP_LATENCY_BUILD)/sim.log | head -20; exit 1; }
	@echo "map-latency: PASS"

# Link protocol bench on the RTL, every case, with the clock gate's cell
# model. LINK_REPAIRS_RTL lists the RTL in compile order and can name another
# tree's files. The NAK figure is printed, and the run fails unless the log
# ends in BENCH PASS.
LINK_REPAIRS_BUILD ?= $(CHECKS_BUILD)/link_repairs
LINK_REPAIRS_RTL ?= $(RESET_RTL)
LINK_REPAIRS_BENCH = tb/d2d_tb_pkg.sv tb/d2d_tb_link_repairs.sv

link-repairs:
	rm -rf $(LINK_REPAIRS_BUILD) && mkdir -p $(LINK_REPAIRS_BUILD)
	$(PYTHON) -c 'import re, sys; sys.path.insert(0, "scripts"); import netlist; \
	  used = {cell for path in sys.argv[2:] for cell in re.findall(r"\b\w+_ASAP7_75t_\w+\b", open(path).read())}; \
	  missing, _ = netlist.write_cell_models(used, sys.argv[1]); \
	  missing and sys.exit(f"no cell model for {missing}")' $(LINK_REPAIRS_BUILD)/cells.v $(LINK_REPAIRS_RTL)
	for file in $(abspath $(LINK_REPAIRS_BUILD)/cells.v $(LINK_REPAIRS_RTL) $(wildcard models/*.v) $(LINK_REPAIRS_BENCH)); do \
	  echo $$file; done > $(LINK_REPAIRS_BUILD)/files.f
	$(POPPY_RTL) -f $(LINK_REPAIRS_BUILD)/files.f --top tb_link_repairs +test=all > $(LINK_REPAIRS_BUILD)/sim.log 2>&1; \
	  simulated=$$?; grep '^FIGURE nak_replay_in_replay_cycles ' $(LINK_REPAIRS_BUILD)/sim.log; \
	  test $$simulated -eq 0 -a "$$(tail -1 $(LINK_REPAIRS_BUILD)/sim.log)" = "BENCH PASS" || \
	  { grep '^ERROR' $(LINK_REPAIRS_BUILD)/sim.log | head -20; grep -E '^case |^BENCH' $(LINK_REPAIRS_BUILD)/sim.log; exit 1; }
	@echo "link-repairs: PASS"

# The bench's NAK cases on both levels' final netlists, in four states from X,
# as latency-netlist runs them.
LINK_REPAIRS_NETLIST_BUILD ?= $(CHECKS_BUILD)/link_repairs_netlist

link-repairs-netlist:
	rm -rf $(LINK_REPAIRS_NETLIST_BUILD) && mkdir -p $(LINK_REPAIRS_NETLIST_BUILD)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import netlist; \
	  missing, _ = netlist.write_cell_models(netlist.used_cells(netlist.read_netlists(sys.argv[2:])), sys.argv[1]); \
	  missing and sys.exit(f"no cell model for {missing}")' $(LINK_REPAIRS_NETLIST_BUILD)/cells.v $(TOP_NETLIST) $(LINK_NETLIST)
	for file in $(abspath $(LINK_REPAIRS_NETLIST_BUILD)/cells.v $(wildcard models/*.v) rtl/d2d_pkg.sv $(LINK_NETLIST) \
	  $(TOP_NETLIST) $(LINK_REPAIRS_BENCH)); do echo $$file; done > $(LINK_REPAIRS_NETLIST_BUILD)/files.f
	$(POPPY_NETLIST) -f $(LINK_REPAIRS_NETLIST_BUILD)/files.f --top tb_link_repairs +test=nak_in_replay \
	  +period_ns=$(LATENCY_PERIOD_NS) > $(LINK_REPAIRS_NETLIST_BUILD)/sim.log 2>&1; \
	  simulated=$$?; grep '^FIGURE nak_replay_in_replay_cycles ' $(LINK_REPAIRS_NETLIST_BUILD)/sim.log; \
	  test $$simulated -eq 0 -a "$$(tail -1 $(LINK_REPAIRS_NETLIST_BUILD)/sim.log)" = "BENCH PASS" || \
	  { grep '^ERROR' $(LINK_REPAIRS_NETLIST_BUILD)/sim.log | head -20; grep -E '^case |^BENCH' $(LINK_REPAIRS_NETLIST_BUILD)/sim.log; exit 1; }
	@echo "link-repairs-netlist: PASS"
