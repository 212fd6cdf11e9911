.. ===========================================================================
.. 023-top-spine-congestion.rst : where the top's global route overflows
.. ===========================================================================

========================================================
Run 023: the top's spine congestion and the crossing bus
========================================================

1. Setup
========

This run starts from main at commit 9fee297 (row A), the placement of run
022 row M, made again on a new machine with ``make place-llc_slice`` on 8
threads: -285.7 ps and -51.5 ns at the slow corner, the same figures as
run 022. Both rows were taken through a global route of the placed
database alone (no clock tree, the platform's layer adjustment of 0.25,
30 congestion iterations), which takes about half a minute. The congestion
report was sorted by region and every net in an overflowing gcell of the
spine under the inner columns was traced back through its buffers to the
register or port that drives it.

2. Cause
========

The overflow lies in the spine. The following table gives the summed
overflow of row A by region and direction, largest first.

========================================  ==========
Region and direction                      Overflow
========================================  ==========
spine under column 2, horizontal          115,964
spine under column 1, horizontal          100,815
south banks of columns 1 and 2, vertical  31,426
channels 1 and 3, vertical, both rows     44,939
every other region                        below 6,000 each
========================================  ==========

A gcell of the spine holds 15 to 19 horizontal tracks on M2, M4 and M6,
so the 10.8 um spine carries about 320 horizontal wires, and about 60
were routed through it under the inner columns. The routes did not move
up to M6 over the banks, where that layer is half used (M6 48%, M7 42%).
The drivers of the wires in those overflowing gcells were, by share of the
overflow:

================================================  =======
Driver                                            Share
================================================  =======
crossing bus, stage 1 data registers              28.2%
gates (not traced past the first logic cell)      28.3%
return unit, column registers                     9.8%
memory interface, writeback column registers      8.3%
memory interface, fill data registers             7.6%
memory interface, half-beat registers             3.2%
request port write data and retry beats           3.9%
everything else                                   10.7%
================================================  =======

The crossing bus has no logic, yet it takes over a quarter of the spine
under the inner columns, because its pins stand at the spine's height and
its stages stand in the spine, 375 um apart.

3. Trial
========

Row B moves the crossing bus out of the spine. Its pins were spread over
the whole height of the west and east edges, and its stages were held in
the channels between columns 0 and 1 and between columns 2 and 3 (514
cells each, 9.9% of a 1,899.5 um2 box), so that its wires can run over
the banks on M6.

=====  ===========================================  ========  ========  ===========
Row    Placement                                    WNS, ps   TNS, ns   Overflow
=====  ===========================================  ========  ========  ===========
A      commit 9fee297                               -285.7    -51.5     1,327,826
B      A, crossing bus stages in the channels       -577.6    -111.5    724,082
=====  ===========================================  ========  ========  ===========

The overflow fell by 45%, on every layer (M6 397,920 to 205,198, M7
329,392 to 235,687, M2 209,564 to 95,882). Timing fell apart instead.
The stage-to-stage path missed by 453.7 ps: the repair strung its buffers
from stage 1 at x = 211.6 um east to x = 529.9 um along the north edge
row, back west to x = 217.6 um and then to stage 2 at x = 630.1 um,
because the stage 1 register's output also feeds its scan neighbour in
the same channel, and the buffers could only stand in rows, not over the
banks where the straight route runs. The worst path of row B was a
register port error-injection register (-577.6 ps), which row A met, so
part of the loss is the placement's noise between runs (run 022, section
4).

Row B was not kept. The layout is judged by placed timing until that
meets its target, and row B lost 292 ps of it.

4. Next
=======

The spine cannot carry the top's buses, and the router does not lift them
to M6 over the banks on its own. The crossing bus can leave the spine for
the channels if its stage-to-stage path gets repeaters placed by script in
the centre channel, and its scan chain runs along the stage rather than
across it. The return, writeback and fill buses of the outer columns
need the same: repeater rows in the channels, and wires planned over the
banks. Neither was tried in this run.
