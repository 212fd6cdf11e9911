.. ===========================================================================
.. 030-snoop-hit.rst : snooped reads hit, both levels rebuilt
.. ===========================================================================

====================================================================
Run 030: reads of a snooped line looked up at once, both levels again
====================================================================

1. Cause
========

Run 028 held every read whose line had an unanswered snoop in the request
buffer, ahead of its lookup, until the snoop response had been
transferred. That kept such reads off the fill entries, but it also held
reads of resident lines, which should hit at ``H+9``. A clean snoop of a
resident line A, with ``snp_rsp_ready`` low and the status presented, and
a read of A two to ten cycles after ``snp_rsp_valid`` rose gave no beat at
``H+9``; the read was answered only after ``snp_rsp_ready`` rose.

The new testbench run ``snoop_hit`` (commit d46f9b9) drives that case on
ten lines over all eight banks, clean and dirty, at ``V+2`` to ``V+10``
(``V`` the first edge with ``snp_rsp_valid`` high), and then reads absent
lines behind four held snoops. On the RTL of run 029 it failed ten times,
every hit at ``H+55``:

.. code-block:: text

   BENCH FAIL cycle 302: snoop_hit: read hit of clean line 00203e9250 taken at H = 246, 2 cycles after snp_rsp_valid rose: beats expected at 255 and 256, seen at 301 (H+55) and 302 (H+56), snp_rsp_ready high from 287
   BENCH FAIL cycle 436: snoop_hit: read hit of dirty line 00203ea259 taken at H = 380, 2 cycles after snp_rsp_valid rose: beats expected at 389 and 390, seen at 435 (H+55) and 436 (H+56), snp_rsp_ready high from 421

On the RTL before run 028's hold (commit ``f7e5f01^``) the whole run
passed, with every hit at ``H+9`` and ``H+10``.

2. Fix
======

The hold is decided at the lookup (commit 14ee9ba). The top flags a read
whose line has an unanswered snoop on a new bank input, ``lk_snooped``,
loaded with the lookup fields of each bank column. A new request takes the
match made at its handshake edge (snoop port register, queue, response
register and a snoop taken at the same edge), a re-issue its entry's
registered match. A flagged read that hits is answered as usual. One that
misses gets the new outcome ``HELD`` and allocates nothing (no fill entry,
victim or writeback), and the bank's two-slot retry history counts it
like ``RETRY``. The request buffer keeps a ``HELD`` entry waiting and
re-issues it only once no snoop of its line is unanswered. Entries retried
for other reasons are no longer held for a snoop ahead of their lookup.

The interface, the specification, the integration notes and the protocol
models' notes were changed to match (commit 6d83350).

3. Function
===========

Every testbench run passes on the new RTL, in two states and in four
states (``make bench-all``, 14 runs in 14.5 s, and ``make bench-4state``).
In ``snoop_hit`` the ten hits come at ``H+9`` and ``H+10``, the held
reads of absent lines are answered after their snoop responses (memory
reads presented at edges 1886 and 1894, after responses at 1871 and
1875), and the statuses read 00, 10, 00, 01. ``snoop_hold`` still
passes, so core traffic of other lines goes on while ``snp_rsp_ready`` is
low. The workload run gives 2.000 cycles per line and 984 hits answered
at exactly ``H+9``. Random seeds 3 to 5 pass as well.

4. Layout
=========

Both levels were rebuilt from their RTL: ``make final-llc_bank
views-llc_bank THREADS=8`` (4 minutes) and ``make final-llc_slice
THREADS=8 TOP_ROUTE_PASS=first`` (54 minutes). WNS is in ps at the slow
corner, overflow in tracks after the global route's 30 congestion
iterations.

=============================  ================  ================
Stage                          Run 029           Run 030
=============================  ================  ================
top synthesized cells          45,328            45,545
top placed WNS                 -45.4             -6.9
top tree WNS, hold             -113.0, +23.1     -97.8, +20.6
top global route overflow      639,273           607,671
top global route repair WNS    -954.3            -1,000.5
top global route hold          -262.8            -392.9
top detailed route violations  1,786,782         1,865,436
top open nets after route      1                 0
top final cells                121,435           117,497
top hold buffers (area)        6.16%             5.77%
=============================  ================  ================

The bank synthesized to 22,386 cells, and its ECO stage on the routed
database took it from setup +33.1 ps and hold +13.9 ps at the slow
corner and hold -1.4 ps at the fast corner to +11.8, +23.8 and +2.6 ps.
The top gained eight registers (the four column copies of
``lk_snooped`` and the four held marks of the request buffer). Its
placement came out 38.5 ps better than run 029's on the same settings,
and its global route a little less crowded, but the first pass again
stops before its first round with most of its violations shorts on M6
and M7 (review row F2). The bank's layout is new, with one more port in
its lookup group.

5. Own checks
=============

The bank's own checks (``make signoff-own-llc_bank THREADS=2``) passed
but for its known utilization: cells pass (SLVT 5.79% of 39,009 cells,
hold buffers 7.46% of the cell area), the shift through its four chains
passes (6,582 flops), and the clock insertion at its port registers is
237.6 ps mean at the slow corner and 135.1 ps at the fast corner, inside
the planned windows. Each negative test was refused.

