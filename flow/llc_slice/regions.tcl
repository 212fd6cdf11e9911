# ============================================================================
# regions.tcl : placement regions of the slice top units
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set die_w [um [[$block getDieArea] getDX]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Measured from the placed banks: columns from the north row, the spine
# between the rows and the centre channel between banks 1 and 2.

foreach index {0 1 2 3 4} {
  set box [[$block findInst u_bank$index] getBBox]
  set bank_left($index)   [um [$box xMin]]
  set bank_right($index)  [um [$box xMax]]
  set bank_bottom($index) [um [$box yMin]]
  set bank_top($index)    [um [$box yMax]]
}

set spine_bottom $bank_top(4)
set spine_top    $bank_bottom(0)
set centre_left  $bank_right(1)
set centre_right $bank_left(2)

# ----------------------------------------------------------------------------
# Region helper
# ----------------------------------------------------------------------------
# An instance joins the first region, in the order below, that lists a
# prefix of its name. Names are compared without the escapes that the
# database keeps in front of brackets. Only registers and clock gates keep
# their unit's name in the flat netlist.

set ::region_owner [dict create]

proc unit_region {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]

  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::region_owner $inst_name]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        dict set ::region_owner $inst_name $name
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: region $name holds no instance"
  }
}

# Cells next to a region's registers on nets of up to max_pins pins join the
# region that most of those neighbours belong to, one step deep.
proc grow_regions {names max_pins} {
  set block [ord::get_db_block]
  set joins {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $max_pins} {
        continue
      }
      foreach pin $pins {
        set group [[$pin getInst] getGroup]
        if {$group ne "NULL" && [$group getName] in $names} {
          dict incr votes [$group getName]
        }
      }
    }
    if {[dict size $votes] > 0} {
      lappend joins $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  foreach {inst name} $joins {
    [$block findGroup $name] addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Return path
# ----------------------------------------------------------------------------
# Each column register stands in the spine under the read data pins of its
# bank pair (50 to 89 um from the bank's west edge). The queue and the
# response port take the middle of the centre channel and the spine between
# the inner columns. Every box leaves 2.16 um of spine or 2.5 um of channel
# free on each side, because the legalizer keeps cells of no region, repair
# buffers among them, out of region boxes.

set spine_cut {}
set west_x    [expr {$die_w / 3.0}]
set east_x    [expr {2.0 * $die_w / 3.0}]
if {$::env(UNIT_REGIONS)} {
  set band_bottom   [expr {$spine_bottom + 2.16}]
  set band_top      [expr {$spine_top - 2.16}]
  set channel_left  [expr {$centre_left + 2.5}]
  set channel_right [expr {$centre_right - 2.5}]

  foreach column {0 1 2 3} {
    set column_left($column)  [expr {$bank_left($column) + 44.0}]
    set column_right($column) [expr {$bank_left($column) + 96.0}]
    unit_region return_column$column \
        [list [list $column_left($column) $band_bottom $column_right($column) $band_top]] \
        [list "u_return.column_beat_q\[$column\]"]
  }
  set spine_cut [list $column_left(0) $column_right(0) $column_left(3) $column_right(3)]
  set west_x    $bank_right(0)
  set east_x    $bank_left(3)

  unit_region return [list \
      [list $column_right(1) $band_bottom $column_left(2) $band_top] \
      [list $channel_left $core_bottom $channel_right $band_bottom] \
      [list $channel_left $band_top $channel_right $core_top]] \
      {u_return.}

  grow_regions {return_column0 return_column1 return_column2 return_column3 return} 16
}

# ----------------------------------------------------------------------------
# Crossing bus stages
# ----------------------------------------------------------------------------
# Stage 1 is held in the west third of the spine and stage 2 in the east
# third. Inside its third each stage stands where the budgets put it. A
# port path has 517 ps after its 365 ps budget, the stage-to-stage path a
# whole cycle (882 ps), and placed wires with their repeaters cost about
# 200 ps per 100 um here. Each stage is therefore centred on the channel
# between its outer and inner bank column, about 190 um from its edge
# pins and 375 um from the other stage. The box keeps 2.16 um of the
# spine free on both sides for the repeaters of other nets, because the
# legalizer keeps cells of no region out of region boxes. With the unit
# regions, the stages end at the inner columns and the outer column
# registers are cut out of their boxes, because the legalizer finds no
# site for a cell where two regions overlap.

set stage_half_width 40.0

if {[llength $spine_cut] == 0} {
  set stage1_x [expr {($bank_right(0) + $bank_left(1)) / 2.0}]
  set stage2_x [expr {($bank_right(2) + $bank_left(3)) / 2.0}]
  if {$stage1_x + $stage_half_width > $west_x || $stage2_x - $stage_half_width < $east_x} {
    error "floorplan: a crossing bus stage leaves its third of the spine"
  }
  set stage_bottom [expr {$spine_bottom + 2.16}]
  set stage_top    [expr {$spine_top - 2.16}]
  set stage1_boxes [list [list [expr {$stage1_x - $stage_half_width}] $stage_bottom \
                               [expr {$stage1_x + $stage_half_width}] $stage_top]]
  set stage2_boxes [list [list [expr {$stage2_x - $stage_half_width}] $stage_bottom \
                               [expr {$stage2_x + $stage_half_width}] $stage_top]]
} else {
  lassign $spine_cut cut0_left cut0_right cut3_left cut3_right
  set stage1_boxes [list \
      [list 0 $spine_bottom $cut0_left $spine_top] \
      [list $cut0_right $spine_bottom $west_x $spine_top]]
  set stage2_boxes [list \
      [list $east_x $spine_bottom $cut3_left $spine_top] \
      [list $cut3_right $spine_bottom $die_w $spine_top]]
}
# In lanes over the banks (xbus_lanes.tcl) the stages need no region.
if {![info exists ::env(XBUS_LANES_TCL)] || $::env(XBUS_LANES_TCL) eq ""} {
  unit_region xbus_stage1 $stage1_boxes {u_xbus.stage1_ u_xbus.u_stage1_gate}
  unit_region xbus_stage2 $stage2_boxes {u_xbus.stage2_ u_xbus.u_stage2_gate}
}

# ----------------------------------------------------------------------------
# CAR controller
# ----------------------------------------------------------------------------
# The sequencer's registers are held in the south of the centre channel,
# about 420 um from the outer columns at most. Left free, they spread over
# 300 um of spine and channel, and the lanes' own paths crossed it twice.
# The column copies of the lock vectors are left to stand by their banks.

unit_region car_controller \
    [list [list [expr {$centre_left + 2.5}] [expr {$spine_bottom - 70.0}] \
                [expr {$centre_right - 2.5}] [expr {$spine_bottom - 2.16}]]] \
    {u_car_ctrl.phase_q u_car_ctrl.base_q u_car_ctrl.ways_q u_car_ctrl.lock_q
     u_car_ctrl.pend_q u_car_ctrl.closing_q u_car_ctrl.released_q u_car_ctrl.mask_q
     u_car_ctrl.quiet_q u_car_ctrl.lane_ u_car_ctrl.want_q u_car_ctrl.done_
     u_car_ctrl.flush_pend u_car_ctrl.resv_union_q}
grow_regions {car_controller} 8

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
# The register unit is held in the centre channel under the CAR controller.
# A write strobe reaches the CAR registers and their column copies in the
# same cycle, and from the south-east corner, where the unit stood next to
# its pins, that path ran 800 um to column 0. The register port has about
# 900 ps after its 910 ps budgets, enough for the 400 um to its pins. The
# per-bank injection registers are left to stand by their banks.

unit_region register_port \
    [list [list [expr {$centre_left + 2.5}] [expr {$spine_bottom - 145.0}] \
                [expr {$centre_right - 2.5}] [expr {$spine_bottom - 73.0}]]] \
    {u_csr.ar u_csr.aw u_csr.w u_csr.b u_csr.r u_csr.count_ u_csr.ones_
     u_csr.corr_q u_csr.uncorr_q u_csr.parity_q u_csr.phase_ u_csr.reg_phase_q
     u_csr.arm_}
grow_regions {register_port} 8

# ----------------------------------------------------------------------------
# Request port checks
# ----------------------------------------------------------------------------
# The registers of the request port's line and window checks are held in
# the centre channel about 100 um under the north pins, together with the
# copies of the buffer lines, the window base and the way classes that
# they compare against. Their inputs come from the pins after the 410 ps
# budget. Left free, the registers went next to the slot arbiter at the
# south end of the channel, 300 um away, and the copies went to their
# sources there and took the compares with them. The cells next to the
# registers join the box, and it keeps 2.5 um of the channel free on
# both sides.

unit_region request_checks \
    [list [list [expr {$centre_left + 2.5}] [expr {$bank_top(0) - 110.0}] \
                [expr {$centre_right - 2.5}] [expr {$bank_top(0) - 80.0}]]] \
    {u_miss_sb.check_match_q u_issue.new_window_q u_issue.new_class_q
     u_miss_sb.check_line_q u_issue.port_base_q u_issue.way_class_q}
grow_regions {request_checks} 8

# ----------------------------------------------------------------------------
# Snoop queue
# ----------------------------------------------------------------------------
# The snoop unit is held in the centre channel above the request checks,
# about 80 um from its pins. Left free, its queue went to the west end of
# the spine, 440 um from the pins, and snp_valid crossed to it and back to
# the snp_ready register (-306.8 ps).

unit_region snoop_queue \
    [list [list [expr {$centre_left + 2.5}] [expr {$bank_top(0) - 77.0}] \
                [expr {$centre_right - 2.5}] [expr {$bank_top(0) - 2.16}]]] \
    {u_snoop.}
grow_regions {snoop_queue} 8

# ----------------------------------------------------------------------------
# Response port
# ----------------------------------------------------------------------------
# The response port register is held in the north edge gap under the
# response pins, which take about 78 um east of the die centre. Its output
# path has 472 ps after the 410 ps budget. Left free, some of its bits
# stayed next to the far entries of the response queue in the spine, more
# than 350 um from their pins, and the whole placement came out 170 ps and
# 90 ns worse.

set north_rows [expr {$bank_top(1) + 0.54}]
unit_region response_port \
    [list [list [expr {$die_w / 2.0}] $north_rows [expr {$die_w / 2.0 + 78.0}] $core_top]] \
    {u_return.port_beat_q u_return.port_valid_q u_return.u_port_gate}

# ----------------------------------------------------------------------------
# Fill port
# ----------------------------------------------------------------------------
# The two copies of the fill beat register are held in the south 60 um of
# the channel between columns 0 and 1, next to the memory read pins. The
# input path has about 400 ps after the 455 ps budget, and left free the
# east copy went 270 um east of the pins, towards the column registers of
# columns 2 and 3, which have a whole cycle from it.

unit_region fill_port \
    [list [list [expr {$bank_right(0) + 2.5}] $core_bottom \
                [expr {$bank_left(1) - 2.5}] [expr {$core_bottom + 60.0}]]] \
    {u_mem_if.fill_data_q u_mem_if.fill_entry_q u_mem_if.fill_last_half_q
     u_mem_if.fill_err_half_q}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set cell_area 0.0
  set count 0
  foreach inst [[$block findGroup [$region getName]] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  puts [format "region %-16s %5d cells %7.1f um2 in %7.1f um2 (%4.1f%%)" \
      [$region getName] $count $cell_area $area [expr {100.0 * $cell_area / $area}]]
}
