.. ===========================================================================
.. 026-top-port-registers.rst : writeback ready, port registers, chain ends
.. ===========================================================================

===============================================================================
Run 026: the writeback ready off the late input, port registers at their pins
===============================================================================

1. Setup
========

This run starts from main at commit a9cb685 (run 025 row J, placed at
-52.2 ps on the default draw). Every row was made by ``make
place-llc_slice`` on 7 or 8 threads from a clean top build on the routed
bank's abstract, and each row was also placed with the placer's random
seed at 2 and 3 (the default draw first), as in runs 024 and 025. WNS is
in ps and TNS in ns at the slow corner. Each placed database was taken
through a global route alone (the platform's layer adjustment of 0.25,
30 congestion iterations) by a script kept outside the repository, as in
runs 023 to 025; "overflow", "over 115%" and "route WNS" are as defined
there.

2. Rows
=======

=====  ===================================================  ========  =======  =========  =========  ========
Row    Change                                               WNS       TNS      Overflow   Over 115%  Route
                                                                                                     WNS
=====  ===================================================  ========  =======  =========  =========  ========
J      run 025 row J (main at a9cb685); draws 2 and 3       -52.2     -1.5     558,296    399,828    -843.3
                                                            -58.0     -4.5     631,400    468,950    -799.5
                                                            -38.2     -1.5     562,327    403,967    -715.4
A      J, writeback readies worked out as if no beat left   -50.8     -2.19    541,346    379,810    -694.8
       the port, with a second skid entry (RTL); draws 2    -29.4     -0.19
       and 3                                                -25.3     -0.29
B      A, registers of the output ports held at their       +3.5      0.0      351,882    192,778    -614.4
       pins, each top chain's ends at its scan pins         -2.8      -0.003   534,651    368,749    -683.6
       (flow); draws 2 and 3                                -1.6      -0.002   540,518    374,422    -749.4
C      B, the timing-driven placement's buffers never kept   -152.9    -39.0    696,999    493,363    -882.3
       (``GPL_KEEP_OVERFLOW`` = 0)
E      B, the long nets allowed M4 to M7 instead of M6 and   -105.2    -1.07    403,730    241,827    -667.2
       M7
=====  ===================================================  ========  =======  =========  =========  ========

Row B is committed (3444112 for A's RTL change, 0756dd3 for the port
registers, 95db54c for the chain ends).

3. Row A: the writeback ready
=============================

In every draw of run 025 row J the worst group ran from the late input
``mem_wb_ready`` through the writeback beat count to the eight ready
registers under the banks' pins. Row M of run 025 had counted the beats
as if none left the port in the cycle, which took the input out of that
cone but hung the top's bench: a ready that comes a cycle late can fall
each time in the cycle in which the bank shows no beat. Row A gives
ready with at most two beats so counted, where the old rule gave it
with at most one counted with the departure; every cycle that the old
rule made a bank ready, the new one does too. A beat taken on the
strength of it may find the port register and the skid register full,
so a second skid entry holds it: three beats can then be on their way,
and the assertion in ``llc_mem_if`` that no beat finds the port and
both skid entries full, and that the second entry is never valid alone,
guards it. The top's bench passed all sixteen items with 2.000 cycles
per line, and coverage passed (``signoff run --only
lock,design,bench,coverage,mutants``; mutants: section 7). The top's
synthesis rose from 42,321 to 43,562 cells with the 300 bits of the new
entry.

The ready group left every draw. The draws came out at -50.8, -29.4 and
-25.3 ps (mean -35.2; row J -49.5), but the default draw still missed
the -45 ps target, on a new group::

   draw  slack   ends  start                       end
   1     -50.8    12  mem_if rd_addr_q[]          mem_rd_addr[]
   1     -43.9     1  mem_if out_last_col_q[]     scan_out[] (func mode)
   1     -35.2     2  scoreboard stored_q[]       scan_out[] (func mode)
   1     -34.4    96  return column_beat_q        port_beat_q[]
   2     -29.4     1  mem_if out_last_col_q[]     scan_out[] (func mode)
   2     -13.7     2  mem_if rd_addr_q[]          mem_rd_addr[]
   3     -25.3     1  scoreboard stored_q[]       scan_out[] (func mode)
   3     -18.2     2  issue port_wdata_q[]        lk_wdata[]

