# ============================================================================
# xbus_lanes.tcl : crossing bus in lanes over the banks
# ============================================================================
# The crossing bus carries 513 bits from the west edge to the east edge
# through two register stages and has no logic. Held in the spine, its
# wires took about a sixth of the spine's horizontal tracks under the inner
# columns (run 025). Here each bit gets a lane, a height over one of the
# bank rows that is the same for its input pin, its stage 1 register and a
# buffer beside it in the channel at the west edge, a repeater in each of
# the three inner channels (the inverter between the stages in the centre
# one, a buffer in the two others), its stage 2 register in the channel at
# the east edge, and its output pin. The four wires between the repeaters
# run straight over the banks on M6, one bank (about 210 um) each, and are
# marked do-not-touch, so that no repair buffers them again into the
# channels. Pins are fixed here; the cells are locked on legal sites by
# lane_place.tcl. Sourced before the first global placement, once the
# power grid stands.

source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl
source [file join [file dirname [info script]] lane_place.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Channel between two banks of the north row, or between a bank and the
# core's edge, as its centre x
proc channel_centre {west east} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [expr {$west eq "" ? [um [$core xMin]] : [um [[[$block findInst $west] getBBox] xMax]]}]
  set x1 [expr {$east eq "" ? [um [$core xMax]] : [um [[[$block findInst $east] getBBox] xMin]]}]
  if {$x1 - $x0 < 2.0} {
    error "xbus lanes: no channel between '$west' and '$east'"
  }
  return [expr {($x0 + $x1) / 2.0}]
}

set stage1_x [channel_centre "" u_bank0]
set west_x   [channel_centre u_bank0 u_bank1]
set centre_x [channel_centre u_bank1 u_bank2]
set east_x   [channel_centre u_bank2 u_bank3]
set stage2_x [channel_centre u_bank3 ""]
set buffer_cell   $::env(XBUS_LANE_BUFFER)
set inverter_cell $::env(XBUS_LANE_INVERTER)
foreach cell [list $buffer_cell $inverter_cell] {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "xbus lanes: no cell $cell"
  }
}

# Heights over the banks, clear of the top's M6 straps by a track on each
# side
set margin 2.0
set bands {}
foreach bank {u_bank4 u_bank0} {
  set box [[$block findInst $bank] getBBox]
  lappend bands [list [expr {[um [$box yMin]] + $margin}] [expr {[um [$box yMax]] - $margin}]]
}

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend straps [list [um [$sbox yMin]] [um [$sbox yMax]]]
    }
  }
}
if {[llength $straps] == 0} {
  error "xbus lanes: no M6 strap found; the power grid must come first"
}

set pitch  [expr {[um [[[$block getTech] findLayer M6] getPitch]]}]
set keep   [expr {2 * $pitch}]
set lanes  {}
foreach band $bands {
  lassign $band y0 y1
  for {set y [expr {$y0}]} {$y <= $y1} {set y [expr {$y + $pitch}]} {
    set clear 1
    foreach strap $straps {
      lassign $strap s0 s1
      if {$y > $s0 - $keep && $y < $s1 + $keep} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend lanes $y
    }
  }
}

set bits [expr {1 + [llength [ports_matching {xbus_in_data*}]]}]
if {[llength $lanes] < $bits} {
  error "xbus lanes: [llength $lanes] free heights for $bits bits"
}
# Even spread over the free heights
set chosen {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lappend chosen [lindex $lanes [expr {int(($bit + 0.5) * [llength $lanes] / $bits)}]]
}

# ----------------------------------------------------------------------------
# Pins, registers and the inverter between the stages
# ----------------------------------------------------------------------------

# Registers are locked in place; repeaters are also marked do-not-touch,
# so that the repair neither removes nor resizes them
proc hold_at {inst x y} {
  lane_place $inst $x $y
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Registers of the two stages by stage and bit (-1 for the valid)
set ::stage_regs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp {^u_xbus\.stage([12])_data_q\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} {
    dict lappend ::stage_regs "$stage,$bit" $inst
  } elseif {[regexp {^u_xbus\.stage([12])_valid_q} [$inst getName] -> stage]} {
    dict lappend ::stage_regs "$stage,-1" $inst
  }
}

