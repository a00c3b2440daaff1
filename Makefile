# -----------------------------------------------------------------------------
# Makefile
# Rideau-TNR build from RTL to sign-off
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON    ?= design.json
BUILD_DIR      ?= build/flow
SIGNOFF_CONFIG ?= signoff/rideau_tnr.toml
THREADS        ?= 4
SIGNOFF_OUT    ?= build/signoff/rideau_tnr

include tools/tools.mk

# =============================================================================
# Folders and files
# =============================================================================
SYNTH_DIR   := $(BUILD_DIR)/synth
PNR_DIR     := $(BUILD_DIR)/pnr
STAMP_DIR   := $(BUILD_DIR)/stamps
RESULTS_DIR := $(PNR_DIR)/results/asap7/rideau_tnr/base
LOG_DIR     := $(PNR_DIR)/logs/asap7/rideau_tnr/base

NETLIST       := $(SYNTH_DIR)/rideau_tnr.v
FLOORPLAN_ODB := $(RESULTS_DIR)/2_floorplan.odb
PLACED_ODB    := $(RESULTS_DIR)/3_3_place_gp.odb
FLOORPLAN_DEF := $(BUILD_DIR)/floorplan.def
PLACED_DEF    := $(BUILD_DIR)/placed.def
PLACED_NETLIST := $(BUILD_DIR)/placed.v
PICTURE       := $(BUILD_DIR)/placement.png
CTS_ODB       := $(RESULTS_DIR)/4_cts.odb
ROUTE_ODB     := $(RESULTS_DIR)/5_route.odb
FINAL_ODB     := $(RESULTS_DIR)/6_final.odb
FINAL_DEF     := $(BUILD_DIR)/final.def
FINAL_GDS     := $(BUILD_DIR)/final.gds
FINAL_NETLIST := $(BUILD_DIR)/final.v
LAYOUT_PICTURE := $(BUILD_DIR)/layout.png
VIEWS_DIR     := $(BUILD_DIR)/views

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PNR_DIR)) \
         SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS)
ORFS_KEEP_SYNTH = -o $(abspath $(RESULTS_DIR))/1_2_yosys.v -o $(abspath $(RESULTS_DIR))/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final views signoff ci-flow equiv check-floorplan test-check-floorplan \
        test-check-supply early clean FORCE

# =============================================================================
# Content stamps
# =============================================================================

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# is redone on a change of content and never on a date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc
FLOORPLAN_INPUTS = $(NETLIST) flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl constraints/func.sdc
PLACE_INPUTS     = $(FLOORPLAN_ODB) flow/config.mk flow/scan_stitch.tcl flow/check_constraints.tcl
CTS_INPUTS       = $(PLACED_ODB) flow/config.mk flow/cts_prepare.tcl flow/cts_finish.tcl constraints/func.sdc
ROUTE_INPUTS     = $(CTS_ODB) flow/config.mk
FINAL_INPUTS     = $(ROUTE_ODB) flow/config.mk flow/final_prepare.tcl flow/check_supply.tcl

$(STAMP_DIR)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(STAMP_DIR)/floorplan.sha: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(STAMP_DIR)/place.sha: $(FLOORPLAN_ODB) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(STAMP_DIR)/cts.sha: $(PLACED_ODB) FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(STAMP_DIR)/route.sha: $(CTS_ODB) FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(STAMP_DIR)/final.sha: $(ROUTE_ODB) FORCE
	$(call content_stamp,$(FINAL_INPUTS))

# =============================================================================
# Synthesis
# =============================================================================
synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(call run_synth,$(DESIGN_JSON),constraints/func.sdc,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# =============================================================================
# Floorplan, taps and power grid
# =============================================================================
floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_ODB): $(STAMP_DIR)/floorplan.sha
	rm -rf $(RESULTS_DIR) $(LOG_DIR) $(PNR_DIR)/reports $(PNR_DIR)/objects
	$(ORFS) synth
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan

$(FLOORPLAN_DEF): $(FLOORPLAN_ODB)
	STAGE_ODB=$< STAGE_DEF=$@ $(call run_pnr,flow/write_def.tcl) > $@.log 2>&1

# =============================================================================
# Global placement and scan stitch
# =============================================================================
place: $(PLACED_DEF) $(PICTURE)

