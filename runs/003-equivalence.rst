.. ===========================================================================
.. 003-equivalence.rst : netlist against RTL, both levels
.. ===========================================================================

======================================
Run 003: equivalence of both netlists
======================================

1. Result
=========

The synthesized netlists at ``LB_ENTRIES`` = 2 (18,219 cells in the bank,
37,875 at the top) were proved equal to their RTL by the equivalence targets
of the make flow. Registers were matched by function rather than by name.
The following table gives the outcome of each job.

=========  ==============  =================================  ======  =======
Level      Compared at     Start state                        Time    Result
           their pins
=========  ==============  =================================  ======  =======
llc_bank   13 SRAM macros  any power-up state                 9 s     equal
llc_slice  8 banks         both resets held for four cycles   18 s    equal
=========  ==============  =================================  ======  =======

2. Top job
==========

The first top job, written like the bank's, ended with no answer after ten
minutes. It found 267 points that could not be matched, around
``u_return.port_beat_q``, and 3,502 registers of the reference stayed
unknown. The lines are kept in ``tools/logs/003-equivalence.txt``.

The reference holds two x sources, one of them a read of the response queue
(``u_return.queue_q``, 11 entries) at an index past its end. Simulation gives
x there and the netlist any value. The job now treats the reference's x as a
don't-care and holds both resets for four cycles, long enough to pass the
two-flop synchronizers. It then passed in 40 s, and in 18 s on the later
netlist.

3. Not checked
==============

The top job does not look for glitches on clocks and resets, because the
top has two clocks. Those and the crossings between ``core_clk`` and
``reg_clk`` are left to timing and to the crossing check of sign-off. The banks are compared
at their pins only and are proved at their own level. Scan is not in these
netlists, so the scan paths are not compared.
