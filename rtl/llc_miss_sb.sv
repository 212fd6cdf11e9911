// ============================================================================
// llc_miss_sb.sv : request buffer, retry queue and miss scoreboard
// ============================================================================

module llc_miss_sb
  import llc_pkg::*;
#(
  parameter int SNOOP_LINES = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CAR window state
  input  logic [24:0]             car_base,
  input  logic                    car_enabling,
  input  logic [WAYS-1:0]         closing_ways,

  // New request check and allocation
  input  logic [ADDR_W-1:0]       check_addr,
  output logic                    check_waiting,
  output logic                    check_snooped,
  output logic [2:0]              entries_free,
  output logic [1:0]              alloc_index,
  input  logic                    alloc,
  input  logic                    alloc_wait,
  input  logic                    alloc_op,
  input  logic [ID_W-1:0]         alloc_id,
  input  logic [ADDR_W-1:0]       alloc_addr,
  input  logic [BEAT_W-1:0]       port_wdata,

  // Lines of snoops not yet answered
  input  logic [SNOOP_LINES-1:0]               snoop_pend,
  input  logic [SNOOP_LINES-1:0][ADDR_W-1:0]   snoop_pend_addr,
  input  logic                                 snoop_take,
  input  logic [ADDR_W-1:0]                    snoop_take_addr,

  // Retry re-issue
  output logic                    retry_want,
  output logic [1:0]              retry_index,
  output logic                    retry_op,
  output logic [ID_W-1:0]         retry_id,
  output logic [ADDR_W-1:0]       retry_addr,
  output logic [LINE_W-1:0]       retry_wdata,
  input  logic                    retry_grant,
  input  logic [1:0]              retry_sel,
  input  logic [BEAT_W/32-1:0][1:0] retry_data_sel,
  input  logic                    reissue_abort,
  input  logic                    reissue_error,
  output logic                    reissue_snooped,

  // Outcome of a core lookup
  input  logic                    core_res,
  input  logic [1:0]              core_res_index,
  input  logic [2:0]              res_code,
  input  logic [LB_W-1:0]         res_entry,
  input  logic                    res_rd,
  input  logic [BANK_W-1:0]       res_bank,

  // Memory reads and fills
  output logic                    read_valid,
  output logic [ADDR_W-1:0]       read_addr,
  output logic [SB_TAG_W-1:0]     read_tag,
  input  logic                    read_take,
  input  logic                    fill_seen,
  input  logic [SB_TAG_W-1:0]     fill_seen_tag,
  input  logic                    fill_seen_last,

  output logic                    window_miss
);

  localparam int ENTRIES = 4;

  // ==========================================================================
  // Request buffer
  // ==========================================================================

  // Every core lookup holds an entry from issue to outcome, so a retry
  // always finds its write data here. A waiting entry is re-issued later.
  logic [ENTRIES-1:0]                 valid_q;
  logic [ENTRIES-1:0]                 wait_q;
  logic [ENTRIES-1:0]                 reissue_q;
  logic [ENTRIES-1:0]                 op_q;
  logic [ENTRIES-1:0][ID_W-1:0]       id_q;
  logic [ENTRIES-1:0][ADDR_W-1:0]     addr_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older_q;

  // --------------------------------------------------------------------------
  // Free entries
  // --------------------------------------------------------------------------

  always_comb begin
    entries_free = '0;
    alloc_index  = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        entries_free = entries_free + 3'd1;
        alloc_index  = 2'(entry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line checks
  // --------------------------------------------------------------------------

  // The entries change only at decision edges, so every check below is
  // registered at the edge in between and is exact when it is used. Only
  // the CAR state can be a cycle old, and issue checks the window again.
  logic [ENTRIES-1:0] check_match_q;
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] behind_older;
  logic [ENTRIES-1:0] ready;
  logic               reissue_busy;

  // A new request joins behind a waiting entry of its line, also while
  // that entry is being re-issued. The line comes from the request port.
  // Window match of each entry, loaded with the entry's line at allocation.
  // The base is a copy of the issue unit's copy, so it is two cycles behind
  // the CAR register. The base changes only while no way is locked and no
  // sequence runs, and the sequence that follows starts with a later
  // register write, so the late copy never changes what the window match
  // is used for.
  logic [24:0]        base_q;
  logic [ENTRIES-1:0] window_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
    end else begin
      base_q <= car_base;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc && alloc_index == 2'(entry)) begin
        window_q[entry] <= alloc_addr[ADDR_W-1:12] == base_q;
      end else begin
        window_q[entry] <= addr_q[entry][ADDR_W-1:12] == base_q;
      end
    end
  end

  // Entries of the same line are marked in a matrix when an entry is
  // allocated, because a line never changes while its entry is valid. The
  // hold by the CAR state is registered, so the CAR controller's state
  // reaches only that register. A late hold is caught again when the
  // re-issue checks its window class.
  logic [ENTRIES-1:0][ENTRIES-1:0] same_line_q;
  logic [ENTRIES-1:0]              held_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc && alloc_index == 2'(entry)) begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry) begin
            same_line_q[entry][other] <= alloc_addr == addr_q[other];
            same_line_q[other][entry] <= alloc_addr == addr_q[other];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        held_q[entry] <= window_q[entry] && (car_enabling || closing_ways[addr_q[entry][11:9]]);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      held[entry] = held_q[entry];
      behind_older[entry] = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && valid_q[other] && older_q[other][entry]
            && same_line_q[entry][other]) begin
          behind_older[entry] = 1'b1;
        end
      end
    end
  end

  // The line match with the request port is registered per entry, and the
  // entry state joins it in the decision cycle, where it is the same. It
  // compares with a copy of each entry's line that is loaded from the port
  // register with the entry, so the compare and its inputs stay at the
  // port and do not follow the buffer across the die.
  logic [ENTRIES-1:0][ADDR_W-1:0] check_line_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc && alloc_index == 2'(entry)) begin
        check_line_q[entry] <= alloc_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      check_match_q[entry] <= check_line_q[entry] == check_addr;
    end
  end

  // Reads of snooped lines
  // A read is looked up with a flag when a snoop of its line is unanswered,
  // and its bank answers a miss HELD instead of giving it a fill entry. The
  // entry then waits here until the response has been transferred, so it
  // holds no fill entry or scoreboard slot while the fabric holds
  // snp_rsp_ready low. A new request is matched at its handshake, also
  // against a snoop taken at that edge. A held entry is not re-issued while
  // a snoop sits in the snoop port register, which its registered match
  // does not hold yet.
  logic                   snoop_arrived;
  logic [SNOOP_LINES-1:0] check_snooped_q;
  logic                   check_taken_q;
  logic [ENTRIES-1:0]     snooped_q;
  logic [ENTRIES-1:0]     snoop_held_q;

  assign snoop_arrived = snoop_pend[SNOOP_LINES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_snooped_q <= '0;
      check_taken_q   <= 1'b0;
      snooped_q       <= '0;
    end else begin
      check_taken_q <= snoop_take && snoop_take_addr == check_addr;
      for (int line = 0; line < SNOOP_LINES; line++) begin
        check_snooped_q[line] <= snoop_pend[line] && snoop_pend_addr[line] == check_addr;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [ADDR_W-1:0] line_addr;
        line_addr = (alloc && alloc_index == 2'(entry)) ? alloc_addr : addr_q[entry];
        snooped_q[entry] <= 1'b0;
        for (int line = 0; line < SNOOP_LINES; line++) begin
          if (snoop_pend[line] && snoop_pend_addr[line] == line_addr) begin
            snooped_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  assign check_snooped   = !alloc_op && (check_snooped_q != '0 || check_taken_q);
  assign reissue_snooped = !op_q[retry_sel] && snooped_q[retry_sel];
  assign check_waiting   = (check_match_q & valid_q & (wait_q | reissue_q)) != '0;
  assign reissue_busy    = |reissue_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ready[entry] = valid_q[entry] && wait_q[entry] && !reissue_busy
                     && !behind_older[entry] && !held[entry]
                     && !(snoop_held_q[entry] && (snooped_q[entry] || snoop_arrived));
    end
  end

  // --------------------------------------------------------------------------
  // Oldest ready entry
  // --------------------------------------------------------------------------

  logic                  pick_want;
  logic [1:0]            pick_index;
  logic                  retry_want_q;
  logic [1:0]            retry_index_q;
  logic                  retry_op_q;
  logic [ID_W-1:0]       retry_id_q;
  logic [ADDR_W-1:0]     retry_addr_q;

  always_comb begin
    pick_want  = 1'b0;
    pick_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && ready[other] && older_q[other][entry]) begin
          beaten = 1'b1;
        end
      end
      if (ready[entry] && !beaten) begin
        pick_want  = 1'b1;
        pick_index = 2'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_want_q <= 1'b0;
    end else begin
      retry_want_q <= pick_want;
    end
  end

  always_ff @(posedge clk) begin
    retry_index_q <= pick_index;
    retry_op_q    <= op_q[pick_index];
    retry_id_q    <= id_q[pick_index];
    retry_addr_q  <= addr_q[pick_index];
  end

  assign retry_want  = retry_want_q;
  assign retry_index = retry_index_q;
  assign retry_op    = retry_op_q;
  assign retry_id    = retry_id_q;
  assign retry_addr  = retry_addr_q;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      wait_q       <= '0;
      reissue_q    <= '0;
      snoop_held_q <= '0;
      older_q      <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin

        // Allocation at issue
        if (alloc && alloc_index == 2'(entry)) begin
          valid_q[entry]      <= 1'b1;
          wait_q[entry]       <= alloc_wait;
          reissue_q[entry]    <= 1'b0;
          snoop_held_q[entry] <= 1'b0;
          for (int other = 0; other < ENTRIES; other++) begin
            older_q[entry][other] <= 1'b0;
            if (other != entry) begin
              older_q[other][entry] <= valid_q[other];
            end
          end
        end

        // Re-issue granted, dropped at issue, or turned into an access error
        if (retry_grant && retry_index == 2'(entry)) begin
          wait_q[entry]       <= 1'b0;
          reissue_q[entry]    <= 1'b1;
          snoop_held_q[entry] <= 1'b0;
        end
        if (reissue_abort && retry_sel == 2'(entry)) begin
          wait_q[entry]    <= 1'b1;
          reissue_q[entry] <= 1'b0;
        end
        if (reissue_error && retry_sel == 2'(entry)) begin
          valid_q[entry]   <= 1'b0;
          reissue_q[entry] <= 1'b0;
        end

        // Outcome
        if (core_res && core_res_index == 2'(entry)) begin
          reissue_q[entry] <= 1'b0;
          if (res_code == RES_RETRY || res_code == RES_HELD) begin
            wait_q[entry]       <= 1'b1;
            snoop_held_q[entry] <= res_code == RES_HELD;
          end else begin
            valid_q[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc && alloc_index == 2'(entry)) begin
        op_q[entry]   <= alloc_op;
        id_q[entry]   <= alloc_id;
        addr_q[entry] <= alloc_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write data, clock-gated per half line
  // --------------------------------------------------------------------------

  // Beat 0 sits in the request port's write data register in the
  // allocation cycle and beat 1 in the cycle after. The data is taken from
  // there, next to the request port, and not from a bank column's lookup
  // copy, which would pull that copy away from its banks.
  logic       capture1_q;
  logic [1:0] capture_index1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture1_q <= 1'b0;
    end else begin
      capture1_q <= alloc && alloc_op;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      capture_index1_q <= alloc_index;
    end
  end

  logic [ENTRIES-1:0][1:0][BEAT_W-1:0] data;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic              load;
      logic              gated_clk;
      logic [BEAT_W-1:0] stored_q;

      if (half == 0) begin : g_beat0
        assign load = alloc && alloc_op && alloc_index == 2'(entry);
      end else begin : g_beat1
        assign load = capture1_q && capture_index1_q == 2'(entry);
      end

      llc_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_q <= port_wdata;
      end

      assign data[entry][half] = stored_q;
    end
  end

  // Each 32 bits of a beat have their own copy of the select
  for (genvar lane = 0; lane < BEAT_W / 32; lane++) begin : g_retry_lane
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign retry_wdata[BEAT_W*half + 32*lane +: 32] = data[retry_data_sel[lane]][half][32*lane +: 32];
    end
  end

  // ==========================================================================
  // Miss scoreboard
  // ==========================================================================

  // One slot per bank fill entry, addressed by the memory read tag
  // {bank, entry}. The next read is picked a cycle ahead into a candidate
  // register. A read whose lookup went ahead of a snoop of its line waits
  // until that snoop is answered, so memory can order it after the snoop.
  // A waiting candidate is put back and the search moves on, to keep other
  // lines moving.
  logic [BANKS-1:0][LB_ENTRIES-1:0]             sb_valid_q;
  logic [BANKS-1:0][LB_ENTRIES-1:0]             sb_sent_q;
  logic [BANKS-1:0][LB_ENTRIES-1:0][ADDR_W-1:0] sb_addr_q;

  logic                  cand_valid_q;
  logic [SB_TAG_W-1:0]   cand_tag_q;
  logic [SB_SIZE-1:0]    cand_hot_q;
  logic [ADDR_W-1:0]     cand_addr_q;
  logic [SB_SIZE-1:0]    late_mask_q;
  logic                  cand_load;
  logic                  cand_checked_q;
  logic                  cand_blocked_q;
  logic                  cand_leave;
  logic                  pick_found;
  logic [SB_TAG_W-1:0]   pick_tag;
  logic [ADDR_W-1:0]     pick_addr;

  // The candidate is compared with the snoop lines in a register, so the
  // snoop queue's addresses reach only that register. The result belongs
  // to the candidate of the cycle before, so a new candidate waits one
  // cycle before its read. A snoop still in the snoop port register (the
  // last pending line) is not in that result yet and holds every read for
  // its cycle. Lines answered meanwhile only hold a read one cycle longer.
  assign cand_load = !cand_valid_q || cand_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_checked_q <= 1'b0;
      cand_blocked_q <= 1'b0;
    end else begin
      cand_checked_q <= cand_valid_q && !cand_load;
      cand_blocked_q <= 1'b0;
      for (int line = 0; line < SNOOP_LINES; line++) begin
        if (snoop_pend[line] && snoop_pend_addr[line] == cand_addr_q) begin
          cand_blocked_q <= 1'b1;
        end
      end
    end
  end

  assign read_valid = cand_valid_q && cand_checked_q && !cand_blocked_q && !snoop_arrived;
  assign read_addr  = cand_addr_q;
  assign read_tag   = cand_tag_q;
  assign cand_leave = cand_valid_q && cand_checked_q && (cand_blocked_q || read_take);

  // Next unsent slot after the last one picked, other than the candidate,
  // else the first one from the start. Slots are numbered bank-major like
  // their tags. The slots after the last pick are kept as a mask register
  // rather than as a tag to compare, each first slot is found with a wide
  // OR per slot, and the address is taken by an AND-OR of one-hot selects,
  // so the search stays a few gates deep.
  logic [SB_SIZE-1:0] slot_open;
  logic [SB_SIZE-1:0] slot_late;
  logic [SB_SIZE-1:0] first_open;
  logic [SB_SIZE-1:0] first_late;
  logic [SB_SIZE-1:0] pick_hot;

  function automatic logic [SB_TAG_W-1:0] slot_tag(input int slot);
    return {BANK_W'(slot / LB_ENTRIES), LB_W'(slot % LB_ENTRIES)};
  endfunction

  always_comb begin
    for (int slot = 0; slot < SB_SIZE; slot++) begin
      slot_open[slot] = sb_valid_q[slot / LB_ENTRIES][slot % LB_ENTRIES]
                        && !sb_sent_q[slot / LB_ENTRIES][slot % LB_ENTRIES]
                        && !cand_hot_q[slot];
      slot_late[slot] = slot_open[slot] && late_mask_q[slot];
    end
    for (int slot = 0; slot < SB_SIZE; slot++) begin
      logic [SB_SIZE-1:0] below;
      below = (SB_SIZE'(1) << slot) - SB_SIZE'(1);
      first_open[slot] = slot_open[slot] && (slot_open & below) == '0;
      first_late[slot] = slot_late[slot] && (slot_late & below) == '0;
    end
    pick_found = slot_open != '0;
    pick_hot   = (slot_late != '0) ? first_late : first_open;
    pick_tag   = '0;
    pick_addr  = '0;
    for (int slot = 0; slot < SB_SIZE; slot++) begin
      if (pick_hot[slot]) begin
        pick_tag  = pick_tag | slot_tag(slot);
        pick_addr = pick_addr | sb_addr_q[slot / LB_ENTRIES][slot % LB_ENTRIES];
      end
    end
  end

  // The candidate's slot is also kept one-hot, so the search excludes it
  // without comparing tags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_hot_q   <= '0;
      late_mask_q  <= '1;
    end else if (cand_load) begin
      cand_valid_q <= pick_found;
      cand_hot_q   <= pick_found ? pick_hot : '0;
      if (pick_found) begin
        late_mask_q <= ~((pick_hot << 1) - SB_SIZE'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load && pick_found) begin
      cand_tag_q  <= pick_tag;
      cand_addr_q <= pick_addr;
    end
  end

  // Outcome register: a read miss enters the scoreboard one cycle after its
  // outcome, with the request's line taken from the buffer entry.
  logic                miss_read_q;
  logic [BANK_W-1:0]   miss_bank_q;
  logic [LB_W-1:0]     miss_entry_q;
  logic [ADDR_W-1:0]   miss_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_read_q <= 1'b0;
    end else begin
      miss_read_q <= core_res && res_code == RES_MISS && res_rd;
    end
  end

  always_ff @(posedge clk) begin
    miss_bank_q  <= res_bank;
    miss_entry_q <= res_entry;
    miss_addr_q  <= addr_q[core_res_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid_q <= '0;
      sb_sent_q  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < LB_ENTRIES; entry++) begin
          if (miss_read_q && miss_bank_q == BANK_W'(bank) && miss_entry_q == LB_W'(entry)) begin
            sb_valid_q[bank][entry] <= 1'b1;
            sb_sent_q[bank][entry]  <= 1'b0;
          end
          if (read_valid && read_take && cand_tag_q == {BANK_W'(bank), LB_W'(entry)}) begin
            sb_sent_q[bank][entry] <= 1'b1;
          end
          if (fill_seen && fill_seen_last && fill_seen_tag == {BANK_W'(bank), LB_W'(entry)}) begin
            sb_valid_q[bank][entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < LB_ENTRIES; entry++) begin
        if (miss_read_q && miss_bank_q == BANK_W'(bank) && miss_entry_q == LB_W'(entry)) begin
          sb_addr_q[bank][entry] <= miss_addr_q;
        end
      end
    end
  end

  // The window match of each miss is registered next to its slot, and the
  // merged match once more before it leaves for the CAR controller. The
  // two cycles of delay are covered by the 32 quiet cycles that the
  // controller waits for.
  logic [BANKS-1:0][LB_ENTRIES-1:0] slot_window_q;
  logic                             window_miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_window_q <= '0;
      window_miss_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < LB_ENTRIES; entry++) begin
          slot_window_q[bank][entry] <= sb_valid_q[bank][entry]
                                        && sb_addr_q[bank][entry][ADDR_W-1:12] == base_q;
        end
      end
      window_miss_q <= slot_window_q != '0;
    end
  end

  assign window_miss = window_miss_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Registers start at random values in two-state simulation, so the
  // checks wait for the first reset edge
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < LB_ENTRIES; entry++) begin
          if (miss_read_q && miss_bank_q == BANK_W'(bank) && miss_entry_q == LB_W'(entry)) begin
            assert (!sb_valid_q[bank][entry]) else $error("miss on a scoreboard slot in use");
          end
          if (fill_seen && fill_seen_tag == {BANK_W'(bank), LB_W'(entry)}) begin
            assert (sb_valid_q[bank][entry] && sb_sent_q[bank][entry])
              else $error("fill for a tag with no read outstanding");
          end
        end
      end
      if (fill_seen) begin
        assert (32'(fill_seen_tag[LB_W-1:0]) < LB_ENTRIES) else $error("fill for an entry that does not exist");
      end
      if (alloc) begin
        assert (!valid_q[alloc_index]) else $error("request buffer overflow");
      end
    end
  end
`endif

endmodule
