.. ===========================================================================
.. 017-top-backend.rst : top scan chains, clock tree and global route
.. ===========================================================================

=====================================================
Run 017: the top's scan chains, tree and global route
=====================================================

1. Setup
========

This run is the first of the top's backend flow. It was made twice, on
the synthesized top of run 014 (A, 44,620 cells, 15,531 flops) and on that
of run 016 (B, 44,889 cells, 15,981 flops). Both were placed afresh on the
placed bank's abstract of run 015 (197.136 x 159.57 um, die 848.304 x
339.576 um), because the top placed in run 014 stands on the bank of run
012 and cannot take the present abstract. Every step ran on 6 threads, in
this order: ``make place-llc_slice``, ``make views-llc_bank-cts`` (once),
``make cts-llc_slice`` and ``make grt-llc_slice`` with
``TOP_BANK_VIEWS=build/llc_bank/cts_views``, and ``make
scan-sim-llc_slice`` and its broken twin on a netlist written from the
tree stage. WNS and hold are in ps, TNS in ns.

The placed abstract cannot serve the tree. Its clock pin carries the
bank's whole unbuffered clock net, 1,615 fF, and its clock tree path is
zero. A first tree on it drove the bank pins with 1.9 ns of slew, and the
top's registers landed at about 1,000 ps. The bank's tree stage of the
same floorplan (placement wires) gave views with a 57 fF clock pin and a
clock tree path of 294.0 ps at the slow corner and 196.2 ps at the fast
one, which both runs use. The tree step now stops on a view without a
path.

2. Scan
=======

Each run's chains are listed in the following table.

==========  =========  ================  ================
Ports       Clock      Flops a chain, A  Flops a chain, B
==========  =========  ================  ================
32 to 41    core_clk   1,543 or 1,544    1,588 or 1,589
42          reg_clk    93                93
==========  =========  ================  ================

The core chains exceed the planned 1,100 flops, because the RTL has ten
core-domain ports for 15,888 flops (B). Fifteen ports would be needed. The
shift simulation passed every chain of both netlists, 400 bits checked on
each::

   scan: chain 41 length 1589
   scan: chain 42 length 93
   SCAN PASS: 15981 flops on 11 chains, 400 bits checked on each

The copy with its thousandth scan input tied low failed in both (193
errors in B). The floorplan check passes B's placement with every scan
flop on a chain.

3. Clock tree
=============

The tree took 13 s with the bank's BUFx12 buffers, a 25 ps skew bound and
M5 wire values. reg_clk came out early at the registers that cross between
the domains (214 core and 64 register-domain registers in A, 228 and 64
in B) and got BUFx2 delay buffers at its root until it met core_clk::

   cts: crossing registers, reg_clk 338.4 ps before core_clk as built
   cts: 10 delay buffers on reg_clk, reg_clk 136.1 ps before core_clk
   cts: 17 delay buffers on reg_clk, reg_clk 2.9 ps before core_clk

The figures with placement wires are listed in the following table.

===========================================  ==============  ==============
Figure                                       A               B
===========================================  ==============  ==============
core_clk register latency, slow              653.7 to 685.2  668.9 to 713.6
core_clk register latency, fast              389.3 to 419.0  405.4 to 449.4
reg_clk register latency, slow               661.6 to 665.8  657.1 to 670.5
reg_clk before core_clk as built, slow       338.4           37.1
delay buffers on reg_clk                     17              1
reg_clk before core_clk, crossing, slow      2.9             11.5
reg_clk before core_clk, crossing, fast      23.1            2.0
bank pins ahead of the register mean, slow   278.0 to 298.2  276.3 to 299.9
bank pins ahead of the register mean, fast   165.3 to 182.6  167.4 to 186.9
===========================================  ==============  ==============

The tree builder honours the view's path (294.0 ps slow, 196.2 ps fast)
within 18 ps at the slow corner. At the fast corner every bank is 9 to
31 ps short, because the top's long wires scale less from slow to fast
than the bank's buffers do, so the bank's registers are clocked up to
31 ps after the top's there. The hold repair covers that at the bank's
inputs.

The top's latency of about 670 ps is the bank's 294 ps on top of the
370 to 400 ps that the tree needs to reach the bank pins across the die.
The tree reaches some clock gates up to 401 ps before the clock's last
register, and their enables lose that time against late registers.

