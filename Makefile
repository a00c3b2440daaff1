# -----------------------------------------------------------------------------
# Makefile
# Rideau-TNR build from RTL to sign-off
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON    ?= design.json
BUILD_DIR      ?= build/flow
SIGNOFF_CONFIG ?= signoff/rideau_tnr_compact.toml
THREADS        ?= 4
SIGNOFF_OUT    ?= build/signoff/rideau_tnr_compact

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
PLACED_ODB    := $(RESULTS_DIR)/3_place.odb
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

CLOCK_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The flow's own Makefile races under a parallel make, so it always runs serially.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PNR_DIR)) \
         SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS)
ORFS_KEEP_SYNTH = -o $(abspath $(RESULTS_DIR))/1_2_yosys.v -o $(abspath $(RESULTS_DIR))/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final eco views signoff ci ci-signoff ci-proofs ci-flow ci-draw2 equiv check-floorplan test-check-floorplan \
        test-check-supply check-keepout test-check-keepout early clean FORCE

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
                   flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl constraints/func.sdc flow/flow.sdc \
                   flow/release_1_pins.csv
PLACE_INPUTS     = $(FLOORPLAN_ODB) flow/config.mk flow/scan_stitch.tcl flow/global_place_finish.tcl \
                   flow/spare_cells.tcl flow/check_constraints.tcl
CTS_INPUTS       = $(PLACED_ODB) flow/config.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_groups.tcl \
                   constraints/func.sdc flow/flow.sdc
ROUTE_INPUTS     = $(CTS_ODB) flow/config.mk
FINAL_INPUTS     = $(ROUTE_ODB) flow/config.mk flow/final_prepare.tcl flow/check_supply.tcl

$(STAMP_DIR)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(STAMP_DIR)/floorplan.sha: $(NETLIST) FORCE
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
# Outline and scan chains of a netlist
# =============================================================================
# At the RTL freeze both are run on the frozen netlist, and their figures go
# into flow/config.mk (CORE_SIZE_UM, SPARE_GRID) and rtl/tnr_pkg.sv (SCAN_CHAINS).
OUTLINE_NETLIST ?= $(NETLIST)
SCAN_SPARE_PCT  := 10

.PHONY: outline scan-chains

outline: $(OUTLINE_NETLIST)
	mkdir -p $(BUILD_DIR)
	OUTLINE_NETLIST=$< PLACE_SITE=$(call flow_setting,PLACE_SITE) CORE_ASPECT=$(call flow_setting,CORE_ASPECT) \
	  CORE_UTILIZATION_TARGET=$(call flow_setting,CORE_UTILIZATION_TARGET) \
	  CORE_MARGIN_UM=$(call flow_setting,CORE_MARGIN_UM) CORE_SIZE_UM='$(call flow_setting,CORE_SIZE_UM)' \
	  SPARE_CELLS='$(call flow_setting,SPARE_CELLS)' SPARE_SHARE_PCT=$(call flow_setting,SPARE_SHARE_PCT) \
	  $(call run_pnr,scripts/derive_outline.tcl) > $(BUILD_DIR)/outline.log 2>&1 || { tail -20 $(BUILD_DIR)/outline.log; exit 1; }
	sed -n '/^Outline: cells/,$$p' $(BUILD_DIR)/outline.log

scan-chains: $(OUTLINE_NETLIST)
	python3 scripts/scan_chains.py $< --max-length $(call flow_setting,SCAN_CHAINS_MAX_FLOPS) \
	  --spare-pct $(SCAN_SPARE_PCT) --package rtl/tnr_pkg.sv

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

# Global placement is followed by resizing and legalization, so that the
# floorplan check judges cells in rows, not cells still spread over the
# keep-out's edge.
$(PLACED_ODB): $(STAMP_DIR)/place.sha $(FLOORPLAN_ODB)
	rm -f $(RESULTS_DIR)/3_*
	$(ORFS) $(ORFS_KEEP_SYNTH) $(abspath $(PLACED_ODB)) $(abspath $(RESULTS_DIR))/3_place.sdc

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
cts: $(CTS_ODB) $(BUILD_DIR)/timing_cts.log $(BUILD_DIR)/clock_cts.txt $(BUILD_DIR)/congestion.rpt $(BUILD_DIR)/congestion.png

$(CTS_ODB): $(STAMP_DIR)/cts.sha $(PLACED_ODB)
	rm -f $(RESULTS_DIR)/4_*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(abspath $(PLACED_ODB)) -o $(abspath $(RESULTS_DIR))/3_place.sdc $(abspath $(CTS_ODB))

$(BUILD_DIR)/timing_cts.log: $(CTS_ODB)
	STAGE_ODB=$< STAGE_SDC=constraints/func.sdc STAGE_TREE=1 $(call run_pnr,flow/report_timing.tcl) > $@ 2>&1

# Overflow that the router meets on the tree's database before its extra
# congestion iterations, with the place of each overflowing edge
# Setup endpoints at SS by path class, after placement with an ideal clock
# and after the tree with the clock propagated
CLASSES = CLASS_SLACK_MAX_PS=$(CLASS_SLACK_MAX_PS) CLASS_LOOP_CHECK_PS=50 STAGE_SDC=constraints/func.sdc \
          $(call run_pnr,scripts/path_classes.tcl)
CLASS_SLACK_MAX_PS := 833

.PHONY: classes classes-routed classes-routed-hold

classes: $(BUILD_DIR)/classes_place.txt $(BUILD_DIR)/classes_cts.txt

$(BUILD_DIR)/classes_place.txt: $(PLACED_ODB) scripts/path_classes.tcl constraints/func.sdc
	STAGE_ODB=$< CLASS_REPORT=$@ $(CLASSES) > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	cat $@

$(BUILD_DIR)/classes_cts.txt: $(CTS_ODB) scripts/path_classes.tcl constraints/func.sdc
	STAGE_ODB=$< STAGE_TREE=1 CLASS_REPORT=$@ $(CLASSES) > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	cat $@

# The routed block after the ECO stage, on sign-off's extraction at SS when
# CLASSES_SPEF names it, else on the stage's own
CLASSES_SPEF ?= $(ECO_SPEF)

classes-routed: $(ECO_ODB) $(CLASSES_SPEF) scripts/path_classes.tcl constraints/func.sdc
	STAGE_ODB=$(ECO_ODB) STAGE_SPEF=$(CLASSES_SPEF) CLASS_REPORT=$(BUILD_DIR)/classes_routed.txt $(CLASSES) \
	  > $(BUILD_DIR)/classes_routed.log 2>&1 || { tail -5 $(BUILD_DIR)/classes_routed.log; exit 1; }
	cat $(BUILD_DIR)/classes_routed.txt

# Hold at FF by class, on sign-off's extraction at FF when CLASSES_SPEF_FAST
# names it. Only endpoints within 100 ps are sorted, and a loop is found by
# its register's name alone, since tracing the cone of every endpoint near
# its hold limit would take hours.
CLASSES_SPEF_FAST ?= $(ECO_SPEF)

classes-routed-hold: $(ECO_ODB) $(CLASSES_SPEF_FAST) scripts/path_classes.tcl constraints/func.sdc
	STAGE_ODB=$(ECO_ODB) STAGE_SPEF=$(CLASSES_SPEF_FAST) CLASS_CHECK=hold \
	  CLASS_REPORT=$(BUILD_DIR)/classes_routed_hold.txt CLASS_SLACK_MAX_PS=100 CLASS_LOOP_CHECK_PS=0 \
	  STAGE_SDC=constraints/func.sdc $(call run_pnr,scripts/path_classes.tcl) \
	  > $(BUILD_DIR)/classes_routed_hold.log 2>&1 || { tail -5 $(BUILD_DIR)/classes_routed_hold.log; exit 1; }
	cat $(BUILD_DIR)/classes_routed_hold.txt

$(BUILD_DIR)/congestion.rpt: $(CTS_ODB) scripts/congestion_report.tcl
	STAGE_ODB=$< CONGESTION_REPORT=$@ THREADS=$(THREADS) $(ECO_SETTINGS) \
	  $(call run_pnr,scripts/congestion_report.tcl) > $@.log 2>&1
	grep "Overflow of the first routes" $@.log
	sed -n '/Final congestion report/,/^Total/p' $@.log

# The placed cells with the overflowing edges of that route marked
$(BUILD_DIR)/congestion.png: $(PLACED_DEF) $(BUILD_DIR)/congestion.rpt flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(abspath $<) -rd png_file=$(abspath $@) \
	  -rd congestion_file=$(abspath $(BUILD_DIR)/congestion.rpt) -rd width=800 > $@.log 2>&1
	test -s $@

$(BUILD_DIR)/clock_cts.txt: $(CTS_ODB) scripts/clock_report.tcl flow/clock_groups.tcl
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
       $(BUILD_DIR)/clock_final.txt $(BUILD_DIR)/congestion.rpt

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

$(BUILD_DIR)/clock_final.txt: $(FINAL_ODB) scripts/clock_report.tcl flow/clock_groups.tcl
	STAGE_ODB=$< STAGE_SPEF=$(RESULTS_DIR)/6_final.spef CLOCK_TABLE=$@ \
	  $(call run_pnr,scripts/clock_report.tcl) > $@.log 2>&1

$(LAYOUT_PICTURE): $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(abspath $<) -rd png_file=$(abspath $@) \
	  -rd width=800 > $@.log 2>&1
	test -s $@

# =============================================================================
# Engineering change on the routed block
# =============================================================================
ECO_DIR     := $(BUILD_DIR)/eco
ECO_ODB     := $(ECO_DIR)/6_final.odb
ECO_DEF     := $(ECO_DIR)/6_final.def
ECO_SPEF    := $(ECO_DIR)/6_final.spef
ECO_NETLIST := $(ECO_DIR)/6_final.v
ECO_GDS     := $(ECO_DIR)/6_final.gds

# Block that the views and the own checks read: release 1.1's after its ECO
# stage, or release 1.2's when the sign-off of the stripe number ECO sets
# BLOCK_DIR, CHECK_JSON and the output folders.
BLOCK_DIR     ?= $(ECO_DIR)
BLOCK_ODB     := $(BLOCK_DIR)/6_final.odb
BLOCK_DEF     := $(BLOCK_DIR)/6_final.def
BLOCK_SPEF    := $(BLOCK_DIR)/6_final.spef
BLOCK_NETLIST := $(BLOCK_DIR)/6_final.v
BLOCK_GDS     := $(BLOCK_DIR)/6_final.gds
CHECK_JSON    ?= $(DESIGN_JSON)

# Spare cells that an ECO in metal has put to use, as its stage lists them
# (one "instance master role" a line). Empty while every spare is tied, as
# on release 2.0's block. The scan and spare checks then count a used flop
# as a scan flop that must be on its chain and a used cell as off its tie.
USED_SPARES     ?=
USED_SPARES_ARG  = $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# $(call flow_setting,NAME) reads one exported setting from the flow's config.mk.
flow_setting = $(shell sed -n 's/^\(override \)\?export $(1) *= *//p' flow/config.mk)

ECO_SETTINGS = DONT_USE_CELLS='$(call flow_setting,DONT_USE_CELLS)' \
               MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
               MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
               MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
               SLEW_MARGIN=$(call flow_setting,SLEW_MARGIN) CAP_MARGIN=$(call flow_setting,CAP_MARGIN) \
               SRAM_CLOCK_LEAD_PS=$(call flow_setting,SRAM_CLOCK_LEAD_PS)

eco: $(ECO_GDS) $(ECO_NETLIST) $(BUILD_DIR)/timing_eco.log $(ECO_DIR)/layout.png $(ECO_DIR)/clock.txt

$(ECO_DIR)/clock.txt: %/clock.txt: %/6_final.odb %/6_final.spef scripts/clock_report.tcl flow/clock_groups.tcl
	STAGE_ODB=$*/6_final.odb STAGE_SPEF=$*/6_final.spef CLOCK_TABLE=$@ $(call run_pnr,scripts/clock_report.tcl) > $@.log 2>&1

$(ECO_DIR)/layout.png: $(ECO_DEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(abspath $<) -rd png_file=$(abspath $@) \
	  -rd width=800 > $@.log 2>&1
	test -s $@

ECO_INPUTS = $(FINAL_ODB) flow/eco.tcl flow/read_corners.tcl flow/clock_groups.tcl flow/check_supply.tcl flow/config.mk \
             constraints/func.sdc flow/flow.sdc

$(STAMP_DIR)/eco.sha: $(FINAL_ODB) FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(ECO_ODB) $(ECO_DEF) $(ECO_SPEF) $(ECO_NETLIST) &: $(STAMP_DIR)/eco.sha $(FINAL_ODB)
	mkdir -p $(ECO_DIR)
	STAGE_ODB=$(FINAL_ODB) STAGE_SPEF=$(RESULTS_DIR)/6_final.spef STAGE_SDC=flow/flow.sdc PROJECT_SDC=constraints/func.sdc \
	  ECO_DIR=$(ECO_DIR) \
	  THREADS=$(THREADS) $(ECO_SETTINGS) $(call run_pnr,flow/eco.tcl) > $(ECO_DIR)/eco.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco: .* \(cells added or resized\|nets rerouted\)" $(ECO_DIR)/eco.log

# The GDS is merged by the flow's own step, pointed at the ECO folder, so
# that the LEF paths of its layer file count from the ECO's DEF.
$(ECO_GDS): $(ECO_DEF)
	rm -f $(ECO_DIR)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=eco RESULTS_DIR=$(abspath $(ECO_DIR)) OBJECTS_DIR=$(abspath $(ECO_DIR))/objects \
	  LOG_DIR=$(abspath $(ECO_DIR)) do-klayout_tech do-klayout do-gds-merged > $(ECO_DIR)/merge.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/merge.log; exit 1; }
	mv $(ECO_DIR)/6_1_merged.gds $@

$(BUILD_DIR)/timing_eco.log: $(ECO_ODB)
	STAGE_ODB=$< STAGE_SDC=constraints/func.sdc STAGE_SPEF=$(ECO_SPEF) \
	  $(call run_pnr,flow/report_timing.tcl) > $@ 2>&1

