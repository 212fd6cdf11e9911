.. ===========================================================================
.. 024-top-long-nets.rst : long top nets kept to M6 and M7
.. ===========================================================================

==================================================
Run 024: the top's long nets kept to M6 and M7
==================================================

1. Setup
========

This run starts from main at commit ecf4ff1 (row A), the placement of
run 022 row M. Every row was made by ``make place-llc_slice`` on 3 to 8
threads from a clean top build, on the placed bank's abstract, and gives
WNS in ps and TNS in ns at the slow corner. Rows marked with draws were
also placed with the placer's random seed at 2 and 3 (the default draw
first), because rows that differ in one unit moved other units' paths by
up to 150 ps in runs 020 and 022. The global routes are of the placed
database alone, with the platform's layer adjustment of 0.25 and 30
congestion iterations, as in run 023; "route WNS" and "route TNS" are
the slow-corner figures with the wires estimated from those global
routes.

2. Cause
========

The worst path of row A's successors ran from a return column register
of column 0 to the response port register through 16 to 19 buffers,
placed 20 to 60 um apart, each BUFx2 to BUFx5 taking 40 to 70 ps at the
slow corner. The platform's wire values for signal estimates (32.3
ohm/um and 0.173 fF/um, a fit on blocks routed on the lower layers) make
the repair after placement space its repeaters for M2 and M3. The plan
routes the top's signals over the banks on M6 and M7 (11.9 and 12.5
ohm/um), where the specification's own estimate is 16 ps of wire on a
123 um segment behind a BUFx12f. With M6 and M7 values for every signal
estimate (row B) the same netlist placed at -2.8 ps: the miss of row A
is mostly repeaters spaced for the wrong layer.

Row B gives no layer to the router and prices the short nets, which do
route on M2 to M5, at M6 and M7. The kept change (row E) instead gives
every signal net whose pins span 50 um or more after the global
placement the layers M6 to M7 (clock nets excluded). The repair then
spaces those nets' repeaters for M6 and M7, the nets behind its buffers
keep the layers, the estimates price them by those layers alone, and the
global route keeps to them: in row E's global route, 71% of the guide
length of the nets of 50 um or more lies on M6 and M7.

3. Result
=========

The following table gives each row. Rows C and F to K were judged by
their own path groups and by the mean of their draws, and none gained
over row E (mean of its draws -94.0 ps).

=====  ===================================================  ========  =======  ========  ========
Row    Change                                               WNS       TNS      Route     Route
                                                                                WNS       TNS
=====  ===================================================  ========  =======  ========  ========
A      commit ecf4ff1                                       -285.7    -51.5    -948.5    -1010.3
B      A, M6 and M7 values for every signal estimate        -2.8      -0.004   -793.4    -772.8
C      A, one merge register of all eight banks at the      -375.8    -75.0
       spine centre instead of the four column registers
       (RTL), bus registers held at their pins' middle
       and narrow ones free; with B's values                -131.1    -1.3
D      A, nets of 100 um or more kept to M6 to M7           -370.6    -90.6
E      A, nets of 50 um or more kept to M6 to M7            -89.0     -5.5     -822.5    -1498.0
       (19,952 nets), draws 2 and 3                         -83.6     -4.6
                                                            -109.2    -9.6
F      E, column registers of buses under 20 bits free      -207.2    -26.4
G      F, nets of 30 um or more                             -111.0    -11.2
H      F, writeback ready worked out for both values of     -176.0    -18.5
       ``mem_wb_ready`` (RTL), 341 output port registers
       held next to their ports; draws 2 and 3              -77.4     -4.7
                                                            -90.6     -6.0
I      H, 294 registers that feed only port registers       -91.6     -8.5
       held next to them; draws 2 and 3                     -309.0    -33.1
                                                            -184.9    -16.2
J      E, nets of 30 um or more; draws 2 and 3              -195.2    -25.1
                                                            -102.3    -3.9
                                                            -88.2     -7.3
K      E, placement density 0.75 instead of 0.60; draws     -250.8    -37.1
       2 and 3                                              -84.2     -5.5
                                                            -71.8     -3.4
=====  ===================================================  ========  =======  ========  ========

Row E is committed and was made again from the committed state with the
same figures. Row H's RTL change passed all sixteen bench items at the
top with 2.000 cycles per line; it was taken out with the rest of row H.
Row C's merge register placed its OR gates by the pull of the queue
lanes, at the east edge for bits of column 0, so the path from bank 5
ran 819 um of cell hops for about 330 um. The changes of rows C, F, H and
I are kept outside the repository. Row H's RTL change alone on row E
placed at -114.4, -276.4 and -248.3 ps on the three draws, with the
response queue again spread over the channel between columns 2 and 3
(median x = 632 um, y from 1 to 338 um) and the writeback ready path
still seven levels deep after synthesis.

