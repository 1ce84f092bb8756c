# ============================================================================
# config.mk
# ORFS settings of the channel partition
# ============================================================================

CHANNEL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHANNEL_SRC  := $(abspath $(CHANNEL_FLOW)/../..)
export COMMON_FLOW             = $(CHANNEL_SRC)/flow/common

export DESIGN_NAME             = channel
export DESIGN_NICKNAME         = channel
export PLATFORM                = asap7
export NUM_CORES              ?= 4

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT. SLVT stays out unless the
# placed timing needs it, and then the specification caps it at 35% of cells.
export ASAP7_USE_VT            = LVT RVT

# Synthesis maps against the slow corner, and every later stage repairs both.
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after this file
# is read, so the list is fixed with override. SDF* is allowed, so that repair
# can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

export LAYER_PARASITICS_FILE   = $(CHANNEL_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export VERILOG_FILES           = $(addprefix $(CHANNEL_SRC)/rtl/, \
                                   windsock_pkg.sv sync_cell.sv reset_sync.sv \
                                   async_fifo.sv host_port.sv issue_loop.sv \
                                   refresh_scheduler.sv pim_control.sv \
                                   register_tap.sv channel_config.sv \
                                   restore_skid.sv spine_stage.sv channel.sv)
export SDC_FILE                = $(CHANNEL_SRC)/constraints/channel_flow.sdc
export FLOW_SDC_FILE           = $(SDC_FILE)
export CHANNEL_CONSTRAINTS     = $(CHANNEL_SRC)/constraints
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is computed in the floorplan hook from the synthesized area
# after scan. The width is the partition's slot in the top's row.
export CHANNEL_WIDTH_UM        = 80
export CHANNEL_UTILIZATION     = 62
export CHANNEL_MARGIN_X_UM     = 1.08
export CHANNEL_MARGIN_Y_UM     = 1.08
export PRE_FLOORPLAN_TCL       = $(CHANNEL_FLOW)/floorplan.tcl
export FOOTPRINT_TCL           = $(CHANNEL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL      = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL                 = $(CHANNEL_FLOW)/pdn.tcl

export SCAN_ENABLE_PORT        = scan_en

# Signals stay within M2 to M6 so the top can route M7 over the partition.
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6
export MIN_CLK_ROUTING_LAYER   = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.66
export POST_GLOBAL_PLACE_TCL   = $(CHANNEL_FLOW)/post_global_place.tcl
# Spare cells, 1% of the cells, on an even grid over the core
export SPARE_FRACTION          = 0.01
export SPARE_KEEPOUT_UM        = 3

# Placement repair adds buffers after the grid was connected, so their supply
# pins are joined before the placed database is written.
export POST_DETAIL_PLACE_TCL   = $(COMMON_FLOW)/supplies.tcl

# Chains hold one clock domain and 600 flops at most. The decode registers of
# cycle n+2 may take an early clock offset, so they come last in ck_ch's chains.
export SCAN_CHAINS             = 12
export SCAN_MAX_LENGTH         = 600
export SCAN_IN_PORT            = scan_in
export SCAN_OUT_PORT           = scan_out
export SCAN_EARLY_PATTERN      = u_host_port.head_*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only, a strong root, and double spacing on the upper half of
# the tree. CTS_ARGS replaces every separate CTS setting of the flow.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                 -root_buf BUFx12f_ASAP7_75t_L \
                                 -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                                 -apply_ndr half
export PRE_CTS_TCL             = $(CHANNEL_FLOW)/cts.tcl

# Timing repair after the tree runs in the hook, once the SDC has been read
# again with the tree built, so port budgets count from the mean arrival.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(CHANNEL_FLOW)/post_cts.tcl

# A 15 ps hold margin covers the difference between the flow's one extraction
# and sign-off's per-corner parasitics, and the block-versus-flat spread.
export HOLD_SLACK_MARGIN       = 15

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS     = 1
