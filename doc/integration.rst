===================================
Skimmia-LLC Slice Integration Notes
===================================

.. sectnum::
   :suffix: .

The slice (``llc_slice``) is a hard block in ASAP7, routed on M1 to M7, with
eight hardened banks (``llc_bank``) inside. It is placed 128 times in the
last-level cache. Its present outline is 848.304 x 339.576 um, which
follows from the bank outline and can still change at the RTL freeze.
These notes give what the chip must provide around it. Port behaviour is
specified in the interface specification, and the design in the slice
specification.


Clocks
======

The slice takes two clocks, listed in the following table.

===========  =========  ===============  ==========================================
Port         Period     Pin side         Source
===========  =========  ===============  ==========================================
``clk``      0.909 ns   north, centre    core clock
``reg_clk``  1.818 ns   south-east       the chip's clock controller, from ``clk``
===========  =========  ===============  ==========================================

``reg_clk`` must be the synchronous divide-by-2 of ``clk`` and must rise
with each second rising edge of ``clk``. The slice times the two clocks
as one synchronous pair, with no synchronizer between them, so the chip
must deliver both edges aligned at the slice's pins within the clock
uncertainty. Inside the slice the ``reg_clk`` tree is balanced to
``core_clk``. The clock insertion delay of the slice at each corner is
given by its timing view.

``reg_clk`` must also run while ``rst_n`` is low, because the core reset is
synchronized on ``reg_clk``. In scan shift both clocks run at 10 ns.


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Both are active low and pass a two-flop synchronizer on ``reg_clk`` inside
the slice, with no asynchronous clear. Each must stay low for at least two
``reg_clk`` periods (3.636 ns), because a pulse that only just spans one
edge can be lost in the first flop, and a shorter pulse may be ignored. The
exact edges at which each domain resets are given in the interface
specification (Clocks and resets).

At power-up both resets should be asserted together and released in
either order. Either may later be asserted alone, with the effects given
in the interface specification (Resets of one domain). After a core reset the slice
needs at least 128 cycles for its tag initialization sweep, during which
the request and snoop ports are not ready, and it must complete the memory
reset handshake before it issues any memory traffic.


Memory side
===========

The memory side must meet these obligations:

* It must order a read after an accepted writeback of the same line. A
  read transferred after the last beat of a writeback must return the
  written data or later data.
* It must answer each read with one fill of two beats, beat 0
  first, carrying the read's tag in ``mem_fill_tag``. The two beats of a
  fill must not be interleaved with beats of another fill, but different
  reads may be answered in any order.
* It signals a memory error with ``mem_fill_err`` on the affected beat.
  The slice then returns a data error and does not keep the line.
* It must order a read after the response of every snoop of the same line
  that was transferred before the read. The read must return the line as
  it stands once the agent that sent the snoop has written or released it.
  The slice holds its memory reads of a line behind that line's unanswered
  snoops, and relies on this order for the line it then installs.
* It must take writeback beats without waiting for any snoop response or
  core response of this slice. Snoop responses for dirty lines wait for
  the writeback, so such a dependency deadlocks.
* After each core reset of the slice it must complete the reset
  handshake. It first discards all reads of this slice that it has not
  answered in full and any writeback of which it has taken only beat 0,
  and then raises ``mem_sync_ready``.

The slice in turn keeps the two beats of each writeback together, does not
have two reads of one line outstanding, does not read a line while its
writeback is still in progress, and does not read a line while a snoop of
that line is unanswered. Fill acceptance does not depend on the
core response, snoop response or writeback ports.


Snoop fabric
============

The snoop fabric may send a snoop at any time after the tag
initialization sweep. Each snoop is answered once, in the order
in which snoops were taken. A dirty answer (status 10) is given only after
the line's last writeback beat has been taken on ``mem_wb_``, so the
fabric can rely on memory holding the data when it sees the answer.

The fabric may hold back the fill of a line until after a snoop response
for the same line. The slice answers a snoop that meets the pending fill
of a read miss at once, with status 00, and cancels that line's install
for an invalidating snoop. The fabric may hold ``snp_rsp_ready`` low. The
slice then stops taking snoops once its snoop queue is full, and
writebacks go on. Core requests go on too, except those that the interface
specification (Snoop port) lists as waiting for the snoop response: a read
that misses on a line with an unanswered snoop, the requests of that line
behind it, and a read whose miss went ahead of the snoop, whose fill entry
is held until its memory read can be presented. A fill that the fabric
holds back for a snoop response holds its fill entry in the same way. Each
waiting request keeps one of the four request buffer entries, so four of
them hold ``req_ready`` at 0 for every bank. A read of a resident line
hits as usual, whatever the snoops of its line.

