FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CHECKS_WORK := build/checks
CHECKS_RESULTS := build/flow/results/asap7/rpt_tracker/base
CHECKS_TIMEOUT := 3600

# Databases: the starting utilization is read before placement, the others from the latest stage built.
# Any of them can be given on the command line (make check-slvt SLVT_DB=...).
latest_database = $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(addsuffix .odb,$(1)))))
UTILIZATION_DB ?= $(CHECKS_RESULTS)/2_floorplan.odb
SLVT_DB ?= $(call latest_database,3_place 4_cts 5_route 6_final)
SCAN_DB ?= $(call latest_database,3_place 4_cts 5_route 6_final)
CLOCK_DB ?= $(call latest_database,3_place 4_cts 5_route 6_final)
BUS_DB ?= $(call latest_database,4_cts 5_route 6_final)
XCHECK_NETLIST ?= $(lastword $(wildcard $(CHECKS_RESULTS)/1_2_yosys.v $(CHECKS_RESULTS)/6_final.v))

CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv

# The kit has simulation models for RVT cells only. LVT and SLVT cells have the same functions, so a
# netlist is renamed to the RVT models before simulation.
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RVT_NAMES := s/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g

OPENROAD_CHECK = timeout $(CHECKS_TIMEOUT) openroad -exit -no_splash -threads 3

# A simulation passes only on its PASS line. A crash, a time-out or an assertion error in the RTL never does.
judge_simulation = { grep -q '^PASS' $(1) && ! grep -q '^ERROR' $(1); }

.PHONY: checks reset-xcheck reset-xcheck-netlist scan-shift check-utilization check-slvt check-clock bus-slack
.PHONY: checks-test reset-xcheck-test scan-shift-test check-utilization-test check-slvt-test check-clock-test bus-slack-test

checks: reset-xcheck scan-shift check-utilization check-slvt check-clock

# FOUR-STATE RESET SIMULATION
reset-xcheck:
	rm -rf $(CHECKS_WORK)/reset_rtl
	mkdir -p $(CHECKS_WORK)/reset_rtl
	iverilog -g2012 -o $(CHECKS_WORK)/reset_rtl/sim.vvp -s reset_xcheck_tb \
	  $(CHECK_RTL_FILES) $(CHECK_MACRO_MODELS) sim/ICGx1_ASAP7_75t_R.sv tb/reset_xcheck_tb.sv \
	  > $(CHECKS_WORK)/reset_rtl/compile.log 2>&1 || { cat $(CHECKS_WORK)/reset_rtl/compile.log; exit 1; }
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_WORK)/reset_rtl/sim.vvp > $(CHECKS_WORK)/reset_rtl/sim.log 2>&1; tail -n 20 $(CHECKS_WORK)/reset_rtl/sim.log
	$(call judge_simulation,$(CHECKS_WORK)/reset_rtl/sim.log)

# The same bench on a netlist: make reset-xcheck-netlist XCHECK_NETLIST=build/flow/.../6_final.v
reset-xcheck-netlist:
	test -f "$(XCHECK_NETLIST)"
	rm -rf $(CHECKS_WORK)/reset_netlist
	mkdir -p $(CHECKS_WORK)/reset_netlist
	sed -E '$(RVT_NAMES)' $(XCHECK_NETLIST) > $(CHECKS_WORK)/reset_netlist/netlist.v
	iverilog -g2012 -o $(CHECKS_WORK)/reset_netlist/sim.vvp -s reset_xcheck_tb \
	  $(CHECKS_WORK)/reset_netlist/netlist.v $(KIT_MODELS) $(CHECK_MACRO_MODELS) tb/reset_xcheck_tb.sv \
	  > $(CHECKS_WORK)/reset_netlist/compile.log 2>&1 || { cat $(CHECKS_WORK)/reset_netlist/compile.log; exit 1; }
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_WORK)/reset_netlist/sim.vvp > $(CHECKS_WORK)/reset_netlist/sim.log 2>&1; tail -n 20 $(CHECKS_WORK)/reset_netlist/sim.log
	$(call judge_simulation,$(CHECKS_WORK)/reset_netlist/sim.log)

# SCAN SHIFT SIMULATION
# The chains are traced in the database, which is then written as the netlist that is simulated. Scan
# flops are renamed to the bench's wrappers, which delay QN.
define scan_shift
	rm -rf $(2)
	mkdir -p $(2)
	CHECK_DB=$(1) CHECK_OUT=$(2) $(OPENROAD_CHECK) scripts/scan_chains.tcl > $(2)/chains.log 2>&1 || { tail -n 20 $(2)/chains.log; exit 1; }
	grep '^Scan chains' $(2)/chains.log
	sed -E '$(RVT_NAMES); s/\bSDFH(x[1-4])_ASAP7_75t_R\b/SDFH\1_shift/g' $(2)/netlist.v > $(2)/netlist_sim.v
	iverilog -g2012 -o $(2)/sim.vvp -s scan_shift_tb $(2)/netlist_sim.v $(KIT_MODELS) $(CHECK_MACRO_MODELS) \
	  tb/scan_shift_tb.sv > $(2)/compile.log 2>&1 || { tail -n 20 $(2)/compile.log; exit 1; }
	timeout $(CHECKS_TIMEOUT) vvp -n $(2)/sim.vvp +chains=$(2)/chains.txt > $(2)/sim.log 2>&1; tail -n 20 $(2)/sim.log
endef

scan-shift:
	test -f "$(SCAN_DB)"
	$(call scan_shift,$(SCAN_DB),$(CHECKS_WORK)/scan)
	$(call judge_simulation,$(CHECKS_WORK)/scan/sim.log)

