.. ===========================================================================
.. 014-top-on-routable-bank.rst : top placed on the bank of run 012
.. ===========================================================================

====================================================
Run 014: top placed on the bank floorplan of run 012
====================================================

1. Setup
========

Runs 012 and 013 were made side by side. Run 012 recut the bank floorplan
for routing, with the data ports in 32 slices of eight bits along the
south edge, and run 013 staged the top against an abstract of the bank as
run 009 left it, with the ports grouped by bus. This run places the merged
RTL of run 013 on the abstract of the bank of run 012 (``make
place-llc_bank``, then ``make place-llc_slice``, 4 threads). The top's
channels were also put on the macro placer's grid, 11.952 um wide, on a
die of 759.6 x 303.936 um. Synthesis gave 22,493 cells (6,581 flops) for
the bank and 44,620 (15,531 flops) for the top. Two more placements
isolate the causes:
A keeps the 12 um channels of run 013, and B places the bank with run
009's grouped pin order instead of the slices.

2. Result
=========

The following table gives the placed figures at the slow corner (WNS in
ps, TNS in ns, global-route overflow of the placed bank in tracks).

=====  ======================================  ============  ========  ========  ==========
Run    Bank pins, top channels                 Bank WNS      Top WNS   Top TNS   Bank
                                                                                  overflow
=====  ======================================  ============  ========  ========  ==========
013    run 009 grouped pins, 12 um             +32.4         -65.9     -0.66     not routed
014    run 012 slices, 11.952 um               +20.7         -442.3    -79.2     3,140
A      run 012 slices, 12 um                   +20.7         -359.1    -31.0     3,140
B      grouped pins on run 012's macros,       +33.9         -158.2    -7.07     6,725
       11.952 um
=====  ======================================  ============  ========  ========  ==========

The top's floorplan check passes on run 014 (aspect 2.499, widest channel
11.95 um). On run 013's die it had read 12.10 um, because 12 um channels
landed at 12.096 um on the grid.

3. Cause
========

The bank's pin order moves the top by about 300 ps, and the channel width
by a placement's usual spread (run 013 saw up to 400 ps between
netlists that differ by a few registers). With the slices every bank bus
spans the whole bank edge, so the column registers in the spine spread
under all four banks of a column, and the response port, the writeback
mux and the request port checks pull their registers across the die. The
worst groups of run 014 show this (endpoint group, failing endpoints,
worst slack ps)::

   u_return.port_beat_q          160   -442.3   from rsp_ready, 20 buffers
   u_miss_sb.check_match_q         4   -364.1
   u_issue.new_window_q            1   -308.9
   u_mem_if.out_data_q            26   -306.3
   u_car_ctrl.phase_q              3   -260.2
   u_miss_sb.cand_addr_q          37   -240.5

The response port's load enable (``rsp_ready`` to 266 registers) alone
runs through 20 buffers, about 890 ps, because the port registers are
spread away from the north pins. Grouped pins (B) save most of that but
double the bank's overflow.

4. Decision and what was not run
================================

The slices are kept, because the bank's routing is the harder of the two
misses. The bank's pin order must now be settled with the top's
placement, and the response port needs an enable that does not fan out
from ``rsp_ready`` over the die. Clock trees, hold, routing and the early
sign-off run were not run on these placements, and B's bank was only
routed globally after placement.
