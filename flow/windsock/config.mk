# ============================================================================
# config.mk
# ORFS settings of the windsock top
# ============================================================================

WINDSOCK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WINDSOCK_SRC  := $(abspath $(WINDSOCK_FLOW)/../..)
COMMON_FLOW   := $(WINDSOCK_SRC)/flow/common

export DESIGN_NAME             = windsock
export DESIGN_NICKNAME         = windsock
export PLATFORM                = asap7
export NUM_CORES               = 4

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

CHANNEL_VIEWS                 ?= $(WINDSOCK_SRC)/channel
export CHANNEL_LEF             = $(CHANNEL_VIEWS)/channel.lef
export CHANNEL_SLOW_LIB        = $(CHANNEL_VIEWS)/channel_slow.lib
export CHANNEL_FAST_LIB        = $(CHANNEL_VIEWS)/channel_fast.lib
# The partition's layout joins the top's GDS; the SRAMs stay empty cells,
# as the platform allows for fakeram.
export ADDITIONAL_GDS          = $(CHANNEL_VIEWS)/channel.gds

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT            = LVT RVT

SRAM_NAMES                     = fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeram7_256x34
SRAM_LEFS                      = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS                      = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS         = $(SRAM_LEFS) $(CHANNEL_LEF)
export ADDITIONAL_LIBS         = $(SRAM_LIBS) $(CHANNEL_SLOW_LIB)

# The SRAMs have one typical view, read at both corners and derated in the SDC.
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_SLOW_LIB)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_FAST_LIB)

