.. ===========================================================================
.. 001-first-synthesis.rst : first synthesis of the bank and the top
.. ===========================================================================

========================================
Run 001: first synthesis of both levels
========================================

1. Result
=========

The bank and the top were synthesized at the slow corner (SS, LVT and RVT,
``LB_ENTRIES`` = 2) as soon as the RTL of both levels compiled. The top was
built with ``llc_bank`` as a black box. The figures below are from the second
bank run, after the fix in section 2.

=========  ======  ======  =================  ======================
Level      Cells   Flops   Slack by estimate  Worst and total, ideal
=========  ======  ======  =================  ======================
llc_bank   18,671  4,986   +4 ps              -25.8 ps, -254 ps
llc_slice  37,879  10,674  +4 ps              -21.1 ps, -121 ps
=========  ======  ======  =================  ======================

The estimate is the synthesis step's own layout estimate (wires, clock tree,
port buffers). The ideal figures time the netlist with ideal clocks and wires
by fan-out alone. Hold is not timed by synthesis.

2. Port delays counted from the clock source
============================================

The first bank run missed the clock by 14 ps, and its latest path ran from a
writeback data register (``u_wb_buf.wb_data[1]``) straight to its output
port, arriving at 91 ps and needed at 77 ps. The report lines are kept in
``tools/logs/001-first-synthesis.txt``.

The output budget leaves 332 ps after the clock edge (909 ps less 550 ps of
port delay and 27 ps of uncertainty), but the estimate needed the data at
77 ps. Without a latency in the constraints, the estimate counts port delays
from the clock source and takes the depth of the tree off every output (and
more behind the line-buffer clock gates). The budgets are meant to count from
the mean clock arrival at the registers, which the constraints express with
``at_mean_arrival`` once a tree exists. The synthesis script now sets a zero
clock latency after reading the constraints, so both views agree.

The following table compares the two bank runs. The bank RTL was still
being edited between them (the second has 14 registers fewer), so only the
port figures compare cleanly.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Cells                          19,012      18,671
Slack by estimate              -14 ps      +4 ps
Worst slack, ideal             -68.0 ps    -25.8 ps
Total negative slack, ideal    -2,306 ps   -254 ps
Output port slack, estimate    -14 ps      +147 ps
=============================  ==========  ==========

3. Long paths
=============

The worst bank paths by the ideal report ran from the tag macro output
through the parity check and compare into ``u_tag_pipe.pending_row_q``
(-32 ps, about 20 cells after the macro's 240 ps clock to output with its
10% derate), and from ``plru_set_q`` through the PLRU row read into
``u_plru.tree_way_q`` (-68 ps in the first run). The bank RTL was changed for
both, and the later runs in run 002 meet the clock by the estimate.

At the top the worst path runs from ``u_miss_sb.search_q`` through the
rotating scoreboard search and the snoop address compare into
``u_mem_if.rd_addr_q`` and ``u_miss_sb.sb_sent_q`` (29 to 31 cells). It met by
4 ps here and misses by 23 ps in run 002.

4. Not checked
==============

OpenSTA on the bank netlist with the functional constraints and no wire
load gave +65.6 ps setup, which confirms only that the constraints read
cleanly in the sign-off timer. Hold at the bank inputs shows -11.5 ps at SS
before any repair, which is left to the layout flow.
