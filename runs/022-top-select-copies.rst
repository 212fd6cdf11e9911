.. ===========================================================================
.. 022-top-select-copies.rst : top placed with held column registers
.. ===========================================================================

================================================================
Run 022: top placed with select copies and held column registers
================================================================

1. Setup
========

This run starts from main at commit 9611468, the RTL of run 021 with
its fifteen core-domain scan ports, on the bank abstract of run 019.
Every row was made by ``make place-llc_slice`` on 8 threads (row K also
on 6, with the same result), and WNS is at the slow corner in ps, TNS in
ns. Failing counts the endpoints below zero. The committed state placed
at -795.7 ps, not at the -500.8 ps of run 021's row A, which was made
before the scan ports went from ten to fifteen: the chains are nets of
the second global placement, and a new cut of the chains moved the whole
placement.

2. Causes
=========

Every failing path of row A was sorted by its start and end register
groups. The worst groups start at one register and end at a wide group
of registers, through one to four logic levels and 24 to 41 buffers::

   slack   ends  bufs  logic  start                      end
  -795.7    402    41      1  g_wdata[].retry_lane_q     lk_wdata[]
  -535.8    160    30      4  granted_index_q[]          retry_beat_q[]
  -472.8    115    24      4  head_hot_q[]               port_beat_q[]
  -463.0    104    27      4  empty_q                    port_beat_q[]
  -443.5    166    37      4  skid_valid_q               port_data_q[]
  -420.6    119    15      0  req_wdata[]                port_wdata_q[]

Each start register is a select that drives 256 to 2,937 flops, and
those flops stood wherever their data pulled them: the column copies of
the write data lay between their column and the die centre (column 0's
from x = 5 to 729 um), and the response queue from x = 96 to 842 um.
Logic is a small part of each path. The time goes into the buffer trees
of the selects.

3. Changes
==========

The changes below were tried in the order of the rows in section 4.

* Column registers held (rows B and K). A register whose output goes
  straight to, or whose input comes straight from, the pins of one bank
  column is set in the spine under those pins before the first global
  placement and held until the second one ends (4,635 registers, at most
  13.1 um from their pins).
* Register plan (rows C to E, dropped). Every other register was set at
  the mean place of the registers, ports and pins that its logic joins
  it to, and legalized into slots of the channel rows before the second
  global placement. The centre of the die has room for a fraction of
  them, so the registers stood 112 to 145 um from their mean places on
  average, and the logic between them could no longer be placed near
  them (global placement ended at an overflow of 0.37 with 2.7 um slots).
* Chains stitched after the second global placement (row F). Stitched
  after the first one, the 16,000 chain nets pulled each flop towards
  its chain neighbours in a placement made without pins or timing.
* Select copies (rows G to I). The selects of section 2 have one copy
  for every 32 bits that they select. The queue's head and tail pointers
  became one-hot copies that rotate in place (row I), and the request
  buffer's data select takes the retry candidate at every decision, so
  the grant logic does not reach it.
* Response skid register (rows J and L, dropped). A skid register at the
  port, with a registered ready towards the queue, keeps ``rsp_ready``
  away from the queue, as in run 020. The queue's beat then went to two
  registers at the port, and the haul from the column registers failed
  at more endpoints.
* Writeback column selects (row M). Per-lane copies of the writeback
  column's line selects (rows G to L) moved the round-robin pick of the
  line in front of 80 copies over four columns (-392.4 ps from
  ``wait_q``). Row M goes back to one select per bank.

4. Result
=========

The following table gives each placement in order.

=====  ==================================================  ========  =========  =======
Row    Change                                              WNS       TNS        Failing
=====  ==================================================  ========  =========  =======
A      commit 9611468                                      -795.7    -254.8     1,836
B      A, column registers held                            -614.8    -293.9     1,842
C      B, register plan with 2.7 um slots                  -4,859.8  stopped
D      B, register plan with 3.6 um slots                  -1,576.5  -1,958.2
E      B, register plan of the return, scoreboard and      -3,616.6  -5,315.2
       issue units only
