.. ===========================================================================
.. 021-top-first-pass.rst : top on the signed-off bank, first pass to GDS
.. ===========================================================================

==========================================================
Run 021: the top on the signed-off bank, and a first pass
==========================================================

1. Setup
========

This run places the main line's top (the RTL of run 018) on the bank of
run 019, whose placed abstract and routed views are now the final ones,
and takes it through a first pass to GDS. Rows A to C and the global
route were made from commit d0b05a4, the first pass from commit 45085bf,
which adds only the fifteen core-domain scan ports. Every layout step ran
on 8 threads unless a row says otherwise. WNS is at the slow corner in
ps, TNS in ns.

2. Placement on the final bank
==============================

The same RTL that placed at -331.9 ps in run 018 places at -500.8 ps on
the bank of run 019. Run 018 stood on the placed abstract of run 015,
and the bank's later placement changes (run 019) moved its port timing.
The result does not depend on the thread count: 6 and 8 threads gave
the same placement to the last digit. The following table gives the
rows.

=====  ===================================================  =======  ========  ========
Row    Settings                                             WNS      TNS       Cells
=====  ===================================================  =======  ========  ========
A      as committed, 8 threads                              -500.8   -246.1    see 4.
A6     as committed, 6 threads                              -500.8   -246.1
B      the router's price of area per unit of period        -532.3
       raised from its default to 20
C      B with the router's copying of late registers        -532.3
=====  ===================================================  =======  ========  ========

Row C gave a database equal to row B's, so the register copying found no
register that it may copy. Raising the price of area bought larger
buffers and no slack. Neither setting was kept.

3. Failing paths
================

The repair's own path report splits each failing path into logic,
buffers and wire. Its worst groups on row A are listed below (slack,
logic, buffers and wire in ps, the number of buffers, and the path's
length against the straight distance between its ends)::

   end group                 slack   logic  buffers  wire  bufs  length  distance
   u_issue.lk_wdata         -500.8    35.6   1069.7  194.7   35    1007     523
   u_mem_if.port_data_q     -487.9    58.6    931.4  288.7   34    1424     196
   u_mem_if.out_data_q      -456.7    13.6    580.1  659.8   15    1026     624
   u_mem_if.skid_data_q     -447.8    51.2   1021.2  159.7   34     869     490
   u_mem_if.half_beat_q     -396.3    17.2    928.0  244.6   22    1115     690
   u_return.port_beat_q     -329.6    95.2    813.3  214.4   19    1062     545
   u_issue.granted_*        -321.6   387.0    590.0  149.0   18     663     491
   u_mem_if.line_select_q   -227.2    53.7    732.6  224.6   19    1027       1

Logic is a small part of every path. The time goes into buffer trees of
registers whose loads lie over the whole die (``line_select_q`` reaches
its own input through 1,027 um of tree, ``empty_q`` through 742 um), and
into wires that must run round the banks, because repeaters stand only
in the spine and the channels: paths are 1.6 to 7 times longer than the
distance between their ends. The report puts the best wire at 346 ps a
millimetre, and these paths take 1,000. No setting of the repair closes
this. The loads of each such register must be split into copies by bank
column, or the paths cut by a register, which for the write data and
the return beat moves a boundary of the hit pipeline.

4. Global route
===============

The global route of row A, after its clock tree, overflowed as in
run 017. The router's figures by layer are listed below.

=====  ==========  =======  =========
Layer  Supply      Usage    Overflow
=====  ==========  =======  =========
M2     867,323     82.6%    235,910
M3     1,196,649   65.9%    98,781
M4     908,855     83.9%    214,824
M5     820,973     64.2%    95,555
M6     4,515,988   62.9%    389,764
M7     4,626,028   57.4%    398,763
all    12,935,816  64.1%    1,433,597
=====  ==========  =======  =========

The router reported that 4,739 nets must cross the edge of the area
from (269.6, 163.6) to (368.8, 175.6) um, in the spine under banks 1 and
5, where it counts 2,648 tracks across (the log lines are in
``tools/logs``).

The nets that cross the edge of the spine's stretch under banks 1 and 5
(x from 221.0 to 418.2 um) were traced back through their buffers to the
register, port or bank pin that drives them. The largest groups of the
4,907 nets are listed in the following table.

==============================  =====
Driver                          Nets
==============================  =====
crossing bus stages             951
issue write data copies         794
return column registers         614
memory port, writeback data     256
memory port, half beats         231
memory port, column registers   152
crossing bus input port         89
other                           1,820
==============================  =====

The crossing bus runs the length of the spine by the plan, and its
stage 1 stands in this stretch. The write data copies and column
registers of the other columns pass through it. With its
banks' pins along both edges, the stretch's 10.8 um take the pins of two
banks and about three times the through traffic that its M7 tracks
across the banks can carry. The top's wiring does not fit the spine as
long as the top holds about 16,000 registers (the plan counts 16,000
cells in all) and all its data paths run in the spine.

5. First pass to GDS
====================

