# ============================================================================
# write_estimates.tcl : netlist and estimated SPEF of a layout database
# ============================================================================
# No SDC is read, so that nets held constant in one mode get parasitics too.

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

switch -- $::env(CHECK_PARASITICS) {
  placement {
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  }
  global_route {
    if {![grt::have_routes]} {
      error "the database holds no global routes"
    }
    estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)
  }
  default {
    error "estimates come from placement or global_route, not $::env(CHECK_PARASITICS)"
  }
}
write_verilog $::env(CHECK_NETLIST)

foreach output [list $::env(CHECK_SPEF) $::env(CHECK_NETLIST)] {
  if {![file exists $output] || [file size $output] == 0} {
    error "$output was not written"
  }
}
puts "wrote $::env(CHECK_NETLIST) and $::env(CHECK_SPEF) from [file tail $::env(CHECK_ODB)]"
