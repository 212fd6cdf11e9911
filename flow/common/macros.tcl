# ============================================================================
# macros.tcl : macro queries, placement and keep-outs
# ============================================================================

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance path as a list of its numbers, so that u_col[10] sorts after u_col[9]
proc path_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

# Instances of a master, ordered by the indices in their path
proc macros_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [path_key [$inst getName]] [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    error "floorplan: expected $count $what, found [llength $insts]"
  }
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Snap down to a grid measured from an origin
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-48s %-4s %9.3f %9.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Side of the instance outline that carries its signal pins (W, E, S or N)
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  set cx [expr {$xs / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {$ys / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  set half_w [expr {[$box getDX] / 2.0}]
  set half_h [expr {[$box getDY] / 2.0}]
  if {abs($cx) / $half_w >= abs($cy) / $half_h} {
    return [expr {$cx < 0 ? "W" : "E"}]
  }
  return [expr {$cy < 0 ? "S" : "N"}]
}

proc input_pin_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Width of the strip in front of the pin edge that is held for hold buffers:
# buffers per input pin times the buffer area, spread at the given fill over
# the pin edge, rounded up to whole sites.
proc keepout_width {inst buffers_per_pin buffer_master fill} {
  lassign [master_size $buffer_master] buffer_w buffer_h
  set box [$inst getBBox]
  set side [pin_side $inst]
  set edge [expr {$side in {W E} ? [um [$box getDY]] : [um [$box getDX]]}]
  set area [expr {[input_pin_count $inst] * $buffers_per_pin * $buffer_w * $buffer_h}]
  set site [um [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
  return [expr {ceil($area / ($fill * $edge) / $site) * $site}]
}

# A soft blockage keeps global placement out of the strip, while the
# detailed placer can still legalize hold and repair buffers into it.
proc add_pin_keepout {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set w [dbu $width]
  switch [pin_side $inst] {
    W {set area [list [expr {[$box xMin] - $w}] [$box yMin] [$box xMin] [$box yMax]]}
    E {set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $w}] [$box yMax]]}
    S {set area [list [$box xMin] [expr {[$box yMin] - $w}] [$box xMax] [$box yMin]]}
    N {set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $w}]]}
  }
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft
  return $blockage
}