# UTILIZATION, SLVT SHARE, CLOCK TREE
check-utilization:
	test -f "$(UTILIZATION_DB)"
	CHECK_DB=$(UTILIZATION_DB) $(OPENROAD_CHECK) scripts/check_utilization.tcl

check-slvt:
	test -f "$(SLVT_DB)"
	CHECK_DB=$(SLVT_DB) $(OPENROAD_CHECK) scripts/check_slvt.tcl

check-clock:
	test -f "$(CLOCK_DB)"
	CHECK_DB=$(CLOCK_DB) $(OPENROAD_CHECK) scripts/check_clock.tcl

# BUS SLACK
# One line per bus segment with its worst setup slack at SS. The bus plan takes its figures from a routed run.
bus-slack:
	test -f "$(BUS_DB)"
	CHECK_DB=$(BUS_DB) $(OPENROAD_CHECK) scripts/bus_slack.tcl

# BAD INPUTS
# Each check must fail on its case in tests/cases, with the message that names the fault.
checks-test: reset-xcheck-test scan-shift-test check-utilization-test check-slvt-test check-clock-test

reset-xcheck-test:
	rm -rf $(CHECKS_WORK)/cases/reset
	mkdir -p $(CHECKS_WORK)/cases/reset
	iverilog -g2012 -o $(CHECKS_WORK)/cases/reset/sim.vvp -s reset_xcheck_tb \
	  $(filter-out rtl/rpt_reset_sync.sv,$(CHECK_RTL_FILES)) tests/cases/reset_xcheck_bad.sv \
	  $(CHECK_MACRO_MODELS) sim/ICGx1_ASAP7_75t_R.sv tb/reset_xcheck_tb.sv > $(CHECKS_WORK)/cases/reset/compile.log 2>&1
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_WORK)/cases/reset/sim.vvp > $(CHECKS_WORK)/cases/reset/sim.log 2>&1
	! $(call judge_simulation,$(CHECKS_WORK)/cases/reset/sim.log)
	grep '^FAIL reset X check' $(CHECKS_WORK)/cases/reset/sim.log
	grep 'fwd_in_ready is unknown' $(CHECKS_WORK)/cases/reset/sim.log

scan-shift-test:
	mkdir -p $(CHECKS_WORK)/cases
	$(OPENROAD_CHECK) tests/cases/scan_shift_bad.tcl
	$(call scan_shift,$(CHECKS_WORK)/cases/scan_shift_bad.odb,$(CHECKS_WORK)/cases/scan)
	! $(call judge_simulation,$(CHECKS_WORK)/cases/scan/sim.log)
	grep '^FAIL scan shift: 1 of 16 chains' $(CHECKS_WORK)/cases/scan/sim.log

check-utilization-test:
	$(OPENROAD_CHECK) tests/cases/utilization_bad.tcl
	CHECK_DB=$(CHECKS_WORK)/cases/utilization_bad.odb $(OPENROAD_CHECK) scripts/check_utilization.tcl \
	  > $(CHECKS_WORK)/cases/utilization.log 2>&1; test $$? -ne 0
	grep '^FAIL utilization' $(CHECKS_WORK)/cases/utilization.log

check-slvt-test:
	$(OPENROAD_CHECK) tests/cases/slvt_bad.tcl
	CHECK_DB=$(CHECKS_WORK)/cases/slvt_bad.odb $(OPENROAD_CHECK) scripts/check_slvt.tcl \
	  > $(CHECKS_WORK)/cases/slvt.log 2>&1; test $$? -ne 0
	grep '^FAIL SLVT share' $(CHECKS_WORK)/cases/slvt.log

# The placed database has no clock tree. Once a tree is built, the check must also fail on it with one
# port register pushed late.
check-clock-test:
	mkdir -p $(CHECKS_WORK)/cases
	CHECK_DB=$(CHECKS_RESULTS)/3_place.odb $(OPENROAD_CHECK) scripts/check_clock.tcl \
	  > $(CHECKS_WORK)/cases/clock_no_tree.log 2>&1; test $$? -ne 0
	grep '^FAIL clock: no clock tree' $(CHECKS_WORK)/cases/clock_no_tree.log
	if [ -f "$(CHECKS_RESULTS)/4_cts.odb" ]; then \
	  CHECK_DB=$(CHECKS_RESULTS)/4_cts.odb $(OPENROAD_CHECK) tests/cases/clock_skew_bad.tcl && \
	  { CHECK_DB=$(CHECKS_WORK)/cases/clock_skew_bad.odb $(OPENROAD_CHECK) scripts/check_clock.tcl \
	      > $(CHECKS_WORK)/cases/clock_skew.log 2>&1; test $$? -ne 0; } && \
	  grep '^FAIL clock' $(CHECKS_WORK)/cases/clock_skew.log; \
	else \
	  echo "check-clock-test: no 4_cts.odb yet, so the skew case was not run"; \
	fi

bus-slack-test:
	test -f "$(BUS_DB)"
	CHECK_DB=$(BUS_DB) CHECK_OUT=$(CHECKS_WORK)/cases/bus_slack_bad.odb $(OPENROAD_CHECK) tests/cases/bus_slack_bad.tcl
	CHECK_DB=$(CHECKS_WORK)/cases/bus_slack_bad.odb $(OPENROAD_CHECK) scripts/bus_slack.tcl \
	  > $(CHECKS_WORK)/cases/bus_slack.log 2>&1; test $$? -ne 0
	grep '^FAIL bus slack: forward_request copy 2 has no capture registers' $(CHECKS_WORK)/cases/bus_slack.log
