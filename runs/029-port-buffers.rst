.. ===========================================================================
.. 029-port-buffers.rst : input port buffers, first pass through open nets
.. ===========================================================================

=======================================================================
Run 029: a buffer on every bare input port, the top's first pass again
=======================================================================

1. Cause
========

The whole sign-off run of run 028 failed one new electrical item at the
top::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: snp_valid

``snp_valid`` feeds the request buffer's match against a snoop taken at
the request's own handshake edge (an AND gate next to the snoop port
register). The flow's port buffering before the global placement
buffered 1,209 inputs and left ``snp_valid`` bare: in the placed database
of run 028 its one load was that AND gate both before and after the
buffering (read with the router's database commands from the saved
``3_2_place_iop`` and ``3_3_place_gp`` stages). The other inputs kept a
buffer or a repair buffer through to the final netlist.

The same run left two waits on ``snp_rsp_ready`` and the issue's third
case open in the design (run 028, section 7). They are not mended in the
RTL, for the reason given in the integration notes (Snoop fabric): no
bounded request buffer behind an in-order port with a registered
``req_ready`` can take reads of snooped lines without limit. The fabric
is now required to take snoop responses without waiting for the slice's
core traffic (commit 7828f1b). The RTL and the bench did not change.

2. Fix
======

``flow/llc_slice/port_buffers.tcl``, sourced at the end of the global
placement (after the scan chains are stitched), gives every input port
other than the clocks whose net reaches a cell that is neither a buffer
nor a bank a buffer of its own at its pin, and keeps it from the later
repairs (commit b5560c1). Run on the run-028 placement it buffered
``snp_valid`` and the sixteen scan inputs, and a second run on the result
buffered none. In run 029 it did the same (17 ports), and the final
netlist has ``port_in46533`` (BUFx3) on ``snp_valid``.

3. Layout
=========

The top was rebuilt with ``make final-llc_slice THREADS=8
TOP_ROUTE_PASS=first``; the RTL, the synthesized netlist and the bank are
those of run 028. The router left 1,786,782 violations before its first
round, as in run 028, and the stage's own detailed route then stopped on
its check that every net is routed (the router's messages are in
``tools/logs``). A diagnosis run of the same route with a check of every net's wires found
one net, ``_020259_``, whose M1 wire does not reach one pin of
``_054091_``; run 028's pass had happened to leave none. A first pass
keeps whatever the router leaves, so its detailed route now runs in its
own hook with the stage's step skipped (``SKIP_DETAILED_ROUTE``), counts
the open nets and goes on (commit b5560c1). The route stage was then run
again from the saved global route (``make -o`` on the tree and global
route databases, whose inputs the change did not touch; the script that
changed is a dependency of the route stage alone).

WNS is in ps at the slow corner, overflow in tracks after the global
route's 30 congestion iterations.

=========================  ============  ============
Stage                      Run 028       Run 029
=========================  ============  ============
synthesized cells          45,328        45,328
placed WNS                 -48.1         -45.4
tree WNS, hold             -203.1, +18.5 -113.0, +23.1
global route overflow      656,240       639,273
global route repair WNS    -1,208.4      -954.3
detailed route violations  1,872,831     1,786,782
open nets after route      0             1
final cells                128,323       121,435
hold buffers (area)        8.48%         6.16%
=========================  ============  ============

The differences come from the 17 new buffers, which move the placement;
nothing else changed. The top still does not route (review row F2), and
this pass serves only to measure its misses.

4. The top's own checks
=======================

``make signoff-own-llc_slice THREADS=4 TOP_ROUTE_PASS=first`` stopped at
the long-net check's failure, so the negative long-net test and flat
timing were run after it with the same arguments (``make -k``).

==============  =======  ====================================================
Check           Verdict  Figures
==============  =======  ====================================================
floorplan       pass     aspect 2.498, widest channel 11.95 um, 16,616 scan
                         flops all on chains
cells           pass     SLVT 0.00% of 121,435 cells, hold buffers 6.16% of
                         the cell area
scan shift      pass     16 chains, 16,616 flops, 400 bits on each; the
                         broken chain was refused
long nets       fail     2,121 of 2,457 nets over 150 um above 110 ps, worst
                         327.5 ps on a 354.4 um net
flat timing     fail     func slow: setup -329.7 ps, hold -32.0 ps; func
                         fast: setup +73.1 ps, hold -16.4 ps; shift slow:
                         hold -32.0 ps; shift fast: hold -16.4 ps
==============  =======  ====================================================

The worst flat setup path runs from a register-port data register to the
CAR controller, the worst slow hold path from a crossing-bus stage
register to ``xbus_out_data``, and the worst fast hold path from the issue
stage to a bank's tag macro address. The flat check's negative tests
(a bank without parasitics, bank 4 with spoiled delays) were refused as
they must be.

5. Sign-off
===========

The top's whole run at commit b5560c1 (``signoff run
signoff/llc_slice.toml -j 14 --record``, 73 minutes) ended::

   SIGNOFF FAIL llc_slice (not signed off): 21 passed; failed: parasitics; open: routing, ir, drc, lvs, slack, clocks, electrical

The electrical check's port-buffer item passed. The parasitics check
failed on the open net alone::

   fail SS: 1 of 127359 loaded nets have no or partial parasitics (unrouted or open?): _020259_

and LVS listed it as its one open net. The net has a pending row of its
own now, and the other rows carry this run's figures (commit 9686da7).
The run at that commit is in section 6.

6. Sign-off with the open net pending
=====================================

The whole run at commit 9686da7 (``signoff run signoff/llc_slice.toml
-j 14 --record``, 71 minutes) ended::

   SIGNOFF OPEN llc_slice (not signed off): 21 passed; open: routing, ir, drc, lvs, parasitics, slack, clocks, electrical

The following table compares it with run 028's whole run.

=======================  ==================  ==================
Item                     Run 028             Run 029
=======================  ==================  ==================
setup, SS                -1,122.0 ps         -816.8 ps
outputs, SS              -251.3 ps           -220.1 ps
hold, worst corner       -101.6 ps (FF)      -174.9 ps (SS)
transition over 160 ps   5,753 pins          5,762 pins
input port buffers       snp_valid bare      pass
routing shorts           1,246,424           1,141,403
routing rule kinds       40                  43
LVS shorted groups       702                 410
LVS and parasitics opens 0                   1 net
DRC rules, V6 in grid    9, 71,868           10, 67,257
IR drop, VDD and VSS     2.80%, 2.89%        2.80%, 2.89%
port skew, SS            86.0 ps             117.1 ps
clock slew, TT           84.4 ps             125.5 ps
mutants                  26/30, 19/20        26/30, 19/20
coverage, lines/branches 99.5%, 99.6%        99.51%, 99.58%
cycles per line          2.000               2.000
=======================  ==================  ==================

The worst hold paths now end on scan inputs between request buffer data
registers, repaired on global-route wires; the worst setup path is the
same kind as in run 028. The mutant survivors are the same five. The
bank was not signed off again: its layout and RTL are those of run 028
(SIGNOFF PASS llc_bank, commit 4565966).

7. Open
=======

* The top does not route, and its timing, transition, clocks, IR drop,
  DRC, LVS and parasitics misses stand in ``signoff/pending`` (review
  row F2).
* Flat timing and the long-net check fail (section 4).
* The waits on ``snp_rsp_ready`` listed in the interface (Snoop port)
  stay in the design; the fabric rule bounds them.
