# ============================================================================
# cts_sram_detach.tcl : SRAM clock pins off the net before the tree
# ============================================================================
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off here and hung on the
# register tree by cts_repair.tcl.

set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::sram_clock_pins] == 0} {
  error "cts: no SRAM clock pin found"
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