# =============================================================================
# Abstract against release 1.x's pins
# =============================================================================
# The outline, keep-out and functional pins of the abstract must be release
# 1.x's, as its pin table gives them. The table is generated from a build of
# release 1.1's floorplan stage (make pin-table RELEASE_1_1=checkout).
PIN_TABLE        = flow/release_1_pins.csv
CHECK_ABSTRACT   = python3 scripts/check_abstract_pins.py
ABSTRACT_BAD_DIR = $(CHECK_DIR)/abstract_bad
RELEASE_1_1     ?=

.PHONY: check-abstract-pins test-abstract-pins pin-table

check-abstract-pins: $(VIEWS_DIR)/rideau_tnr.lef
	$(CHECK_ABSTRACT) $< $(PIN_TABLE)

# The abstract with one output pin moved by a track must fail on that pin.
test-abstract-pins: $(VIEWS_DIR)/rideau_tnr.lef
	mkdir -p $(ABSTRACT_BAD_DIR)
	python3 tests/cases/lef_pin_move.py $< $(ABSTRACT_BAD_DIR)/moved.lef 'out_data[3]' 0 0.528
	! $(CHECK_ABSTRACT) $(ABSTRACT_BAD_DIR)/moved.lef $(PIN_TABLE) > $(ABSTRACT_BAD_DIR)/moved.log
	grep -q "^FAIL pin out_data\[3\]: table M4 " $(ABSTRACT_BAD_DIR)/moved.log
	test $$(grep -c "^FAIL pin " $(ABSTRACT_BAD_DIR)/moved.log) -eq 1
	grep "^FAIL" $(ABSTRACT_BAD_DIR)/moved.log

pin-table:
	test -n "$(RELEASE_1_1)" || { echo "set RELEASE_1_1 to a checkout of 641e0ea with its floorplan built"; exit 1; }
	python3 scripts/pin_table.py $(RELEASE_1_1)/build/flow/floorplan.def -o $(PIN_TABLE) --commit 641e0ea \
	  --release 1.1 --checkout $(RELEASE_1_1) --note "Release 1.2 kept these pins."

# =============================================================================
# Hand-off views
# =============================================================================
VIEW_FILES = $(VIEWS_DIR)/rideau_tnr.lef $(VIEWS_DIR)/rideau_tnr_slow.lib $(VIEWS_DIR)/rideau_tnr_typ.lib \
             $(VIEWS_DIR)/rideau_tnr_fast.lib $(VIEWS_DIR)/rideau_tnr.spef $(VIEWS_DIR)/rideau_tnr_func.sdc \
             $(VIEWS_DIR)/rideau_tnr_shift.sdc $(VIEWS_DIR)/rideau_tnr.v $(VIEWS_DIR)/rideau_tnr.gds \
             $(VIEWS_DIR)/rideau_tnr_scan.txt $(VIEWS_DIR)/rideau_tnr_spares.txt
VIEW_FILES += $(foreach run,workload preview idle,$(VIEWS_DIR)/rideau_tnr_power_$(run).rpt)

views: $(VIEW_FILES)

# The views are written from the block after the ECO.
$(VIEWS_DIR)/rideau_tnr.lef: $(BLOCK_ODB)
	mkdir -p $(@D)
	STAGE_ODB=$< VIEW_LEF=$@ $(call run_pnr,flow/write_abstract.tcl) > $@.log 2>&1

# The timing models are written without the port drivers, which would be
# counted into every arc, and one corner to a session.
$(VIEWS_DIR)/func_undriven.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/rideau_tnr_%.lib: $(BLOCK_ODB) $(BLOCK_SPEF) $(VIEWS_DIR)/func_undriven.sdc
	STAGE_ODB=$< STAGE_SPEF=$(BLOCK_SPEF) STAGE_SDC=$(VIEWS_DIR)/func_undriven.sdc VIEW_CORNER=$* \
	  VIEW_LIB=$@ $(call run_pnr,flow/write_timing_view.tcl) > $@.log 2>&1

$(VIEWS_DIR)/rideau_tnr_%.sdc: $(BLOCK_ODB) $(BLOCK_SPEF) constraints/%.sdc
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_SPEF=$(BLOCK_SPEF) STAGE_SDC=constraints/$*.sdc VIEW_SDC=$@ \
	  $(call run_pnr,flow/write_mode_sdc.tcl) > $@.log 2>&1

