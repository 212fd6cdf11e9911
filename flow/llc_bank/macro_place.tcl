# ============================================================================
# macro_place.tcl : bank data band and port band
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

set data_master  fakeram_256x128
set check_master fakeram7_256x32
set tag_master   fakeram7_64x256

set data_macros  [macros_of_master $data_master]
set check_macros [macros_of_master $check_master]
set tag_macros   [macros_of_master $tag_master]
expect_count $data_macros  8 $data_master
expect_count $check_macros 4 $check_master
expect_count $tag_macros   1 $tag_master

# Column from the first index in the path, half from the wrapper's name
foreach inst $data_macros {
  set column [lindex [regexp -all -inline {[0-9]+} [$inst getName]] 0]
  set half [string match *high* [$inst getName]]
  set data_macro($column,$half) $inst
}
foreach inst $check_macros {
  set column [lindex [regexp -all -inline {[0-9]+} [$inst getName]] 0]
  set check_macro($column) $inst
}
for {set c 0} {$c < 4} {incr c} {
  foreach key [list data_macro($c,0) data_macro($c,1) check_macro($c)] {
    if {![info exists $key]} {
      error "floorplan: no macro for $key, instance names do not give column and half"
    }
  }
}

lassign [core_box] x0 y0 x1 y1
lassign [master_size $data_master]  data_w  data_h
lassign [master_size $check_master] check_w check_h
lassign [master_size $tag_master]   tag_w   tag_h
set row_h [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Data band
# ----------------------------------------------------------------------------
# Column c is a facing pair: the low half mirrored about y with its pins on
# the east edge, the high half as drawn with its pins on the west edge, and
# the shared logic channel between them. Pairs stand back to back across the
# core width.

set pair_w    [expr {($x1 - $x0) / 4.0}]
set channel_w [expr {$pair_w - 2.0 * $data_w}]
if {$channel_w < $::env(MIN_CHANNEL_WIDTH)} {
  error "floorplan: data channel of [format %.2f $channel_w] um is too narrow"
}

set data_y [snap [expr {$y1 - $data_h}] $y0 $row_h]

for {set c 0} {$c < 4} {incr c} {
  set pair_x [expr {$x0 + $c * $pair_w}]
  place_fixed $data_macro($c,0) $pair_x $data_y MY
  place_fixed $data_macro($c,1) [expr {$pair_x + $data_w + $channel_w}] $data_y R0
  set channel_x($c) [expr {$pair_x + $data_w}]
}

# ----------------------------------------------------------------------------
# Port band
# ----------------------------------------------------------------------------
# The tag macro stands on the core edge under the back-to-back halves of
# columns 0 and 1, mirrored so that its pins face channel 1. Only 11 um of
# height is left beside it for nets to cross the bank, so it goes where the
# fewest nets cross, and the ports start east of it. Each check-bit macro
# stands under a data half with its pins facing its column's channel, column
# 3's under the outer half, where no net has to pass it. A gap of
# PORT_BAND_GAP rows under the data band carries the set, way and write data
# across the columns.

set band_top [snap [expr {$data_y - $::env(PORT_BAND_GAP) * $row_h}] $y0 $row_h]

place_fixed [lindex $tag_macros 0] [expr {$channel_x(0) + $channel_w}] $y0 MY

set check_y [expr {$band_top - $check_h}]
place_fixed $check_macro(0) [expr {$channel_x(0) - $check_w}]   $check_y MY
place_fixed $check_macro(1) [expr {$channel_x(1) + $channel_w}] $check_y R0
place_fixed $check_macro(2) [expr {$channel_x(2) + $channel_w}] $check_y R0
place_fixed $check_macro(3) [expr {$channel_x(3) + $channel_w}] $check_y R0

# ----------------------------------------------------------------------------
# Hold-buffer keep-outs
# ----------------------------------------------------------------------------

set buffers_per_pin $::env(HOLD_BUFFERS_PER_PIN)
set hold_master     [lindex $::env(HOLD_BUFFER_CELL) 0]
foreach inst [concat $data_macros $check_macros $tag_macros] {
  set width [keepout_width $inst $buffers_per_pin $hold_master $::env(KEEPOUT_FILL)]
  add_pin_keepout $inst $width
  puts [format "keep-out %-48s %s %.3f um" [$inst getName] [pin_side $inst] $width]
}
