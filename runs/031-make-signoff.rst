.. ===========================================================================
.. 031-make-signoff.rst : the whole sign-off from a clean checkout
.. ===========================================================================

=====================================================================
Run 031: ``make signoff`` from a clean checkout, every part to its end
=====================================================================

1. Purpose
==========

The run takes the whole sign-off, ``make signoff``, from a clean checkout
to its summary, as a user of the repository would, and compares its
figures with the run records.

2. What the target does
=======================

Commits 59c8eac, ada899f and 15ddc6b set it up as follows.

* The top is laid out as a first pass while it does not route
  (``TOP_SIGNOFF_PASS``, default ``first``; empty takes the flow's own
  route, which stops at the global route). The global route's overflow
  is itself a miss, under the routing row of ``signoff/pending``.
* The route pass is stamped by content and is an input of the top's tree
  and of every stage after it, so a change of pass redoes them and never
  takes the other pass's layout.
* The four parts (the command on the bank, the bank's own checks, the
  command on the top, the top's own checks) run one after another, each
  to its end. Each own check gives ``pass``, ``OPEN`` (an open item that
  the check itself prints, or a failure under a row of
  ``signoff/pending``) or ``FAIL`` (also a pending row with nothing
  failing under it). ``scripts/signoff_summary.sh`` writes
  ``build/signoff/summary.txt`` and decides as the command does: PASS,
  OPEN (exit 0) or FAIL (exit 1, also for a part with no verdict).
  ``make signoff-summary-test``, part of ``make ci``, saw it refuse a part
  without a verdict and a failed part.
* Synthesis, placement, routing and the project's own layout scripts take
  ``LAYOUT_THREADS`` (default 8, the count of the routed layouts in the
  run records); ``THREADS`` sets the simulator's threads and the
  command's jobs.

3. Run
======

A clean clone of commit ada899f, ``make signoff THREADS=14`` (the
command's jobs and the simulator's threads; the layout on 8 threads), in
2 h 21 min (17:26 to 19:47 by the machine's clock; 7.5 cores busy on
average, 18.4 GB at most), with nothing else running. The clone had no
locked files beside it, so the command's lock check had nothing to
compare there (N/A); the lock was compared on its own in the working copy
(section 4).

The layouts repeated run 030's to the figure: the bank's synthesis 22,386
cells and its ECO stage from setup +33.1 ps, hold +13.9 ps (slow) and hold
-1.4 ps (fast) to +11.8, +23.8 and +2.6 ps; the top's synthesis 45,545
cells, its tree -97.8 ps setup and +20.6 ps hold with 2,703 slew
violations over 110 ps left to the global route, the global route's
overflow 607,671 tracks after 30 congestion iterations, and the first
pass's detailed route 1,865,436 violations after 0 rounds, every net
reaching its pins.

4. Results
==========

The command's runs ended::

   SIGNOFF PASS llc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN llc_slice (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Their record checks passed: every main figure lay within 2% of
``runs/signoff.csv`` (run 030's). The top's figures were run 030's: setup
-774.8 ps (SS), -387.2 ps (TT) and -210.6 ps (FF), hold -147.3 ps (SS) and
-151.3 ps (FF), 7,592 pins over 160 ps at SS, 369 shorted groups in LVS,
nine DRC rules with 66,423 V6 markers, static drop 2.83% (VDD) and 2.92%
(VSS), port skew 124.5 ps, mutants with the same five survivors. The
bank's: setup +19.1 ps, hold +3.2 ps, static drop 0.34%.

The summary (``build/signoff/summary.txt``), with the make's exit status
0::

   part           state checks
   llc_bank       pass  command pass
   own-llc_bank   OPEN  floorplan OPEN, floorplan_test pass, cells pass, cells_test pass, scan pass, scan_test pass, insertion pass, insertion_test pass, reset_x pass, reset_x_test pass
   llc_slice      OPEN  command OPEN
   own-llc_slice  OPEN  floorplan pass, cells pass, scan pass, scan_test pass, long_nets_test pass, long_nets OPEN, flat_timing_test pass, flat_timing OPEN
   note: the top was laid out as a first pass, whose global route keeps its overflow; it is for its misses only, never a release
   sign-off summary: OPEN

The bank's floorplan check is open on its utilization (28.6% against 51%
to 57%, ``scripts/pending``). The top's long-net check (2,087 of 2,417
nets over 150 um above 110 ps, worst 476.5 ps) and flat timing (func slow
setup -461.8 ps and hold -46.5 ps, fast hold -81.4 ps, shift the same
holds) fail under their rows of ``signoff/pending``, with run 030's
figures; every negative test was refused as it must be.

The lock, which the clone could not compare, was compared in the working
copy at commit 15ddc6b, whose limits files are those of ada899f
(``signoff run signoff/LEVEL.toml --only lock``, both levels): 2 of 2
items passed at each.

5. Open
=======

* The top does not route (review row F2); every miss of its first pass
  stands in ``signoff/pending`` with its figure, the global route's
  overflow of 607,671 tracks under the routing row.
* The summary's OPEN, like the command's, is not a sign-off: only SIGNOFF
  PASS at both levels, on a top laid out by the flow's own route, is.
* After ``make signoff``, a target of the top made without
  ``TOP_ROUTE_PASS=first`` redoes the top from its tree with the flow's
  own route, and stops at the global route.
* The run took 2 h 21 min on 14 jobs; no part of it ran side by side
  with another (the bank's sign-off and the top's layout could).
