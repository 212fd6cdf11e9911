# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner of each flavour, then the SRAM macros last
set nldm     $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours $env(SYNTH_VTS)
foreach vt $flavours {
    read_liberty [lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
    read_liberty $nldm/$macro.lib
}

# Cells barred by the platform, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The clock-gate wrapper instantiates this one
unset_dont_use ICGx1_ASAP7_75t_R

# Flops of the first flavour only, so that the scan swap sees one kind
set suffix {LVT L RVT R SLVT SL}
foreach vt [lrange $flavours 1 end] {
    set_dont_use [list DFF*_ASAP7_75t_[dict get $suffix $vt]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
    foreach module $env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes {*}$argv

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, which the
# SDC names only once a tree is built. A zero latency gives the same reference
# here, where the estimate would otherwise count port delays from the clock
# source and take the tree's depth off every output.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/$top.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

report_results                        > $out/results.txt
report_cell_usage                     > $out/cells.txt
report_estimate -path_count 4         > $out/estimate.txt
report_checks -path_count 50          > $out/paths.txt
report_check_types -violators         > $out/design_rules.txt

# Summary for the run table
set flops 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set summary [open $out/summary.txt w]
puts $summary "top       $top"
puts $summary "cells     [llength [get_cells *]]"
puts $summary "flops     $flops"
puts $summary "wns_ps    [format %.1f [worst_slack -max]]"
puts $summary "tns_ps    [format %.1f [total_negative_slack -max]]"
close $summary
