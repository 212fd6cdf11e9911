.. ===========================================================================
.. 018-top-placement.rst : top placed on the final bank after its CAR fixes
.. ===========================================================================

=====================================================
Run 018: top placed on the final bank after CAR fixes
=====================================================

1. Setup
========

This run starts from the final placement of run 016 (-349.7 ps, -143.7 ns,
1,068 failing endpoints) on the bank abstract of run 015, with the die of
848.304 x 339.576 um. Every placement used the stock flow's stages with the
top's settings. Row 1 and the final row were made by
``make place-llc_slice`` on 6 threads. The other rows were placed two at a
time on 3 threads each, from copies of the settings under test, so their
figures come from the same stages and scripts. WNS is at the slow corner
in ps and TNS in ns.

2. Causes
=========

The groups of run 016 came from units that the placer had spread over the
die, far from their partners and pins.

* The CAR controller's lock, pending and mask vectors went from one
  register each to all eight banks. ``pend_q[6]`` stood at (629, 87), and
  its net ran west to (220, 87) and back east along the spine to bank 3's
  pin at (683, 175), arriving at 1,105 ps.
* The controller's own registers were split between the channel at
  x = 215 um (lanes, outcomes) and x = 425 to 630 um (phase, pending,
  closing, ways), so its internal paths crossed up to 300 um twice
  (``closing_q`` to itself -337.0 ps, lanes -302.9 ps).
* The snoop unit's queue stood at the west end of the spine (x = 60 to
  90 um), 440 um from its pins at x = 501 to 507 um on the north edge.
  ``snp_valid`` crossed to the queue's count and back to the register of
  ``snp_ready`` (-306.8 ps). The bank outcomes of bank 7 reached its
  outcome register at (10, 145) (-275.8 ps).
* The injection requests of the register unit reset from one flop at
  (428, 128), whose net reached a register at (38, 167) through a buffer at
  (670, 166) (-294.4 ps).
* The response queue's entries spread from x = 288 to 811 um over the
  whole height, so the head select went from the north edge to an entry at
  the south edge and back (-349.7 ps).

3. Fix
======

The RTL changes are the following. Neither changes a port edge or rate.

* The CAR controller computes the next state of its sequence in one block
  and loads it into its registers and into a copy of the lock, pending and
  mask vectors for each bank column. Both banks of a column take the
  vectors from their copy, which equals the register at every edge. The
  controller's own logic, the issue unit and the register unit keep
  reading the registers.
* The per-bank injection registers take the core reset from a copy per
  bank column, loaded from the register-domain core reset like the
  unit's own reset flop.

Synthesis gave 45,033 cells and 16,081 flops, against 44,889 and 15,981
in run 016. The 96 new flops are the column copies and the 4 others the
reset copies.

In the layout, three boxes in the centre channel hold the register unit
without its injection registers, the CAR controller without its column
copies, and the snoop unit above the request checks. They hold 109, 166
and 250 um2 of cells in 500, 472 and 520 um2. The register port keeps
about 900 ps after its 910 ps budgets for the 400 um to its pins.

4. Result
=========

The following table gives each placement in order. Failing counts the
endpoints below zero. Cells are the placed standard cells with taps and
repair buffers. Rows 1 to 10 are not kept, and row 10 was placed on 2
threads beside the mutant check.

=====  ==================================================  =======  =======  =======  =======
Row    Change                                              WNS      TNS      Failing  Cells
=====  ==================================================  =======  =======  =======  =======
016    base                                                -349.7   -143.7   1,068    111,633
1      CAR copies, CAR box, queue box in the spine,        -985.5   -962.7   4,002    122,290
       110 ps limit before and after setup repair
2      CAR copies alone                                    -296.4   -52.2    581      105,617
3      2 with injection reset copies, boxes for the        -468.5   -127.0   1,304    113,761
       register, CAR and snoop units, and a repeater
       at least every 150 um
4      3 with the queue box in the spine for global        -985.8   -670.3   2,763    128,427
       placement only
5      3 without the repeater spacing                      -331.9   -116.7   1,179    111,618
6      5 with the queue box in the north channels and      -686.8   -250.2   2,276    116,222
       the north edge gap for global placement only
7      5 with the queue selects in the response port       -577.8   -105.8   699      114,073
       box and a read port box
8      2 with injection reset copies (no new boxes)        -511.5   -66.2    504      103,374
9      8 with the CAR box alone                            -537.7   -98.2    975      112,553
10     5 with the write port's registers in the south      -970.0   -71.0    728      106,207
       edge gap under its pins for global placement only
final  5 by make on 6 threads                              -331.9   -116.7   1,179    111,618
=====  ==================================================  =======  =======  =======  =======

The final row repeats row 5 exactly. Rows 2 and 8 differ only in the four
reset copies, and rows 3 and 5 only in the step after detailed placement,
so their global placements match.
Placement moved the worst slack by up to 215 ps between such netlists,
and single figures do not rank single changes.

The changes are therefore judged by their own groups. The lock vectors
left the failing groups in every row with the copies. Without the CAR box
the controller's lanes failed in rows 2 and 8 (-142.0 and -259.1 ps), its
closing register in row 8 (-262.7 ps), and so did the paths into the
column copies,
from the register write in row 2 (-296.4 ps) and from the controller's
phase in row 8 (-383.6 ps). With the box only the grant from the issue
unit into the lanes failed, in rows 7 and 9 (-243.6 and -190.7 ps).
Without the snoop box (rows 1, 2, 8 and 9) the snoop port registers
failed by 162.7 to 503.2 ps and the outcome registers by 120.9 to
268.3 ps, the worst of each row.
With it only the issue unit's hold into the snoop state failed, in row 7
(-132.8 ps). The register unit's groups failed in rows 8 and 9 (down to
-260.7 ps at the injection registers) and in none of rows 3, 5 and 7.
The remaining groups (response port, memory ports, issue unit,
scoreboard) moved from row to row with the placement.