proc stage_register {stage bit} {
  if {![dict exists $::stage_regs "$stage,$bit"]} {
    error "xbus lanes: no register for stage $stage bit $bit"
  }
  set found [dict get $::stage_regs "$stage,$bit"]
  if {[llength $found] != 1} {
    error "xbus lanes: [llength $found] registers for stage $stage bit $bit"
  }
  return [lindex $found 0]
}

# Database instance of what insert_buffer returns
proc lane_db_inst {inst} {
  if {[catch {$inst getName}]} {
    set found [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$found eq "NULL"} {
      error "xbus lanes: inserted buffer [get_full_name $inst] not found"
    }
    return $found
  }
  return $inst
}

# The cells that the stage 1 register drives, but for its own scan input,
# which is tied to its output until the chains are stitched
proc single_load {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

set die_w [um [[$block getDieArea] getDX]]
set held 0
set middles 0
for {set index 0} {$index < $bits} {incr index} {
  set bit [expr {$index - 1}]
  set y [lindex $chosen $index]
  if {$bit < 0} {
    set in_pin xbus_in_valid
    set out_pin xbus_out_valid
  } else {
    set in_pin "xbus_in_data\[$bit\]"
    set out_pin "xbus_out_data\[$bit\]"
  }
  place_pin -pin_name $in_pin  -layer M6 -location [list 0.0 $y] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M6 -location [list $die_w $y] -force_to_die_boundary

  set first  [stage_register 1 $bit]
  set second [stage_register 2 $bit]

  # The lone inverter between the stages stands in the centre channel,
  # with a buffer on each side of it in the channels west and east
  set loads [single_load $first]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] isSequential]} {
    error "xbus lanes: stage 1 bit $bit drives [llength $loads] cells, not one inverter"
  }
  set middle [lindex $loads 0]
  # Each repeater drives a bank's width of M6: the inverter is made as
  # strong as the buffers
  $middle swapMaster [[ord::get_db] findMaster $inverter_cell]
  # A buffer before the inverter, driving it alone (not the register's own
  # scan input, tied to its output until the chains are stitched), and a
  # buffer after the inverter
  set middle_in [get_pins "[$middle getName]/[[[$middle getFirstInput] getMTerm] getName]"]
  if {[llength $middle_in] != 1} {
    error "xbus lanes: input pin of [$middle getName] not found"
  }
  set east_net [[$middle getFirstOutput] getNet]
  set west_buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $middle_in \
      -location [list $west_x $y] -buffer_name xbus_lane_w -net_name xbus_lane_w]
  set east_buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$east_net getName]] \
      -location [list $east_x $y] -buffer_name xbus_lane_e -net_name xbus_lane_e]
  set west_db [lane_db_inst $west_buffer]
  set east_db [lane_db_inst $east_buffer]
  # A buffer next to the stage 1 register drives the first bank's width,
  # which the register's own output is too weak for
  set west_in [get_pins "[$west_db getName]/[[[$west_db getFirstInput] getMTerm] getName]"]
  set launch_db [lane_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $west_in \
      -location [list $stage1_x $y] -buffer_name xbus_lane_l -net_name xbus_lane_l]]
  hold_at $middle $centre_x $y
  hold_at $west_db $west_x $y
  hold_at $east_db $east_x $y
  hold_at $launch_db $stage1_x $y
  # The four wires over the banks keep their repeaters: no repair buffers
  # them again
  foreach driver [list $launch_db $west_db $middle $east_db] {
    [[$driver getFirstOutput] getNet] setDoNotTouch 1
  }
  hold_at $first $stage1_x $y
  hold_at $second $stage2_x $y
  incr held 2
  incr middles
}

puts [format "xbus lanes: %d bits, %d pins a side, %d registers and %d repeater sets held at x %.1f, %.1f, %.1f, %.1f and %.1f um, lanes %.2f um apart" \
    $bits $bits $held $middles $stage1_x $west_x $centre_x $east_x $stage2_x \
    [expr {([lindex $chosen end] - [lindex $chosen 0]) / ($bits - 1)}]]