The top's own checks (``make signoff-own-llc_slice THREADS=4
TOP_ROUTE_PASS=first``, then the negative long-net test and flat timing
with the same arguments and ``make -k``) gave the following.

==============  =======  ====================================================
Check           Verdict  Figures
==============  =======  ====================================================
floorplan       pass     aspect 2.498, widest channel 11.95 um, 16,624 scan
                         flops all on chains
cells           pass     SLVT 0.00% of 117,497 cells, hold buffers 5.77% of
                         the cell area
scan shift      pass     16 chains, 16,624 flops, 400 bits on each; the
                         broken chain was refused
long nets       fail     2,087 of 2,417 nets over 150 um above 110 ps, worst
                         476.5 ps on a 234.6 um net
flat timing     fail     func slow: setup -461.8 ps, hold -46.5 ps; func
                         fast: setup +30.6 ps, hold -81.4 ps; shift slow:
                         hold -46.5 ps; shift fast: hold -81.4 ps
==============  =======  ====================================================

The worst flat setup path runs inside the register block (a counter of
corrected errors), the worst slow hold path from a request buffer data
register to the lookup write data, and the worst fast hold path from a
register-port data register to the CAR controller. The flat check's
negative tests (a bank without parasitics, bank 4 with spoiled delays)
and the long-net check's (ten downsized drivers) were refused as they
must be.

6. Sign-off
===========

The bank's whole run on the new layout at commit 6d83350 (``signoff run
signoff/llc_bank.toml -j 8 --record``, 52 minutes, beside the top's
build) passed, but its bench check ran only the twelve runs of the bank's
own bench list, which ``snoop_hit`` had not joined. The list was mended
(commits 9b90b7c and ca53da7) and the whole run repeated at commit
ca53da7 (``-j 14 --record``, 42 minutes), with ``same_line`` and
``snoop_hit`` in one simulation. It ended::

   SIGNOFF PASS llc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +19.1 ps (SS) and hold +3.2 ps (FF), 22,373 cells at
synthesis, 5,276.4 um2 of cell area and a static drop of 0.34%. The
mutant check caught 28 of 30 and 18 of 20 and left the same four
survivors as run 028.

The top's whole run at commit ca53da7 (``signoff run
signoff/llc_slice.toml -j 14 --record``, 66 minutes) ended::

   SIGNOFF OPEN llc_slice (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

An earlier whole run at commit 70ed020 was stopped after its design check
had failed::

   fail bench/runs: 13 runs (at most 12)

because ``snoop_hit`` had been added to the sign-off bench list as a
thirteenth entry. It now follows ``same_line`` through ``+next`` at both
levels (commit ca53da7), as ``snoop_hold`` follows ``snoop_race``. The
following table compares the top's run with run 029's.

=======================  ==================  ==================
Item                     Run 029             Run 030
=======================  ==================  ==================
setup, SS                -816.8 ps           -774.8 ps
outputs, SS              -220.1 ps           -314.9 ps
hold, worst corner       -174.9 ps (SS)      -151.3 ps (FF)
transition over 160 ps   5,762 pins          7,592 pins
routing shorts           1,141,403           1,177,689
routing rule kinds       43                  40
LVS shorted groups       410                 369
LVS and parasitics opens 1 net               none
DRC rules, V6 in grid    10, 67,257          9, 66,423
IR drop, VDD and VSS     2.80%, 2.89%        2.83%, 2.92%
port skew, SS            117.1 ps            124.5 ps
clock slew, TT           125.5 ps            153.2 ps
mutants                  26/30, 19/20        26/30, 19/20
coverage, lines/branches 99.51%, 99.58%      99.51%, 99.58%
cycles per line          2.000               2.000
=======================  ==================  ==================

The worst setup path now runs from a bank's outcome code to the request
buffer's new held mark, over the first pass's detoured wires; the other
misses are of the same kinds as in run 029. The mutant draws changed with
the RTL. Of the draw over all logic four survive (the decoder's bit 30,
``beat1_due_q``'s reset value, a data macro's clock in bank 4 and a reset
of bank 2's ``pending_valid_q``); the control draw's survivor is the
``lk_snooped`` flag set for CAR lookups, which a bank reads only with a
core read. The README gives what is known of each.

7. Open
=======

* The top does not route, and its timing, transition, clocks, IR drop,
  DRC and LVS misses stand in ``signoff/pending`` (review row F2).
* Flat timing and the long-net check fail (section 5).
* The general exact-latency check of the bench counts a read as a known
  hit only when no snoop of its line is open, so only ``snoop_hit``
  checks hits under an unanswered snoop, one snoop at a time, clean
  snoops only, and at even offsets from ``V``.
* The waits on ``snp_rsp_ready`` that remain (a read miss of a snooped
  line, a read whose miss went ahead of the snoop, a fill held by the
  fabric) are listed in the interface (Snoop port) and bounded by the
  fabric rule in the integration notes.
