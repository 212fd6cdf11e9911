# ============================================================================
# scan_stitch.tcl : top scan chains by clock domain and location
# ============================================================================
# SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set db    [ord::get_db]
set band  [expr {$::env(SCAN_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Driver of a net and the net at its input, followed through buffers and
# clock gates until a port or a cell of several data inputs is met
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc traced_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none {}]
}

set domain_ports [list $::env(SCAN_CORE_CLOCK) core $::env(SCAN_REGISTER_CLOCK) register]
set flops(core)     {}
set flops(register) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  lassign [traced_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port" || ![dict exists $domain_ports $source]} {
    error "scan stitch: the clock of [$inst getName] comes from no clock port"
  }
  set domain [dict get $domain_ports $source]
  set domain_of([$inst getName]) $domain
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $x $y $inst]
}
puts [format "scan stitch: %d core-domain and %d register-domain flops" \
    [llength $flops(core)] [llength $flops(register)]]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Rows of a half strip in bands, snaking in x from one band to the next
proc snake {flops band upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set leftward 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {$leftward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set leftward [expr {!$leftward}]
  }
  return $ordered
}

# A strip of flops climbs its west half and comes down its east half
proc strip_order {strip band} {
  set half [expr {[llength $strip] / 2}]
  return [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $strip $half end] $band 0]]
}

# The core domain is cut into vertical strips of equal flop count
set core_ports $::env(SCAN_CORE_PORTS)
set by_x  [lsort -integer -index 0 $flops(core)]
set total [llength $by_x]
set count [llength $core_ports]
for {set index 0} {$index < $count} {incr index} {
  set first [expr {$index * $total / $count}]
  set last  [expr {($index + 1) * $total / $count - 1}]
  set order([lindex $core_ports $index]) [strip_order [lrange $by_x $first $last] $band]
}
set order($::env(SCAN_REGISTER_PORT)) \
    [strip_order [lsort -integer -index 0 $flops(register)] $band]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A chain must not end on a synchronizer's first stage. Any flop whose data
# comes straight from an input port or from the other domain may be one, so
# the last such flop trades places with the nearest flop before it that is
# neither.

proc first_stage {inst domain} {
  lassign [traced_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "cell" && [info exists ::domain_of([$source getName])]} {
    return [expr {$::domain_of([$source getName]) ne $domain}]
  }
  return 0
}

foreach port [array names order] {
  set chain $order($port)
  set last [expr {[llength $chain] - 1}]
  set domain $domain_of([[lindex $chain $last 2] getName])
  if {![first_stage [lindex $chain $last 2] $domain]} {
    continue
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index 2] $domain]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: every flop of chain $port may be a synchronizer's first stage"
  }
  set moved [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  lappend chain $moved
  set order($port) $chain
}

# ----------------------------------------------------------------------------
# Heads and tails at the pins
# ----------------------------------------------------------------------------
# The scan ports are timed in functional mode too, at their budget, and the
# top's chain pins stand together on the south edge, while the strips span
# the die. Each chain therefore starts at the flop of its domain nearest its
# scan_in pin and ends at the one nearest its scan_out pin that is no
# synchronizer's first stage, taken from whichever chain held them, so that
# only shift paths cross the die.

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {candidates point taken domain tail} {
  lassign $point px py
  set best {}
  set best_distance {}
  foreach flop $candidates {
    lassign $flop x y inst
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    if {$tail && [first_stage $inst $domain]} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "scan stitch: no flop left for a chain end in the $domain domain"
  }
  return $best
}

set taken [dict create]
foreach port [lsort -integer [array names order]] {
  set domain [expr {$port == $::env(SCAN_REGISTER_PORT) ? "register" : "core"}]
  set chain_head($port) [nearest_flop $flops($domain) [pin_centre "scan_in\[$port\]"] \
      $taken $domain 0]
  dict set taken [[lindex $chain_head($port) 2] getName] 1
  set chain_tail($port) [nearest_flop $flops($domain) [pin_centre "scan_out\[$port\]"] \
      $taken $domain 1]
  dict set taken [[lindex $chain_tail($port) 2] getName] 1
}
foreach port [array names order] {
  set chain {}
  foreach flop $order($port) {
    if {![dict exists $taken [[lindex $flop 2] getName]]} {
      lappend chain $flop
    }
  }
  set order($port) [concat [list $chain_head($port)] $chain [list $chain_tail($port)]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Net on a flop's QN, made if the output had no load
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc connect_si {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "scan stitch: no master $::env(SCAN_OUT_BUFFER)"
}

foreach port [lsort -integer [array names order]] {
  set in_port  [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no port scan_in\[$port\] or scan_out\[$port\]"
  }
  if {[llength $order($port)] == 0} {
    error "scan stitch: chain $port has no flops"
  }

  # Chain head on the input port
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach flop $order($port) {
    set inst [lindex $flop 2]
    connect_si $inst $previous
    set previous [output_net $inst]
  }

  # The RTL ties the output low. The tie cell is removed and a buffer drives
  # the port from the last flop, so the port load stays off the chain.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set last [lindex $order($port) end 2]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set head [lindex $order($port) 0 2]
  puts [format "scan chain %d: %5d %-8s flops, %s to %s" $port [llength $order($port)] \
      $domain_of([$head getName]) [$head getName] [$last getName]]
}

global_connect
