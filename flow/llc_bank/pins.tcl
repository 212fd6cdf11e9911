# ============================================================================
# pins.tcl : bank ports on the south edge
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl

# ----------------------------------------------------------------------------
# Control and lookup groups
# ----------------------------------------------------------------------------
# The lookup and outcome ports serve the tag pipeline, so they lie next to
# the tag macro at the west end of the stretch.

set control_groups {
  lookup  {slot lk_valid lk_op lk_set lk_tag lk_way lk_snooped lk_id fwd_grant
           lock_ways lock_pend car_mask inj_valid inj_kind}
  outcome {init_done res_* fwd_req resv_ways lb_busy err_* inj_ack hold}
  handoff {rd_valid rd_last rd_status rd_id wb_valid wb_addr wb_last wb_entry
           wb_ready wb_done wb_done_entry fill_valid fill_entry fill_last fill_err}
}
set lists {}
foreach {name patterns} $control_groups {
  lappend lists $name [ports_matching $patterns]
}

# ----------------------------------------------------------------------------
# Data slices
# ----------------------------------------------------------------------------
# Bits 0 to 127 are stored in the two western channels and bits 128 to 255
# in the two eastern ones, so the slices run from bit 0 in the west to bit
# 255 in the east. Each slice holds the same eight bits of the fill, write,
# return and writeback data, which keeps the fill buffer, the write select,
# the correction and the writeback buffer of a bit beside its pins. The
# clock, reset and scan ports stand in the middle of the slices.

set slice_bits 8
set slices     [expr {256 / $slice_bits}]
for {set slice 0} {$slice < $slices} {incr slice} {
  if {$slice == $slices / 2} {
    lappend lists control [ports_matching {clk rst_n scan_en scan_in scan_out}]
  }
  set members {}
  foreach bus {fill_data lk_wdata rd_data wb_data} {
    for {set bit [expr {$slice * $slice_bits}]} {$bit < ($slice + 1) * $slice_bits} {incr bit} {
      lappend members "$bus\[$bit\]"
    }
  }
  lappend lists data$slice $members
}

# No port lies under the tag macro, which leaves no height for the ports'
# wires to pass it
set die [[ord::get_db_block] getDieArea]
set margin $::env(PIN_EDGE_MARGIN)
set tag_box [[lindex [macros_of_master fakeram7_64x256] 0] getBBox]
set from [expr {[um [$tag_box xMax]] + $margin}]
set placed [place_lists_on_edge bottom $from [expr {[um [$die xMax]] - $margin}] $lists]
expect_every_port_once $placed
