# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================
# Each DFF{H,L}QNxN becomes SDF{H,L}xN with the same D, CLK and QN nets, SE on
# scan_en and SI on the flop's own QN. Stitching after global placement then
# only has to move SI pins onto the chain order. Clock gates stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return {}
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set swapped 0
set kept_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match SDF* $name]} {
    incr kept_gates [string match ICG* $name]
    continue
  }
  set twin_name [scan_twin $name]
  if {$twin_name eq ""} {
    error "scan swap: [$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: master $twin_name is not loaded"
  }

  set inst_name [$inst getName]
  set d   [net_of $inst D]
  set clk [net_of $inst CLK]
  set qn  [net_of $inst QN]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} [list D $d CLK $clk QN $qn SE $scan_en SI $qn] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced, $kept_gates clock gates kept"