export LAYER_PARASITICS_FILE   = $(WINDSOCK_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
# The partition comes in as a black box from its Liberty, so its own RTL is
# left out and an edit inside it does not redo the top from synthesis.
CHANNEL_RTL                    = channel async_fifo channel_config host_port issue_loop pim_control \
                                  refresh_scheduler register_tap restore_skid spine_stage sync_cell
export VERILOG_FILES          ?= $(WINDSOCK_SRC)/rtl/windsock_pkg.sv \
                                  $(filter-out %/windsock_pkg.sv $(foreach name,$(CHANNEL_RTL),%/$(name).sv), \
                                    $(wildcard $(WINDSOCK_SRC)/rtl/*.sv))
export SDC_FILE                = $(WINDSOCK_SRC)/constraints/windsock_func.sdc
export FLOW_SDC_FILE           = $(SDC_FILE)
export WINDSOCK_CONSTRAINTS    = $(WINDSOCK_SRC)/constraints
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# Each test clock mux keeps cells of its own. Flattened, synthesis shares
# the scan_clk gating among all nine roots.
export SYNTH_KEEP_MODULES      = clock_mux$$windsock.u_pim_clock_mux \
                                  $(foreach n,0 1 2 3 4 5 6 7,clock_mux$$windsock.channel_root[$(n)].u_clock_mux)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Eight partitions in a row, flush with the north edge, with a channel east
# of each. The partition brings ck_ch and rst_ch_n on its east edge, so the
# last partition keeps a channel between it and the die's edge too; mirrored
# instead (run R16), its north pins on M3 and M5 could not both land on the
# top's tracks, and pin access failed (DRT-0073, R18). Each partition pitch
# is a multiple of 0.432 um, the common step of the M3 and M5 tracks and the
# placement site, so partition pins land on the top's tracks. The spine
# height is a multiple of 8.64 um for the same reason with rows, M4 and M6.
export CHANNEL_GAP_MIN_UM      = 5.0
export SPINE_HEIGHT_UM         = 103.68
CHANNEL_SIZE                  := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(CHANNEL_LEF) 2>/dev/null)
export PARTITION_PITCH_UM     := $(shell echo $(CHANNEL_SIZE) | awk -v gap=$(CHANNEL_GAP_MIN_UM) \
                                   '{ step = 0.432; printf "%.3f", step * int(($$1 + gap) / step + 0.999999) }')
export DIE_AREA               := $(shell echo $(CHANNEL_SIZE) | awk -v pitch=$(PARTITION_PITCH_UM) \
                                   -v spine=$(SPINE_HEIGHT_UM) '{ printf "0 0 %.3f %.3f", 8 * pitch, spine + $$2 }')
# The core starts four rows above the south edge. With the core on the die
# edge (R22), the TSV pins on M3 and M5 at that edge kept pdngen's M2-M5 via
# stacks off the two southmost rails, whose M5 straps were then trimmed to
# the third rail: VSS was cut off at 1,002 pins and VDD dropped 33.9%. Four
# rows keep the rails' order and the SRAMs and partitions on whole rows.
#
# The core ends two rows below the north edge. On the edge (R40), the
# northmost row's rails, wells and cells reached 9 to 40 nm past the
# outline in the GDS, and the rails' corner pins past it in the LEF and DEF
# (make pins-inside). Two rows keep an even row count, so that the rails
# keep their order; the partitions stand above the core there, as before.
export CORE_SOUTH_INSET_UM     = 1.08
export CORE_NORTH_INSET_UM     = 0.54
export CORE_AREA              := $(shell echo $(DIE_AREA) | awk -v south=$(CORE_SOUTH_INSET_UM) \
                                   -v north=$(CORE_NORTH_INSET_UM) \
                                   '{ printf "%s %.3f %s %.3f", $$1, $$2 + south, $$3, $$4 - north }')

export FOOTPRINT_TCL           = $(WINDSOCK_FLOW)/floorplan.tcl
export COMMON_FLOW
export WINDSOCK_FLOW
export POST_FLOORPLAN_TCL      = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(WINDSOCK_FLOW)/macro_place.tcl
export TAPCELL_TCL             = $(WINDSOCK_FLOW)/tapcell.tcl
export PDN_TCL                 = $(WINDSOCK_FLOW)/pdn.tcl
export POST_PDN_TCL            = $(WINDSOCK_FLOW)/supply_pins.tcl

export GENERAL_STORE_HALO_UM   = 4
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1
export TSV_BAND_HEIGHT_UM      = 8.64
export BUMP_PITCH_UM           = 40
export POWER_SOURCES_FILE      = $(WORK_HOME)/power_sources.toml

export SCAN_ENABLE_PORT        = scan_en

# Signals route on M2 to M7, and M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLK_ROUTING_LAYER   = M5
export FASTROUTE_TCL           = $(WINDSOCK_FLOW)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60

# At 4% utilization the routability mode met no target and reverted to its
# first snapshot four times, so congestion is judged at global routing.
export GPL_ROUTABILITY_DRIVEN  = 0
export DONT_BUFFER_PORTS       = 1
# Repair aims a quarter under the slew limit. With none (R22), 19 pins came
# out up to 0.385 ns at SS against 0.32 once routed and extracted.
export SLEW_MARGIN             = 25
export PRE_GLOBAL_PLACE_TCL    = $(WINDSOCK_FLOW)/global_place.tcl
export POST_GLOBAL_PLACE_TCL   = $(WINDSOCK_FLOW)/post_global_place.tcl
# Spare cells, 1% of the top's cells, on an even grid over the spine's rows,
# 3 um clear of the SRAMs and the partitions
export SPARE_FRACTION          = 0.01
export SPARE_KEEPOUT_UM        = 3

# Placement repair adds buffers after the grid was connected, so their supply
# pins are joined before the placed database is written, as in the
# partition. R20 was placed before this step, and its placed database leaves
# 24,446 supply pins on no net; the final report joins them.
export POST_DETAIL_PLACE_TCL   = $(COMMON_FLOW)/supplies.tcl

# Chain k of the top is ck_chk for k below 8, and pim_clk flops fill the rest.
export SCAN_CHAINS             = 16
export SCAN_MAX_LENGTH         = 600
export SCAN_IN_PORT            = scan_in
export SCAN_OUT_PORT           = scan_out
export SCAN_PORT_OFFSET        = 96
export SCAN_CLOCK_PORTS        = ck_ch0 ck_ch1 ck_ch2 ck_ch3 ck_ch4 ck_ch5 ck_ch6 ck_ch7 pim_clk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Sign-off holds clock slew to 60 ps at TT. At a diameter of 30 um a save
# lane's leaf net spread over 103 um and came to 90 ps at TT (R24).
export CTS_CLUSTER_SIZE        = 16
export CTS_CLUSTER_DIAMETER    = 20
export CTS_MAX_SLEW_PS         = 60
export PRE_CTS_TCL             = $(WINDSOCK_FLOW)/cts.tcl
export CTS_SNAPSHOTS           = 1

# The partition's mean register latency from each clock pin, slow and fast,
# in ps, as its views were written. The SRAM offsets come from the skew plan.
CHANNEL_CLOCK_FILES            = $(CHANNEL_VIEWS)/channel_slow_clock.txt $(CHANNEL_VIEWS)/channel_fast_clock.txt
export CHANNEL_CK_LATENCY_PS  := $(shell awk '$$1 == "ck_ch" {print $$2}' $(CHANNEL_CLOCK_FILES) 2>/dev/null)
export CHANNEL_PIM_LATENCY_PS := $(shell awk '$$1 == "pim_clk" {print $$2}' $(CHANNEL_CLOCK_FILES) 2>/dev/null)

# Repair after the tree runs in the hook, once the SDC has been read again
# with the tree built, so port budgets count from the mean arrival.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(WINDSOCK_FLOW)/post_cts.tcl

# Run R17 met 6,116 hold endpoints at a margin of 15 ps and took 7,639
# buffers (10.3% of cell area, against 8%): 3,500 of them on scan-in pins,
# where a flop's own clock-to-output nearly covers the hold time, and 900
# on TSV read-data registers later than their tree's mean, which the 30 ps
# minimum input delay counts from. Short scan hops gain little from a wide
# margin, so it is 5 ps, and the few boundary paths that sign-off's
# per-corner extraction finds short are mended by the ECO stage.
export HOLD_SLACK_MARGIN       = 5
# In R22 the long paths from a partition's outputs to the far save lanes
# lost 39 ps between global and detailed routing (+4.0 ps at the global
# route, -35.2 ps at sign-off), so repair aims 30 ps over.
export SETUP_SLACK_MARGIN      = 30

# Buffer removal is skipped: after an unbuffer move, repair_timing stopped
# in CTS with ODB-1200 (InsertBufferBeforeLoads: load pin _33050_/SN not
# connected), an OpenROAD fault.
export SKIP_BUFFER_REMOVAL     = 1

export PRE_GLOBAL_ROUTE_TCL    = $(WINDSOCK_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(WINDSOCK_FLOW)/post_global_route.tcl

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS     = 1

# Host ports overlap their partitions' pins, so the router lays no wire on
# those 520 nets and the flow's check counted them unrouted (R21). Each gets
# a segment inside the overlap before that check.
export POST_DETAIL_ROUTE_TCL   = $(WINDSOCK_FLOW)/post_route.tcl
export PRE_FINAL_REPORT_TCL    = $(WINDSOCK_FLOW)/pre_final_report.tcl
