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
# The core was derived at 58% from the netlist of the frozen RTL (commit
# 2ac69ef) and is fixed here; with FLOOR_CORE_SIZE empty the script derives
# it again from the netlist.
export FLOOR_UTILIZATION    = 58
export FLOOR_ASPECT         = 2.2
export FLOOR_CORE_SIZE    ?= 352.512 160.110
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
export PDN_STRAP_WIDTH     ?= 2.0
export PDN_STRAP_PITCH     ?= 6.0
export PDN_RAIL_COLUMNS    ?= 2
export PDN_MACRO_COLUMNS   ?= 6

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

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The macro clock pins leave the tree builder, and each macro later gets a
# buffer at its channel mouth on the register tree (cts_prepare.tcl,
# cts_repair.tcl). MACRO_CLOCK_LATE is the macros' clock arrival at SS
# against the registers' mean, in percent of that mean. Timing repair runs
# in the hook once the constraints are read with the tree.
export CTS_WIRE_LAYER        = M5
export MACRO_CLOCK_PIN       = clk
export MACRO_CLOCK_BUFFER    = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_LATE      = -5
export MACRO_CLOCK_TOLERANCE = 5
export MACRO_CLOCK_ROUNDS    = 6
export MACRO_CLOCK_REACH     = 30
export CLOCK_GATE_CELLS      = ICG*
export CLOCK_GATE_OUTPUT     = GCLK
export CLOCK_GATE_SINKS      = 32
export CTS_ARGS              = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export CTS_HOLD_MARGIN       = 2
export SCAN_ENABLE_PORT      = scan_en
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL          = $(FLOW_SCRIPTS)/cts_repair.tcl

# Clock gates are LVT, for the enable setup. A gate whose enable has less
# than CLOCK_GATE_ENABLE_MARGIN ps of setup slack after the tree is moved
# behind the first buffer of its subtree and becomes CLOCK_GATE_DRIVER
# (cts_repair.tcl).
export CLOCK_GATE_FLAVOUR    = L
export CLOCK_GATE_CLOCK      = CLK
export CLOCK_GATE_ENABLE     = ENA
export CLOCK_GATE_ENABLE_MARGIN = 20
export CLOCK_GATE_DRIVER     = ICGx5_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# ASAP7 has no antenna rules, so antenna repair is left out.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_setup.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export SKIP_ANTENNA_REPAIR   = 1
export ROUTE_HOLD_MARGIN     = 10

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fillers only, of each flavour, since a row takes the flavour of the cells
# beside it. Decap cells placed after routing can break spacing to the
# wires. The make file passes this list on the command line, because the
# platform appends decap cells of every flavour to FILL_CELLS.
FILL_LIST                    = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ------------------------------------------------------------------------------
# Fix after routing
# ------------------------------------------------------------------------------
# RVT cells on paths to the slot data registers and slot clock gate enables
# with less than FIX_READ_PATH_SLACK ps at SS, and on any path with less than
# FIX_SETUP_SLACK, take their FIX_FLAVOUR twin, which has the same footprint.
# The read path target is the specification's headroom of 90 ps and 10 ps
# of margin against sign-off's own extraction. Repair and a detailed route
# of the touched nets follow only where setup or hold still lacks its
# margin (route_fix.tcl).
export FIX_FLAVOUR           = L
export FIX_READ_PATH_SLACK   = 100
export FIX_SETUP_SLACK       = 6
export FIX_HOLD_SLACK        = 3
export FIX_SWAP_ROUNDS       = 4
export FIX_SWAP_PATHS        = 5000

