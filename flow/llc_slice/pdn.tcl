# ============================================================================
# pdn.tcl : slice power grid, M6 and M7 over the banks
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails in the channels reach M6 through M5 straps that stop at the banks.
# The M7 straps are the slice's supply pins. Vias between M6 and M7 take a
# wider cut pitch than pdngen's default, which breaks the via spacing rule.

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.168 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 2.16

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank's supply pins are its M5 straps, which the M6 straps cross.

define_pdn_grid -name banks -macro -cells {llc_bank} -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M5 M6}
