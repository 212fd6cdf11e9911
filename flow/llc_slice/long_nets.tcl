# ============================================================================
# long_nets.tcl : long top nets kept to the upper layers
# ============================================================================
# The plan routes the top's signals over the banks on M6 and M7, with
# repeaters in the spine and the channels at most about 150 um apart. After
# the global placement, every signal net whose pins span LONG_NET_LENGTH um
# or more (half the perimeter of their box) is given the layers
# LONG_NET_LAYERS. The repair after placement then buffers these nets by
# those layers' resistance, the nets behind its buffers keep the layers,
# the estimates before the global route price them by those layers, and
# the global route keeps to them. Clock nets are left to the clock tree.
# The router's own command that gives a net its layers stands in the
# place-and-route hook (NET_LAYERS_TCL).

if {![info exists ::env(NET_LAYERS_TCL)] || ![file readable $::env(NET_LAYERS_TCL)]} {
  error "long nets: the hook that gives nets their layers (NET_LAYERS_TCL) is missing"
}
source $::env(NET_LAYERS_TCL)

set block      [ord::get_db_block]
set min_length [expr {double($::env(LONG_NET_LENGTH))}]
set layers     $::env(LONG_NET_LAYERS)

proc touches_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set long {}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [touches_clock_pin $net]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span >= $min_length} {
    lappend long $net
    lappend spans $span
  }
}
if {[llength $long] == 0} {
  error "long nets: no signal net spans $min_length um or more"
}

assign_net_layers $long $layers
puts [format "long nets: %d signal nets of %.0f um or more (longest %.0f um) kept to %s" \
    [llength $long] $min_length [tcl::mathfunc::max {*}$spans] $layers]
