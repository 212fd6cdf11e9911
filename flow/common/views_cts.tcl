# ============================================================================
# views_cts.tcl : timing view of a block after its clock tree
# ============================================================================
# Run once per corner, each in its own session, so that a view never mixes
# the corners' clock-to-output delays. Wires are placement estimates.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top adds the clock's own source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
