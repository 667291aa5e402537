FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CONFIG := signoff/rpt_tracker.toml
JOBS ?= 8

design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
SIM_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: all bench debug model ci ci-function ci-flow ci-early signoff lint

all: bench

# RTL BENCH
bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff-bench

# Quick build for debugging one run by hand: build/debug/Vrpt_tracker_tb +test=NAME
debug: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	mkdir -p build/debug
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module rpt_tracker_tb \
	  -Mdir build/debug/obj $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) -o ../Vrpt_tracker_tb

lint:
	verilator --lint-only -Wall --top-module rpt_tracker $(RTL_FILES) $(SIM_MODELS)

# MODELS
model:
	model/run.sh

include flow/flow.mk
include flow/eco.mk
include flow/views.mk

# CI
# Function checks and the flow through placement run side by side; the early sign-off then reads the placed database.
ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-early
	@echo "ci: 3 passed, 0 failed"

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 5 --out build/signoff-ci-function

ci-flow: flow-ci

ci-early:
	signoff run $(CONFIG) --early $(CI_DB) --out build/signoff-ci-early

# SIGN-OFF
# Every result is rebuilt from the committed files up to the GDS, then the sign-off command judges it and
# the project's own checks run on the same databases. Every step runs even if one before it fails; the
# target fails if any does.
OWN_CHECKS := checks checks-test bus-slack reset-xcheck-netlist check-views check-views-test
FINAL_CHECK_ARGS = XCHECK_NETLIST=$(FINAL_RESULTS)/6_final.v SLVT_DB=$(FINAL_RESULTS)/6_final.odb \
  SCAN_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_DB=$(FINAL_RESULTS)/6_final.odb BUS_DB=$(FINAL_RESULTS)/6_final.odb

# The timing ECO makes the final database from the routed one (its two extractions side by side), and the
# views are built from it ahead of the sign-off run, which compares the committed ones.
signoff: fill
	status=0; \
	$(MAKE) --no-print-directory -j2 eco || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -k --no-print-directory $$check $(FINAL_CHECK_ARGS) || status=1; \
	done; \
	exit $$status

include scripts/checks.mk
