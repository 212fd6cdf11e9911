.. ===========================================================================
.. 012-bank-check-column.rst : check-bit column, tag corner, north corridor
.. ===========================================================================

=====================================================================
Run 012: bank floorplan with a check-bit column and a tag corner
=====================================================================

1. Setup
========

The bank was synthesized again from the present RTL and placed on each
floorplan below with the same settings (``make place-llc_bank``, about
one minute on 4 threads). Each placed bank was then routed globally on
M2 to M5 straight after placement (``make grt-llc_bank-placed``, a new
target, 20 s), with the route kept despite its overflow. Overflow is the
sum of the tracks missing on every layer, as in runs 008 and 009. WNS and
TNS are at the slow corner in ps, from placement and from the global
route's parasitics.

2. Cause
========

Run 009 showed that the tag and check-bit macros in the port band cut the
only horizontal layers below the data band. On today's netlist the
floorplan of run 009 (A) overflows by 143,629 tracks, 86% of it on M2 and
M4 between x = 20 and 130 um. The tag macro is 46.8 um tall and a
check-bit macro 42 um, in a port band 53.2 um tall, so no position of
them in the port band leaves a crossing of more than 11 um.

Once the port band was clear, the data channels themselves came out as
the limit. Every channel serves two data macros and must pass
523 nets: 256 read bits, 256 write bits, 8 address bits and the chip
enable, write enable and clock. The pins lie on the macros' edges, and M2
and M4 are closed over the macros, so these nets can only run on the M3
and M5 tracks inside the channel. A channel of 4.96 um holds 137 M3 and 103
M5 tracks, about 200 after the 10% reserve and the power straps. Both ends
of a channel together offer about 400 tracks for 523 nets, and a channel
of 9.76 um (no check-bit column) would offer about 780.

3. Fix
======

The check-bit macros leave the port band. They form a column at the west
end of the data band, two stacks of two facing each other across a pin
channel of 2.5 um. The tag macro stands in the south-west corner under
that column and the low half of column 0, mirrored so that its pins face
east. The column and the low half span 35.94 um, more than the tag's
33.25 um, so no data channel ends on a macro and no column has to cross
one. The check-bit nets leave their channel at the bottom, through the
6.4 um between the tag and the column.

Every data macro east of the tag stands 6 um below the core top. The
corridor above the data band lets the router bring write data into a
channel from the top while the read data leave at the bottom, so that each
end of a channel carries about half of its nets.

The ports lie east of the tag on M3 and M5, lookup and outcome ports
first, beside the tag. The data ports follow in 32 slices, each holding
the same eight bits of fill, write, return and writeback data, with
clock, reset and scan in the middle. A bit's fill buffer, write select,
correction and writeback buffer then lie beside its pins, where run 009
had the fill data and write data enter at opposite ends.

M3 and M5 keep 10% of their tracks in reserve at global routing, instead
of the platform's 25%. Cell pins reach these layers only by vias, and in
the channels they carry through nets alone.

4. Results
==========

The following table gives the overflow per layer and the slack of each
decisive floorplan, in tracks and ps.

=====  =======================================  ======  =====  ======  =====  =======  ============  ===============
Run    Floorplan                                M2      M3     M4      M5     Total    Placed WNS /  Routed WNS /
                                                                                       TNS           TNS
=====  =======================================  ======  =====  ======  =====  =======  ============  ===============
A      run 009 (tag and check bits in the       64,385  7,111  64,288  7,845  143,629  +32.4 / 0     -99.0 / -3,481
       port band), 25% reserve
F1     check-bit column, tag corner, sliced     4,672   3,495  6,144   4,504  18,815   +17.1 / 0     -48.6 / -142
       ports, 25% reserve
F1     the same, 10% reserve on M3 and M5       4,298   1,296  6,072   2,337  14,003   (F1)          (not read)
F1-L   F1 with every macro 5.9 um lower,        1,293   1,269  3,139   2,262  7,963    -5.6 / -32    (not read)
       10% reserve
012    F1 with the macros east of the tag 6 um  754     1,479  2,269   2,505  7,007    -0.6 / -0.6   -158.1 / -2,151
       lower, 10% reserve (kept)
=====  =======================================  ======  =====  ======  =====  =======  ============  ===============

Lowering every macro (F1-L) also closed the bottom of the check-bit
channel, so in the kept floorplan the check-bit column and the low half of
column 0 stay at the top. The routed slack reads worse than the placed one
because the route's parasitics follow the detours around the overflow.
The worst placed paths end at ``u_plru.group_row_q``, as in run 008.

What is left lies at the bottom of the four data channels and in the 10
um under them (about 4,000 tracks on M3 and M5), and beside the channels at the
height of the read pins, where the router steps into the macro area to
reach M5 (2,115 tracks on M2 and M4 where the macros leave no track). The
tightest place is the mouth of channel 3, at 210% of what detailed routing
can fill, and 10.1% of the die is above 100%.

