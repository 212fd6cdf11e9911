# ============================================================================
# first_pass_route.tcl : guides for a first pass's detailed route
# ============================================================================
# The saved global route of a first pass overflowed and holds no guides, so
# it is made again with the overflow allowed.

if {![grt::have_routes]} {
  set arguments {-congestion_iterations 30}
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set arguments $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route -allow_congestion {*}$arguments
}
