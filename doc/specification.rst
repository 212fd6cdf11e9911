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
plan. Measured figures name the run record under ``runs/`` that produced
them. Figures that rest on the bank's abstract or on the SRAMs'
typical-only timing views are estimates.


Levels and names
================

The design is signed off at two levels. The bank is hardened once and
placed eight times. The cell counts of both levels are listed in the
following table.

=========  ===============  ==========================  ===============  ====================  ====================
Level      Module           Instances                   Plan             Synthesis             Placed
=========  ===============  ==========================  ===============  ====================  ====================
bank       ``llc_bank``     ``u_bank0`` to ``u_bank7``  about 23,000     22,597 (run 004)      38,497 (run 007)
top        ``llc_slice``    1                           about 16,000     44,620 (run 013)      98,262 (run 013)
=========  ===============  ==========================  ===============  ====================  ====================

Placed counts include taps and repair buffers. The top is counted without
its banks. The top exceeds its plan at synthesis because of its
response queue and request buffer, which hold beats and write data.

The package fields are listed in the following table.

==================  =====  ================================================
Name                Value  Meaning
==================  =====  ================================================
``LB_ENTRIES``      2      fill and writeback entries per bank (1 to 3)
``ADDR_W``          37     slice-local line address
``TAG_W``           28     ``addr[36:9]``
``SET_W``           6      ``addr[8:3]``
``BANK_W``          3      ``addr[2:0]``
``WAYS``            8      ways per set
``ID_W``            8      requester id
``BEAT_W``          256    one beat, half a line
``SB_TAG_W``        5      memory read tag {bank, entry}
``SCAN_BANK``       4      scan chains per bank
``SCAN_TOP_CORE``   15     core-domain scan chains of the top
==================  =====  ================================================

``LB_ENTRIES`` is a package default, because the hardened bank is
instantiated without parameter overrides. In-flight misses per bank equal
``LB_ENTRIES``, so the miss scoreboard holds 16 entries.

Line buffer entries
-------------------

Each entry costs about 3,000 cells in every bank and about 2,000 at the
top (run 002). ``LB_ENTRIES`` stays at 2 for these reasons:

* The retimed bank has 22,597 cells at 2, 2% under its plan. At 3 it
  would be about 11% over.
* The top exceeds its plan at every value because of its queues, so its
  count cannot steer the choice.
* At 3 the top's scoreboard search missed the clock by 224 ps at
  synthesis, against 23 ps at 2. Indexing the scoreboard by
  {bank, entry} has since removed the division behind that path.
* The whole slice comes to about 219,000 cells at 2.

The testbench has run only at 2.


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

The register domain holds only the AXI4-Lite interface, a toggle flop that
flips on each ``reg_clk`` edge, and the reset synchronizers. The core
domain samples the toggle to know which core edges coincide with
``reg_clk`` edges. A register write becomes a strobe of one core cycle at
that phase. The error counters, the CAR registers and the injection
request live in the core domain, so no event is lost between two register
edges or counted twice.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Both are active low and have no asynchronous clear anywhere. All
registers have a synchronous reset, which also lets the scan flops (which
have no asynchronous reset) replace all flops. The two crossing-bus
stages have no reset.

``reg_rst_n`` passes through a two-flop synchronizer (``llc_rst_sync``) on
``reg_clk``. ``rst_n`` passes through a second two-flop synchronizer on
``reg_clk`` and is then registered once more on ``clk``. That last flop is
copied once for each top unit, once for each bank column (whose two banks
receive it on their ``rst_n`` ports) and, inside ``llc_issue``, once more
for each column's lookup registers. Every copy loads the same
register-domain value, so all of them form one core reset, and none drives
more than its own unit across the die. The core reset therefore changes
only at the core edge that follows a ``reg_clk`` edge, one core cycle after
the register-domain copy. Each bank registers ``rst_n`` like its other inputs
and leaves reset one cycle after the top.

Each ready output is 0 in any cycle that ends with a reset edge of the
logic behind it. ``req_ready``, ``snp_ready`` and ``mem_fill_ready``
come straight from registers, which are cleared a cycle ahead from the
register-domain copy of the core reset, the next value of the core reset. The other readies
are gated with the reset of the logic behind them. The register
port gates its readies with the register-domain copy of the core reset
and with the register reset. The copy is launched at a ``reg_clk`` edge and
has a full register cycle to reach the port, so the readies are 0 in every
register cycle that ends with a core reset edge and the path meets the
register port's output budget.

A core reset alone clears the cache (the tag sweep of `Tag entries`_ runs
again), unlocks the CAR ways, clears the error counters and the CAR
registers, drops all misses, retries, queued snoops and responses, and
starts the memory reset handshake. The register domain keeps running. A
register reset alone clears the AXI4-Lite state and restarts the phase
toggle, and leaves the core domain, CAR and the counters as they are. The
crossing bus runs through both. What each reset shows at the ports is
given in the interface specification (Resets of one domain).

Modes
-----

The design has two modes, ``func`` and ``shift``. In ``shift`` both clocks
run at 10 ns and ``scan_en`` is 1. Scan is described under `Scan`_.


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
timed with the larger derate given under `Uncertainty, derates and
limits`_, and every slack on a macro path is an estimate.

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
no tag compare and no memory read (``CAR_READ`` and ``CAR_WRITE``).

The top classes each window access at issue, as listed in the following
table.

======================================================  =========================================
State of the access's way                               Class
======================================================  =========================================
any way, while an enable runs                           held at issue
way in teardown                                         held at issue
locked                                                  CAR access
released by a teardown while other ways stay locked     ordinary line
never locked, while the window is open                  access error from the top, no lookup
any way, while no way is locked                         ordinary line
======================================================  =========================================


Hit pipeline
============

Edges
---------

A request moves through the stages listed in the following table. Edge
numbers count from the request handshake edge ``H``, and ``B = H+2`` is the
edge that loads the bank input register.

