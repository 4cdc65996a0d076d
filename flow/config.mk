# ==============================================================================
# config.mk : flow settings of malmesbury_oc
# ==============================================================================

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS    := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME      = malmesbury_oc
export DESIGN_NICKNAME  = malmesbury_oc
export PLATFORM         = asap7

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT is named first, so taps, fillers and ties are LVT cells.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export MACRO_NAME       = fakeram_256x64
export MACRO_LEF        = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export MACRO_LIB        = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export ADDITIONAL_LEFS  = $(MACRO_LEF)
export ADDITIONAL_LIBS  = $(MACRO_LIB)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# DFFHQx4 has no scan twin, and the SDFH scan flops come in only by the
# swap after the floorplan. The make file passes this list on the command
# line, because the platform overwrites DONT_USE_CELLS.
DONT_USE_LIST           = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Core size is derived from the first netlist unless FLOOR_CORE_SIZE
# (width and height in um) is given.
export FLOOR_UTILIZATION    = 58
export FLOOR_ASPECT         = 2.2
export FLOOR_CORE_SIZE     ?=
export FLOOR_CORE_MARGIN    = 1.08
export FLOOR_COLUMN_WIDTH   = 20.0
export FLOOR_SLICES         = 8
export FLOOR_SLICE_GAP      = 0.54
export FLOOR_MOUTH_DEPTH    = 5.4
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

export POST_SYNTH_TCL       = $(FLOW_SCRIPTS)/derate.tcl
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export SCAN_CHAINS           = 16
export SCAN_CLOCK_CHAINS     = clk:15 ring_clk:1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

export PLACE_DENSITY         = 0.56
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 10

export OR_SEED               = 1