$(VIEWS_DIR)/rideau_tnr.spef: $(BLOCK_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rideau_tnr.v: $(BLOCK_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Scan chains of the netlist view, for the test pattern tool
$(VIEWS_DIR)/rideau_tnr_scan.txt: $(BLOCK_NETLIST) $(USED_SPARES) scripts/check_scan.py
	mkdir -p $(@D)
	python3 scripts/check_scan.py describe $< $@ --chains $(SCAN_CHAIN_COUNT) $(USED_SPARES_ARG)

# Spare cells of the routed block, checked as they are listed. Used spares
# are left out, so the list holds the spares that remain.
$(VIEWS_DIR)/rideau_tnr_spares.txt: $(BLOCK_DEF) $(USED_SPARES) scripts/check_spares.tcl
	mkdir -p $(@D)
	CHECK_DEF=$< SPARES_LIST=$@ USED_SPARES=$(USED_SPARES) CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl \
	  > $@.log 2>&1 || { grep -E "^(PASS|FAIL)" $@.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/rideau_tnr.gds: $(BLOCK_GDS)
	mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Closure report
# =============================================================================
CLOSURE_DIR     ?= $(BUILD_DIR)/closure
CLOSURE_REPORTS  = $(addprefix $(CLOSURE_DIR)/,setup_slow_func.txt hold_fast_func.txt hold_fast_shift.txt)

# Parasitics: the ECO stage's own extraction, or, with CLOSURE_SPEF_DIR set
# to a sign-off run's parasitics folder, sign-off's extraction of each corner.
CLOSURE_SPEF_DIR    ?=
CLOSURE_SPEF.slow    = $(if $(CLOSURE_SPEF_DIR),$(CLOSURE_SPEF_DIR)/SS.spef,$(BLOCK_SPEF))
CLOSURE_SPEF.fast    = $(if $(CLOSURE_SPEF_DIR),$(CLOSURE_SPEF_DIR)/FF.spef,$(BLOCK_SPEF))

# Registered downstream ready, and the endpoints listed for each check
CLOSURE_STALL       := u_output_mux.stall
CLOSURE_COUNT.setup := 10
CLOSURE_COUNT.hold  := 5

# Cells of the stripe number ECO, whose worst paths are listed too
CLOSURE_MARKED ?=

.PHONY: closure test-closure

closure: $(CLOSURE_REPORTS)

# A report is named CHECK_CORNER_MODE.txt and gets a session of its own.
$(CLOSURE_DIR)/%.txt: $(BLOCK_ODB) $(BLOCK_SPEF) scripts/closure_report.tcl flow/read_corners.tcl \
    constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	STAGE_ODB=$(BLOCK_ODB) STAGE_SPEF=$(CLOSURE_SPEF.$(word 2,$(subst _, ,$*))) \
	  STAGE_SDC=constraints/$(word 3,$(subst _, ,$*)).sdc \
	  CLOSURE_CHECK=$(word 1,$(subst _, ,$*)) CLOSURE_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOSURE_COUNT=$(CLOSURE_COUNT.$(word 1,$(subst _, ,$*))) CLOSURE_STALL=$(CLOSURE_STALL) \
	  CLOSURE_MARKED=$(CLOSURE_MARKED) CLOSURE_REPORT=$@ THREADS=$(THREADS) $(call run_pnr,scripts/closure_report.tcl) \
	  > $(@:.txt=.log) 2>&1 || \
	  { grep -m1 "^Error" $(@:.txt=.log); exit 1; }
	cat $@

# Constraints that time nothing must stop the report, not give an empty one.
test-closure:
	mkdir -p $(CLOSURE_DIR)/bad
	! STAGE_ODB=$(BLOCK_ODB) STAGE_SPEF=$(BLOCK_SPEF) STAGE_SDC=tests/cases/closure_no_clock.sdc \
	  CLOSURE_CHECK=setup CLOSURE_CORNER=slow CLOSURE_COUNT=10 CLOSURE_STALL=$(CLOSURE_STALL) \
	  CLOSURE_REPORT=$(CLOSURE_DIR)/bad/setup.txt THREADS=$(THREADS) $(call run_pnr,scripts/closure_report.tcl) \
	  > $(CLOSURE_DIR)/bad/setup.log 2>&1
	grep "closure_report: no setup path at slow in closure_no_clock" $(CLOSURE_DIR)/bad/setup.log
	test ! -e $(CLOSURE_DIR)/bad/setup.txt

# =============================================================================
# Port timing of the views
# =============================================================================
VIEW_PORTS_DIR     ?= $(BUILD_DIR)/view_ports
VIEW_PORTS_BAD_DIR ?= $(BUILD_DIR)/view_ports_bad
VIEW_PORTS_TABLE   ?= $(VIEWS_DIR)/rideau_tnr_ports.txt
VIEW_PORTS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEW_PORTS_CORNERS := slow typ fast
VIEW_PORTS_TAG.slow := SS
VIEW_PORTS_TAG.typ  := TT
VIEW_PORTS_TAG.fast := FF

# A good view lies within 13.6 ps of sign-off on every port (run 033, scan_in
# at SS, whose long nets the view lumps into its pin capacitance), and an arc
# 20 ps off moves a slack by 18 ps or more after derating, so 16 ps parts them.
VIEW_PORTS_TOLERANCE_PS := 16

# The block is timed with sign-off's extraction of each corner and its
# netlist where the sign-off run holds this block's DEF, and with the ECO
# stage's own extraction otherwise.
view_ports_signed = $(shell test -s $(VIEW_PORTS_SIGNOFF)/layout/final.def && \
                      cmp -s $(VIEW_PORTS_SIGNOFF)/layout/final.def $(BLOCK_DEF) && echo yes)
view_ports_netlist = $(if $(view_ports_signed),$(VIEW_PORTS_SIGNOFF)/layout/final.v,$(BLOCK_NETLIST))
view_ports_spef    = $(if $(view_ports_signed),$(VIEW_PORTS_SIGNOFF)/parasitics/$(VIEW_PORTS_TAG.$(1)).spef,$(BLOCK_SPEF))
view_ports_source  = $(if $(view_ports_signed),$(VIEW_PORTS_SIGNOFF)/layout/final.v with sign-off's extraction,$(BLOCK_NETLIST) \
                       with the ECO stage's own extraction)

# $(call view_ports_model,corner,liberty,sdc,result) times one view in the wrapper.
view_ports_model = PORTS_WAY=model PORTS_CORNER=$(1) PORTS_LIB=$(2) PORTS_SDC=$(3) \
                   PORTS_WRAPPER=tests/cases/view_ports_top.v PORTS_RESULT=$(4) THREADS=$(THREADS) \
                   $(call run_pnr,scripts/view_ports.tcl) > $(4:.tsv=.log) 2>&1 || \
                   { grep -m1 -E "^(\[ERROR|Error)" $(4:.tsv=.log); exit 1; }

# $(call view_ports_table,table,corner arguments)
view_ports_table = python3 scripts/view_ports.py --tolerance $(VIEW_PORTS_TOLERANCE_PS) --views $(VIEWS_DIR) \
                     --block "$(view_ports_source)" --table $(1) $(2)

view_ports_corner = --corner $(1) $(VIEW_PORTS_DIR)/block_$(1).tsv $(VIEW_PORTS_DIR)/view_$(1).tsv \
                      $(VIEW_PORTS_DIR)/undriven_$(1).tsv

.PHONY: view-ports test-view-ports

# The views and the block are read as they stand and never rebuilt, so that
# the check cannot start the flow.
$(VIEW_PORTS_DIR)/block_%.tsv: FORCE
	mkdir -p $(@D)
	PORTS_WAY=block PORTS_CORNER=$* PORTS_NETLIST=$(view_ports_netlist) PORTS_SPEF=$(call view_ports_spef,$*) \
	  PORTS_SDC=constraints/func.sdc PORTS_RESULT=$@ THREADS=$(THREADS) $(call run_pnr,scripts/view_ports.tcl) \
	  > $(@:.tsv=.log) 2>&1 || { grep -m1 -E "^(\[ERROR|Error)" $(@:.tsv=.log); exit 1; }

$(VIEW_PORTS_DIR)/view_%.tsv: FORCE
	mkdir -p $(@D)
	$(call view_ports_model,$*,$(VIEWS_DIR)/rideau_tnr_$*.lib,constraints/func.sdc,$@)

$(VIEW_PORTS_DIR)/undriven_%.tsv: FORCE
	mkdir -p $(@D)
	$(call view_ports_model,$*,$(VIEWS_DIR)/rideau_tnr_$*.lib,$(VIEWS_DIR)/func_undriven.sdc,$@)

view-ports: $(foreach corner,$(VIEW_PORTS_CORNERS),$(addprefix $(VIEW_PORTS_DIR)/,block_$(corner).tsv \
              view_$(corner).tsv undriven_$(corner).tsv))
	$(call view_ports_table,$(VIEW_PORTS_TABLE),$(foreach corner,$(VIEW_PORTS_CORNERS),$(call view_ports_corner,$(corner))))

# $(call view_ports_bad,case,edit) edits the slow view as tests/cases/view_ports_edit.awk
# is told, times it both ways in the wrapper and must fail against the block.
define view_ports_bad
	mkdir -p $(VIEW_PORTS_BAD_DIR)/$(1)
	awk $(2) -f tests/cases/view_ports_edit.awk $(VIEWS_DIR)/rideau_tnr_slow.lib > $(VIEW_PORTS_BAD_DIR)/$(1)/slow.lib
	$(call view_ports_model,slow,$(VIEW_PORTS_BAD_DIR)/$(1)/slow.lib,constraints/func.sdc,$(VIEW_PORTS_BAD_DIR)/$(1)/view.tsv)
	$(call view_ports_model,slow,$(VIEW_PORTS_BAD_DIR)/$(1)/slow.lib,$(VIEWS_DIR)/func_undriven.sdc,$(VIEW_PORTS_BAD_DIR)/$(1)/undriven.tsv)
	! $(call view_ports_table,$(VIEW_PORTS_BAD_DIR)/$(1)/ports.txt,--corner slow $(VIEW_PORTS_DIR)/block_slow.tsv \
	  $(VIEW_PORTS_BAD_DIR)/$(1)/view.tsv $(VIEW_PORTS_BAD_DIR)/$(1)/undriven.tsv) > /dev/null
endef

# Each bad view is judged against the block's own run and must fail on its
# edited port alone.
test-view-ports: $(VIEW_PORTS_DIR)/block_slow.tsv
	rm -rf $(VIEW_PORTS_BAD_DIR)

# Clock-to-output of out_valid 20 ps late
	$(call view_ports_bad,late,-v port=out_valid -v shift_ps=20)
	grep -E "^FAIL view-ports: out_valid setup at SS: .* -[0-9.]+ ps apart" $(VIEW_PORTS_BAD_DIR)/late/ports.txt
	grep -E "^FAIL view-ports: out_valid hold at SS: .* \+[0-9.]+ ps apart" $(VIEW_PORTS_BAD_DIR)/late/ports.txt
	! grep "^FAIL" $(VIEW_PORTS_BAD_DIR)/late/ports.txt | grep -v "^FAIL view-ports: out_valid "

# Arcs of out_ready removed
	$(call view_ports_bad,bare,-v port=out_ready -v drop=1)
	grep -x "FAIL view-ports: out_ready setup at SS: no path for out_ready in the view" \
	  $(VIEW_PORTS_BAD_DIR)/bare/ports.txt
	grep -x "FAIL view-ports: out_ready hold at SS: no path for out_ready in the view" \
	  $(VIEW_PORTS_BAD_DIR)/bare/ports.txt
	! grep "^FAIL" $(VIEW_PORTS_BAD_DIR)/bare/ports.txt | grep -v "^FAIL view-ports: out_ready "

# =============================================================================
# Sign-off
# =============================================================================
# The layout is signed off after its ECO stage, with the project's own checks
# of what the sign-off command does not measure and the proofs. The closure
# report reads the extraction of the sign-off run.
.PHONY: signoff-block block-checks proofs check-limits test-check-limits

.PHONY: signoff-base

signoff: signoff-base

signoff-base: final eco proofs
	$(MAKE) --no-print-directory signoff-block

proofs: prove-stripe-number test-prove-stripe-number prove-equivalent-mutant prove-buffer-mutant prove-row-search \
        prove-aligner-pair prove-sram-access

# An own check that fails does not stop the sign-off command: every check
# runs, and the target fails at the end if any of them failed. The views'
# port timing follows the sign-off run, so that it reads that run's
# extraction of the same block.
signoff-block:
	checks=0 && { $(MAKE) --no-print-directory -k block-checks || checks=$$?; } && \
	  verdict=0 && { signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD_DIR) --out $(SIGNOFF_OUT) -j $(THREADS) || verdict=$$?; } && \
	  $(MAKE) --no-print-directory closure CLOSURE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics && \
	  ports=0 && { $(MAKE) --no-print-directory -k view-ports test-view-ports || ports=$$?; } && \
	  echo "signoff: own checks exit $$checks, sign-off command exit $$verdict, view ports exit $$ports" && \
	  test $$checks -eq 0 && test $$verdict -eq 0 && test $$ports -eq 0

ECO_BLOCK_CHECKS ?=

block-checks: views check-floorplan check-keepout test-check-keepout check-abstract-pins test-abstract-pins \
              own-checks check-power test-check-power $(ECO_BLOCK_CHECKS) \
              test-check-power-ratios \
              test-power-reports check-limits test-check-limits test-closure test-top-trial

# Power of each run against its target, one instance at TT, and the lead of
# every SRAM clock over its registers at the slow corner, whose window is
# derived for 833 ps in the specification, Section 9.1
POWER_TARGET_MW.workload := 74.8
POWER_TARGET_MW.preview  := 22.9
POWER_TARGET_MW.idle     := 3.46
SRAM_LEAD_PS             := 40 60

CHECK_LIMITS = python3 scripts/check_limits.py --lead $(SRAM_LEAD_PS)

check-limits: $(foreach run,workload preview idle,$(VIEWS_DIR)/rideau_tnr_power_$(run).rpt) $(BLOCK_DIR)/clock.txt
	$(CHECK_LIMITS) $(foreach run,workload preview idle,--power $(run) $(VIEWS_DIR)/rideau_tnr_power_$(run).rpt \
	  $(POWER_TARGET_MW.$(run))) --clock $(BLOCK_DIR)/clock.txt

# An idle report over its target and a clock table with one lead out of range
test-check-limits: $(VIEWS_DIR)/rideau_tnr_power_idle.rpt $(BLOCK_DIR)/clock.txt
	mkdir -p $(CHECK_DIR)/limits_bad
	sed -E 's/^(Total +[^ ]+ +[^ ]+ +[^ ]+ +)[^ ]+/\13.5000e-03/' $(VIEWS_DIR)/rideau_tnr_power_idle.rpt \
	  > $(CHECK_DIR)/limits_bad/idle.rpt
	awk '/^SRAM +registers/ { table = 1; print; next } table && NF == 5 && !done { $$4 = "61.0"; done = 1 } { print }' \
	  $(BLOCK_DIR)/clock.txt > $(CHECK_DIR)/limits_bad/clock.txt
	! $(CHECK_LIMITS) --power idle $(CHECK_DIR)/limits_bad/idle.rpt $(POWER_TARGET_MW.idle) \
	  --clock $(CHECK_DIR)/limits_bad/clock.txt > $(CHECK_DIR)/limits_bad/check.log
	grep -q "^FAIL power idle: 3.50 mW, at most 3.46 mW" $(CHECK_DIR)/limits_bad/check.log
	grep -q "^FAIL lead: .* 61.0 ps, outside 40 to 60 ps" $(CHECK_DIR)/limits_bad/check.log
	grep "^FAIL" $(CHECK_DIR)/limits_bad/check.log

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
test-check-floorplan: $(FLOORPLAN_DEF)
	mkdir -p $(BUILD_DIR)
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_bad.log 2>&1
	grep -q "^FAIL keep-out: 1 instances inside monitor_intruder" $(BUILD_DIR)/check_bad.log
	! CHECK_DEF=tests/cases/macros_bad.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_macros_bad.log 2>&1
	grep -q "^FAIL macros: 1 overlapping pairs" $(BUILD_DIR)/check_macros_bad.log

# The derivative's floorplan against the requirements' 54% of releases 1.0
# to 2.1 must fail on its utilization alone.
	sed -E 's/^(export CORE_UTILIZATION_TARGET *= *).*/\154/' flow/config.mk > $(BUILD_DIR)/config_54.mk
	! CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan CHECK_CONFIG=$(BUILD_DIR)/config_54.mk CHECK_PACKAGE=rtl/tnr_pkg.sv \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/check_utilization_54.log 2>&1
	grep -E "^FAIL utilization: [0-9.]+% of the core after the scan swap, .* target 54.00%" \
	  $(BUILD_DIR)/check_utilization_54.log
	test $$(grep -c "^FAIL" $(BUILD_DIR)/check_utilization_54.log) -eq 1

# Spare cells: groups, ties and spread on the placed block. A block after
# an ECO in metal is checked with SPARES_DEF and USED_SPARES set together.
CHECK_SPARES     = CHECK_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_spares.tcl
SPARES_DEF      ?= $(PLACED_DEF)
SPARES_BAD_DIR   = $(BUILD_DIR)/spares_bad
USED_SPARES_CASE = tests/cases/used_spares.txt
USED_SPARES_EDIT = python3 tests/cases/used_spares_edit.py $(USED_SPARES_CASE)

.PHONY: check-spares test-check-spares

check-spares: $(SPARES_DEF) $(USED_SPARES)
	CHECK_DEF=$< USED_SPARES=$(USED_SPARES) $(CHECK_SPARES) > $(BUILD_DIR)/check_spares.log 2>&1 || \
	  { grep -E "^(PASS|FAIL)" $(BUILD_DIR)/check_spares.log; exit 1; }
	sed -n '/^kind /,$$p' $(BUILD_DIR)/check_spares.log

# The placed block without group (4, 3), with one NAND input of group (2, 2)
# off its tie net and with the flop of group (5, 3) on the ungated clock must
# fail on all three.
test-check-spares: $(PLACED_DEF)
	mkdir -p $(SPARES_BAD_DIR)
	awk -f tests/cases/spares_removed.awk $< > $(SPARES_BAD_DIR)/placed.def
	! CHECK_DEF=$(SPARES_BAD_DIR)/placed.def $(CHECK_SPARES) > $(SPARES_BAD_DIR)/check.log 2>&1
	grep -qE "^FAIL spares: ([0-9]+) of ([0-9]+) groups" $(SPARES_BAD_DIR)/check.log
	grep -q "^FAIL spares: 1 regions with room hold no group (4, 3)$$" $(SPARES_BAD_DIR)/check.log
	grep -q "^FAIL spares: 1 inputs not on their group's tie cell spare_2_2_nand_0/A$$" $(SPARES_BAD_DIR)/check.log
	grep -q "^FAIL spares: 1 flops not clocked from clk through one gate spare_5_3_flop_0/CLK$$" $(SPARES_BAD_DIR)/check.log
	grep "^FAIL" $(SPARES_BAD_DIR)/check.log

# The placed block wired like the bypass ECO must pass with its used spares
# listed, and leave them out of the spares that remain. Without the list
# its used inputs are off their tie.
	$(USED_SPARES_EDIT) $< $(SPARES_BAD_DIR)/used.def
	CHECK_DEF=$(SPARES_BAD_DIR)/used.def USED_SPARES=$(USED_SPARES_CASE) SPARES_LIST=$(SPARES_BAD_DIR)/used_remaining.txt \
	  $(CHECK_SPARES) > $(SPARES_BAD_DIR)/used.log 2>&1
	grep -q "^PASS spares: 0 inputs of used cells on a tie net or open $$" $(SPARES_BAD_DIR)/used.log
	test $$(grep -c " spare_" $(SPARES_BAD_DIR)/used_remaining.txt) -eq 1075
	! grep -E " (spare_2_4_flop_0|spare_2_4_inverter_0|spare_7_2_nand_0) " $(SPARES_BAD_DIR)/used_remaining.txt
	! CHECK_DEF=$(SPARES_BAD_DIR)/used.def $(CHECK_SPARES) > $(SPARES_BAD_DIR)/unlisted.log 2>&1
	grep -q "^FAIL spares: 6 inputs not on their group's tie cell spare_2_4_flop_0/D" $(SPARES_BAD_DIR)/unlisted.log

# The same with the used flop left off its chain, its scan input still tied
	$(USED_SPARES_EDIT) --off-chain $< $(SPARES_BAD_DIR)/off_chain.def
	! CHECK_DEF=$(SPARES_BAD_DIR)/off_chain.def USED_SPARES=$(USED_SPARES_CASE) $(CHECK_SPARES) \
	  > $(SPARES_BAD_DIR)/off_chain.log 2>&1
	grep -q "^FAIL spares: 1 inputs of used cells on a tie net or open spare_2_4_flop_0/SI$$" $(SPARES_BAD_DIR)/off_chain.log
	grep -h "^FAIL" $(SPARES_BAD_DIR)/unlisted.log $(SPARES_BAD_DIR)/off_chain.log

# The floorplan with one tap's supply pin taken off must fail.
test-check-supply: $(FLOORPLAN_ODB)
	! STAGE_ODB=$(FLOORPLAN_ODB) $(call run_pnr,tests/cases/supply_open.tcl) > $(BUILD_DIR)/check_supply_bad.log 2>&1
	grep -q "check_supply: 1 supply pins unconnected" $(BUILD_DIR)/check_supply_bad.log

# The routed block after the ECO and its abstract must leave the monitor's
# keep-out clear on M1 to M5.
CHECK_KEEPOUT = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/check_keepout.py

check-keepout: $(BLOCK_DEF) $(VIEWS_DIR)/rideau_tnr.lef
	$(CHECK_KEEPOUT) -rd def_file=$(abspath $(BLOCK_DEF)) -rd lef_file=$(abspath $(VIEWS_DIR)/rideau_tnr.lef) \
	  > $(BUILD_DIR)/check_keepout.log 2>&1 || { grep "^FAIL" $(BUILD_DIR)/check_keepout.log; exit 1; }
	grep "^PASS" $(BUILD_DIR)/check_keepout.log

# A cell and a wire in the keep-out, and an abstract obstructed over it, must fail.
test-check-keepout:
	mkdir -p $(BUILD_DIR)
	! $(CHECK_KEEPOUT) -rd def_file=$(abspath tests/cases/keepout_bad.def) -rd lef_file=$(abspath tests/cases/keepout_bad.lef) \
	  > $(BUILD_DIR)/check_keepout_bad.log 2>&1
	grep -q "^FAIL keep-out cells: 1 of 2 instances inside" $(BUILD_DIR)/check_keepout_bad.log
	grep -q "^FAIL keep-out layout: 1 shapes on M4 inside" $(BUILD_DIR)/check_keepout_bad.log
	grep -q "^FAIL keep-out abstract: 1 shapes on M3.OBS inside" $(BUILD_DIR)/check_keepout_bad.log
	grep "^FAIL" $(BUILD_DIR)/check_keepout_bad.log

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD_DIR) --early $(PLACED_DEF) --out $(BUILD_DIR)/early

equiv: $(PLACED_NETLIST) $(NETLIST)
	$(call run_equiv,$(realpath $(BUILD_DIR))/equiv,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),$(NETLIST))

ci-flow: place check-floorplan test-check-floorplan check-spares test-check-spares test-check-supply \
         test-check-keepout early equiv check-sram-clock test-check-sram-clock test-bench-exit check-flow-control \
         test-check-flow-control

# =============================================================================
# Continuous integration
# =============================================================================
CI_SIGNOFF_OUT ?= build/signoff/ci
CI_CHECKS      ?= lock,design,bench,mutants,coverage

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_SIGNOFF_OUT) -j $(THREADS)

