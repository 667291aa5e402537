# HAND-OFF VIEWS
# Every view comes from the final database, which the timing ECO writes. A trial goes to another folder:
# make views VIEWS_DIR=build/h_views
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_NETLIST ?= $(FINAL_RESULTS)/6_final.v
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds

VIEWS_SPEF_CORNERS := ss tt ff
VIEWS_MODEL_CORNERS := ss ff
VIEWS_MODES := func shift

VIEWS_KIT := $(FLOW_HOME)/platforms/asap7
VIEWS_TIMEOUT := 3600
OPENROAD_VIEWS = timeout $(VIEWS_TIMEOUT) openroad -exit -no_splash -threads 2
STA_VIEWS = timeout $(VIEWS_TIMEOUT) sta -no_splash -exit

# Liberty of one corner (SS, TT or FF): the three flavours in use and both SRAMs, as sign-off reads them.
views_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(VIEWS_KIT)/lib/NLDM/fakeram_256x128.lib $(VIEWS_KIT)/lib/NLDM/fakeregfile_128x64.lib

# A failed session shows the end of its log.
views_run = $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

VIEWS := $(addprefix $(VIEWS_DIR)/rpt_tracker,.lef .v .gds $(VIEWS_SPEF_CORNERS:%=_%.spef) \
  $(VIEWS_MODEL_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))

.PHONY: views views-update check-views check-views-lef check-views-model check-views-test
.PHONY: check-views-lef-test check-views-model-test

# Each session holds up to 2.5 GB, so the views are built two at a time whatever the caller's -j.
views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 $(VIEWS)

# The LEF and the Liberty models are committed: after a new final database, copy them over and commit.
views-update: views
	cp $(VIEWS_DIR)/rpt_tracker.lef $(VIEWS_MODEL_CORNERS:%=$(VIEWS_DIR)/rpt_tracker_%.lib) views/

# PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEF are equal. Each is still
# extracted in a session of its own, under its corner's name.
$(VIEWS_DIR)/rpt_tracker_%.spef: $(VIEWS_DB) flow/views_extract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$(call views_upper,$*) VIEWS_RULES=$(VIEWS_KIT)/rcx_patterns.rules \
	  VIEWS_SETRC=$(VIEWS_KIT)/setRC.tcl VIEWS_SPEF=$@ $(OPENROAD_VIEWS) flow/views_extract.tcl, \
	  $(VIEWS_DIR)/logs/extract_$*.log)

# ABSTRACT
$(VIEWS_DIR)/rpt_tracker.lef: $(VIEWS_DB) flow/views_lef.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ $(OPENROAD_VIEWS) flow/views_lef.tcl,$(VIEWS_DIR)/logs/lef.log)

# CONSTRAINTS
# Both modes are written at SS, each with its own reference registers (views_constraints.tcl).
$(VIEWS_DIR)/rpt_tracker_func.sdc: $(VIEWS_DIR)/rpt_tracker_ss.spef constraints/func.sdc flow/views_constraints.tcl
	$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,SS)" VIEWS_SPEF=$< VIEWS_MODE=func \
	  VIEWS_MODE_SDC=constraints/func.sdc VIEWS_SDC=$@ $(OPENROAD_VIEWS) flow/views_constraints.tcl, \
	  $(VIEWS_DIR)/logs/constraints_func.log)

$(VIEWS_DIR)/rpt_tracker_shift.sdc: $(VIEWS_DIR)/rpt_tracker_ss.spef constraints/shift.sdc flow/views_constraints.tcl
	$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,SS)" VIEWS_SPEF=$< VIEWS_MODE=shift \
	  VIEWS_MODE_SDC=constraints/shift.sdc VIEWS_SDC=$@ $(OPENROAD_VIEWS) flow/views_constraints.tcl, \
	  $(VIEWS_DIR)/logs/constraints_shift.log)

# TIMING MODELS
# The models are written from the functional constraints without port drivers and loads. write_timing_model
# counts a driving cell into every arc, the clock port's too (about 25 ps). It also moves the port loads
# aside without reducing the extracted nets again, so a set_load would stay in every output table.
$(VIEWS_DIR)/model_func.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	sed -E '/^\s*set_(driving_cell|load)\b/d' $< > $@

$(VIEWS_DIR)/rpt_tracker_%.lib: $(VIEWS_DIR)/rpt_tracker_%.spef $(VIEWS_DIR)/model_func.sdc flow/views_model.tcl
	$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,$(call views_upper,$*))" VIEWS_SPEF=$< \
	  VIEWS_CORNER=$(call views_upper,$*) VIEWS_MODEL_SDC=$(VIEWS_DIR)/model_func.sdc VIEWS_LIB=$@ \
	  $(OPENROAD_VIEWS) flow/views_model.tcl,$(VIEWS_DIR)/logs/model_$*.log)

