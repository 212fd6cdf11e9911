# ============================================================================
# lane_place.tcl : legal, locked places for cells held in lanes
# ============================================================================
# lane_place puts one cell on the free sites of the row segment that holds
# the point (x, y), as near x as it fits, in the row's orientation, and
# locks it, so that neither the global placement nor the legalizer moves
# it, and takes it out of any unit region (regions.tcl). Rows and fixed
# cells (taps) are indexed on the first call.

source $::env(FLOW_COMMON)/macros.tcl

proc lane_index_rows {} {
  if {[info exists ::lane_rows]} {
    return
  }
  set block [ord::get_db_block]
  set ::lane_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::lane_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  set ::lane_row_ys [lsort -integer [dict keys $::lane_rows]]
  set ::lane_used [dict create]
  set ::lane_left_regions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::lane_used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc lane_fits {y x0 x1} {
  if {![dict exists $::lane_used $y]} {
    return 1
  }
  foreach span [dict get $::lane_used $y] {
    lassign $span u0 u1
    if {$x0 < $u1 && $x1 > $u0} {
      return 0
    }
  }
  return 1
}

proc lane_place {inst x y} {
  lane_index_rows
  # A cell in a lane leaves the unit region that the floorplan gave it
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
    incr ::lane_left_regions
  }
  set want_x [dbu $x]
  set want_y [dbu $y]
  set width [[$inst getMaster] getWidth]
  # The 60 rows nearest the point, nearest first
  set candidates {}
  foreach row_y $::lane_row_ys {
    lappend candidates [list [expr {abs($row_y - $want_y)}] $row_y]
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 59] {
    set row_y [lindex $candidate 1]
    foreach segment [dict get $::lane_rows $row_y] {
      lassign $segment s0 s1 row
      # A point up to 6 um outside a segment (a macro's halo) counts as in it
      set slack [dbu 6.0]
      if {$want_x < $s0 - $slack || $want_x > $s1 + $slack} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set left [expr {min(max($want_x - $width / 2, $s0), $s1 - $width)}]
      set start [expr {$origin + round(double($left - $origin) / $site) * $site}]
      for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
          set x0 [expr {$start + $sign * $step * $site}]
          set x1 [expr {$x0 + $width}]
          if {$x0 < $s0 || $x1 > $s1 || ![lane_fits $row_y $x0 $x1]} {
            continue
          }
          $inst setOrient [$row getOrient]
          $inst setLocation $x0 $row_y
          $inst setPlacementStatus LOCKED
          dict lappend ::lane_used $row_y [list $x0 $x1]
          return
        }
      }
    }
  }
  error "lanes: no free site for [$inst getName] near ($x, $y)"
}
