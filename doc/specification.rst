===============================
Skimmia-LLC Slice Specification
===============================

.. sectnum::
   :suffix: .


Overview
========

Skimmia-LLC is one 256 KB slice of a 32 MB last-level cache, built in ASAP7
for a 1.1 GHz core clock. The slice holds eight set-interleaved banks of
32 KB, each an 8-way set-associative array with SEC-DED protected data and
parity protected tags. A top level steers requests to the banks, returns
data, tracks misses and runs the cache-as-RAM (CAR) mode, in which boot
firmware uses an aligned window of up to six ways as directly addressed
memory before DRAM is trained. The I/O fabric's 512-bit bus crosses the
slice from west to east with a fixed latency of two cycles.

A read hit returns a 64-byte line in two 256-bit beats, nine cycles after
the request, and the slice sustains one line every two cycles. Everything
seen at the ports and registers is specified in the interface
specification. This document gives the design behind it and its physical
plan.


Levels and names
================

The design is signed off at two levels, listed in the following table. The
bank is hardened once and placed eight times.

=============  ===============  ============================  =======================
Level          Module           Instances                     Planned cells
=============  ===============  ============================  =======================
bank           ``llc_bank``     ``u_bank0`` to ``u_bank7``    about 23,000 each
slice top      ``llc_slice``    1                             about 16,000 of its own
=============  ===============  ============================  =======================

The sizing parameter ``LB_ENTRIES`` sets the fill and writeback line
buffer entries per bank. It is 2, and the design allows 1 to 3. It is a
package default, because the hardened bank is instantiated without
parameter overrides. In-flight misses per bank equal ``LB_ENTRIES``, so the
miss scoreboard holds 16 entries.

The main package fields are listed in the following table.

==================  =====  ================================================
Name                Value  Meaning
==================  =====  ================================================
``ADDR_W``          37     slice-local line address
``TAG_W``           28     ``addr[36:9]``
``SET_W``           6      ``addr[8:3]``
``BANK_W``          3      ``addr[2:0]``
``WAYS``            8      ways per set
``ID_W``            8      requester id
``BEAT_W``          256    one beat, half a line
``SB_TAG_W``        5      memory read tag {bank, entry}
``SCAN_BANK``       4      scan chains per bank
``SCAN_TOP_CORE``   10     core-domain scan chains of the top
==================  =====  ================================================


Clocks, resets and modes
========================

Clocks
------

The two clocks are listed in the following table.

===========  ============  ==============  ===============  ============================================
Port         SDC clock     Period (func)   Period (shift)   Domain
===========  ============  ==============  ===============  ============================================
``clk``      ``core_clk``  0.909 ns        10 ns            banks and all top logic except the registers
``reg_clk``  ``reg_clk``   1.818 ns        10 ns            AXI4-Lite register interface
===========  ============  ==============  ===============  ============================================

``reg_clk`` is the synchronous divide-by-2 of ``clk`` from the chip's clock
controller and rises with each second rising edge of ``clk``. The two
clocks are timed together, with no synchronizer between them, and their
trees are balanced to one insertion delay.

The register domain holds only the AXI4-Lite interface and a toggle flop
that flips on each ``reg_clk`` edge. The core domain samples the toggle to
know which core edges coincide with ``reg_clk`` edges. A register write
becomes a strobe of one core cycle at that phase. The error
counters, the CAR registers and the injection request live in the core
domain, so no event is lost between two register edges or counted twice.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Both are active low and pass through a two-flop synchronizer (the
``llc_rst_sync`` wrapper) with no asynchronous clear, so assertion and
release are both synchronous to the domain's clock. All registers in
the design have a synchronous reset, which also lets the scan flops (which
have no asynchronous reset) replace all flops. Each bank receives the
synchronized core reset on its ``rst_n`` port. The two crossing-bus stages
have no reset.

Each ready output is gated with the synchronized reset of the logic
behind it, so it is 0 in any cycle that ends with a reset edge. The
register port is gated with both resets.

