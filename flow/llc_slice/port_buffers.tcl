# ============================================================================
# port_buffers.tcl : a buffer on every data input port that meets logic
# ============================================================================
# The port buffering before the global placement leaves an input port
# unbuffered when it finds no reason to buffer it; snp_valid, whose one load
# is the AND of the same-edge snoop match, went to the routed top so (run
# 028). Every input port other than the clocks must meet a buffer first,
# so each one whose net reaches a cell that is neither a buffer nor a bank
# gets one here, at its pin. The new buffers are kept from the later repairs,
# which remove buffers that they find no use for.

source $::env(FLOW_COMMON)/macros.tcl

set port_buffer_cell $::env(PORT_BUFFER_CELL)
if {[[ord::get_db] findMaster $port_buffer_cell] eq "NULL"} {
  error "port buffers: no cell $port_buffer_cell"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A buffer, or a pin of a hardened block (a bank), which has its own
proc port_buffer_master {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [string match "BUF*" [$master getName]]}]
}

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set bare 0
  foreach iterm $loads {
    if {![port_buffer_master $iterm]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_in -net_name port_in]
  set buffer_name [get_full_name $buffer]
  set_dont_touch [get_cells $buffer_name]
  puts "port buffers: $name buffered by $buffer_name at ($x, $y)"
  incr added
}
puts "port buffers: $added input ports given a buffer"
