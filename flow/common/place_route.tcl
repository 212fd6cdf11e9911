# ============================================================================
# place_route.tcl : global route straight after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The route is kept with its overflow, because the overflow is the figure
# that judges the floorplan.
set congestion $::env(REPORTS_DIR)/3_place_grt_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $congestion

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/3_place_grt.rpt
set worst  [worst_slack -max -corner slow]
set total  [total_negative_slack -max -corner slow]
puts [format "placed and routed, slow corner: WNS %.1f ps, TNS %.1f ps" $worst $total]

report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end > $report
puts "report: $report"
