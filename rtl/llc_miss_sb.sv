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
  output logic [2:0]              entries_free,
  output logic [1:0]              alloc_index,
  input  logic                    alloc,
  input  logic                    alloc_wait,
  input  logic                    alloc_op,
  input  logic [ID_W-1:0]         alloc_id,
  input  logic [ADDR_W-1:0]       alloc_addr,
  input  logic [BEAT_W-1:0]       lk_wdata,

  // Lines of snoops not yet answered
  input  logic [SNOOP_LINES-1:0]               snoop_pend,
  input  logic [SNOOP_LINES-1:0][ADDR_W-1:0]   snoop_pend_addr,

  // Retry re-issue
  output logic                    retry_want,
  output logic [1:0]              retry_index,
  output logic                    retry_op,
  output logic [ID_W-1:0]         retry_id,
  output logic [ADDR_W-1:0]       retry_addr,
  output logic [LINE_W-1:0]       retry_wdata,
  input  logic                    retry_grant,
  input  logic [1:0]              retry_sel,
  input  logic                    reissue_abort,
  input  logic                    reissue_error,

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
  localparam int SB      = BANKS * LB_ENTRIES;
  localparam int SB_W    = $clog2(SB);

  function automatic logic [SB_W-1:0] sb_index(input logic [BANK_W-1:0] bank,
                                               input logic [LB_W-1:0]   entry);
    return SB_W'(32'(bank) * LB_ENTRIES + 32'(entry));
  endfunction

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

  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] behind_older;
  logic [ENTRIES-1:0] ready;
  logic               reissue_busy;

  // A new request joins behind a waiting entry of its line, also while
  // that entry is being re-issued.
  always_comb begin
    check_waiting = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid_q[entry] && (wait_q[entry] || reissue_q[entry])
          && addr_q[entry] == check_addr) begin
        check_waiting = 1'b1;
      end
      held[entry] = addr_q[entry][ADDR_W-1:12] == car_base
                    && (car_enabling || closing_ways[addr_q[entry][11:9]]);
      behind_older[entry] = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && valid_q[other] && older_q[other][entry]
            && addr_q[other] == addr_q[entry]) begin
          behind_older[entry] = 1'b1;
        end
      end
    end
  end

  assign reissue_busy = |reissue_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ready[entry] = valid_q[entry] && wait_q[entry] && !reissue_busy
                     && !behind_older[entry] && !held[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Oldest ready entry
  // --------------------------------------------------------------------------

  always_comb begin
    retry_want  = 1'b0;
    retry_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && ready[other] && older_q[other][entry]) begin
          beaten = 1'b1;
        end
      end
      if (ready[entry] && !beaten) begin
        retry_want  = 1'b1;
        retry_index = 2'(entry);
      end
    end
  end

  assign retry_op   = op_q[retry_index];
  assign retry_id   = id_q[retry_index];
  assign retry_addr = addr_q[retry_index];

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic            miss_read;
  logic [SB_W-1:0] miss_slot;

  assign miss_read = core_res && res_code == RES_MISS && res_rd;
  assign miss_slot = sb_index(res_bank, res_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      wait_q    <= '0;
      reissue_q <= '0;
      older_q   <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin

        // Allocation at issue
        if (alloc && alloc_index == 2'(entry)) begin
          valid_q[entry]   <= 1'b1;
          wait_q[entry]    <= alloc_wait;
          reissue_q[entry] <= 1'b0;
          for (int other = 0; other < ENTRIES; other++) begin
            older_q[entry][other] <= 1'b0;
            if (other != entry) begin
              older_q[other][entry] <= valid_q[other];
            end
          end
        end

        // Re-issue granted, dropped at issue, or turned into an access error
        if (retry_grant && retry_index == 2'(entry)) begin
          wait_q[entry]    <= 1'b0;
          reissue_q[entry] <= 1'b1;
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
          if (res_code == RES_RETRY) begin
            wait_q[entry] <= 1'b1;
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

  // Beat 0 sits in the lookup register one cycle after allocation and
  // beat 1 the cycle after that.
  logic       capture0_q;
  logic       capture1_q;
  logic [1:0] capture_index0_q;
  logic [1:0] capture_index1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture0_q <= 1'b0;
      capture1_q <= 1'b0;
    end else begin
      capture0_q <= alloc && alloc_op;
      capture1_q <= capture0_q;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      capture_index0_q <= alloc_index;
    end
    capture_index1_q <= capture_index0_q;
  end

  logic [ENTRIES-1:0][1:0][BEAT_W-1:0] data;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic              load;
      logic              gated_clk;
      logic [BEAT_W-1:0] stored_q;

      if (half == 0) begin : g_beat0
        assign load = capture0_q && capture_index0_q == 2'(entry);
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
        stored_q <= lk_wdata;
      end

      assign data[entry][half] = stored_q;
    end
  end

  assign retry_wdata = {data[retry_sel][1], data[retry_sel][0]};

  // ==========================================================================
  // Miss scoreboard
  // ==========================================================================

  // One slot per bank fill entry; the memory read tag is {bank, entry}. A
  // read waits while a snoop of its line is not yet answered, so memory
  // can order it after that snoop. The search resumes after a waiting slot
  // to keep other lines moving.
  logic [SB-1:0]             sb_valid_q;
  logic [SB-1:0]             sb_sent_q;
  logic [SB-1:0][ADDR_W-1:0] sb_addr_q;
  logic [SB_W-1:0]           search_q;
  logic                      read_found;
  logic [SB_W-1:0]           read_slot;
  logic                      read_blocked;
  logic [SB_W-1:0]           fill_slot;

  always_comb begin
    read_found = 1'b0;
    read_slot  = '0;
    for (int step = SB - 1; step >= 0; step--) begin
      logic [SB_W-1:0] slot;
      slot = search_q + SB_W'(step);
      if (sb_valid_q[slot] && !sb_sent_q[slot]) begin
        read_found = 1'b1;
        read_slot  = slot;
      end
    end
    read_blocked = 1'b0;
    for (int line = 0; line < SNOOP_LINES; line++) begin
      if (snoop_pend[line] && snoop_pend_addr[line] == sb_addr_q[read_slot]) begin
        read_blocked = 1'b1;
      end
    end
  end

  assign read_valid = read_found && !read_blocked;
  assign read_addr  = sb_addr_q[read_slot];
  assign read_tag   = {BANK_W'(32'(read_slot) / LB_ENTRIES), LB_W'(32'(read_slot) % LB_ENTRIES)};
  assign fill_slot  = sb_index(fill_seen_tag[SB_TAG_W-1:LB_W], fill_seen_tag[LB_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid_q <= '0;
      sb_sent_q  <= '0;
      search_q   <= '0;
    end else begin
      if (read_found && read_blocked) begin
        search_q <= read_slot + 1'b1;
      end
      for (int slot = 0; slot < SB; slot++) begin
        if (miss_read && miss_slot == SB_W'(slot)) begin
          sb_valid_q[slot] <= 1'b1;
          sb_sent_q[slot]  <= 1'b0;
        end
        if (read_valid && read_take && read_slot == SB_W'(slot)) begin
          sb_sent_q[slot] <= 1'b1;
        end
        if (fill_seen && fill_seen_last && fill_slot == SB_W'(slot)) begin
          sb_valid_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SB; slot++) begin
      if (miss_read && miss_slot == SB_W'(slot)) begin
        sb_addr_q[slot] <= addr_q[core_res_index];
      end
    end
  end

  always_comb begin
    window_miss = 1'b0;
    for (int slot = 0; slot < SB; slot++) begin
      if (sb_valid_q[slot] && sb_addr_q[slot][ADDR_W-1:12] == car_base) begin
        window_miss = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (miss_read) begin
        assert (!sb_valid_q[miss_slot]) else $error("miss on a scoreboard slot in use");
      end
      if (fill_seen) begin
        assert (sb_valid_q[fill_slot] && sb_sent_q[fill_slot])
          else $error("fill for a tag with no read outstanding");
      end
      if (alloc) begin
        assert (!valid_q[alloc_index]) else $error("request buffer overflow");
      end
    end
  end
`endif

endmodule
