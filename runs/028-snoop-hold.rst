.. ===========================================================================
.. 028-snoop-hold.rst : reads held by snoops, flat timing judged
.. ===========================================================================

==================================================================
Run 028: reads of snooped lines held ahead of lookup, both levels
==================================================================

1. Cause
========

A fabric may hold ``snp_rsp_ready`` low and still expect core traffic to
go on. Two clean snoops of absent lines of bank 5 were taken and their
status-00 responses left waiting. Reads of those two lines then missed,
each took a fill entry and a scoreboard slot, and their memory reads
waited in the scoreboard for the snoop responses. Both fill entries of
bank 5 were held that way, so four later misses of bank 5 were retried
and kept all four request buffer entries, and ``req_ready`` stayed 0 for
every bank until ``snp_rsp_ready`` rose. A fabric that waits for core
progress before it takes snoop responses would then deadlock with the
slice.

The new testbench run ``snoop_hold`` drives that case. On the RTL before
the fix (commit 093b348) it failed:

.. code-block:: text

   BENCH FAIL cycle 1345: snoop_hold: 4 of 4 reads of bank 5 sets 20-23 not answered by S+1100 with snp_rsp_ready low
   snoop_hold: hits taken at no edge up to S+400
   BENCH FAIL cycle 1445: snoop_hold: 8 of 8 hits to other banks not taken by S+400 with snp_rsp_ready low

2. Fix
=====

The request buffer matches each entry and each new request against the
lines of unanswered snoops (the snoop port register, the queue, the
response register, and a snoop taken at the request's own handshake
edge). A read of such a line is allocated as waiting and is re-issued
only after the response has been transferred, so it holds one request
buffer entry and no fill entry or scoreboard slot (commit f7e5f01). The
scoreboard's hold stays for a read whose lookup went ahead of the snoop.
The interface lists exactly which requests wait for ``snp_rsp_ready``.

The first attempt also held every read in a cycle in which a snoop sat in
the snoop port register. Six of the twelve runs then failed the bench's
exact hit latency (hits answered after 15 or 17 cycles), so the new
request is matched against the snoop taken at its own edge instead, and
only the re-issue of a waiting entry keeps the one-cycle hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before (093b348)
     - After (f7e5f01)
   * - ``snoop_hold``
     - fail: no hit taken by S+400
     - pass: hits taken at S+181 to S+213, each answered at H+9
   * - other twelve runs
     - pass
     - pass

3. Flat timing judged
=====================

The flat check printed its slack and failed only on missing inputs, a
failed link or nets without parasitics, so it passed with bank-to-top
paths at -268.2 ps setup (run 027). It also read the top's stage SDC, in
which the flow's post-tree hook had already removed the ``scan_en`` case
analysis and tightened the hold uncertainty and the transition limit.
It now reads the top's functional and shift SDCs, one mode and one
corner a session, and fails on a negative setup or hold slack (commits
9b08469 and 0509d90). A first run of it gave hold -553.4 ps on a scan
input: the port delays taken against the mean clock arrival had found no
reference register, because the tree was not marked as built, and fell
back to the ideal edge. The check now marks it before the SDC is read.

The negative test has a second run that triples bank 4's late cell
delays and drops its early data delays. On the placed top it failed
setup at -1401.2 ps and hold at -53.8 ps on bank 4 paths, and on the
first pass at -1567.2 ps and -453.7 ps, as it must.

4. Layout
=========

The bank's RTL did not change. It was rebuilt from a clean build (``make
final-llc_bank views-llc_bank THREADS=8``) to the same final DEF and
netlist as run 027, and an unintended second run of its flow on four
threads gave byte-identical DEF and netlist again. The top was rebuilt
with ``make final-llc_slice THREADS=8 TOP_ROUTE_PASS=first`` in 50
minutes. The following table compares it with run 027. WNS is in ps at
the slow corner, overflow in tracks after the global route's 30
congestion iterations.

=========================  ============  ============
Stage                      Run 027       Run 028
=========================  ============  ============
synthesized cells          43,562        45,328
placed WNS                 +3.5          -48.1
tree WNS, hold             -99.2, +19.2  -203.1, +18.5
global route overflow      396,181       656,240
global route repair WNS    -765.9        -1,208.4
detailed route violations  1,312,425     1,872,831
final cells                111,501       128,323
hold buffers (area)        6.00%         8.48%
=========================  ============  ============

