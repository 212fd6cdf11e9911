# ============================================================================
# llc_slice.shift.sdc : slice top constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports clk]

# The test controller runs reg_clk at the shift rate too, in phase with clk.
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  5  [get_clocks {core_clk reg_clk}]

# Scan enable is held high so that every flop shifts its chain input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_transition 160 [current_design]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set arrival(core_clk) [at_mean_arrival core_clk]
set arrival(reg_clk)  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port takes 40% of the shift period outside. The register port and
# chain 47 belong to reg_clk, all other ports to core_clk.

set reg_ports  [get_ports {csr_* scan_in[47] scan_out[47]}]
set core_ports [get_ports {req_* rsp_* snp_* mem_* xbus_* scan_in[*] scan_out[*]}]
set core_ports [delete_from_list $core_ports [get_ports {scan_in[47] scan_out[47]}]]

set_input_delay  {*}$arrival(core_clk) -max 4000 [get_ports $core_ports -filter "direction == input"]
set_input_delay  {*}$arrival(core_clk) -min 0    [get_ports $core_ports -filter "direction == input"]
set_output_delay {*}$arrival(core_clk) -max 4000 [get_ports $core_ports -filter "direction == output"]
set_output_delay {*}$arrival(core_clk) -min 0    [get_ports $core_ports -filter "direction == output"]

set_input_delay  {*}$arrival(reg_clk)  -max 4000 [get_ports $reg_ports -filter "direction == input"]
set_input_delay  {*}$arrival(reg_clk)  -min 0    [get_ports $reg_ports -filter "direction == input"]
set_output_delay {*}$arrival(reg_clk)  -max 4000 [get_ports $reg_ports -filter "direction == output"]
set_output_delay {*}$arrival(reg_clk)  -min 0    [get_ports $reg_ports -filter "direction == output"]

# ----------------------------------------------------------------------------
# Chip resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and feeds only the core reset synchronizer, whose
# first stage is on reg_clk. Its path to that stage is bounded to half a shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and feeds only the register reset synchronizer,
# so its path to the first stage is bounded to half a shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on the asynchronous register reset.
set_false_path -hold -from [get_ports reg_rst_n]