$(PLACED_ODB): $(STAMP_DIR)/place.sha $(FLOORPLAN_ODB)
	rm -f $(RESULTS_DIR)/3_*
	$(ORFS) $(ORFS_KEEP_SYNTH) $(abspath $(PLACED_ODB))

$(PLACED_DEF): $(PLACED_ODB)
	STAGE_ODB=$< STAGE_DEF=$@ $(call run_pnr,flow/write_def.tcl) > $@.log 2>&1

$(PLACED_NETLIST): $(PLACED_ODB)
	STAGE_ODB=$< STAGE_NETLIST=$@ $(call run_pnr,flow/write_netlist.tcl) > $@.log 2>&1

# OpenROAD's save_image wrote no file on this machine (GUI-0078), so the
# picture is drawn by KLayout from the same DEF.
$(PICTURE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(abspath $<) -rd png_file=$(abspath $@) > $@.log 2>&1
	test -s $@

# =============================================================================
# Clock tree
# =============================================================================
cts: $(CTS_ODB) $(BUILD_DIR)/timing_cts.log $(BUILD_DIR)/clock_cts.txt

# Resizing and detailed placement run in this stage too, ahead of the tree.
$(CTS_ODB): $(STAMP_DIR)/cts.sha $(PLACED_ODB)
	rm -f $(RESULTS_DIR)/3_4_* $(RESULTS_DIR)/3_5_* $(RESULTS_DIR)/3_place.* $(RESULTS_DIR)/4_*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(abspath $(PLACED_ODB)) $(abspath $(CTS_ODB))

$(BUILD_DIR)/timing_cts.log: $(CTS_ODB)
	STAGE_ODB=$< STAGE_SDC=constraints/func.sdc STAGE_TREE=1 $(call run_pnr,flow/report_timing.tcl) > $@ 2>&1

$(BUILD_DIR)/clock_cts.txt: $(CTS_ODB)
	STAGE_ODB=$< CLOCK_TABLE=$@ $(call run_pnr,scripts/clock_report.tcl) > $@.log 2>&1

# =============================================================================
# Routing, fill and GDS
# =============================================================================
route: $(ROUTE_ODB)

$(ROUTE_ODB): $(STAMP_DIR)/route.sha $(CTS_ODB)
	rm -f $(RESULTS_DIR)/5_* $(RESULTS_DIR)/route.guide
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(abspath $(CTS_ODB)) -o $(abspath $(RESULTS_DIR))/4_cts.sdc \
	  $(abspath $(ROUTE_ODB)) $(abspath $(RESULTS_DIR))/5_route.sdc

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(LAYOUT_PICTURE) $(BUILD_DIR)/timing_final.log \
       $(BUILD_DIR)/clock_final.txt

$(FINAL_ODB): $(STAMP_DIR)/final.sha $(ROUTE_ODB)
	rm -f $(RESULTS_DIR)/6_*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(abspath $(ROUTE_ODB)) -o $(abspath $(RESULTS_DIR))/5_route.sdc finish

$(FINAL_DEF): $(FINAL_ODB)
	STAGE_ODB=$< STAGE_DEF=$@ $(call run_pnr,flow/write_def.tcl) > $@.log 2>&1

$(FINAL_GDS): $(FINAL_ODB)
	cp $(RESULTS_DIR)/6_final.gds $@

$(FINAL_NETLIST): $(FINAL_ODB)
	cp $(RESULTS_DIR)/6_final.v $@

$(BUILD_DIR)/timing_final.log: $(FINAL_ODB)
	STAGE_ODB=$< STAGE_SDC=constraints/func.sdc STAGE_SPEF=$(RESULTS_DIR)/6_final.spef \
	  $(call run_pnr,flow/report_timing.tcl) > $@ 2>&1

$(BUILD_DIR)/clock_final.txt: $(FINAL_ODB)
	STAGE_ODB=$< STAGE_SPEF=$(RESULTS_DIR)/6_final.spef CLOCK_TABLE=$@ \
	  $(call run_pnr,scripts/clock_report.tcl) > $@.log 2>&1

$(LAYOUT_PICTURE): $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(abspath $<) -rd png_file=$(abspath $@) \
	  -rd width=800 > $@.log 2>&1
	test -s $@

# =============================================================================
# Hand-off views
# =============================================================================
VIEW_FILES = $(VIEWS_DIR)/rideau_tnr.lef $(VIEWS_DIR)/rideau_tnr_slow.lib $(VIEWS_DIR)/rideau_tnr_fast.lib \
             $(VIEWS_DIR)/rideau_tnr.spef $(VIEWS_DIR)/rideau_tnr_func.sdc $(VIEWS_DIR)/rideau_tnr_shift.sdc \
             $(VIEWS_DIR)/rideau_tnr.v $(VIEWS_DIR)/rideau_tnr.gds

views: $(VIEW_FILES)

$(VIEWS_DIR)/rideau_tnr.lef: $(FINAL_ODB)
	mkdir -p $(@D)
	STAGE_ODB=$< VIEW_LEF=$@ $(call run_pnr,flow/write_abstract.tcl) > $@.log 2>&1

# The timing models are written without the port drivers, which would be
# counted into every arc, and one corner to a session.
$(VIEWS_DIR)/func_undriven.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/rideau_tnr_%.lib: $(FINAL_ODB) $(VIEWS_DIR)/func_undriven.sdc
	STAGE_ODB=$< STAGE_SPEF=$(RESULTS_DIR)/6_final.spef STAGE_SDC=$(VIEWS_DIR)/func_undriven.sdc VIEW_CORNER=$* \
	  VIEW_LIB=$@ $(call run_pnr,flow/write_timing_view.tcl) > $@.log 2>&1

$(VIEWS_DIR)/rideau_tnr_%.sdc: $(FINAL_ODB) constraints/%.sdc
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_SPEF=$(RESULTS_DIR)/6_final.spef STAGE_SDC=constraints/$*.sdc VIEW_SDC=$@ \
	  $(call run_pnr,flow/write_mode_sdc.tcl) > $@.log 2>&1

$(VIEWS_DIR)/rideau_tnr.spef: $(FINAL_ODB)
	mkdir -p $(@D)
	cp $(RESULTS_DIR)/6_final.spef $@

$(VIEWS_DIR)/rideau_tnr.v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rideau_tnr.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Sign-off
# =============================================================================
signoff: final views check-floorplan
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)

