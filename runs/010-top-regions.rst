.. ===========================================================================
.. 010-top-regions.rst : placement regions for the slice top's units
.. ===========================================================================

====================================================
Run 010: placement regions for the slice top's units
====================================================

1. Setup
========

The top netlist of 08:56 (35,158 cells with the banks as black boxes, the
netlist of row ``007-llc_slice-0904``) was placed against the bank abstract
of 08:58 with ``make place-llc_slice`` in a private build, on 4 threads and
in 8 to 14 minutes a run. The regions are made after the banks are placed,
by ``flow/llc_slice/regions.tcl``. Every region is inclusive and takes its
instances by name prefix (``u_return.``, ``u_issue.``). Only registers and
clock gates keep their unit's name in the flat netlist, so a unit's logic
was added to its region by connection: a cell joins the region that most
of its neighbours on nets of up to 16 pins belong to.

2. Cause
========

In the placement of 09:04 every unit is spread over the die. The spread of
some register groups is given in the following table.

=============================  ==========  ==============  ==============
Register group                 Registers   x (um)          y (um)
=============================  ==========  ==============  ==============
``u_return.queue_q``           2,937       1.7 to 757.3    1.1 to 302.4
``u_return.column_beat_q``     1,068       1.2 to 757.3    1.4 to 302.4
``u_return.port_beat_q``       267         3.6 to 755.4    25.1 to 302.4
``u_issue.lk_wdata``           256         3.9 to 196.9    3.0 to 302.4
``u_miss_sb`` retry data       2,048       1.2 to 196.9    1.4 to 302.4
``u_car_ctrl``                 161         564.5 to 757.3  3.5 to 95.8
=============================  ==========  ==============  ==============

Of its 114,410 cells (taps included), 74,110 are buffers or inverters. They
come from three steps. Timing-driven global placement adds 3,503 um2 of
buffers and sizing (53% of the cell area). The design repair after it adds
33,523 buffers on 17,127 nets, with 14,025 slew and 14,546 wire-length
faults, and it flags 6,597 more nets as too close to their limits for the
routing to come. The ports take 2,406 buffers. The placement estimate
prices every wire at 32 ohm and 0.17 fF a micron (between M2 and M3),
although the top's long nets are planned on M6 and M7, so each long net
gets a chain of repeaters. About 5,000 nets must cross the
die in any placement (write and fill data to eight banks, eight writeback
buses into one mux, the column beats, the crossing bus), and the scattered
units make thousands more long.

3. Results
==========

The following table gives every placement at the slow corner. Crowding is
the global placer's last routing estimate, top 1% and top 5% horizontal.

=====  ==============================================  ========  =========  =======  ============
Run    Regions                                         WNS ps    TNS ns     Cells    Crowding
=====  ==============================================  ========  =========  =======  ============
base   crossing-bus stages only (09:04)                -1,048.2  -2,109     114,410  1.59 / 1.36
A      registers of every unit, centre, logic free     --        --         --       26.2 / 10.2
B      as A with the logic, compact centre             --        --         61,420   35.1 / 13.6
C      as B spread into the channels beside banks      --        --         155,015  48.8 / 21.0
D      as C, placement not timing-driven               --        --         82,919   43.6 / 17.1
E      as D, no two regions overlapping                -4,047.2  -11,417    82,895   41.9 / 16.9
F      as E, timing-driven                             --        --         --       45.9 / 20.0
G      compact centre at 58 to 60%, not timing-driven  -3,669.4  -8,833     94,252   39.4 / 15.3
I      column registers and selects, in spine bands    -1,473.7  -3,794     126,769  1.67 / 1.47
J      I with queue and port, whole channel width      -2,222.1  -5,589     110,246  2.96 / 1.78
K      I with queue and port registers, in bands       -2,111.4  -6,289     120,463  2.16 / 1.75
L      I with queue, port and their logic, in bands    -1,490.5  -3,912     113,542  1.57 / 1.37
=====  ==============================================  ========  =========  =======  ============

Run A was stopped in global placement after its timing repair had added
179% and then 91% of the cell area. B, C and D stopped in legalization (B
16,742 sites short, C and D with 1,578 and 1,617 cells unplaced). F and a
timing-driven copy of G were stopped with worse slack than their siblings.
Cells of B, C and D are counted after the design repair.

4. Findings
===========

