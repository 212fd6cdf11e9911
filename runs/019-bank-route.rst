.. ===========================================================================
.. 019-bank-route.rst : the bank through tree, routing, ECO and sign-off
.. ===========================================================================

=======================================================
Run 019: the bank routed, repaired by ECO and signed off
=======================================================

1. Setup
========

The bank of run 015 (data channels of 10 um, die 197.136 x 159.57 um) was
taken through the clock tree, global and detailed routing, fill, GDS and
the views of each corner (``make final-llc_bank views-llc_bank``), and then
through a whole sign-off run. Five variants of the tree and repair were
routed. The stage figures are at the slow (setup) and fast (hold) corner
in ps, against the B0 hold uncertainty of 10 ps that the flow repairs to.
Sign-off judges hold with the A0 uncertainty of 5 ps. The full flow from
floorplan to routed database takes about 6 minutes on 4 threads, most of
it in the SRAM clock search after the tree.

2. Causes and fixes
===================

The first route (A) had three faults. Hanging each SRAM clock buffer on a
tree net within 80 um, as run 008 did, clocked most SRAMs 10 to 55 ps after
the registers, because a data macro's clock pin lies at the top of its
channel, far from the register tree. The buffer's input then took a long
wire, and sign-off read a slew of 339 ps there::

   fail slew/func/SS: 10 pins over; worst sram_clock_buffer_3/A 0.3386 ns (at most 0.16)

Hold repair added 7,330 buffers (11.2% of the cell area), 2,813 of them at
scan inputs. Two M4 spacing faults lay where the check-bit stacks abut.

A second buffer at the macro's foot (B) did not bring the clock earlier,
and the tag's address path from the lookup port lost 112 ps, because the
tag was clocked late. C freed the HB delay cells for hold repair and parted
the check-bit stacks by 0.54 um, which halved the hold buffers and cleared
the routing faults. D feeds each SRAM buffer from a second buffer beside
the chosen tree net's driver, and clocks the tag with the registers, since
its address comes from the lookup port. E adds repeaters every 60 um on
that feed, which cleared the slew, and clocks the SRAMs within about 15 ps
of the registers; the 50 ps lead of the plan was not reached from the
south-edge clock port. F loads SLVT from the first stage and adds the ECO
stage (``flow/common/eco_route.tcl``), which repairs the routed database
against extracted parasitics, reroutes the 1,313 touched nets and swaps
the cells of three paths to SLVT.

3. Result
=========

The following table gives the variants' figures.

=======  ===============  ===============  ========  ==========  ======================
Variant  Tree: setup,     Global route:    Hold      Route       Extracted: setup,
         fast hold        setup, fast hold buffers   faults      fast hold
=======  ===============  ===============  ========  ==========  ======================
A        -13.5, +1.1      -25.5, -5.1      11.17%    2           -11.2, +0.1
B        -112.3, +2.2     not run          8.95%     not run     not run
C        -45.8, +5.5      -44.9, +5.9      6.62%     0           not run
D        -15.7, +5.5      -19.8, +2.1      6.21%     0           -2.5, -2.5
E        -13.2, +0.1      -24.5, +0.9      6.21%     0           -0.1, -7.3
F        +15.1, +1.9      +10.4, +0.5      7.35%     0           +7.1, -3.7
=======  ===============  ===============  ========  ==========  ======================

F is kept. It has 35,116 cells (5,007 um²), 5,454 hold buffers and 7.81%
SLVT. Sign-off of E passed 25 checks, among them DRC, LVS, IR drop,
equivalence, routing, electrical and mutants, and failed on slack (-1.6 ps
setup and -2.1 ps fast hold, both from the lookup port) and on the
gate-level simulation, whose testbench checked the memory port before the
first reset edge. The sign-off figures of F are in section 4.

4. Sign-off of F
================

The whole sign-off run of F (``signoff run signoff/llc_bank.toml
--record``, 8 threads, 39 minutes) passed 26 checks and failed one::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           BENCH FAIL cycle 1: mem_fill_ready high before the memory reset handshake
   SIGNOFF FAIL llc_bank (not signed off): 26 passed; failed: gatesim

Its figures: setup slack +8.6 ps, hold slack +5.1 ps, static IR drop
0.41% (2.89 mV) against 1.0%, power 84.8 mW, 326,940 um of wire. They are
in ``runs/signoff.csv``, which the command writes. Paths that touch the
SRAMs and the IR drop rest on the SRAMs' typical-only views and their
stated power, so they are estimates.

The gate-level simulation starts every register at random values or all
ones, and the testbench checked the memory port before the first reset
edge, which the interface did not define. The interface now states that
outputs are undefined until each domain's first reset edge, and the RTL's
own checks wait for it. The testbench change and the repeat run of this
check are in section 5.

The shift simulation through the four chains of the routed netlist
(``make scan-sim-llc_bank``) passed: chains of 1,645, 1,645, 1,645 and
1,646 flops, 6,581 in all, 400 bits checked on each. The copy with its
thousandth scan input tied low was refused.

5. Gate-level simulation after the testbench change
===================================================

With the testbench holding its checks and transfers until each domain's
first reset edge, the gate-level simulation passes 24 of 24 items (12 runs
on the synthesized and the routed netlist, each from three random starts
and all ones). A second whole run on the same layout, on commit 3f48de4,
then signed the bank off::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS llc_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its figures equal those of section 4. The project's own checks on the
final database (``make signoff-own-llc_bank``) gave:

=====================================  =========================================
Check                                  Result
=====================================  =========================================
floorplan (placed bank)                passes, utilization 28.6% open
cells (final database)                 SLVT 7.81%, hold buffers 7.34% of area
scan shift (routed netlist)            passes, broken chain refused
insertion delay at port registers      slow 248.1 ps (243.5 to 252.4),
                                       fast 141.1 ps (135.2 to 144.3)
four-state reset bench                 passes, run without reset refused
=====================================  =========================================

Each check's negative test failed as it must. Flat timing across the
levels was not run on routed parasitics, because the top is not routed.
