.. ============================================================================
.. protocol_models.rst : protocol model checks and their results
.. ============================================================================

========================
1  Protocol model checks
========================

The cache protocol is checked by two Murphi models before the RTL of the tag
pipe, PLRU, miss scoreboard, CAR controller and snoop unit is written. Both run
under rumur and are built by ``make model`` (``model/protocol/model.mk``), which
is not part of CI. Each model is run in several configurations, so that no run
takes more than five minutes.

1.1  Models
-----------

The message model (``model/protocol/llc_msg.m``) contains the requester, the
top's request queue, one bank with atomic lookups, its fill and writeback line
buffers, the snoop queue with in-order responses, the CAR sequencer, the memory
side with its reset handshake, and a snoop source that takes lines away and
writes memory. The fabric may deliver a fill at any time after memory has served
the read, so a fill can arrive after the response to a later snoop.

The pipeline model (``model/protocol/llc_pipe.m``) steps one bank edge by edge.
Odd edges sample the tag row. Even edges load the bank input register, load the
compare register, and land the row write of the previous compare. It contains
the pending-row forwarding register, the fill and writeback entries with their
match, reservation and no-install state, victim choice under the lock,
lock-pending and reservation masks, the retry history of the previous two
slots, installs in slots that the bank holds with ``hold``, forward grants, and
the top's retry queue, which learns an outcome two slots after its compare.

Both models contain the snoop path as built. The bank marks a read-miss fill
entry no-install when an SNP_INV compare finds it, and there is no no-install
bit on a read lookup. The top issues no memory read of a line while a snoop of
that line is queued or in flight and not yet answered. The memory side orders a
memory read after the response of every snoop of the same line that the slice
answered before issuing it. In the models, such a read is served only after the
snoop source has written the line or released it, so its fill carries the data
after the snoop. A read issued before the snoop's response can still be served
at any time and its fill delivered after that response. A second snoop of a
line looks up only once the outcome of the first is final (its writeback
accepted), which admits every order that waiting for the first response would.

Both models check the properties in the following table.

======================  ======================================================
Property                Check
======================  ======================================================
One copy                At most one valid way or installable fill entry per
                        line. No copy remains when an invalidating snoop is
                        answered, and none exists when the snoop source writes
                        memory. A read-miss entry counts as a copy once memory
                        has served its read.
Locked ways             A locked way holds only its window line. A locked way
                        is never a victim or an install target.
Read data               A read returns the data of the latest write handshaked
                        before it, or a value that the snoop source wrote while
                        the read was outstanding.
Memory data             Memory holds the latest data of a line whenever the
                        slice holds no dirty copy and no write is outstanding.
Writeback order         A snoop answered WB follows the acceptance of its
                        writeback. Writebacks leave in age order.
Deadlock                No reachable state without an enabled rule, and from
                        every state a state with every request and snoop
                        answered can be reached.
======================  ======================================================

1.2  Sizes and configurations
-----------------------------

Every configuration has one bank, one set, two ways, the lines X and Y, the
window line W (whose way field names way 0), one requester with two ids, and
data as a version counter. The runs differ as shown in the following table.

=============  ========  ==========  ======  ======  ========  ==================================
Run            Model     LB_ENTRIES  Values  Resets  Liveness  Traffic
=============  ========  ==========  ======  ======  ========  ==================================
msg_snoop      message   1           3       0       yes       reads, writes, snoops of X
                                                               (queue of 2)
msg_car        message   1           2       0       yes       reads, writes, one CAR cycle
msg_reset      message   1           2       1       yes       reads, writes, one core reset
pipe_snoop     pipeline  2           2       0       no        reads, writes, one snoop of X
pipe_live      pipeline  2           1       0       yes       as pipe_snoop
pipe_car       pipeline  2           2       0       no        reads, writes, one CAR cycle
pipe_car_live  pipeline  2           1       0       yes       as pipe_car
=============  ========  ==========  ======  ======  ========  ==================================

In the runs without the CAR sequence, way 0 is locked with W from the end of the
tag sweep, which leaves one way for X and Y and forces evictions. The pipeline
runs with two data values take too long for the liveness proof (about 1,000
states proved per second), so liveness is proved in separate runs with a single
value. These keep every control state and leave the data checks to the other
runs. The message snoop run uses three values because, with two, a read that
overlaps a write by the snoop source would accept every value.

1.3  What the models leave out
------------------------------