A core reset alone clears the cache (the tag sweep of section 4.3 runs
again), unlocks the CAR ways, clears the error counters and the CAR
registers, drops all misses, retries, queued snoops and responses, and starts
the memory reset handshake. The register domain keeps running. A register
reset alone clears the AXI4-Lite state and restarts the phase toggle, and
leaves the core domain, CAR and the counters as they are. The crossing bus
runs through both. What each reset shows at the ports is given in the
interface specification, section 10.

Modes
-----

The design has two modes, ``func`` and ``shift``. In ``shift`` both clocks
run at 10 ns and ``scan_en`` is 1. Scan is described in section 14.


Memories and storage
====================

Macros
------

Each bank holds 13 macros, 104 in the slice, listed in the following table.
Each macro sits behind a wrapper module, and the project has its own
simulation model for each, which starts with random contents.

===========  =====================  ===============  ======  ====================================
Use          Macro                  Size (um)        Count   Organization
===========  =====================  ===============  ======  ====================================
tag          ``fakeram7_64x256``    33.25 x 46.8     1       row = set, eight 32-bit way entries
data         ``fakeram_256x128``    16.72 x 84.0     8       column c = macros 2c and 2c+1
check bits   ``fakeram7_256x32``    8.36 x 42.0      4       macro c holds the check bits of column c
===========  =====================  ===============  ======  ====================================

The macros have no write mask and one port each. Their timing view is
typical only (clock to output 218 ps, setup and hold 50 ps), so they are
timed with the larger derate of section 13.2.

Line layout
-----------

A line is 512 bits, stored as eight SEC-DED (72,64) words, four per beat.
The code is a Hsiao code, so each check bit covers 26 data bits. Half
``h`` of the line in set ``s`` and way ``w`` lies in column ``2*w[2] + h``,
at macro row ``{s, w[1:0]}``. Macro ``2c`` holds bits 127:0 of the beat and
macro ``2c+1`` bits 255:128. Check macro ``c`` holds the 32 check bits of
the beat, eight for each 64-bit word. The placement of each half is listed
in the following table.

========  ======  ======  ===========  ===========
``w[2]``  Half    Column  Data macros  Check macro
========  ======  ======  ===========  ===========
0         0       0       0, 1         0
0         1       1       2, 3         1
1         0       2       4, 5         2
1         1       3       6, 7         3
========  ======  ======  ===========  ===========

A read takes beat 0 from one column and beat 1 from the next column one
cycle later. A slot therefore owns one column pair for two consecutive
edges, and back-to-back slots do not meet on a column.

Tag entries
-----------

A tag row holds the eight way entries of one set, way ``w`` in bits
``32w+31`` to ``32w``. The fields of an entry are listed in the following
table.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
27:0     tag         ``addr[36:9]``
28       valid       the way holds a line
29       dirty       the line differs from memory
30       parity 0    even parity over bits 15:0
31       parity 1    even parity over bits 29:16
=======  ==========  ======================================================

An all-zero entry is invalid and has good parity. After each core reset
the bank writes all 64 rows as zero, one row on each write-phase edge,
and then raises ``init_done``. The top keeps the request and snoop ports
not ready and holds any CAR enable until all banks are done. This sweep is
needed because the tag macros power up with random rows. A way whose entry
fails parity is treated as invalid and raises ``err_parity``.

Because the macro has no write mask, any tag change rewrites the whole
row. The bank keeps the newest row of a set with a pending write in a
forwarding register and hands it to any later lookup of that set.

Pseudo-LRU
----------

Each set has a 7-bit tree in flops, 448 flops per bank. A hit, an install
and a CAR access update the tree. The victim is chosen in the compare
cycle among the ways that are not locked, not lock-pending and not
reserved by a fill. An invalid eligible way is taken first, and otherwise
the tree walk is masked to the eligible ways. When no way is eligible the
lookup is retried.

Line buffers
------------