# The short proofs, each with its failing variant
ci-proofs:
	$(MAKE) --no-print-directory prove-stripe-number test-prove-stripe-number prove-equivalent-mutant \
	  prove-buffer-mutant prove-row-search prove-aligner-pair

# A second mutant draw keeps the survivors that the bench answers answered.
# Every survivor of that draw must be listed in signoff/pending with its
# answer, a proof or the cause of the miss.
SURVIVORS_CHECK = python3 scripts/mutant_survivors.py $(CI_SIGNOFF_OUT)_seed2/report.json

.PHONY: test-draw2-survivors

ci-draw2:
	status=0 && { signoff run $(SIGNOFF_CONFIG) --only mutants --seed 2 --out $(CI_SIGNOFF_OUT)_seed2 -j $(THREADS) \
	  || status=$$?; } && \
	  $(SURVIVORS_CHECK) signoff/pending && test $$status -eq 0
	$(MAKE) --no-print-directory test-draw2-survivors

# The list without its first survivor must fail on that survivor alone.
test-draw2-survivors:
	mkdir -p $(CHECK_DIR)/survivors_bad
	awk '/^mutants-seed2\t/ && !dropped { dropped = 1; next } { print }' signoff/pending \
	  > $(CHECK_DIR)/survivors_bad/pending
	! $(SURVIVORS_CHECK) $(CHECK_DIR)/survivors_bad/pending > $(CHECK_DIR)/survivors_bad/check.log
	test $$(grep -c "^FAIL survivors: not listed" $(CHECK_DIR)/survivors_bad/check.log) -eq 1
	grep "^FAIL" $(CHECK_DIR)/survivors_bad/check.log

# The sign-off checks, the flow and the longest proof share nothing, so they
# run side by side.
ci:
	$(MAKE) --no-print-directory -j6 ci-signoff ci-proofs ci-flow ci-draw2 prove-sram-access bench-assertions \
	  test-bench-assertions

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/pnr $(BUILD_DIR)/stamps $(BUILD_DIR)/equiv $(BUILD_DIR)/early \
	  $(BUILD_DIR)/views $(BUILD_DIR)/*.def $(BUILD_DIR)/*.v $(BUILD_DIR)/*.gds $(BUILD_DIR)/*.png \
	  $(BUILD_DIR)/*.log $(BUILD_DIR)/*.txt $(BUILD_DIR)/*.rpt $(BUILD_DIR)/eco $(BUILD_DIR)/closure \
	  $(BUILD_DIR)/spares_bad $(BUILD_DIR)/view_ports $(BUILD_DIR)/view_ports_bad

# =============================================================================
# Own checks
# =============================================================================
CHECK_DIR     ?= build/checks
SCAN_NETLIST  ?= $(BLOCK_NETLIST)
RESET_NETLIST ?= $(NETLIST)
CHECK_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_JSON))
GATING_DEF    ?= $(BLOCK_DEF)
SCAN_CYCLES   ?= 1024
RESET_SEED    ?= 1

.PHONY: own-checks check-scan test-check-scan check-reset-x test-check-reset-x check-gating test-check-gating

own-checks: check-scan test-check-scan check-reset-x test-check-reset-x check-gating test-check-gating \
            check-sram-clock test-check-sram-clock check-flow-control test-check-flow-control

# Cell models
# The kit ships behavioural models for RVT cells only, so every Vt is
# modelled from its Liberty function. Liberty has no clock gate function,
# and the gate comes from the bench's own model, which passes the clock
# while SE is high.
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
              AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
              SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
MACRO_MODELS = tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v
CELL_MODELS  = $(CHECK_DIR)/models/cells.v $(CHECK_DIR)/models/clock_gates.v $(MACRO_MODELS)

$(CHECK_DIR)/models/cells.v: $(CHECK_DIR)/models/clock_gates.v
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }

# The SRAMs' own gates are sized in the layout, so every other clock gate of
# the kit gets a copy of the bench's model under its own name.
$(CHECK_DIR)/models/clock_gates.v: tb/models/ICGx2_ASAP7_75t_L.v
	mkdir -p $(@D)
	cells=$$(zcat -f $(filter %SEQ_LVT_TT_nldm_220123.lib %SEQ_RVT_TT_nldm_220123.lib %SEQ_SLVT_TT_nldm_220123.lib,$(CELL_LIBS)) | \
	  sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9]*_ASAP7_75t_[LRS]*\) *).*/\1/p' | sort -u | grep -vx ICGx2_ASAP7_75t_L); \
	[ -n "$$cells" ] || { echo "no clock gate cells in the Liberty files"; exit 1; }; \
	for cell in $$cells; do sed -e '/^\/\//d' -e "s/ICGx2_ASAP7_75t_L/$$cell/" $<; done > $@

# Scan shift
# $(call scan_shift,netlist,work_dir) shifts random bits through all chains
# at once and records both ends of every chain at each edge.
SCAN_MAX_LENGTH  = $(shell sed -n 's/^export SCAN_CHAINS_MAX_FLOPS *= *//p' flow/config.mk)
SCAN_CHAIN_COUNT = $(shell sed -n 's/.*SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/tnr_pkg.sv)
SCAN_DESCRIPTION ?= $(VIEWS_DIR)/rideau_tnr_scan.txt
SCAN_COMPARE_ARGS = --chains $(SCAN_CHAIN_COUNT) --max-length $(SCAN_MAX_LENGTH)
SCAN_COMPARE     = python3 scripts/check_scan.py compare $(SCAN_COMPARE_ARGS) $(USED_SPARES_ARG)
SCAN_BAD_DIR     = $(CHECK_DIR)/scan_bad
SCAN_USED_DIR    = $(CHECK_DIR)/scan_used

define scan_shift
	mkdir -p $(2)
	$(call run_sim,scan_shift_tb,rtl/tnr_pkg.sv $(CELL_MODELS) $(1) tests/scan/scan_shift_tb.sv \
	  +cycles=$(SCAN_CYCLES) +response=$(2)/response.txt) > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; exit 1; }
endef

# The expected outputs come from the scan description of the views, whose
# flop lists must also match the chains traced in the netlist.
check-scan: $(SCAN_NETLIST) $(SCAN_DESCRIPTION) $(USED_SPARES) $(CHECK_DIR)/models/cells.v
	$(call scan_shift,$(SCAN_NETLIST),$(CHECK_DIR)/scan)
	$(SCAN_COMPARE) $(SCAN_DESCRIPTION) $(SCAN_NETLIST) $(CHECK_DIR)/scan/response.txt | tee $(CHECK_DIR)/scan/check.log

# The bad cases are judged against the description of the good netlist and
# reuse its shift response, so check-scan runs first. The case of a used
# spare flop starts from release 2.0's netlist, whatever block is checked.
test-check-scan: check-scan $(ECO_NETLIST)
	mkdir -p $(SCAN_BAD_DIR)

# Netlist with one scan input tied low
	python3 scripts/check_scan_break.py $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v
	$(call scan_shift,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR))
	! $(SCAN_COMPARE) $(SCAN_DESCRIPTION) $(SCAN_BAD_DIR)/netlist.v $(SCAN_BAD_DIR)/response.txt \
	  > $(SCAN_BAD_DIR)/check.log
	grep -q "netlist trace: 0 scan successors" $(SCAN_BAD_DIR)/check.log
	grep -q "scan_out differs from the description" $(SCAN_BAD_DIR)/check.log
	grep -q "^FAIL scan: 1 of $(SCAN_CHAIN_COUNT) chains faulty" $(SCAN_BAD_DIR)/check.log

# Description with a wrong parity
	awk -f tests/cases/scan_parity_flip.awk $(SCAN_DESCRIPTION) > $(SCAN_BAD_DIR)/parity.txt
	! $(SCAN_COMPARE) $(SCAN_BAD_DIR)/parity.txt $(SCAN_NETLIST) $(CHECK_DIR)/scan/response.txt \
	  > $(SCAN_BAD_DIR)/parity.log
	grep -qE "^ +3 .*scan_out differs from the description" $(SCAN_BAD_DIR)/parity.log

# Description with two flops swapped
	awk -f tests/cases/scan_order_swap.awk $(SCAN_DESCRIPTION) > $(SCAN_BAD_DIR)/order.txt
	! $(SCAN_COMPARE) $(SCAN_BAD_DIR)/order.txt $(SCAN_NETLIST) $(CHECK_DIR)/scan/response.txt \
	  > $(SCAN_BAD_DIR)/order.log
	grep -qE "^ +10 .*flop list differs from the netlist at position 1" $(SCAN_BAD_DIR)/order.log

# Netlist wired like the bypass ECO, which passes with its used spares listed
# and fails on its flop count without them
	mkdir -p $(SCAN_USED_DIR)
	$(USED_SPARES_EDIT) $(ECO_NETLIST) $(SCAN_USED_DIR)/netlist.v
	python3 scripts/check_scan.py describe $(SCAN_USED_DIR)/netlist.v $(SCAN_USED_DIR)/scan.txt \
	  --chains $(SCAN_CHAIN_COUNT) --used-spares $(USED_SPARES_CASE)
	$(call scan_shift,$(SCAN_USED_DIR)/netlist.v,$(SCAN_USED_DIR))
	python3 scripts/check_scan.py compare $(SCAN_COMPARE_ARGS) --used-spares $(USED_SPARES_CASE) $(SCAN_USED_DIR)/scan.txt \
	  $(SCAN_USED_DIR)/netlist.v $(SCAN_USED_DIR)/response.txt > $(SCAN_USED_DIR)/check.log
	grep -qE "^used spare spare_2_4_flop_0 \(filter_bypass register\) on chain [0-9]+ at position [0-9]+ of [0-9]+$$" \
	  $(SCAN_USED_DIR)/check.log
	flops=$$(sed -n 's/^PASS scan: $(SCAN_CHAIN_COUNT) chains, \([0-9]*\) flops.*/\1/p' $(CHECK_DIR)/scan/check.log) && \
	  test -n "$$flops" && grep "^PASS scan: $(SCAN_CHAIN_COUNT) chains, $$((flops + 1)) flops" $(SCAN_USED_DIR)/check.log
	! python3 scripts/check_scan.py compare $(SCAN_COMPARE_ARGS) $(SCAN_USED_DIR)/scan.txt $(SCAN_USED_DIR)/netlist.v \
	  $(SCAN_USED_DIR)/response.txt > $(SCAN_BAD_DIR)/unlisted.log
	flops=$$(sed -n 's/^PASS scan: $(SCAN_CHAIN_COUNT) chains, \([0-9]*\) flops.*/\1/p' $(CHECK_DIR)/scan/check.log) && \
	  grep -q "^FAIL scan: $$((flops + 1)) flops described, $$flops flops in the netlist$$" $(SCAN_BAD_DIR)/unlisted.log

# The same netlist with the used flop left off its chain: no description is
# written from it, and it fails against the description of the good one.
	mkdir -p $(SCAN_BAD_DIR)/off_chain
	$(USED_SPARES_EDIT) --off-chain $(ECO_NETLIST) $(SCAN_BAD_DIR)/off_chain/netlist.v
	! python3 scripts/check_scan.py describe $(SCAN_BAD_DIR)/off_chain/netlist.v $(SCAN_BAD_DIR)/off_chain/scan.txt \
	  --chains $(SCAN_CHAIN_COUNT) --used-spares $(USED_SPARES_CASE) > $(SCAN_BAD_DIR)/off_chain/describe.log 2>&1
	grep -q "no description written, used spare flop spare_2_4_flop_0 is on no chain" \
	  $(SCAN_BAD_DIR)/off_chain/describe.log
	$(call scan_shift,$(SCAN_BAD_DIR)/off_chain/netlist.v,$(SCAN_BAD_DIR)/off_chain)
	! python3 scripts/check_scan.py compare $(SCAN_COMPARE_ARGS) --used-spares $(USED_SPARES_CASE) $(SCAN_USED_DIR)/scan.txt \
	  $(SCAN_BAD_DIR)/off_chain/netlist.v $(SCAN_BAD_DIR)/off_chain/response.txt > $(SCAN_BAD_DIR)/off_chain/check.log
	grep -q "^FAIL scan: used spare flop spare_2_4_flop_0 is on no chain$$" $(SCAN_BAD_DIR)/off_chain/check.log

# The used flop put last on chain 21, where it takes the port's register
	mkdir -p $(SCAN_BAD_DIR)/at_scan_out
	$(USED_SPARES_EDIT) --at-scan-out $(ECO_NETLIST) $(SCAN_BAD_DIR)/at_scan_out/netlist.v
	python3 scripts/check_scan.py describe $(SCAN_BAD_DIR)/at_scan_out/netlist.v $(SCAN_BAD_DIR)/at_scan_out/scan.txt \
	  --chains $(SCAN_CHAIN_COUNT) --used-spares $(USED_SPARES_CASE)
	$(call scan_shift,$(SCAN_BAD_DIR)/at_scan_out/netlist.v,$(SCAN_BAD_DIR)/at_scan_out)
	! python3 scripts/check_scan.py compare $(SCAN_COMPARE_ARGS) --used-spares $(USED_SPARES_CASE) \
	  $(SCAN_BAD_DIR)/at_scan_out/scan.txt $(SCAN_BAD_DIR)/at_scan_out/netlist.v $(SCAN_BAD_DIR)/at_scan_out/response.txt \
	  > $(SCAN_BAD_DIR)/at_scan_out/check.log
	grep -qE "^ +21 .*spare spare_2_4_flop_0 drives scan_out\[21\]" $(SCAN_BAD_DIR)/at_scan_out/check.log

	grep -hE "^ +[0-9]+ .*(trace|differs|drives)|^FAIL" $(SCAN_BAD_DIR)/check.log $(SCAN_BAD_DIR)/parity.log \
	  $(SCAN_BAD_DIR)/order.log $(SCAN_BAD_DIR)/unlisted.log $(SCAN_BAD_DIR)/off_chain/check.log \
	  $(SCAN_BAD_DIR)/at_scan_out/check.log

