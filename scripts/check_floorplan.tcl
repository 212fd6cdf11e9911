# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Reads CHECK_ODB and the level's settings from CHECK_CONFIG. CHECK_OVERRIDE
# holds NAME=VALUE pairs that replace settings, for the negative test.
# A miss that stands as LEVEL:floorplan:ITEM in scripts/pending is printed
# as open and does not fail the check, and such a row with no miss does.

set level    $::env(CHECK_LEVEL)
set failures {}
set passes   {}
set missed   {}

proc fail {what {item ""}} {
  global failures missed
  lappend failures [list $what $item]
  if {$item ne ""} {
    lappend missed $item
  }
}

proc pass {what} {
  global passes
  lappend passes $what
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization is measured on the placed design, cells and taps over the core
# less the macros. Repair buffers and each new netlist move the cell area by
# several percent, and one row of the outline moves the figure by about 0.3
# points, so 54% is held within 3 points either side.

set target(llc_bank,utilization)           0.54
set target(llc_bank,utilization_tolerance) 0.03
set target(llc_bank,layer)                 M5
set target(llc_bank,orients)               {R0 MY}
set target(llc_slice,layer)                M7
set target(llc_slice,aspect)               2.5
set target(llc_slice,aspect_tolerance)     0.02
set target(llc_slice,channel)              12.0

# ----------------------------------------------------------------------------
# Settings of the level
# ----------------------------------------------------------------------------

# A file that the configuration includes from its own folder is read in
# place, so that its settings win over those before it
proc read_settings {file} {
  upvar setting setting
  set config [open $file]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      set setting($name) $value
    } elseif {[regexp {^\s*include\s+\$\(LEVEL_DIR\)/(\S+)\s*$} $line -> included]} {
      read_settings [file join [file dirname $file] $included]
    }
  }
  close $config
}

read_settings $::env(CHECK_CONFIG)
if {[info exists ::env(CHECK_OVERRIDE)]} {
  foreach pair $::env(CHECK_OVERRIDE) {
    lassign [split $pair =] name value
    set setting($name) $value
    puts "setting $name overridden to $value"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer $target($level,layer)
if {$setting(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), the target is $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins pin shapes above $top_layer"
} else {
  pass "routing layers up to $top_layer"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
      bottom [expr {$y - [$die yMin]}] top    [expr {[$die yMax] - $y}] \
      left   [expr {$x - [$die xMin]}] right  [expr {[$die xMax] - $x}]]
  set best {}
  set nearest {}
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $edge
    }
  }
  return [list $best $x $y]
}