=======  ==================================================================  ==================================
Edge     Register loaded                                                     Place
=======  ==================================================================  ==================================
H        request port register (beat 1 of a write at H+1)                    top, north end of centre channel
H+1      issue register: bank decode, CAR window check, request buffer       top, spine centre
         match, return slots and a response credit reserved
B        bank input register (``lk_*``, ``slot``, write beat 0, beat 1 at    bank port band
         B+1), and the tag macro samples the set
B+1      compare register: row after forwarding, 8-way compare with          bank
         parity, hit way, victim, PLRU update, outcome
B+2      outcome register ``res_*`` (seen by the top from H+4), data         bank
         macros sample the beat 0 address (beat 1 at B+3)
B+3      raw read-data register of the column, beat 0 (beat 1 at B+4)        bank, next to the data macros
B+4      bank output register, beat 0 after column mux and SEC-DED           bank port band
         correction (beat 1 at B+5)
H+7      column mux register                                                 top, spine under the bank column
H+8      response port register (``rsp_valid`` seen at H+9)                  top, north end of centre channel
=======  ==================================================================  ==================================

The first beat leaves nine cycles after the handshake, one under the ten
cycles allowed. ``req_ready`` comes from a register, because the port
budgets leave only 62 ps for a path from ``req_valid`` to ``req_ready``.
It is 1 only when a request taken in that cycle can issue at the next
lookup slot, so the hit latency is fixed.

Bank pipeline
-------------

The bank's ports and their timing are those of the edge table. Inside,
the bank works one cycle ahead of its outcome register, because the first
placement showed the macro output, column mux and SEC-DED path to the
output register at -166 ps and the install write-data select and encoder
at -70 ps, both at the slow corner.

The tag macro samples the set at edge B itself, from the ``lk_set`` port
through the tag address mux, at the edge that also loads the bank input
register. The choice between a top lookup and an install for the slot is
made in the cycle before B from the ``slot`` and ``lk_valid`` ports and
from bank registers. This path uses the bank's input share described
under `Bank port budgets`_.

The compare register loads at B+1. The outcome is registered once more at
B+2, so ``res_*`` appear at the same edge as before the retime. Values that
need the victim's entry, such as the victim tag for a writeback entry, are
taken at B+2 from registers.

The data macros sample beat 0 at B+2 and beat 1 at B+3, for reads and
writes alike. Write data and check bits are encoded a cycle earlier and
registered. Each write source (lookup data and install data) has its own
encoder, and the source is selected after the encoders. CAR zero data
needs no encoder, because zero data has zero check bits. Each column's
read data is registered raw next to its macros, and a column not read
loads zero once, so the column mux is an OR of the four registers. The
SEC-DED correction follows in the next cycle into the bank output
register.

Top pipeline
------------

The top adds registers where its fan-out spans the die or where a path
from the pins of all eight banks would otherwise cross it in one cycle.
None of them changes a port edge. They are listed in the following table.

==========================================  ==================  ======================================================
Register                                    Unit                Effect
==========================================  ==================  ======================================================
core reset copies                           ``llc_slice``,      one copy of the core reset flop per unit and per bank
                                            ``llc_issue``,      column, each loaded from the register-domain copy
                                            ``llc_csr``
response queue with head and tail pointers  ``llc_return``      one-hot tail and head pointers with one copy for each
                                                                32 bits of a beat, and ``rsp_ready`` only moves the
                                                                head and the port register
select copies                               ``llc_issue``,      each select of 256 or more flops (write data copies,
                                            ``llc_miss_sb``,    request buffer data and beat half, queue pointers,
                                            ``llc_return``      port bypass) has one copy for each 32 bits
response port register                      ``llc_return``      clock-gated while full and not taken, so
                                                                ``rsp_ready`` reaches one gate enable and the valid
                                                                instead of the load enables of 267 flops
column mux register per column              ``llc_return``      banks ``c`` and ``c+4`` share column ``c`` through a
                                                                plain select that holds zero when neither returns
credit take register                        ``llc_return``      a credit taken at a decision reaches the count one
                                                                cycle later, before the next decision
lookup fields and write data per column     ``llc_issue``       one copy per bank column, loaded a cycle before the
                                                                bank input register
window base copy                            ``llc_issue``,      the window checks compare with a copy of the CAR base,
                                            ``llc_miss_sb``     one cycle (issue) and two cycles (request buffer)
                                                                behind the CAR register, and the request port's
                                                                match has a copy of its own
window match and class of a request         ``llc_issue``       the port register holds the match with the base and
                                                                the class of a window line separately, picked by
                                                                the way bits from a class registered per way
line match of the request port              ``llc_miss_sb``     registered per buffer entry and joined with the entry
                                                                state in the decision cycle, against a copy of each
                                                                entry's line loaded from the port register
request and fill port registers             ``llc_issue``,      load in every cycle and count only with their valid,
                                            ``llc_mem_if``      so no port valid reaches a data enable
same-line marks                             ``llc_miss_sb``,    pairs of entries of one line are marked when an entry
                                            ``llc_snoop``       is written, so no pick compares addresses
retry write data from the request port      ``llc_miss_sb``     the request buffer takes the write data from the
                                                                port register, not from a column copy
fill beats per column                       ``llc_mem_if``      the port register holds the data, entry, last and
                                                                error bits once for each half of the die, and one
                                                                more register stage holds them per column
outcome register of read misses             ``llc_miss_sb``     a read miss enters the scoreboard one cycle after its
                                                                outcome
outcome register of snoops                  ``llc_snoop``       the snoop entries take their outcome one cycle later
outcome register of CAR lookups             ``llc_car_ctrl``    the bank result pins reach only a small register
lock, pending and mask vectors per column   ``llc_car_ctrl``    one copy per bank column, loaded with the same next
                                                                state as the CAR register, so it is equal to it at
                                                                every edge
reservation, pending and request registers  ``llc_car_ctrl``    the reservations of all banks are merged per way, the
                                                                pending writebacks and the lookup request are
                                                                registered before the drain and slot decisions use
                                                                them
