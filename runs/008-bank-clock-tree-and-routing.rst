.. ===========================================================================
.. 008-bank-clock-tree-and-routing.rst : scan, clock tree and global route
.. ===========================================================================

============================================================
Run 008: bank scan chains, clock tree and first global route
============================================================

1. Scan chains
==============

The bank was synthesized and placed again with the four chains stitched after
the first global placement (``make place-llc_bank``, 6 min on 4 threads).
Each chain takes one data column, climbs the west half of it and comes
down the east half, so both ends lie at the south edge. The chains hold
1,645, 1,645, 1,645 and 1,646 flops. The floorplan check passes (every scan
flop on a chain, utilization 53.2%). The shift simulation of the placed
netlist (``make scan-sim-llc_bank SCAN_NETLIST=...``) found every length
and 400 bits on each chain right, and the same run with the thousandth scan
input tied low fails as it must (``make scan-sim-llc_bank-broken``)::

   scan: chain 0 length 549
   scan: chains hold 5485 flops, the netlist has 6581
   SCAN FAIL: 215 errors

The netlist after the clock tree and its repair passes the same way, so
the hold buffers and clock buffers keep the chains whole. The scan enable
reaches its 6,595 loads through a buffer tree (the port drives four
buffers).

The placed slack at the slow corner fell from -7.2 ps to -20.4 ps (TNS
-862 ps), on paths from ``lk_valid`` to ``u_plru.group_row_q``.

2. Clock tree
=============

The tree was built of BUFx12 (LVT) cells with a skew bound of 25 ps, the
SRAM clock pins off the net. It reached 288.6 to 318.8 ps of latency at the
slow corner, with 30.2 ps of skew. One buffer for all SRAMs of a column left
a resistive net with a slew of 193 ps and clocked the macros up to 99 ps
after the registers, so each SRAM pin now has its own buffer at the pin,
fed from the tree net within 80 um that brings its clock nearest 50 ps
ahead of the mean register arrival. The following table gives what was
reached.

====================================  ====================
SRAM macros                           Clock ahead of mean
====================================  ====================
check bits, columns 0 to 3, tag       44.6 to 52.2 ps
data, columns 0 to 2                  27.7 to 49.5 ps
data, column 3                        19.7 and 20.1 ps
====================================  ====================

3. Repair after the tree
========================

The SDC was read again after the tree, with the hold uncertainty raised to
10 ps, the transition limit cut to 110 ps and the scan enable left free, so
that shift paths got hold repair too. The following table compares the
placed bank with the repaired tree (placement estimates, report
``4_cts_backend.rpt``).

==============================  ============  ============
Figure                          Placed        After tree
==============================  ============  ============
Setup WNS, slow                 -20.4 ps      -79.2 ps
Setup TNS, slow                 -0.86 ns      -6.58 ns
Hold WNS, slow / fast           (ideal)       +4.0 / -0.2 ps
Standard cells                  (not read)    42,644
Standard-cell area              5,079 um2     5,882 um2
Hold buffers                    0             3,747 (5.1% of area)
SLVT cells                      0%            0%
==============================  ============  ============

Hold buffers and SLVT are within the specification's limits (10% and 28%).
The setup miss is on the input ports. The input delay counts from the mean
register arrival, which the late derate makes 322.9 ps on the launch side,
while the capturing register's clock arrives at 276.5 ps under the early
derate. About 45 ps of the 79 ps are therefore the 5% derates on a 300 ps
tree, which no common-path credit takes back for a port::

   clock network delay (propagated)      322.9
   input external delay                  550.0   872.9 v  lk_valid (in)
   ...
   u_plru.group_row_q[46]$_DFF_P_/D               1213.0
   clock network delay (propagated)      276.5  1185.5
   slack (VIOLATED)                                -78.2

The hold repair found 1,873 failing ends (WNS -44 ps), nearly all of them
port registers (``lk_wdata_q``, ``fill_data_q``) and shift paths, for the
same reason. It could not place all of its buffers near the port band,
where the rows are full, and left -0.2 ps at the fast corner.

4. Global route
===============

Global routing on M2 to M5 failed with congestion (``make grt-llc_bank``,
41 s). The router's report is in the tools' log excerpt of this run.

======  ===========  ===========  =========
Layer   Capacity     Demand       Usage
======  ===========  ===========  =========
M2      236,170      238,403      101.0%
M3      351,291      295,938      84.2%
M4      272,072      289,031      106.2%
M5      580,626      330,607      56.9%
======  ===========  ===========  =========

In all, 214,689 tracks are missing and 72% of the bank is over its
capacity. Of 19,921 congested cells of the routing grid, 8,791 lie in the
20 um above the south edge, where 1,197 pins and the port registers meet,
and 2,175 in the gap under the data band, where set, way and write data
cross the columns. The worst place, near (71, 7) um, asks 29 times what
the detailed router can fill. 3,514 nets must cross the middle of the bank
(x 57 to 103 um), where the back-to-back data macros of columns 1 and 2 and
the tag macro leave 850 tracks.

The stage is blocked by the floorplan: the pin density of the south edge,
the narrow gap under the data band and the closed middle of the bank. No
routing setting closes a place that asks 29 times its capacity, so none
was tried. A wider bank or more port-band rows, a channel between columns
1 and 2, and pins on a second edge are the candidates.

5. What was not run
===================

Detailed routing, fill, the GDS, the views of the routed bank and the whole
sign-off run were not reached. Hold and setup are from placement
estimates. The early sign-off run on a DEF of the bank after the tree,
with the chains stitched, passed lock, taps, exceptions, constrained and sdc
in both modes (30,590 timed endpoints), so the shift constraints needed no
change for the chains.
