=============================
Skimmia-LLC Slice Interface
=============================

.. sectnum::
   :suffix: .

The slice (``llc_slice``) is one 256 KB slice of the last-level cache. It
takes core requests and snoops on its north edge, talks to memory on its south
edge, has an AXI4-Lite register port at the south-east corner and carries the
I/O fabric's 512-bit crossing bus from west to east. All ports except the
crossing bus use valid/ready. Addresses are 37-bit slice-local addresses of
64-byte lines.

This document states everything that is visible at those ports. The
internal design is given in the specification.


Clocks and resets
=================

The slice has two clocks and two resets, listed in the following table.

=============  =====  =====================================================
Port           Dir    Meaning
=============  =====  =====================================================
``clk``        in     core clock, 0.909 ns (1.1 GHz), SDC clock ``core_clk``
``rst_n``      in     core reset, active low
``reg_clk``    in     register clock, 1.818 ns, SDC clock ``reg_clk``
``reg_rst_n``  in     register reset, active low
=============  =====  =====================================================

``reg_clk`` is the synchronous divide-by-2 of ``clk``. It rises with each
second rising edge of ``clk``. The ``csr_`` port is timed on ``reg_clk``
and all other ports on ``clk``.

Both resets are sampled at rising edges of ``reg_clk``, with no
asynchronous clear, so assertion and release act at clock edges. For each
reset let ``e`` be the first ``reg_clk`` edge at which the reset input is
sampled low, and ``r`` the first later ``reg_clk`` edge at which it is
sampled high. The edges at which the logic behind a reset loads its reset
values are the *reset edges* of that domain. They are listed in the
following table.

=============  ==============================================  ==================================
Reset          Reset edges                                     First normal edge
=============  ==============================================  ==================================
``reg_rst_n``  ``reg_clk`` edges ``e+2`` to ``r+1``            ``reg_clk`` edge ``r+2``
``rst_n``      ``clk`` edges from the one at ``reg_clk`` edge  the ``clk`` edge at ``reg_clk``
               ``e+2`` to the one after ``reg_clk`` edge       edge ``r+2``
               ``r+1``
=============  ==============================================  ==================================

Each reset passes a two-flop synchronizer on ``reg_clk``. A pulse that
only just spans one ``reg_clk`` edge can fall inside the first flop's setup
or hold window and be lost, so each reset must be low for at least two
``reg_clk`` periods (3.636 ns). A shorter pulse may be ignored. ``reg_clk``
must run while either reset is low.

The following rules hold at all ports:

* A ready output is 0 in each cycle that ends with a reset edge of the logic
  behind it, so no transfer into the slice happens at a reset edge. The
  register port's readies are behind both domains, so they are 0 in every
  ``reg_clk`` cycle that ends at ``reg_clk`` edge ``e+2`` to ``r+1`` of either
  reset.
* A valid output is 0 from the cycle after the first reset edge until the
  logic behind it has something new to send. A transfer out of the slice can
  still complete at the first reset edge, because the output register has
  not yet been cleared in the cycle that ends there.
* The one exception is ``mem_sync_valid``, which is 1 during a core reset
  (see `Reset handshake`_).
* After power-up, the outputs behind a domain are not defined until its
  first reset edge, because the registers start at unknown values and the
  reset acts only at clock edges. The environment must hold off transfers
  and must not check those outputs until then.


Handshake rules
===============

A transfer happens at a rising edge of the port's clock at which valid and
ready are both 1. Once a sender raises valid, it keeps valid at 1 and the
payload stable until the transfer. This binds the slice on its output
ports, and the core, the snoop fabric, the memory side and the register
master on theirs. A receiver may raise or drop ready at any time. Payload
signals are not defined while valid is 0 and must not be checked then.

Edge numbers in this document count rising edges of ``clk`` from the
transfer they refer to. *The request handshake edge* ``H`` is the edge at
which a read, or the first beat of a write, is transferred.


Core request port
=================

The core request port is listed in the following table. It lies on the
north edge.

===============  =====  =====  ==================================================
Port             Dir    Width  Meaning
===============  =====  =====  ==================================================
``req_valid``    in     1      request beat valid
``req_ready``    out    1      request beat taken (register output)
``req_op``       in     1      0 read, 1 write
``req_id``       in     8      requester id
``req_addr``     in     37     line address
``req_wdata``    in     256    write data, half 0 on beat 0, half 1 on beat 1
``req_last``     in     1      1 on a read and on beat 1 of a write
===============  =====  =====  ==================================================

