# ============================================================================
# unit_lanes.tcl : wide registers held in lanes over the banks
# ============================================================================
# A wide register of the top that stands in the spine sends all of its bits
# along the spine, whose 10.8 um carry about 320 horizontal wires. Each
# group named in UNIT_LANES is held instead in one channel, spread over the
# height of one bank row, one bit a lane, so that the wires to and from it
# leave the spine and cross the banks on M6. UNIT_LANES is a list of
# groups separated by ';', each "register channel row [from-to]":
#   register  instance name up to the bit index, e.g. u_mem_if.half_beat_q[0]
#   channel   w (core edge west of column 0), 1, 2, 3 (between columns
#             0 and 1, 1 and 2, 2 and 3) or e (east of column 3)
#   row       north or south
#   from-to   bit indices of the register that the group takes (all if
#             left out), so that copies in one flat register can part
# The registers are locked on legal sites (lane_place.tcl).

source $::env(FLOW_COMMON)/macros.tcl
source [file join [file dirname [info script]] lane_place.tcl]

set block [ord::get_db_block]

proc lane_channel_x {channel} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges [list [um [$core xMin]]]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $bank] getBBox]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lappend edges [um [$core xMax]]
  set index [dict get {w 0 1 1 2 2 3 3 e 4} $channel]
  set x0 [lindex $edges [expr {2 * $index}]]
  set x1 [lindex $edges [expr {2 * $index + 1}]]
  if {$x1 - $x0 < 2.0} {
    error "unit lanes: channel $channel is [expr {$x1 - $x0}] um wide"
  }
  return [list $x0 $x1]
}

proc lane_row_band {row} {
  set block [ord::get_db_block]
  set bank [dict get {north u_bank0 south u_bank4} $row]
  set box [[$block findInst $bank] getBBox]
  return [list [expr {[um [$box yMin]] + 2.0}] [expr {[um [$box yMax]] - 2.0}]]
}

# Instance name to a pattern: the given stem, then a bit index
proc lane_pattern {stem} {
  set pattern ""
  foreach char [split $stem ""] {
    switch -- $char {
      "." { append pattern {\.} }
      "\[" { append pattern {\\?\[} }
      "\]" { append pattern {\\?\]} }
      default { append pattern $char }
    }
  }
  return "^${pattern}\\\\?\\\[(\[0-9\]+)\\\\?\\\]"
}

set groups {}
foreach group [split $::env(UNIT_LANES) ";"] {
  set group [string trim $group]
  if {$group eq ""} {
    continue
  }
  if {[llength $group] == 3} {
    lappend group 0-999999
  }
  if {[llength $group] != 4 || ![regexp {^[0-9]+-[0-9]+$} [lindex $group 3]]} {
    error "unit lanes: group '$group' is not 'register channel row \[from-to\]'"
  }
  lappend groups $group
}

# Registers of each group by bit
set members [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  foreach group $groups {
    lassign $group stem channel row range
    lassign [split $range -] from to
    if {[regexp [lane_pattern $stem] $name -> bit] && $bit >= $from && $bit <= $to} {
      dict lappend members $group [list $bit $inst]
      break
    }
  }
}

# Groups that share a channel and row stand side by side in it
set shared [dict create]
foreach group $groups {
  lassign $group stem channel row
  dict lappend shared "$channel,$row" $group
}

set total 0
foreach group $groups {
  lassign $group stem channel row range
  if {![dict exists $members $group]} {
    error "unit lanes: no register matches $stem $range"
  }
  set regs [lsort -integer -index 0 [dict get $members $group]]
  lassign [lane_channel_x $channel] x0 x1
  lassign [lane_row_band $row] y0 y1
  set peers [dict get $shared "$channel,$row"]
  set slot [lsearch -exact $peers $group]
  set x [expr {$x0 + ($slot + 0.5) * ($x1 - $x0) / [llength $peers]}]
  set count [llength $regs]
  set index 0
  foreach entry $regs {
    set inst [lindex $entry 1]
    set y [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $count}]
    lane_place $inst $x $y
    incr index
  }
  incr total $count
  puts [format "unit lanes: %-40s %4d registers in channel %s over the %s row at x %.1f um" \
      [expr {$range eq "0-999999" ? $stem : "$stem $range"}] $count $channel $row $x]
}
puts "unit lanes: $total registers held"
puts "unit lanes: $::lane_left_regions of them taken out of unit regions"