Each bank has ``LB_ENTRIES`` fill entries and as many writeback entries,
each holding a full line. A fill entry holds the line address, the
reserved way and the two fill beats (or the two write beats of a write
miss), and keeps the data until the line has been forwarded to the
requester. A writeback entry holds the line address and data until the
last beat has been taken at the slice's memory port.


Addresses and the CAR window
============================

The fabric strips the seven slice-select bits, so all ports carry a
37-bit line address. The address fields are listed in the following
table.

============  ==========  ==================================================
Bits          Field       Use
============  ==========  ==================================================
36:9          tag         compared with the way entries
8:3           set         tag row and data macro row
2:0           bank        selects one of the eight banks
36:12         window      compared with ``CAR_BASE`` in CAR mode
11:9          CAR way     names the way inside the window
============  ==========  ==================================================

The CAR window is an aligned region of 4096 lines. A line of the window
held in way ``w`` has the tag ``{CAR_BASE, w}``, so a CAR line and its
window address are the same thing, and a teardown writes each line back
to its window address. Inside the window a locked way is accessed with
no tag compare and no memory read (``CAR_READ`` and ``CAR_WRITE``). A
window access to a way that is not locked gets an access error from the
top, without a bank lookup.


Hit pipeline
============

Edges
-----

A request moves through the stages listed in the following table. Edge
numbers count from the request handshake edge ``H``, and ``B = H+2`` is the
edge that loads the bank input register.

=======  ==================================================================  ==================================
Edge     Register loaded                                                     Place
=======  ==================================================================  ==================================
H        request port register (beat 1 of a write at H+1)                    top, north end of centre channel
H+1      issue register: bank decode, CAR window check, retry queue match,   top, spine centre
         return slots and response queue slot reserved
B        bank input register (``lk_*``, ``slot``, write beat 0, beat 1 at    bank port band
         B+1)
B+1      tag macro samples the set                                           bank
B+2      compare register: row after forwarding, 8-way compare with          bank
         parity, hit way, victim, PLRU update, outcome ``res_*``
B+3      data macros sample the beat 0 address (beat 1 at B+4), write        bank
         data written on the same edges
B+4      bank output register, beat 0 after SEC-DED correction (beat 1 at    bank port band
         B+5)
H+7      column mux register                                                 top, spine under the bank column
H+8      response port register (``rsp_valid`` seen at H+9)                  top, north end of centre channel
=======  ==================================================================  ==================================

The first beat leaves nine cycles after the handshake, one under the ten
cycles allowed. ``req_ready`` comes from a register, because the port
budgets leave only 62 ps for a path from ``req_valid`` to ``req_ready``.
It is 1 only when a request taken in that cycle can issue at the next
lookup slot, so the hit latency is fixed. The outcome ``res_*`` is seen
at the top from H+4, in time for the scoreboard, the snoop unit and the
CAR sequencer.

Slots
-----

A lookup slot comes every second cycle, slice-wide. The top keeps a toggle
that the core reset clears and sends it registered to all banks as
``slot``, which is 1 in the cycle in which a lookup may be presented. Tag
reads happen only at edge B+1 of a slot, and tag row writes only on the
other phase (B+2, B+4 and so on). A lookup's row write is computed at
compare, registered at B+2 and lands in the macro at B+4. A lookup in the
next slot reads the macro at B+3 and takes the pending row from the
forwarding register, and rows written earlier are already in the macro.

Each slot owns the data column pair ``w[2]`` for its two data edges B+3
and B+4. The lookup of the slot decides what the pair does: a read hit, a
write hit, a victim read into a writeback entry, an install write or a CAR
zero write. When a bank needs a slot for an internal operation (an
install or a victim read-out), it raises ``hold`` and the top leaves the
bank's next slot empty. There is no other arbitration for the data array.

Each read reserves its two return slots and a response queue entry at
issue. Fill forwards and write-miss responses wait in their bank and are
sent in return slots that no port lookup has reserved, on ``fwd_grant``.
The response queue therefore holds only the lines of the hit pipeline,
five lines.


