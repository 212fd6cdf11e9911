# ============================================================================
# pins.tcl : slice ports by interface and die edge
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set die_w [um [$die getDX]]
set die_h [um [$die getDY]]
set centre_x [expr {$die_w / 2.0}]
set centre_y [expr {$die_h / 2.0}]
set placed {}

# Core side on the north edge, over the centre channel
lappend placed {*}[place_groups_on_edge top [expr {$centre_x - 90}] [expr {$centre_x + 90}] {
  request  {req_*}
  clock    {clk rst_n}
  response {rsp_*}
  snoop    {snp_*}
}]

# Memory side and scan on the south edge, register port at its east end
lappend placed {*}[place_groups_on_edge bottom [expr {0.15 * $die_w}] [expr {0.75 * $die_w}] {
  scan   {scan_*}
  memory {mem_*}
}]
lappend placed {*}[place_groups_on_edge bottom [expr {0.80 * $die_w}] [expr {0.98 * $die_w}] {
  register {csr_* reg_*}
}]

# Crossing bus along the spine, in at the west and out at the east
lappend placed {*}[place_groups_on_edge left [expr {$centre_y - 60}] [expr {$centre_y + 60}] {
  xbus_in {xbus_in_*}
}]
lappend placed {*}[place_groups_on_edge right [expr {$centre_y - 60}] [expr {$centre_y + 60}] {
  xbus_out {xbus_out_*}
}]

expect_every_port_once $placed
