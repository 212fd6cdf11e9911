# ============================================================================
# flat_timing.tcl : slack of the slice flat across its bank instances
# ============================================================================
# One corner and one mode a session, with the top's own SDC of that mode.
# Negative setup or hold slack fails the run, as do missing inputs, a
# failed link and nets without parasitics. For the negative tests,
# FLAT_NO_SPEF names bank instances that get no SPEF, and FLAT_SPOIL names
# one whose late cell delays are tripled and early data delays dropped.

source [file dirname [info script]]/timing_setup.tcl

set corner $::env(CHECK_CORNER)
set mode   $::env(FLAT_MODE)
set banks  $::env(FLAT_BANKS)
set failed 0

proc fail {what} {
  global failed
  puts "FAIL: $what"
  set failed 1
}

proc verdict {} {
  global failed corner mode
  if {$failed} {
    puts "flat timing of $mode at $corner: FAILED"
    exit 1
  }
  puts "flat timing of $mode at $corner: passed"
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

# Port delays taken against the mean clock arrival find their reference
# register only once the tree is marked as built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_corner_sdc $::env(FLAT_TOP_SDC)} message]} {
  fail "the top's SDC does not load: $message"
  verdict
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(FLAT_SPOIL)]} {
  set spoiled [get_cells $::env(FLAT_SPOIL)/*]
  puts "cell delays spoiled in $::env(FLAT_SPOIL), [llength $spoiled] cells"
  set_timing_derate -late -data -cell_delay 3.0 $spoiled
  set_timing_derate -late -clock -cell_delay 3.0 $spoiled
  set_timing_derate -early -data -cell_delay 0.0 $spoiled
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

puts [format "%s %s clocks %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $::env(FLAT_CLOCKS) [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]

# Worst path of each check
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    fail "no $check path found"
    continue
  }
  set path [lindex $worst 0]
  set slack [expr {[$path slack] * 1e12}]
  set ends "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
  if {$slack < 0} {
    fail [format "%s slack %.1f ps, worst %s" $check $slack $ends]
  } else {
    puts [format "pass: %s slack %.1f ps, worst %s" $check $slack $ends]
  }
}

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
  puts $report "$mode $corner $check"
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