Units
=====

The RTL has one module per file. The bank units come first, then the top
units.

``llc_tag_pipe`` (bank) reads the tag row in the lookup phase, applies the
forwarding register, checks parity, compares the eight ways and decides the
outcome of each lookup operation. It also matches the lookup against the
bank's fill and writeback entries and against lines retried in the bank's
previous two slots, and it sequences the tag sweep after reset.

``llc_plru`` (bank) keeps the tree bits and chooses the victim in one cycle
from the lock, lock-pending, reservation and invalid masks.

``llc_data_array``, ``llc_ecc_enc`` and ``llc_ecc_dec`` (bank) hold the
data and check-bit macros, encode each write and correct each read.
Injected errors are applied after encoding.

``llc_fill_buf`` and ``llc_wb_buf`` (bank) hold the line buffer entries,
their address match, the forward to the requester and the writeback beats
in age order.

``llc_issue`` (top) holds the request port register and the issue
register, decodes the bank, checks the CAR window and arbitrates each slot.
The priority is snoop, forward grant (rule 8), retry, CAR sequencer and
then new request, so a snoop does not wait behind a held core request.

``llc_miss_sb`` (top) tracks the misses in flight by {bank, entry}, issues
the memory reads and holds the retry queue. The queue has four entries
with their write data, is served one at a time from its head in arrival
order, and takes any new request to a line already in it. ``req_ready``
needs room for all lookups that may still retry.

``llc_return`` (top) holds the column mux register of each bank column,
the response queue and the response port.

``llc_mem_if`` (top) issues memory reads, delivers fills to the bank named
by their tag, merges the bank writebacks round robin by line and returns
``wb_done``. It also runs the memory reset handshake.

``llc_snoop`` (top) queues snoops, issues their lookups at their own
priority, retries them and answers in snoop order. A response for dirty
data waits for that entry's ``wb_done``.

``llc_car_ctrl`` (top) holds the CAR registers and runs the enable and
teardown sequences of section 8.

``llc_csr`` (top) is the AXI4-Lite slave on ``reg_clk``. It turns
register writes into core-domain strobes and reads the counters and state
from the core domain.

``llc_xbus`` (top) is the two flop stages of the crossing bus. The data
flops of each stage are clock-gated by that stage's input valid through
the ``llc_clock_gate`` wrapper, and the valid flops are not gated.

Wrappers hide the SRAM macros, the clock gate (an ``ICGx1_ASAP7_75t_R``
with SE on ``scan_en``), the synchronizer and the reset synchronizer.


Ordering rules
==============

The design closes its races with nine rules. Each is stated here as the
design implements it. The interface specification, section 11, states the
same rules at the ports.

1. Tag reads happen only on the lookup phase and row writes only on the
   other phase. A row reader (a core lookup, a snoop, an install or a CAR
   operation) takes all rows written after its own macro read, from the
   forwarding register.
2. At compare each lookup is matched against its bank's fill and
   writeback entries. A match, no free fill entry, a dirty victim with no
   free writeback entry, or no eligible victim gives ``RETRY``. The top
   keeps the request in the retry queue and issues it again, and the
   retried read's return slots go unused.
3. A fill entry stops matching lookups at the compare of its own install.
   From that edge the forwarding register carries the installed way to the
   next lookup, so no lookup can miss both. Its data stays until the
   forward has left. The top's scoreboard entry
   is freed when the fill's last beat has reached the bank, and is reused
   only when the bank allocates that entry again. A writeback
   entry is freed at ``wb_done``, when its last beat has been taken at the
   slice's memory port. Writebacks leave a bank in age order, and the
   memory side orders a read after an accepted writeback of the same line.
4. A full-line write that misses allocates a fill entry with its two
   beats as the fill data, with no memory read.