A read is one beat with ``req_last`` = 1. A write is two beats on
consecutive edges. Beat 0 carries ``req_op`` = 1, ``req_id``, ``req_addr``,
bits 255:0 of the line and ``req_last`` = 0. Beat 1 carries bits 511:256 of
the line and ``req_last`` = 1. When beat 0 is transferred at edge ``H``,
``req_ready`` is 1 in the cycle that ends at ``H+1`` and the core must
present beat 1 in that cycle, with ``req_valid`` = 1. ``req_op``,
``req_id`` and ``req_addr`` of beat 1 are ignored. Writes always carry a
full line. There is no byte mask.

Lookups issue every second cycle, slice-wide. ``req_ready`` is 1 only in a
cycle whose transfer can issue at the next lookup slot, so a new request (a
read or beat 0 of a write) is never transferred at two consecutive edges.
``req_ready`` is 1 at consecutive edges only when the first of them
transfers a write beat (beat 0, then its beat 1, or beat 1, then the next
request). The port therefore takes at most one new request every two
cycles, which is the slice's peak rate of one line per two cycles.

``req_ready`` is 0 while the core domain is in reset and while the tag
initialization sweep runs after it (see `Core reset alone`_). Each request
also holds one of the four entries of the request buffer from its transfer
to its outcome, and a retried or held request keeps its entry. Four such
requests hold ``req_ready`` at 0 for every bank until one of them
completes. Examples are four write misses whose dirty victims wait for
writeback entries while ``mem_wb_ready`` is 0, requests held by a CAR
sequence (see `CAR window`_) and read misses held by unanswered snoops
(see `Snoop port`_).

Read hit latency
----------------

A read that hits at its first lookup is answered with a fixed latency. If
it is transferred at edge ``H``, its first response beat is transferred at
edge ``H+9`` and its second beat at ``H+10``. A write that hits at its first
lookup has its single response beat transferred at ``H+9``, counted from
the transfer of beat 0. These latencies hold when ``rsp_ready`` has been 1
at every edge since the last cycle before ``H`` in which ``rsp_valid`` was
0. Otherwise, earlier beats are still queued and the response follows them
in order, never before ``H+9``.

A request hits at its first lookup when its line is resident and no
request, fill or writeback of the same line is pending in its bank, and no
request to that line was retried in the bank's previous two lookup slots.
An access to a locked CAR way (see `CAR window`_) always hits at its
first lookup unless a CAR sequence holds it. Misses, retried requests and
held requests answer later, with no fixed latency.

Replacement
-----------

Which line a miss replaces is visible at the ports (the victim's writeback,
or a later miss on a line that was resident), so the policy is given
exactly. Each set has a 7-bit tree, cleared by a core reset. Node 0 splits
ways 0-3 from ways 4-7, nodes 1 and 2 split the pairs of ways 0-3 and 4-7,
and nodes 3 to 6 split ways 0/1, 2/3, 4/5 and 6/7. A node bit of 1 points
at the upper half.

A miss chooses among the eligible ways, which are those not locked, not
lock pending and not reserved by a pending fill in that set. If an eligible
way is invalid, the lowest-numbered one is chosen. Otherwise the tree is
walked from node 0, and at each node the upper half is taken when it holds
an eligible way and either the node bit is 1 or the lower half holds none.

A touch of way ``w`` sets node 0 to ``!w[2]``, node ``1+w[2]`` to
``!w[1]`` and node ``3+w[2:1]`` to ``!w[0]``, so the tree points away from
``w``. The ways touched are the hit way of a read or write hit, the chosen
way of a miss (at the miss, not at its fill), and the way of an install.
Snoops, CAR accesses and CAR sequences leave the tree unchanged. Touches
act in lookup order, so a miss sees every touch of the lookups before it.


Core response port
==================

The core response port is listed in the following table. It lies on the
north edge.

================  =====  =====  ====================================================
Port              Dir    Width  Meaning
================  =====  =====  ====================================================
``rsp_valid``     out    1      response beat valid
``rsp_ready``     in     1      response beat taken
``rsp_id``        out    8      id of the request answered
``rsp_status``    out    2      status of this beat, see the table below
``rsp_data``      out    256    read data, half 0 on beat 0, half 1 on beat 1
``rsp_last``      out    1      1 on beat 1 of a read and on a write response
================  =====  =====  ====================================================

