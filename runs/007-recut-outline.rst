.. ===========================================================================
.. 007-recut-outline.rst : both levels placed on the recut outline
.. ===========================================================================

==============================================
Run 007: both levels placed on the recut outline
==============================================

1. Setup
========

Both levels were placed from the netlists of 08:27 (bank, 22,403 cells) and
08:30 (top, 35,293 cells with the banks as black boxes) on the outline of
run 004: bank die 174.96 x 141.75 um, top die 759.84 x 303.936 um. The top
used the abstract of this bank placement. The top's setup repair after
detailed placement was bounded to 20 passes, because in run 006 it ran for
over ten minutes without gaining slack.

2. Result
=========

The following table gives the placed figures at the slow corner.

=========  ===========  ===========  ===========  ========  ===========  ==========
Level      WNS ps       TNS ps       Cells        Area um2  Utilization  Crowding
=========  ===========  ===========  ===========  ========  ===========  ==========
llc_bank   -20.4        -862         38,497       5,078     53.2%        1.90 / 1.43
llc_slice  -1,082.5     -2,214,720   108,221      15,070    --           1.38 / 1.20
=========  ===========  ===========  ===========  ========  ===========  ==========

Cells and area are the standard cells with taps, without the macros or the
banks. Crowding is the placer's estimate for the most crowded 5%, horizontal
and vertical. The floorplan check passed at both levels (top aspect ratio
2.500, widest channel 12.00 um), and so did its negative test and the early
sign-off run on the bank's placed DEF.

3. Failing paths
================

The bank's worst paths start at the ``lk_valid`` port and end at
``u_plru.group_row_q[*]`` (-20.4 ps), an input that reaches the PLRU rows
before any bank input register. The bank meets the placement target of
-45 ps.

The top misses by far more than placement can recover. Its worst groups, by
total slack, are::

   u_return.queue_q[][]          2937  -2066697.8  -1512.6  from u_return.column_valid_q[]
   u_return.column_beat_q[][]     595   -315559.0  -2938.7  from u_bank3/rd_valid
   u_issue.retry_beat_q[]         256   -275897.9  -1873.7  from u_issue.granted_index_q[]
   u_issue.lk_wdata[]             256   -175219.3  -1395.1  from u_issue.slot_q
   u_bank3/lk_wdata[]             256   -142524.2  -1235.5  from u_issue.lk_wdata[]

(taken from the placement of 08:17 on the same outline; the placement of
08:38 reads -1,082.5 ps worst). Each is one register that selects or enables
hundreds to thousands of flops along the spine, or a 256-bit bus from the
spine centre to the banks at the ends of the die, and went back to the RTL.

The top netlist pipelined for this floorplan (09:04, 35,158 cells) placed at
-1,048.2 ps and -2,109 ns (row ``007-llc_slice-0904``). Its worst groups are
the same: ``u_return.queue_q`` from ``u_return.column_valid_q`` (-712 ps),
``u_return.column_beat_q`` from ``u_bank0/rd_valid`` (-1,048 ps),
``u_mem_if.cap_data_q`` from ``u_mem_if.line_select_q`` (-835 ps) and the
banks' ``lk_wdata`` from ``u_issue.lk_wdata`` (-716 ps).

4. What was not checked
=======================

No hold, clock tree or global routing was run, so the crowding is only the
placer's estimate. The bank's estimate rose from 1.56 to 1.90 with the
narrower channels and the newer netlist, and must be confirmed by the router
before the outline is frozen.
