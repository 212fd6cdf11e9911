# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# Run as: gatesyn tools/synth.tcl RTL_FILES..
# with SYNTH_TOP, SYNTH_OUT, SYNTH_SDC, SYNTH_VTS, SYNTH_THREADS and, for a
# level that holds a hardened block, SYNTH_BLACKBOX in the environment.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner of each flavour, then the SRAM macros last
set nldm   $env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
set flop_tag [dict get {LVT L RVT R SLVT SL} [lindex $flavours 0]]
foreach vt [lrange $flavours 1 end] {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    set_dont_use [list DFF*_ASAP7_75t_$tag]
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

# Summary line for the run table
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