4. Repair
=========

The repair after the tree ran at 10 ps hold uncertainty and 110 ps
transition. Its results are listed in the following table.

============================  ========  ========  ========  ========
Stage                         WNS, A    TNS, A    WNS, B    TNS, B
============================  ========  ========  ========  ========
placed                        -328.6    -85.6     -487.0    -217.2
tree, before timing repair    -688.9    -199.2    -744.9    -639.1
tree, repaired                -417.1    -168.4    -725.3    -624.2
tree, repaired, fast corner   -86.1     -1.8      -66.1     -1.6
hold, slow and fast           +19.7     +5.9      +21.5     +3.9
============================  ========  ========  ========  ========

The setup repair took about 3 minutes and gave up at the worst end, which
is left to the top's placement. B's worst path runs from
``u_return.empty_q`` through 31 buffers to ``u_return.port_beat_q``, and
its launch and capture clocks are equal once their common path is
credited, so the tree is not its cause. The
hold repair left 10,691 hold buffers in A (5.6% of the cell area) and
11,022 in B (5.75%), and no SLVT cell was used.

After the repair 703 pins in A and 617 in B still see more than 110 ps of
transition, 560 of B's on nets whose pins span more than 150 um. The slew
repair cannot put repeaters over the banks, so these nets need their
repeaters planned in the spine and channels at placement. A second slew
repair after the setup repair cleared only 76 of A's and cost 44.3 ps of
setup, so it was not kept.

5. Global route
===============

Global routing failed in both runs. The demand by layer is listed in the
following table (supply in tracks, overflow in tracks).

=====  ==========  ======  =========  ======  =========
Layer  Supply      Use, A  Over, A    Use, B  Over, B
=====  ==========  ======  =========  ======  =========
M2     872,146     72.9%   226,523    78.3%   217,748
M3     1,196,657   59.0%   99,037     62.5%   94,540
M4     908,855     74.2%   201,936    80.7%   205,799
M5     820,965     58.6%   96,871     60.9%   91,408
M6     4,515,988   50.2%   358,701    56.8%   378,979
M7     4,626,028   46.1%   350,045    51.8%   375,874
all                53.3%   1,333,113  58.9%   1,364,348
=====  ==========  ======  =========  ======  =========

Over a quarter of the die asks for more than the router can fill. The
worst 20,000 gcells of B's congestion report sort as follows: the spine
horizontally 229,863 tracks over, the channels vertically 49,686 and the
area over the banks 49,656. In B, 4,638 nets must cross the edge of the
spine's stretch from 479 to 578 um under banks 2 and 6, where 2,627
tracks do (4,133 against 1,684 from 430 to 479 um in A).

The cause is the bank's pins. They lie at the bank's spine edge under its
M1 to M5 obstruction, so the router reaches every one of them from the
spine, and each column's spine, 10.8 um high, takes the pins of two facing
banks (2 x 1,195) besides its own logic. M6 and M7 over the banks stay
about half empty.

A global route of A's tree with overflow allowed (5 rounds, for timing
only) read -1,062.1 ps of setup at the slow corner and -249.4 ps of hold
at the fast one (the CAR base registers). With so much overflow the wires
are detours, and these figures only say that the route is not yet worth
timing.

6. What was not run
===================

The detailed route, fill, final database, DEF and netlist copies and the
GDS merge did not run, because the global route failed. The merge with
the bank's GDS is untested, since no routed bank GDS exists yet. The
final-stage targets were only checked with ``make -n``. The long-net
check, flat timing and sign-off were not run on the tree stage.

On the final placement the following must be redone: the bank's views
from its routed database (``TOP_BANK_VIEWS`` defaults to them), the
tree, whose offset and reg_clk delay buffers follow the new placement, and
the global route, which needs the spine or the bank's pin access changed
first. The chains are stitched again by the placement itself.

7. Run times
============

The run times on 6 threads are listed in the following table.

===============================  ==========  ==========
Step                             A           B
===============================  ==========  ==========
synthesis                                    16 s
floorplan to placement           3 min 28 s  4 min 10 s
bank views of the tree stage     4 min 25 s
tree and repair                  3 min 51 s  4 min 18 s
global route (failed)            4 min 23 s  4 min 52 s
scan shift simulation            9 s         9 s
===============================  ==========  ==========
