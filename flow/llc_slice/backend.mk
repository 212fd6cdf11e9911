# ============================================================================
# backend.mk : scan, clock tree and routing settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Ports 32 to 41 carry the core-domain chains and port 42 the register
# domain's. The lower ports belong to the banks. Chains are stitched by
# location once the cells have a first place.

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export SCAN_STITCHED                 = 1
export SCAN_CORE_CLOCK               = clk
export SCAN_CORE_PORTS               = 32 33 34 35 36 37 38 39 40 41
export SCAN_REGISTER_CLOCK           = reg_clk
export SCAN_REGISTER_PORT            = 42
export SCAN_BAND_ROWS                = 2
export SCAN_OUT_BUFFER               = BUFx2_ASAP7_75t_L
