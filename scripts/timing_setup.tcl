# ============================================================================
# timing_setup.tcl : constraints and parasitics for the timing checks
# ============================================================================

# A stage SDC names the slow library in its driving cells. The name is
# dropped, so that the same cell is found in the library of the corner read.
proc read_corner_sdc {path} {
  set source [open $path]
  set text [read $source]
  close $source
  regsub -all { -library \S+( -lib_cell )} $text {\1} text
  file mkdir $::env(CHECK_WORK)
  set copy [file join $::env(CHECK_WORK) [file tail $path]]
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_sdc $copy
}

# Parasitics of the loaded design, by a source that is "placement",
# "global_route" or the path of a SPEF file
proc load_parasitics {source} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  switch -- $source {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      if {![grt::have_routes]} {
        error "the database holds no global routes"
      }
      estimate_parasitics -global_routing
    }
    default {
      if {![file exists $source]} {
        error "no SPEF file $source"
      }
      read_spef $source
    }
  }
}

# Driver pins whose net has loads but no parasitics. Outputs left open and
# tie cells are passed over, because the estimates leave constant nets out.
proc unannotated_drivers {} {
  set found {}
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend found $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_fanout -from $net -pin_levels 1]] == 0} {
      continue
    }
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      if {[llength $inputs] == 0} {
        continue
      }
    }
    lappend found $name
  }
  return $found
}
