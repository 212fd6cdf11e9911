# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
# The core is cut into SCAN_CHAINS vertical strips of equal flop count, one
# chain a strip. Each chain climbs the left half of its strip and comes down
# the right half, snaking across each band of rows, so that both of its ends
# lie at the south edge next to the scan ports. SDFH has only QN, so every
# stage inverts the shifted data.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band   [expr {$::env(SCAN_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
if {[llength $flops] < $chains} {
  error "scan stitch: only [llength $flops] scan flops"
}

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

set by_x [lsort -integer -index 0 $flops]
set total [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half  [expr {[llength $strip] / 2}]
  set order($chain) [concat \
      [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $strip $half end] $band 0]]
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Chain head on the input port
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach flop $order($chain) {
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
  set last [lindex $order($chain) end 2]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set head [lindex $order($chain) 0 2]
  puts [format "scan chain %d: %5d flops, %-40s to %s" $chain \
      [llength $order($chain)] [$head getName] [$last getName]]
}

global_connect
