FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow

# The platform sets DONT_USE_CELLS after the design config is read, so the list goes on the command line.
# DFFHQx4 has no scan twin and is kept out of synthesis.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place flow-ci flow-image check-floorplan check-floorplan-test

# STAGES
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Any ORFS target, to restart from one step: make flow-do-3_3_place_gp, make flow-clean_place
flow-%:
	$(ORFS) $*

# CHECKS
check-floorplan: place
	openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on a placed database with a turned bank, a pin on the wrong edge and a broken chain.
check-floorplan-test: place
	openroad -exit -no_splash tests/cases/floorplan_bad.tcl
	CHECK_DB=build/flow/check/floorplan_bad.odb openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > build/flow/check/floorplan_bad.log 2>&1; test $$? -ne 0
	grep -q "bank 4 is R0" build/flow/check/floorplan_bad.log
	grep -q "pin ret_in_valid is on the west side" build/flow/check/floorplan_bad.log
	grep -q "scan chain 0 is broken" build/flow/check/floorplan_bad.log

flow-ci: place check-floorplan check-floorplan-test

# LAYOUT PICTURE
flow-image: place
	openroad -exit -no_splash flow/save_image.tcl
	klayout -zz -r flow/save_image.py -rd def_file=build/flow/3_place.def -rd png_file=build/flow/rpt_tracker_placed.png
