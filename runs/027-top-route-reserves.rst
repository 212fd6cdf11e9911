.. ===========================================================================
.. 027-top-route-reserves.rst : spine experiments, layer reserves, first route
.. ===========================================================================

=======================================================================
Run 027: the spine's loads, the upper layers' reserve, a detailed route
=======================================================================

1. Setup
========

This run starts from main at commit 25ab73e (run 026 row B: the top
placed at +3.5 ps, its tree at -99.2 ps). Placement rows were made by
``make place-llc_slice`` on 7 or 8 threads, rows that name the tree by
``make grt-llc_slice``, which places, builds the tree and routes globally
in about two minutes. WNS is in ps and TNS in ns at the slow corner.
"Overflow" is the global router's total over all layers. Rows marked
"placed" were routed globally on the placed database by the script kept
outside the repository that runs 023 to 026 used (30 congestion
iterations, the layers' reserves as named); rows marked "tree" are the
flow's own global route after the clock tree.

2. Rows
=======

The following table lists the rows. Row B is run 026's row B.

=====  ===================================================  ========  =========  =========  ===========
Row    Change                                               WNS       TNS        Overflow   Routed on
=====  ===================================================  ========  =========  =========  ===========
B      run 026 row B (main at 25ab73e)                      +3.5      0.0        351,882    placed
H      return and writeback beats merged per half of the    -46.0     -2.92      628,574    placed
       die (two registers of four banks each, in place of
       four of two; RTL)
H2     H, the column anchors reading a register's whole     -24.2     -0.03      509,800    placed
       input cone; draws 2 and 3                            -53.5     -2.24      499,938
                                                            -10.9     -0.07      576,304
L      H2, the write data copies and the half registers     -306.5    -102.7     1,191,382  placed
       held in lanes over the whole height of channels 1
       and 3
D      H2, the spine at most 45% full during the global     -273.3    -112.6     616,498    placed
       placement
R      B, M6 and M7 keep 10% for the global route instead   +3.5      0.0        169,862    placed
       of 25%
R0     B, M6 and M7 keep nothing                            +3.5      0.0        111,611    placed
T      B after its tree (run 026's kept tree), reserves     -99.2     -16.6      396,181    tree
       of 25%
TR     T, M6 and M7 keeping 10%                             -99.2     -16.6      214,071    tree
W      TR, the write data copies held within 40 um of the   -365.0    -274.0     472,693    tree
       spine in channels 1 and 3
S      TR, a spine of 11.88 um (44 rows) in a die 1.08 um   -320.4    -172.4     320,976    tree
       taller
=====  ===================================================  ========  =========  =========  ===========

Rows R, R0 and TR change only the global route, so their placement and
tree are row B's and row T's. No row was kept. The first pass of
section 7 (commit 04cee5f) was made on row T.

3. Rows H and H2: fewer return and writeback beats in the spine
===============================================================

After run 026 the return path kept a register under each bank column,
and the columns' beats ran side by side to the response queue, so two
beats of each path passed under each inner column. Row H merges the four
banks of each half of the die into one register (return: 534 fewer
flops; writeback: the column stage now merges four banks and the half
stage follows it, 586 fewer), keeping every pipeline depth. The top's
bench passed 16 of 16 at 2.000 cycles per line and coverage passed 3 of
3 on the changed RTL.

In row H the column anchors held both half registers under column 0 and
column 2, because the search for a register's bank pins stopped at the
first level of its input cone that reached a pin, where only the nearer
column's pins were seen. Row H2 reads the whole cone, and the half
registers were then left free (2,392 registers held instead of 3,512).
Over three draws H2 routed with more overflow than row B (mean 528,681
against 475,684) and placed worse (mean -29.5 ps against -0.3 ps). The
merged beats meet the other half's bank pins further from the banks, so
the banks' own read and writeback nets grew by about as much as the
merged beats saved. Neither row was kept.

4. What the overflow is made of
===============================

Every net named in the global router's congestion report was traced back
through its buffers to the register, port or bank pin that drives it,
and weighted by the overflow of the places it was named at (row H2,
placed, and row T, after the tree). The following table gives the shares.

=================================================  ========  ========
Source                                             H2        T
=================================================  ========  ========
write data, issue register to the column copies    16.7%     16.9%
return, bank pins through the column or half       24.8%     24.1%
registers, queue and port register
writeback, bank pins through the column, half and  25.5%     24.3%
capture registers
fill data, fill port to the column copies          14.2%     11.6%
scan enable tree                                   3.8%      4.4%
rest                                               15.0%     18.7%
=================================================  ========  ========

Each of the four wide buses takes a similar share, and no one of them
holds the spine. The repair buffers are not the cause either: a copy of
row H2 with every buffer taken out and the design repaired again on the
long nets' M6 and M7 values (21,162 buffers in place of 32,828) overflowed
as much (329,339 tracks over 115% against 328,311).

5. Rows L, D, W and S: other places for the cells
=================================================

Lanes over the whole height of channels 1 and 3 (row L) put the write
data copies and the half registers up to 150 um from their bank pins;
wire length and buffers grew, the placement missed by 306.5 ps and the
overflow doubled. Held within 40 um of the spine (row W), the copies
pulled the issue unit's logic apart and the placement missed by
365.0 ps. A density cap on the spine during the global placement (row D)
pushed its cells into the channels at -273.3 ps. The wider spine that
the 12 um channel limit allows (row S, aspect 2.490) drew a placement at
-320.4 ps. None was kept.

6. Row TR: the upper layers' reserve
====================================

The global router keeps a share of every layer's tracks in reserve for
pin access; the platform keeps 25% on every layer. M6 and M7 reach no
cell pin of the top, and its long nets are held to them by plan, so the
reserve there only stands for the vias that land on them. On row B's
placement the overflow on M6 and M7 alone was 280,644 of 351,882 tracks.
The following table gives the router's figures by layer after the tree.

=====  ==========  ==========
Layer  T (25%)     TR (10%)
=====  ==========  ==========
M2     45,009      41,460
M3     18,074      22,205
M4     46,658      42,977
M5     17,408      21,165
M6     116,203     34,379
M7     152,829     51,885
all    396,181     214,071
=====  ==========  ==========

The reserve is set in the global route's own hook
(``flow/llc_slice/route_layers.tcl``). Set at the floorplan through the
flow's router settings, it also reached the timing-driven placement,
which then drew another placement (+17.6 ps), whose tree missed by
93.5 ps and routed at 479,892 tracks over (692,250 at 25%).

7. Routed in full
=================

Rows TR and T were then routed in full with the overflow allowed: the
global route's repair on its own parasitics, then the detailed router on
8 threads until it stopped. TR took 15.5 minutes from the tree. T is the
first pass that the flow now makes (``make final-llc_slice
TOP_ROUTE_PASS=first`` at commit 04cee5f), 24 minutes from the floorplan
to the GDS, most of it in the hold repair on the detoured wires; it
repeated, to the violation, a run of the same settings given on the
command line. The detailed router stopped after its second round on
both, because the count had not fallen far enough to go on (the log
lines are in ``tools/logs``).

The following table gives the figures.

=================================================  ============  ============
Figure                                             TR (10%)      T (25%)
=================================================  ============  ============
slow setup WNS after the global route's repair     -879.7        -765.9
slow hold WNS after that repair                    -204.0        -155.0
violations after the first round                   4,108,769     4,129,363
violations after the second round                  1,357,383     1,312,425
shorts on M6 and M7                                805,598       793,648
=================================================  ============  ============

The reserve only moves the count from the global route to the detailed
route, so it was not kept. On T the violations by kind and layer were
(thousands):

==============  =====  =====  =====  =====  =====  =====  =====
Kind            M2     M3     M4     M5     M6     M7     vias
==============  =====  =====  =====  =====  =====  =====  =====
short           31.6   18.4   30.2   19.8   522.9  270.7  0
end of line     35.1   9.5    34.6   19.9   82.0   40.9   0
spacing         3.3    3.2    4.3    2.9    21.2   12.3   0
cuts            0      0      0      0      0      0      149.5
==============  =====  =====  =====  =====  =====  =====  =====

Of T's violations, 701,508 (53%) lie in the spine, and the densest
places are where the channels between columns 0 and 1, 1 and 2, and 2
and 3 meet it, where the router finds more nets than tracks. The spine
and its junctions carry more wires than the layers can take there,
whatever the reserve.

8. Sign-off and own checks on the first pass
============================================

Both levels were then made again from a clean build on another machine
at commit 2e63788: the bank by ``make final-llc_bank views-llc_bank
THREADS=8`` (6.4 minutes), the top by ``make final-llc_slice THREADS=8
TOP_ROUTE_PASS=first`` (57 minutes beside the bank's sign-off run). The
bank's final stage and the top's tree, global route and detailed route
gave the figures above to the picosecond and to the violation.

The bank's whole sign-off run (``make signoff-llc_bank`` with
``--record``, 6 threads, 57 minutes) passed 27 checks with run 019's
figures: setup +8.6 ps and hold +5.1 ps, 0 DRC violations in its sampled
windows, a drop of 0.41%. The top's whole run (``signoff run
signoff/llc_slice.toml -j 14 --record`` at commit f71dd0f) gave the
following (seconds from its start).

===========  ========  =====================================================
Check        Verdict   Figures
===========  ========  =====================================================
lock         pass      2 of 2
size         pass      2 of 2, cells of the banks not counted
structure    pass      7 of 7
placement    pass      4 of 4
design       pass      14 of 14
grid         pass      7 of 7
macros       pass      7 of 7
crossings    pass      3 of 3
equiv        pass      6 of 6, with ``scan_en`` at 0
bench        pass      16 of 16
rtl          pass      6 of 6
coverage     pass      3 of 3
parasitics   pass      3 of 3
electrical   fail      7 of 19: 4,223 pins over 160 ps at SS (worst
                       973.9 ps); six pending rows of run 021's
                       capacitance miss had nothing left under them
slack        fail      26 of 38: setup -633.6 ps at SS (4,664 of 38,051
                       endpoints, read beats' column registers to the
                       port register), outputs -114.4 ps, hold -65.7 ps
                       at FF on scan inputs; two pending rows had nothing
                       left under them
corners      pass      11 of 11
power        pass      4 of 4, 776.6 mW
gatesim      pass      24 of 24, synthesized and final netlists
mutants      pass      2 of 2: 26 of 30 caught (86.7%), 19 of 20 in the
                       control draw (95%)
lvs          open      6 of 7: 493 shorted groups, 0 of 117,486 nets open
ir           open      0 of 2: 2.80% VDD at bank 1, 2.89% VSS at bank 6,
                       against 2.0%
clocks       open      11 of 16: port skew 64.3 ps against 45.5 ps at SS
                       (230 of 2,676 port registers), clock slew 90.0 ps
                       at TT against 60 ps
constrained  pass      19 of 19
sdc          pass      23 of 23
routing      fail      3 of 47: 824,659 shorts, rule violations in 42
                       kinds (23,404 V6 cut shorts, 39,685 V6 cut
                       spacings, 20,975 M6 shorts in the router's count)
drc          fail      3 of 13: ten rules in the 578 of 2,890 windows that
                       the deck ran on, 54,097 of them V6 spacing, which
                       the command places in the grid's M6 to M7 via
                       arrays
levels       pass      1 of 1
goals        pass      1 of 1
===========  ========  =====================================================

The run took 83 minutes, its DRC 578 windows on eight workers. The
verdict was SIGNOFF FAIL, because the first pass's new items (the
routing shorts, the DRC rules, one M5 minimum area) had no pending row
and nine rows of run 021 had nothing left under them. The top's rows in
``signoff/pending`` were then written again from this run's report, each
with its figure, so every miss of the first pass is listed; the command
was not run again on them before they were committed. Its figures went
to ``runs/signoff.csv``. A second whole run on the same layout with
those rows (commit 5e05718, 14 threads, 82 minutes, its own output
folder, without ``--record``) ended SIGNOFF OPEN: 23 passed, among them
the record check against the first run's figures, and routing, IR, DRC,
LVS, slack, clocks and electrical open with the same figures.
The last lines of the two runs were::

   SIGNOFF PASS llc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL llc_slice (not signed off): 22 passed; failed: routing, drc, slack, electrical; open: ir, lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

and three of the top's items::

   fail setup/func/SS: -0.63364 ns (at least 0), u_return.column_beat_q[0][250]$_DFF_P_/QN to u_return.port_beat_q[250]$_DFF_P_/D; 4664 of 38051 endpoints miss, by 778.9 ns in all
   fail drop/VDD: 2.8046 % (at most 2), 19.6 mV at u_bank1 (318.528, 254.977)
   fail shorts: 824659 shorts: net90675 to net90679 on M2 at 4.680 328.509 um, ... and 824654 more

The top's own checks on its final database (``make
signoff-own-llc_slice`` at commit f71dd0f) gave the following.