# Reset to known outputs
RESET_BENCH = tests/reset/reset_x_tb.sv +seed=$(RESET_SEED)

check-reset-x: $(RESET_NETLIST) $(CHECK_DIR)/models/cells.v
	mkdir -p $(CHECK_DIR)/reset
	$(call run_sim,reset_x_tb,$(CHECK_RTL_FILES) $(MACRO_MODELS) $(RESET_BENCH)) > $(CHECK_DIR)/reset/rtl.log 2>&1 || \
	  { tail -20 $(CHECK_DIR)/reset/rtl.log; exit 1; }
	$(call run_sim,reset_x_tb,rtl/tnr_pkg.sv $(CELL_MODELS) $(RESET_NETLIST) $(RESET_BENCH)) \
	  > $(CHECK_DIR)/reset/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/reset/netlist.log; exit 1; }
	grep -H "^PASS reset-x" $(CHECK_DIR)/reset/rtl.log $(CHECK_DIR)/reset/netlist.log

# The RTL copy leaves the input buffers' occupancy without reset, which
# must show as unknown ready outputs.
test-check-reset-x:
	rm -rf $(CHECK_DIR)/reset_bad && mkdir -p $(CHECK_DIR)/reset_bad
	cp -r rtl $(CHECK_DIR)/reset_bad/
	patch -s -d $(CHECK_DIR)/reset_bad -p1 < tests/cases/reset_x_no_count_reset.patch
	! $(call run_sim,reset_x_tb,$(addprefix $(CHECK_DIR)/reset_bad/,$(RTL_FILES)) $(MACRO_MODELS) $(RESET_BENCH)) \
	  > $(CHECK_DIR)/reset_bad/rtl.log 2>&1
	grep -q "cur_ready x ref_ready x" $(CHECK_DIR)/reset_bad/rtl.log
	grep "FAIL reset-x" $(CHECK_DIR)/reset_bad/rtl.log

# SRAM wrapper macro clock
SRAM_SEED  ?= 1
SRAM_FILES  = rtl/tnr_clock_gate.sv rtl/tnr_sram_256x64.sv
SRAM_BENCH  = tests/sram/sram_clock_tb.sv +seed=$(SRAM_SEED)

.PHONY: check-sram-clock test-check-sram-clock

check-sram-clock:
	mkdir -p $(CHECK_DIR)/sram
	$(call run_sim,sram_clock_tb,$(SRAM_FILES) $(MACRO_MODELS) $(SRAM_BENCH)) > $(CHECK_DIR)/sram/rtl.log 2>&1 || \
	  { tail -20 $(CHECK_DIR)/sram/rtl.log; exit 1; }
	grep -H "^PASS sram-clock" $(CHECK_DIR)/sram/rtl.log

# Each RTL copy must fail the bench for its own reason, so that a crash of
# the simulator is not taken for a catch.
test-check-sram-clock:
	rm -rf $(CHECK_DIR)/sram_bad_open $(CHECK_DIR)/sram_bad_dropped
	mkdir -p $(CHECK_DIR)/sram_bad_open $(CHECK_DIR)/sram_bad_dropped

# Macro gate held open, which clocks the macro in idle, stalled and shift cycles
	cp -r rtl $(CHECK_DIR)/sram_bad_open/
	patch -s -d $(CHECK_DIR)/sram_bad_open -p1 < tests/cases/sram_gate_open.patch
	! $(call run_sim,sram_clock_tb,$(addprefix $(CHECK_DIR)/sram_bad_open/,$(SRAM_FILES)) $(MACRO_MODELS) \
	  $(SRAM_BENCH)) > $(CHECK_DIR)/sram_bad_open/rtl.log 2>&1
	grep -qE "^FAIL sram-clock: idle [1-9][0-9]*, stalled [1-9][0-9]*, shift [1-9][0-9]* macro edges outside accesses" \
	  $(CHECK_DIR)/sram_bad_open/rtl.log

# Macro gate enabled by the presented access, so that an access followed by a
# step without one is never made
	cp -r rtl $(CHECK_DIR)/sram_bad_dropped/
	patch -s -d $(CHECK_DIR)/sram_bad_dropped -p1 < tests/cases/sram_access_dropped.patch
	! $(call run_sim,sram_clock_tb,$(addprefix $(CHECK_DIR)/sram_bad_dropped/,$(SRAM_FILES)) $(MACRO_MODELS) \
	  $(SRAM_BENCH)) > $(CHECK_DIR)/sram_bad_dropped/rtl.log 2>&1
	grep -qE "^FAIL sram-clock: .*[0-9]+ stepped access steps without one macro edge.*[0-9]+ free access steps" \
	  $(CHECK_DIR)/sram_bad_dropped/rtl.log

	grep -h "^FAIL sram-clock" $(CHECK_DIR)/sram_bad_open/rtl.log $(CHECK_DIR)/sram_bad_dropped/rtl.log

# Bench exit status
BENCH_TOP      := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
BENCH_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_EXIT_DIR  = $(CHECK_DIR)/bench_exit
BENCH_EXIT_RUN := +test=workload

.PHONY: test-bench-exit

# One run on the RTL must exit with status 0 and end in BENCH PASS. The same
# run on a copy that marks out_last one column early must exit non-zero with
# BENCH FAIL and the mismatch of that column, so that a crash is not taken
# for a catch.
test-bench-exit:
	rm -rf $(BENCH_EXIT_DIR) && mkdir -p $(BENCH_EXIT_DIR)/bad
	$(call run_sim,$(BENCH_TOP),$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_EXIT_RUN)) \
	  > $(BENCH_EXIT_DIR)/good.log 2>&1 || { tail -20 $(BENCH_EXIT_DIR)/good.log; exit 1; }
	tail -1 $(BENCH_EXIT_DIR)/good.log | grep -qx "BENCH PASS"

	cp -r rtl $(BENCH_EXIT_DIR)/bad/
	patch -s -d $(BENCH_EXIT_DIR)/bad -p1 < tests/cases/output_last_column.patch
	status=0 && { $(call run_sim,$(BENCH_TOP),$(addprefix $(BENCH_EXIT_DIR)/bad/,$(RTL_FILES)) $(MACRO_MODELS) \
	  $(BENCH_FILES) $(BENCH_EXIT_RUN)) > $(BENCH_EXIT_DIR)/bad.log 2>&1 || status=$$?; } && \
	  echo "bench exit: status 0 on the RTL, $$status with out_last on column 254" && test $$status -ne 0
	grep -qx "BENCH FAIL" $(BENCH_EXIT_DIR)/bad.log
	grep -m1 -E "row 0 column 254: expected [0-9a-f]+ packet 0 last 0, got [0-9a-f]+ packet 0 last 1" \
	  $(BENCH_EXIT_DIR)/bad.log

# Port timing and error counts on the RTL
# A measurement, not a check and not part of CI: tests/probe/interface_probe.sv
# prints the cycles and counts that the interface document quotes (run 046),
# and the target fails only if the run does not finish with every figure.
# PROBE_H sets SEARCH_POSITIONS.
PROBE_DIR = $(CHECK_DIR)/interface_probe
PROBE_H  ?= 3

.PHONY: probe-interface

probe-interface:
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	$(call run_sim,interface_probe,$(RTL_FILES) $(MACRO_MODELS) tests/probe/interface_probe.sv \
	  -G SEARCH_POSITIONS=$(PROBE_H)) \
	  > $(PROBE_DIR)/probe.log 2>&1 || { tail -20 $(PROBE_DIR)/probe.log; exit 1; }
	grep -qE "^errors: stripe 4 STATS error count [0-9]+$$" $(PROBE_DIR)/probe.log
	grep -E "^(gains|lead|ahead|gap|errors):" $(PROBE_DIR)/probe.log

# Flow control behind a waiting output word
FLOW_CONTROL_DIR   = $(CHECK_DIR)/flow_control
FLOW_CONTROL_BAD   = $(CHECK_DIR)/flow_control_bad
FLOW_CONTROL_RUN  := $(shell python3 -c 'import json, sys; print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
                       if a.split()[0] == "+test=stall"))' $(DESIGN_JSON)) +period_ns=$(CLOCK_PERIOD_NS)

.PHONY: check-flow-control test-check-flow-control

# Cases a, b and c run at the end of the bench's stall run.
check-flow-control:
	rm -rf $(FLOW_CONTROL_DIR) && mkdir -p $(FLOW_CONTROL_DIR)
	$(call run_sim,$(BENCH_TOP),$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(FLOW_CONTROL_RUN)) \
	  > $(FLOW_CONTROL_DIR)/rtl.log 2>&1 || { tail -20 $(FLOW_CONTROL_DIR)/rtl.log; exit 1; }
	test $$(grep -cE "^case [abc]: out_ready low" $(FLOW_CONTROL_DIR)/rtl.log) -eq 3
	tail -1 $(FLOW_CONTROL_DIR)/rtl.log | grep -qx "BENCH PASS"
	grep -H "^case " $(FLOW_CONTROL_DIR)/rtl.log

# The copy stalls only on full spares and drops quads outside a stripe under
# a stall, as the RTL did before a refused word stalled the block. Cases a and
# b must fail on their counts, and case c, with full spares, must still pass.
test-check-flow-control:
	rm -rf $(FLOW_CONTROL_BAD) && mkdir -p $(FLOW_CONTROL_BAD)
	cp -r rtl $(FLOW_CONTROL_BAD)/
	patch -s -d $(FLOW_CONTROL_BAD) -p1 < tests/cases/flow_control_no_refused.patch
	! $(call run_sim,$(BENCH_TOP),$(addprefix $(FLOW_CONTROL_BAD)/,$(RTL_FILES)) $(MACRO_MODELS) $(BENCH_FILES) \
	  $(FLOW_CONTROL_RUN)) > $(FLOW_CONTROL_BAD)/rtl.log 2>&1
	grep -qE "case a: [0-9]+ reference and [0-9]+ current quads taken while an output word waited, limit 16" \
	  $(FLOW_CONTROL_BAD)/rtl.log
	grep -qE "case b: [0-9]+ reference and [0-9]+ current quads taken while an output word waited, limit 16" \
	  $(FLOW_CONTROL_BAD)/rtl.log
	grep -qE "^case c: out_ready low for 200 cycles" $(FLOW_CONTROL_BAD)/rtl.log
	! grep -qE "case c: .*limit 16" $(FLOW_CONTROL_BAD)/rtl.log
	grep -qx "BENCH FAIL" $(FLOW_CONTROL_BAD)/rtl.log
	grep -E "^case |case [ab]: .*limit 16" $(FLOW_CONTROL_BAD)/rtl.log

# Testbench with the RTL's assertions
BENCH_ASSERT_RTL  ?=
BENCH_ASSERT_DIR  ?= $(CHECK_DIR)/bench_assertions
BENCH_ASSERT_BAD   = $(CHECK_DIR)/bench_assertions_bad
BENCH_CHECKERS     = tb/tnr_stripe_rows_check.sv tb/tnr_bypass_reset_check.sv
BENCH_RUNS         = python3 -c 'import json, sys; print("\n".join(",".join(word.lstrip("+") for word in entry.split()) + " " + entry \
                       for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)
BENCH_RUN_COUNT   := $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                       $(DESIGN_JSON))

.PHONY: bench-assertions test-bench-assertions

# Every run of the bench, named as the sign-off command names it, on the RTL
# under the prefix BENCH_ASSERT_RTL, with the checkers bound into the units.
# A run passes only with exit status 0, BENCH PASS as its last line and no
# $error or failed assertion in its log.
bench-assertions:
	rm -rf $(BENCH_ASSERT_DIR) && mkdir -p $(BENCH_ASSERT_DIR)
	runs=0 && failed=0 && \
	while read -r name arguments; do \
	  runs=$$((runs + 1)); status=0; start=$$(date +%s%N); \
	  $(call run_sim_assertions,$(BENCH_TOP),$(addprefix $(BENCH_ASSERT_RTL),$(RTL_FILES)) $(MACRO_MODELS) \
	    $(BENCH_FILES) $(BENCH_CHECKERS) $$arguments +period_ns=$(CLOCK_PERIOD_NS)) > $(BENCH_ASSERT_DIR)/$$name.log 2>&1 \
	    || status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	  last=$$(tail -1 $(BENCH_ASSERT_DIR)/$$name.log); \
	  errors=$$($(call sim_error_scopes,$(BENCH_ASSERT_DIR)/$$name.log) | \
	    awk '{ printf "%s%s (%d)", (NR > 1 ? ", " : ""), $$2, $$1 }'); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$errors" ]; then \
	    echo "PASS $$name in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name in $$seconds s: exit status $$status, last line \"$$last\"$${errors:+, errors at $$errors}"; \
	  fi; \
	done < <($(BENCH_RUNS)) && \
	echo "bench-assertions: $$((runs - failed)) of $$runs runs passed" && \
	test $$runs -eq $(BENCH_RUN_COUNT) && test $$failed -eq 0

# A write strobe on ref_mem0 in steps that do not access it is ignored by the
# wrapper, so every output stays right, but it breaks a_write_is_access. Every
# run must then fail on that assertion alone, with BENCH PASS as its last line.
test-bench-assertions:
	rm -rf $(BENCH_ASSERT_BAD) && mkdir -p $(BENCH_ASSERT_BAD)/write
	cp -r rtl $(BENCH_ASSERT_BAD)/write/
	patch -s -d $(BENCH_ASSERT_BAD)/write -p1 < tests/cases/line_control_write_without_access.patch
	! $(MAKE) --no-print-directory bench-assertions BENCH_ASSERT_RTL=$(BENCH_ASSERT_BAD)/write/ \
	  BENCH_ASSERT_DIR=$(BENCH_ASSERT_BAD)/write/runs > $(BENCH_ASSERT_BAD)/write/target.log 2>&1
	test $$(grep -cE '^FAIL .*: exit status [1-9][0-9]*, last line "BENCH PASS", errors at [a-z_.]+\.a_write_is_access \([0-9]+\)$$' \
	  $(BENCH_ASSERT_BAD)/write/target.log) -eq $(BENCH_RUN_COUNT)
	grep -x "bench-assertions: 0 of $(BENCH_RUN_COUNT) runs passed" $(BENCH_ASSERT_BAD)/write/target.log
	grep -m1 "^FAIL" $(BENCH_ASSERT_BAD)/write/target.log

