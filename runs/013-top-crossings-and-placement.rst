.. ===========================================================================
.. 013-top-crossings-and-placement.rst : top placed after registering its crossings
.. ===========================================================================

=======================================================
Run 013: top placed after registering its die crossings
=======================================================

1. Setup
========

Every placement of this run used the bank abstract of a fresh bank
placement (bank at +32.4 ps at the slow corner), ``make place-llc_slice``
on 4 threads and the top's synthesis with the banks as black boxes. On
that abstract the netlist of run 011 placed at -936.9 ps and -901.3 ns
(the base row below), against -820.1 ps on the abstract of run 007. Each
RTL change passed all twelve testbench runs and 55 to 99 more runs on
seeds 3 to 11 before it was placed. Two layouts were placed side by side
from a copy of the work tree in the build folder, and the flow is
deterministic: the final netlist placed twice gave the same figures.

2. Causes
=========

The worst groups of the base placement, with their start, are given
below (endpoint group, failing endpoints, total slack ps, worst slack
ps)::

   u_car_ctrl.quiet_q             6     -5576.9   -936.9 from u_car_ctrl.pend_q
   u_mem_if.line_select_q         8     -5564.0   -893.3 from u_bank0/wb_valid
   u_xbus.stage2_data_q          78    -22563.2   -837.5 from u_xbus.stage1_data_q
   u_return.port_beat_q         265    -92252.2   -781.3 from u_return.column_beat_q
   u_miss_sb.cand_addr_q         37    -13294.6   -762.2 from u_miss_sb.cand_valid_q
   u_return.queue_q            2042   -438964.6   -743.0 from u_return.column_beat_q
   u_issue.new_class_q            2     -1372.7   -710.9 from req_addr[10]
   u_issue.lk_wdata              98    -12499.3   -672.1 from retry_lane_q

They have four causes.

* Decisions that took pins of all eight banks in one cycle: the CAR drain
  state (the reservations ANDed with the pending ways near each bank and
  merged back), the writeback line pick, beat count and readies from
  ``wb_valid``, and the snoop entries from the banks' outcome pins.
* Port inputs that reached wide enables or deep logic against their
  budgets: ``mem_wb_ready`` on 300 port and skid enables, ``req_valid``
  and ``mem_fill_valid`` on the port registers, ``req_addr`` through the
  CAR base compare and the class select, and the ready outputs ANDed with
  the core reset, whose tree spans the die.
* Stages whose two ends the placer could not put close: the request
  buffer took its write data from the lookup copy of column 0, which
  pulled that copy and 2,048 flops to the west edge, and the window
  checks compared with the CAR base at the east edge.
* Placement itself. Stage 1 of the crossing bus landed next to its west
  pins and stage 2 next to its east pins, 727 um apart. The first
  congestion step of the routability-driven global placement read the
  spine and channels at 3.4 times their target, inflated the cells there
  and raised the placer's wire length fivefold in one step. Every unit was
  then scattered to the die edges (the response queue from x = 4 to
  755 um, the request port registers at the south edge under pins on the
  north edge), and design repair added 28,000 to 33,000 buffers. After
  legalization the channels were 94% full.

3. Fix
======

The RTL changes are listed in the specification's top pipeline table.
In short:

* the CAR controller merges the reservations per way into a register,
  registers its pending flag and its lookup request, and the window
  misses arrive through two registers;
* each bank's writeback valid is registered as a waiting or a taken beat,
  the line is picked one cycle later with ready raised at the pick, the
  writeback port register loads only while empty, and the last beat's
  departure is registered before ``wb_done``;
* the request, fill and snoop port registers load without enables from
  their valids (the snoop port is a new register stage), the window
  class is registered per way, ``req_ready``, ``snp_ready`` and
  ``mem_fill_ready`` come from registers cleared a cycle ahead from the
  next reset value, and the CAR yield looks at a request that waited at
  the edge before;
* the request buffer takes its write data from the request port, keeps
  its own window base copy, marks same-line entries at allocation, and
  registers its line match, its CAR hold and the read candidate's match
  with the snoop lines; the snoop queue marks same-line entries and
  registers its outcomes;
* the credit take, the error event sums and the injection request get a
  register each (the injection two), and the fill controls one copy per
  bank column.

The hit latency stays 9 cycles and the sustained rate 2.000 cycles per
line. Port rates that change: the memory writeback port and the snoop
response register pass at most one beat or response every second cycle,
the rate at which a bank shows beats and lookup slots come; a memory read
waits one cycle after its candidate is loaded.

In the layout, each crossing-bus stage is held in an 80 um box centred
on the channel between its outer and inner bank column (about 190 um from
its pins, 375 um between the stages), the registers of the request port's
line and window checks are held in a small box in the centre channel
about 100 um under the north pins, the top is placed without
routability-driven inflation, and each column's scan pins sit under its
banks' scan pins.

4. Result
=========

The following table gives every placement at the slow corner in order.
Cells are the placed standard cells with taps and repair buffers. Rows
marked "side" were not kept.

