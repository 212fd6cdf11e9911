# ============================================================================
# stage_report.tcl : timing, repair share and flavour mix of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/macros.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set stage  $::env(STAGE_NAME)
set report $::env(REPORTS_DIR)/${stage}_backend.rpt

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so a routed stage reads the same
# SPEF into each corner.

switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } elseif {[env_var_equals GENERATE_ARTIFACTS_ON_FAILURE 1]} {
      # A first pass saved an overflowing route without its wires
      set ::env(STAGE_PARASITICS) "placement, the global route overflowed"
      estimate_parasitics -placement
    } else {
      global_route
      estimate_parasitics -global_routing
    }
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stage}_backend.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set summary {}
foreach corner $::env(CORNERS) {
  lappend summary [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

set out [open $report w]
puts $out "stage $stage, parasitics $::env(STAGE_PARASITICS)"
puts $out [join $summary \n]
close $out

foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $report
}
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------
# Hold buffers are the repair's own instances (hold*), counted against the
# area of every standard cell, taps and fill left out.

set cells 0
set area 0.0
set hold_area 0.0
set hold_cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set mix [format "%d cells, %.1f um2; hold buffers %d, %.2f%% of cell area; SLVT %.2f%% of cells" \
    $cells $area $hold_cells [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
set out [open $report a]
puts $out $mix
close $out

foreach line $summary {
  puts "$stage: $line"
}
puts "$stage: $mix"
puts "report: $report"
