# ============================================================================
# pins.tcl : bank ports on the south edge
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl

# Every column feeds the return data and the writeback buffers, so those two
# groups take the middle of the stretch, around the clock pins. Fill data and
# write data enter at its two ends.
set groups {
  fill    {fill_*}
  lookup  {slot lk_valid lk_op lk_set lk_tag lk_way lk_id fwd_grant
           lock_ways lock_pend car_mask inj_valid inj_kind}
  return  {rd_*}
  control {clk rst_n scan_en scan_in scan_out}
  wb      {wb_*}
  outcome {init_done res_* fwd_req resv_ways lb_busy err_* inj_ack hold}
  wdata   {lk_wdata}
}

set die [[ord::get_db_block] getDieArea]
set margin $::env(PIN_EDGE_MARGIN)

# No port lies under the tag macro, which leaves too little height for the
# ports' wires to pass it
set tag_box [[lindex [macros_of_master fakeram7_64x256] 0] getBBox]
set from [expr {[um [$tag_box xMax]] + $margin}]
set placed [place_groups_on_edge bottom $from [expr {[um [$die xMax]] - $margin}] $groups]
expect_every_port_once $placed
