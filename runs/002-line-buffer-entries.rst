.. ===========================================================================
.. 002-line-buffer-entries.rst : trial synthesis for LB_ENTRIES
.. ===========================================================================

==============================================
Run 002: trial synthesis of the line buffers
==============================================

1. Trial
========

``LB_ENTRIES`` sets the fill and writeback entries of each bank and the
scoreboard size of the top (eight times as many). Both levels were
synthesized from one copy of the RTL with the package default set to 1, 2
and 3 in a scratch copy of the package. The planned sizes are 23,000 cells
per bank and 16,000 at the top.

The following table gives the counts and the slack by the synthesis
estimate at the slow corner.

==========  ===========  ===========  ==========  ===========  ===========  ==========
LB_ENTRIES  Bank cells   Bank flops   Bank slack  Top cells    Top flops    Top slack
==========  ===========  ===========  ==========  ===========  ===========  ==========
1           15,407       3,963        +13 ps      36,120       10,361       +13 ps
2           18,416       5,083        +21 ps      37,875       10,682       -23 ps
3           21,245       6,207        +10 ps      41,003       11,003       -224 ps
==========  ===========  ===========  ==========  ===========  ===========  ==========

Each entry adds about 3,000 cells to a bank and about 2,000 cells to the top.
The bank's standard-cell area (total less the 13,901 um2 of its macros by
their Liberty area) is 2,352, 2,906 and 3,450 um2.

2. Slice as a whole
===================

The whole slice was synthesized flat once at ``LB_ENTRIES`` = 2 to count
every cell. It has 180,277 cells, of them 51,330 flops, and 140,415 um2 of
area with the macros, which is 0.90 of the planned 200,000 cells. The flat
build misses the clock by 34 ps through the same scoreboard path as the top
alone. The report lines of all builds are kept in
``tools/logs/002-line-buffer-entries.txt``.

3. Outcome
==========

By count, ``LB_ENTRIES`` = 3 comes nearest the bank's planned 23,000 cells (8% under,
against 20% under at 2). The top is more than twice its plan at every value,
because of its response and retry queues, so the count of entries cannot
bring it near 16,000. With eight banks the slice comes to about 211,000 cells
at 3 and 185,000 at 2, and the bank's standard-cell area, which is small
against its macros, grows by a fifth.

At 3 the top misses the clock by 224 ps. The path starts at
``u_miss_sb.search_q``, whose rotating search over 24 slots wraps in five
bits, and the memory read tag is the slot divided by 3 and its remainder.
At 2 the same search misses by 23 ps. The top's scoreboard must therefore be
re-pipelined at either value. Indexing its slots as ``{bank, entry}`` (32
slots, 8 unused at 3) removes the division. The package default was 2 when
this trial ran.

4. Not checked
==============

The testbench has not run at 1 or 3, and placement was run only at 2.

5. Choice
=========

At this trial ``LB_ENTRIES`` = 3 came nearest the bank's planned 23,000
cells. The bank was then retimed for placement (a raw read-data register per
column and a compare cycle that starts at the port edge), which added about
3,900 cells at every value: the retimed bank has 22,597 cells at 2.
``LB_ENTRIES`` therefore stays at 2, now 2% under the bank's plan, where 3
would be about 11% over it. The top exceeds its 16,000 at every value, by its
queues rather than by its line-buffer count, so it cannot steer the choice.
The whole slice comes to about 219,000 cells at 2.