The request buffer's new matches add about 1,800 cells next to the
request and snoop ports. The placed top's worst path (-48.1 ps) runs
from a forward request flag through the slot arbiter to the grant
register, which the change did not touch, so the loss is taken as a
different draw of the placer on a changed netlist. The global route
overflowed by two thirds more than run 027's, and the detailed router
stopped before its first round. The top still does not route (review row
F2), and this pass serves only to measure its misses.

5. The top's own checks
=======================

The top's own checks on the first pass (``make signoff-own-llc_slice``
and ``make flat-timing-test flat-timing`` with the routed bank's netlist
and extracted parasitics, the top's wires estimated from placement,
propagated clocks) gave the following.

==============  =======  ====================================================
Check           Verdict  Figures
==============  =======  ====================================================
floorplan       pass     aspect 2.498, widest channel 11.95 um, 16,616 scan
                         flops all on chains
cells           pass     SLVT 0.00% of 128,323 cells, hold buffers 8.48% of
                         the cell area
scan shift      pass     16 chains, 16,616 flops, 400 bits on each; the
                         broken chain was refused
long nets       fail     2,085 of 2,444 nets over 150 um above 110 ps, worst
                         315.2 ps on a 352.3 um net
flat timing     fail     func slow: setup -556.3 ps, hold +16.1 ps; func
                         fast: setup +21.5 ps, hold -35.4 ps; shift slow
                         passes; shift fast: hold -35.4 ps
==============  =======  ====================================================

The worst flat setup path runs from a bank column's read beat register
to the return port register over the first pass's detoured wires, and
the worst fast hold path from the memory interface's tag register to
``mem_rd_tag``.

6. Sign-off
===========

The bank's whole sign-off run (``signoff run signoff/llc_bank.toml -j 14
--record``, commit 4565966, 27 minutes) passed all 27 checks: SIGNOFF
PASS llc_bank. An earlier run at commit c35805e failed its design check
alone, because the bench then listed thirteen runs and the command takes
twelve at most::

   fail bench/runs: 13 runs (at most 12)

The bench now runs ``snoop_race`` and ``snoop_hold`` in one simulation
(``+test=snoop_race +next=snoop_hold``). Of the bank's mutants 28 of 30
and 18 of 20 were caught. The control draw's new survivor, the enable of
the data array's hold-register clock gate of column 2 stuck at 1, has
not been examined.

The top's whole run (``signoff run signoff/llc_slice.toml -j 14
--record``, commit c849e8f, 67 minutes) ended as follows::

   SIGNOFF OPEN llc_slice (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

A first start at commit de0e4e5 stopped at once with SIGNOFF ERROR,
because rows of the project's own checks were keyed ``llc_slice`` and
the command reads every such row as one of its checks. They are keyed
``own-llc_slice`` now. The pending list keeps one row per missed check,
with a wildcard item, and the reasons were rewritten with this run's
figures after it (not run again). The following table compares the two
first passes.

=======================  ==================  ==================
Item                     Run 027             Run 028
=======================  ==================  ==================
setup, SS                -633.6 ps           -1,122.0 ps
outputs, SS              -114.4 ps           -251.3 ps
hold, FF                 -65.7 ps            -101.6 ps
transition over 160 ps   4,223 pins          5,753 pins
routing shorts           824,659             1,246,424
LVS shorted groups       493                 702
DRC, V6 in the grid      54,097              71,868
IR drop, VDD and VSS     2.80%, 2.89%        2.80%, 2.89%
port skew, SS            64.3 ps             86.0 ps
clock slew, TT           90.0 ps             84.4 ps
mutants                  26/30, 19/20        26/30, 19/20
cycles per line          2.000               2.000
=======================  ==================  ==================

A new electrical item names ``snp_valid``, which meets logic with no
input buffer. The request buffer's new match reads it beside the snoop
port register. It has not been traced in the layout.

7. Open
=======

* The top does not route, and its timing, transition, clocks, IR drop,
  DRC and LVS misses stand in ``signoff/pending`` (review row F2).
* Flat timing fails (func slow setup -556.3 ps, fast hold -35.4 ps).
* A read whose lookup went ahead of a snoop of its line keeps its fill
  entry until the snoop response, as does a fill that the fabric holds
  back. Two such reads in one bank still retry that bank's misses, which
  can fill the request buffer. ``snoop_hold`` does not drive that case.
* The bank's new control-draw survivor has no test yet.
* ``make bench-4state`` passed all thirteen runs on the present bench;
  the combined sign-off run was not run in four states.
