# ============================================================================
# cts_repair.tcl : SRAM clock branch, then repair against the tree
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrival
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, at the slow corner
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return $late
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set value [arrival $pin]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set register_arrival [mean_register_arrival]
set target [expr {$register_arrival - $::env(SRAM_CLOCK_LEAD)}]
puts [format "cts: mean register clock arrival %.1f ps, SRAM target %.1f ps" \
    $register_arrival $target]

# ----------------------------------------------------------------------------
# Ungated tree nets
# ----------------------------------------------------------------------------
# Walked from the clock port through buffers only, so the SRAMs never hang
# behind a clock gate.

set clock_net [[$block findBTerm clk] getNet]
set tree [list [list $clock_net 0.0]]
set frontier [list $clock_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set value [arrival [get_pins [$inst getName]/Y]]
      if {$value eq ""} {
        continue
      }
      lappend tree [list [$out getNet] $value]
      lappend next [$out getNet]
    }
  }
  set frontier $next
}
puts "cts: [llength $tree] ungated tree nets"

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, placed at the pin, because
# one buffer for a column's macros left a slow, resistive net. A data
# macro's clock pin lies at the top of its channel, up to 150 um from the
# registers' tree. Hung on a tree net straight, that buffer took a 339 ps
# slew and a late clock (run 017), so a second buffer beside the tree net's
# driver feeds it over the distance. The pair is hung on the tree net that
# brings the clock nearest the macro's target. Both are kept from repair.

set groups {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] ok x y
  dict set groups $index [list [list $y $x $iterm]]
  incr index
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc tree_nets_near {tree x y radius} {
  set near {}
  foreach entry $tree {
    set xy [driver_xy [lindex $entry 0]]
    if {$xy eq ""} {
      continue
    }
    lassign $xy dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $radius} {
      lappend near $entry
    }
  }
  return $near
}

proc hang_branch {feed net} {
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [driver_xy $net] x y
  place_buffer $feed $x $y
  estimate_parasitics -placement
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc place_buffer {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set radius [dbu $::env(SRAM_TAP_RADIUS)]
dict for {branch pins} $groups {
  set pins [lsort -integer -index 0 $pins]
  lassign [lindex $pins [expr {[llength $pins] / 2}]] y x
  set iterms [lmap pin $pins {lindex $pin 2}]
  set macro_name [[[lindex $iterms 0] getInst] getName]
  set lead $::env(SRAM_CLOCK_LEAD)
  foreach {pattern value} $::env(SRAM_CLOCK_LEAD_BY_MACRO) {
    if {[string match $pattern $macro_name]} {
      set lead $value
    }
  }
  set macro_target [expr {$register_arrival - $lead}]

  set net [odb::dbNet_create $block "sram_clock_$branch"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$branch"]
  place_buffer $buffer $x $y
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  set feed_net [odb::dbNet_create $block "sram_feed_$branch"]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block $buffer_master "sram_feed_buffer_$branch"]
  place_buffer $feed $x $y
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net

  # Every tree net with its driver in reach is tried
  set taps [tree_nets_near $tree $x $y $radius]
  if {[llength $taps] == 0} {
    set taps $tree
  }
  set best {}
  foreach entry $taps {
    hang_branch $feed [lindex $entry 0]
    set error [expr {abs([mean_arrival $iterms] - $macro_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error {*}$entry]
    }
  }
  lassign $best error tap tap_arrival
  hang_branch $feed $tap

  # Repeaters along the way from the feed to the pin's buffer, first across
  # at the feed's height and then along the pin's channel, so that no span
  # is longer than SRAM_CLOCK_SPAN
  lassign [$feed getLocation] feed_x feed_y
  lassign [$buffer getLocation] pin_x pin_y
  set across [expr {abs($pin_x - $feed_x)}]
  set along  [expr {abs($pin_y - $feed_y)}]
  set spans  [expr {int(ceil(($across + $along) / double([dbu $::env(SRAM_CLOCK_SPAN)])))}]
  set driver $feed
  for {set step 1} {$step < $spans} {incr step} {
    set way [expr {($across + $along) * $step / double($spans)}]
    if {$way <= $across} {
      set x [expr {$feed_x + ($pin_x > $feed_x ? $way : -$way)}]
      set y $feed_y
    } else {
      set x $pin_x
      set y [expr {$feed_y + ($pin_y > $feed_y ? 1 : -1) * ($way - $across)}]
    }
    set repeater [odb::dbInst_create $block $buffer_master "sram_repeater_${branch}_$step"]
    place_buffer $repeater $x $y
    set next_net [odb::dbNet_create $block "sram_span_${branch}_$step"]
    $next_net setSigType CLOCK
    set out [$driver findITerm Y]
    set span_net [$out getNet]
    [$buffer findITerm A] disconnect
    [$repeater findITerm A] connect $span_net
    [$repeater findITerm Y] connect $next_net
    [$buffer findITerm A] connect $next_net
    set_dont_touch [get_cells [$repeater getName]]
    set driver $repeater
  }
  estimate_parasitics -placement

  set sram_arrival [mean_arrival $iterms]
  puts [format "cts: %s on %s (%.1f ps), clock %.1f ps, %.1f ps ahead, %.0f ps wanted" \
      $macro_name [$tap getName] $tap_arrival $sram_arrival \
      [expr {$register_arrival - $sram_arrival}] $lead]
  foreach name [list [$buffer getName] [$feed getName]] {
    set_dont_touch [get_cells $name]
  }
  foreach name [list [$net getName] [$feed_net getName]] {
    set_dont_touch [get_nets $name]
  }
  for {set step 1} {$step < $spans} {incr step} {
    set_dont_touch [get_nets sram_span_${branch}_$step]
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
# The scan enable is left free so that shift paths get hold repair too.

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $::env(REPAIR_HOLD_UNCERTAINTY) [all_clocks]
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/dont_use.tcl
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# The platform bars the HB delay cells with the other weak cells. Hold is
# repaired with them, because most hold buffers sit on scan shift paths and
# a delay cell gives more delay for its area than a chain of buffers.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  foreach pattern $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$pattern]
  }
}
repair_timing_helper -hold
source $::env(FLOW_COMMON)/dont_use.tcl
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts repaired %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
}