# NETLIST AND LAYOUT
# Both are written by the flow from the same database.
$(VIEWS_DIR)/rpt_tracker.v: $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rpt_tracker.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# CHECKS
# The committed views are checked by default: make check-views VIEWS_LEF=build/views/rpt_tracker.lef
VIEWS_LEF ?= views/rpt_tracker.lef
VIEWS_MODEL_DIR ?= views
VIEWS_CHECK := $(VIEWS_DIR)/check

check-views: check-views-lef check-views-model

# The RTL's ports come from the elaborated top, with the SRAM and clock gate models in place of the kit's cells.
$(VIEWS_CHECK)/rtl_ports.v: $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(VIEWS_CHECK)
	yosys -q -l $(VIEWS_CHECK)/rtl_ports.log -p "read_slang --top rpt_tracker $(RTL_FILES) $(SIM_MODELS); \
	  hierarchy -top rpt_tracker; blackbox rpt_tracker; write_verilog -blackboxes $@"

check-views-lef: $(VIEWS_CHECK)/rtl_ports.v
	test -f $(VIEWS_LEF)
	VIEWS_LEF=$(VIEWS_LEF) VIEWS_PORTS=$< VIEWS_TECH_LEF=$(VIEWS_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(OPENROAD_VIEWS) scripts/views_check_lef.tcl

# Flat timing of the extracted database at one corner, one line per port. It does not depend on the model,
# so the model check and its bad case share it.
$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS_DIR)/rpt_tracker_%.spef scripts/views_check_model.tcl
	mkdir -p $(VIEWS_CHECK)
	$(call views_run,VIEWS_ROLE=flat VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,$(call views_upper,$*))" \
	  VIEWS_SPEF=$< VIEWS_CORNER=$(call views_upper,$*) VIEWS_FLAT=$@ $(OPENROAD_VIEWS) scripts/views_check_model.tcl,$(VIEWS_CHECK)/flat_$*.log)

check-views-model: $(VIEWS_MODEL_CORNERS:%=$(VIEWS_CHECK)/flat_%.tsv)
	status=0; \
	for corner in $(VIEWS_MODEL_CORNERS); do \
	  VIEWS_ROLE=model VIEWS_MODEL=$(VIEWS_MODEL_DIR)/rpt_tracker_$$corner.lib VIEWS_FLAT=$(VIEWS_CHECK)/flat_$$corner.tsv \
	    VIEWS_WORK=$(VIEWS_CHECK)/model_$$corner $(STA_VIEWS) scripts/views_check_model.tcl || status=1; \
	done; \
	exit $$status

# BAD INPUTS
# Each check must fail on its case in tests/cases, with the messages that name the faults.
check-views-test: check-views-lef-test check-views-model-test

check-views-lef-test: $(VIEWS_CHECK)/rtl_ports.v
	mkdir -p $(VIEWS_CHECK)/cases
	VIEWS_LEF=views/rpt_tracker.lef VIEWS_BAD_LEF=$(VIEWS_CHECK)/cases/lef_bad.lef tclsh tests/cases/views_lef_bad.tcl
	VIEWS_LEF=$(VIEWS_CHECK)/cases/lef_bad.lef VIEWS_PORTS=$< VIEWS_TECH_LEF=$(VIEWS_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(OPENROAD_VIEWS) scripts/views_check_lef.tcl > $(VIEWS_CHECK)/cases/lef_bad.log 2>&1; test $$? -ne 0
	grep '^FAIL LEF pin ret_in_valid is on the west edge' $(VIEWS_CHECK)/cases/lef_bad.log
	grep '^FAIL LEF has no pin for RTL port fwd_in_data\[5\]' $(VIEWS_CHECK)/cases/lef_bad.log
	grep '^FAIL LEF leaves M5 open over' $(VIEWS_CHECK)/cases/lef_bad.log

check-views-model-test: $(VIEWS_CHECK)/flat_ff.tsv
	mkdir -p $(VIEWS_CHECK)/cases
	VIEWS_MODEL=views/rpt_tracker_ff.lib VIEWS_SLOW_MODEL=views/rpt_tracker_ss.lib \
	  VIEWS_BAD_MODEL=$(VIEWS_CHECK)/cases/model_bad_ff.lib tclsh tests/cases/views_model_bad.tcl
	VIEWS_ROLE=model VIEWS_MODEL=$(VIEWS_CHECK)/cases/model_bad_ff.lib VIEWS_FLAT=$(VIEWS_CHECK)/flat_ff.tsv \
	  VIEWS_WORK=$(VIEWS_CHECK)/cases/model_ff $(STA_VIEWS) scripts/views_check_model.tcl \
	  > $(VIEWS_CHECK)/cases/model_bad.log 2>&1; test $$? -ne 0
	grep '^FAIL model setup of fwd_in_data\[0\]' $(VIEWS_CHECK)/cases/model_bad.log
	grep -m1 '^FAIL model clock to output of fwd_res_data' $(VIEWS_CHECK)/cases/model_bad.log
