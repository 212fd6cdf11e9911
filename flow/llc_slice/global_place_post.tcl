# ============================================================================
# global_place_post.tcl : column release, scan stitch, long nets, checks
# ============================================================================

# Column registers free for legalization and repair
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "floorplan: $released column registers released"

# The chains are stitched only once the timing-driven placement has set
# the flops. Stitched before it, from the first placement without pins,
# their 16,000 nets pulled each flop towards its chain neighbours there.
source $::env(SCAN_STITCH_TCL)
source $::env(LONG_NET_TCL)
source $::env(PORT_BUFFERS_TCL)
source $::env(FLOW_COMMON)/place_checks.tcl