The fabric must take every snoop response without waiting for a core
request or a core response of this slice. It may hold ``snp_rsp_ready``
low for reasons of its own, for as long as it needs, but not in wait for
this slice's core traffic. No slice with a bounded request buffer behind
an in-order request port can serve a fabric that does: the core may send
reads that miss on lines with unanswered snoops, each answered only after
the snoop response, until every entry holds one, and a fill held back for
a snoop response holds its fill entry whatever the slice does. The slice
keeps such waits off the resources of other lines where it can (reads that
arrive after the snoop and miss take no fill entry), but the rule above is
what ends them.

The fabric must not snoop a line while a core write to that line is
outstanding, because the snoop can be answered before the write takes
effect. A core reset of the slice drops queued snoops and requests
without a response, so the requesters and the snoop source must treat
everything outstanding at that reset as dropped, by being reset with the
slice's core domain or by a time-out.

Lines held in locked CAR ways are not snooped. The CAR window must
therefore lie in a region that no other agent caches or writes while CAR
is enabled.


Crossing bus
============

The crossing bus (``xbus_in_`` on the west edge, ``xbus_out_`` on the east
edge, 512 data bits and a valid) has no ready and a latency of exactly two
``clk`` cycles, edge to edge. Both flop stages are inside the slice, stage
1 in the west third of the spine and stage 2 in the east third, and each
side of the bus has 365 ps of the cycle outside the slice. The stages have
no reset, so beats pass unchanged through a reset of either domain.
``xbus_out_data`` holds its last value while ``xbus_out_valid`` is 0. The
fabric must drive ``xbus_in_valid`` from power-up on, because
``xbus_out_valid`` is unknown until two edges after it is first driven.


CAR boot sequence
=================

Firmware uses cache-as-RAM with the following sequence, through the
register port:

1. Wait until ``STATUS`` bit 0 (init done) is 1.
2. Write the window base (``addr[36:12]`` of the window) to ``CAR_BASE``.
3. Write the ways to lock to ``CAR_WAYS``, at most six bits. A response of
   SLVERR means the write was refused.
4. Poll ``STATUS`` until bit 1 (CAR busy) is 0 and bit 2 (window open) is
   1. Every line that the enable flushed has then left the slice, with the
   last beat of its writeback taken by the memory side.
5. Use the window. Address bits 11:9 select the way, and only locked ways
   may be used. An access to another way of the window gets an access
   error. A line reads as zero until it is written.
6. After DRAM training, write a subset of the mask to ``CAR_WAYS`` to
   release those ways, or 0 to release all of them.
7. Poll ``STATUS`` until bit 1 is 0. Every line of the released ways has
   then been written back to memory at its window address, the last beat
   taken by the memory side, and the released ways serve ordinary traffic.

A teardown writes back every line of each released way, 512 lines per
way, including the lines that firmware never wrote, which go back as
zeros. Memory then holds exactly what firmware saw through the window.
The window must therefore map to trained DRAM by step 6, and the memory
side must keep taking writebacks, because CAR busy stays 1 until the last
one has been taken.

A teardown may release some ways and keep the others. The window lines of
the released ways are then ordinary cached lines backed by memory, while
the ways that stay locked keep serving their window lines. Requests to the
window during steps 4 and 7 are held rather than refused, and they can
stall the request port while the sequence runs. Snoops are never held.


Hand-off views
==============

The hand-off views of each level are listed in the following table. The
project README's status says which of them exist for each level and
revision.

===============  ====================================  =====================================
View             Bank (``llc_bank``)                   Slice (``llc_slice``)
===============  ====================================  =====================================
GDS              hardened bank                         slice with the eight banks merged
LEF              abstract, pins on the south edge      abstract, supply pins on M7 straps
Liberty          timing model per corner               timing model per corner
netlist          Verilog, after routing                Verilog, banks as instances
SPEF             per corner                            per corner, banks by their views
SDC              ``func`` and ``shift`` modes          ``func`` and ``shift`` modes
===============  ====================================  =====================================

The slice's supply pins are its M7 straps, and its static drop share of
2.0% assumes feed points where the chip's M8 straps cross them. The scan
chains (48 in all) are stitched in the placed netlist. Chain 47 is clocked
by ``reg_clk``, and the other chains by ``clk``.


Sign-off status
===============

The slice is not signed off. The project README gives the status of each
level and revision, with the measured figures against the targets and the
run that measured each.
