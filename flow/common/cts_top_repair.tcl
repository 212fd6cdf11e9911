# ============================================================================
# cts_top_repair.tcl : top tree checks, clock balance and repair
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Late arrival of a clock's rising edge at a pin
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return $late
}

# Least, mean and largest arrival over register clock pins
proc arrival_spread {pins clock corner} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin $clock $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "cts: no arrival of $clock at the given pins"
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# Clock pins of the edge-triggered registers of one clock, gates and banks left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set core_pins     [register_clock_pins core_clk]
set register_pins [register_clock_pins reg_clk]
set bank_pins     [get_pins u_bank*/clk]

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------
# Registers of either domain with a path to or from the other one

foreach pin $core_pins {
  set core_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

set crossing_core {}
set ::crossing_register_pins {}
foreach pin $register_pins {
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs  [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
  set ends [concat [get_fanout -from $outputs -endpoints_only -only_cells] \
      [get_fanin -to $inputs -startpoints_only -only_cells]]
  set crossed 0
  foreach end $ends {
    set name [get_full_name $end]
    if {[info exists core_pin($name)]} {
      set crossed 1
      dict set crossing_core $name $core_pin($name)
    }
  }
  if {$crossed} {
    lappend ::crossing_register_pins $pin
  }
}
set ::crossing_core_pins [dict values $crossing_core]
puts [format "cts: %d core and %d register-domain registers cross between the domains" \
    [llength $::crossing_core_pins] [llength $::crossing_register_pins]]

# ----------------------------------------------------------------------------
# reg_clk balance
# ----------------------------------------------------------------------------
# The earlier clock gets delay buffers between its port and its tree, added
# in rounds from the measured delay of one buffer.

proc delay_root {port master count} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] ok x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$bterm getNet]
    set number [incr ::delay_buffers($port)]
    set buffer [odb::dbInst_create $block $master "${port}_delay_$number"]
    set out [odb::dbNet_create $block "${port}_delay_net_$number"]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::delay_cells [list [$buffer getName] [$out getName]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

proc balance_gap {{corner slow}} {
  set core [lindex [arrival_spread $::crossing_core_pins core_clk $corner] 1]
  set register [lindex [arrival_spread $::crossing_register_pins reg_clk $corner] 1]
  return [expr {$core - $register}]
}

set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set ::delay_cells {}
set gap [balance_gap]
puts [format "cts: crossing registers, reg_clk %.1f ps before core_clk as built" $gap]
for {set round 0} {$round < 4 && abs($gap) > $::env(CLOCK_BALANCE_LIMIT)} {incr round} {
  set port [expr {$gap > 0 ? "reg_clk" : "clk"}]
  delay_root $port $delay_master 1
  set step [expr {abs($gap) - abs([balance_gap])}]
  if {$step <= 0} {
    error "cts: a delay buffer on $port brought the clocks no closer"
  }
  set count [expr {int(abs([balance_gap]) / $step + 0.5)}]
  if {$count > 0} {
    delay_root $port $delay_master $count
  }
  set gap [balance_gap]
  puts [format "cts: %d delay buffers on %s, reg_clk %.1f ps before core_clk" \
      $::delay_buffers($port) $port $gap]
}
if {abs($gap) > $::env(CLOCK_BALANCE_LIMIT)} {
  error [format "cts: reg_clk stays %.1f ps off core_clk at the crossing registers" $gap]
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The tree builder takes each bank pin's insertion delay from the view but
# balances only to its skew bound and in coarse steps, so a bank pin may be
# reached before the view's insertion delay asks by more than the guard
# below. Such a pin gets a delay buffer (BANK_DELAY_BUFFER) in front of
# it, and then as many more as the measured delay of the first calls for;
# a first buffer that leaves the pin further off than before is taken
# out again. A pin reached too late is left to the check below.

proc delay_pin {pin master count} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] ok x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set number [incr ::pin_delay_buffers([$inst getName])]
    set buffer [odb::dbInst_create $block $master "[$inst getName]_clk_delay_$number"]
    set out [odb::dbNet_create $block "[$inst getName]_clk_delay_net_$number"]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::delay_cells [list [$buffer getName] [$out getName]]
  }
}