``RETRY`` outcome, kept direct              ``llc_miss_sb``     the request buffer takes it at B+3 (H+5)
retry pick and window class of a re-issue   ``llc_miss_sb``,    the oldest ready entry is registered, and its window
                                            ``llc_issue``       class is taken in the cycle after the grant
staged write data of a re-issued write      ``llc_issue``       beat 0 in the cycle after the grant, beat 1 in the
                                                                cycle after that
writeback valid per bank                    ``llc_mem_if``      each bank's beat is registered as waiting or taken;
                                                                the line is picked from the waiting beats a cycle
                                                                later and ready is raised at the pick
writeback column, half and mux registers    ``llc_mem_if``      a register per column, then per half of the die,
                                                                then the port register and two skid entries
writeback port register                     ``llc_mem_if``      loads only while empty, and the departure of a last
                                                                beat is registered before its ``wb_done``
memory read candidate                       ``llc_miss_sb``     the next read is picked a cycle ahead, and its match
                                                                with the snoop lines is registered
memory read port register                   ``llc_mem_if``      loads only while empty, so ``mem_rd_ready`` does not
                                                                reach the candidate search
window match of the misses                  ``llc_miss_sb``     registered per slot and once more after the merge,
                                                                before the CAR controller's drain check
snoop candidate                             ``llc_snoop``       registered at the edge before each slot decision
snoop port and response registers           ``llc_snoop``       a snoop enters the queue one cycle after its
                                                                handshake, and the response register loads only
                                                                while empty
error event sums and injection requests     ``llc_csr``         the events of a cycle are summed before they are
                                                                added, and an injection passes two registers before
                                                                it arms its bank
==========================================  ==================  ======================================================

The CAR state used for a new or a re-issued request can be one cycle old
at issue. That is safe, because any change of it either holds window lines or
starts a flush that comes after every lookup already issued. The window
base copies are late by one or two cycles. The base changes only while no
way is locked and no sequence runs, when every access is an ordinary line
whatever its window match, and a sequence starts only with a later
register write.

The drain checks of the CAR controller see the reservations and the
pending flush writebacks one cycle late and the window misses two cycles
late. Lock-pending and
locked ways are never chosen as victims, so their reservations only clear,
and the enable waits 32 quiet cycles. A pending bit set by the last
outcome of a pass is already in its register when the drain phase begins.

Three port registers load only while empty: the memory writeback and
memory read port registers and the snoop response register. Their ready
inputs therefore reach only their valid registers, and each passes a
beat, a read or a response at most every second cycle, the rate at which
a bank shows writeback beats, a read candidate is checked and lookup
slots come. The writeback readies to the banks are worked out as if no
beat left the port in the cycle, so ``mem_wb_ready`` stays beside the
port; a bank is made ready only while at most two taken beats are
counted, and the port register and two skid entries hold the three that
may then be on their way. A memory read also waits one cycle after its
candidate is loaded, and a snoop in the snoop port register holds every
memory read for its cycle, because the candidate's match with the snoop
lines comes from a register.

Slots
-----

A lookup slot comes every second cycle, slice-wide. The top keeps a toggle
that the core reset clears and sends it registered to all banks as
``slot``, which is 1 in the cycle in which a lookup may be presented. Tag
reads happen only at edge B of a slot (B, B+2 and so on), and tag row
writes only on the other phase (B+1, B+3 and so on). A lookup's new row is
registered at its compare edge B+1 and lands in the macro at B+3. A lookup
in the next slot reads the macro at B+2 and takes the pending row from the
forwarding register, and rows written earlier are already in the macro.

Each slot owns the data column pair ``w[2]`` for its two data edges B+2
and B+3. The lookup of the slot decides what the pair does: a read hit, a
write hit, a victim read into a writeback entry, an install write or a CAR
zero write. When a bank needs a slot for an internal operation (an
install or a victim read-out), it raises ``hold`` and the top leaves the
bank's next slot empty. There is no other arbitration for the data array.

Each read reserves its two return slots and one of six line credits of
the response queue at issue. Fill forwards and write-miss responses wait
in their bank and are sent in return slots that no port lookup has
reserved, on ``fwd_grant``. The response queue therefore holds only the
lines of the hit pipeline, 11 beats.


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
data and check-bit macros and the raw read-data registers, encode each
write and correct each read. Injected errors are applied after encoding.

``llc_fill_buf`` and ``llc_wb_buf`` (bank) hold the line buffer entries,
their address match, the forward to the requester and the writeback beats
in age order.

``llc_issue`` (top) holds the request port register and the issue
register, decodes the bank, checks the CAR window and arbitrates each slot.
The priority is snoop, forward grant (rule 8), re-issue, CAR sequencer and
then new request, so a snoop does not wait behind a held core request.
During a CAR sequence every second slot goes to a waiting request, so
ordinary traffic keeps moving. A request counts as waiting when it was
presented and not taken at the edge before the decision.