# =============================================================================
# Checks
# =============================================================================
CHECK_FLOORPLAN = CHECK_CONFIG=flow/config.mk CHECK_PACKAGE=rtl/tnr_pkg.sv \
                  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_floorplan.log 2>&1 || \
	  { grep -E "^(PASS|FAIL)" $(BUILD_DIR)/check_floorplan.log; exit 1; }
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_placed.log 2>&1 || \
	  { grep -E "^(PASS|FAIL)" $(BUILD_DIR)/check_placed.log; exit 1; }
	grep -hE "^(PASS|FAIL)" $(BUILD_DIR)/check_floorplan.log $(BUILD_DIR)/check_placed.log

# The bad case must fail, and for the reason that it was written for.
test-check-floorplan:
	mkdir -p $(BUILD_DIR)
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_bad.log 2>&1
	grep -q "^FAIL keep-out: 1 instances inside monitor_intruder" $(BUILD_DIR)/check_bad.log
	! CHECK_DEF=tests/cases/macros_bad.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_macros_bad.log 2>&1
	grep -q "^FAIL macros: 1 overlapping pairs" $(BUILD_DIR)/check_macros_bad.log

# The floorplan with one tap's supply pin taken off must fail.
test-check-supply: $(FLOORPLAN_ODB)
	! STAGE_ODB=$(FLOORPLAN_ODB) $(call run_pnr,tests/cases/supply_open.tcl) > $(BUILD_DIR)/check_supply_bad.log 2>&1
	grep -q "check_supply: 1 supply pins unconnected" $(BUILD_DIR)/check_supply_bad.log

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/early

equiv: $(PLACED_NETLIST) $(NETLIST)
	$(call run_equiv,$(realpath $(BUILD_DIR))/equiv,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES))

ci-flow: place check-floorplan test-check-floorplan test-check-supply early equiv

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/pnr $(BUILD_DIR)/stamps $(BUILD_DIR)/equiv $(BUILD_DIR)/early \
	  $(BUILD_DIR)/views $(BUILD_DIR)/*.def $(BUILD_DIR)/*.v $(BUILD_DIR)/*.gds $(BUILD_DIR)/*.png \
	  $(BUILD_DIR)/*.log $(BUILD_DIR)/*.txt
