# ============================================================================
# backend.mk : scan, clock tree and routing settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Ports 32 to 46 carry the core-domain chains and port 47 the register
# domain's. The lower ports belong to the banks. Chains are stitched by
# location after the global placement (global_place_post.tcl).

export SCAN_STITCH_TCL               = $(LEVEL_DIR)/scan_stitch.tcl
export SCAN_STITCHED                 = 1
export SCAN_CORE_CLOCK               = clk
export SCAN_CORE_PORTS               = 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46
export SCAN_REGISTER_CLOCK           = reg_clk
export SCAN_REGISTER_PORT            = 47
export SCAN_BAND_ROWS                = 2
export SCAN_OUT_BUFFER               = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Same buffers, skew bound and wire layer as the bank's tree, so that the
# bank's insertion delay holds at the fast corner too. Each bank clock pin
# is a sink whose insertion delay comes from the bank's timing view.
# reg_clk is brought to core_clk's mean arrival at the registers that cross
# between the domains, within CLOCK_BALANCE_LIMIT.

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW           = 25
export CTS_ARGS               = -buf_list $(CTS_BUF_LIST) -max_skew $(CTS_MAX_SKEW)
export CTS_CLOCK_LAYER        = M5
export BANK_INSERTION_LIMIT   = 25
export CLOCK_BALANCE_LIMIT    = 25
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_L
export BANK_DELAY_BUFFER      = BUFx12_ASAP7_75t_L
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts_bank_sinks.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_top_repair.tcl
export CLOCK_SDC_FILE        := $(SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold and slew are repaired to revision B0's uncertainty and transition
# from the tree on, as in the bank.

export REPAIR_HOLD_UNCERTAINTY = 10
export REPAIR_MAX_TRANSITION   = 110
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4

# TOP_ROUTE_PASS=first takes a layout whose global route overflows on to
# the end of the flow, for a first sign-off run (make signoff lays the top
# out so while it does not route): the global route keeps its overflow
# and is repaired on its own parasitics, and the detailed
# router goes on until it stops for want of progress, with whatever faults
# are left, open nets among them (first_pass_route.tcl routes in place of
# the stage's own step, which stops on an open net). The tree's bank pins
# may stand 35 ps off the views, as they did on the routed bank's views.
# The result is only for finding the misses of the other checks, never for
# a release.
ifeq ($(TOP_ROUTE_PASS),first)
export BANK_INSERTION_LIMIT          = 35
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                       -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION  = 10
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_COMMON)/first_pass_route.tcl
export SKIP_DETAILED_ROUTE           = 1
endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# BANK_GDS is the routed bank's GDS, merged into the top's.

export ADDITIONAL_GDS = $(BANK_GDS)
