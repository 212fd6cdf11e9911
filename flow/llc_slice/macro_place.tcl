# ============================================================================
# macro_place.tcl : two rows of four banks around the spine
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

set banks [macros_of_master llc_bank]
expect_count $banks 8 llc_bank

set die [[ord::get_db_block] getDieArea]
set die_w [um [$die getDX]]
set die_h [um [$die getDY]]
lassign [master_size llc_bank] bank_w bank_h

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------
# The west and east edge gaps equal the gap between banks. The spine has its
# set width and the rest of the height is split between north and south edge.

set gap_x  $::env(BANK_GAP)
set spine  $::env(SPINE_WIDTH)
set edge_x [expr {($die_w - 4 * $bank_w - 3 * $gap_x) / 2.0}]
set edge_y [expr {($die_h - 2 * $bank_h - $spine) / 2.0}]
foreach {name value} [list "west and east edge" $edge_x "north and south edge" $edge_y] {
  if {$value < 0 || $value > $::env(MAX_CHANNEL)} {
    error [format "floorplan: %s gap of %.3f um" $name $value]
  }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Banks 0 to 3 stand west to east in the north row as drawn, banks 4 to 7
# under them mirrored about x, so that every port edge faces the spine.

set south_y $edge_y
set north_y [expr {$edge_y + $bank_h + $spine}]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$edge_x + $column * ($bank_w + $gap_x)}]
  if {$index < 4} {
    place_fixed [lindex $banks $index] $x $north_y R0
  } else {
    place_fixed [lindex $banks $index] $x $south_y MX
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

source $::env(UNIT_REGIONS_TCL)
