# ============================================================================
# llc_bank.shift.sdc : bank partition constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]

# Scan enable is held high so that every flop shifts its chain input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

set_max_transition 160 [current_design]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on core_clk
# ----------------------------------------------------------------------------
# The chains and the functional ports take 40% of the shift period outside.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs  [get_ports * -filter "direction == input"]
set inputs  [delete_from_list $inputs [get_ports {clk scan_en}]]
set outputs [all_outputs]

set_input_delay  {*}$core -max 4000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0    $outputs