The memory read port register ``rd_addr_q`` drives the ``mem_rd_addr``
pins on the south edge (x = 333 to 352 um) straight, under the port's
455 ps budget, but the placer set its bits between their input logic
and the pins, at y = 172 to 335 um (in run 025's placement too): the
worst bit stood 414 um of path from its pin. The scan outputs are timed
in functional mode at their budget as well, and each chain ended where
the snake of its strip ended, up to 500 um from the ``scan_out`` pins
between columns 2 and 3.

4. Row B: port registers and chain ends
=======================================

Two changes to the flow, each for one of those groups:

* Every register that drives an output port, straight or through
  buffers, is held in the edge gap next to its pin through the
  timing-driven global placement (``port_anchors.tcl``, the hook before
  that placement, once the pins are placed), and released with the
  column registers after it. Registers already held (the crossing
  bus's lanes, the column registers) and those in a region (the
  response port register) are left alone, and so are the scan ports.
  The default draw held 341 registers, none more than 6.7 um from its
  pin.
* Each of the top's chains takes as its head the flop of its domain
  nearest its ``scan_in`` pin, and as its tail the nearest one that is
  no synchronizer's first stage, from whichever strip held it. The
  chains then hold 1,081 to 1,103 core flops and 93 register-domain
  flops (16,605 in all).

The three draws placed at +3.5, -2.8 and -1.6 ps (mean -0.3 ps), every
draw within the -45 ps target with 42 ps or more to spare. The default
draw has no failing endpoint. The global route of the placed database
overflowed by 351,882 tracks on the default draw (row J: 558,296), but
by 534,651 and 540,518 on the other two: a mean of 475,684 over the
three draws, against 584,008 for row J's. Which wires left the spine was
not traced in this run.

5. Clock tree and global route of row B's default draw
======================================================

Run 025's tree stopped at its 25 ps guard with bank 4's clock pin 33.6
ps earlier than the bank's view asks. The tree now puts a delay buffer
(``BUFx12``, the tree's own buffer) before each bank pin that is earlier
than the guard, and as many more as the first one's measured delay
calls for; a first buffer that would leave the pin further off is taken
out again (that branch was not exercised in this run). On row B's
default draw (commit 39eaa65, run by the flow's own stages on a side
tree):

* One buffer, of 24.3 ps, before bank 7's pin, which went from 29.6 to
  5.3 ps off its view. Every bank pin then stood 155.0 to 172.5 ps ahead
  of the core registers' mean of 550.0 ps (view 149.7 ps, worst 22.8 ps
  off): the tree passes its guard, for the first time on the routed
  bank's views. The core registers' clock arrives 534.0 to 663.3 ps
  after the source (spread 129.3 ps; run 025: 63.3 ps); 14 delay
  buffers bring ``reg_clk`` to -3.0 ps of ``core_clk`` at the crossing
  registers.
* After the tree's repair: slow setup -170.3 ps and -9.3 ns (row J with
  the first pass's guard: -124.5 ps and -23.6 ns), fast setup +85.4 ps,
  hold +20.3 ps slow and +5.4 ps fast, 2,651 pins over the 110 ps
  transition that the repair aims at; the cell check passes (no SLVT
  cells; hold buffers 14,762, 8.38% of cell area, against 10%).
* The flow's global route after the tree overflows by 409,348 tracks
  (run 025 row J: 519,715), 232,887 over 115%, and stops as the flow
  requires: 2,833 nets must cross the spine under column 1, between
  x = 221 and 270 um, where the router counts 1,735 tracks.

The late end of the core registers' spread after the tree (663.3 ps,
113.3 ps after the mean) is the response port register, whose 267 bits
stand behind their own clock gate, an ``ICGx1`` whose output slews at
194.3 ps. (That was read from the repaired tree by a script kept outside
the repository, which estimates clock wires as the platform does, not on
M5 as the flow's tree does: it put the register 130 ps after the mean,
a figure given in an earlier commit message that the flow's own does
not bear out.) The tree's log asks for a skew bound of about 65 ps, since its
reserve for routing (54 ps) takes up the 25 ps given. With a bound of
65 ps on the same placement the register spread fell to 100.2 ps, the
bank pins stood 150.1 to 165.8 ps ahead of the register mean (worst
16.1 ps off, one delay buffer before bank 5), but setup after the repair
was -207.2 ps and -20.9 ns (row B: -170.3 ps and -9.3 ns), so the bound
was left at 25 ps.

