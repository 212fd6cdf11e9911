# ============================================================================
# check_long_nets.tcl : transition of the top's long nets at B0's limit
# ============================================================================
# CHECK_BREAK=drivers downsizes the buffers that drive the ten longest nets
# to the smallest buffer in memory first, for the negative test.

source [file dirname [info script]]/timing_setup.tcl

set length_limit $::env(CHECK_LENGTH)
set slew_limit   $::env(CHECK_SLEW)
set failed       0

proc fail {what} {
  global failed
  puts "FAIL: $what"
  set failed 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Case analysis is lifted, so that nets held constant in the functional
# mode, such as the scan enable tree, get a transition too.

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_corner_sdc $::env(CHECK_SDC)
foreach port [all_inputs] {
  catch {unset_case_analysis $port}
}
load_parasitics $::env(CHECK_PARASITICS)
puts "parasitics $::env(CHECK_PARASITICS), length over $length_limit um, limit $slew_limit ps"

if {$::env(CHECK_PARASITICS) ni {placement global_route}} {
  set missing [unannotated_drivers]
  if {[llength $missing] > 0} {
    fail "[llength $missing] driven nets without parasitics, first [lindex $missing 0]"
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed, so no length can be measured"
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# The clock network is left to the clock slew limit.

set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach pin [get_fanout -from [get_property $clock sources]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------
# Length is the Manhattan distance from the driver to its farthest load.

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] placed x y
  if {!$placed} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set long_nets {}
set measured  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set drivers {}
  set loads   {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [iterm_xy $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
      continue
    }
    set box [$pin getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $xy
    } else {
      lappend loads $xy
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    continue
  }
  incr measured
  lassign [lindex $drivers 0] driver_x driver_y
  set farthest 0
  foreach load $loads {
    lassign $load x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set length [expr {double($farthest) / $dbu}]
  if {$length > $length_limit} {
    lappend long_nets [list [$net getName] $length]
  }
}
set long_nets [lsort -real -decreasing -index 1 $long_nets]
puts "[llength $long_nets] of $measured signal nets longer than $length_limit um"
if {$measured == 0} {
  fail "no signal net with a driver and loads"
}

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------

proc driver_pin {net_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "drivers"} {
  set smallest ""
  foreach cell [get_lib_cells */*] {
    if {![get_property $cell is_buffer] || [get_property $cell dont_use]} {
      continue
    }
    if {$smallest eq "" || [get_property $cell area] < [get_property $smallest area]} {
      set smallest $cell
    }
  }
  set spoiled 0
  foreach entry $long_nets {
    set pin [driver_pin [lindex $entry 0]]
    if {$pin eq ""} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {![get_property [get_property $inst liberty_cell] is_buffer]} {
      continue
    }
    puts "spoiled: [lindex $entry 0] driver [get_full_name $inst] [get_property $inst ref_name] to [get_name $smallest]"
    # Lane repeaters are held against the repair; the spoil may change them
    unset_dont_touch $inst
    replace_cell $inst $smallest
    if {[incr spoiled] == 10} {
      break
    }
  }
  if {$spoiled < 10} {
    fail "only $spoiled long nets have a buffer to spoil"
  }
}

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-48s %10s %10s  %s" net length_um slew_ps driver]
set passed  0
set worst   0.0
foreach entry $long_nets {
  lassign $entry name length
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets $name]] {
    set value [get_property $port slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  set driver [driver_pin $name]
  set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  puts $report [format "%-48s %10.1f %10.1f  %s" $name $length $slew $driver_cell]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= 0.0} {
    fail [format "net %s length %.1f um has no transition" $name $length]
  } elseif {$slew > $slew_limit} {
    fail [format "net %s length %.1f um transition %.1f ps (%s)" $name $length $slew $driver_cell]
  } else {
    incr passed
  }
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $long_nets] == 0} {
  puts "pass: no signal net longer than $length_limit um"
} elseif {$passed > 0} {
  puts [format "pass: %d of %d long nets within %.0f ps" $passed [llength $long_nets] $slew_limit]
}
puts [format "worst transition %.1f ps, report %s" $worst $::env(CHECK_REPORT)]

if {$failed} {
  puts "long-net check of [$block getName]: FAILED"
  exit 1
}
puts "long-net check of [$block getName]: passed"
