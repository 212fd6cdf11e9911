.. ===========================================================================
.. 006-top-first-placement.rst : slice top placed on the bank abstract
.. ===========================================================================

=============================================
Run 006: slice top placed on the bank abstract
=============================================

1. Setup
========

The top was placed from its netlist of 07:23 (38,043 cells with the banks as
black boxes) against the LEF and the slow and fast views of the placed bank,
each view written in a session of its own. The die is 840.24 x 336.096 um
(2.5:1), with every gap between banks and to the die edge at 10.8 um, except
the north and south edge gaps at 10.368 um. Setup was repaired after
detailed placement, as in the bank.

2. Result
=========

The following table gives the slack at the slow corner for the three
placements that were tried.

=============================================  ==========  ============
Placement                                      WNS ps      TNS ns
=============================================  ==========  ============
free                                           -846.4      -2,277.8
crossing-bus stages held in the west and east  -1,013.5    -2,646.2
as above, and issue with the scoreboard held   -2,354.0    -5,685.5
in the middle of the spine
=============================================  ==========  ============

With the stages free, the first stage of the crossing bus landed far from
its west pins (``xbus_in_data`` to ``u_xbus.stage1_data_q`` at -807 ps).
Holding stage 1 in the west third of the spine and stage 2 in the east third
removed those paths, as the plan places them, and is kept. Holding issue and
the scoreboard in the middle of the spine crowded the spine and made every
group worse, so it was dropped.

3. Failing paths
================

Most of the failing endpoints belong to a few groups, each with one source.
The lines below are from the kept placement (endpoint group, count, total
slack, worst slack, start)::

   u_return.queue_q[][]         2936   -874827.1  -769.4  from u_return.column_valid_q[]
   u_miss_sb.sb_addr_q[]         592   -338798.7  -652.1  from u_bank3/res_code[]
   u_return.column_beat_q[][]    561   -256304.4 -1013.5  from u_bank3/rd_valid
   u_mem_if.port_data_q[]        256   -171543.2  -968.7  from u_mem_if.line_bank_q[]
   u_return.port_beat_q[]        267   -120576.6  -803.1  from rsp_ready
   u_bank3/lk_wdata[]            187    -60849.7  -702.5  from u_issue.lk_wdata[]

Each is a single register or port that enables or selects a few hundred to
a few thousand flops spread along the spine and the edge gaps, so the
repair builds buffer chains of 400 to 700 ps. They went back to the RTL
(a registered ``rsp_ready`` or a pointer queue, a register on the bank
outcomes ahead of the scoreboard, and local copies of the selects).

The top's cells spread over every channel, since the spine alone (about
8,900 um2) cannot hold the top's 14,900 um2 of cells, taps and repair
buffers at the placement density.

4. What was not checked
=======================

Hold, the clock tree and global routing were not run, so no overflow is
given. The placer's own estimate put the most crowded 5% of the top at 1.41
times the horizontal routing target.