=====  ========================================================  ========  ========  ========
Run    Change against the row before (or the row named)          WNS ps    TNS ns    Cells
=====  ========================================================  ========  ========  ========
base   netlist of run 011                                        -936.9    -901.3    122,710
1      drain, writeback pick, retry data, base copy, counters,   -663.8    -215.5    109,404
       crossing-bus boxes
2      writeback port, credit take, pending flag, snoop port,    -354.5    -201.8    112,652
       readies from registers, window-miss register
side   2 with request and response port registers held at the    -573.7    -185.3    --
       north end of the centre channel
3      request class split, line match per entry, buffer base    -379.4    -248.9    112,882
       copy, snoop response register, two injection registers
4      candidate's snoop match and snoop outcomes registered     -555.3    -238.1    111,651
side   4 with request and snoop port registers held              -858.8    -626.1    --
5      4 placed without routability-driven inflation             -227.7    -44.0     97,581
6      same-line marks, CAR hold register, port registers        -146.8    -5.4      97,431
       without enables, fill bank decode
side   6 with fill controls per column and window match per      -507.5    -21.3     --
       slot
side   6 with scan pins under the banks' scan pins               -165.6    -9.3      --
8      6 with those scan pins and the class registered per way   -105.5    -5.0      96,319
9      8 with mem_fill_ready from a register, window match per   -152.4    -2.3      --
       slot and a one-hot read candidate
10     9 with fill controls per column                           -69.6     -0.99     97,865
side   10 with port-side copies of the buffer lines and the      -112.1    -1.84     --
       base
side   10 with the request port compares split in halves         -152.8    -3.54     --
side   as above, with the read search's late slots registered    -113.0    -1.82     --
final  10 with the request port's check registers held in the    -65.9     -0.66     98,262
       centre channel under the north pins
side   final with the port-side copies of row 10's side row      -130.2    -9.14     --
       held with them
=====  ========================================================  ========  ========  ========

The synthesized top grew from 44,364 cells (15,232 flops) to 44,620
cells (15,531 flops). Of the placed cells 53,137 are buffers and
inverters (4,756 um2), against 77,574 (8,511 um2) in the base placement,
and the placed standard-cell area fell from 16,610 to 12,920 um2.

Results move by up to 400 ps between placements of netlists that differ
in a few registers, because each change moves the whole placement. The side
row after row 6 lost 360 ps with two changes that later helped, and
both side rows with port regions lost against their free siblings, as
the regions of run 010 did. Single figures of this table therefore do not
rank single changes.

5. Failing paths
================

The final placement misses the 45 ps target by 20.9 ps with 26 failing
endpoints. Its groups are::

   u_miss_sb.check_match_q        4     -250.0    -65.9 from req_addr[30]
   u_issue.new_window_q           1      -58.0    -58.0 from req_addr[30]
   scan_out                       5     -102.7    -26.6 from u_bank2/scan_out[2]
   u_mem_if.ready_q               8     -165.4    -25.8 from mem_wb_ready
   u_issue.new_class_q            2      -39.1    -25.2 from req_addr[9]
   u_return.port_beat_q           2      -13.7    -11.2 from u_return.empty_q
   u_bank0/scan_in                2      -18.0     -9.5 from scan_in[1]
   u_return.used_q                1       -7.6     -7.6 from rsp_ready
   u_snoop.snp_ready_q            1       -3.4     -3.4 from snp_valid

The two worst are the request port compares of the request line with the
four request buffer lines and of the window base. Their registers now
stand about 100 um under the pins, but their compare logic stays next to
the request buffer and the base copy at the south end of the centre
channel, so each path runs from the north pins down the channel and back
up, after the 410 ps port budget::

   req_addr[26]                        416.6
   input352/Y           (324,302)      446.2
   rebuffer63813/Y      (378,49)       669.1
   _074980_/Y           (379,41)       794.8
   check_match_q[0]/D   (378,200)      908.8   slack -63.3

Copies of the buffer lines and of the base next to the port did not move
that logic, neither held with the registers nor free, and compares split
in halves left the registers at the south end (side rows after row 10).
The scan outputs are functional-mode paths from the banks' chain ends to
pins 157 um away, and ``mem_wb_ready`` still reaches the bank readies
through the beat count.

6. What was not checked
=======================

Clock tree, hold and global routing were not run, so the congestion
that routability-driven placement reacted to is unchecked, and the
effect of placing without it must be confirmed by the router. Only
placement timing at the slow corner was read. The final netlist was
proved equal to its RTL (equivalence exit 0), and all twelve testbench
runs pass in two and in four states. The top's floorplan check passes on
pins, layers, orientations, aspect ratio and scan flops, and fails on its
widest channel, 12.10 um against 12 um. The base placement fails the same
way, so that figure comes from the bank abstract or the bank positions,
not from this run's changes, and it was left open. The early sign-off
run, the mutants and coverage were not run on the final netlist, and the
README picture was not drawn again.