# Takes out the last delay buffer in front of a pin
proc undelay_pin {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set out [$iterm getNet]
  set buffer [$block findInst "[$inst getName]_clk_delay_$::pin_delay_buffers([$inst getName])"]
  set net [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  $iterm connect $net
  incr ::pin_delay_buffers([$inst getName]) -1
  set ::delay_cells [lrange $::delay_cells 0 end-1]
}

proc bank_pin_errors {pins} {
  set mean [lindex [arrival_spread $::core_pins core_clk slow] 1]
  set insertion [dict get $::bank_insertion slow]
  set errors {}
  foreach pin $pins {
    lappend errors [expr {$mean - [arrival $pin core_clk slow] - $insertion}]
  }
  return $errors
}

proc delay_refresh {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set ::core_pins $core_pins
set bank_delay_master [[ord::get_db] findMaster $::env(BANK_DELAY_BUFFER)]
set early {}
set early_error {}
foreach pin $bank_pins error [bank_pin_errors $bank_pins] {
  if {$error > $::env(BANK_INSERTION_LIMIT)} {
    lappend early $pin
    lappend early_error $error
  }
}
foreach pin $early error $early_error {
  puts [format "cts: %s %.1f ps earlier than its view asks" [get_full_name $pin] $error]
  delay_pin $pin $bank_delay_master 1
}
if {[llength $early] > 0} {
  delay_refresh
  set changed 0
  foreach pin $early before $early_error after [bank_pin_errors $early] {
    set step [expr {$before - $after}]
    if {abs($after) >= abs($before)} {
      undelay_pin $pin
      puts [format "cts: a %.1f ps delay buffer would leave %s further off, taken out" \
          $step [get_full_name $pin]]
      set changed 1
      continue
    }
    set count [expr {int($after / $step + 0.5)}]
    if {$count > 0} {
      delay_pin $pin $bank_delay_master $count
      set changed 1
    }
  }
  if {$changed} {
    delay_refresh
  }
  foreach pin $early error [bank_pin_errors $early] {
    puts [format "cts: %d delay buffers before %s, %.1f ps off its view" \
        $::pin_delay_buffers([get_full_name [get_cells -of_objects $pin]]) \
        [get_full_name $pin] $error]
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate's own delay and the tree behind it come on top of the arrival at
# its clock input, which the tree builder may balance only as a plain sink.
# A gate whose registers are clocked later than the core mean by more than
# CLOCK_BALANCE_LIMIT takes its clock from the net of the tree buffer
# further up whose arrival comes nearest to making up the difference. A
# move that leaves its registers no nearer the mean is taken back.

# Register clock pins behind a gate, through the tree's buffers
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {![$master isBlock]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc gate_lateness {gate pins} {
  set mean [lindex [arrival_spread $::core_pins core_clk slow] 1]
  return [expr {[lindex [arrival_spread $pins core_clk slow] 1] - $mean}]
}

proc gate_clock_input {gate} {
  return [get_pins "[$gate getName]/CLK"]
}

foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pins [gated_clock_pins $gate]
  if {[llength $pins] == 0} {
    continue
  }
  set late [gate_lateness $gate $pins]
  if {$late <= $::env(CLOCK_BALANCE_LIMIT)} {
    continue
  }
  set clock_iterm [$gate findITerm CLK]
  set first_net [$clock_iterm getNet]
  set target [expr {[arrival [gate_clock_input $gate] core_clk slow] - $late}]

  # Tree nets above the gate's own, with their drivers' arrivals
  set candidates {}
  set net $first_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set input_pin [get_pins "[$driver_inst getName]/[[$input getMTerm] getName]"]
    lappend candidates [list [arrival $input_pin core_clk slow] $net]
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate value net
    if {$best eq {} || abs($value - $target) < abs([lindex $best 0] - $target)} {
      set best $candidate
    }
  }
  if {$best eq {}} {
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect [lindex $best 1]
  delay_refresh
  set after [gate_lateness $gate $pins]
  if {abs($after) >= abs($late)} {
    $clock_iterm disconnect
    $clock_iterm connect $first_net
    delay_refresh
    puts [format "cts: %s left on its net, a move would leave its registers %.1f ps off (now %.1f)" \
        [$gate getName] $after $late]
  } else {
    puts [format "cts: %s clocked from %s, its registers %.1f ps after the core mean (before %.1f)" \
        [$gate getName] [[lindex $best 1] getName] $after $late]
  }
}

# Repair must neither size nor remove them
foreach cell $::delay_cells {
  lassign $cell inst_name net_name
  set_dont_touch [get_cells $inst_name]
  set_dont_touch [get_nets $net_name]
}

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------
# The offset of each bank pin to the mean core register arrival must match
# the bank's insertion delay from its view. The tree is balanced at the slow
# corner, so only there is a miss an error. At the fast corner the top's
# longer wires make the offset shorter than the bank's own.

foreach corner {slow fast} {
  lassign [arrival_spread $core_pins core_clk $corner] least mean most
  puts [format "cts %s: core_clk registers %.1f to %.1f ps, mean %.1f, spread %.1f" $corner \
      $least $most $mean [expr {$most - $least}]]
  lassign [arrival_spread $register_pins reg_clk $corner] reg_least reg_mean reg_most
  puts [format "cts %s: reg_clk registers %.1f to %.1f ps, mean %.1f, spread %.1f" $corner \
      $reg_least $reg_most $reg_mean [expr {$reg_most - $reg_least}]]
  puts [format "cts %s: crossing registers, reg_clk %.1f ps before core_clk" $corner \
      [balance_gap $corner]]

  set insertion [dict get $::bank_insertion $corner]
  set worst 0.0
  foreach pin $bank_pins {
    set value [arrival $pin core_clk $corner]
    set offset [expr {$mean - $value}]
    set error [expr {$offset - $insertion}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    puts [format "cts %s: %s at %.1f ps, %.1f ps before the registers (view %.1f)" $corner \
        [get_full_name $pin] $value $offset $insertion]
  }
  if {$corner eq "slow" && abs($worst) > $::env(BANK_INSERTION_LIMIT)} {
    error [format "cts: a bank clock is %.1f ps off its insertion delay at the %s corner" \
        $worst $corner]
  }
}

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
# The scan enable is left free so that shift paths get hold repair too.

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $::env(REPAIR_HOLD_UNCERTAINTY) [all_clocks]
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/dont_use.tcl
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts repaired %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
}
puts [format "cts repaired: %d slew violations over %d ps" \
    [sta::max_slew_violation_count] $::env(REPAIR_MAX_TRANSITION)]
