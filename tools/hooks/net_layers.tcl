# ============================================================================
# net_layers.tcl : place-and-route hook that gives nets their layers
# ============================================================================
# The layout flow selects the nets (flow/llc_slice/long_nets.tcl); this hook
# holds the router's own command. The layers are kept in the database, so
# every later stage of the flow sees them.

proc assign_net_layers {nets layers} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set found [get_nets $names]
  if {[llength $found] != [llength $names]} {
    error "net layers: [llength $names] nets asked for, [llength $found] found"
  }
  set_net_routing -layers $layers $found
}