# ------------------------------------------------------------------------------
# Mends on the routed design
# ------------------------------------------------------------------------------
# Two kinds of metal that break the kit's rules are mended on the fixed
# design, so that the closed placement, tree and routing stay as they are
# (route_mend.tcl). A supply stack of five cuts, which the grid generator
# builds only where a strap covers part of a macro bar, has M5 of 0.480 um,
# an even multiple of the minimum width (M5.W.3); these stacks are taken
# out. Wires whose line ends break the spacing of ROUTE_RULES_LEF are routed
# again under it, and the fix stage's margins are then checked again.
export ROUTE_RULES_LEF       = $(PROJECT_DIR)/flow/rules/line_ends.lef
export MEND_STACK_VIAS       = *_1_5_114_114

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------
# Resistance per um of the grid's top layers, in kohm.
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_prepare.tcl
export GRID_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Cells copied from the patched netlist take the prefix, since gate names of
# two syntheses clash. More than ECO_TAP_DIRECT new loads of a net of the
# closed design hang on a tap buffer (ECO_TAP_CELL) at its driver, fewer on
# the net itself. Repair runs up to ECO_REPAIR_ROUNDS rounds, each on the
# extracted route of the round before. Hold repair keeps no margin, because
# a margin would pad every end of the closed design that has less in hand.
# Hold ends that repair leaves (RSZ-0064) get a cell of ECO_HOLD_CELL at
# their pins, for up to ECO_HOLD_ROUNDS rounds. A detailed route that stops
# on pins without access (DRT-1231) is run again with those nets' wires
# destroyed, up to ECO_ROUTE_ROUNDS times, and one that leaves violations is
# continued from its wires, up to ECO_ROUTE_CALLS calls in all; the nets of
# violations still left then lose their wires and are routed again, up to
# ECO_ROUTE_ROUNDS times. Since
# repair may not buffer a closed net, taps of up to eight new loads are
# joined to their nets: a tap cost the worst allocation path 21 ps.
export ECO_CELL_PREFIX       = eco_
export ECO_HOLD_MARGIN       = 0
export ECO_SETUP_MARGIN      = 15
export ECO_TAP_CELL          = BUFx2_ASAP7_75t_L
export ECO_TAP_DIRECT        = 8
export ECO_REPAIR_ROUNDS     = 4
export ECO_HOLD_CELL         = BUFx2_ASAP7_75t_L
export ECO_HOLD_ROUNDS       = 3
export ECO_ROUTE_ROUNDS      = 3
export ECO_ROUTE_CALLS       = 3
export ECO_CELL_PADDING      = 2
export ECO_SPREAD_DENSITY    = 0.95

# The age compare, the early waiting net of each slot and the block term at
# the slot clock gates are built by hand (scripts/eco_hand.py) with their
# own prefix, and the patched synthesis gives only the rest. Repair then
# works on new cells and the nets that they drive or read, and sizes no
# closed cell. The other switches were tried in the sixth attempt and cost
# setup (record of run 19): taps kept at their drivers, repair of the closed
# buffers behind new drivers, closed loads moved back off repair's buffers,
# and closed cells fixed while repair places its buffers.
export ECO_HAND              = 1
export ECO_HAND_PREFIX       = ecoh_
export ECO_REPAIR_NEW_ONLY   = 1
export ECO_PIN_TAPS          = 0
export ECO_FREE_TREES        = 0
export ECO_RESTORE_LOADS     = 0
export ECO_FIX_CLOSED        = 0

# The spread crowds the control column past the floorplan's 60 %. New cells
# nearest the edge of the measured band move out of it until the standard
# cells there fill ECO_COLUMN_DENSITY, which leaves room for repair.
export ECO_COLUMN_DENSITY    = 0.56

# New registers are sized here, since repair may not touch flip-flops, and
# new logic starts in SLVT, since most of it lies on the allocation paths
# that the closed design had already brought to SLVT. A new net with loads
# more than ECO_TREE_REACH um from its driver (the block signal of a slot,
# read in all eight slices) gets a root buffer at the driver and a leaf
# buffer at each group of loads.
export ECO_REGISTER_CELL     = SDFHx2_ASAP7_75t_L
export ECO_LOGIC_VT          = SL
export ECO_TREE_REACH        = 30
export ECO_TREE_ROOT_CELL    = BUFx6f_ASAP7_75t_L
export ECO_TREE_LEAF_CELL    = BUFx4_ASAP7_75t_L

# New registers join the nearest clock leaf. Where more than
# ECO_CLOCK_LEAF_JOIN of them would join one leaf, they hang on buffers of
# the leaf's kind below it, each for up to ECO_CLOCK_LEAF_LOADS of them: 36
# new registers on one leaf of 19 raised the latency at its old registers
# by 32 ps and their clock slew from 29 to 87 ps.
export ECO_CLOCK_LEAF_JOIN   = 2
export ECO_CLOCK_LEAF_LOADS  = 16


# The copied logic is built again for the closed design's arrival at each
# of its inputs and required time at each of its outputs (ECO_REBUILD_LOGIC;
# the command is ECO_REBUILD_COMMAND in tools/eco.mk). The rebuild times no
# wires, so its outputs must come ECO_REBUILD_MARGIN ps before those
# required times. Leaves that repair buffered in the closed design are read
# at the start of their chains, with their own taps, which join the net of
# up to ECO_TAP_DIRECT loads above (run 17: -53.3 ps in the flow, against
# -64.5 without the rebuild; a margin of 100 ps gave -87.9).
export ECO_REBUILD_LOGIC     = 1
export ECO_REBUILD_MARGIN    = 60