5. Snoops have their own issue priority and answer in snoop order.
   ``mem_wb_`` never waits for ``snp_rsp_``. A snoop that meets a writeback
   entry answers after that entry's ``wb_done``. A snoop that meets the
   fill entry of a read miss answers absent, and an invalidating snoop
   marks that entry no-install. If the forward of that entry has already
   left, the entry is freed at that compare. An invalidating snoop also
   marks no-install every read of its line that the top still holds or has
   in flight, and the fill entry allocated by such a read takes the mark. A
   snoop that meets the fill entry of a write miss is retried.
6. A victim is chosen among ways that are not locked, lock-pending or
   reserved, preferring invalid ways. A locked way is not chosen, and an
   assertion checks this.
7. CAR enable makes its ways lock-pending at once and holds window lines
   at issue. It waits until no bank reserves those ways and no miss of a
   window line is outstanding, flushes the new ways and any copy of a
   window line in all sets of all banks, writes the new ways with zero
   data and their window tags, and then sets the lock bits and opens the
   window. Teardown marks its ways closing and holds requests to their
   window lines at issue, flushes those ways in all sets, waits until no
   reservation is left and clears their lock bits. Held requests then
   issue as ordinary requests.
8. A waiting fill forward or write-miss response holds read issue for one
   slot pair, so its wait is bounded.
9. A requester does not reuse an id while its response is outstanding.
   Responses of different ids may return in any order.

A bank remembers the lines it retried in its previous two slots and
retries them again, because the top learns of a retry only from the
compare register. The retry queue is updated at B+3 (H+5), so the issue
register of the third slot after a retry already matches the queue. A
later update would leave that slot blind and would need a longer history.

The miss path keeps rules 1 to 3 together. At a miss the victim's way is
invalidated in the same slot's row write, which the forwarding register
passes to the next lookup, so a later request for the victim line misses
instead of hitting a line about to be replaced. A dirty victim is read into
a writeback entry in the same slot and is matchable from the compare on.

A ``CAR_FLUSH`` lookup flushes the valid ways in ``car_mask``, and at
enable also the valid ways whose tags match the window. Clean ways are
invalidated in the row write, and at most one dirty way per slot is read
into a free writeback entry. The outcome is ``AGAIN`` while such a way
remains, and the sequencer repeats the set. During a teardown the window
tag match is limited to ways that are not locked, so the lines of the ways
that stay locked are kept.


Protocol models
===============

.. include:: protocol_models.rst


Floorplan
=========

Bank
----

The bank is drawn with its port edge at the south. The eight data macros
stand upright in a data band 84 um tall along the north edge, in four
facing pairs. One macro of each pair is mirrored about the y axis so that
the pin edges of both face a shared logic channel. The tag macro, the four
check-bit macros (upright, each under its column) and the port registers
lie in a port band along the south edge. No macro is rotated, because
their pins would then run against the M4 direction. All signal pins are on
the south edge. Taps are placed in short rows only where the row is at
least 14 um long, and rows beside a macro that are shorter get none.

The macro area of a bank is derived in the following table.

================  ==========  =====  ===========
Macro             Area (um²)  Count  Total (um²)
================  ==========  =====  ===========
data              1,404.5     8      11,235.8
check bits        351.1       4      1,404.5
tag               1,556.1     1      1,556.1
all                                  14,196.4
================  ==========  =====  ===========

Utilization is the standard-cell area ``A_cell`` (taps included, fill
excluded) over the core area less the macro area ``A_macro``, and is 54%.
The core area of the bank follows as

.. math::

   W \cdot H = A_{macro} + A_{cell} / 0.54

The macros set a floor under the outline. The data band is
8 x 16.72 = 133.8 um of macro width, plus four pin channels of about 8 um
and small gaps, about 176 um in all. Its height is the 84 um data band and
the 46.8 um tag macro, about 136 um with the rows between them. The first
estimate is 180 x 140 um (25,200 um²), which holds
0.54 x (25,200 - 14,196) = 5,942 um² of cells. The outline is fixed at RTL
freeze from the cell area measured at synthesis. At the first estimate the
macros fill 56% of the bank.

Top
---

