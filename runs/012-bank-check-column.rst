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
floorplan of run 009 (A) overflows by 143,629 tracks, 90% of it on M2 and
M4 in the port band. The tag macro is 46.8 um tall and a
check-bit macro 42 um, in a port band 53.2 um tall, so no position of
them in the port band leaves a crossing of more than 11 um.

Once the port band was clear, the data channels themselves came out as
the limit. A channel faced by the two halves of one column must pass 523
nets: 256 read bits, 256 write bits, 8 address bits and the chip enable,
write enable and clock. The pins lie on the macros' edges, and M2 and M4
are closed over the macros, so these nets can only run on the M3 and M5
tracks inside the channel. A channel of 4.96 um holds 137 M3 and 103 M5
tracks, about 200 after the 10% reserve and the power straps. Both ends of
a channel together offer about 400 tracks.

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
channel from the top while the read data leave at the bottom.

The ports lie east of the tag on M3 and M5, lookup and outcome ports
first, beside the tag. The data ports follow in 32 slices, each holding
the same eight bits of fill, write, return and writeback data, with
clock, reset and scan in the middle. A bit's fill buffer, write select,
correction and writeback buffer then lie beside its pins, where run 009
had the fill data and write data enter at opposite ends.

M3 and M5 keep 10% of their tracks in reserve at global routing, instead
of the platform's 25%. Cell pins reach these layers only by vias, and in
the channels they carry through nets alone.

Last, each channel is faced by the same half of two columns instead of
the two halves of one column: the low halves of columns 0 and 1, those of
columns 2 and 3, then the high halves in the same order. Both macros of a
channel take the same 128 write nets, so a channel passes about 396 nets
instead of 523, and the bits of a port slice meet their four columns in
one half of the bank.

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
S      F1 with the macros east of the tag       754     1,479  2,269   2,505  7,007    -0.6 / -0.6   -158.1 / -2,151
       6 um lower, 10% reserve
012    S with each channel faced by the same    117     895    782     1,346  3,140    +20.7 / 0     -18.8 / -57
       half of two columns (kept)
=====  =======================================  ======  =====  ======  =====  =======  ============  ===============

Lowering every macro (F1-L) also closed the bottom of the check-bit
channel, so in S and 012 the check-bit column and the low half of column 0
stay at the top. The routed slack of S reads worse than the placed one
because the route's parasitics follow the detours around the overflow.
Pairing the halves (012) removed 121,000 tracks of demand, and the worst
placed paths end at ``u_plru.group_row_q`` with 20.7 ps to spare.

What is left lies at the bottom of the four data channels and in the 10
um under them (2,233 tracks on M3 and M5), beside the channels at the
height of the read pins, where the router steps into the macro area to
reach M5 (799 tracks on M2 and M4 where the macros leave no track), and at
the bottom of the check-bit channel. The tightest place is the mouth of
the fourth channel, at 200% of what detailed routing can fill, and 5.1% of
the die is above 100%.

5. Other trials
===============

Each of these was placed and routed like the runs above and not kept. The
first five were tried on floorplan S, the rest on the kept one.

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
  at the same reserve. The M1 rails of every row cut the vertical M1
  tracks, and the kept floorplan gained nothing from it either (3,217).
* Placement halos around the macros of 1 and 4 um in place of the
  platform's 10 um gave 18,981 and 7,938 tracks, and soft blockages under
  the channel mouths in their place 18,779 to 44,945. Cells must stay
  out of the channels and out of the 10 um under the data band, where the
  read data turn east and west. Halos of 10 by 12, 14 and 16 um gave 8,173,
  5,881 and 7,266 tracks, a spread that a changed placement alone can
  give, so the platform's halo was kept.
* North corridor of 3 and 9 um: 3,198 and 3,225 tracks, so with paired
  halves the corridor height no longer matters.
* The east macro of each channel mirrored about x (MX), so that its read
  pins lie at the top of the channel: 4,789 tracks, and 16,817 with a
  12 um corridor. The router still brings those read nets down the channel.
