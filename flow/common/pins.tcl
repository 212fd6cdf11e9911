# ============================================================================
# pins.tcl : interface groups laid along one die edge
# ============================================================================

# Signal ports whose name, without its bus index, matches one of the patterns
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set base [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# Lays the groups in order along the stretch [from, to] of the edge. Each
# group gets a share of the stretch in proportion to its number of ports.
# Returns the ports constrained.
proc place_groups_on_edge {edge from to groups} {
  set lists {}
  foreach {name patterns} $groups {
    set members [ports_matching $patterns]
    if {[llength $members] == 0} {
      error "pins: group $name matches no port"
    }
    lappend lists $name $members
  }
  return [place_lists_on_edge $edge $from $to $lists]
}

# The same for groups given as lists of port names
proc place_lists_on_edge {edge from to lists} {
  set total 0
  set placed {}
  foreach {name members} $lists {
    incr total [llength $members]
    lappend placed {*}$members
  }

  set start $from
  foreach {name members} $lists {
    set share [expr {($to - $from) * [llength $members] / double($total)}]
    set end [expr {$start + $share}]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $start $end] \
        -pin_names $members
    puts [format "pins %-10s %4d on %s %8.3f to %8.3f" $name \
        [llength $members] $edge $start $end]
    set start $end
  }
  return $placed
}

# Every signal port must have been given exactly one place
proc expect_every_port_once {placed} {
  set seen {}
  foreach port $placed {
    if {[dict exists $seen $port]} {
      error "pins: port $port is in two groups"
    }
    dict set seen $port 1
  }
  foreach port [ports_matching *] {
    if {![dict exists $seen $port]} {
      error "pins: port $port is in no group"
    }
  }
}