# A decoder that takes a STRIPE header with S zero starts a stripe of no rows
# in the packets run, which the stripe height check must report.
	mkdir -p $(BENCH_ASSERT_BAD)/rows
	cp -r rtl $(BENCH_ASSERT_BAD)/rows/
	patch -s -d $(BENCH_ASSERT_BAD)/rows -p1 < tests/cases/packet_decoder_rows_zero.patch
	! $(MAKE) --no-print-directory bench-assertions BENCH_ASSERT_RTL=$(BENCH_ASSERT_BAD)/rows/ \
	  BENCH_ASSERT_DIR=$(BENCH_ASSERT_BAD)/rows/runs > $(BENCH_ASSERT_BAD)/rows/target.log 2>&1
	grep -qE '^FAIL test=packets .*errors at .*u_packet_decoder\.u_stripe_rows_check\.a_stripe_rows_steady \([0-9]+\)' \
	  $(BENCH_ASSERT_BAD)/rows/target.log
	grep -m1 -E "stripe_rows 0, [0-9]+ one cycle before, while a stripe runs" "$(BENCH_ASSERT_BAD)/rows/runs/test=packets.log"

# A decoder that reloads S from every quad word changes it while a stripe
# runs. The check must report a change between two values of 2 or more, so
# that the steady half is seen to fail on its own.
	mkdir -p $(BENCH_ASSERT_BAD)/reloaded
	cp -r rtl $(BENCH_ASSERT_BAD)/reloaded/
	patch -s -d $(BENCH_ASSERT_BAD)/reloaded -p1 < tests/cases/packet_decoder_rows_reloaded.patch
	! $(MAKE) --no-print-directory bench-assertions BENCH_ASSERT_RTL=$(BENCH_ASSERT_BAD)/reloaded/ \
	  BENCH_ASSERT_DIR=$(BENCH_ASSERT_BAD)/reloaded/runs > $(BENCH_ASSERT_BAD)/reloaded/target.log 2>&1
	grep -qE '^FAIL test=workload .*errors at .*u_packet_decoder\.u_stripe_rows_check\.a_stripe_rows_steady \([0-9]+\)' \
	  $(BENCH_ASSERT_BAD)/reloaded/target.log
	awk 'match($$0, /stripe_rows [0-9]+, [0-9]+ one cycle before/) { split(substr($$0, RSTART + 12, RLENGTH - 12), value, /[, ]+/); \
	  if (value[1] >= 2 && value[2] >= 2 && value[1] != value[2]) { print; found = 1; exit } } END { exit !found }' \
	  "$(BENCH_ASSERT_BAD)/reloaded/runs/test=workload.log"

# A decoder whose reset leaves the bypass bit as it was passes every output
# check. Both reset runs, which reset a bypassed stripe, must fail on the
# reset-clear check with the bit at 1. The other runs fail on it too, on the
# bit's unknown value after the first reset.
	mkdir -p $(BENCH_ASSERT_BAD)/bypass
	cp -r rtl $(BENCH_ASSERT_BAD)/bypass/
	patch -s -d $(BENCH_ASSERT_BAD)/bypass -p1 < tests/cases/bypass_no_reset_clear.patch
	! $(MAKE) --no-print-directory bench-assertions BENCH_ASSERT_RTL=$(BENCH_ASSERT_BAD)/bypass/ \
	  BENCH_ASSERT_DIR=$(BENCH_ASSERT_BAD)/bypass/runs > $(BENCH_ASSERT_BAD)/bypass/target.log 2>&1
	test $$($(BENCH_RUNS) | awk '$$1 ~ /^test=reset,/' | wc -l) -eq 2
	for run in $$($(BENCH_RUNS) | awk '$$1 ~ /^test=reset,/ { print $$1 }'); do \
	  grep -E "^FAIL $$run .*last line \"BENCH PASS\", errors at [a-z_.]+\.u_bypass_reset_check\.a_bypass_reset_clear \([0-9]+\)$$" \
	    $(BENCH_ASSERT_BAD)/bypass/target.log && \
	  grep -m1 "filter_bypass 1 in the cycle after a reset" "$(BENCH_ASSERT_BAD)/bypass/runs/$$run.log" || exit 1; \
	done

# Gated flops and SLVT share
check-gating: $(GATING_DEF)
	mkdir -p $(CHECK_DIR)/gating
	DESIGN_DEF=$(GATING_DEF) REPORT=$(CHECK_DIR)/gating/gated_flops.rpt $(call run_pnr,scripts/gated_flops.tcl) \
	  > $(CHECK_DIR)/gating/gated_flops.log 2>&1 || { grep -E "^(PASS|FAIL)" $(CHECK_DIR)/gating/gated_flops.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(CHECK_DIR)/gating/gated_flops.log

# Each case breaks one share. The fill in the first must not be counted.
test-check-gating:
	mkdir -p $(CHECK_DIR)/gating
	! DESIGN_DEF=tests/cases/gating_bad.def $(call run_pnr,scripts/gated_flops.tcl) > $(CHECK_DIR)/gating/gating_bad.log 2>&1
	grep -q "^FAIL gating: 50.00% of flops gated" $(CHECK_DIR)/gating/gating_bad.log
	grep -q "^PASS slvt: 23.08% of 13 cells" $(CHECK_DIR)/gating/gating_bad.log
	! DESIGN_DEF=tests/cases/slvt_bad.def $(call run_pnr,scripts/gated_flops.tcl) > $(CHECK_DIR)/gating/slvt_bad.log 2>&1
	grep -q "^FAIL slvt: 40.00% of 10 cells" $(CHECK_DIR)/gating/slvt_bad.log
	grep -hE "^(PASS|FAIL)" $(CHECK_DIR)/gating/gating_bad.log $(CHECK_DIR)/gating/slvt_bad.log

# =============================================================================
# Power ratios
# =============================================================================
POWER_DIR     ?= build/power
POWER_NETLIST ?= $(BLOCK_NETLIST)
POWER_SPEF    ?= $(BLOCK_SPEF)
POWER_SIM_DIR := $(POWER_DIR)/sim
POWER_SCOPE   := power_bench/tb/dut
POWER_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Each run is windowed by its own FIGURE lines; the limits are shares of full load in percent.
POWER_FIGURE.workload := load
POWER_FIGURE.preview  := preview
POWER_FIGURE.idle     := idle
POWER_LIMIT.preview   := 40
POWER_LIMIT.idle      := 15

# Share of the block's pins, in percent, that must take their activity from the dump
POWER_FLOOR_PCT := 95

# Stimulus of each run
POWER_STIMULUS.workload := one quad every cycle on both inputs
POWER_STIMULUS.preview  := one quad every fourth cycle on both inputs
POWER_STIMULUS.idle     := input idle after configuration and gains

POWER_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_JSON))
POWER_SOURCES = rtl/tnr_pkg.sv $(POWER_DIR)/models/cells.v tb/models/fakeram_256x64.v $(POWER_NETLIST) \
                $(POWER_BENCH_FILES) tests/power/power_bench.sv

POWER_REPORT = POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_FLOOR_PCT=$(POWER_FLOOR_PCT) \
               $(call run_pnr,scripts/power_report.tcl)

.PHONY: check-power test-check-power test-check-power-ratios test-power-reports
.PRECIOUS: $(POWER_DIR)/%.vcd

check-power: $(POWER_DIR)/workload.json $(POWER_DIR)/preview.json $(POWER_DIR)/idle.json
	tclsh scripts/power_ratios.tcl $(POWER_DIR)/ratios.txt $(POWER_DIR)/workload.json \
	  $(foreach run,preview idle,$(run):$(POWER_LIMIT.$(run)):$(POWER_DIR)/$(run).json)

# The preview run held to the idle limit, and the full-load run taken as an
# idle run, must both fail, so that the ratios are judged and not passed.
test-check-power-ratios: $(POWER_DIR)/workload.json $(POWER_DIR)/preview.json
	mkdir -p $(POWER_DIR)/ratios_bad
	! tclsh scripts/power_ratios.tcl $(POWER_DIR)/ratios_bad/ratios.txt $(POWER_DIR)/workload.json \
	  preview:$(POWER_LIMIT.idle):$(POWER_DIR)/preview.json idle:$(POWER_LIMIT.idle):$(POWER_DIR)/workload.json \
	  > $(POWER_DIR)/ratios_bad/check.log
	grep -qE "^FAIL power_preview: [0-9.]+% of full load \(limit $(POWER_LIMIT.idle)%\)" $(POWER_DIR)/ratios_bad/check.log
	grep -qx "FAIL power_idle: 100.0% of full load (limit $(POWER_LIMIT.idle)%)" $(POWER_DIR)/ratios_bad/check.log
	grep "^FAIL" $(POWER_DIR)/ratios_bad/check.log

$(POWER_DIR)/models/cells.v: $(POWER_NETLIST) scripts/power_models.tcl
	tclsh scripts/power_models.tcl $(POWER_NETLIST) $(POWER_KIT) $@

$(POWER_SIM_DIR)/Vpower_bench: $(POWER_SOURCES)
	rm -rf $(POWER_SIM_DIR) && mkdir -p $(POWER_DIR)
	$(call build_gate_sim,$(POWER_SIM_DIR),power_bench,$(POWER_SOURCES)) > $(POWER_DIR)/sim_build.log 2>&1 || \
	  { tail -20 $(POWER_DIR)/sim_build.log; exit 1; }