Every one of the top's eleven clock gates drives 256 to 512 registers,
and as ``ICGx1`` cells they are too weak for it. With every gate made an
``ICGx4`` before the tree (commit 2e2eb17, on the same placement) the
tree balances the gated branches against the rest, at a mean latency
122 ps higher, but the response port register's gate still leaves its
registers 41.4 ps after the mean. The tree's check now moves such a gate
up the tree: its clock comes from the net of the buffer further up
whose arrival comes nearest to making up the difference, and the move
is taken back if its registers come no nearer the mean (commit
d1dd6b0). That gate went to the tree net clknet_13_8__f_clk, and its
registers to 22.9 ps after the mean. The three trees compare as
follows:

=============================================  ==============  ==============  ==============
Figure                                         ICGx1           ICGx4           ICGx4, gate
                                                                               moved
=============================================  ==============  ==============  ==============
core registers' clock, slow (ps)               534.0 to 663.3  659.4 to 734.1  659.4 to 715.3
spread (ps)                                    129.3           74.7            55.9
latest register after the mean (ps)            113.3           62.1            43.6
bank pins, worst off the view (ps)             22.8            23.0            22.7
delay buffers before bank pins                 1               0               0
slow setup after the repair (ps, ns)           -170.3, -9.3    -141.4, -14.0   -99.2, -16.6
fast setup after the repair (ps)               +85.4           +78.9           +113.0
hold after the repair, slow and fast (ps)      +20.3, +5.4     +8.4, 0.0       +19.2, +1.2
hold buffers, share of cell area               8.38%           6.70%           7.00%
global route after the tree, overflow          409,348         380,867         396,181
nets across the spine under column 1           2,833 (1,735)   2,858 (1,731)   2,843 (1,735)
=============================================  ==============  ==============  ==============

The ``ICGx4`` gates and the gate move are kept. The tracks that the
router counts across the spine are in parentheses. The last column was
made again on main at commit d1dd6b0 by ``make cts-llc_slice`` on 8
threads, with the same figures to the picosecond.

6. What fills the spine
=======================

Row C asked whether the repair buffers crowd the spine. At row B's
placement, the 48 by 12 um stretch of spine where the route after the
tree stops holds 2,527 cells (314 um2 of its 581 um2), 1,893 of them
buffers of the timing-driven placement's repair, and the placement as a
whole holds 28,073 such buffers, 15,818 of them in the spine and 19,025
driven by another. The timing-driven placement kept its repair at an
overflow of 0.24 (+59.6% of cell area). Row C keeps none of it: 12,063
such buffers were left (6,668 in the spine), but the placement missed
by 152.9 ps, and its global route overflowed by 696,999 tracks, twice
row B's. The buffers are not what fills the spine's tracks, and row C
was not kept.

The same attribution as run 025's (horizontal global-route guides on
M2, M4 and M6 inside the spine between x = 200 and 650 um, each net
traced to its source, by a script kept outside the repository) was made
on row B's default draw. The spine there carries 392,567 um of wire
(run 025 row A: 507,963), shared as follows:

