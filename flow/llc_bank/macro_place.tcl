# ============================================================================
# macro_place.tcl : bank data band and tag corner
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
# Check-bit column
# ----------------------------------------------------------------------------
# The four check-bit macros stand at the west end of the data band, two
# stacks of two facing each other across their own pin channel. Under 42 um
# macros in the port band no more than 11 um of height was left for the
# nets that cross the bank.

set top_y      [snap [expr {$y1 - $data_h}] $y0 $row_h]
set check_gap  $::env(CHECK_CHANNEL_WIDTH)
set check_x(0) $x0
set check_x(1) [expr {$x0 + $check_w + $check_gap}]

# The lower macro of a stack stands CHECK_STACK_GAP below the upper one,
# because a wire to its top pin broke the M4 spacing to the upper macro
# when the two abutted (run 017).
set check_low_y [expr {$top_y - $::env(CHECK_STACK_GAP)}]
place_fixed $check_macro(0) $check_x(0) $check_low_y                 MY
place_fixed $check_macro(1) $check_x(0) [expr {$top_y + $check_h}] MY
place_fixed $check_macro(2) $check_x(1) $check_low_y                 R0
place_fixed $check_macro(3) $check_x(1) [expr {$top_y + $check_h}] R0

# ----------------------------------------------------------------------------
# Data pairs
# ----------------------------------------------------------------------------
# Each channel is faced by the same half of two columns, the west macro
# mirrored about y with its pins on the east edge and the east macro as
# drawn. Both macros of a channel then take the same 128 write nets, and a
# channel passes about 400 nets where a column's own pair passed 523. The
# low halves of columns 0 to 3 stand west of the high halves, so each bit's
# columns lie in one half of the bank. Pairs stand back to back east of the
# check-bit column.
#
# A channel cannot pass its nets at one end alone, so every macro east of
# the tag stands NORTH_CORRIDOR below the core top. The write data then
# reach the channels from the corridor above them, and the read data leave
# at the bottom. The low half of column 0 stays at the top, which keeps a
# strip under it for the check-bit nets.

set band_x    [expr {$check_x(1) + $check_w}]
set channel_w [expr {($x1 - $band_x - 8.0 * $data_w) / 4.0}]
if {$channel_w < $::env(MIN_CHANNEL_WIDTH)} {
  error "floorplan: data channel of [format %.2f $channel_w] um is too narrow"
}
set pair_w [expr {2.0 * $data_w + $channel_w}]
set low_y  [snap [expr {$y1 - $data_h - $::env(NORTH_CORRIDOR)}] $y0 $row_h]
if {$low_y < $y0} {
  error "floorplan: the north corridor leaves no port band"
}

# Half, west column and east column of each channel, west to east
set pairs {
  {0 0 1}
  {0 2 3}
  {1 0 1}
  {1 2 3}
}
for {set p 0} {$p < 4} {incr p} {
  lassign [lindex $pairs $p] half west east
  set pair_x [expr {$band_x + $p * $pair_w}]
  place_fixed $data_macro($west,$half) $pair_x [expr {$p == 0 ? $top_y : $low_y}] MY
  place_fixed $data_macro($east,$half) [expr {$pair_x + $data_w + $channel_w}] $low_y R0
  set channel_x($p) [expr {$pair_x + $data_w}]
}

# ----------------------------------------------------------------------------
# Tag macro
# ----------------------------------------------------------------------------
# The tag stands in the south-west corner under the check-bit column and the
# low half of column 0, mirrored so that its pins face east into the port
# band. No data channel ends on it, so no column has to cross it.

set tag [lindex $tag_macros 0]
if {$x0 + $tag_w > $channel_x(0)} {
  error "floorplan: tag macro reaches under the channel of column 0"
}
place_fixed $tag $x0 $y0 MY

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