# The whole run is dumped and must pass; the dump is then cut to the run's window.
$(POWER_DIR)/%.vcd: $(POWER_SIM_DIR)/Vpower_bench
	$(call run_gate_sim,$(POWER_SIM_DIR),power_bench,+test=$* +period_ns=$(CLOCK_PERIOD_NS) +dump_file=$(POWER_DIR)/$*_run.vcd) \
	  > $(POWER_DIR)/$*.log 2>&1 || { tail -20 $(POWER_DIR)/$*.log; exit 1; }
	grep '^BENCH' $(POWER_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' || { grep -m5 -E '^(ERROR|BENCH)' $(POWER_DIR)/$*.log; exit 1; }
	from=$$(sed -n 's/^FIGURE $(POWER_FIGURE.$*)_start_ns //p' $(POWER_DIR)/$*.log); \
	to=$$(sed -n 's/^FIGURE $(POWER_FIGURE.$*)_end_ns //p' $(POWER_DIR)/$*.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "no FIGURE $(POWER_FIGURE.$*) window in $(POWER_DIR)/$*.log"; exit 1; }; \
	awk -v from_ns=$$from -v to_ns=$$to -f scripts/power_window.awk $(POWER_DIR)/$*_run.vcd > $@
	rm -f $(POWER_DIR)/$*_run.vcd

$(POWER_DIR)/%.json: $(POWER_DIR)/%.vcd scripts/power_report.tcl scripts/power_annotation.tcl $(POWER_NETLIST) \
    $(POWER_SPEF) constraints/func.sdc
	POWER_VCD=$< POWER_SCOPE=$(POWER_SCOPE) POWER_RESULT=$@ $(POWER_REPORT) > $(POWER_DIR)/$*_power.log 2>&1 || \
	  { grep -E 'power_report|ERROR' $(POWER_DIR)/$*_power.log; exit 1; }
	grep -E '^(activity:|Total )' $(POWER_DIR)/$*_power.log

# A dump read at the wrong scope and one that names no pin of the block must both fail.
test-check-power: $(POWER_DIR)/idle.vcd
	! POWER_VCD=$(POWER_DIR)/idle.vcd POWER_SCOPE=power_bench/tb POWER_RESULT=$(POWER_DIR)/bad_scope.json \
	  $(POWER_REPORT) > $(POWER_DIR)/bad_scope.log 2>&1
	grep "power_report: the dump covers" $(POWER_DIR)/bad_scope.log
	! POWER_VCD=tests/power/empty.vcd POWER_SCOPE=$(POWER_SCOPE) POWER_RESULT=$(POWER_DIR)/empty.json \
	  $(POWER_REPORT) > $(POWER_DIR)/empty.log 2>&1
	grep "power_report: the dump covers" $(POWER_DIR)/empty.log

# Hand-off reports
# These rules stand here rather than with the other views, because make
# expands a rule's prerequisites where it reads the rule, and POWER_DIR is
# set only in this section.
# $(call power_view,run,results_dir,netlist_view,report)
power_view = POWER_RUN=$(1) POWER_FIGURE=$(POWER_FIGURE.$(1)) POWER_STIMULUS='$(POWER_STIMULUS.$(1))' \
             POWER_RESULTS=$(2) POWER_FLOOR_PCT=$(POWER_FLOOR_PCT) VIEW_NETLIST=$(3) \
             VIEW_SPEF=$(VIEWS_DIR)/rideau_tnr.spef VIEW_REPORT=$(4) tclsh scripts/power_view.tcl

$(VIEWS_DIR)/rideau_tnr_power_%.rpt: $(POWER_DIR)/%.json $(VIEWS_DIR)/rideau_tnr.v $(VIEWS_DIR)/rideau_tnr.spef \
    scripts/power_view.tcl scripts/power_annotation.tcl
	$(call power_view,$*,$(POWER_DIR),$(VIEWS_DIR)/rideau_tnr.v,$@)

# A failed run, an annotation below the floor and a netlist unlike the view
# must each stop the report.
POWER_BAD_DIR = $(POWER_DIR)/bad_reports

test-power-reports: $(POWER_DIR)/idle.json $(VIEWS_DIR)/rideau_tnr.v $(VIEWS_DIR)/rideau_tnr.spef
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/failed $(POWER_BAD_DIR)/sparse $(POWER_BAD_DIR)/edited

# Idle run that ended in BENCH FAIL
	cp $(addprefix $(POWER_DIR)/idle.,json annotation groups inputs) $(POWER_BAD_DIR)/failed/
	cp tests/cases/power_idle_failed.log $(POWER_BAD_DIR)/failed/idle.log
	! $(call power_view,idle,$(POWER_BAD_DIR)/failed,$(VIEWS_DIR)/rideau_tnr.v,$(POWER_BAD_DIR)/failed.rpt) \
	  > $(POWER_BAD_DIR)/failed.log
	grep "power_view: the idle run did not end in BENCH PASS" $(POWER_BAD_DIR)/failed.log
	test ! -e $(POWER_BAD_DIR)/failed.rpt

# Annotation just below the floor
	cp $(addprefix $(POWER_DIR)/idle.,json log groups inputs) $(POWER_BAD_DIR)/sparse/
	cp tests/cases/power_sparse.annotation $(POWER_BAD_DIR)/sparse/idle.annotation
	! $(call power_view,idle,$(POWER_BAD_DIR)/sparse,$(VIEWS_DIR)/rideau_tnr.v,$(POWER_BAD_DIR)/sparse.rpt) \
	  > $(POWER_BAD_DIR)/sparse.log
	grep "power_view: 94.9% of the pins annotated from the dump, below 95%" $(POWER_BAD_DIR)/sparse.log
	test ! -e $(POWER_BAD_DIR)/sparse.rpt

# Netlist view with one line added
	sed '1i // edited' $(VIEWS_DIR)/rideau_tnr.v > $(POWER_BAD_DIR)/edited/rideau_tnr.v
	! $(call power_view,idle,$(POWER_DIR),$(POWER_BAD_DIR)/edited/rideau_tnr.v,$(POWER_BAD_DIR)/edited.rpt) \
	  > $(POWER_BAD_DIR)/edited.log
	grep "power_view: rideau_tnr.v does not match" $(POWER_BAD_DIR)/edited.log
	test ! -e $(POWER_BAD_DIR)/edited.rpt

# =============================================================================
# Top-level trial
# =============================================================================
TOP_DIR       ?= $(BUILD_DIR)/top_trial
TOP_BAD_DIR   ?= $(BUILD_DIR)/top_trial_bad
TOP_BLOCK_LEF ?= $(VIEWS_DIR)/rideau_tnr.lef
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_TECH_LEF  := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEF  := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: top-trial test-top-trial

# The trial reads the hand-off views as they stand and never rebuilds them,
# so that it cannot start the block's flow. A missing view stops it.
# $(call top_views_present,block_lef)
top_views_present = test -s $(1) && test -s $(VIEWS_DIR)/rideau_tnr_typ.lib || \
                    { echo "top_trial: $(1) or the typical Liberty view is missing, run make views"; exit 1; }

# $(call top_trial,block_lef,out_dir)
top_trial = TECH_LEF=$(TOP_TECH_LEF) CELL_LEF=$(TOP_CELL_LEF) \
            TRACKS_TCL=$(TOP_PLATFORM)/openRoad/make_tracks.tcl PLACE_SITE=$(call flow_setting,PLACE_SITE) \
            BLOCK_LEF=$(1) BLOCK_LIB=$(VIEWS_DIR)/rideau_tnr_typ.lib MONITOR_LEF=tests/cases/monitor_standin.lef \
            TOP_VERILOG=tests/cases/top_trial.v KEEPOUT_UM=$(call flow_setting,KEEPOUT_UM) THREADS=$(THREADS) \
            TOP_DIR=$(2) $(call run_pnr,tests/top/top_trial.tcl) > $(2)/top_trial.log 2>&1

# $(call top_check,block_lef,def,stage,log)
top_check = TECH_LEF=$(TOP_TECH_LEF) CELL_LEF=$(TOP_CELL_LEF) \
            BLOCK_LEF=$(1) MONITOR_LEF=tests/cases/monitor_standin.lef KEEPOUT_UM=$(call flow_setting,KEEPOUT_UM) \
            CHECK_DEF=$(2) CHECK_STAGE=$(3) $(call run_pnr,tests/top/check_top.tcl) > $(4) 2>&1

top-trial:
	mkdir -p $(TOP_DIR)
	$(call top_views_present,$(TOP_BLOCK_LEF))
	$(call top_trial,$(TOP_BLOCK_LEF),$(TOP_DIR)) || { grep -E "^(top_trial|Error)" $(TOP_DIR)/top_trial.log; \
	  $(call top_check,$(TOP_BLOCK_LEF),$(TOP_DIR)/placed.def,placed,$(TOP_DIR)/check_placed.log) || \
	  grep "^FAIL" $(TOP_DIR)/check_placed.log; exit 1; }
	$(call top_check,$(TOP_BLOCK_LEF),$(TOP_DIR)/routed.def,routed,$(TOP_DIR)/check.log) || \
	  { grep -E "^(FAIL|Error)" $(TOP_DIR)/check.log; exit 1; }
	grep -q "^top_trial: router violations 0$$" $(TOP_DIR)/top_trial.log
	grep -q "^check_top: open nets 0$$" $(TOP_DIR)/check.log
	grep -hE "^(top_trial: (router|detailed)|PASS (keep-out|supply)|check_top)" $(TOP_DIR)/top_trial.log \
	  $(TOP_DIR)/check.log

# Each bad case must fail for its own reason: the abstract obstructed over
# the keep-out as the bloated writer gave it, a monitor moved across its
# keep-out's edge, and the routed layout with one route and one strap cut.
test-top-trial: top-trial
	rm -rf $(TOP_BAD_DIR) && mkdir -p $(TOP_BAD_DIR)

# Bloated abstract
	tclsh tests/top/bloat_abstract.tcl $(TOP_BLOCK_LEF) $(TOP_BAD_DIR)/rideau_tnr_bloated.lef
	! $(call top_trial,$(TOP_BAD_DIR)/rideau_tnr_bloated.lef,$(TOP_BAD_DIR))
	grep -q "^top_trial: global route stopped" $(TOP_BAD_DIR)/top_trial.log
	! grep -q "^top_trial: router violations" $(TOP_BAD_DIR)/top_trial.log
	! $(call top_check,$(TOP_BAD_DIR)/rideau_tnr_bloated.lef,$(TOP_BAD_DIR)/placed.def,placed,$(TOP_BAD_DIR)/check_bloated.log)
	grep -q "^FAIL overlap: u_monitor0 lies on shapes of u_tnr0 on .* M3 " $(TOP_BAD_DIR)/check_bloated.log
	grep -q "^FAIL overlap: u_monitor1 lies on shapes of u_tnr1 on .* M3 " $(TOP_BAD_DIR)/check_bloated.log

# Monitor out of its keep-out
	awk -f tests/cases/top_monitor_moved.awk $(TOP_DIR)/routed.def > $(TOP_BAD_DIR)/moved.def
	! $(call top_check,$(TOP_BLOCK_LEF),$(TOP_BAD_DIR)/moved.def,routed,$(TOP_BAD_DIR)/check_moved.log)
	grep -q "^FAIL keep-out: u_monitor1 " $(TOP_BAD_DIR)/check_moved.log
	grep -q "^FAIL overlap: u_monitor1 lies on shapes of u_tnr1 " $(TOP_BAD_DIR)/check_moved.log

# Route and strap cut
	awk -f tests/cases/top_wires_cut.awk $(TOP_DIR)/routed.def > $(TOP_BAD_DIR)/cut.def
	! $(call top_check,$(TOP_BLOCK_LEF),$(TOP_BAD_DIR)/cut.def,routed,$(TOP_BAD_DIR)/check_cut.log)
	grep -q "^FAIL connectivity: monitor0_reading joins 1 of 2 pins" $(TOP_BAD_DIR)/check_cut.log
	grep -q "^FAIL supply: monitor1_vss " $(TOP_BAD_DIR)/check_cut.log
	grep -q "^check_top: open nets 1$$" $(TOP_BAD_DIR)/check_cut.log
	grep -h "^top_trial: global" $(TOP_BAD_DIR)/top_trial.log
	grep -h "^FAIL" $(TOP_BAD_DIR)/check_bloated.log $(TOP_BAD_DIR)/check_moved.log $(TOP_BAD_DIR)/check_cut.log

# =============================================================================
# Proofs
# =============================================================================
PROOF_DIR ?= $(BUILD_DIR)/proofs

.PHONY: prove-stripe-number test-prove-stripe-number prove-equivalent-mutant

# Stripe number wrap
# $(call prove_stripe_number,sources,work_dir) runs the proof on one copy of
# the RTL, with the solver's output in work_dir.log.
prove_stripe_number = STRIPE_NUMBER_SOURCES=$(abspath $(1)) sby -f -d $(2) scripts/prove_stripe_number.sby > $(2).log 2>&1

prove-stripe-number:
	mkdir -p $(PROOF_DIR)
	$(call prove_stripe_number,.,$(PROOF_DIR)/stripe_number) || \
	  { grep -E "Assert failed|ERROR|DONE" $(PROOF_DIR)/stripe_number.log; exit 1; }
	grep -q "successful proof by k-induction" $(PROOF_DIR)/stripe_number.log
	grep -E "returned pass for|successful proof|DONE" $(PROOF_DIR)/stripe_number.log

# A bad copy must fail its own assertion in the base case, which starts from
# any state, so that a failure of the induction step alone is not taken for a catch.
define stripe_number_bad
	rm -rf $(PROOF_DIR)/$(1)_src && mkdir -p $(PROOF_DIR)/$(1)_src
	cp -r rtl tb $(PROOF_DIR)/$(1)_src/
	patch -s -d $(PROOF_DIR)/$(1)_src -p1 < tests/cases/$(1).patch
	! $(call prove_stripe_number,$(PROOF_DIR)/$(1)_src,$(PROOF_DIR)/$(1))
	grep -q "returned FAIL for basecase" $(PROOF_DIR)/$(1).log
	grep -E "failed assertion .*\.$(2) at [^ ]+( step [0-9]+)?$$" $(PROOF_DIR)/$(1).log
endef

test-prove-stripe-number:
	mkdir -p $(PROOF_DIR)

# Counter held at 65,535
	$(call stripe_number_bad,stripe_number_saturate,stripe_number_wrap)

# Gate opened by the header alone, which misses a reset held without one
	$(call stripe_number_bad,stripe_number_gate_no_reset,stripe_number_reset)

# Header that carries the low three bits alone, which no bench run can see
	$(call stripe_number_bad,stripe_number_header_low_bits,stripe_number_header)

# Equivalent mutant
# $(call mutant_copy,case) patches a copy of the line control with
# tests/cases/case.patch, and $(call prove_mutant,case) proves it against the RTL.
# $(call mutant_copy,case,unit) and $(call prove_mutant,case,unit) do the same
# for another unit of rtl/.
define mutant_copy
	rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/rtl
	cp rtl/$(or $(2),tnr_line_control).sv $(PROOF_DIR)/$(1)/rtl/
	patch -s -d $(PROOF_DIR)/$(1) -p1 < tests/cases/$(1).patch
endef

prove_mutant = MUTANT_UNIT=$(or $(2),tnr_line_control) MUTANT_ORIGINAL=rtl/$(or $(2),tnr_line_control).sv \
                 MUTANT_COPY=$(PROOF_DIR)/$(1)/rtl/$(or $(2),tnr_line_control).sv \
                 yosys -c scripts/prove_equivalent_mutant.tcl > $(PROOF_DIR)/$(1)/proof.log 2>&1

# Bit 5 of row_next stuck at 0 in the first comparison of row_in_stripe, as
# the sign-off command drew it, must be equal. The sign bit stuck at 0 in the
# same place must leave that one register unproven.
prove-equivalent-mutant:
	$(call mutant_copy,line_control_row_next5)
	$(call prove_mutant,line_control_row_next5) || \
	  { grep -E "ERROR|Unproven" $(PROOF_DIR)/line_control_row_next5/proof.log; exit 1; }
	grep -q "Equivalence successfully proven" $(PROOF_DIR)/line_control_row_next5/proof.log
	grep -A1 "^Found [0-9]* .equiv cells in equiv" $(PROOF_DIR)/line_control_row_next5/proof.log

	$(call mutant_copy,line_control_sign_bit)
	! $(call prove_mutant,line_control_sign_bit)
	grep -q "^Found a total of 1 unproven" $(PROOF_DIR)/line_control_sign_bit/proof.log
	grep -F 'Unproven $$equiv' $(PROOF_DIR)/line_control_sign_bit/proof.log | \
	  grep -F '\row_in_stripe_gold \row_in_stripe_gate'

# Bit 0 of the input buffer's count stuck at 1 in the head's select, as the
# sign-off command drew it, must be equal, since count >= 2 reads bit 1
# alone. Bit 1 stuck at 1 in the same place must leave the head unproven.
.PHONY: prove-buffer-mutant

prove-buffer-mutant:
	$(call mutant_copy,skid_buffer_count0,tnr_skid_buffer)
	$(call prove_mutant,skid_buffer_count0,tnr_skid_buffer) || \
	  { grep -E "ERROR|Unproven" $(PROOF_DIR)/skid_buffer_count0/proof.log; exit 1; }
	grep -q "Equivalence successfully proven" $(PROOF_DIR)/skid_buffer_count0/proof.log
	grep -A1 "^Found [0-9]* .equiv cells in equiv" $(PROOF_DIR)/skid_buffer_count0/proof.log

	$(call mutant_copy,skid_buffer_count1,tnr_skid_buffer)
	! $(call prove_mutant,skid_buffer_count1,tnr_skid_buffer)
	grep -q "^Found a total of [1-9][0-9]* unproven" $(PROOF_DIR)/skid_buffer_count1/proof.log
	grep -F 'Unproven $$equiv' $(PROOF_DIR)/skid_buffer_count1/proof.log | grep -F 'out_data'

# Row search flag set at reset
# $(call row_search_copy,case) makes the line control of tests/cases/case.patch
# under the module name the miter expects, and $(call prove_row_search,case)
# proves it against the RTL.
.PHONY: prove-row-search

define row_search_copy
	rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/rtl
	cp rtl/tnr_line_control.sv $(PROOF_DIR)/$(1)/rtl/
	patch -s -d $(PROOF_DIR)/$(1) -p1 < tests/cases/$(1).patch
	sed 's/^module tnr_line_control$$/module tnr_line_control_mutant/' $(PROOF_DIR)/$(1)/rtl/tnr_line_control.sv \
	  > $(PROOF_DIR)/$(1)/tnr_line_control_mutant.sv
endef

prove_row_search = ROW_SEARCH_MUTANT=$(abspath $(PROOF_DIR)/$(1)) \
                     sby -f -d $(PROOF_DIR)/$(1)/proof scripts/prove_row_search.sby > $(PROOF_DIR)/$(1)/proof.log 2>&1

# The flag loaded with 1 at reset and stripe start, as the sign-off command
# drew it, must be equal. The flag set on odd rows with the reference off
# changes tag_search and must fail in the base case.
prove-row-search:
	$(call row_search_copy,line_control_row_search_reset)
	$(call prove_row_search,line_control_row_search_reset) || \
	  { grep -E "Assert failed|ERROR|DONE" $(PROOF_DIR)/line_control_row_search_reset/proof.log; exit 1; }
	grep -q "successful proof by k-induction" $(PROOF_DIR)/line_control_row_search_reset/proof.log
	grep -E "returned pass for|DONE" $(PROOF_DIR)/line_control_row_search_reset/proof.log

	$(call row_search_copy,line_control_row_search_no_reference)
	! $(call prove_row_search,line_control_row_search_no_reference)
	grep -q "returned FAIL for basecase" $(PROOF_DIR)/line_control_row_search_no_reference/proof.log
	grep -E "failed assertion row_search_miter\.row_search_unseen at [^ ]+ step [0-9]+$$" \
	  $(PROOF_DIR)/line_control_row_search_no_reference/proof.log

# Equivalent mutants of the aligner and the SRAM wrapper
# $(call aligner_copy,case) patches a copy of the aligner with
# tests/cases/case.patch under a module name of its own, and
# $(call prove_aligner,case) runs the proof from reset on it.
# $(call sram_copy,case) and $(call prove_sram,case) do the same for the
# SRAM wrapper, which stands in for cur_mem1.
.PHONY: prove-aligner-pair prove-sram-access

define aligner_copy
	rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/rtl
	cp rtl/tnr_aligner.sv $(PROOF_DIR)/$(1)/rtl/
	patch -s -d $(PROOF_DIR)/$(1) -p1 < tests/cases/$(1).patch
	sed 's/^module tnr_aligner$$/module tnr_aligner_mutant/' $(PROOF_DIR)/$(1)/rtl/tnr_aligner.sv \
	  > $(PROOF_DIR)/$(1)/tnr_aligner_mutant.sv
endef

prove_aligner = ALIGNER_MUTANT_DIR=$(abspath $(PROOF_DIR)/$(1)) sby -f -d $(PROOF_DIR)/$(1)/sby \
                  scripts/prove_aligner_pair.sby > $(PROOF_DIR)/$(1)/proof.log 2>&1

define sram_copy
	rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/rtl
	cp rtl/tnr_sram_256x64.sv $(PROOF_DIR)/$(1)/rtl/
	patch -s -d $(PROOF_DIR)/$(1) -p1 < tests/cases/$(1).patch
	sed 's/^module tnr_sram_256x64 (/module tnr_sram_256x64_mutant (/' $(PROOF_DIR)/$(1)/rtl/tnr_sram_256x64.sv \
	  > $(PROOF_DIR)/$(1)/tnr_sram_256x64_mutant.sv
endef

prove_sram = SRAM_MUTANT_DIR=$(abspath $(PROOF_DIR)/$(1)) sby -f -d $(PROOF_DIR)/$(1)/sby \
               scripts/prove_sram_pair.sby > $(PROOF_DIR)/$(1)/proof.log 2>&1

# Window pair 6 of macro 2 shifting in every step, as the sign-off command
# drew it, must change no output. The same pair shifting in stalled cycles
# as well must break the window invariant.
prove-aligner-pair:
	$(call aligner_copy,aligner_pair_gap)
	$(call prove_aligner,aligner_pair_gap) || \
	  { grep -E "failed assertion|ERROR|DONE" $(PROOF_DIR)/aligner_pair_gap/proof.log; exit 1; }
	grep -q "successful proof by k-induction" $(PROOF_DIR)/aligner_pair_gap/proof.log
	grep -E "returned pass for|successful proof" $(PROOF_DIR)/aligner_pair_gap/proof.log

	$(call aligner_copy,aligner_pair_stall)
	! $(call prove_aligner,aligner_pair_stall)
	grep -E "failed assertion aligner_pair_check\.window_equal " $(PROOF_DIR)/aligner_pair_stall/proof.log

# The access register of cur_mem1 set by reset, as drawn, must change no
# output, and a read register clocked with the access, one step early, must
# fail. Each run takes about 15 minutes.
prove-sram-access:
	$(call sram_copy,sram_access_reset)
	$(call prove_sram,sram_access_reset) || \
	  { grep -E "failed assertion|ERROR|DONE" $(PROOF_DIR)/sram_access_reset/proof.log; exit 1; }
	grep -q "successful proof by k-induction" $(PROOF_DIR)/sram_access_reset/proof.log
	grep -E "returned pass for|successful proof" $(PROOF_DIR)/sram_access_reset/proof.log

	$(call sram_copy,sram_read_early)
	! $(call prove_sram,sram_read_early)
	grep -E "failed assertion sram_pair_check\." $(PROOF_DIR)/sram_read_early/proof.log

# =============================================================================
# Mutant survivors answered by the testbench
# =============================================================================
# Each answered survivor of the mutant draws is a patch under tests/cases,
# with the run that catches it and the error that run must print.
SURVIVOR_DIR = $(CHECK_DIR)/survivors
SURVIVORS    = tile_stats_prefetch_no_reset

SURVIVOR_RUN.tile_stats_prefetch_no_reset   = +test=control +seed=6
SURVIVOR_ERROR.tile_stats_prefetch_no_reset = GAINS words [0-9]+ cycles apart after a reset in the gain prefetch

# The run must pass on the RTL and fail on the copy with its own error, so
# that a crash or a hang is not taken for a catch. The copy starts from
# registers at 0, because a register without reset stays unknown in four
# states and would hang the run before the test is reached.
define bench_survivor
	rm -rf $(SURVIVOR_DIR)/$(1) && mkdir -p $(SURVIVOR_DIR)/$(1)/bad
	$(call run_sim,$(BENCH_TOP),$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SURVIVOR_RUN.$(1))) \
	  > $(SURVIVOR_DIR)/$(1)/good.log 2>&1 || { tail -20 $(SURVIVOR_DIR)/$(1)/good.log; exit 1; }
	tail -1 $(SURVIVOR_DIR)/$(1)/good.log | grep -qx "BENCH PASS"

	cp -r rtl $(SURVIVOR_DIR)/$(1)/bad/
	patch -s -d $(SURVIVOR_DIR)/$(1)/bad -p1 < tests/cases/$(1).patch
	status=0 && { $(call run_sim_zero,$(BENCH_TOP),$(addprefix $(SURVIVOR_DIR)/$(1)/bad/,$(RTL_FILES)) \
	  $(MACRO_MODELS) $(BENCH_FILES) $(SURVIVOR_RUN.$(1))) > $(SURVIVOR_DIR)/$(1)/bad.log 2>&1 || status=$$?; } && \
	  echo "$(1): status 0 on the RTL, $$status on the copy" && test $$status -ne 0
	grep -qx "BENCH FAIL" $(SURVIVOR_DIR)/$(1)/bad.log
	grep -m1 -E "$(SURVIVOR_ERROR.$(1))" $(SURVIVOR_DIR)/$(1)/bad.log