The top is a 2.5:1 rectangle, long west to east. The banks stand in two
rows of four, and each bank's port edge faces the horizontal spine
between the rows, so the north row is placed as drawn and the south row is
mirrored about the x axis (MX). Each gap between two banks, or between a
bank and the die edge, is at most 12 um wide. The top's logic lives only
in these channels and in the spine.

The top outline follows from the bank outline ``w`` x ``h``, the vertical
channel width ``c`` and the spine and edge gaps:

.. math::

   W = 4w + 5c, \qquad H = W / 2.5 = 2h + s + 2e

With ``w`` = 180 um, ``h`` = 140 um and ``c`` = 12 um, the die is
780 x 312 um (243,360 um²). This leaves 32 um for the spine ``s`` and the
north and south gaps ``e``, which are 12 um and 10 um. When the bank
outline changes at RTL freeze, the bank's aspect ratio must keep
``s + 2e`` between the minimum gaps and 36 um. The channels add up to
41,760 um², of which the spine has 9,360 um² for the issue, scoreboard,
CAR, return and crossing-bus logic and for the repeaters of the long nets.

Stage 1 of the crossing bus sits in the west third of the spine and stage
2 in the east third. The request and response port registers sit at the
north end of the centre channel, and each bank column's mux register sits
in the spine under that column.

Pins
----

The bank's pins all lie on its port edge. They are counted in the
following table against the M5 tracks of the 180 um edge (48 nm pitch,
3,750 tracks).

===========================================================  ======
Group                                                        Pins
===========================================================  ======
lookup in (``lk_*``, ``slot``)                               306
fill in (``fill_*``)                                         261
control in (locks, ``wb_ready``, ``wb_done*``, ``inj_*``)    32
clock, reset and scan in                                     7
return out (``rd_*``)                                        268
writeback out (``wb_*``)                                     294
outcome and status out                                       23
scan out                                                     4
all                                                          1,195
===========================================================  ======

The bank therefore uses 32% of its edge tracks, and at a pitch of two
tracks its pins span 115 um of the 180 um edge. They are grouped by
interface in the order in which the spine reaches them.

The top's pins are counted in the following table. North and south pins
are on M7 (64 nm pitch), west and east pins on M6.

=============  ====================================================  ======  ====================
Edge           Ports                                                 Pins    Span at two tracks
=============  ====================================================  ======  ====================
north          ``req_``, ``rsp_``, ``snp_``, ``clk``, ``rst_n``      620     79 um
south          ``mem_``, ``scan_``                                   694     89 um
south-east     ``csr_``, ``reg_clk``, ``reg_rst_n``                  108     14 um
west           ``xbus_in_``                                          513     66 um
east           ``xbus_out_``                                         513     66 um
=============  ====================================================  ======  ====================

The north pins are centred on the centre channel and run down over banks 1
and 2 on M7 to the request port register. The west and east pins are
centred on the spine.

Long wires
----------

The top's signals cross the banks on M6 (horizontal) and M7 (vertical),
because the banks route on M1 to M5. The wiring demand across a vertical
cut between bank columns 0 and 1 is estimated in the following table.

========================================  ======
Bundle                                    Wires
========================================  ======
crossing bus                              512
lookup and write data to banks 0 and 4    about 380
fill data                                 about 266
writeback data from banks 0 and 4         about 592
return data of column 0                   about 268
all                                       about 2,020
========================================  ======

The cut offers 312 / 0.064 = 4,875 M6 tracks, about 3,900 after the power
straps, so the demand is about half of the supply.

No top net runs more than 150 um without a repeater. The spine and the
channels are repeater corridors along their whole length, so a net that
crosses a bank drops into the spine or a channel for its repeater. The
longest top nets and their repeated segments are listed in the following
table.

===========================================================  ===========  ========
Net                                                          Length (um)  Segments
===========================================================  ===========  ========
crossing bus, stage 1 to stage 2                             about 520    4
column mux register (column 0) to response port register     about 430    3
issue register to the input pins of banks 0, 3, 4 and 7      about 380    3
request port register to issue register                      about 145    1
west pin to crossing-bus stage 1                             up to 290    2
===========================================================  ===========  ========

