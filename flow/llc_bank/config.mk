# ============================================================================
# config.mk : layout settings of the cache bank partition
# ============================================================================

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME     = llc_bank
export DESIGN_NICKNAME = llc_bank
export PLATFORM        = asap7
export FLOW_COMMON     = $(abspath $(LEVEL_DIR)/../common)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Synthesis maps to LVT and RVT only. The layout's repairs may also take
# SLVT, and the routed database's ECO swaps the cells of paths still short
# to it. The cell check holds SLVT to 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES := fakeram_256x128 fakeram7_256x32 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core 194.98 x 155.25 um. Every read net of a data channel leaves through
# its mouth, 256 a channel, and the check-bit channel passes 160 nets. On
# M3 and M5 alone that took data channels of 10 um and a check-bit channel
# of 4.5 um to route (run 015), where 4.96 and 2.5 um overflowed by 3,140
# tracks. The macros and channels set the width, and the height gives the
# top its 2.5:1 with 12 um gaps. The cells then fill about 28% of the free
# core, under the 54% target. Each channel row ends in a tap cell, so
# narrow channels stay tapped.

export DIE_AREA  = 0 0 197.136 159.57
export CORE_AREA = 1.08 2.16 196.056 157.41

export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 0.54
export MIN_CHANNEL_WIDTH    = 9.9
export CHECK_CHANNEL_WIDTH  = 4.5
export CHECK_STACK_GAP      = 0.54
export NORTH_CORRIDOR       = 6.0
export HOLD_BUFFER_CELL     = BUFx2_ASAP7_75t_L
export HOLD_BUFFERS_PER_PIN = 5
export KEEPOUT_FILL         = 0.6
export MACRO_ORIENTATIONS   = R0 MY

export PRE_FLOORPLAN_TCL    = $(FLOW_COMMON)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_COMMON)/scan_swap.tcl
export SCAN_STITCHED        = 0

# ----------------------------------------------------------------------------
# Pins and power
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_EDGE_MARGIN      = 2.0
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M5
export FASTROUTE_TCL             = $(LEVEL_DIR)/fastroute.tcl
export VERTICAL_LAYER_ADJUSTMENT = 0.10
export PLACE_DENSITY             = 0.62
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1
export POST_GLOBAL_PLACE_TCL     = $(FLOW_COMMON)/place_checks.tcl
export POST_DETAIL_PLACE_TCL     = $(FLOW_COMMON)/place_repair.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location once the cells have a first place, so the
# placement with the ports already follows them.

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_STITCHED                 = 1
export SCAN_CHAINS                   = 4
export SCAN_BAND_ROWS                = 2
export SCAN_OUT_BUFFER               = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins leave the tree while it is built and are hung on it
# afterwards at points that clock them about 50 ps ahead of the registers.
# The tag macro is clocked with the registers instead, because its address
# comes from the lookup port, whose budget an early clock would cut.
# The skew bound keeps the builder from spending skew on data paths, which
# would move the port registers away from the mean arrival. The SDC is read
# again after the tree, because the port budgets count from that arrival.

export CTS_BUF_LIST             = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW             = 25
export CTS_ARGS                 = -buf_list $(CTS_BUF_LIST) -max_skew $(CTS_MAX_SKEW)
export CTS_CLOCK_LAYER          = M5
export SRAM_CLOCK_LEAD          = 50
export SRAM_CLOCK_LEAD_BY_MACRO = *sram_tag* 0
export SRAM_CLOCK_BUFFER        = BUFx12_ASAP7_75t_L
export SRAM_TAP_RADIUS          = 300
export SRAM_CLOCK_SPAN          = 60
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = $(FLOW_COMMON)/cts_sram_detach.tcl
export POST_CTS_TCL             = $(FLOW_COMMON)/cts_repair.tcl
export CLOCK_SDC_FILE          := $(SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold and slew are repaired to the tighter uncertainty and transition of
# revision B0 from the tree on, so that the ECO has little left to change.
# Setup is repaired with 20 ps in hand before routing. The routed database
# gets one more repair against extracted parasitics (ECO_*), with its
# margins on top of the B0 hold uncertainty.

export REPAIR_HOLD_UNCERTAINTY = 10
export REPAIR_MAX_TRANSITION   = 110
export SETUP_SLACK_MARGIN      = 20
export ECO_SETUP_MARGIN        = 5
export ECO_HOLD_MARGIN         = 2
export ECO_SWAP_ROUNDS         = 10
export HOLD_DELAY_CELLS        = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* \
                                 HB4xp67_ASAP7_75t_*
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Routing and views
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
