# ============================================================================
# column_anchors.tcl : column registers held under their bank pins
# ============================================================================
# A register between the spine's centre and one bank column costs the same
# wire length wherever it stands on that line, so the placer spread each
# column's copies from the column to the die centre, and every select and
# data net behind them crossed the die. Registers whose data go straight
# to or come straight from the pins of one bank column are therefore set
# in the spine under those pins, held through both global placements and
# released for legalization and repair.

source $::env(FLOW_COMMON)/macros.tcl

# Buses held in lanes over the banks come first, so that the column
# anchors below find their sites taken
if {[info exists ::env(XBUS_LANES_TCL)] && $::env(XBUS_LANES_TCL) ne ""} {
  source $::env(XBUS_LANES_TCL)
}
if {[info exists ::env(UNIT_LANES)] && [string trim $::env(UNIT_LANES)] ne ""} {
  source $::env(UNIT_LANES_TCL)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank columns and the spine
# ----------------------------------------------------------------------------

set bank_column [dict create]
foreach index {0 1 2 3 4 5 6 7} {
  dict set bank_column [$block findInst u_bank$index] [expr {$index % 4}]
}

set spine_bottom [um [[[$block findInst u_bank4] getBBox] yMax]]
set spine_top    [um [[[$block findInst u_bank0] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# ----------------------------------------------------------------------------
# Bank pins next to a register
# ----------------------------------------------------------------------------
# Pins on the register's output net, or else on the nets into the logic
# cone in front of its data input, at most three cells deep.

proc bank_pins_of_net {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Loads of a net, followed through inverters and buffers, since a scan
# flop has only an inverted output
proc bank_pins_of_output {net} {
  set found {}
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    lappend found {*}[bank_pins_of_net $net]
    set single {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} {
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$load getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      if {$inputs == 1 && $output ne "NULL" && ![[$load getMaster] isSequential]} {
        lappend single [$output getNet]
      }
    }
    if {[llength $single] != 1} {
      break
    }
    set net [lindex $single 0]
  }
  return $found
}

proc register_bank_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found {*}[bank_pins_of_output [$iterm getNet]]
    }
  }
  if {[llength $found] > 0} {
    return $found
  }

  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    return $found
  }
  set nets [list [$data getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend found {*}[bank_pins_of_net $net]
      set driver [net_driver_inst $net]
      if {$driver eq "NULL"} {
        continue
      }
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    if {[llength $found] > 0} {
      break
    }
    set nets $next
  }
  return $found
}

# ----------------------------------------------------------------------------
# Registers of one column
# ----------------------------------------------------------------------------

set anchors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set pins [register_bank_pins $inst]
  if {[llength $pins] == 0} {
    continue
  }
  set columns {}
  set x_sum 0.0
  foreach iterm $pins {
    lappend columns [dict get $bank_column [$iterm getInst]]
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + [um $x]}]
  }
  if {[llength [lsort -unique $columns]] != 1} {
    continue
  }
  lappend anchors [list [expr {$x_sum / [llength $pins]}] $inst]
}
if {[llength $anchors] == 0} {
  error "floorplan: no column register found next to a bank pin"
}

# ----------------------------------------------------------------------------
# Spine rows and what already stands in them
# ----------------------------------------------------------------------------
# Region boxes and fixed cells are kept clear. Each register takes
# COLUMN_ANCHOR_SPREAD times its width of a row, so that its input logic
# and the repeaters find sites next to it.

set spread [expr {double($::env(COLUMN_ANCHOR_SPREAD))}]

set blocked {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$y0 < $spine_bottom || $y1 > $spine_top} {
    continue
  }
  set row_free {}
  set x_left [um [$box xMin]]
  set obstacles {}
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend obstacles [list $bx0 $bx1]
    }
  }
  foreach obstacle [lsort -real -index 0 $obstacles] {
    lassign $obstacle bx0 bx1
    if {$bx0 > $x_left} {
      lappend row_free [list $x_left $bx0]
    }
    set x_left [expr {max($x_left, $bx1)}]
  }
  if {[um [$box xMax]] > $x_left} {
    lappend row_free [list $x_left [um [$box xMax]]]
  }
  lappend rows [dict create row $row y [expr {($y0 + $y1) / 2.0}] \
      origin [um [$box xMin]] site [um [[$row getSite] getWidth]] \
      orient [$row getOrient] free $row_free cursor -1.0e9]
}

# ----------------------------------------------------------------------------
# Placement, nearest free site first
# ----------------------------------------------------------------------------

proc first_fit {free x width} {
  foreach interval $free {
    lassign $interval left right
    set start [expr {max($x, $left)}]
    if {$start + $width <= $right} {
      return $start
    }
  }
  return {}
}

set moved 0
set worst 0.0
foreach anchor [lsort -real -index 0 $anchors] {
  lassign $anchor target inst
  set width [um [[$inst getMaster] getWidth]]
  set best {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set site   [dict get $row site]
    set origin [dict get $row origin]
    set wanted [expr {max([dict get $row cursor], $target - $width / 2.0)}]
    set wanted [expr {$origin + ceil(($wanted - $origin) / $site - 1e-6) * $site}]
    set x [first_fit [dict get $row free] $wanted $width]
    if {$x eq {}} {
      continue
    }
    set cost [expr {abs($x + $width / 2.0 - $target) + abs([dict get $row y] - $spine_middle)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  if {$best eq {}} {
    error "floorplan: no spine site left for [$inst getName]"
  }
  lassign $best cost index x
  set row [lindex $rows $index]
  dict set row cursor [expr {$x + $spread * $width}]
  lset rows $index $row
  $inst setOrient [dict get $row orient]
  $inst setLocation [dbu $x] [lindex [[dict get $row row] getOrigin] 1]
  $inst setPlacementStatus FIRM
  set worst [expr {max($worst, abs($x + $width / 2.0 - $target))}]
  incr moved
}

puts [format "floorplan: %d column registers held in the spine, up to %.1f um from their pins" \
    $moved $worst]