The following is not modelled: fill errors, ECC and parity, the PLRU order (any
eligible victim may be chosen, which covers every PLRU state), return-slot and
response-queue timing, the register port, windows of more than one way, more
than one set or bank, and a second reset. The pipeline model has no core reset,
no CAR_READ or CAR_WRITE, and one snoop at a time, so its same-line snoop order
is checked only in the message model. The message model has no cycle timing.
Earlier message-model runs with LB_ENTRIES 2, or with snoops of Y, the reset and
CAR in one run, went past five minutes and were cut down to the runs above. In
the pipeline runs a read that overlaps a write by the snoop source is checked
only through the data it installs, because two values cannot tell its old and
new data from a third. The models also assume that firmware starts a CAR
enable with no window request outstanding and makes no window request
until the window is open. The ports allow both (see the interface
specification, CAR window), so a window request that meets an enable is
not modelled. The hold of a read that misses while a snoop of its line
is unanswered (outcome ``HELD``) is not modelled either. In the models
such a miss takes a fill entry and its memory read waits for the snoop
response, which admits every order that the hold leaves.

The models rely on these rules of the environment:

* The snoop source never snoops a line while a core write to it is
  outstanding (section 1.5), nor a window line while CAR is active.
* No core write is made to a line from the issue of an invalidating snoop
  until the snoop source has released the line. Core reads may be made.
* The snoop source writes memory only after its invalidating snoop has been
  answered.
* Memory orders a read after the response of every snoop of the same line that
  the slice answered before issuing the read.
* The snoop source takes every snoop response without waiting for core
  traffic of the slice: the rule that takes a response is enabled whenever
  one is presented, and the liveness runs rely on it (see the integration
  notes, Snoop fabric).
* A core reset also resets the snoop source.

1.4  Results
------------

Each run was made with ``make model`` (rumur v2025.02.02, ``cc -O2 -mcx16``,
four threads). The results are listed in the following table.

=============  ==========  ===========  ======  ===============================
Run            States      Rules fired  Time    Result
=============  ==========  ===========  ======  ===============================
msg_snoop       2,607,228   10,290,132    75 s  no error, liveness proved
msg_car         3,454,575   12,515,103   104 s  no error, liveness proved
msg_reset         180,145      603,549     5 s  no error, liveness proved
pipe_snoop     12,662,640   44,855,632   102 s  no error
pipe_live         565,824    1,979,330    18 s  no error, liveness proved
pipe_car       17,313,774   63,189,448   139 s  no error
pipe_car_live   2,137,246    7,533,088    64 s  no error, liveness proved
=============  ==========  ===========  ======  ===============================

A full ``make model`` from an empty build folder took 9 min 52 s of wall time,
compilation included. Other jobs shared the machine during the runs.

``make model-cex`` turns each design rule of section 1.5 off in turn and
expects an error, so that no property passes vacuously. All 22 runs ended in
an error. With ``make -j4 MODEL_THREADS=1 model-cex`` (four runs at a time, one
thread each) they took 1 min 33 s of wall time. With more than one thread per
run the first error found can differ between runs.

1.5  Decisions
--------------

The runs found the faults listed below in earlier forms of the protocol or in
the alternatives to the design as built. Most decisions are a constant of a
model, and turning the constant off brings the fault back. The counterexample
of each is a directed testbench case.