The unit regions of the return path (``UNIT_REGIONS = 1``, off since run
016) were tried again on row E and no longer build: the response port's
region finds no instance, because the return region takes every
``u_return.`` register first, and with that mended the column registers
find no free spine site, because the return region covers the spine
centre. The option is left as it was, with this weakness listed here.

4. Global route
===============

The global route of row E overflows by 1,344,952 tracks (M2 174,470, M3
109,218, M4 168,711, M5 100,173, M6 438,588, M7 353,792), against
1,327,826 for row A (run 023), with M6 52% and M7 47% used. The overflow
still lies in the spine under columns 1 and 2 (horizontal) and in the
first gcells over the banks on either side of it and in the channels
next to the spine (vertical, on M7, where the wires climb out of the
spine). With M6 taken out of the spine's capacity for the global route,
the overflow rose to 1,481,236. The route estimates of every row are
600 to 750 ps worse than the placement estimates, because the
overflowing nets detour: buffers that drive 20 fF at placement drive 40
to 55 fF on the global routes. Neither figure is a route-based
closure; the placement figure counts as the level's placed timing, and
the top's route stays open. The global routes were run by a script kept
outside the repository on the saved placements. Section 8 gives the
flow's own clock tree and global route of row E.

5. Failing paths
================

Row E misses by 89.0 ps at 235 endpoints. Its worst groups are listed
below::

   slack   ends  bufs  logic  start                      end
  -89.0     12    13      5  rsp_ready                  head_hot_q[]
  -84.5      6    10      6  mem_wb_ready               mem_if ready_q[]
  -71.1     65    19      4  return column_beat_q       port_beat_q[]
  -67.5      3    17     11  issue fwd_q[]              granted_fwd_q[]
  -52.0      4     6      1  bank 4 scan_out[]          scan_out[]
  -47.5      2    14      7  head_hot_q[]               port_beat_q[]
  -41.8     12     9      1  mem_if rd_addr_q[]         mem_rd_addr[]

The router's own report of the failing registers splits each worst path
of row E into logic, buffers and wire, and gives what the best-spaced
repeaters on the straight distance would take. Buffers take most of
each path and the routes detour 2 to 3 times the straight distance::

   path                                 logic  buffers  wire  best wire  distance  length
   rsp_ready -> head_hot_q               95.6    313.5  95.9      116.9       338     736
   mem_wb_ready -> ready_q              150.8    252.0  80.0      188.2       521     521
   column_beat_q -> port_beat_q          80.7    682.7 112.3      168.8       468     920
   fwd_q -> granted_fwd_q               321.4    469.2  73.5      115.9       314     732

(ps and um). The paths run at 560 to 1,020 ps per mm against about 350
ps per mm for well-spaced repeaters on the straight line.

The late port inputs (``rsp_ready``, ``mem_wb_ready``) reach registers
spread over the channels, the response queue's lanes still stand from
the south edge to the north edge, and the bank's forward requests are
held under their column, away from the arbiter at the spine centre. Rows
F and H mended the ``fwd_q``, ``ready_q`` and ``rd_addr_q`` groups
individually, but their draws did not gain on the mean.

7. Scan shift
=============

The netlist of row E's placed database, with its chains stitched after
the global placement, was shifted by ``make scan-sim-llc_slice
TOP_SCAN_NETLIST=...``: SCAN PASS, 16,318 flops on 16 chains (the
longest core chain 1,082 flops), 400 bits checked on each. The same run
on a copy with the thousandth scan input tied low failed with 201 errors,
as it must. This is the first shift of the RTL of run 022.

8. Clock tree, global route and gate-level check
================================================

The bank was taken again through its flow to its routed views on this
machine (``make views-llc_bank``), and row E through the top's clock tree
(``make cts-llc_slice``) and the flow's global route (``make
grt-llc_slice``). The following table compares them with run 022 (slow
corner unless named, placement parasitics after the tree).

=============================================  ===========  ===========
Figure                                         Run 022      Run 024
=============================================  ===========  ===========
setup WNS after the tree, ps                   -459.9       -159.3
setup TNS after the tree, ns                   -187.0       -35.1
setup WNS after the tree, fast, ps             -46.2        +83.3
hold WNS after the tree, slow and fast, ps                  +13.3, +0.4
hold buffers, share of cell area               4.64%        5.35%
bank clock pin against its view, worst, ps     30.7         10.4
global route overflow after the tree, tracks   1,140,416    1,201,689
=============================================  ===========  ===========

Every bank clock pin now arrives within 10.4 ps of its view's insertion
delay before the mean core register (149.7 ps at the slow corner), inside
the tree's 25 ps guard, so the tree stage ran without the first-pass
mode. The global route stopped on its overflow (M6 388,106, M7 334,551),
as the flow requires, and no detailed route was run.

The sign-off command's gate-level check of the present RTL, run alone
(``--only gatesim``), passed all twelve testbench items on the
synthesized netlist and could not run its final-netlist item, because
the top has no routed netlist (12 of 13 items).
