# ============================================================================
# port_anchors.tcl : registers of the output ports held at their pins
# ============================================================================
# An output port's budget leaves its register about half the period, and
# a register between its input logic and its pin costs the placer the same
# wire length wherever it stands on that line: the memory read port
# register was set up to 335 um from its pins. Registers that drive an
# output port, straight or through buffers, are therefore set in the edge
# channel next to the port's pin for the timing-driven global placement,
# and released with the column registers after it. Scan ports are left
# out, since their chains are stitched after the placement, and registers
# already held elsewhere (lanes, columns) stay where they are.

source $::env(FLOW_COMMON)/macros.tcl

set block [ord::get_db_block]

# Register behind a net, followed through buffers and inverters
proc port_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return NULL
    }
    if {[$master isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Port registers and their pins
# ----------------------------------------------------------------------------

set targets [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set inst [port_register [$bterm getNet]]
  if {$inst eq "NULL" || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin]} {
    error "floorplan: output port [$bterm getName] has no pin placed"
  }
  dict lappend targets [$inst getName] \
      [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[dict size $targets] == 0} {
  error "floorplan: no register drives an output port"
}

# ----------------------------------------------------------------------------
# Edge channel rows, north and south of the bank rows
# ----------------------------------------------------------------------------

set banks_bottom 1.0e9
set banks_top   -1.0e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set banks_bottom [expr {min($banks_bottom, [um [$box yMin]])}]
    set banks_top    [expr {max($banks_top, [um [$box yMax]])}]
  }
}

set blocked {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set spread [expr {double($::env(COLUMN_ANCHOR_SPREAD))}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$y1 > $banks_bottom && $y0 < $banks_top} {
    continue
  }
  set obstacles {}
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend obstacles [list $bx0 $bx1]
    }
  }
  set row_free {}
  set x_left [um [$box xMin]]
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
if {[llength $rows] == 0} {
  error "floorplan: no edge channel rows for the port registers"
}

# ----------------------------------------------------------------------------
# Placement, nearest free site first, in the order of the pins along x
# ----------------------------------------------------------------------------

proc port_first_fit {free x width} {
  foreach interval $free {
    lassign $interval left right
    set start [expr {max($x, $left)}]
    if {$start + $width <= $right} {
      return $start
    }
  }
  return {}
}

set anchors {}
dict for {name pins} $targets {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign $pin x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  lappend anchors [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}] \
      [$block findInst $name]]
}

set moved 0
set worst 0.0
foreach anchor [lsort -real -index 0 $anchors] {
  lassign $anchor target_x target_y inst
  set width [um [[$inst getMaster] getWidth]]
  set best {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set site   [dict get $row site]
    set origin [dict get $row origin]
    set wanted [expr {max([dict get $row cursor], $target_x - $width / 2.0)}]
    set wanted [expr {$origin + ceil(($wanted - $origin) / $site - 1e-6) * $site}]
    set x [port_first_fit [dict get $row free] $wanted $width]
    if {$x eq {}} {
      continue
    }
    set cost [expr {abs($x + $width / 2.0 - $target_x) + abs([dict get $row y] - $target_y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  if {$best eq {}} {
    error "floorplan: no edge channel site left for [$inst getName]"
  }
  lassign $best cost index x
  set row [lindex $rows $index]
  dict set row cursor [expr {$x + $spread * $width}]
  lset rows $index $row
  $inst setOrient [dict get $row orient]
  $inst setLocation [dbu $x] [lindex [[dict get $row row] getOrigin] 1]
  $inst setPlacementStatus FIRM
  set worst [expr {max($worst, $cost)}]
  incr moved
}

puts [format "floorplan: %d output port registers held at their pins, up to %.1f um away" \
    $moved $worst]
