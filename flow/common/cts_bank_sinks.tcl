# ============================================================================
# cts_bank_sinks.tcl : bank insertion delays and clock gates before the tree
# ============================================================================
# The tree builder takes each bank clock pin as a sink and counts the clock
# tree path of the bank's view into it. The latest path, to the bank's last
# register, is read here for each corner, so that cts_top_repair.tcl can
# hold the built tree to it.
#
# A view without the arc, or with a zero path, stops the step. A zero path
# comes from a placed bank without a tree, whose clock pin then carries the
# whole unbuffered clock net (1.6 pF), which no top tree can drive.

set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# Rising clock tree path of a Liberty file's clock pin, {min max} in the
# file's units. A table is read at its first, sharpest input slew.
proc clock_tree_path {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $text]
    if {$at < 0 || ![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} \
        [string range $text $at [expr {$at + 600}]] -> value]} {
      return {}
    }
    lappend values $value
  }
  return $values
}

set bank_master [[ord::get_db] findMaster llc_bank]
if {$bank_master eq "NULL"} {
  error "cts: no llc_bank master"
}

set ::bank_insertion {}
foreach corner {slow fast} {
  set file $::env(BANK_VIEWS)/llc_bank_$corner.lib
  set values [clock_tree_path $file]
  if {[llength $values] != 2} {
    error "cts: $file has no clock tree path on the bank clock"
  }
  lassign $values early late
  if {$late <= 0} {
    error "cts: $file is of a bank without a clock tree"
  }
  dict set ::bank_insertion $corner $late
  puts [format "cts: bank insertion delay at the %s corner %.1f to %.1f ps (view)" \
      $corner $early $late]
}

set bank_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $bank_master && [[$inst findITerm clk] getNet] ne "NULL"} {
    incr bank_pins
  }
}
puts "cts: $bank_pins bank clock pins are sinks of the tree"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Each of the top's clock gates drives 256 to 512 registers. An ICGx1 there
# slewed at 194 ps and took 102 ps, and the response port register behind
# its gate was clocked 130 ps after the other registers (run 026), so every
# gate is made CLOCK_GATE_CELL before the tree is built.

if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    error "cts: no cell $::env(CLOCK_GATE_CELL)"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "cts: $swapped clock gates made $::env(CLOCK_GATE_CELL)"
}