The transition at the end of an unrepeated M6 net of length ``L`` is
estimated as a driver term that grows with ``L`` plus the distributed-line
term ``0.9 r c L²``, with ``r`` = 11.9 ohm/um and ``c`` = 0.176 fF/um from
the kit's extraction settings. The design review (R16) estimated a 217 um
net at 123 to 143 ps, of which the line term is 89 ps. Scaling the driver
term by length gives 66 to 80 ps at 150 um, and the B0 limit of 110 ps is
reached only at 184 to 203 um. The 150 um rule therefore meets 110 ps already in A0, with room for
coupling and via stacks. These figures are estimates, to be replaced by the
transition report of the routed top.


Clock tree
==========

``clk`` enters at the centre of the north edge. A balanced top tree runs
down the centre channel and along the spine, with branches up each
channel. It does not balance the top's registers against the bank clock
pins. It balances them against the bank registers behind those pins, so
each bank clock pin is reached earlier by the bank's insertion delay.
That delay (about 200 ps at the slow corner and 110 ps at the fast corner)
is taken at each corner from the routed bank's timing view. Without it,
the bank registers would be clocked late against the top, and several
thousand bank inputs would need hold buffers. Both levels build their trees
from the same buffers and layers, so that the offset holds at the fast
corner too.

Inside the bank the SRAM clock pins are reached about 50 ps before the
bank registers. This covers the macros' 50 ps hold time on about 1,500
macro inputs per bank (eight data macros with 138 inputs, four check
macros with 42 and the tag macro with 264) without long delay chains.
The read path out of the macros gains the same 50 ps, and the write path
into them loses it, which its slack allows.

``reg_clk`` enters at the south-east corner. Its tree is balanced to
``core_clk`` at the registers that cross between the domains, because the
two clocks are timed as one synchronous pair.


Power grid
==========

Each bank has M1 and M2 rails, M3 and M5 straps, and M4 where the macros
need it (their supply pins are on M4). The bank's supply pins are its M5
straps. The top adds M6 and M7 straps over the whole die and joins the
banks' M5 straps from M6. The top's supply pins are its M7 straps. Its drop
is computed from feed points where the chip's M8 straps cross them, not
from all straps.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The bank has 1.0% and the top 2.0%. The macro powers used
for the analysis are listed in the following table.

=====================  =========  ======  ===================
Macro                  Power      Count   Per bank
=====================  =========  ======  ===================
``fakeram_256x128``    3.0 mW     8       24.0 mW
``fakeram7_256x32``    1.2 mW     4       4.8 mW
``fakeram7_64x256``    2.0 mW     1       2.0 mW
all                                       30.8 mW
=====================  =========  ======  ===================

The macros of the slice draw 246 mW, fed through the top grid into the
banks' M5 straps. The logic's share comes from the activity of the
sustained workload run.


Timing budgets
==============

Port budgets
------------

The slice's port budgets are fixed and are listed in the following table.
Each is the external delay on inputs and on outputs, against the port's
clock.

==========================================================  ==========  ===========
Ports                                                       Clock       Budget
==========================================================  ==========  ===========
``req_``, ``rsp_``                                          core_clk    410 ps
``snp_``, ``snp_rsp_``                                      core_clk    365 ps
``mem_rd_``, ``mem_fill_``, ``mem_wb_``, ``mem_sync_``      core_clk    455 ps
``xbus_in_``, ``xbus_out_``                                 core_clk    365 ps
``csr_``                                                    reg_clk     910 ps
==========================================================  ==========  ===========

Ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Uncertainty, derates and limits
-------------------------------

The timing settings are listed in the following table.

============================================  ==========  ==========
Item                                          A0          B0
============================================  ==========  ==========
setup uncertainty                             27 ps       27 ps
hold uncertainty                              5 ps        10 ps
derate on cells and nets, early and late      5%          5%
derate on typical-only views (the macros)     10%         10%
signal transition                             160 ps      110 ps
============================================  ==========  ==========

