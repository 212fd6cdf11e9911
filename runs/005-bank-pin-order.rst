.. ===========================================================================
.. 005-bank-pin-order.rst : return and writeback pins in the middle
.. ===========================================================================

===================================================
Run 005: return and writeback pins in the middle
===================================================

1. Cause
========

With the write data on the west half of the south edge and the return and
writeback data on the east half, the worst paths at placement ran from the
macros of column 0, at the west end, to the SEC-DED correction and the
output registers by the east pins. The writeback buffers, which load from
every column, were pulled east by the ``wb_`` pins as well. The histogram of
failing endpoints at the slow corner read::

   u_wb_buf.g_entry[].g_half[].stored_q[]     626   -26337.3 ps
   rd_data[]                                  204   -12372.7 ps
   u_wb_buf.tag_q[]                            55    -1808.7 ps
   rd_status[]                                  2     -311.0 ps

2. Fix
======

The pin groups were reordered west to east as fill, lookup, return, clock
and scan, writeback, outcome and write data, so that the return and
writeback data sit around the middle of the edge, under the centre of the
four columns. Fill data and write data enter at the two ends.

3. Result
=========

Both layouts were placed from the same netlist (07:17) with the same
settings, the old order in a scratch folder. The following table gives the
slack after the setup repair at the slow corner.

==============  ===========  ===========
Pin order       WNS ps       TNS ps
==============  ===========  ===========
data at east    -131.9       -7,415
data in middle  -86.6        -1,383
==============  ===========  ===========

The netlist of 07:23 placed with the new order reads -97.5 ps and -2,298 ps
(row ``005-llc_bank``), with 32,187 cells and 4,162 um2 of cell area. The
paths left start at the data macros and end at ``rd_status``,
``err_corr`` and ``err_uncorr`` (-87 to -76 ps), and at ``write_check_q``
from the write data select (-51 ps). Both are logic depth in one cycle and
went back to the RTL.

4. Other trials
===============

A port band gap of 16 rows instead of 32 gave -145.8 ps and -31.4 ns against
-165.6 ps and -9.5 ns on the netlist of 07:10, so the gap stays at 32 rows,
which also leaves more horizontal tracks between the columns. Loading the
SLVT libraries for the repair changed nothing (no SLVT cell was chosen), and
a higher repair effort gained 1 ps. Neither was kept.