==================  =======  ================================================
Check               Verdict  Figures
==================  =======  ================================================
floorplan           pass     aspect 2.498, widest channel 11.95 um, 16,605
                             scan flops all on chains
cells               pass     SLVT 0.00% of 111,501 cells, hold buffers 12,429
                             (6.00% of the cell area)
scan shift          pass     16 chains, 16,605 flops, 400 bits on each; the
                             broken chain was refused
long nets           fail     2,084 of 2,455 nets over 150 um above 110 ps,
                             worst 315.2 ps on a 352.3 um net (placement
                             estimates); the spoiled drivers were refused
flat timing         run      slow: setup -268.2 ps, hold -28.5 ps; fast:
                             setup +73.8 ps, hold -37.6 ps; bank 3 without
                             parasitics was refused
==================  =======  ================================================

Flat timing links the routed bank's netlist and extracted parasitics to
every bank instance, and reads the top's netlist with wires estimated
from placement, because the extractor refuses the shorted top; its
clocks are propagated. Its worst setup path runs from a bank's response
code register to the miss scoreboard's wait flags, its worst hold paths
run from the top's scan inputs to the scan pins of bank registers. It reports slack and
does not judge it. The negative test of the long-net check first
stopped with an error, because the lane repeaters it tried to spoil are
held against the repair; it now releases them first (commit f71dd0f).

9. Open
=======

* The top does not route: four 256-bit bank buses (write data, fill,
  return, writeback), the response queue in channel 3 and the crossing
  bus's stages all meet the spine and the junctions of channels 1 to 3.
  Moving the top's cells (rows L, D, W, S) and merging the return and
  writeback beats (rows H, H2) did not reduce it. What remains is a
  change of the architecture, with its review: fewer bank buses along
  the spine (for example fill and write data on one bank input bus)
  and the response queue out of the inner channels.