A read is answered by two beats, a write by one beat with ``rsp_data`` = 0.
The two beats of a read are consecutive on the port, so no beat of another
response comes between them, and both carry the same ``rsp_id``. Every
request is answered exactly once. Responses to different ids may come in any
order, and the core must not reuse an id while its response is outstanding.

``rsp_status`` is given per beat, with the codes listed in the following
table.

======  =================  =================================================================
Code    Name               Meaning
======  =================  =================================================================
00      OK                 no error
01      corrected          data of this beat had a single-bit ECC error, corrected in ``rsp_data``
10      data error         uncorrectable ECC error in this beat, or a memory error on the fill
11      access error       CAR window access to a way that is not locked
======  =================  =================================================================

The codes are used as follows:

* On a read hit each beat carries the ECC result of its half of the
  line. Beat 0 can therefore be OK while beat 1 reports an error.
* A read that missed is answered with the fill data. If ``mem_fill_err`` was
  1 on either fill beat, both response beats carry 10. The data of a beat
  with status 10 is not defined.
* A write response carries 00, or 11 for an access error.
* An access error answers a read with two beats and a write with one beat.
  Each such beat has ``rsp_data`` = 0 and status 11. The latency of an
  access error is not fixed.


Snoop port
==========

The snoop port and its response are listed in the following table. Both
lie on the north edge.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ==========================================
``snp_valid``          in     1      snoop valid
``snp_ready``          out    1      snoop taken
``snp_op``             in     1      0 clean, 1 invalidate
``snp_addr``           in     37     line address
``snp_rsp_valid``      out    1      snoop response valid
``snp_rsp_ready``      in     1      snoop response taken
``snp_rsp_status``     out    2      outcome, see the table below
=====================  =====  =====  ==========================================

A clean snoop writes a dirty line back to memory and keeps it as a clean
copy. An invalidating snoop writes a dirty line back and then invalidates
it. Each snoop gets one response, and responses leave in the order
in which the snoops were transferred, at most one every second cycle. The
response status codes are listed in the following table.

======  ===============  ======================================================================
Code    Name             Meaning
======  ===============  ======================================================================
00      absent           no copy of the line is held (or the pending fill of a read miss was met)
01      clean            a clean copy was held, and is now invalid if ``snp_op`` = 1
10      dirty            the dirty line was written back over ``mem_wb_`` before this response
======  ===============  ======================================================================

For status 10, the last ``mem_wb_`` beat of that line's writeback is
transferred at an edge before the first edge at which ``snp_rsp_valid`` is
1. The writeback can belong to an eviction that was already under way when
the snoop arrived. A snoop of a line whose write miss is still pending waits
inside the slice until the written line is installed, and is then answered
10. A snoop that meets the pending fill of a read miss is answered 00. An
invalidating snoop also cancels that fill's install, so the read still gets
the fill data but the line is not kept.

A snoop is unanswered from its transfer to the transfer of its response.
The following core requests can wait for ``snp_rsp_ready`` while a snoop
of their line is unanswered:

* A read transferred in that time hits if its line is resident at its
  lookup (see `Read hit latency`_). Otherwise it waits in its request
  buffer entry, without a fill entry, until the response has been
  transferred, and is then looked up again.
* A request of the same line transferred after a read that waits so waits
  behind it.
* A read whose lookup went ahead of the snoop and missed keeps its fill
  entry, and its memory read is presented only after the snoop response
  (see `Reads`_). While both fill entries of a bank are held in this way,
  further misses of that bank are retried.

All other requests go on while ``snp_rsp_ready`` is 0, within the limit of
the request buffer given in `Core request port`_. The slice cannot take
more waiting requests than that buffer holds, since each is answered only
after a snoop response and ``req_ready`` is set before the request that it
takes is seen. The fabric must therefore take every snoop response without
waiting for a core request or a core response of this slice (see the
integration notes, Snoop fabric); each of the waits above then ends. A
read whose fill was already pending when an invalidating snoop was looked
up is answered with the fill data, but its line is not kept.

The fabric must not snoop a line while a core write to that line is
outstanding (transferred and not yet answered). A snoop issues ahead of a
held write, so it could be answered before the write takes effect, and the
written data would then stay in the slice after the line was given away.

