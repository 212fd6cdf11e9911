.. ===========================================================================
.. 016-top-placement.rst : top placed after its port and reset fixes
.. ===========================================================================

==================================================
Run 016: top placed after its port and reset fixes
==================================================

1. Setup
========

This run starts from the top of run 014 (-442.3 ps, -79.2 ns) and fixes
its long paths in the RTL and in the top's placement boxes. Rows 1, 2 and
the side row were placed on the bank abstract of run 012, like run 014.
The final row was placed on the wider bank of run 015 (197.136 x
159.57 um) with the top's die of 848.304 x 339.576 um, so its figures
are not directly comparable with the rows above it. Every placement used
``make place-llc_slice`` on 6 threads. WNS is at the slow corner in ps
and TNS in ns.

2. Causes
=========

The worst groups of run 014 had five causes.

* ``rsp_ready`` was the load enable of the 267 response port flops, which
  the placer had spread from the north pins down to the south edge. Its
  path ran through 20 buffers to -442.3 ps.
* The core reset came from one flop at the south edge (542, 4) and reached
  about 750 gates all over the die. Twenty-seven groups failed from it,
  among them the CAR controller's phase, mask, lock and lane registers and
  the scoreboard's window and candidate registers. At ``lock_q`` it
  arrived at 843 ps, before four gates of logic::

     core_rst_n$_DFF_P_/QN         (542,4)      68.8
     rebuffer27706/Y               (379,22)    261.0
     rebuffer35188/Y               (374,292)   472.4
     rebuffer59835/Y               (194,281)   641.0
     rebuffer27708/Y               (196,23)    843.3
     u_car_ctrl.lock_q[5]/D        (194,60)   1041.3   slack -193.6

* The request port's line, window and class checks compared the pins
  with registers that stood next to their sources at the west and south
  edges (the buffer lines, the window base copy and the way classes), and
  the compares went with them. Each path ran from the north pins to the
  west edge and back to its register under the pins (-364.1, -308.9 and
  -232.1 ps).
* The fill beat register stood next to the memory pins at (144, 2), and
  column 3's copy 730 um away at (750, 130) (-306.3 ps, 37 buffers).
* In row 1 ``mem_rd_ready`` reached the read candidate's load and search
  through the read port's take (-234.0 ps at ``cand_addr_q``).

3. Fix
======

The RTL changes are the following. None changes a port edge or a port
rate that the interface specification states.

* The response port register is clock-gated by its free flag through the
  ``llc_clock_gate`` wrapper, as the crossing bus and the request buffer's
  write data are. ``rsp_ready`` now reaches one gate enable, the valid
  and the queue pointers.
* Each top unit and each bank column has its own copy of the core reset
  flop, and the issue unit one more per column for its lookup registers
  and bank valids. All load the register-domain copy, so they are equal
  at every edge and the reset edges are unchanged.
* The fill beat register has a copy for each half of the die.
* The request port compares with a copy of each buffer entry's line,
  loaded from the port register with the entry, and with a window base
  copy of its own.
* The memory read port register loads only while empty, so
  ``mem_rd_ready`` reaches only its valid. Reads already left at most
  every second cycle, because a new candidate waits a cycle for its snoop
  check. Under backpressure a read can now wait one cycle longer, which
  the interface leaves free.

In the layout the request checks' box, 30 um high, also holds the copies
they compare against and the cells next to them, the response port
register is held in the north edge gap under its pins, and the two fill
beat copies are held in the south 60 um of the channel between columns 0
and 1, next to the memory read pins.

4. Result
=========

The following table gives each placement in order. Failing counts the
endpoints below zero. Cells are the placed standard cells with taps and
repair buffers. The side row was not kept.

=====  ===============================================  =======  =======  =======  =======
Run    Change against the row before                    WNS      TNS      Failing  Cells
=====  ===============================================  =======  =======  =======  =======
014    base                                             -442.3   -79.2    594      96,801
1      response gate, reset copies, fill copies,        -337.0   -14.0    228      98,871
       check copies
2      read port loads while empty, boxes for the       -198.2   -22.5    312      102,310
       checks with their copies, response port and
       fill port
side   2 without the response port box                  -369.7   -113.9   1,087    108,299
final  2 on the bank of run 015                         -349.7   -143.7   1,068    111,633
=====  ===============================================  =======  =======  =======  =======

Synthesis gave 44,836 cells (15,981 flops) for row 1 and 44,889 for the
rest, against 44,620 (15,531) in run 014. The 450 new flops are the fill
copy, the check copies, the base copy and the reset copies.

The reset and ``rsp_ready`` groups left in row 1, and the request checks,
the fill port and the read candidate in row 2. The response port's box
cost its own paths (row 2 has 86 endpoints from the queue's head select
at up to -198.2 ps), but the same netlist without it placed at -369.7 ps
and 1,087 failing endpoints, because the whole placement moved. As in run
013, single figures do not rank single changes.

5. Failing paths
================

The final placement misses the 45 ps target by 304.7 ps. Its worst groups
are listed below (endpoint group, failing endpoints, worst slack ps)::

   u_return.port_beat_q          161   -349.7   from u_return.head_hot_q
   u_bank3/lock_pend               8   -342.0   from u_car_ctrl.pend_q
   u_miss_sb.cand_addr_q          34   -341.9   from u_miss_sb.search_q
   u_return.used_q                 3   -340.4   from u_return.error_line_q
   u_car_ctrl.closing_q            8   -337.0
   u_car_ctrl.pend_q               8   -328.6
   u_car_ctrl.lane_done_q         32   -302.9   from u_car_ctrl.phase_q
   u_mem_if.out_data_q            92   -297.6   from the east fill copy

The response queue's 2,937 flops are spread from x = 288 to 811 um and
over the whole height, so the head select of the port register runs from
the north edge down to an entry at the south edge and back::

   u_return.head_hot_q[0]/QN     (597,336)     52.1
   rebuffer29808/Y               (586,170)    337.7
   rebuffer29793/Y               (426,12)     672.8
   _053751_/Y                    (428,9)      881.9
   rebuffer38146/Y               (429,305)   1188.9   slack -349.7

The next step for the return path is a box for the queue next to the port
register, which run 013 lost with the queue's enables of that time. The
CAR controller's lock vectors go from one register to all eight banks
and the request ports, and copies of them per bank column would shorten
those paths without a change at the ports. Any further register on the
return path would move the hit latency of nine cycles, which the
interface specification fixes, and was therefore not made.

The wider die also lengthens every net. The long-net check added on the
main branch with the new bank (transitions of nets over 150 um against
110 ps) was not run on these placements, and the top's repair does not
yet limit its transitions as the bank's does.

6. What was not checked
=======================

Clock trees, hold and routing were not run on any of these placements,
so the clock gate's enable and gating checks were timed with ideal clocks
only. The equivalence check passed (exit 0) on the netlists of rows 1
and 2, and the final row places row 2's netlist. All twelve testbench
runs pass in Verilator and in four states, and the sign-off run's lock,
design and bench checks pass (16 of 16 bench items). The top's mutant
check was not run within the time of this run, so its score stands at 24
of 30 from run 013, under the bar of 26. The final placement's bank
abstract was rebuilt by the flow from the merged bank settings, and its
LEF is identical to the one delivered with run 015.
