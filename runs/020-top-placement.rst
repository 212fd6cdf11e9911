.. ===========================================================================
.. 020-top-placement.rst : top placed after the return and write port changes
.. ===========================================================================

===========================================================
Run 020: top placed after the return and write port changes
===========================================================

1. Setup
========

This run starts from the final placement of run 018 (-331.9 ps,
-116.7 ns, 1,179 failing endpoints) on the final bank abstract, with the
die of 848.304 x 339.576 um. Every row was made by
``make place-llc_slice`` on 6 threads, with the bank abstract taken as
it stands. WNS is at the slow corner in ps and TNS in ns. Failing counts
the endpoints below zero, and cells are the placed standard cells with
taps and repair buffers.

2. Causes
=========

Run 018 left the following groups.

* The response port register took the empty bypass, selected by
  ``empty_q`` at (629, 242) among the queue's pointers, and the head
  beat, read through a select of 11 entries spread from x = 419 to
  846 um (-331.9 ps).
* The write port's skid and port registers, 600 flops along the south
  edge gap from x = 98 to 658 um, took their load enables from
  ``cap_valid_q`` at (247, 2) (-297.4 and -235.4 ps, 243 endpoints).
* The return unit's error ID line failed on its reset from
  ``return_rst_n``, a net that also reaches the rest of the unit
  (10 endpoints, -211.7 ps).

3. Changes
==========

None of the changes below moves a port edge or rate.

* The response queue was rebuilt as a queue that shifts towards a head
  entry, with a skid register between it and the port (rows 1 and 2).
  Each entry chose between its upper neighbour and the arriving beat from
  its own fill bit, and the queue moved whenever the skid register was
  empty, so ``rsp_ready`` reached only the skid and port registers. It
  was dropped, as described in section 4.
* The port register's bypass is picked by ``port_empty_q``, a copy of
  ``empty_q`` loaded with the same value and held in the response port
  box. The queue keeps its head and tail pointers.
* The error read and ID lines of the return unit (72 flops) take no
  reset, because they count only with ``error_line_q``, which keeps its
  reset.
* The write port's skid and port registers are clock-gated by their
  loads, like the response port. The port's choice of the skid register
  comes from five copies of ``skid_valid_q``, one for each quarter of the
  data and one for the address, last, bank and entry fields.

Both copies have their own assertion of equality with the register they
copy, and each assertion was seen to fail in the simulator on an RTL
copy whose register was left unloaded (the empty copy in
``backpressure``, the skid copies in ``backpressure`` and ``evict``).

Synthesis of the final netlist gave 44,799 cells and 16,087 registers,
against 45,033 and 16,081 in run 018.

4. Result
=========

The following table gives each placement in order.

=====  ==================================================  =======  =======  =======  =======
Row    Change                                              WNS      TNS      Failing  Cells
=====  ==================================================  =======  =======  =======  =======
018    base                                                -331.9   -116.7   1,179    111,618
1      shifting queue and skid register, error lines       -871.8   -275.2   1,863    119,888
       without reset, write port clock-gated
2      1 with the skid register in the response port       -771.0   -763.4   4,230    121,517
       box, widened to 158 um
3      queue of run 018 with the empty copy in the port    -352.0   -196.3   1,712    121,422
       box, error lines without reset, write port
       clock-gated
4      3 without the write port's clock gates              -536.9   -373.7   2,444    115,681
final  3, made again                                       -352.0   -196.3   1,712    121,422
=====  ==================================================  =======  =======  =======  =======

The final row repeats row 3 exactly. Rows 3 and 4 differ only in the
write port, and the issue unit's groups, which no change touched, moved
between -352.0 and -506.9 ps (``lk_wdata``) across them, so single
figures again do not rank single changes. The changes are judged by
their own groups.

The error ID line left the failing groups in every row. The empty
bypass left them too in rows 3 and 4, but the port register still fails
by the head select, from ``head_hot_q`` at (631, 284) through the
entries to the pins (-341.1 ps in row 3, -522.1 ps in row 4), so the
port's worst slack did not improve.

With the clock gates (rows 1 and 3) the enable groups of the write port
are gone, and the port data fails only from the skid copies (30
endpoints, -284.4 ps in row 3). The gates took away the enable nets
that had held the write port's cap, skid and port registers together at
the south edge, and the placer spread them up to y = 336 um, so 60 ``mem_wb_data``
outputs fail (-334.0 ps) and the writeback column and mux registers
fail from ``line_select_q`` (-323.4 ps). Without the gates (row 4) the
enable groups came back at 325 endpoints and -536.9 ps.

The shifting queue failed on its select. Every entry moves on each pop,
so ``skid_valid_q`` drove 2,670 selects and enables, and the queue sat
150 to 300 um from the port at x = 290 to 760 um. Left free (row 1),
the skid register stood with the queue, and ``rsp_ready`` crossed to it
and back to the port valid (-424.7 ps). Boxed at the port (row 2), the
skid register took the pop with it, and the queue failed at 1,954
endpoints (-626.3 ps) and the head at -771.0 ps. A head that reads the
queue through a register one cycle ahead meets the same path as the
head select today, because it still reads an entry anywhere in the
queue within one cycle.

5. Failing paths
================

The final placement misses the 45 ps target by 307.0 ps. Its worst groups
are listed below (endpoint group, failing endpoints, worst slack ps)::

   u_issue.lk_wdata               365   -352.0   from u_issue.g_wdata[2].retry_lane_q
   u_return.port_beat_q           258   -341.1   from u_return.head_hot_q[6]
   mem_rd_addr                     37   -337.8   from u_mem_if.rd_addr_q[5]
   mem_wb_data                     60   -334.0   from u_mem_if.port_data_q[220]
   u_mem_if.line_select_q           2   -323.4   from u_mem_if.line_select_q[3]
   u_issue.retry_beat_q           111   -321.5   from u_issue.granted_index_q[1]
   u_mem_if.column_beat_q          30   -297.9   from u_mem_if.line_select_q[3]
   u_mem_if.port_data_q            30   -284.4   from u_mem_if.from_skid_q[3]

The response queue needs its storage within reach of the port, and no
structure tried here gets it there. The write port needs a placement
that holds its registers under the pins without taking the fill copies'
way to the columns, as run 018's row 10 found.

6. Checks and what was not checked
===================================

The equivalence check passed (exit 0) on the final netlist. All twelve
testbench runs pass in Verilator and in four states, the reset bench
sees no unknown control output, and the sign-off run's lock, design and
bench checks pass (16 of 16 bench items). The shifting queue of rows 1
and 2 passed the same testbench runs in Verilator and was not kept.
The top's mutant check on the final RTL catches 24 of 30 (3 more proved
equivalent), under the bar of 26, with the survivors of runs 013 and
018. The control draw catches 19 of 20.

Clock trees, hold and routing were not run on any of these placements,
and nor was the long-net check. The bank abstract was used as it
stands. ``make place-llc_slice`` wanted to synthesize and place the bank
again, because the bank's RTL checks, which synthesis leaves out,
changed on main after the abstract was made, so the abstract was named
as up to date for every row.

7. Decision
===========

The RTL of this run is not taken into the main line. Its final
placement is worse than run 018's in worst slack, total slack and
failing endpoints, and the write port's clock gate moved its failures
to the port's outputs rather than removing them. The main line keeps
run 018's RTL, on which the README's figures stand. The empty-flag copy
and the error lines without reset cleared their own groups in every
placement and are the first candidates for the next round.