The first pass took the top past the failed global route
(``TOP_ROUTE_PASS=first``): the congested guides were kept, and the
detailed router stopped after its first pass. The tree's guard on the
bank pins (25 ps from the views' insertion delay) was raised to 35 ps
for this pass, because the pins came 2.2 to 31.3 ps early at the slow
corner (bank 6 the earliest) with the routed bank's views.

The top's core chains, on the fifteen ports, hold 1,065 or 1,066 flops
each and the register-domain chain 93. The shift simulation passed every
chain of the first pass's final netlist, and failed on the copy with its
thousandth scan input tied low::

   scan: chain 46 length 1066
   scan: chain 47 length 93
   SCAN PASS: 16081 flops on 16 chains, 400 bits checked on each
   SCAN FAIL: 218 errors

The tree and its repair gave the figures below (slow corner unless
named, ps).

==============================================  ======================
Figure                                          First pass
==============================================  ======================
core_clk register latency                       827.7 to 897.9
core_clk register latency, fast                 498.5 to 545.3
delay buffers on reg_clk                        27
reg_clk before core_clk, crossing, slow, fast   3.1, 23.0
bank pins ahead of the register mean            151.9 to 181.0
bank pins ahead of the register mean, fast      85.8 to 107.6
setup WNS after repair, slow and fast           -785.3, -311.1
hold WNS after repair, slow and fast            +4.2, -0.4
hold buffers                                    18,935, 8.43% of area
pins over 110 ps of transition                  2,931
==============================================  ======================

The register latencies spread by 70.2 ps, against 44.6 ps in run 017,
and the bank views' insertion delay (149.7 ps slow, 86.5 ps fast) is
about half of the tree-stage views' (294.0 ps) that run 017 used, so the
tree now delays the bank pins as well. At the fast corner the pins come
up to 21 ps early, which the hold repair covers at the bank inputs.

The global route was made again with the overflow allowed. The detailed
router's first pass left 1,649,757 violations and 2,952,581 vias, and the
final report's extraction then refused the layout for its 92,124 faults
and kept no parasitics (the log lines are in ``tools/logs``).

The final database, DEF and netlist had been written before it, and the
GDS merge with the routed bank's GDS ran (416 MB). The first pass took
34 minutes from the tree to the refused extraction.

6. Sign-off run on the first pass
=================================

The sign-off command ran on the first pass's GDS, DEF and netlist, with
the bank's own run of the same commit (SIGNOFF PASS llc_bank, 27
checks). Its results are listed in the following table (seconds from
the run's start).

===========  ========  =====================================================
Check        Verdict   Figures
===========  ========  =====================================================
lock         pass      2 of 2
size         pass      2 of 2, cells of the banks not counted
structure    fail      4 of 6: ``csr_rresp`` constant, 15 register port
                       inputs unread (the interface leaves them unused)
placement    pass      4 of 4
design       pass      14 of 14
equiv        pass      6 of 6, with ``scan_en`` at 0
grid         pass      7 of 7
crossings    pass      3 of 3
coverage     pass      3 of 3
macros       pass      7 of 7
bench        pass      16 of 16
rtl          pass      6 of 6
power        pass      4 of 4
parasitics   pass      3 of 3
electrical   fail      1 of 13: 8,621 pins over 160 ps at SS (worst
                       1.087 ns), one output at 46.9 fF against 46.08 fF
slack        fail      24 of 36: setup -1.383 ns at SS (7,834 endpoints),
                       outputs -0.828 ns, hold -72.0 ps on scan inputs
corners      pass      11 of 11
lvs          fail      6 of 7: 816 shorts
gatesim      pass      24 of 24, synthesized and final netlists
ir           fail      0 of 2: 2.80% VDD at bank 1, 2.89% VSS at bank 6,
                       against 2.0%
clocks       fail      11 of 16: port skew 108.7 ps against 45.5 ps, clock
                       slew 105.7 ps at TT against 60 ps, behind the miss
                       scoreboard's clock gates
constrained  pass      19 of 19
sdc          pass      23 of 23
exceptions   pass      3 of 3
routing      fail      3 of 46: 295,257 rule violations in 42 kinds, among
                       them 24,208 M6 shorts and 32,079 V6 cut spacings
drc          stopped   146 of 578 windows done after about an hour
mutants      stopped   not finished
levels,      not run   the run was stopped before them
goals
===========  ========  =====================================================

The run was stopped after 2 hours 15 minutes, because the DRC of the
first pass's GDS, in 578 windows at about two minutes each on two
workers, would have taken most of another six hours. The mutant check
of the same RTL and testbench caught 26 of 30 in a run of its own. The structure check's items are
answered in the top's configuration with their reasons from the
interface document, and a run of that check alone then passed 7 of 7.
Every other miss stands in ``signoff/pending`` with its figure. The drop is measured from
the top's 79 M7 pin shapes of each rail, and is highest over the banks,
so the top's grid needs more feed than its M6 and M7 straps give at
their present pitch.
