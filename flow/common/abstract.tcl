# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a placed block
# ============================================================================
# Run once per corner, each in its own session, so that a view never mixes
# the corners' clock-to-output delays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top adds the clock's own source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
