.. ===========================================================================
.. 015-bank-channel-width.rst : data and check-bit channels widened to route
.. ===========================================================================

===================================================
Run 015: bank channels widened until the bank routes
===================================================

1. Setup
========

Run 012 left the bank with 3,140 tracks of global-route overflow, nearly
all of it vertical, at the mouths of the four data channels and of the
check-bit channel. Each variant below was placed (``make place-llc_bank``,
4 threads) and routed globally straight after placement (``make
grt-llc_bank-placed``) on the same netlist, 22,493 cells, unless the RTL
is named. WNS is at the slow corner in ps.

2. Cause
========

A data channel is faced by two macros, and all 128 read pins of each lie in
the lowest 37 um of its 84 um edge. Every read net therefore leaves
through the channel's mouth, 256 of them a channel, on M3 and M5 only,
since M2 and M4 are closed over the macros. The congestion report of run
012 puts the overflow in the 10 um of each channel above and below its
mouth::

   [INFO GRT-9011] Tightest area (157.3, 50.2) (159.6, 52.4) um: 200% of
   what detailed routing can fill; 5.1% of the die is above 100%.

The check-bit channel of 2.5 um passes the 128 read nets of four macros,
their 32 write nets and the address.

3. Variants
===========

The following table gives each variant's channel widths, die, placed WNS,
and the global route's WNS and overflow.

=====  ===========================================  ==================  ======  ======  ========
Run    Change                                       Die (um)            Placed  Routed  Overflow
=====  ===========================================  ==================  ======  ======  ========
012    data 4.96 um, check-bit 2.5 um               174.96 x 141.75     +20.7   -18.8   3,140
A      data 8.0 um                                  187.2 x 141.75      +25.2   -7.1    1,241
B      data 8.0 um, taller for the top's 2.5:1      187.2 x 151.47      +24.0   +11.5   1,353
C      RTL: one read register for the two columns   174.96 x 141.75     +21.6   +12.0   3,273
       of a channel
D      C, its registers held in the channels,       174.96 x 141.75     +8.4    -97.5   21,882
       check-bit 4.0 um
E      D on B's die                                 187.2 x 151.47      +39.5   -141.4  2,987
F      B with soft blockages under the mouths       187.2 x 151.47      +24.0   +11.5   1,353
G      data 10 um                                   195.12 x 157.95     +17.4   -11.8   150
H      data 10 um, check-bit 4.5 um                 197.136 x 159.57    +13.9   +11.1   7
015    H, as committed                              197.136 x 159.57    +19.8   +3.7    8
=====  ===========================================  ==================  ======  ======  ========

C placed the shared registers at the port edge, so the mouths still
passed 256 nets. Held in the channels (D, E), the registers landed in no
order along the pins, and the nets between pins and registers crowded the
channels more than the mouths had been. F changed nothing, because the
macro placer's own 10 um soft halos already keep the placer out under the
mouths (MPL-0076). The RTL of C, D and E was not kept.

4. Decision and what was not run
================================

H is kept: data channels of 10 um and a check-bit channel of 4.5 um. The
height follows from the top's 2.5:1 with 12 um gaps. The cells now fill
28.7% of the free core at placement, against the 54% target, which stays
open in the floorplan check's pending list. Macros then fill 45.1% of the
bank's area, not over half. The top's die grows to 848.304 x 339.576 um.

Only placement and global routing were run for the variants. Variants A to
H ran in separate working copies and are not in the repository's history.
The mouth blockages of F are not committed.