The legalizer keeps cells of no region out of every region box, inclusive
or not: after legalization in C and G no such cell but the taps stood in a
box. Repair buffers join no region. Where the boxes cover whole
channels (C to G) the 30,000 to 65,000 repair buffers are pushed far from
their nets: the mean move in legalization was 62 um in E and 49 um in G
against 5.7 um in the base run, and the wire length rose by 126% and 104%.
Boxes must therefore leave free rows beside them. In I to L each box keeps
2.16 um of the spine or 2.5 um of the centre channel free on both sides,
and the crowding fell back to the base run's level.

Global placement packs a region's own cells into its boxes and lays the
rest over the die. With the logic left out (A) it was heaped away from its
registers and then buffered, so a unit's logic has to join its region. A
cell cannot be legalized where two regions overlap (D lost the outer
column registers that way), so the crossing-bus boxes are cut around them.
Timing-driven placement inserts its buffers outside the boxes too (C and F
had twice the buffers of D and E).

The column registers behave as planned. In I and L the group
``u_return.column_beat_q`` from ``u_bank*/rd_valid`` no longer fails, where
it set the worst slack of the base run (-1,048 ps). Every larger unit made
the top worse, and even the compact queue of L keeps most of the base run's
failure, because its write enable fans out to 2,937 registers over the
channel.

5. Failing paths
================

The base run is still the best, so the flow keeps the crossing-bus regions
alone (``UNIT_REGIONS = 0``). Placed so from the new script, the top read
the same slack as the base run (-1,048.2 ps, TNS -2,109 ns) and passed the
floorplan check, and ``UNIT_REGIONS = 1`` gave run L again. The worst
groups of the base run are (endpoint group, count,
total slack, worst slack, start)::

   u_return.queue_q           2499   -673716.6  -712.3 from u_return.column_valid_q
   u_return.column_beat_q      405   -134969.1 -1048.2 from u_bank0/rd_valid
   u_return.port_beat_q        263   -109523.4  -901.7 from u_return.count_q
   u_mem_if.cap_data_q         256    -99201.6  -835.4 from u_mem_if.line_select_q
   u_issue.port_wdata_q        256    -95163.2  -542.5 from u_core_rst_sync.u_sync.stage2_q
   u_issue.retry_beat_q        256    -93891.0  -757.7 from u_issue.slot_q
   u_bank3/lk_wdata            256    -79969.7  -715.9 from u_issue.lk_wdata

With the return path's regions on (L), the same groups read::

   u_return.queue_q           2937  -1715635.8 -1153.6 from u_return.column_valid_q
   u_return.port_beat_q        267   -197183.0 -1294.4 from u_return.column_valid_q
   u_mem_if.cap_data_q         256   -169926.5 -1375.8 from u_mem_if.line_select_q
   u_issue.retry_beat_q        237    -84576.5  -919.8 from u_issue.slot_q
   u_bank3/lk_wdata            184    -76317.0 -1054.5 from u_issue.lk_wdata

The paths in the following table cannot meet by placement and go back to
the RTL. Reach is the fanout, or the distance from the spine centre.

==========================================  =================  ========  ========
Path                                        Reach              Base ps   L ps
==========================================  =================  ========  ========
``column_valid_q`` to the queue and port    3,204 loads        -712      -1,154
``u_issue.lk_wdata`` to the outer banks     about 360 um       -716      -1,055
bank ``wb_data`` to ``cap_data_q``          8 x 256, 600 um    -835      -1,376
``u_issue.slot_q`` to ``retry_beat_q``      256 loads          -758      -920
``u_mem_if.fill_data_q`` to outer banks     about 360 um       -391      -624
==========================================  =================  ========  ========

The queue needs a write enable per entry from its own register (or the
arrival registered once more), the write data and the fill data a register
stage on the way to the outer banks, and the writeback mux a first level
at each bank pair. The scan outputs (-1,022 ps from ``u_bank3/scan_out``)
reach pins at 114 to 171 um on the south edge from a bank at 573 um, which
is a matter of pin placement.

6. What was not checked
=======================

Each setting was placed once, with the one seed. The queue was free in
both I and the base run, yet its groups read about 500 ps worse in I, so
differences of a few hundred picoseconds are not settled. Clock tree,
hold and global routing were not run, so crowding is only the placer's
estimate. The picture of the placed top was not drawn again, because no
region set placed better.
