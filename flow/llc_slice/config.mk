# ============================================================================
# config.mk : layout settings of the cache slice top
# ============================================================================

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME     = llc_slice
export DESIGN_NICKNAME = llc_slice
export PLATFORM        = asap7
export FLOW_COMMON     = $(abspath $(LEVEL_DIR)/../common)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# BANK_VIEWS is the folder of the placed bank's LEF and timing views.

export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(BANK_VIEWS)/llc_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/llc_bank_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die 848.304 x 339.576 um, 2.498:1: four banks of 197.136 um and five gaps
# of 11.952 um across, two banks of 159.57 um, a spine of 10.8 um and two
# edge gaps of 4.818 um down. The macro placer puts a bank on a 0.072 um
# grid from the core origin, so a 12 um gap landed at 11.952 or 12.096 um. A
# gap of 166 grid steps keeps every channel on the grid and under 12 um.

export DIE_AREA  = 0 0 848.304 339.576
export CORE_AREA = 1.08 1.08 847.224 338.496

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export BANK_GAP            = 11.952
export SPINE_WIDTH         = 10.8
export MAX_CHANNEL         = 12.0
export MACRO_ORIENTATIONS  = R0 MX
export UNIT_REGIONS_TCL    = $(LEVEL_DIR)/regions.tcl

# The return path's own regions (column registers, queue and response port)
# are off. At placement they lost about 440 ps of worst slack against the
# crossing-bus regions alone, because the legalizer keeps repair buffers out
# of region boxes and the queue's enable still fans out over the channel.
export UNIT_REGIONS        = 0

export PRE_FLOORPLAN_TCL   = $(FLOW_COMMON)/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export SCAN_STITCHED       = 0

# ----------------------------------------------------------------------------
# Pins and power
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H          = M6
export IO_PLACER_V          = M7

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
# Routability-driven placement is off. Its first congestion step read the
# spine and channels at 3.4 times their routing target, because the top's
# buses run there, inflated the cells and raised the placer's wire length
# fivefold in one step, which scattered the units to the die edges. The
# top's long nets are planned on M6 and M7 over the banks, which that
# estimate does not count.
export GPL_ROUTABILITY_DRIVEN = 0
# Registers that feed or are fed by one bank column's pins are held in the
# spine under those pins through both global placements, then released.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/column_anchors.tcl
# Crossing bus in lanes over the banks (xbus_lanes.tcl), with its repeaters
export XBUS_LANES_TCL               = $(LEVEL_DIR)/xbus_lanes.tcl
export XBUS_LANE_BUFFER             = BUFx12f_ASAP7_75t_R
export XBUS_LANE_INVERTER           = INVx8_ASAP7_75t_R
# Response queue in lanes in the channel between columns 2 and 3
# (unit_lanes.tcl): bits 0 to 133 of every entry over the north row, bits
# 134 to 266 over the south row
export UNIT_LANES_TCL               = $(LEVEL_DIR)/unit_lanes.tcl
QUEUE_SLOTS                         = 0 1 2 3 4 5 6 7 8 9 10
export UNIT_LANES                   = $(foreach slot,$(QUEUE_SLOTS),u_return.queue_q[$(slot)] 3 north 0-133 ; u_return.queue_q[$(slot)] 3 south 134-266 ;)
export COLUMN_ANCHOR_SPREAD         = 2.0
# Registers that drive output ports are held in the edge channel at their
# pins through the timing-driven global placement, then released.
export PRE_GLOBAL_PLACE_TCL         = $(LEVEL_DIR)/port_anchors.tcl
export POST_GLOBAL_PLACE_TCL        = $(LEVEL_DIR)/global_place_post.tcl
# Nets that span this many um or more after the global placement keep to
# the upper layers, as the plan routes the top's signals over the banks.
export LONG_NET_TCL                 = $(LEVEL_DIR)/long_nets.tcl
export LONG_NET_LENGTH              = 50
export LONG_NET_LAYERS              = M6-M7
# Input ports that the port buffering left bare get a buffer of their own
# (port_buffers.tcl), kept from later repairs.
export PORT_BUFFERS_TCL             = $(LEVEL_DIR)/port_buffers.tcl
export PORT_BUFFER_CELL             = BUFx3_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/place_repair.tcl
export PLACE_REPAIR_PASSES    = 20
include $(LEVEL_DIR)/backend.mk
