# ============================================================================
# check_cells.tcl : SLVT share and hold-buffer area of a layout
# ============================================================================
# Reads CHECK_ODB. CHECK_BREAK=slvt or CHECK_BREAK=hold spoils the design in
# memory first (every cell made SLVT, or every cell but the registers taken
# as a hold buffer), for the negative test.

set slvt_limit 0.28
set hold_limit 0.10

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set break_kind ""
if {[info exists ::env(CHECK_BREAK)]} {
  set break_kind $::env(CHECK_BREAK)
  puts "design spoiled in memory: $break_kind"
}

# Negative test
# The SLVT twin of a cell has the same name with the flavour suffix changed.
if {$break_kind eq "slvt"} {
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
}

# Standard cells
# Hold buffers are the repair's own instances (hold*, never a register),
# counted against the area of every core cell, taps and fill left out.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set is_hold [expr {[string match hold* [$inst getName]] && ![$master isSequential]}]
  if {$break_kind eq "hold" && ![$master isSequential]} {
    set is_hold 1
  }
  if {$is_hold} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

if {$cells == 0} {
  puts "FAIL: no standard cells in [$block getName]"
  exit 1
}

# Verdict
set failed 0
set slvt_share [expr {double($slvt) / $cells}]
set hold_share [expr {$hold_area / $area}]
set slvt_line [format "SLVT %d of %d cells, %.2f%% (limit %.0f%%)" \
    $slvt $cells [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_limit}]]
set hold_line [format "hold buffers %d, %.1f of %.1f um2, %.2f%% of cell area (limit %.0f%%)" \
    $hold_cells $hold_area $area [expr {100.0 * $hold_share}] [expr {100.0 * $hold_limit}]]

if {$slvt_share > $slvt_limit} {
  puts "FAIL: $slvt_line"
  set failed 1
} else {
  puts "pass: $slvt_line"
}
if {$hold_share >= $hold_limit} {
  puts "FAIL: $hold_line"
  set failed 1
} else {
  puts "pass: $hold_line"
}

if {$failed} {
  puts "cell check of [$block getName]: FAILED"
  exit 1
}
puts "cell check of [$block getName]: passed"