Setup is closed at SS, 0.63 V, 100 C. Hold is closed at the slow and fast
corners. Cells with the SLVT threshold may be at most 28% of the cells,
and hold buffers must stay under 10% of the cell area.

Bank port budgets
-----------------

The bank has no locked budgets, so its port delays are derived from the
top's pipeline and the first floorplan. Each bank input is loaded by a
register in the port band and launched by a top register, and each bank
output comes from a register and lands in a top register. Because the top
balances its registers against the bank's registers, both ends of a
crossing path see the same edge, and the budgets count from the mean clock
arrival at the bank's registers. Each side is timed with the full
uncertainty and derate, so the two shares add up to less than the period.

The farthest bank pin lies about 380 um from the spine centre, reached in
three repeated segments of about 60 ps each. The stage delays come from the
kit's SS Liberty (LVT) and the extraction settings: a flop's clock to
output 88 to 115 ps, its setup 10 to 20 ps, and about 35 ps for the port
buffer that the flow adds. The split is derived in the following table.

====================================  ============  ============  ==========  ==========  ===========
Path                                  Top share     Bank share    Port delay  Top margin  Bank margin
====================================  ============  ============  ==========  ==========  ===========
top register to bank input register   about 330 ps  about 90 ps   input 550   220 ps      269 ps
bank output to spine register         about 395 ps  about 145 ps  output 550  155 ps      187 ps
bank output to column mux register    about 143 ps  about 145 ps  output 550  407 ps      187 ps
====================================  ============  ============  ==========  ==========  ===========

Each bank port therefore takes 550 ps outside the bank, on inputs and on
outputs, which leaves 359 ps inside (332 ps after the uncertainty). A bank
input that passes through logic before its port register has about 270 ps
for that logic at the slow corner. The minimum delays are 0 ps, because the
nearest top register can sit next to the pins of banks 1, 2, 5 and 6, so
the bank closes hold at its pins. Bank inputs are driven by a
``BUFx4_ASAP7_75t_R`` and bank outputs see 10 fF. In shift mode each bank
port takes 4,000 ps outside (40% of the period), with a minimum of 0 ps.


Scan
====

Each bank has four chains. The top has ten core-domain chains, each under
about 1,100 flops, and one register-domain chain. The scan ports of the top
map them as chains 0 to 31 for the banks (bank ``b`` on ``4b`` to
``4b+3``), 32 to 41 for the top's core domain and 42 for the register
domain.

Flops are swapped for scan flops after the floorplan. None of them has an
asynchronous reset, which the synchronous resets of the design allow.
Chains are stitched by location after placement, so ``scan_out`` is tied
low in the RTL. No chain mixes the two clocks, and no chain ends on the
first stage of a synchronizer. In shift mode ``scan_en`` also enables all
clock gates through its SE input.


Revision B0
===========

B0 is a timing ECO on A0's routed bank and top. It tightens the hold
uncertainty from 5 ps to 10 ps and the transition limit from 160 ps to
110 ps, for the aging sign-off of the ten-year part. It changes no
function and is not limited to metal. Macros, pins and the clock tree stay
frozen, at most 3% of the instances of each level may change, and setup
must stay closed. With the planned cell counts, 3% is about 690 instances
in the bank and 480 in the top.

A0 is laid out so that B0 stays within that limit:

* Placement density is kept low near macro inputs and at the channel ends,
  where B0's hold buffers will go.
* Long top nets meet 110 ps already in A0 (section 10.4).
* The A0 bank and all top nets are repaired against the B0 values (10 ps
  hold uncertainty and 110 ps transition) and checked at those values
  before A0 is frozen.

B0 then only repairs what is left. The ECO is a script on the frozen A0
databases, so the A0 RTL and scripts stay as they are, and B0 has separate
sign-off configurations with the same limits and its own targets.
