# ============================================================================
# first_pass_route.tcl : guides and detailed route of a first pass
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

# A first pass routes here, with the stage's own detailed route skipped
# (SKIP_DETAILED_ROUTE), because that stage stops on any net whose wires
# miss a pin, and a first pass keeps whatever the router leaves: run 029
# left one such net among 1.8 million violations. The open nets are
# counted here and reach the sign-off run's LVS.
if {[env_var_equals SKIP_DETAILED_ROUTE 1]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
      -drc_report_iter_step 5
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {[design_is_routed -verbose]} {
    puts "first pass: every net reaches its pins"
  } else {
    puts "first pass: some nets do not reach all their pins (listed above)"
  }
}