5. Other trials
===============

Each of these was placed and routed like the runs above and not kept.

* North corridor of 4, 8, 10 and 14 um: 6,998, 7,863, 16,418 and 27,298
  tracks. Beyond 6 um the port band under the data band loses more
  horizontal tracks than the corridor adds.
* The write registers (``write_data_q``, ``write_check_q``) fenced in the
  corridor, so that all write data enter the channels from the top: 23,275
  tracks with an 8 um corridor and 39,919 with 6 um. The corridor then
  carries both the registers' inputs and their outputs.
* Tag and check-bit macros turned (R90 and R270) and laid flat along the
  south edge, with 9.76 um channels: vertical overflow fell to 2,395
  tracks, but the flat macros and the tag's pins on its top edge filled the
  port band (52,475 tracks, placed WNS -41.7 ps). The turned macros' M4
  supply bars also run parallel to the M5 straps, so the power grid would
  need a grid of its own for each of them.
* M1 as a routing layer: 12,208 tracks against 13,903 without it on F1-L
  at the same reserve. The cells leave little of M1 free.
* Placement halos around the macros of 1 and 4 um in place of the
  platform's 10 um gave 18,981 and 7,938 tracks, and soft blockages under
  the channel mouths in their place 18,779 to 44,945. Cells must stay
  out of the channels and out of the 10 um under the data band, where the
  read data turn east and west. Halos of 10 by 12, 14 and 16 um gave 8,173,
  5,881 and 7,266 tracks, a spread that a changed placement alone can
  give, so the platform's halo was kept.

6. What remains
===============

No arrangement of upright macros in this outline leaves the data channels
wide enough. The tag needs 33.25 um of macro edge above it with no channel
in it, and in a band of four facing pairs only the check-bit column can
give that. The column takes 19.22 um of the band's width and leaves 4.96 um
channels. Without it the channels are 9.76 um, enough with both ends in
use, but the tag then covers channel 0 wherever it stands, or cuts the
port band. A bank that routes therefore needs the tag and check-bit macros
turned with a power grid of their own (the trial above shows the port band
must then hold them differently), a taller bank, or M6 in the bank. No
change of the bank's ports helps, because every column needs its 256 write
and 256 read bits at its channel. A shared data input for fill and write
data would remove 256 pins and the merge of the two, but not one net from
a channel.

The placed cells came to 4,632 um2 (32,489 cells), 390 um2 less than on
the floorplan of run 009, because the shorter wires need fewer repair
buffers. Utilization at placement is therefore 48.5%, and the floorplan
check fails on it (limit 51% to 57%). The outline was sized from run 004's
cell area. Shrinking the core to 54% would remove the strip under the
check-bit column and part of the port band, so the outline was kept, and
the target has to be settled with the top's outline.

7. Clock tree
=============

The tree and its repair were built on the kept floorplan as in run 008
(``make cts-llc_bank``), to see what they add. The following table gives
the figures at the slow corner with placement parasitics (report
``4_cts_backend.rpt``), and the global route of the result.

==============================  ====================  ====================
Figure                          Run 008               Run 012
==============================  ====================  ====================
Register clock latency          288.6 to 318.8 ps     187.3 to 202.4 ps
Skew                            30.2 ps               15.1 ps
Setup WNS / TNS                 -79.2 / -6,577 ps     -44.8 / -2,486 ps
Hold WNS, slow / fast           +4.0 / -0.2 ps        +12.6 / 0.0 ps
Hold buffers                    3,747 (5.1%)          3,722 (6.2%)
Standard-cell area              5,882 um2             4,891 um2
Overflow after the tree         214,689               7,751
==============================  ====================  ====================

The worst setup paths end at the tag macro's address pins and at
``u_plru.group_row_q``. The tree is shorter, since the registers now lie
in the port band alone and no longer in the channels. The overflow after
the tree is on M2 982, M3 1,501, M4 2,800 and M5 2,468 tracks.

8. Checks and what was not run
==============================

The placed netlist is proved equal to the RTL (``make
equiv-llc_bank-placed``), and the scan shift simulation of it passes on
all four chains (1,645, 1,645, 1,645 and 1,646 flops). The floorplan check
passes on layers, pin sides, orientations (R0 and MY, as before, so the
check was not changed), keep-outs and scan chains, and fails on
utilization. Its negative test (``make check-floorplan-test``) still
refuses a wrong top layer.

The early sign-off run on the placed DEF passes lock, placement,
exceptions, constrained and sdc, with 30,590 timed endpoints.

Detailed routing was not run, because the global route overflows. The
bank's abstract for the top was not rebuilt, so the top still sees the
pins of run 009.
