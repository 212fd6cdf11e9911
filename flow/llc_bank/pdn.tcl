# ============================================================================
# pdn.tcl : bank power grid, rails to M5 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins; the top lands on them from M6.

define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 10.80 -offset 5.40 \
    -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.168 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the whole macro, so the core M5
# straps passing over each macro land on them directly.

define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}
