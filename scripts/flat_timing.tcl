# ============================================================================
# flat_timing.tcl : slack of the slice flat across its bank instances
# ============================================================================
# Slack is reported and not judged here, because the sign-off run holds
# each level to its own limits. The run fails only when its inputs are
# missing, do not load or leave a net without parasitics. One corner a
# session. FLAT_NO_SPEF names bank instances that get no SPEF, for the
# negative test.

source [file dirname [info script]]/timing_setup.tcl

set corner $::env(CHECK_CORNER)
set banks  $::env(FLAT_BANKS)
set failed 0

proc fail {what} {
  global failed
  puts "FAIL: $what"
  set failed 1
}

proc verdict {} {
  global failed corner
  if {$failed} {
    puts "flat timing at $corner: FAILED"
    exit 1
  }
  puts "flat timing at $corner: passed"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TOP_SDC) \
    $::env(FLAT_BANK_NETLIST) $::env(FLAT_BANK_SPEF) {*}$::env(CHECK_LIBS)]
foreach path $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    fail "input $path is missing or empty"
  }
}
if {$failed} {
  verdict
}

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

if {[catch {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_BANK_NETLIST)
  link_design -hier llc_slice
} message]} {
  fail "corner $corner does not load: $message"
  verdict
}

foreach bank $banks {
  set inst [get_cells -quiet $bank]
  if {$inst eq ""} {
    fail "no instance $bank in the top netlist"
  } elseif {![get_property $inst is_hierarchical]} {
    fail "$bank is not linked to the bank netlist"
  }
}
if {$failed} {
  verdict
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

if {[catch {read_corner_sdc $::env(FLAT_TOP_SDC)} message]} {
  fail "the top's SDC does not load: $message"
  verdict
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set skipped {}
if {[info exists ::env(FLAT_NO_SPEF)]} {
  set skipped $::env(FLAT_NO_SPEF)
}
foreach bank $banks {
  if {$bank in $skipped} {
    puts "no SPEF read for $bank"
    continue
  }
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

set missing [unannotated_drivers]
if {[llength $missing] > 0} {
  fail "[llength $missing] driven nets without parasitics, first [lindex $missing 0]"
  set listing [open [file join $::env(CHECK_WORK) unannotated_$corner.txt] w]
  puts $listing [join $missing \n]
  close $listing
} else {
  puts "pass: every driven net annotated, $banks and the top"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts [format "%s clocks %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $::env(FLAT_CLOCKS) [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]

# Ten worst paths through a bank's boundary pins, by check
set boundary {}
foreach bank $banks {
  lappend boundary {*}[get_pins $bank/*]
}
set report [open $::env(FLAT_REPORT) w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach end $ends {
    lappend ranked [list [expr {[$end slack] * 1e12}] \
        [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 9]
  puts "$check, ten worst paths across a bank boundary:"
  puts $report "$corner $check"
  foreach path $ranked {
    lassign $path slack from to
    set line [format "  %8.1f ps  %s -> %s" $slack $from $to]
    puts $line
    puts $report $line
  }
  if {[llength $ranked] == 0} {
    fail "no $check path crosses a bank boundary"
  }
}
close $report

verdict