# Pattern, allowed edges, and for corner groups the share of the die from
# the south-east corner that the pins must stay within
if {$level eq "llc_bank"} {
  set sides {* {bottom} {}}
} else {
  set sides {
    req_*      {top}          {}
    rsp_*      {top}          {}
    snp_*      {top}          {}
    clk        {top}          {}
    rst_n      {top}          {}
    mem_*      {bottom}       {}
    scan_*     {bottom}       {}
    csr_*      {bottom right} 0.25
    reg_*      {bottom right} 0.25
    xbus_in_*  {left}         {}
    xbus_out_* {right}        {}
  }
}
set wrong_side 0
set unplaced_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced_pins
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach {pattern edges corner} $sides {
    if {[string match $pattern $name]} {
      set rule [list $edges $corner]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no side in the floorplan"
    continue
  }
  lassign $rule edges corner
  lassign [pin_edge $bterm] edge x y
  set ok [expr {$edge in $edges}]
  if {$ok && $corner ne ""} {
    set reach_x [expr {[$die xMax] - $corner * [$die getDX]}]
    set reach_y [expr {[$die yMin] + $corner * [$die getDY]}]
    set ok [expr {$x >= $reach_x && $y <= $reach_y}]
  }
  if {!$ok} {
    if {$wrong_side < 10} {
      puts "pin $name is on the $edge edge, wanted $edges"
    }
    incr wrong_side
  }
}
if {$unplaced_pins > 0} {
  fail "$unplaced_pins pins are not placed"
}
if {$wrong_side > 0} {
  fail "$wrong_side pins on the wrong side"
} else {
  pass "pin sides"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc orientation_allowed {level inst} {
  global target die
  if {$level eq "llc_bank"} {
    return $target(llc_bank,orients)
  }
  # North row as drawn, south row mirrored about x so that ports face the spine
  set box [$inst getBBox]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  return [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
}

set bad_orient 0
foreach inst $macros {
  set allowed [orientation_allowed $level $inst]
  if {[$inst getOrient] ni $allowed} {
    puts "macro [$inst getName] is [$inst getOrient], wanted $allowed"
    incr bad_orient
  }
}
if {$bad_orient > 0} {
  fail "$bad_orient macros in a wrong orientation"
} else {
  pass "macro orientations"
}

# ----------------------------------------------------------------------------
# Keep-outs in front of macro pins
# ----------------------------------------------------------------------------

if {$level eq "llc_bank"} {
  set buffer [[ord::get_db] findMaster $setting(HOLD_BUFFER_CELL)]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set missing 0
  foreach inst $macros {
    set box [$inst getBBox]
    set inputs 0
    set pin_x 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set east [expr {[$inst getOrient] eq "MY"}]
    set needed [expr {$inputs * $setting(HOLD_BUFFERS_PER_PIN) * $buffer_area \
        / ($setting(KEEPOUT_FILL) * [um [$box getDY]])}]
    set found 0.0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        continue
      }
      set area [$blockage getBBox]
      set touches [expr {$east ? [$area xMin] == [$box xMax] : [$area xMax] == [$box xMin]}]
      if {$touches && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set found [expr {max($found, [um [$area getDX]])}]
      }
    }
    if {$found + 1e-6 < $needed} {
      puts [format "macro %s keep-out %.3f um, needs %.3f um" [$inst getName] $found $needed]
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing macros without a large enough hold-buffer keep-out"
  } else {
    pass "hold-buffer keep-outs on [llength $macros] macros"
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {$level eq "llc_bank"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set core_area [expr {[um [$core getDX]] * [um [$core getDY]]}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  puts [format "utilization %.1f%%: cells %.1f um2, core %.1f um2, macros %.1f um2" \
      [expr {100 * $utilization}] $cell_area $core_area $macro_area]
  set low  [expr {$target(llc_bank,utilization) - $target(llc_bank,utilization_tolerance)}]
  set high [expr {$target(llc_bank,utilization) + $target(llc_bank,utilization_tolerance)}]
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]] utilization
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
}

# ----------------------------------------------------------------------------
# Top outline and channels
# ----------------------------------------------------------------------------

if {$level eq "llc_slice"} {
  set aspect [expr {double([$die getDX]) / [$die getDY]}]
  if {abs($aspect - $target(llc_slice,aspect)) > $target(llc_slice,aspect_tolerance)} {
    fail [format "aspect ratio %.3f, target %.1f" $aspect $target(llc_slice,aspect)]
  } else {
    pass [format "aspect ratio %.3f" $aspect]
  }

  # Gaps along each row and across the spine, die edges included
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows(north) {}
  set rows(south) {}
  foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
    lappend rows($row) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set widest 0.0
  foreach row {north south} {
    set edge [$die xMin]
    foreach box [lsort -integer -index 0 $rows($row)] {
      set widest [expr {max($widest, [um [expr {[lindex $box 0] - $edge}]])}]
      set edge [lindex $box 1]
    }
    set widest [expr {max($widest, [um [expr {[$die xMax] - $edge}]])}]
  }
  foreach box $rows(north) {
    set widest [expr {max($widest, [um [expr {[$die yMax] - [lindex $box 3]}]])}]
    foreach other $rows(south) {
      if {[lindex $other 0] < [lindex $box 1] && [lindex $box 0] < [lindex $other 1]} {
        set widest [expr {max($widest, [um [expr {[lindex $box 2] - [lindex $other 3]}]])}]
      }
    }
  }
  foreach box $rows(south) {
    set widest [expr {max($widest, [um [expr {[lindex $box 2] - [$die yMin]}]])}]
  }
  if {[llength $rows(north)] != 4 || [llength $rows(south)] != 4} {
    fail "banks stand [llength $rows(north)] north and [llength $rows(south)] south, wanted 4 and 4"
  }
  if {$widest > $target(llc_slice,channel) + 1e-6} {
    fail [format "widest channel %.2f um, limit %.0f um" $widest $target(llc_slice,channel)]
  } else {
    pass [format "widest channel %.2f um" $widest]
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Before stitching every scan flop shifts from its own output, and after it
# none may.

# Net that feeds a net through any buffers, inverters or delay cells
proc source_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

set plain 0
set scan 0
set self_fed 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
    set si [source_net [[$inst findITerm SI] getNet]]
    set qn [source_net [[$inst findITerm QN] getNet]]
    if {$si ne "NULL" && $si eq $qn} {
      incr self_fed
    }
  } else {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
} else {
  pass "$scan scan flops, none left plain"
}
if {$setting(SCAN_STITCHED) == 0} {
  if {$self_fed != $scan} {
    fail "[expr {$scan - $self_fed}] scan flops are neither self-fed nor on a stitched chain"
  } else {
    pass "scan inputs held on their own outputs until stitching"
  }
} else {
  if {$self_fed > 0} {
    fail "$self_fed scan flops are left out of the chains"
  } else {
    pass "every scan flop on a chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Open items of this check
set pending_file scripts/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
set pending [dict create]
if {[file exists $pending_file]} {
  set pending_rows [open $pending_file]
  while {[gets $pending_rows line] >= 0} {
    if {[regexp "^${level}:floorplan:(\\S+)\\s+(.*)$" $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $pending_rows
}

foreach item $passes {
  puts "pass: $item"
}
set open_items {}
set real_failures {}
foreach entry $failures {
  lassign $entry what item
  if {$item ne "" && [dict exists $pending $item]} {
    puts "OPEN: $what (pending: [dict get $pending $item])"
    lappend open_items $item
  } else {
    puts "FAIL: $what"
    lappend real_failures $what
  }
}
foreach item [dict keys $pending] {
  if {[lsearch -exact $missed $item] < 0} {
    puts "FAIL: pending row ${level}:floorplan:$item has no miss under it"
    lappend real_failures $item
  }
}
if {[llength $real_failures] > 0} {
  puts "floorplan check of $level: FAILED"
  exit 1
}
if {[llength $open_items] > 0} {
  puts "floorplan check of $level: passed, with open items: $open_items"
} else {
  puts "floorplan check of $level: passed"
}