F      A, chains stitched after the second placement       -625.5    -217.5     1,799
G      F, select copies                                    -532.7    -112.7     1,064
H      G, request buffer selects copied                    -409.0    -59.0      554
I      H, one-hot pointer copies, retry candidate select   -546.4    -104.3     812
J      I, response skid register                           -610.6    -74.1      713
K      I, column registers held                            -392.4    -66.0      601
L      K, response skid register                           -440.2    -143.1     1,086
M      K, one writeback select per bank                    -285.7    -51.5      547
N      M, merge register in the return path                -278.1    -56.4      626
O      N, read port box, ready registers free              -327.7    -43.5      360
P      O, forward registers free instead, ready room       -619.0    -65.5      300
       worked out ahead of ``mem_wb_ready``
Q      N, read port box, ready room ahead                  -430.3    -51.4
R      N, ready room ahead                                 -371.4    -76.0
S      N with seven line credits, read port box            -543.5    -86.6      571
T      S, forward registers free                           -716.6    -72.9
U      T, queue pointers and count in the port box         -440.6    -78.6
=====  ==================================================  ========  =========  =======

Row C's figure is from the repair after placement, which was stopped.
Rows N to U add a merge register between the column registers and the
response port, which makes the hit latency ten cycles (the most the
requirements allow), with the testbench's check moved to ten cycles. It
removed the return group of row M (184 endpoints), but with six line
credits the workload run gave 2.323 cycles per line against the goal of
2.0, because a credit lives one cycle longer. Seven credits met the goal
(2.000) and added two queue entries, 534 flops, to the top's centre, and
rows S to U then missed by 440.6 to 716.6 ps. The merge register, the
seventh credit and the ten-cycle check were taken back out, and so were
the read port box, the free forward and ready registers and the ready
room of rows O to U, which no row showed to gain.

Row M is committed and was made again from the committed state with the
same figures. Its synthesis gave 43,355 cells and 16,318 registers
(45,013 and 16,081 in run 021), and the placed standard cells cover
13,442.6 um2. The chains hold 1,081 or 1,082 core flops, and 93 on the
register clock.

As in run 020, rows that differ by a change in one unit moved the
groups of other units by up to 150 ps (row I against row H), so single
figures do not rank single changes. The changes were judged by their
own groups, and the column registers by two pairs of rows (A and B, I
and K), of which only the second gained.

5. Failing paths
================

Row M still misses by 285.7 ps. Its worst groups are listed below::

   slack   ends  bufs  logic  start                      end
  -285.7    184    21      3  return column_beat_q      port_beat_q[]
  -279.1      7    17      4  head_hot_q[]              port_beat_q[]
  -274.5      8     9      7  mem_wb_ready              mem_if ready_q[]
  -242.5     62    11      4  rsp_ready                 head_hot_q[]
  -198.8     17    22      1  fill_data_q[]             fill out_data_q[]
  -191.2     35    13      1  rd_addr_q[]               mem_rd_addr[]

The return path from the column registers under their banks to the
response port at the north edge is about 670 um with three logic levels
in one cycle (hit pipeline cycles 8 to 9). Its 21 buffers take about
three times the delay of well-spaced repeaters on that length, because
the repeaters can stand only in the spine and the channels. The queue
still spreads over the die, so the head select and ``rsp_ready`` reach
it through long trees.

6. Clock tree and global route
==============================

Row M was taken through the clock tree and the global route of the
first-pass mode (``TOP_ROUTE_PASS=first``), because the tree's guard on
the bank pins stopped the normal run: one bank clock pin stood 30.7 ps
off its view's insertion delay, against the guard of 25 ps. The
following table compares the figures with run 021 (slow corner unless
named, placement parasitics, because the route overflowed).

=========================================  ===========  ===========
Figure                                     Run 021      Run 022
=========================================  ===========  ===========
setup WNS after the tree, ps               -785.3       -459.9
setup TNS after the tree, ns               -778.8       -187.0
setup WNS after the tree, fast, ps         -311.1       -46.2
hold buffers, share of cell area           8.43%        4.64%
global route overflow, tracks              1,433,597    1,140,416
global route usage                         64.1%        53.2%
=========================================  ===========  ===========

The overflow still lies mostly on M6 and M7 (308,939 and 311,266
tracks) and on M2 and M4 in the spine, so the top does not route on this
placement either. No detailed route was run.