The decisions are listed in the following table, each with the constant that
turns it off and the first fault found without it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Decision
     - Constant
     - Fault without it
   * - A fill entry stops matching lookups at the compare of its own install,
       not when the row write lands. The next lookup sees the installed way
       through the forwarding register.
     - ``FILL_STOPS_AT_CMP``
     - Install of X in slot k and SNP_INV X in slot k+1. The snoop matches the
       entry, answers ABSENT and marks it no-install, while the forwarded row
       holds X valid. X survives the invalidating snoop.
   * - The top issues no memory read of a line while a snoop of that line is
       queued or in flight and not yet answered.
     - ``MEM_RD_HOLD``
     - Read X is handshaked, SNP_INV X takes the next slot and answers ABSENT.
       The read then misses, its memory read is served with the old data
       before the snoop response, and X is in the slice when the snoop is
       answered.
   * - Memory orders a read after the response of every same-line snoop that
       the slice answered before issuing it (a rule of the memory side).
     - ``FABRIC_ORDER``
     - As above with the hold in place. The read is issued after the snoop
       response and served with the old data, and the snoop source then writes
       X while the slice's fill entry holds that data for install.
   * - SNP_INV on a read-miss fill entry whose forward has left frees the entry.
     - none (found as a deadlock)
     - The entry is never freed, and every later miss of the bank retries.
   * - SNP_INV on a read-miss fill answers ABSENT and marks the entry
       no-install.
     - ``SNOOP_NO_INSTALL``
     - Read X misses, SNP_INV X answers ABSENT, and the fill installs X.
   * - A snoop on a write-miss fill is retried until the install.
     - ``SNOOP_RETRY_WFILL``
     - Write X misses and is answered, SNP_INV X answers ABSENT, and the
       install then puts dirty X into the cache.
   * - A second snoop of a line waits until the first is answered. An SNP_INV
       that matches a writeback entry is answered WB and leaves the ways
       alone.
     - ``SNOOP_SERIAL``
     - Write X, SNP_CLEAN X (data to a writeback entry, X clean in its way),
       SNP_INV X while the writeback is pending. The snoop is answered WB and
       X stays valid.
   * - The retry-queue head keeps its place while it is re-issued and leaves
       only on an outcome other than RETRY.
     - ``RETRY_IN_PLACE``
     - Read X retries, write X is issued blind one slot later and retries on
       the history, the read is re-issued and retries again. The write reaches
       the queue first and passes the read, which returns the written data.
   * - The retry history covers the slots issued before the top acts on an
       outcome. The top updates its retry queue at B+3, so two slots suffice.
     - ``RETRY_HISTORY``, ``TOP_DELAY``
     - With one slot of history, or the queue updated one cycle later, a read
       of X issued behind a retried write of X returns the old data.
   * - CAR_INIT writes the window lines valid and dirty with zero data, so
       teardown writes every window line back.
     - ``CAR_INIT_DIRTY``
     - A window line that firmware never wrote reverts to its old memory data
       at teardown, and a read held across teardown returns that data instead
       of the zero that CAR showed.

The design review cases and the cases of the later review were checked as
shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Case
     - Constant
     - Fault when the rule is removed
   * - Same-line requests before the scoreboard has the miss (R1)
     - ``RETRY_HISTORY``
     - See the retry history above.
   * - Lookups of a line in a writeback entry (R2)
     - none
     - Holds. Reads retry until wb_done, snoops are answered WB after it.
   * - Row forwarding (R4)
     - ``ROW_FORWARD``
     - Write Y misses and installs Y dirty in the next slot. Read X in the
       slot after compares the row sampled before that install landed, takes
       the way of Y as an empty victim, and Y is lost without a writeback.
   * - No eligible victim, locked way never chosen (R6)
     - none
     - Holds. The model's assertion on a locked victim never fires.
   * - Snoop against a pending read fill (R7)
     - ``SNOOP_NO_INSTALL``, ``MEM_RD_HOLD``
     - See the decisions above. Holds with the fill of a read issued before
       the snoop response delivered after it.
   * - Lock-pending ways leave victim choice (R9)
     - ``LOCK_PEND_MASK``
     - During the enable a miss picks way 0. Its install lands after the
       flush, and CAR_INIT overwrites it.
   * - Random tag rows at power-up
     - ``INIT_SWEEP``
     - Two valid ways with the same tag before any request.
   * - Victim invalidated in the miss slot
     - ``VICTIM_AT_MISS``
     - Miss X picks the way of Y, write Y in the next slot hits it, and the
       install of X overwrites the write.
   * - CAR enable waits for reservations of its ways
     - ``ENABLE_DRAIN``
     - A miss allocated in way 0 before the enable installs after the flush,
       and CAR_INIT overwrites it.
   * - CAR_FLUSH takes window tags in every way
     - ``FLUSH_WINDOW_TAGS``
     - W cached as an ordinary line in way 1 survives the enable, and CAR_INIT
       places a second copy in way 0.
   * - Memory reset handshake
     - ``MEM_SYNC``
     - A fill for a read issued before a core reset lands on a free entry.
   * - Snoop of a line with a core write outstanding
     - ``SNOOP_DURING_WRITE``
     - The snoop takes the slot before the queued write and answers ABSENT.
       The write then allocates dirty X. The fabric must not snoop such a
       line.

The models also rest on two rules that the port description must carry. A core
reset also resets the snoop source, because queued snoops are dropped without a
response. The top registers a miss in its scoreboard before it grants the
forward of that miss.