Snoops compare against unlocked ways only. A CAR line held in a locked way
is therefore not reported, and is not coherent with the fabric until
teardown has written it back. Snoops have their own issue priority and are
never held behind a core request. ``mem_wb_`` never waits for
``snp_rsp_ready``, and neither does fill acceptance.

``snp_ready`` is 0 while the core domain is in reset and while the tag
initialization sweep runs.


Memory port
===========

The memory port lies on the south edge. It carries line reads, fills,
writebacks and a reset handshake, listed in the following table.

=====================  =====  =====  ==================================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ==================================================
``mem_rd_valid``       out    1      read request valid
``mem_rd_ready``       in     1      read request taken
``mem_rd_addr``        out    37     line address
``mem_rd_tag``         out    5      read tag {bank[2:0], entry[1:0]}
``mem_fill_valid``     in     1      fill beat valid
``mem_fill_ready``     out    1      fill beat taken
``mem_fill_tag``       in     5      tag of the read answered
``mem_fill_data``      in     256    beat 0 (bits 255:0 of the line), then beat 1
``mem_fill_last``      in     1      1 on beat 1
``mem_fill_err``       in     1      memory error on this beat
``mem_wb_valid``       out    1      writeback beat valid
``mem_wb_ready``       in     1      writeback beat taken
``mem_wb_addr``        out    37     line address, the same on both beats
``mem_wb_data``        out    256    beat 0 (bits 255:0 of the line), then beat 1
``mem_wb_last``        out    1      1 on beat 1
``mem_sync_valid``     out    1      reset handshake request
``mem_sync_ready``     in     1      reset handshake answer
=====================  =====  =====  ==================================================

Reads
-----

A read is one transfer on ``mem_rd_``. Its tag is unique among the slice's
outstanding reads, and a tag is reused only after its fill has been
completely transferred. The slice does not have two reads of one line
outstanding. It issues no read of a line whose writeback has not yet been
completely transferred on ``mem_wb_``. A write that misses on a whole line
issues no read (ordering rule 4).

Reads are held behind snoops of the same line. Let a snoop be transferred
at edge ``S`` and its response at edge ``T``. No read of the snooped line
is presented on ``mem_rd_`` in any cycle that ends at an edge from ``S+2``
to ``T``. A read of that line that is presented in the cycle ending at
``S+1`` is kept presented until its transfer, as the handshake rules
require, and may complete.

The memory side must order each read after the response of every snoop of
the same line that was transferred before the read. Such a read must
return the line as it stands once the agent that sent the snoop has
written or released it, and never older data.

Fills
-----

Each read is answered by one fill of two beats, beat 0 first, carrying the
read's tag. The memory side must send the two beats of a fill without any
beat of another fill between them, but it may answer different reads in any
order. A fill for a tag with no outstanding read is a protocol error.
``mem_fill_err`` on either beat marks the line bad. It is then forwarded to
the requester with status 10 and is not installed.

``mem_fill_ready`` is 0 in reset and until the reset handshake is complete.
Apart from that it does not depend on ``rsp_ready``, ``snp_rsp_ready`` or
``mem_wb_ready``, because fill data waits inside the slice for its return
slot.

Writebacks
----------

A writeback is two beats, beat 0 first, with no beat of another writeback
between them. ``mem_wb_valid`` may drop between the two beats, and a beat
is presented at most every second cycle. Writebacks of one bank
(``addr[2:0]``) leave in the order in which they were created.
Writebacks of different banks may interleave by line in any order.

The memory side must order a read after an accepted writeback of the same
line. A read transferred on ``mem_rd_`` after the last beat of a writeback
must return that writeback's data (or later data).

Reset handshake
---------------

After each core reset the slice must resynchronize with the memory side,
because reads and writebacks that were in flight belong to state that the
reset has cleared. ``mem_sync_valid`` is 1 in each cycle after the first
core reset edge until the handshake completes.

The memory side answers by raising ``mem_sync_ready`` once it has
discarded all reads of this slice that it has not yet answered in full,
and any writeback of which it has taken only beat 0. It raises
``mem_sync_ready`` only while ``mem_sync_valid`` is 1, and holds it at 1
until ``mem_sync_valid`` falls. It may answer while the slice is still in
reset.

