# ============================================================================
# eco_route.tcl : timing ECO on the routed database
# ============================================================================
# Setup and hold are repaired once more against extracted parasitics, and
# only the nets whose cells were added, resized or moved are routed again.
# The global route's estimate read setup 25 ps worse and fast hold 8 ps
# better than extraction did (run 017), so the last misses are mended here.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/macros.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/dont_use.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

proc read_extraction {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  set line $label
  foreach corner $::env(CORNERS) {
    append line [format ", %s setup %.1f hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts $line
}

read_extraction $::env(RESULTS_DIR)/5_route_pre_eco.spef
slack_line "eco: before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set footprint [dict create]
foreach inst [$block getInsts] {
  dict set footprint [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  foreach pattern $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$pattern]
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
source $::env(FLOW_COMMON)/dont_use.tcl
detailed_placement

# The wires of every net on a new, resized or moved cell are taken up
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $footprint $name] && [dict get $footprint $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

read_extraction $::env(RESULTS_DIR)/5_route.spef
slack_line "eco: after repair"

# ----------------------------------------------------------------------------
# Flavour swap
# ----------------------------------------------------------------------------
# Paths that repair left short, such as those from the lookup port, take
# SLVT cells of the same footprint, which changes no wire.

proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

set swapped 0
for {set round 0} {$round < $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne "" && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr count
      }
    }
  }
  if {$count == 0} {
    break
  }
  incr swapped $count
}
puts "eco: $swapped cells swapped to SLVT"
slack_line "eco: after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