``llc_miss_sb`` (top) holds the request buffer, which doubles as the retry
queue, and the miss scoreboard. Each core lookup holds one of four buffer
entries, with its write data, from issue to its outcome. A retried entry
waits and is re-issued later, oldest first and one at a time. It keeps its
place while re-issued and leaves only on an outcome other than ``RETRY`` or
``HELD``. A new request to a line that a waiting entry holds joins behind
it, also while that entry is being re-issued. ``req_ready`` needs a free
entry. A read whose line has an unanswered snoop in ``llc_snoop`` (in the
snoop port register, the queue or the response register, or taken at the
read's own handshake edge) is looked up with ``lk_snooped`` set. Its bank
answers a hit as usual and a miss ``HELD``, with no fill entry, and the
entry is not re-issued until the response has been transferred, so a held
miss takes no fill entry while the fabric holds ``snp_rsp_ready`` low. The
scoreboard tracks the misses in flight by {bank, entry} and issues the
memory reads. A read candidate whose lookup went ahead of a snoop of its
line waits until that snoop is answered, and the search moves on to other
lines meanwhile.

``llc_return`` (top) holds the column mux registers, the response queue,
the line credits and the response port. Access-error beats join the
return path in the slot's own beat times.

``llc_mem_if`` (top) issues memory reads, delivers fills to the bank named
by their tag, merges the bank writebacks round robin by line, returns
``wb_done`` and runs the memory reset handshake. A ``wb_done`` for a bank is
held back while a snoop of that bank is between issue and outcome, so that
the snoop knows whether the done came before its compare.

``llc_snoop`` (top) takes each snoop into a port register and holds up to
four snoops there and in its queue, issues their lookups at their own
priority, retries them and answers in snoop order. A response for
dirty data waits for that entry's ``wb_done``. A younger snoop of a line
looks up only once the older one is answered.

``llc_car_ctrl`` (top) holds the CAR registers and runs the enable and
teardown sequences of `CAR sequences`_. Four lanes walk the sets, so four
sets are in flight while earlier outcomes come back.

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
design implements it. The interface specification states the same rules
at the ports.

1. Tag reads happen only on the lookup phase and row writes only on the
   other phase. A row reader (a core lookup, a snoop, an install or a CAR
   operation) takes all rows written after its own macro read, from the
   forwarding register.
2. At compare each lookup is matched against its bank's fill and
   writeback entries. A match, no free fill entry, a dirty victim with no
   free writeback entry, or no eligible victim gives ``RETRY``. A read miss
   with ``lk_snooped`` set gives ``HELD`` and allocates nothing, and the
   bank's retry history counts it like ``RETRY``. The top
   keeps the request in the request buffer and issues it again, and the
   retried read's return slots go unused.
3. A fill entry stops matching lookups at the compare edge of its own
   install slot (B+1 of the install). From that edge the forwarding
   register carries the installed way to the next lookup, so no lookup can
   miss both. Its data stays until the forward has left. The top grants a
   forward only to a bank that requests one, and its scoreboard entry is
   freed when the fill's last beat has reached the bank and reused only
   when the bank allocates that entry again. A writeback entry is freed at
   ``wb_done``, when its last beat has been taken at the slice's memory
   port. Writebacks leave a bank in age order, and the memory side orders a
   read after an accepted writeback of the same line.
4. A full-line write that misses allocates a fill entry with its two
   beats as the fill data, with no memory read.
5. Snoops have their own issue priority and answer in snoop order.
   ``mem_wb_`` never waits for ``snp_rsp_``. A snoop that meets a writeback
   entry answers after that entry's ``wb_done`` and leaves the ways alone. A
   snoop that meets the fill entry of a read miss answers absent, and an
   invalidating snoop marks that entry no-install. If the forward of that
   entry has already left, the entry is freed at that compare. A snoop that
   meets the fill entry of a write miss is retried. A read transferred
   while a snoop of its line is unanswered is looked up at once. It hits
   if its line is resident, and a miss is answered ``HELD`` and issued
   again after the snoop response. The top issues no memory read for a line while a snoop
   of that line is queued or unanswered, and the memory side orders a later
   read after the snoop response, so a line fetched after an invalidating
   snoop is current and may be installed. A second snoop of a line looks up only after the first
   is answered.
6. A victim is chosen among ways that are not locked, lock-pending or
   reserved, preferring invalid ways. A locked way is not chosen.
7. A CAR enable or teardown changes the locks and the window only after
   its last flush writeback has left the slice (see `CAR sequences`_).
8. A waiting fill forward or write-miss response holds read issue for one
   slot pair, so its wait is bounded.
9. A requester does not reuse an id while its response is outstanding.
   Responses of different ids may return in any order.

A bank remembers the lines it retried in its previous two slots and
retries them again, because the top learns of a retry only from the
outcome register. The request buffer takes a ``RETRY`` outcome at B+3
(H+5) at the latest, so the issue register of the third slot after a retry
already matches it. A later update would leave that slot blind and would
need a longer history.

The miss path keeps rules 1 to 3 together. At a miss the victim's way is
invalidated in the same slot's row write, which the forwarding register
passes to the next lookup, so a later request for the victim line misses
instead of hitting a line about to be replaced. A dirty victim is read into
a writeback entry in the same slot and is matchable from the compare on.

CAR sequences
-------------

An enable makes its ways lock-pending at once and holds window lines at
issue. It waits until no bank reserves those ways and no miss of a window
line is outstanding, and starts the flush only after both have held for
32 cycles, because a fill installs within a few slots of its last beat.
It then flushes the new ways and any copy of a window line in all sets of
all banks, writes every line of the new ways as valid and dirty with zero
data and its window tag (``CAR_INIT``), and finally sets the lock bits and
opens the window.

A teardown marks its ways closing and holds requests to their window
lines at issue, flushes those ways in all sets, waits until no reservation
of them is left and clears their lock bits. Because the enable wrote every
window line dirty, every line of a released way is written back, and
memory afterwards holds what firmware saw through the window. Window lines
of a released way are ordinary lines while other ways stay locked. The
window closes when no way stays locked.

A ``CAR_FLUSH`` lookup flushes the valid ways in ``car_mask`` and the
valid unlocked ways whose tags match the window. Clean ways are
invalidated in the row write. At most one dirty way per slot is read into a
free writeback entry and invalidated, and the outcome is then ``WB`` with
that entry. The outcome is ``AGAIN`` when a dirty way remains and no entry
was free, and ``HIT`` when no flushable way remains. The sequencer repeats
the set until it answers ``HIT``. The window match skips locked ways, so a
teardown of some ways keeps the lines of the ways that stay locked.

The sequencer keeps a pending bit per bank and writeback entry, set by a
flush ``WB`` outcome and cleared by that bank's ``wb_done`` for the entry.
CAR busy drops, and the lock and window changes take effect, only when the
sweep is done and no pending bit is set. The last beat of every flush
writeback has then been taken at the memory port.


Protocol decisions
==================

The protocol models checked the rules above and led to the decisions
listed in the following table. The models, their runs and the
counterexample that each decision removes are given in the document
Protocol model checks.

====  ==========================================================================  ==========================================
ID    Decision as built                                                           Counterexample run when removed
====  ==========================================================================  ==========================================
D1    A fill entry stops matching at the compare edge of its own install slot.    ``cex_fill_match``
D2    No ``lk_noinst`` port. The top holds a memory read of a line while a        ``cex_msg_hold``, ``cex_pipe_hold``,
      snoop of it is unanswered, the bank marks a read-miss entry no-install      ``cex_msg_order``, ``cex_pipe_order``,
      at an invalidating snoop's compare, and the memory side orders a later      ``cex_no_install``
      read after the snoop response.
D3    An invalidating snoop that marks an entry whose forward has left frees it.  none (a deadlock without it)
D4    The request buffer takes ``RETRY`` at B+3, with a two-slot bank history.    ``cex_history``, ``cex_top_delay``
D5    The snoop outcomes of rule 5 stand.                                         ``cex_write_fill``
D6    The request buffer's retried entry keeps its place while re-issued.         ``cex_retry_queue``
D7    A second snoop of a line waits until the first is answered.                 ``cex_serial``
D8    ``CAR_INIT`` writes window lines valid and dirty with zero data.            ``cex_init_clean``
C1    A core reset drops everything outstanding with no response.                 none (a rule at the ports)
C2    No snoop of a line while a core write to it is outstanding.                 ``cex_snoop_write``
====  ==========================================================================  ==========================================


Floorplan
=========

Bank
----

The bank is drawn with its port edge at the south. The eight data macros
stand upright in a data band 84 um tall along the north edge, in four
facing pairs. One macro of each pair is mirrored about the y axis so that
the pin edges of both face a shared logic channel. Each channel is faced
by the same half of two columns, from west to east the low halves of
columns 0 and 1, those of columns 2 and 3, and then the high halves in the
same order, so that both macros of a channel take the same write data.
The four check-bit
macros form a column at the west end of the data band, two stacks of two
facing each other across their own pin channel. The tag macro stands in
the south-west corner under the check-bit column and the low half of
column 0, mirrored so that its pins face east into the port band. The
port registers and the rest of the logic lie in the port band east of the
tag. No macro is rotated, because their pins would then run against the
M4 direction and their M4 supply bars parallel to the M5 straps. All
signal pins are on the south edge. Rows shorter than 14 um beside a macro
get no tap cells, and a cell placed there would be farther from a tap than
the 30 um that the kit allows, so the floorplan leaves no such rows open
for placement.

The tag and check-bit macros first stood in the port band. There they
left at most 11 um of its 53 um height for the nets that cross the bank,
and global routing overflowed by 127,579 to 143,629 tracks (runs 009 and
012). In the check-bit column they cut no crossing, and the column and the
low half of column 0 together are 35.94 um wide, so the 33.25 um tag fits
under them without closing a data channel.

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

The placed netlist of run 004 held 5,014 um² of cells, so 54% would need
a core of 14,196 + 5,014 / 0.54 = 23,481 um². That outline does not route.
Every data channel is faced by two macros whose 128 read pins each lie in
the lowest 37 um of the 84 um edge, so all 256 read bits of a channel
leave through its bottom end, on M3 and M5 only, because M2 and M4 are
closed over the macros. The check-bit channel passes the read bits of four
macros, their 32 write bits and the address. Channels of 4.96 and 2.5 um
overflowed by 3,140 tracks in global routing (run 012), and 8 um channels
still by about 1,300. Data channels of 10 um and a check-bit channel of
4.5 um route with 8 tracks of overflow at placement (run 015).

The core is therefore 194.98 x 155.25 um (30,264 um²) and the die
197.136 x 159.57 um. The width holds the eight data macros (133.76 um),
the check-bit column (2 x 8.36 um and a 4.5 um pin channel) and four data
channels of 10 um. The height follows from the top's 2.5:1 with 12 um
gaps (see Top). At the west end the height holds the tag (46.8 um) and
the check-bit column (84 um) with a strip between them through which the
check-bit nets leave their channel. Every data macro east of the tag
stands 6 um below the core top, and the corridor above them lets write
data enter a channel from the top while read data leave at the bottom.

The placed cells come to 4,609 um², 28.7% of the free core (run 015), so
the floorplan check fails on utilization, and the macros fill 45% of the
bank, not over half. A bank at 54% would need the macros' read pins to
leave at both ends of a channel, or M6 in the bank. The clock tree and its
repair raised the cell area by 16% in run 008.

Top
---

The top is a 2.5:1 rectangle, long west to east. The banks stand in two
rows of four, and each bank's port edge faces the horizontal spine
between the rows, so the north row is placed as drawn and the south row is
mirrored about the x axis (MX). Each gap between two banks, or between a
bank and the die edge, is at most 12 um wide. The top's logic lives only
in these channels and in the spine.

The top outline follows from the bank die ``w`` x ``h``, the vertical
channel width ``c``, the spine ``s`` and the north and south edge gaps
``e``:

.. math::

   W = 4w + 5c, \qquad H = W / 2.5 = 2h + s + 2e

With ``w`` = 197.136 um, ``h`` = 159.57 um and ``c`` = 11.952 um, the die
is 848.304 x 339.576 um (288,064 um², 2.498:1). The channel is 166 steps of
the 0.072 um grid on which banks are placed, because a 12 um channel
landed at 12.096 um on that grid. The height leaves 20.436 um for
``s + 2e``, taken as a 10.8 um spine and edge gaps of 4.818 um. The
channels add up to 36,407 um², of which the spine has 9,162 um². The top's cells, taps and
repair buffers took 15,070 um² at placement (run 007), so they spread over
every channel, and the spine holds mainly the issue, scoreboard and
crossing-bus logic and the repeaters of the long nets.

The crossing bus and the response queue stand in lanes over the banks
(run 025), because in the spine their wires, with the other wide buses,
asked for about three times the spine's horizontal tracks under the inner
columns. Each of the crossing bus's 513 bits has a height over one of the
bank rows, shared by its input pin on the west edge, its stage 1 register
and a buffer in the channel at the west edge, a repeater in each of the
three inner channels, its stage 2 register in the channel at the east
edge and its output pin on the east edge, so that its wires cross the
banks straight on M6. The response queue's registers are held in the
channel between columns 2 and 3, each bit of an entry at its own height:
bits 0 to 133 over the north row, bits 134 to 266 over the south row.
Earlier, stage 1 of the crossing bus was held in the west third of the
spine and stage 2 in the east third, because left free the first stage
landed far from its pins (run 006). The response port register is held in the north
edge gap under its pins. The registers of the request port's checks, with
the copies they compare against, are held in the centre channel about
100 um under the north pins, and the two copies of the fill beat register
in the south end of the channel between columns 0 and 1, next to the
memory read pins (run 016). The centre channel also holds, from south to
north, the register unit without its per-bank injection registers, the
CAR controller's sequencer without its column copies, and the snoop unit
above the request checks, because each of them left free spread far from
its partners and pins (run 018). Each bank column's mux register sits in
the spine under that column. Every other register that drives an output
port, straight or through buffers, is held in the edge gap next to its
pin through the timing-driven placement (run 026), because the placer set
the memory read port register up to 335 um from its pins, where the port
budget leaves it about half the period.

Pins
----

The bank's pins all lie on its port edge, east of the tag macro, on M3
and M5. They are counted in the following table.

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

The pins span 136.6 um, from 2 um east of the tag to 2 um short of the east
edge, where M3 and M5 offer 6,640 tracks. From west to east they hold the
lookup ports, the outcome ports, the control ports of the return,
writeback and fill interfaces, and then 32 data slices. Each slice holds
the same eight bits of the fill, write, return and writeback data, and the
clock, reset and scan ports stand between slices 15 and 16. Bits 0 to 127
lie in the two western channels and bits 128 to 255 in the two eastern
ones, so the slices run from bit 0 in the west to bit 255 in the east and
keep each bit's fill buffer, write select, correction and writeback buffer
beside its pins and its channels (run 012).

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
and 2 on M7 to the request port register. The west and east pins stand
at the heights of the crossing bus's lanes, spread over the two bank rows
about 0.6 um apart and clear of the M6 straps (run 025).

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

The cut offers 339.576 / 0.064 = 5,305 M6 tracks, about 4,250 after the
power straps, so the demand is about half of the supply.

The layout keeps every signal net of the top whose pins span 50 um or
more after the global placement to M6 and M7; clock nets are left to the
clock tree. The repair after placement spaces these nets' repeaters for
those layers, the nets behind its repeaters keep them, and the timing
estimates before the global route price them by those layers. About
20,000 nets qualify, and in the global route of run 024 71% of their wire
lies on M6 and M7; the rest is in the climbs to the pins. The other nets
are priced by the platform's mixed values of the lower layers.

A top net should run no more than 150 um without a repeater. The spine
and the channels are repeater corridors along their whole length, so a
net that crosses a bank drops into the spine or a channel for its
repeater. The crossing bus's lanes break that rule: a channel lies every
209 um, so each of the four wires between its repeaters crosses a whole
bank, about 210 um, and its transition is estimated below at 123 to
143 ps, over the B0 limit of 110 ps. Those 2,052 wires need a wider
wire or a stronger driver before B0; this is open. The
longest top nets on the present outline and their repeated segments are
listed in the following table.

===========================================================  ===========  ========
Net                                                          Length (um)  Segments
===========================================================  ===========  ========
crossing bus, stage 1 to stage 2 (lanes, run 025)            about 835    4
column mux register (column 0) to response port register     about 430    3
issue register to the input pins of banks 0, 3, 4 and 7      about 370    3
request port register to issue register                      about 150    1
west pin to crossing-bus stage 1 (lanes, run 025)            about 6      1
===========================================================  ===========  ========

The transition at the end of an unrepeated M6 net of length ``L`` is
estimated as a driver term that grows with ``L`` plus the distributed-line
term ``0.9 r c L²``, with ``r`` = 11.9 ohm/um and ``c`` = 0.176 fF/um from
the kit's extraction settings. A 217 um net gives 123 to 143 ps, of which
the line term is 89 ps. Scaling the driver term by length gives 66 to
80 ps at 150 um, and the B0 limit of 110 ps is reached only at 184 to
203 um. The 150 um rule therefore meets 110 ps already in A0, with room for
coupling and via stacks. These figures are estimates until the transition
report of the routed top exists.


Clock tree
==========

Plan
----

``clk`` enters at the centre of the north edge. A balanced top tree runs
down the centre channel and along the spine, with branches up each
channel. It does not balance the top's registers against the bank clock
pins. It balances them against the bank registers behind those pins, so
each bank clock pin is reached earlier by the bank's insertion delay,
taken at each corner from the routed bank's timing view. Without this
offset the bank registers would be clocked late against the top, and
several thousand bank inputs would need hold buffers. Both levels build
their trees from the same buffers and layers, so that the offset holds at
the fast corner too.

Inside the bank the SRAM clock pins are reached about 50 ps before the
bank registers. This covers the macros' 50 ps hold time on about 1,500
macro inputs per bank (eight data macros with 138 inputs, four check
macros with 42 and the tag macro with 264) without long delay chains.
The read path out of the macros gains the same time, and the write path
into them loses it, which its slack allows.

``reg_clk`` enters at the south-east corner. Its tree is balanced to
``core_clk`` at the registers that cross between the domains, because the
two clocks are timed as one synchronous pair.

Bank tree as built
------------------

The bank's tree was built on the placed bank in run 008, from BUFx12 (LVT)
cells with a skew bound of 25 ps and the SRAM clock pins off the tree net.
Each SRAM clock pin then gets a buffer of its own at the pin, fed from the
tree net within 80 um whose arrival brings it nearest 50 ps ahead of the
mean register arrival. One buffer per column was tried first and left a
193 ps slew and macros clocked up to 99 ps late. The figures reached at the
slow corner, with placement parasitics, are listed in the following table.

======================================  ====================
Figure                                  Run 008
======================================  ====================
register clock latency                  288.6 to 318.8 ps
skew                                    30.2 ps
check-bit and tag macros, ahead         44.6 to 52.2 ps
data macros of columns 0 to 2, ahead    27.7 to 49.5 ps
data macros of column 3, ahead          19.7 and 20.1 ps
======================================  ====================

The bank's insertion delay is therefore about 300 ps at the slow corner,
half again the 200 ps first assumed, and the top's offset must use the
routed figure. Where an SRAM clock is less than 50 ps ahead, the hold
repair after the tree covers the rest.

On the routed bank of run 019 the data macros' clock pins lie at the top
of their 84 um channels, up to 150 um from the register tree. Each SRAM
buffer is then fed by a second buffer beside the chosen tree net's driver,
with repeaters every 60 um, and the 50 ps lead is not reached from the
south-edge clock port: the SRAMs are clocked within about 15 ps of the
registers, one check-bit macro 41 ps after them. The tag macro is clocked
with the registers on purpose, because its address comes from the lookup
port, whose budget an early clock would cut. Hold repair, which may use
the HB delay cells, covers the macros' 50 ps hold time. The figures of
the routed bank are listed in the following table.

=======================================  ====================
Figure                                   Run 019
=======================================  ====================
port-register clock latency, slow        243.5 to 252.4 ps
port-register clock latency, fast        135.2 to 144.3 ps
hold buffers                             5,454, 7.35% of area
SLVT cells                               7.81%
setup and hold slack at sign-off         +8.6 and +5.1 ps
=======================================  ====================

Top tree as built
-----------------

The top's tree was built in run 017 from the same BUFx12 cells, skew bound
and wire layer as the bank's. Each bank clock pin is a sink whose
insertion delay is the clock tree path of the bank's timing view, which
the tree builder honours. The placed bank's view cannot serve, because
its clock pin carries the bank's whole unbuffered clock net, so the run
used views of the bank after its tree (294.0 ps slow, 196.2 ps fast).
``reg_clk`` gets delay buffers at its root until the mean arrival at its
crossing registers is within 25 ps of ``core_clk``'s. The figures reached
on the top of run 016, with placement parasitics, are listed in ps in the
following table.

=============================================  ==============  ==============
Figure                                         Slow            Fast
=============================================  ==============  ==============
core_clk register latency                      668.9 to 713.6  405.4 to 449.4
bank clock pins ahead of the register mean     276.3 to 299.9  167.4 to 186.9
reg_clk before core_clk, crossing registers    11.5            2.0
=============================================  ==============  ==============

At the fast corner the bank pins are up to 29 ps short of the view's
offset, because the top's wires scale less than the bank's buffers, and
the hold repair covers the difference at the bank's inputs.

The routed bank's views (run 019) give about half that insertion delay,
149.7 ps slow and 86.5 ps fast, because its registers are reached over
the routed tree with extracted wires. On them, the tree of run 021 put
the register latency at 827.7 to 897.9 ps slow (spread 70.2 ps) and the
bank pins 151.9 to 181.0 ps ahead of the register mean, up to 31.3 ps
more than the view's offset. The tree's check allows 25 ps, so run 021
was a first pass with that bound at 35 ps. Run 025's tree stopped at
that guard, bank 4's pin standing 33.6 ps off the view. A bank pin that
the tree reaches more than 25 ps earlier than the view asks now gets a
delay buffer (``BUFx12``, the tree's own) in front of it, and as many
more as the measured delay of the first calls for; a first buffer that
would leave the pin further off is taken out again. On the placement of
run 026 one buffer of 24.3 ps brought bank 7's pin from 29.6 to 5.3 ps
off, and every bank pin stood within 22.8 ps of the view at the slow
corner (155.0 to 172.5 ps ahead of a register mean of 550.0 ps).

Each of the top's eleven clock gates drives 256 to 512 registers. As
``ICGx1`` cells, the response port register's gate slewed at 194 ps and
its registers were the tree's latest, 113.3 ps after the mean, so every
top gate is made an ``ICGx4`` before the tree is built. A gate whose
registers still come more than 25 ps after the core mean then takes its
clock from the net of a tree buffer further up, the one whose arrival
comes nearest to making up the difference; a move that brings them no
nearer is taken back. On the placement of run 026 the response port
register's gate was moved and its registers came 22.9 ps after the
mean, the core registers' clock spread over 55.9 ps instead of 129.3 ps
(mean 671.7 ps), and every bank pin stood within 22.7 ps of its view
without a delay buffer.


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
sustained workload run. No drop has been analysed yet.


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
top's pipeline and the floorplan. Each bank input is loaded by a register
in the port band (or, for ``lk_set``, by the tag macro) and launched by a
top register, and each bank output comes from a register and lands in a
top register. Because the top balances its registers against the bank's
registers, both ends of a crossing path see the same edge, and the budgets
count from the mean clock arrival at the bank's registers. Each side is
timed with the full uncertainty and derate, so the two shares add up to
less than the period.

The farthest bank pin is the west end of bank 0 or 4 (or the east end of
bank 3 or 7). On the present outline it lies 368 um along the spine and
5 um across it from the spine centre, and is reached in three repeated
segments of about 123 um. The first estimate, on a 780 x 312 um die, had
380 um and segments of 130 to 150 um. The stage delays come from the kit's
SS Liberty (LVT) and the extraction settings: a flop's clock to output 88
to 115 ps, its setup 10 to 20 ps, a BUFx12f stage 37 ps, 16 ps of wire
delay on a 123 um M6 segment, and about 35 ps for the port buffer that the
flow adds. The split is derived in the following table for the present
outline.

====================================  ============  ============  ==========  ==========  ===========
Path                                  Top share     Bank share    Port delay  Top margin  Bank margin
====================================  ============  ============  ==========  ==========  ===========
top register to bank input register   about 290 ps  about 90 ps   input 550   260 ps      269 ps
bank output to spine register         about 375 ps  about 145 ps  output 550  175 ps      187 ps
bank output to column mux register    about 143 ps  about 145 ps  output 550  407 ps      187 ps
====================================  ============  ============  ==========  ==========  ===========

The top share of an input is the clock to output (100 ps), three segments
(about 160 ps) and the last hop, plus 5% derate and a 15% detour on the
wire. The top share of an output to the spine adds about six logic levels
(150 ps), setup and the uncertainty. The smaller outline shortens the
three segments by about 20 ps, so the 550 ps figure still holds, with the
top's margins 20 to 40 ps larger than on the first estimate. These are hand
estimates, and the placed top does not meet them yet. With its pipeline
additions the top missed by 1,048 ps at placement (run 007), its paths
from the issue register's write data to the banks' ``lk_wdata`` pins by
716 ps, through the fan-out of one register to all eight banks. With one
copy of the lookup fields and write data per column the top misses by
820 ps (run 011), and the write-data paths to the banks by 182 ps. With
the registers of run 013 and placement without routability inflation the
top misses by 65.9 ps, and no path from a top register into a bank pin
fails (run 013).

Each bank port therefore takes 550 ps outside the bank, on inputs and on
outputs, which leaves 359 ps inside (332 ps after the uncertainty). A bank
input that passes through logic before its port register, such as the
tag address mux in front of the tag macro, has about 270 ps for that logic
at the slow corner. With the bank's own tree in place these paths lose the
late and early derates on about 300 ps of tree, which no common-path
credit returns for a port. Run 008 measured -79 ps on the paths from
``lk_valid`` to the PLRU row registers after the tree, of which about
45 ps are these derates. The bank's share of its inputs must absorb them
before the bank can close.

The minimum delays are 0 ps, because the nearest top register can sit
next to the pins of banks 1, 2, 5 and 6, so the bank closes hold at its
pins. Bank inputs are driven by a ``BUFx4_ASAP7_75t_R`` and bank outputs
see 10 fF. In shift mode each bank port takes 4,000 ps outside (40% of the
period), with a minimum of 0 ps.


Scan
====

Each bank has four chains and the top has fifteen core-domain chains and one
register-domain chain. The scan ports of the top map them as chains 0 to
31 for the banks (bank ``b`` on ``4b`` to ``4b+3``), 32 to 46 for the top's
core domain and 47 for the register domain.

Flops are swapped for scan flops after the floorplan. None of them has an
asynchronous reset, which the synchronous resets of the design allow.
Chains are stitched by location after placement, so ``scan_out`` is tied
low in the RTL. No chain mixes the two clocks, and no chain ends on the
first stage of a synchronizer. In shift mode ``scan_en`` also enables all
clock gates through its SE input.

In the bank each chain takes one data column, climbs the west half of it
and comes down the east half, so both ends lie at the south edge. The
chains hold 1,645, 1,645, 1,645 and 1,646 of the bank's 6,581 flops
(run 008), and ``scan_en`` reaches its 6,595 loads through a buffer tree.
The top's chains are planned at under about 1,100 flops each. With ten
core-domain ports, run 017 stitched 1,588 or 1,589 of the top's 15,888
core flops into each chain, so the top now has fifteen core-domain ports.
On them run 021 stitched 1,065 or 1,066 of 15,988 core flops into each
chain, and 93 into the register-domain chain. The select copies of
run 022 raised the core flops to 16,225, which run 022 stitched into
chains of 1,081 or 1,082 flops once the global placement had set them.

The scan ports are timed in functional mode at their budget too, while
the top's chain pins stand together on the south edge between columns 2
and 3 and its strips span the die. Each of the top's chains therefore
starts at the flop of its clock domain nearest its ``scan_in`` pin and
ends at the one nearest its ``scan_out`` pin that is no synchronizer's
first stage, taken from whichever strip held them; only shift paths, at
the shift period, cross the die. With the writeback skid entries the top
has 16,605 scan flops, stitched by run 026 into core-domain chains of
1,081 to 1,103 flops and a register-domain chain of 93.


Revision B0
===========

B0 is a timing ECO on A0's routed bank and top. It tightens the hold
uncertainty from 5 ps to 10 ps and the transition limit from 160 ps to
110 ps, for the aging sign-off of the ten-year part. It changes no
function and is not limited to metal. Macros, pins and the clock tree stay
frozen, at most 3% of the instances of each level may change, and setup
must stay closed. With the counts measured so far, 3% is about 1,280
instances in the bank (42,644 after its tree, run 008) and about 3,250 in
the top (108,221 placed, run 007). Both are estimates until the routed
counts exist.

A0 is laid out so that B0 stays within that limit:

* Placement density is kept low near macro inputs and at the channel ends,
  where B0's hold buffers will go.
* Long top nets are to meet 110 ps already in A0 (see `Long wires`_);
  the crossing bus's lanes do not yet.
* The A0 bank and all top nets are repaired against the B0 values (10 ps
  hold uncertainty and 110 ps transition) and are checked at those values
  on the routed design before A0 is frozen.

The bank's repair after its tree already uses the B0 values. In run 008
it added 3,747 hold buffers (5.1% of the cell area) and left hold at
+4.0 ps at the slow corner and -0.2 ps at the fast corner, with placement
parasitics, and it left no SLVT cell. The check on the routed bank, and all
of the top's repair, are still to come.

B0 then only repairs what is left. The ECO is a script on the frozen A0
databases, so the A0 RTL and scripts stay as they are, and B0 has separate
sign-off configurations with the same limits and its own targets.