The handshake completes at the first normal ``clk`` edge at which both
signals are 1. Edges within the reset do not count. ``mem_sync_valid`` is
0 from the next cycle until the next core reset. Until the handshake
completes the slice transfers nothing on ``mem_rd_`` or ``mem_wb_`` and
keeps ``mem_fill_ready`` at 0.


Crossing bus
============

The I/O fabric's bus passes through the slice from the west edge to the
east edge. Its ports are listed in the following table.

======================  =====  =====  ==========================================
Port                    Dir    Width  Meaning
======================  =====  =====  ==========================================
``xbus_in_valid``       in     1      beat valid, west edge
``xbus_in_data``        in     512    beat data
``xbus_out_valid``      out    1      beat valid, east edge
``xbus_out_data``       out    512    beat data
======================  =====  =====  ==========================================

The bus has no ready. A beat sampled on ``xbus_in_`` at edge ``E`` is
presented on ``xbus_out_`` so that it is sampled at edge ``E+2``, exactly
two cycles later, and ``xbus_out_valid`` follows ``xbus_in_valid`` with the
same delay. The two stages have no reset, so beats pass unchanged through
either reset. ``xbus_out_data`` keeps its last value while
``xbus_out_valid`` is 0 and is not defined then. After power-up,
``xbus_out_valid`` is unknown until ``xbus_in_valid`` has been driven for
two edges.


Scan ports
==========

The scan ports are listed in the following table.

==============  =====  =====  ================================================
Port            Dir    Width  Meaning
==============  =====  =====  ================================================
``scan_en``     in     1      shift enable, 0 in functional mode
``scan_in``     in     48     chain inputs
``scan_out``    out    48     chain outputs
==============  =====  =====  ================================================

Chains 0 to 31 are the bank chains (bank ``b`` uses chains ``4b`` to
``4b+3``), chains 32 to 46 are the top's core-domain chains and chain 47 is
the register-domain chain. Shift runs at 100 MHz on both clocks. In the RTL
``scan_out`` is tied to 0, and the chains exist only in the placed netlist.
``scan_en`` must be 0 in functional mode.


Register port
=============

The register port is an AXI4-Lite slave on ``reg_clk``, at the south-east
corner. Its signals are listed in the following table.

=====================================  =======  =====  =========================
Port                                   Dir      Width  Meaning
=====================================  =======  =====  =========================
``csr_awvalid`` / ``csr_awready``      in, out  1      write address handshake
``csr_awaddr``                         in       12     write byte address
``csr_wvalid`` / ``csr_wready``        in, out  1      write data handshake
``csr_wdata``                          in       32     write data
``csr_wstrb``                          in       4      byte strobes (ignored)
``csr_bvalid`` / ``csr_bready``        out, in  1      write response handshake
``csr_bresp``                          out      2      00 OKAY, 10 SLVERR
``csr_arvalid`` / ``csr_arready``      in, out  1      read address handshake
``csr_araddr``                         in       12     read byte address
``csr_rvalid`` / ``csr_rready``        out, in  1      read data handshake
``csr_rdata``                          out      32     read data
``csr_rresp``                          out      2      always 00 OKAY
=====================================  =======  =====  =========================

The write address and data may arrive in either order or together. The
slice handles one write and one read at a time, so it takes no new write
address or data until the previous write response has been transferred, and
no new read address until the previous read data has been transferred.
Address bits 1:0 are ignored. ``csr_wstrb`` is ignored and a write
always writes the whole register. Bits that a register does not define read 0 and
are ignored on a write, so they never cause SLVERR (for instance
``CAR_WAYS`` bits 31:8 and ``CAR_BASE`` bits 31:25).

The port is not ready (``csr_awready``, ``csr_wready`` and ``csr_arready``
are 0) in the cycles given under `Clocks and resets`_. A write takes effect in the core
domain before its response is presented, as one strobe of one core cycle,
so a request or register read that follows the write response sees the new
value.

Register map
------------

The registers are listed in the following table. Offsets are byte
addresses.

