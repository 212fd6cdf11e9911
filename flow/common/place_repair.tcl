# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================
# Hold is left to the clock tree stage, where the clock arrivals are real.

source $::env(FLOW_COMMON)/dont_use.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
