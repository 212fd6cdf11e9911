.. ===========================================================================
.. 009-bank-routability.rst : bank floorplans judged at global route
.. ===========================================================================

==================================================
Run 009: bank floorplans judged at global route
==================================================

1. Setup
========

The bank netlist of run 008 was placed again for each floorplan (about 5
min on 4 threads) and routed globally straight after placement, on M2 to
M5 with the platform's 25% derate, as the flow routes after the tree. The
clock tree was not built, because no floorplan came close to routing.
Overflow is the sum of the tracks missing on every layer, as in run 008.

2. Cause
========

The data band blocks M2 and M4 over 84 um of the 141.75 um die height,
and M5 is the only layer above M4, so every net that crosses the bank
west to east must pass below the data band or through the 2.36 um strip
above it. At the x of a port-band macro even less is left: 10.95 um beside
the tag macro (46.8 um tall) and 15.75 um beside a check-bit macro (42 um
tall). M2 and M4 give about 32 tracks per micron after the derate (run 008
counted 850 tracks across 26.7 um), so about 350 tracks pass the tag and
500 pass a check-bit macro.

A vertical line through the tag macro separates at least one whole data
column from the rest, because a column is 43.2 um wide and its channel
lies 16.7 to 26.5 um from its outer edge, inside the tag's 33.25 um. That
column needs its 256 write bits, 256 read bits, 8 address bits and its
enables, at least 522 nets, against the 350 tracks. No position of the
upright tag under a full-width data band avoids this, so the arrangement
cannot route in this outline. The same holds, by a smaller margin, for a
check-bit macro under an inner data half.

Run 008 added three causes of its own: the tag stood 2.1 um above the pins
of the return and writeback groups, the pins used M5 alone, and fill data
and write data entered at opposite ends, so that 256 bits of their merge
crossed the middle.

3. Floorplans
=============

Each floorplan below kept the outline, the data band and the gap of 16
rows. Runs B, C and D break a rule of the arrangement and only show
what would have to give. The following table gives the figures.

=====  ==================================================  ========  ========  =======  =======  ========  ==========
Run    Floorplan                                           M2        M3        M4       M5       Total     WNS / TNS
=====  ==================================================  ========  ========  =======  =======  ========  ==========
008    tag under columns 1 and 2, pins on M5                94,228    10,558   98,728   11,175   214,689   (placed)
A      tag under columns 0 and 1 on the core edge,          56,997     7,369   55,193    8,020   127,579   -2.9 / -19
       pins east of it on M3 and M5
E      A with the four data buses sliced by 8 bits          66,334     9,552   68,999   10,482   155,367   -30.3 / -1,569
F      E with column 1's check bits moved east              55,638    10,767   54,670   10,354   131,429   -34.1 / -1,855
B      tag turned (R270) on the west end, pins on M3/M5     38,419     5,335   36,544    5,929    86,227   +22.2 / 0
C      B with the data buses sliced                         30,443     5,516   29,081    5,763    70,803   +24.6 / 0
D      E on a die 163.35 um tall                            26,288     4,646   27,659    5,706    64,299   -2.8 / -6
=====  ==================================================  ========  ========  =======  =======  ========  ==========

WNS and TNS are placement estimates at the slow corner in ps. Floorplan A
is kept, because it is the best that follows the arrangement. Its core
and netlist are those of run 008, so utilization stays near 53%. The pin
order is unchanged, but the ports
now lie between 62.8 and 173.0 um on M3 and M5, east of the tag, where run
008 spread them over 2.0 to 173.0 um on M5. The top's view of the bank
must be rebuilt for this.

A's overflow lies in the port band between x = 20 and 140 um (85% of it
below y = 60 um) and in the strip above the data band. Slicing the data buses
(E) made the west end worse, because the channel of column 0, which the
tag closes from below, then had to reach pins spread over the whole edge.
Turning the tag (B, C) removed the tag's cut, and the rest of C lies
beside the inner check-bit macros and in the gap under the data band. The
taller die (D) still left 64,000 tracks around the tag's pins and channel
1, so even 21.6 um more height does not suffice with the tag upright.

4. What would have to give
==========================

With the outline fixed, every run overflows, and no setting of the router
can close a cut that asks for 1.5 times its tracks. The following changes
lower the demand or raise the capacity, in order of their effect as far
as these runs show:

* The port-band macros turned: the tag and the check-bit macros lying
  flat would leave 24.5 and 49.4 um of height for crossing nets. C shows
  the gain for the tag alone.
* A taller bank: with the tag upright it must be well over 163 um,
  which breaks the top's 2.5:1 die.
* Fewer bank pins: one 256-bit data input shared by fill and write data
  removes 256 pins and the merge that crosses the bank.
* A fifth horizontal layer for the bank (M6), which the top now keeps for
  its own crossings.

5. Not run
==========

The clock tree, the global route after it, detailed routing, the
floorplan check and the bank's views were not run on these floorplans.
Hold buffers after the tree will add about 5% of cell area in the port
band, which makes the overflow larger. Runs E and F missed the -45 ps
target (-30.3 and -34.1 ps, on ``lk_valid`` paths).