=======  ==============  ========  =====================================================
Offset   Name            Access    Content
=======  ==============  ========  =====================================================
0x000    ``ID``          RO        0x534B4C43
0x004    ``STATUS``      RO        slice state, see below
0x010    ``CAR_BASE``    RW        [24:0] window base, compared with ``addr[36:12]``
0x014    ``CAR_WAYS``    RW        [7:0] requested lock mask
0x018    ``CAR_STATE``   RO        [7:0] locked, [15:8] lock pending, [23:16] in teardown
0x020    ``ERR_CORR``    RO, WC    [15:0] corrected ECC errors, a write clears
0x024    ``ERR_UNCORR``  RO, WC    [15:0] uncorrectable ECC errors, a write clears
0x028    ``ERR_PARITY``  RO, WC    [15:0] tag parity errors, a write clears
0x030    ``INJECT``      WO        [2:0] bank, [5:4] kind, reads 0
other                              reads 0, writes ignored, both OKAY
=======  ==============  ========  =====================================================

A write to ``ID``, ``STATUS`` or ``CAR_STATE`` is ignored with OKAY. Only
``CAR_BASE`` and ``CAR_WAYS`` writes can get SLVERR, and a write answered
SLVERR has no effect. All registers except ``ID`` are cleared by the core
reset, and none by the register reset.

The fields of ``STATUS`` are listed in the following table.

=====  ====================  ==================================================
Bit    Name                  Meaning
=====  ====================  ==================================================
0      init done             the tag initialization sweep has finished
1      CAR busy              a CAR enable or teardown sequence is running
2      window open           at least one way is locked and the window is mapped
3      memory sync done      the memory reset handshake has completed
=====  ====================  ==================================================

The counters saturate at 0xFFFF. A write of any value to a counter clears
it. Events in several banks in the same cycle each count. If events and a
clear fall in the same core cycle, the order is free, and the events of
that cycle are either counted after the clear or lost.

CAR window
----------

In cache-as-RAM (CAR) mode an aligned window of 4096 lines (256 KB) is
mapped onto up to six ways. A line is in the window when ``addr[36:12]``
equals ``CAR_BASE``. Inside the window ``addr[11:9]`` names the way,
``addr[8:3]`` the set and ``addr[2:0]`` the bank. A window access whose way
is locked is served from that way with no tag compare and no memory read.
It always hits, with the latency given in `Read hit latency`_. While the
window is open, a window access whose way was never locked gets an access
error (status 11). A way released by a teardown while other ways stay
locked is not part of the window any more, and its window lines are
ordinary lines. Lines outside the window are ordinary. While no way is
locked the window is closed and all lines are ordinary.

``CAR_BASE`` can be written only while no way is locked and no sequence
runs. A write at any other time gets SLVERR.

A write to ``CAR_WAYS`` starts a sequence and is treated as follows:

* While a sequence runs (``STATUS`` CAR busy), any write gets SLVERR.
* If the requested mask is 0, a value with at most six bits set starts an
  enable of those ways. A value with more bits set gets SLVERR. Writing 0
  does nothing.
* If the requested mask is not 0, a value that clears some of its bits and
  sets none starts a teardown of the cleared ways. Writing the same mask
  does nothing. Any other value gets SLVERR.

``CAR_WAYS`` reads back the requested mask, and ``CAR_STATE`` shows where
each way stands. ``STATUS`` CAR busy is 1 in any register read whose
address is transferred after the write response that started a sequence,
until the sequence ends. A sequence ends, for an enable as for a teardown,
only after the last beat of its last flush writeback has been transferred
on ``mem_wb_``. Its lock and window changes take effect at that point, and
no earlier. Firmware must wait for ``STATUS`` init done before
an enable. An enable written earlier is accepted. It shows CAR busy and
lock pending from its write response on, and starts its flush when the
sweep ends.

An enable takes these steps, as seen at the ports:

1. The new ways leave victim choice at once (``CAR_STATE`` lock pending).
   Requests to window lines are held from the enable on.
2. The slice waits until no outstanding miss can still land in a new way
   and no miss of a window line is outstanding.
3. It flushes the new ways in all sets of all banks, together with any copy
   of a window line in another way. Dirty lines leave over ``mem_wb_`` at
   their addresses.
4. It writes all lines of the new ways as dirty lines of zero data with the
   line's window address as tag. A CAR read of a line never written returns
   zeros with status 00.
5. When the sequence ends, the ways become locked, the window opens and CAR
   busy drops. Held window requests are then served as CAR accesses or
   access errors.

A window request still outstanding when ``CAR_WAYS`` is written takes
effect either before the enable, as an ordinary request, or after it, held
and then served as a CAR access or an access error. Either order can occur.

