.. ===========================================================================
.. 017-top-backend.rst : top scan chains, clock tree and global route
.. ===========================================================================

=====================================================
Run 017: the top's scan chains, tree and global route
=====================================================

1. Setup
========

This run is the first of the top's backend flow. It takes the synthesized
top of run 014 (44,620 cells, 15,531 flops) and places it again on the
placed bank's abstract of run 015 (197.136 x 159.57 um, die 848.304 x
339.576 um), because the top placed in run 014 stands on the bank of run
012 and cannot take the present abstract. The chains are stitched after
the first global placement. Every step ran on 6 threads, in this order:
``make place-llc_slice``, ``make views-llc_bank-cts``, ``make
cts-llc_slice TOP_BANK_VIEWS=build/llc_bank/cts_views``, ``make
grt-llc_slice`` with the same views, and ``make scan-sim-llc_slice`` and
its broken twin on a netlist written from the tree stage. WNS and hold are
at the slow and fast corners in ps, TNS in ns.

The placed abstract cannot serve the tree. Its clock pin carries the
bank's whole unbuffered clock net, 1,615 fF, and its clock tree path is
zero. A first tree on it drove the bank pins with 1.9 ns of slew, and the
top's registers landed at about 1,000 ps. The bank's tree stage of the
same floorplan (its database of this session, placement wires) gave views
with a 57 fF clock pin and a clock tree path of 294.0 ps at the slow
corner and 196.2 ps at the fast one, which this run uses. The tree step
now stops on a view without a path.

2. Scan
=======

The chains as stitched are listed in the following table.

==========  =========  ================  ==========================================
Ports       Clock      Flops a chain     Order
==========  =========  ================  ==========================================
32 to 41    core_clk   1,543 or 1,544    ten vertical strips of equal count
42          reg_clk    93                from the register reset synchronizer
==========  =========  ================  ==========================================

The core chains exceed the planned 1,100 flops, because the RTL has ten
core-domain ports for 15,438 flops. Fifteen ports would be needed. The
shift simulation passed every chain and counted 15,531 flops, 400 bits
checked on each::

   scan: chain 41 length 1544
   scan: chain 42 length 93
   SCAN PASS: 15531 flops on 11 chains, 400 bits checked on each

The copy with its thousandth scan input tied low failed (chain 41 at 1,127
flops, 216 errors).

3. Clock tree
=============

The tree took 13 s with the bank's BUFx12 buffers, a 25 ps skew bound and
M5 wire values. reg_clk then needed 17 BUFx2 at its root to meet core_clk
at the 214 core and 64 register-domain registers that cross::

   cts: crossing registers, reg_clk 338.4 ps before core_clk as built
   cts: 10 delay buffers on reg_clk, reg_clk 136.1 ps before core_clk
   cts: 17 delay buffers on reg_clk, reg_clk 2.9 ps before core_clk

The figures with placement wires are listed in the following table.

=========================================  ==============  ==============
Figure                                     Slow            Fast
=========================================  ==============  ==============
core_clk register latency                  653.7 to 685.2  389.3 to 419.0
core_clk register spread                   31.5            29.7
reg_clk register latency                   661.6 to 665.8  384.8 to 389.7
reg_clk before core_clk, crossing          2.9             23.1
bank pins ahead of the register mean       278.0 to 298.2  165.3 to 182.6
bank view's clock tree path                294.0           196.2
=========================================  ==============  ==============

The tree builder honours the view's path. Banks 3 and 7, at the east end,
are 16 ps short at the slow corner. At the fast corner every bank is 14 to
31 ps short, because the top's long wires scale less from slow to fast
than the bank's buffers do. The bank's registers are then clocked up to
31 ps after the top's at the fast corner, which the hold repair covers at
the bank's inputs.

The top's latency of about 665 ps is the bank's 294 ps on top of the
370 ps that the tree needs to reach the bank pins across the die. The
clock gates are reached up to 387 ps before the registers behind them,
which costs their enables that time.

4. Repair
=========

The repair after the tree ran at 10 ps hold uncertainty and 110 ps
transition. Its results are listed in the following table.

==========================  ========  ========  ========  =========  =========
Stage                       Slow WNS  Slow TNS  Fast WNS  Slow hold  Fast hold
==========================  ========  ========  ========  =========  =========
placed                      -328.6    -85.6
tree, before timing repair  -688.9    -199.2
tree, repaired              -417.1    -168.4    -86.1     +19.7      +5.9
==========================  ========  ========  ========  =========  =========

The setup repair took 188 s and gave up at the worst end, which is left
to the top's placement. The hold repair added 10,577 buffers (10,691 in
all, 5.6% of the cell area, 106,550 cells), and no SLVT cell was used.

After the repair 703 pins still see more than 110 ps of transition, and
every one lies on a net whose pins span more than 150 um. The slew repair
cannot put repeaters over the banks, so these nets need their repeaters
planned in the spine and channels at placement. A second slew repair after
the setup repair cleared only 76 of them and cost 44.3 ps of setup, so it
was not kept.

5. Global route
===============

Global routing failed after its congestion rounds with 1,333,113 tracks
of overflow, in 4 min 23 s. The demand by layer is listed in the following table.

=====  ==========  =========  ======  =========
Layer  Supply      Demand     Usage   Overflow
=====  ==========  =========  ======  =========
M2     872,146     635,999    72.9%   226,523
M3     1,196,657   705,685    59.0%   99,037
M4     908,855     674,309    74.2%   201,936
M5     820,965     481,236    58.6%   96,871
M6     4,515,988   2,267,429  50.2%   358,701
M7     4,626,028   2,133,693  46.1%   350,045
=====  ==========  =========  ======  =========

Over a quarter of the die asks for more than the router can fill. The
worst 20,000 gcells of the congestion report sort as follows: the spine
horizontally 245,945 tracks over, the channels vertically 80,403, and the
area over the banks 44,131. The tightest spot is in the spine under bank
2 (586, 162 um), at 7.4 times what it holds, and 4,133 nets must cross
the edge of the spine's stretch from 430 to 479 um, where 1,684 tracks
do.

The cause is the bank's pins. They lie at the bank's spine edge under its
M1 to M5 obstruction, so the router reaches every one of them from the
spine, and
each column's spine, 10.8 um high, takes the pins of two facing banks
(2 x 1,195) besides its own logic. M6 and M7 over the banks stay half
empty.

A global route of the same tree with overflow allowed (5 rounds, for
timing only) read -1,062.1 ps of setup at the slow corner and -249.4 ps of
hold at the fast one (the CAR base registers). With so much overflow the
wires are detours, and these figures only say that the route is not yet
worth timing.

6. What was not run
===================

The detailed route, fill, final database, DEF and netlist copies and the
GDS merge did not run, because the global route failed. The merge with
the bank's GDS is untested, since no routed bank GDS exists yet. The
final-stage targets were only checked with ``make -n``. The long-net
check, flat timing and sign-off were not run on the tree stage.

On the final placement the following must be redone: the bank's views
from its routed database (``TOP_BANK_VIEWS`` defaults to them), the
tree, whose offset and reg_clk delay chain follow the new placement, and
the global route, which needs the spine or the bank's pin access changed
first. The chains are stitched again by the placement itself.

7. Run times
============

The run times on 6 threads are listed in the following table.

===============================  =========
Step                             Wall time
===============================  =========
floorplan to placement           3 min 28 s
bank views of the tree stage     4 min 25 s
tree and repair                  3 min 51 s
global route (failed)            4 min 23 s
scan shift simulation            9 s
===============================  =========
