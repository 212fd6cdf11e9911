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

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Core side over the centre channel
lappend placed {*}[place_groups_on_edge top [expr {$centre_x - 90}] [expr {$centre_x + 90}] {
  request  {req_*}
  clock    {clk rst_n}
  response {rsp_*}
  snoop    {snp_*}
}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Each bank's scan chains get pins under its own scan pins, so that a chain
# does not cross the die to its pin. Banks c and c+4 share column c. The
# memory ports fill the stretches between the windows of columns 0, 1 and
# 2, the top's own chains sit between columns 2 and 3, and the register
# port takes the corner east of column 3's window.

proc bank_scan_pins {column} {
  set pins {}
  foreach bank [list $column [expr {$column + 4}]] {
    for {set bit [expr {4 * $bank}]} {$bit < 4 * $bank + 4} {incr bit} {
      lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  return $pins
}

proc place_pins_at {edge from to name pins} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $pins
  puts [format "pins %-10s %4d on %s %8.3f to %8.3f" $name [llength $pins] $edge $from $to]
  return $pins
}

# Window of each column, centred under the scan pins of its north bank
set scan_window 16.0
for {set column 0} {$column < 4} {incr column} {
  set iterm [[[ord::get_db_block] findInst u_bank$column] findITerm "scan_in\[0\]"]
  set pin_box [$iterm getBBox]
  set scan_x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2.0}]
  set scan_from($column) [expr {$scan_x - $scan_window / 2}]
  set scan_to($column)   [expr {$scan_x + $scan_window / 2}]
  lappend placed {*}[place_pins_at bottom $scan_from($column) $scan_to($column) \
      scan_column$column [bank_scan_pins $column]]
}

set register_from [expr {$scan_to(3) + 2}]
set register_to   [expr {0.98 * $die_w}]
if {$register_to - $register_from < 20.0} {
  error "pins: no room for the register port east of column 3's scan pins"
}

lappend placed {*}[place_groups_on_edge bottom $scan_to(0) $scan_from(1) {
  memory_read {mem_rd_* mem_fill_* mem_sync_*}
}]
lappend placed {*}[place_groups_on_edge bottom $scan_to(1) $scan_from(2) {
  memory_wb {mem_wb_*}
}]

set top_scan {scan_en}
for {set bit 32} {$bit < 48} {incr bit} {
  lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend placed {*}[place_pins_at bottom $scan_to(2) [expr {$scan_from(3) - 2}] scan_top $top_scan]

lappend placed {*}[place_groups_on_edge bottom $register_from $register_to {
  register {csr_* reg_*}
}]

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# Crossing bus: in lanes over the banks when XBUS_LANES_TCL has placed its
# pins before the global placement, else along the spine
if {[info exists ::env(XBUS_LANES_TCL)] && $::env(XBUS_LANES_TCL) ne ""} {
  lappend placed {*}[ports_matching {xbus_*}]
} else {
  # Crossing bus along the spine, in at the west and out at the east
  lappend placed {*}[place_groups_on_edge left [expr {$centre_y - 60}] [expr {$centre_y + 60}] {
    xbus_in {xbus_in_*}
  }]
  lappend placed {*}[place_groups_on_edge right [expr {$centre_y - 60}] [expr {$centre_y + 60}] {
    xbus_out {xbus_out_*}
  }]
}

expect_every_port_once $placed
