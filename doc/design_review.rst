=====================
Design Review Record
=====================

.. sectnum::
   :suffix: .

The plan of the slice was reviewed before design work began, with only the
requirements and the plan as input. A fault was accepted only with a
concrete failing case, and each was fixed in the plan before the RTL was
written. A second review of the fixed plan found six more cases, listed as
S1 to S6, whose fixes are part of the specification. Row F1 records a
fault that the bank's global routing showed later (runs 009 and 012), with
the change it made to the floorplan, and row F2 one that the top's routing
showed (runs 021 to 027), which is not fixed yet.


Review table
============

The following table lists each fault, its fix and the checks that cover it
now. Testbench runs are named by their ``+test=`` plusarg, with the
scenario of ``tb/llc_tb.sv`` that holds the case. The testbench also checks
on every run the port rules that a scenario relies on, such as the hit
latency and the order of memory reads behind snoops. Assertions are named
as in the RTL, or by their message where they have no label. Protocol model
runs (``make model``) and counterexample runs (``make model-cex``) are
named as in ``model/protocol/model.mk``. A check marked planned does not
exist yet. Whether a check passes is recorded with the runs and in the
status table of the README.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 27 33

   * - ID
     - Severity
     - Failing case
     - Fix
     - Coverage
   * - R1
     - high
     - Read A misses on line X, and read B of X issues two or four cycles
       later, before A's miss is known at the top. B hits the reserved way
       and returns stale data, or allocates X a second time.
     - At compare each lookup is matched against its bank's fill and
       writeback lines and is retried on a match. A fill entry stops
       matching at the compare of its own install (ordering rules 2 and 3).
     - ``same_line`` (pairs on a missing line at spacings 2 to 8, a read
       retried behind a pending fill, and in every bank a write retried on
       a fill that installs in the next free slot, followed one or two
       slots later by a read of the line). Models ``pipe_snoop``,
       ``pipe_live``. Counterexamples ``cex_fill_match``,
       ``cex_history``, ``cex_top_delay``, ``cex_retry_queue``.
   * - R2
     - high
     - Dirty X is evicted while ``mem_wb_ready`` is low. A read of X then
       fetches stale memory, and a snoop of X reports the line absent.
     - Lookups match writeback lines and retry until the last ``mem_wb_``
       beat. Writebacks leave in age order, and the memory side orders a
       read after an accepted writeback (rules 2 and 3).
     - ``evict`` (two misses evict two dirty lines while ``mem_wb_ready``
       stays low, stalled writebacks of several banks). ``snoop_race``
       (snoop of a line in a stalled writeback). Testbench check of no
       memory read of a line whose writeback is open. Model ``msg_snoop``.
   * - R3
     - medium
     - A write hit rewrites its tag row in the same cycle in which a lookup
       three cycles behind it reads the single-port tag macro.
     - Tag reads happen only on the lookup phase and row writes only on the
       other phase (rule 1).
     - Assertions ``a_tag_phase`` and ``a_slot_alternates``. ``same_line``
       (write hits followed by lookups of the same set).
   * - R4
     - high
     - Lookup B reads a row just before A's row write lands and works on the
       stale row. B's row write then clears A's dirty bit and a write is
       lost. Fills and snoops have the same window.
     - Each row reader takes all rows written after its own macro read,
       from the forwarding register (rule 1).
     - ``same_line`` (a write hit then a miss in its set two cycles later, a
       fill that lands during write hits to its set). Assertion
       ``a_row_written``. Model ``pipe_snoop``. Counterexample
       ``cex_forward``.
   * - R5
     - medium
     - With both line buffers of a bank busy, the top would have to stop all
       requests behind a blocked lookup, and throughput drops to about 0.15
       lines per cycle while misses are outstanding.
     - A lookup with no free buffer is retried from the top's request
       buffer, and hits to other banks keep flowing (rule 2).
     - ``workload`` (sustained hits at most 2.0 cycles per line, hits to
       other banks at most 4.0 cycles per line while misses of bank 0 wait,
       hits in bank 0 beside its retried miss).
   * - R6
     - high
     - With six ways locked and three line-buffer entries, three misses to
       one set reserve both free ways and the third finds no victim. A
       masked tree walk then lands on a locked way.
     - No eligible victim gives a retry, and locked, lock-pending and
       reserved ways are never chosen (rules 2 and 6).
     - ``car`` (three misses to one set with six ways locked). Assertions
       ``a_locked_never_victim`` and ``a_victim_unlocked``. Models
       ``msg_car``, ``pipe_car``.
   * - R7
     - high
     - An invalidating snoop of X misses in the tag while X's read miss is
       outstanding and reports absent. The fill then installs the old data.
       A snoop queued behind a held request can deadlock when the fabric
       orders the fill after the snoop response.
     - Snoops issue at their own priority and answer in order, and
       ``mem_wb_`` never waits for ``snp_rsp_``. A snoop that meets a read
       fill answers absent and an invalidating one cancels the install. The
       top holds memory reads of a line behind its unanswered snoops. A
       snoop that meets a write-miss fill retries, and one that meets a
       writeback waits for it (rule 5).
     - ``snoop_race`` (invalidating snoop while memory holds the fill back,
       around the install, while the read waits for a fill entry, a random
       race on a few lines, and snoops of a dirty victim in every bank
       whose writeback is let go around the snoop's lookup, so that each
       snoop queue entry meets each offset). Testbench check of no memory
       read of a line while its snoop is open. Models ``msg_snoop``,
       ``pipe_snoop``, ``pipe_live``. Counterexamples ``cex_msg_hold``,
       ``cex_pipe_hold``, ``cex_msg_order``, ``cex_pipe_order``,
       ``cex_no_install``, ``cex_write_fill``, ``cex_serial``.
   * - R8
     - high
     - Reads every two or three cycles leave no free pair of return slots,
       and a fill forward or write response waits forever.
     - A waiting forward holds read issue for one lookup slot (rule 8).
     - ``backpressure`` (forwards under a read in every slot, a bank
       offered every slot still installs its fills), with the testbench's
       wait limit on every request. Models ``pipe_live``,
       ``pipe_car_live`` (liveness).
   * - R9
     - high
     - During CAR enable a miss lands in an already flushed way before the
       lock bit is set, so an ordinary line sits in a locked way. During
       teardown a firmware write to a flushed line is answered and then lost
       when the way is invalidated.
     - Ways become lock-pending at once. Teardown holds requests to the
       window lines of the closing ways from the start of the flush until
       release (rule 7).
     - ``car`` (enable six ways while a fill is held, and an enable that
       must end while snoop writebacks of every bank wait at the memory
       port, since only flush writebacks keep a sequence busy). ``teardown``
       (requests to the closing ways wait for the whole flush). Testbench
       checks that CAR busy stays 1 while a flush writeback waits on
       ``mem_wb_`` and that every line of a released way is written back
       with the data firmware saw. Assertion
       "way both locked and lock pending". Models ``msg_car``,
       ``pipe_car``, ``pipe_car_live``. Counterexample ``cex_lock_pend``.
   * - R10
     - medium
     - An error pulse raised between two ``reg_clk`` edges is lost, and a
       register write strobe seen on two core edges makes a one-shot
       injection act twice.
     - The core domain takes the register clock phase from a toggle flop
       and turns each register write into one core-cycle strobe. The error
       counters live in the core domain.
     - ``errors`` (the injection acts once, errors in two banks back to
       back, both slot alignments against ``reg_clk``). In every bank, a
       single error acts on the first write only, an ``INJECT`` write in
       the middle of a write in every slot acts on exactly one line, and a
       tag parity flip stays in the macro when a read hit of its set comes
       in the next slot, so the written line is lost.
   * - R11
     - medium
     - An asynchronously asserted register reset loads a partial window
       base. The register port accepts a write while the core domain is in
       reset. A slice reset drops crossing-bus beats, and a valid flop gated
       with its data repeats a beat.
     - Resets assert and release synchronously, each ready is 0 in any
       cycle that ends with a reset edge, and the crossing-bus stages have
       no reset and ungated valid flops.
     - ``reset_core`` (register read waiting on the port at the reset).
       ``reset_reg`` (register read in flight, a read presented during the
       reset, a second reset behind a write). Testbench checks of every
       ready in reset cycles and of each crossing-bus beat two cycles later,
       on every run.
   * - R12
     - medium
     - A path from ``req_valid`` to ``req_ready`` has about 62 ps left after
       both port budgets, and a request held at issue makes the hit latency
       vary.
     - ``req_ready`` is a register output, 1 only when the request can issue
       at the next lookup slot.
     - Testbench checks of the hit latency and of ``req_ready`` on the lookup
       phase, on every run. Planned: sign-off timing of the top's ports.
   * - R13
     - medium
     - A response queue sized for all misses in flight needs 11,700 to
       16,000 flops, the size of the whole top.
     - The queue holds only the hit pipeline's lines, and fill forwards wait
       in the bank line buffers.
     - ``backpressure`` (response port stalled for long stretches).
       Assertion "response queue overflow". The queue has 11
       beats, and the top's cell count is measured in runs 001 and 007.
   * - R14
     - medium
     - A full-line write that misses fetches its line, and the fill
       overwrites the written data.
     - A full-line write miss allocates without a memory read (rule 4).
     - ``same_line`` (writes to missing lines at spacings 2 to 8, read
       back).
   * - R15
     - high
     - A 165 by 128 um bank is 67% macro before any cell, and a tag macro
       behind a data macro needs 131 um of height.
     - Utilization counts cells against the core less the macros. Data band
       and port band, no rotated macro, outline from the measured cell
       area.
     - Floorplan check ``scripts/check_floorplan.tcl`` on the placed bank
       in CI, with its negative test, and on the placed top (runs 004 and
       007). Global routing of the bank (run 008) shows the outline still
       too crowded.
   * - R16
     - high
     - A bank of about 200 um plus a channel leaves 217 um of unrepeated M6,
       which gives 123 to 143 ps of transition on about 1,500 crossing-bus
       segments. B0 would then change far more than 3% of the top.
     - No top net runs more than about 150 um without a repeater, the spine
       and channels serve as repeater corridors, and long top nets meet
       110 ps in A0.
     - Planned: transition report of the long top nets against 110 ps on
       the routed top.
   * - R17
     - high
     - A top tree balanced at the bank clock pins leaves the bank registers
       about 200 ps late at SS and 110 ps at FF. Between 3,000 and 5,000
       bank inputs then need two to four hold buffers each.
     - The top balances its registers against the banks' registers, using
       each bank's insertion delay per corner from the routed bank.
     - The bank's insertion delay is measured at placement (run 008).
       Planned: flat timing across the levels at the fast corner, and the
       hold-buffer area script.
   * - S1
     - high
     - Tag macros power up with random rows. A valid-looking entry gives a
       false hit with garbage data, or a dirty one is written back over good
       memory.
     - After each core reset a sweep writes all tag rows as all ways
       invalid with good parity. The request and snoop ports stay not ready
       until it ends.
     - ``reset_core`` (everything reads from memory again), with SRAM
       models that start random on every run and the testbench check of
       ``req_ready`` and ``snp_ready`` during the sweep. Counterexamples
       ``cex_pipe_sweep``, ``cex_msg_sweep``.
   * - S2
     - high
     - A write hits the victim line of a pending fill in the same set, and
       the install then overwrites the written line.
     - The victim is invalidated in the row at the miss and forwarded to the
       next lookup. A dirty victim's writeback entry is matchable from the
       compare on.
     - ``same_line`` (a write that hits the victim of a pending fill).
       Model ``pipe_snoop``. Counterexample ``cex_victim``.
   * - S3
     - high
     - A miss allocated just before a CAR enable lands later in a way that
       is being locked, after that way was flushed.
     - The enable waits for all reservations of its ways to drain before
       the flush. Teardown makes the same check before release.
     - ``car`` (a miss pending in a nearly full set when the enable
       starts). Models ``msg_car``, ``pipe_car``. Counterexamples
       ``cex_pipe_drain``, ``cex_msg_drain``.
   * - S4
     - high
     - A window line cached before the enable survives in a way that stays
       unlocked. It is later evicted over the firmware's data, or hit after
       teardown instead of the flushed CAR line.
     - Window lines are held at issue from the start of the enable, and the
       flush removes any copy of a window line in any way.
     - ``car`` (old copies of window lines taken while the window is
       closed). ``teardown`` (dirty copies of window lines flushed by the
       enable). Model ``msg_car``. Counterexample ``cex_flush_tags``.
   * - S5
     - high
     - After a core reset alone, the memory side still delivers an old fill
       into a reused tag, or keeps half a writeback.
     - After each core reset the slice runs the memory reset handshake, and
       the memory side discards the slice's outstanding reads and any
       partial writeback before answering.
     - ``reset_core`` (dirty set, held fills and half a writeback at the
       reset), with the testbench check of no memory traffic before the
       handshake. Model ``msg_reset``. Counterexample ``cex_mem_sync``.
   * - S6
     - medium
     - The A0 bank is closed for 5 ps hold and 160 ps transition only. B0
       then needs more repairs in the bank than its 3% change limit allows.
     - The A0 bank and all top nets are repaired to the B0 values (10 ps
       hold uncertainty, 110 ps transition), checked before A0 is frozen.
     - ``flow/common/cts_repair.tcl`` repairs the bank after its tree at
       the B0 values. In run 008 it added 3,747 hold buffers (5.1% of the
       cell area) and left hold at +4.0 ps slow and -0.2 ps fast, on
       placement parasitics. Planned: the check at the B0 values on the
       routed A0 bank and top, which needs the routed design, the top's
       repair, and the hold-buffer area script.
   * - F1
     - high
     - The tag macro (46.8 um tall) and the check-bit macros (42 um) in
       the bank's port band leave at most 11 um of its 53 um height for
       the nets that cross the bank under the data band. Beside the tag
       6.4 um remain for the 522 nets of column 0, and global routing of
       the placed bank overflows by 127,579 to 143,629 tracks.
     - The check-bit macros form a column of two facing stacks at the west
       end of the data band, and the tag stands in the south-west corner
       under that column and the low half of column 0, so that no data
       channel ends on a macro. The data macros east of the tag stand 6 um
       below the core top, and each channel is faced by the same half of
       two columns, so its two macros share their write nets. At 4.96 um
       the data channels still overflowed by 3,140 tracks, because all
       256 read bits of a channel leave at its bottom end. Data channels
       of 10 um and a check-bit channel of 4.5 um route with 8 tracks of
       overflow (run 015), and the bank grows to 197.136 x 159.57 um.
     - Global route of the placed bank (``make grt-llc_bank-placed``,
       runs 012 and 015) and the floorplan check, which passes on
       orientations and keep-outs and fails on utilization (28.7%).
   * - F2
     - high
     - Four 256-bit bank buses (lookup write data, fill data, read data
       and writeback data) and the response queue's 2,937 flops meet the
       10.8 um spine and the places where the inner channels join it. The
       spine carries about 320 horizontal wires, and the rest must climb
       to M6 and M7 over the banks at its edges. After the tree the top's
       global route overflows by 396,181 tracks (run 026), and the
       detailed router stops with 1,312,425 violations, 793,648 of them
       shorts on M6 and M7 (run 027).
     - None yet. Moving the top's cells (runs 023 to 027), lanes over the
       banks for the crossing bus and the queue (run 025) and a merge of
       the read and writeback beats per half of the die (run 027) did not
       bring the route near closure. Each of the four buses holds a
       similar share of the overflow, so the plan must carry fewer bank
       buses along the spine, for example fill and lookup write data on
       one bank input bus, and keep the response queue out of the inner
       channels. That change of the plan needs its own review.
     - The flow's global route after the tree (``make grt-llc_slice``)
       and the first pass's detailed route (``TOP_ROUTE_PASS=first``),
       run 027.


Cases found sound
=================

The review also worked these cases and found no fault: address fields
and macro organization, data-column sharing by back-to-back hits, fills and
victim reads, back-to-back victim choice in one set, the nine-cycle hit
latency with its SEC-DED stage, steady-state CAR accesses, port budgets and
pin counts, crossing-bus stage timing, the SRAM clock 50 ps early against
the macro hold time, M6 wiring supply across the die, channel area for the
top's logic, the bank's IR drop against its share and scan in shift mode.
The top's IR share could not be judged without the chip's M8 pitch. Scan in
shift mode is now covered by the scan shift simulation of the placed bank
(``make scan-sim-llc_bank``, run 008), which passes on all four chains and
fails as it must with a chain broken.