endef

.PHONY: test-bench-survivors

ci-flow: test-bench-survivors

test-bench-survivors:
	$(foreach survivor,$(SURVIVORS),$(call bench_survivor,$(survivor)))

# =============================================================================
# Filter bypass cases of the testbench
# =============================================================================
# The packets, edges, reset and control runs hold the filter bypass cases.
# Each case must fail, with its own message, on an RTL copy that gets the bit
# wrong, made by a patch under tests/cases.
BYPASS_DIR = $(CHECK_DIR)/bypass

# $(call bench_run,NAME) gives the plusargs of the bench's run of that test.
bench_run = $(shell python3 -c 'import json, sys; print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
              if a.split()[0] == "+test=" + sys.argv[2]))' $(DESIGN_JSON) $(1))

# $(call bypass_sim,rtl prefix,test,log) runs one test of the bench on the
# RTL under the prefix and writes its exit status into the log's .status file.
define bypass_sim
	status=0 && { $(call run_sim,$(BENCH_TOP),$(addprefix $(1),$(RTL_FILES)) $(MACRO_MODELS) \
	  $(BENCH_FILES) $(call bench_run,$(2)) +period_ns=$(CLOCK_PERIOD_NS)) > $(3) 2>&1 || status=$$?; } && \
	  echo $$status > $(3).status
endef

# $(call bypass_pass,test,count) runs a test on the RTL, which must pass and
# report its count of bypass cases.
define bypass_pass
	$(call bypass_sim,,$(1),$(BYPASS_DIR)/$(1).log)
	test $$(cat $(BYPASS_DIR)/$(1).log.status) -eq 0 || { tail -20 $(BYPASS_DIR)/$(1).log; exit 1; }
	tail -1 $(BYPASS_DIR)/$(1).log | grep -qx "BENCH PASS"
	test $$(grep -cE "^bypass [a-d]: " $(BYPASS_DIR)/$(1).log) -eq $(2)
	grep -H "^bypass [a-d]: " $(BYPASS_DIR)/$(1).log

endef

# $(call bypass_copy,variant,patch) copies the RTL and patches the copy.
define bypass_copy
	rm -rf $(BYPASS_DIR)/$(1) && mkdir -p $(BYPASS_DIR)/$(1) && cp -r rtl $(BYPASS_DIR)/$(1)/
	patch -s -d $(BYPASS_DIR)/$(1) -p1 < $(2)

endef

# $(call bypass_fail,variant,test,error) runs a test on a variant, which must
# end in BENCH FAIL with a non-zero status and print the error.
define bypass_fail
	$(call bypass_sim,$(BYPASS_DIR)/$(1)/,$(2),$(BYPASS_DIR)/$(1)/$(2).log)
	echo "$(1), test $(2): status $$(cat $(BYPASS_DIR)/$(1)/$(2).log.status)"
	test $$(cat $(BYPASS_DIR)/$(1)/$(2).log.status) -ne 0
	grep -qx "BENCH FAIL" $(BYPASS_DIR)/$(1)/$(2).log
	grep -m1 -E "$(3)" $(BYPASS_DIR)/$(1)/$(2).log

endef

# Quads other than the current ones, tile words other than the filtered
# twin's, and words other than the model's
BYPASS_QUAD_ERROR  = stripe [0-9]+ \(reference [01], bypass 1\) row [0-9]+ column [0-9]+: got [0-9a-f]+, current quad [0-9a-f]+$$
BYPASS_TILE_ERROR  = stripe [0-9]+ \(reference 1, bypass 1\) STATS tile [0-9]+: got [0-9a-f]+, filtered stripe [0-9]+ sent [0-9a-f]+$$
BYPASS_MODEL_QUAD  = test [a-z]+ seed [0-9]+, edge [0-9]+, stripe [0-9]+, row [0-9]+ column [0-9]+: expected [0-9a-f]+ packet 0
BYPASS_MODEL_TILE  = test [a-z]+ seed [0-9]+, edge [0-9]+, stripe [0-9]+, STATS tile [0-9]+: expected [0-9a-f]+ packet 1

.PHONY: test-bypass-bench

ci-flow: test-bypass-bench

test-bypass-bench:
	rm -rf $(BYPASS_DIR) && mkdir -p $(BYPASS_DIR)

# Model's hand-worked cases, then every bypass case on the RTL
	$(call run_sim,tnr_model_check,tb/tnr_model_pkg.sv tb/tnr_model_check.sv) \
	  > $(BYPASS_DIR)/model.log 2>&1 || { tail -20 $(BYPASS_DIR)/model.log; exit 1; }
	tail -1 $(BYPASS_DIR)/model.log | grep -qx "MODEL PASS"
	$(call bypass_pass,edges,2)
	$(call bypass_pass,packets,1)
	$(call bypass_pass,control,1)

# The RTL without the bypass sends the bypassed stripes filtered.
	$(call bypass_copy,bypass_removed,tests/cases/bypass_removed.patch)
	$(call bypass_fail,bypass_removed,edges,^ERROR .*: bypass a: $(BYPASS_QUAD_ERROR))
	$(call bypass_fail,bypass_removed,packets,^ERROR .*: bypass c: $(BYPASS_QUAD_ERROR))
	$(call bypass_fail,bypass_removed,control,^ERROR .*: bypass d: $(BYPASS_QUAD_ERROR))

# A bypass that also clears the difference sums changes the statistics.
	$(call bypass_copy,bypass_also_diff,tests/cases/bypass_also_diff.patch)
	$(call bypass_fail,bypass_also_diff,edges,^ERROR .*: bypass a: $(BYPASS_TILE_ERROR))
	$(call bypass_fail,bypass_also_diff,packets,^ERROR .*: bypass c: $(BYPASS_MODEL_TILE))
	$(call bypass_fail,bypass_also_diff,control,^ERROR .*: bypass d: $(BYPASS_MODEL_TILE))

# A select on the reference enable XOR the bit filters a stripe that has the
# bit set and the reference disabled.
	$(call bypass_copy,bypass_select_xor,tests/cases/bypass_select_xor.patch)
	$(call bypass_fail,bypass_select_xor,edges,^ERROR .*: bypass b: $(BYPASS_QUAD_ERROR))

# A bit loaded from every STRIPE word at the decoder's head changes a running
# stripe at an early or malformed STRIPE packet.
	$(call bypass_copy,bypass_load_at_stripe_word,tests/cases/bypass_load_at_stripe_word.patch)
	$(call bypass_fail,bypass_load_at_stripe_word,packets,^ERROR .*: bypass c: $(BYPASS_MODEL_QUAD))
	$(call bypass_fail,bypass_load_at_stripe_word,control,^ERROR .*: bypass d: $(BYPASS_MODEL_QUAD))
