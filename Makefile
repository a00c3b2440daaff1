# -----------------------------------------------------------------------------
# Makefile
# Rideau-TNR build from RTL through global placement
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON    ?= design.json
BUILD_DIR      ?= build/flow
SIGNOFF_CONFIG ?= signoff/rideau_tnr.toml
THREADS        ?= 8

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

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PNR_DIR)) \
         SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS)
ORFS_KEEP_SYNTH = -o $(abspath $(RESULTS_DIR))/1_2_yosys.v -o $(abspath $(RESULTS_DIR))/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow equiv check-floorplan test-check-floorplan early clean FORCE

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
                   flow/tapcell.tcl flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS     = $(FLOORPLAN_ODB) flow/config.mk flow/scan_stitch.tcl flow/check_constraints.tcl

$(STAMP_DIR)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(STAMP_DIR)/floorplan.sha: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(STAMP_DIR)/place.sha: FORCE
	$(call content_stamp,$(PLACE_INPUTS))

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

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/early

equiv: $(PLACED_NETLIST) $(NETLIST)
	$(call run_equiv,$(realpath $(BUILD_DIR))/equiv,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES))

ci-flow: place check-floorplan test-check-floorplan early equiv

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/pnr $(BUILD_DIR)/stamps $(BUILD_DIR)/equiv $(BUILD_DIR)/early \
	  $(BUILD_DIR)/*.def $(BUILD_DIR)/*.v $(BUILD_DIR)/*.png $(BUILD_DIR)/*.log
