# ============================================================================
# place_report.tcl : placed timing at the slow corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_slow.rpt
set worst  [worst_slack -max -corner slow]
set total  [total_negative_slack -max -corner slow]
puts [format "placed slow corner: WNS %.1f ps, TNS %.1f ps" $worst $total]

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
puts "report: $report"
