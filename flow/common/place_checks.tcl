# ============================================================================
# place_checks.tcl : constraint, macro and supply checks after placement
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Scan inputs are left out because only the shift mode times them, and so
# are endpoints held constant. Until the chains are stitched that includes
# the top's scan outputs, which a bank drives from its own tied-low port.

# Driver of a pin, looked for behind any buffers and inverters
proc origin_driver {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
        -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return $drivers
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1 || [string match TIE* [get_property $cell ref_name]]} {
      return $drivers
    }
    set pin [lindex $inputs 0]
  }
  return {}
}

set unconstrained {}
set endpoints [concat [all_registers -data_pins] [get_ports -quiet * -filter "direction == output"]]
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[regexp {/(SI|SE)$} $name]} {
    continue
  }
  if {[get_property $pin slack_max] ne "INF"} {
    continue
  }
  set driver [origin_driver $pin]
  set tied [expr {[llength $driver] == 0}]
  if {!$tied && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set tied 1
  }
  if {!$tied && !$::env(SCAN_STITCHED) && [string match */scan_out* [get_full_name $driver]]} {
    set tied 1
  }
  if {!$tied} {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 19] {
  puts "unconstrained endpoint: $name"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The flow's SDC is read again in a child interpreter in which every object
# query is answered by the loaded design and every other command does
# nothing, so the design's constraints are left as they are.

set sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc
set reader [interp create]
set ::sdc_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
               all_inputs all_outputs all_clocks all_registers} {
  interp alias $reader $query {} sdc_query $query
}
interp alias $reader delete_from_list {} delete_from_list
interp alias $reader get_full_name {} get_full_name
interp alias $reader get_name {} get_name
interp eval $reader {proc unknown {args} {return {}}}
proc sdc_query {query args} {
  global sdc_unmatched
  set result [$query {*}$args]
  if {[llength $result] == 0 && "-quiet" ni $args} {
    lappend sdc_unmatched "$query $args"
  }
  return $result
}
interp eval $reader [list source $sdc_file]
interp delete $reader
foreach line $::sdc_unmatched {
  puts "SDC query matches nothing: $line"
}
if {[llength $::sdc_unmatched] > 0} {
  lappend failures "[llength $::sdc_unmatched] SDC queries match nothing"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set allowed $::env(MACRO_ORIENTATIONS)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name is [$inst getOrient], allowed $allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 20} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  lappend failures "$open_supply unconnected supply pins"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "supply net $net_name has no pin"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "place check FAILED: $failure"
  }
  error "place checks failed: [llength $failures] problems"
}
puts "place checks passed: [llength $endpoints] endpoints, [llength $macros] macros"
