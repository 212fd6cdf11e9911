# ============================================================================
# check_insertion.tcl : bank clock insertion delay at its port registers
# ============================================================================
# One corner a session. The line written to CHECK_TABLE holds the corner and
# the mean, least and greatest latency in ps, for the top's clock tree.

source [file dirname [info script]]/timing_setup.tcl

set corner  $::env(CHECK_CORNER)
set window  $::env(CHECK_WINDOW)
set failed  0

file delete -force $::env(CHECK_TABLE)

proc fail {what} {
  global failed
  puts "FAIL: $what"
  set failed 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_corner_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
load_parasitics $::env(CHECK_PARASITICS)
puts "corner $corner, parasitics $::env(CHECK_PARASITICS)"

if {$::env(CHECK_PARASITICS) ni {placement global_route}} {
  set missing [unannotated_drivers]
  if {[llength $missing] > 0} {
    fail "[llength $missing] driven nets without parasitics, first [lindex $missing 0]"
  }
}

# The top's tree is built to the plain insertion delay and its own timing
# adds the derates, so they are taken off here.
unset_timing_derate

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Scan ports are left out, because in the functional mode they carry no
# data. SRAM macros are not counted as registers, since their clocks are
# placed ahead of the registers on purpose.

set block [ord::get_db_block]
set registers [dict create]
foreach inst [all_registers -edge_triggered -cells] {
  set name [get_full_name $inst]
  set odb_inst [$block findInst $name]
  if {$odb_inst ne "NULL" && ![[$odb_inst getMaster] isBlock]} {
    dict set registers $name 1
  }
}

set inputs  {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}

set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

set behind_inputs  [dict create]
set before_outputs [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $data_pins [get_full_name $pin]] && [dict exists $registers $inst]} {
    dict set behind_inputs $inst 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    continue
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $inst]} {
    dict set before_outputs $inst 1
  }
}
set port_registers [dict merge $behind_inputs $before_outputs]
puts "port registers [dict size $port_registers]: [dict size $behind_inputs] behind inputs,\
    [dict size $before_outputs] before outputs"

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Counted from the clock port's own arrival, which holds any source latency
# that the SDC sets.

set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set root [get_property $clock_port arrival_max_rise]

set latencies {}
set no_clock 0
foreach inst [dict keys $port_registers] {
  set clock_pin ""
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    incr no_clock
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    incr no_clock
    continue
  }
  lappend latencies [expr {$arrival - $root}]
}

if {$no_clock > 0} {
  fail "$no_clock port registers without a clock arrival"
}
if {[llength $latencies] == 0} {
  fail "no port register found"
  puts "insertion check of $corner: FAILED"
  exit 1
}

set least    [tcl::mathfunc::min {*}$latencies]
set greatest [tcl::mathfunc::max {*}$latencies]
set mean     [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set summary  [format "mean %.1f ps, min %.1f ps, max %.1f ps over %d registers" \
    $mean $least $greatest [llength $latencies]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign $window low high
if {$mean < $low || $mean > $high} {
  fail "$corner insertion delay $summary, window $low to $high ps"
} else {
  puts "pass: $corner insertion delay $summary, window $low to $high ps"
}

if {$failed} {
  puts "insertion check of $corner: FAILED"
  exit 1
}

file mkdir [file dirname $::env(CHECK_TABLE)]
set table [open $::env(CHECK_TABLE) w]
puts $table [format "%-6s %8.1f %8.1f %8.1f" $corner $mean $least $greatest]
close $table
puts "insertion check of $corner: passed"
