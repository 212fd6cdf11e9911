.. ===========================================================================
.. 011-top-staging.rst : top placed after staging its wide paths
.. ===========================================================================

=============================================
Run 011: top placed after staging wide paths
=============================================

1. Cause
========

After run 010 the top's worst groups were a few wide paths that cross the
die in one cycle: the response queue's write enable (one register driving
3,204 loads), the column registers, the write-data broadcast to the outer
banks, the eight-way writeback mux and the retry data. Placement regions
did not help (run 010), so the RTL was staged instead.

2. Fix
======

The response queue got a write enable per entry and a head select decoded
a cycle ahead; the column register became a plain select of its own two
banks; write data, lookup fields and fill beats got one copy per bank
column, loaded a cycle before the bank input; the writeback mux got a
column register and a half stage; the port write data lost its reset; each
column's bank scan pins moved under that column. The hit latency stays 9
cycles, and all twelve testbench runs pass, with 36 more on seeds 3 to 6.

3. Result
=========

The top was synthesized with the banks as black boxes and placed with
``make place-llc_slice`` on 4 threads (9 minutes) against the bank abstract
of run 007. The following table gives the slow-corner figures.

==============  ==========  =========  ========  ==========
Netlist         WNS ps      TNS ns     Cells     Registers
==============  ==========  =========  ========  ==========
run 010 base    -1,048.2    -2,109     35,479    11,483
this run        -820.1      -859.3     44,364    15,232
==============  ==========  =========  ========  ==========

The cell counts are those of synthesis. The worst groups now are the
writeback line pick from eight banks' ``wb_valid`` (-820 ps), the CAR
controller's drain state from the banks' ``resv_ways`` (-812 ps), the
lookup-field copies from the CAR class of the granted request (-706 ps),
the crossing bus's second stage (-641 ps), and the response port, retry data
and queue registers (-576 to -503 ps), which free placement still spreads
over the die. Clock tree, hold, routing and equivalence were not run on
this netlist, and only one placement seed was tried.