A teardown takes these steps:

1. The cleared ways are marked in teardown. Requests to window lines of
   those ways are held, while window lines of ways that stay locked are
   still served.
2. The slice flushes the cleared ways in all sets of all banks. Every line
   of those ways leaves over ``mem_wb_`` at its window address, because the
   enable wrote each one as a dirty line of zeros. Memory therefore holds
   afterwards exactly what firmware saw through the window, zeros included.
   Lines in ways that stay locked are not touched.
3. When no outstanding miss can land in the cleared ways and the sequence
   ends, their lock bits clear and CAR busy drops. Held requests are then
   served as ordinary requests, and a read of a window line returns the
   data that teardown wrote back.

The window closes when the last locked way is released. Held requests
occupy the slice's retry queue, so while it is full ``req_ready`` stays 0
and other traffic waits too. Snoops are not held by a CAR sequence.

Error injection
---------------

A write to ``INJECT`` arms one error in one bank. The kinds are listed in
the following table.

=====  ==============  =====================================================================
Kind   Error           Effect
=====  ==============  =====================================================================
0      single bit      flips bit 0 of data word 0 of the bank's next line written
1      double bit      flips bits 0 and 1 of data word 0 of the bank's next line written
2      tag parity      flips parity bit 0 of the changed way in the bank's next tag row write
3      none            ignored
=====  ==============  =====================================================================

Word 0 is bits 63:0 of the line, so the error shows on beat 0 of a later
read. The flip is made after the check bits are computed, so the stored
word differs from what was written. A line is written by a write hit, the
install of a miss, a CAR write and the zero write of a CAR enable. An armed
injection acts exactly once, on the first such write (or tag row write) in
that bank after the register write, whatever the register clock phase. The
injection reaches the bank three core cycles after the register write is
answered, so a write that is already under way and lands within those
cycles may or may not take it.
INJECT must not be written for a bank whose earlier injection has not yet
acted. The outcome is undefined then.

Each read of a line from the data array checks the four 64-bit words of
each beat, and each beat with an error counts once. A corrected error
gives status 01 and counts in ``ERR_CORR``. An uncorrectable error gives
status 10 and counts in ``ERR_UNCORR``. Nothing is scrubbed, so each later read of that line
counts again. Reads that move a line into a writeback (eviction, snoop,
CAR flush) count in the same way. Their data leaves over ``mem_wb_``
corrected, or unchanged for an uncorrectable error, with no error
indication on that port.

A tag entry whose parity fails is treated as an invalid way, and its line
is lost even if it was dirty. Each lookup that reads a row holding a
failing entry counts once in ``ERR_PARITY``. When that lookup rewrites the
row, the entry is stored as invalid with good parity. A lookup that does
not rewrite the row leaves the entry failing, so later lookups of the set
count again. A lookup in the lookup slot directly after the injected row
write may or may not see the error. Later lookups of that set see it.


Resets of one domain
====================

Either domain can be reset alone. The other keeps running.

Core reset alone
----------------

A reset on ``rst_n`` alone has the following effects at the ports:

* All core-domain registers reset. The cache contents are lost, CAR is
  unlocked and the window closes. The error counters, ``CAR_BASE`` and
  ``CAR_WAYS`` read 0 afterwards.
* Requests, snoops, misses and responses in flight are dropped. No response
  is given for any request or snoop transferred before the reset. The
  requesters and the snoop source must treat everything outstanding at a
  core reset as dropped, by being reset with the slice or by a time-out.
* The memory reset handshake runs (see `Reset handshake`_).
* The register port is not ready in the cycles given under `Clocks and
  resets`_. A register transaction already accepted still gets its
  response, but a write to a core register may be lost to the reset. The
  order is free.
* The crossing bus passes all its beats.

After the reset the tag initialization sweep writes all 64 tag rows of
each bank, one row every two cycles, so it lasts at least 128 cycles.
During the sweep ``req_ready`` and ``snp_ready`` are 0, and a CAR enable
waits. The register port can be ready again in the register cycle that
ends at the first normal edge, and
``STATUS`` reads init done 0 and memory sync done 0 until they complete.
The first request after the sweep misses, whatever the tag macros held at
power-up. Its memory read waits for the reset handshake.

Register reset alone
--------------------

A reset on ``reg_rst_n`` alone has the following effects at the ports:

