# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================
# Hold is left to the clock tree stage, where the clock arrivals are real.

source $::env(FLOW_COMMON)/dont_use.tcl
estimate_parasitics -placement

# A level far from closure gets a bounded number of passes, because the
# repair there only strings buffers without gaining slack.
set passes {}
if {[info exists ::env(PLACE_REPAIR_PASSES)]} {
  set passes [list -max_passes $::env(PLACE_REPAIR_PASSES)]
}
repair_timing -setup -repair_tns 100 -verbose {*}$passes
detailed_placement
estimate_parasitics -placement