=================================================  =======
Source of the spine's horizontal wire              Share
=================================================  =======
return column registers and their queue and port   26.6%
writeback columns, halves and line select          22.4%
lookup write data to the column copies             20.2%
fill data to the column copies                     10.5%
scan enable buffer tree                            5.1%
lookup address and control                         4.9%
rest                                               10.4%
=================================================  =======

Row D held the response queue's lanes in the centre channel, between
columns 1 and 2 and under the response port, instead of the channel
between columns 2 and 3, so that no column's return beats would pass
under two columns on their way. The first global placement stopped: the
lanes took the sites of the request checks' unit region there, whose
cells then needed 107.4% of what was left (GPL-0301). The centre
channel's regions would have to move first, so row D has no figures.

Row E let the long nets use M4 as well as M6 and M7, so that the
spine's M4 tracks would take part of the M6 overflow. The placement
missed by 105.2 ps and the global route overflowed by more (403,730
tracks, 241,827 over 115%), so the long nets stay on M6 and M7.

The horizontal overflow lies in the spine under columns 1 and 2, and the
vertical overflow on M7 over the south banks just under it, where wires
climb out of the spine. Together the four wide data paths (return,
writeback, write data, fill) make up about four fifths of the spine's
wire, so a route that closes needs fewer or narrower such buses across
the inner columns, which is an RTL and floorplan matter, not a setting.

7. Scan, equivalence and floorplan
==================================

Row B's placed database was written out as a netlist and shifted by
``make scan-sim-llc_slice TOP_SCAN_NETLIST=...``: SCAN PASS, 16,605 flops
on 16 chains, 400 bits checked on each; the copy with the thousandth
scan input tied low failed with 215 errors. The top's synthesized
netlist of the present RTL was proved equal to it (``make
equiv-llc_slice``, equivalent). The floorplan check passes on row B
(aspect 2.498, widest channel 11.95 um, 16,605 scan flops, every one on a
chain). The sign-off gate-level check alone (``--only gatesim``) passed
12 of its 13 items on the present RTL's netlist; the item of the routed
netlist errors, because the top has no routed netlist.

8. Mutants
==========

The top's sign-off run of lock, design, bench, coverage and mutants on
row A's RTL (the present RTL) passed: bench 16 of 16 with 2.000 cycles
per line, coverage 3 of 3, and mutants 26 of 30 caught in the draw over
all logic (3 more proved equivalent; at least 85% needed) and 19 of 20
in the control draw (at least 70%), in 1,432 s on 3 threads beside the
placements. The survivors are the four listed in the README for the
draw over all logic, and in the control draw the writeback buffer's
half select inverted after ``show_next`` (``llc_wb_buf``, in bank 1),
which survived on run 025's RTL as well.

A check of the request slots beside a failed fill was then added to the
evict run (the testbench's commit 4f0d7fc). The bank's sign-off run of
lock, design, bench and mutants on it passed: bench 15 of 15, mutants
28 of 30 in the draw over all logic (1 more proved equivalent) and 19 of
20 in the control draw (2 more proved equivalent), in 348 s on 12
threads. The fill buffer's error gate before an install, a survivor on
run 025's RTL, is now caught; the writeback buffer's entry capture, the
line buffers' busy flag and the writeback buffer's set for free entries
still survive, for the reasons given in the README.

9. Open
=======

* The spine still overflows: after the tree, 2,833 nets must cross it
  under column 1 where 1,735 tracks are counted. The return column
  registers' wires to the queue and port, the fill paths and the write
  data to the column copies are what is left in it (run 025's
  attribution); fewer wide top buses are needed there.
* Setup after the tree's repair misses by 99.2 ps (-16.6 ns) on
  placement parasitics, and the 110 ps transition was not reached on
  2,620 pins.
* The chains now reach 1,103 flops, three over the plan's "about 1,100".
