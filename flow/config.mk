# -----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for rideau_tnr on ASAP7
# -----------------------------------------------------------------------------
FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = rideau_tnr
export DESIGN_NICKNAME = rideau_tnr
export PLATFORM        = asap7

# =============================================================================
# Libraries
# =============================================================================
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform assigns its own list after this file, so it is overridden here.
# DFFHQx4 has no scan twin, and scan flops come only from the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# =============================================================================
# Constraints
# =============================================================================
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC     = $(PROJECT_DIR)/constraints/func.sdc

# =============================================================================
# Floorplan
# =============================================================================
export PLACE_SITE           = asap7sc7p5t
export CORE_UTILIZATION_TARGET = 54
export CORE_ASPECT          = 1.5
export CORE_MARGIN_UM       = 2.16
export KEEPOUT_UM           = 20
export MACRO_CHANNEL_MIN_UM = 14
export OUTPUT_KEEPOUT_GAP_UM = 10
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl

# =============================================================================
# Routing layers
# =============================================================================
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY            = 0.62
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export SCAN_CHAINS_MAX_FLOPS    = 700
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/check_constraints.tcl

# =============================================================================
# Run
# =============================================================================
export NUM_CORES          ?= 8
export SKIP_REPORT_METRICS = 1