The response queue was boxed three ways and lost each time. Held in the
spine between the crossing-bus stages (row 1), its 1,660 um2 filled the
spine's centre, and repair buffers of other nets, which the legalizer
keeps out of region boxes, found no room there.
Taken away after global placement (row 4), the same box still pushed the
issue unit's data out of the spine (``lk_wdata`` -985.8 ps). In the north
channels and edge gaps (row 6) it filled them to 72% and the issue and
fill data paths failed instead. Holding only its selects at the port
(row 7) left the entries as spread as before.

The long-net limit of the bank (110 ps on the whole design) was tried
three times. Before setup repair (row 1) it put 16,765 buffers on 11,396
nets, and setup repair started at -1,028 ps, against -637 ps in row 2. A
placement with that limit and the CAR and snoop boxes started setup
repair at -1,430 ps and was stopped. Applied to row 2 after its repair,
it buffered 2,602 nets and cost 118 ps and 48 ns (-414.9 ps, -100.7 ns),
of which another setup repair won back 19 ps (-395.5 ps). None was kept.

5. Long nets
============

The long-net check was run on the placements below. Every net longer than
150 um fails its 110 ps limit in each of them.

=========================================  ============  ===========  ===========
Placement                                  Nets >150 um  Over 110 ps  Worst (ps)
=========================================  ============  ===========  ===========
016 final                                  855           855          1,690.4
2 with 110 ps repair after setup repair    799           799          560.2
3 (repeater at least every 150 um)         563           563          517.3
final                                      686           686          843.7
=========================================  ============  ===========  ===========

The repair's wire length limit cut the long nets from 686 (row 5, the
same global placement) to 563, but the rest cross a bank in a straight
line. For example a net from (420, 115) in the
centre channel to (628, 104) in the next channel crosses bank 6 over
208 um, where there are no rows. The repair places repeaters along that
line and finds no site, so it leaves them out. Such a net needs its
repeater in the spine or a channel, as the specification plans it (Long
wires), and the repair does not do that. The wire length limit also cost
137 ps of worst slack against row 5 and was not kept.

6. Failing paths
================

The final placement misses the 45 ps target by 286.9 ps. Its worst groups
are listed below (endpoint group, failing endpoints, worst slack ps)::

   u_return.port_beat_q          192   -331.9   from u_return.empty_q
   u_mem_if.skid_data_q          146   -297.4   from u_mem_if.cap_valid_q
   u_mem_if.port_data_q           97   -235.4   from u_mem_if.cap_valid_q
   u_mem_if.out_data_q            89   -232.1   from the fill copies
   u_return.queue_q              196   -231.4   from u_return.write_q
   u_issue.retry_beat_q           74   -221.1   from u_issue.retry_high_q
   u_miss_sb.valid_q               1   -220.9   from u_issue.slot_q
   u_return.error_id_line_q       10   -211.7   from return_rst_n

The response queue stays where run 016 left it, spread from x = 419 to
846 um, and its select of the empty bypass now starts in the east
channel. ``empty_q`` at (629, 242) reaches a mux at the south edge and
the port register under the north pins::

   u_return.empty_q/QN           (629,242)     61.5
   _052427_/Y                    (505,168)    329.9
   rebuffer51586/Y               (448,4)      819.6
   _053445_/Y                    (470,4)      897.4
   rebuffer51887/Y               (429,269)   1150.1   slack -331.9

The write port's load enable runs along the south edge gap from
``cap_valid_q`` at (249, 2) to 300 data registers between x = 98 and
658 um, and its buffer chain turns back twice on the way (-297.4 ps).

The queue needs about 2,500 um2 of rows within reach of the port, which
the centre of the die has only in the spine, and a box there keeps the
spine's repeaters out. The next step for it is an RTL structure whose
head does not select among entries spread over the die, for example a
queue that shifts towards a head next to the port, with its shift enable
registered so that ``rsp_ready`` still reaches only the port. It keeps
the nine-cycle hit latency but needs its own proof and tests, and was
not started in this run. Held under its pins for global placement
(row 10), the write port left the failing groups, but the fill data path
then failed by 970.0 ps, so the write port needs a placement that leaves
the fill copies' path to the columns free. The remaining reset groups of
the return unit want a reset copy like the injection registers.

7. What was not checked
=======================

Clock trees, hold and routing were not run on any of these placements.
The long-net check fails on every placement of this run, as listed in
section 5. The equivalence check passed (exit 0) on the final netlist. All
twelve testbench runs pass in Verilator and in four states, the reset
bench sees no unknown control output in 400 cycles, and the
sign-off run's lock, design and bench checks pass (16 of 16 bench items),
run on 3 threads beside a placement. The top's mutant check on the final
RTL catches 24 of 30 (3 more proved equivalent), under the bar of 26, with
the survivors of run 013: the ECC correction of bit 30, the reset values
of ``beat1_due_q`` and ``pending_valid_q``, the inverted data macro
clock, bit 10 of the uncorrectable counter and the way-2 reservation bit
of the CAR drain. The last sits in the drain check that feeds the CAR
next state, which this run gathered into one block, and it survived in
the same way before that change.