* The write registers fenced in the corridor over the two channels of
  their half: 18,168 tracks.
* The read registers of each channel's east macro moved into the corridor
  after global placement, so that half of the read nets leave at the top:
  40,915 tracks, nearly all on M2 and M4 in the corridor. With the east
  macros mirrored about x as well, so that those read pins lie at the top,
  50,946 tracks with an 8 um corridor and 18,356 with 12 um.
* A check-bit channel of 2.0 um: 3,188 tracks.
* A reserve of 5% on M3 and none on M5, only to see the margin: 1,280
  tracks remain.

6. What remains
===============

Each channel must now pass about 396 nets, and its bottom end about 256
read nets, against some 200 tracks at each end of a 4.96 um channel. No
arrangement of upright macros in this outline leaves the channels wider.
The tag needs 33.25 um of macro edge above it with no channel in it, and
in a band of four facing pairs only the check-bit column can give that.
The column takes 19.22 um of the band's width. Without it the channels
would be 9.76 um, but the tag then covers a channel wherever it stands, or
cuts the port band. A bank that routes without overflow therefore needs
the tag and check-bit macros turned, with a power grid of their own and
another place in the port band than the one tried, a taller bank, or M6
in the bank. No change of the bank's ports helps: a shared data input for
fill and write data would remove 256 pins and the merge of the two, but
not one net from a channel. Inside the data array, one choice per bit
between the two macros of a channel ahead of the read registers could cut
a channel's read nets from 256 to 128, since the two are never read in
the same cycle. A trial of that on a scratch copy of the RTL, which is not
part of the project, gave 3,194 tracks with the new registers placed
freely under the channels, and 5,172 with them moved into the channels
after global placement, where the legalizer pushed those of the lowest
bits back out. The choice only helps if its cells can stay in the
channels, next to the read pins.

The placed cells came to 4,544 um2 (31,540 cells), 476 um2 less than on
the floorplan of run 009, because the shorter wires need fewer repair
buffers. Utilization at placement is therefore 47.6%, and the floorplan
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
Register clock latency          288.6 to 318.8 ps     185.9 to 201.2 ps
Skew                            30.2 ps               15.3 ps
Setup WNS / TNS                 -79.2 / -6,577 ps     -13.7 / -397 ps
Hold WNS, slow / fast           +4.0 / -0.2 ps        +4.5 / 0.0 ps
Hold buffers                    3,747 (5.1%)          3,485 (5.7%)
Standard-cell area              5,882 um2             4,948 um2
Overflow after the tree         214,689               3,513
Routed WNS / TNS                (not read)            -51.4 / -1,229 ps
==============================  ====================  ====================

The worst setup paths end at ``u_plru.group_row_q`` and at the tag
macro's address pins. The tree is shorter, since the registers now lie in
the port band alone and no longer in the channels. The SRAM clock pins,
however, are reached between 14 ps ahead of and 115 ps after the mean
register arrival (the latest is the tag), where 50 ps ahead is planned,
and the hold repair reported rows too full for some of its buffers. The
cause of the late SRAM clocks was not examined. The overflow after
the tree is on M2 191, M3 1,101, M4 816 and M5 1,405 tracks. Floorplan S
gave -44.8 ps and 7,751 tracks after its tree.

8. Checks and what was not run
==============================

These checks were run on floorplan S and again on the kept floorplan,
with the same outcome. The placed netlist is proved equal to the RTL
(``make equiv-llc_bank-placed``), and the scan shift simulation of it
passes on all four chains (1,645, 1,645, 1,645 and 1,646 flops). The floorplan check
passes on layers, pin sides, orientations (R0 and MY, as before, so the
check was not changed), keep-outs and scan chains, and fails on
utilization. Its negative test (``make check-floorplan-test``) still
refuses a wrong top layer.

The early sign-off run on the placed DEF passes lock, placement,
exceptions, constrained and sdc, with 30,590 timed endpoints.

Detailed routing was not run, because the global route overflows. The
bank's abstract for the top was not rebuilt, so the top still sees the
pins of run 009.