* The AXI4-Lite state resets. A transaction in flight is dropped with no
  response. If its write strobe had already reached the core domain, the
  write has taken effect, so the order is free.
* The register port is not ready in the cycles given under `Clocks and
  resets`_.
* Core traffic, the CAR state, the window and the counters are unchanged.
  Error events during the reset are counted.

A register access presented in the first cycle after either reset ends is
accepted once ``csr_awready`` (or ``csr_arready``) is 1, and is carried out
normally.


Ordering rules
==============

The design follows nine ordering rules. Seen at the ports they mean the
following.

1. Lookups of one set behave as if they were done one at a time in issue
   order. Each lookup sees all tag changes made by the lookups before it,
   so no dirty bit, invalidation or install is lost.
2. A request that meets a pending fill or writeback of its line, or finds
   no free line buffer or no eligible victim, is retried inside the slice.
   Its response comes later, and hits to other lines keep flowing while
   one of the four request buffer entries is free (see `Core request
   port`_).
3. A miss is not reported as finished until its line is installed. A
   writeback stays visible to lookups until its last ``mem_wb_`` beat is
   transferred. Writebacks of one bank leave in age order, and the memory
   side orders a read after an accepted writeback of the same line.
4. A write that misses issues no memory read.
5. Snoops issue at their own priority and answer in snoop order.
   ``mem_wb_`` and fill acceptance never wait for ``snp_rsp_ready``.
6. A locked way is never evicted, so CAR data stays in place until
   teardown.
7. A CAR enable takes its ways out of victim choice at once and holds
   window requests until the ways are locked. A teardown holds requests to
   the released ways' window lines until they are released, then serves
   them as ordinary requests. Neither changes a lock before its last flush
   writeback has left on ``mem_wb_``.
8. A fill or write-miss response waiting in a bank holds new read issue for
   one lookup slot, so its wait is bounded even when a new read is offered
   in each slot.
9. The core does not reuse an id while its response is outstanding.
   Responses of different ids may come in any order.


Requests that meet
==================

The following table gives the outcome when requests meet on one line or
resource. Order means the order in which the two were transferred at their
ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - read and write, same line
     - They take effect in order. A read returns the data of the latest
       earlier write, or memory data if there was none.
   * - two writes, same line
     - The later write's data stays.
   * - read and snoop, same line
     - The order is free while neither has been transferred before the
       other. A read transferred while the snoop is unanswered that hits
       sees the line either before or after the snoop. One that misses is
       looked up again after the snoop response and returns data ordered
       after the snoop.
       A read whose fill is pending at an invalidating snoop is answered,
       but its line is not kept.
   * - write and snoop, same line
     - Not allowed while the write is outstanding. The fabric must wait for
       the write response.
   * - snoop and pending read fill
     - The snoop is answered 00. An invalidating snoop cancels the install,
       and the read still returns the fill data.
   * - snoop and pending write miss
     - The snoop is answered 10 once the written line has been installed and
       written back.
   * - snoop and pending writeback
     - The snoop is answered 10 after the writeback's last beat.
   * - two snoops
     - They are answered in snoop order.
   * - write and eviction of its line
     - The write waits until the writeback has left, then misses and
       allocates. Memory receives the old line first and the new one when it
       is evicted in turn.
   * - request and the victim of a pending fill
     - The victim is invalid from the miss on, so the request misses. A dirty
       victim's writeback is matched at once.
   * - read after its line's writeback
     - The read is issued after the writeback's last beat, and memory
       returns the written data.
   * - CAR enable and traffic
     - Ordinary lines are served throughout and are not allocated in a new
       way. Window lines are held until the window opens.
   * - CAR teardown and traffic
     - Window lines of released ways are held until release and are then
       ordinary. Other window lines keep their CAR behaviour.
   * - window access to a way never locked, window open
     - Access error, whatever the other ways do.
   * - snoop and a later memory read of its line
     - The read is presented after the snoop response, and memory orders
       it after the snoop.
   * - ``CAR_BASE`` or ``CAR_WAYS`` write during a sequence
     - SLVERR, no effect.
   * - counter clear and error event
     - The order is free. The event is counted after the clear or lost.
   * - ``INJECT`` and traffic
     - The error acts on the bank's first qualifying write after the
       register write.
   * - responses of different ids
     - Any order.
   * - core reset and anything in flight
     - Dropped with no response.
