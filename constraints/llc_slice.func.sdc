# ============================================================================
# llc_slice.func.sdc : slice top constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 909 -waveform {0 454.5} [get_ports clk]

# reg_clk is the chip's synchronous divide-by-2 of clk and rises with every
# second rising edge of clk. It is defined at its own port so that the two
# trees are balanced and every path between the domains is timed.
create_clock -name reg_clk -period 1818 -waveform {0 909} [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  5  [get_clocks {core_clk reg_clk}]

# Scan enable is held low so that no shift path is timed at the core period.
set_case_analysis 0 [get_ports scan_en]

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
# Interface budgets
# ----------------------------------------------------------------------------

# prefix   clock      budget
set budgets {
    req_   core_clk   410
    rsp_   core_clk   410
    snp_   core_clk   365
    mem_   core_clk   455
    xbus_  core_clk   365
    csr_   reg_clk    910
}

foreach {prefix clock budget} $budgets {
    set inputs  [get_ports ${prefix}* -filter "direction == input"]
    set outputs [get_ports ${prefix}* -filter "direction == output"]
    set_input_delay  {*}$arrival($clock) -max $budget $inputs
    set_input_delay  {*}$arrival($clock) -min 0       $inputs
    set_output_delay {*}$arrival($clock) -max $budget $outputs
    set_output_delay {*}$arrival($clock) -min 0       $outputs
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Idle in functional mode and timed at half the core period, each against
# its chain's clock. Chains 0 to 46 shift on core_clk, chain 47 on reg_clk.

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in  {*}[get_ports scan_in\[$chain\]]
    lappend core_scan_out {*}[get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$arrival(core_clk) -max 455 $core_scan_in
set_input_delay  {*}$arrival(core_clk) -min 0   $core_scan_in
set_output_delay {*}$arrival(core_clk) -max 455 $core_scan_out
set_output_delay {*}$arrival(core_clk) -min 0   $core_scan_out

set_input_delay  {*}$arrival(reg_clk)  -max 455 [get_ports {scan_in[47]}]
set_input_delay  {*}$arrival(reg_clk)  -min 0   [get_ports {scan_in[47]}]
set_output_delay {*}$arrival(reg_clk)  -max 455 [get_ports {scan_out[47]}]
set_output_delay {*}$arrival(reg_clk)  -min 0   [get_ports {scan_out[47]}]

# ----------------------------------------------------------------------------
# Chip resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and feeds only the core reset synchronizer, whose
# first stage is on reg_clk. Its path there is bounded to half a core period.
set_max_delay 455 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and feeds only the register reset synchronizer,
# so its path to the first stage is bounded to half a register clock period.
set_max_delay 909 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on the asynchronous register reset.
set_false_path -hold -from [get_ports reg_rst_n]
