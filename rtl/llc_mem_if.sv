// ============================================================================
// llc_mem_if.sv : memory reads, fills, writebacks, reset handshake
// ============================================================================

module llc_mem_if
  import llc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_next_n,

  // Memory port
  output logic                              mem_rd_valid,
  input  logic                              mem_rd_ready,
  output logic [ADDR_W-1:0]                 mem_rd_addr,
  output logic [SB_TAG_W-1:0]               mem_rd_tag,

  input  logic                              mem_fill_valid,
  output logic                              mem_fill_ready,
  input  logic [SB_TAG_W-1:0]               mem_fill_tag,
  input  logic [BEAT_W-1:0]                 mem_fill_data,
  input  logic                              mem_fill_last,
  input  logic                              mem_fill_err,

  output logic                              mem_wb_valid,
  input  logic                              mem_wb_ready,
  output logic [ADDR_W-1:0]                 mem_wb_addr,
  output logic [BEAT_W-1:0]                 mem_wb_data,
  output logic                              mem_wb_last,

  output logic                              mem_sync_valid,
  input  logic                              mem_sync_ready,

  output logic                              sync_done,

  // Read requests from the scoreboard
  input  logic                              read_valid,
  input  logic [ADDR_W-1:0]                 read_addr,
  input  logic [SB_TAG_W-1:0]               read_tag,
  output logic                              read_take,

  // Fill beats, to the scoreboard and the banks
  output logic                              fill_seen,
  output logic [SB_TAG_W-1:0]               fill_seen_tag,
  output logic                              fill_seen_last,

  output logic [BANKS-1:0]                  bank_fill_valid,
  output logic [BANKS/2-1:0][LB_W-1:0]      bank_fill_entry,
  output logic [BANKS/2-1:0][BEAT_W-1:0]    bank_fill_data,
  output logic [BANKS/2-1:0]                bank_fill_last,
  output logic [BANKS/2-1:0]                bank_fill_err,

  // Writebacks from the banks
  input  logic [BANKS-1:0]                  bank_wb_valid,
  input  logic [BANKS-1:0][TAG_W+SET_W-1:0] bank_wb_addr,
  input  logic [BANKS-1:0][BEAT_W-1:0]      bank_wb_data,
  input  logic [BANKS-1:0]                  bank_wb_last,
  input  logic [BANKS-1:0][LB_W-1:0]        bank_wb_entry,
  output logic [BANKS-1:0]                  bank_wb_ready,

  input  logic [BANKS-1:0]                  wb_done_block,
  output logic [BANKS-1:0]                  wb_done_waiting,
  output logic [BANKS-1:0]                  bank_wb_done,
  output logic [BANKS-1:0][LB_W-1:0]        bank_wb_done_entry
);

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  logic sync_valid_q;
  logic sync_done_q;
  logic sync_finish;

  assign sync_finish = sync_valid_q && mem_sync_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_valid_q <= 1'b1;
      sync_done_q  <= 1'b0;
    end else if (sync_finish) begin
      sync_valid_q <= 1'b0;
      sync_done_q  <= 1'b1;
    end
  end

  assign mem_sync_valid = sync_valid_q;
  assign sync_done      = sync_done_q;

  // --------------------------------------------------------------------------
  // Memory reads
  // --------------------------------------------------------------------------

  logic                rd_valid_q;
  logic [ADDR_W-1:0]   rd_addr_q;
  logic [SB_TAG_W-1:0] rd_tag_q;

  // The read port register loads only while empty, so mem_rd_ready reaches
  // its valid and not the candidate search. Reads leave at most every
  // second cycle anyway, because a new candidate waits one cycle.
  assign read_take = read_valid && sync_done_q && !rd_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else if (read_take) begin
      rd_valid_q <= 1'b1;
    end else if (mem_rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      rd_addr_q <= read_addr;
      rd_tag_q  <= read_tag;
    end
  end

  assign mem_rd_valid = rd_valid_q;
  assign mem_rd_addr  = rd_addr_q;
  assign mem_rd_tag   = rd_tag_q;

  // --------------------------------------------------------------------------
  // Fills
  // --------------------------------------------------------------------------

  logic                fill_ready_q;
  logic                fill_take;
  logic                fill_valid_q;
  logic [SB_TAG_W-1:0] fill_tag_q;
  logic                fill_last_q;

  // Beat copies per half of the die, columns 0 and 1 west, 2 and 3 east
  logic [1:0][BEAT_W-1:0] fill_data_q;
  logic [1:0][LB_W-1:0]   fill_entry_q;
  logic [1:0]             fill_last_half_q;
  logic [1:0]             fill_err_half_q;

  // mem_fill_ready comes straight from its register, which is cleared a
  // cycle ahead from the next value of the reset.
  assign mem_fill_ready = fill_ready_q;
  assign fill_take      = mem_fill_valid && mem_fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      fill_ready_q <= rst_next_n && (sync_done_q || sync_finish);
      fill_valid_q <= fill_take;
    end
  end

  // The beat registers load in every cycle and count only with
  // fill_valid_q, so mem_fill_valid reaches none of their enables. The
  // bank is decoded from the registered tag in the next stage. The data,
  // entry, last and error bits have one copy for each half of the die,
  // because a single copy at the pins left the east columns more than
  // 700 um away.
  always_ff @(posedge clk) begin
    fill_tag_q       <= mem_fill_tag;
    fill_last_q      <= mem_fill_last;
    fill_data_q      <= {2{mem_fill_data}};
    fill_entry_q     <= {2{mem_fill_tag[LB_W-1:0]}};
    fill_last_half_q <= {2{mem_fill_last}};
    fill_err_half_q  <= {2{mem_fill_err}};
  end

  // Fill beats take one more register on their way to the banks, with one
  // copy of the data, entry, last and error under each bank column, to cut
  // the broadcast. Fills have no latency target. The scoreboard sees each
  // beat in the same cycle as the bank.
  logic                           out_valid_q;
  logic [BANKS-1:0]               out_bank_q;
  logic [SB_TAG_W-1:0]            out_tag_q;
  logic [BANKS/2-1:0][BEAT_W-1:0] out_data_q;
  logic                           out_last_q;
  logic [BANKS/2-1:0][LB_W-1:0]   out_entry_col_q;
  logic [BANKS/2-1:0]             out_last_col_q;
  logic [BANKS/2-1:0]             out_err_col_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_bank_q  <= '0;
    end else begin
      out_valid_q <= fill_valid_q;
      for (int bank = 0; bank < BANKS; bank++) begin
        out_bank_q[bank] <= fill_valid_q && fill_tag_q[SB_TAG_W-1:LB_W] == BANK_W'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_tag_q  <= fill_tag_q;
    out_last_q <= fill_last_q;
    for (int column = 0; column < BANKS / 2; column++) begin
      out_data_q[column]      <= fill_data_q[column / 2];
      out_entry_col_q[column] <= fill_entry_q[column / 2];
      out_last_col_q[column]  <= fill_last_half_q[column / 2];
      out_err_col_q[column]   <= fill_err_half_q[column / 2];
    end
  end

  assign fill_seen      = out_valid_q;
  assign fill_seen_tag  = out_tag_q;
  assign fill_seen_last = out_last_q;

  assign bank_fill_valid = out_bank_q;
  assign bank_fill_entry = out_entry_col_q;
  assign bank_fill_data  = out_data_q;
  assign bank_fill_last  = out_last_col_q;
  assign bank_fill_err   = out_err_col_q;

  // --------------------------------------------------------------------------
  // Writeback bank choice
  // --------------------------------------------------------------------------

  // A bank shows each beat for one cycle and looks at the ready it saw in
  // that cycle one cycle later, so beats come at most every second cycle.
  // The top holds ready for the chosen bank until its line has passed.
  // Each bank's valid is registered first, split into a beat that waits
  // and a beat taken, so the bank pins over the whole die reach only these
  // registers. The line is picked from the waiting beats one cycle later,
  // and ready is raised at the pick, in time for the bank's next showing.
  logic              line_open_q;
  logic [BANK_W-1:0] line_bank_q;
  logic [BANKS-1:0]  line_select_q;
  logic [BANK_W-1:0] rr_last_q;
  logic [BANKS-1:0]  wait_q;
  logic [BANKS-1:0]  take_q;
  logic [BANKS-1:0]  take_last_q;
  logic [BANKS-1:0]  ready_q;
  logic              line_pick;
  logic [BANK_W-1:0] pick_bank;
  logic              beat_take;
  logic              beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q      <= '0;
      take_q      <= '0;
      take_last_q <= '0;
    end else begin
      wait_q      <= bank_wb_valid & ~ready_q;
      take_q      <= bank_wb_valid & ready_q;
      take_last_q <= bank_wb_valid & ready_q & bank_wb_last;
    end
  end

  always_comb begin
    line_pick = 1'b0;
    pick_bank = '0;
    for (int step = BANKS; step >= 1; step--) begin
      logic [BANK_W-1:0] bank;
      bank = rr_last_q + BANK_W'(step);
      if (wait_q[bank]) begin
        line_pick = 1'b1;
        pick_bank = bank;
      end
    end
  end

  // A beat taken at a bank in the cycle before
  assign beat_take = |take_q;
  assign beat_last = |take_last_q;

  // --------------------------------------------------------------------------
  // Writeback column and mux registers
  // --------------------------------------------------------------------------

  // Banks c and c+4 share column c. Each column register sits under its
  // column and loads every cycle with the open line's beat, or zero when
  // the line is in another column. Two half registers (columns 0 and 1,
  // columns 2 and 3) then merge them, and the mux register merges the
  // halves, so no beat crosses more than half the die in one cycle.
  // column_valid, half_valid_q and cap_valid_q follow a taken beat.
  localparam int COLUMNS = BANKS / 2;
  localparam int HALVES  = 2;

  typedef struct packed {
    logic [TAG_W+SET_W-1:0] addr;
    logic [BEAT_W-1:0]      data;
    logic                   last;
    logic [LB_W-1:0]        entry;
  } wb_beat_t;

  wb_beat_t          column_beat_q [COLUMNS];
  logic              column_valid;
  logic [BANK_W-1:0] column_bank_q;

  assign column_valid = beat_take;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_wb_column
    wb_beat_t north_beat;
    wb_beat_t south_beat;

    assign north_beat = '{addr:  bank_wb_addr[column],
                          data:  bank_wb_data[column],
                          last:  bank_wb_last[column],
                          entry: bank_wb_entry[column]};
    assign south_beat = '{addr:  bank_wb_addr[column + COLUMNS],
                          data:  bank_wb_data[column + COLUMNS],
                          last:  bank_wb_last[column + COLUMNS],
                          entry: bank_wb_entry[column + COLUMNS]};

    always_ff @(posedge clk) begin
      column_beat_q[column] <= (line_select_q[column] ? north_beat : '0)
                               | (line_select_q[column + COLUMNS] ? south_beat : '0);
    end
  end

  wb_beat_t          half_beat_q [HALVES];
  logic              half_valid_q;
  logic [BANK_W-1:0] half_bank_q;

  for (genvar half = 0; half < HALVES; half++) begin : g_wb_half
    always_ff @(posedge clk) begin
      half_beat_q[half] <= column_beat_q[2 * half] | column_beat_q[2 * half + 1];
    end
  end

  always_ff @(posedge clk) begin
    column_bank_q <= line_bank_q;
    half_bank_q   <= column_bank_q;
  end

  logic              cap_valid_q;
  logic [ADDR_W-1:0] cap_addr_q;
  logic [BEAT_W-1:0] cap_data_q;
  logic              cap_last_q;
  logic [BANK_W-1:0] cap_bank_q;
  logic [LB_W-1:0]   cap_entry_q;
  wb_beat_t          merged_beat;

  assign merged_beat = half_beat_q[0] | half_beat_q[1];

  always_ff @(posedge clk) begin
    cap_addr_q  <= {merged_beat.addr, half_bank_q};
    cap_data_q  <= merged_beat.data;
    cap_last_q  <= merged_beat.last;
    cap_bank_q  <= half_bank_q;
    cap_entry_q <= merged_beat.entry;
  end

  // --------------------------------------------------------------------------
  // Writeback port register and skid queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [BEAT_W-1:0] data;
    logic              last;
    logic [BANK_W-1:0] bank;
    logic [LB_W-1:0]   entry;
  } wb_out_t;

  logic                port_valid_q;
  logic [ADDR_W-1:0]   port_addr_q;
  logic [BEAT_W-1:0]   port_data_q;
  logic                port_last_q;
  logic [BANK_W-1:0]   port_bank_q;
  logic [LB_W-1:0]     port_entry_q;

  // Two skid entries, entry 0 the older; entry 1 is valid only with entry 0
  wb_out_t             skid_q [2];
  logic [1:0]          skid_valid_q;
  logic [1:0]          skid_kept;
  wb_out_t             cap_beat;

  logic                port_leave;
  logic                port_load;
  logic                skid_pop;
  logic                skid_push;
  logic [1:0]          beats_q;
  logic [1:0]          beats_next;
  logic [2:0]          beats_held;

  assign cap_beat = '{addr:  cap_addr_q,
                      data:  cap_data_q,
                      last:  cap_last_q,
                      bank:  cap_bank_q,
                      entry: cap_entry_q};

  // The port register loads only while it is empty, so mem_wb_ready
  // reaches only the valid and count registers and not the 300 data
  // enables. A beat therefore leaves at most every second cycle, which is
  // the rate at which a bank shows them. The skid queue takes a beat from
  // the mux register that cannot go straight to the port.
  assign port_leave = port_valid_q && mem_wb_ready;
  assign port_load  = !port_valid_q && (skid_valid_q[0] || cap_valid_q);
  assign skid_pop   = port_load && skid_valid_q[0];
  assign skid_push  = cap_valid_q && !(port_load && !skid_valid_q[0]);
  assign skid_kept  = skid_pop ? {1'b0, skid_valid_q[1]} : skid_valid_q;

  // Beats taken and not yet accepted at the port. A beat is counted one
  // cycle after it was taken. That is in time, because its bank shows no
  // beat in that cycle and every other bank's ready is low. Ready is
  // worked out as if no beat left the port in the cycle, so that
  // mem_wb_ready stays beside the port and does not cross the die to the
  // ready registers under the banks' pins. Ready is given with at most
  // two beats so counted, so a taken beat always finds room in the port
  // register or the two skid entries.
  assign beats_next = beats_q + 2'(beat_take) - 2'(port_leave);
  assign beats_held = 3'(beats_q) + 3'(beat_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q   <= 1'b0;
      skid_valid_q   <= '0;
      half_valid_q   <= 1'b0;
      cap_valid_q    <= 1'b0;
      beats_q        <= '0;
      line_open_q    <= 1'b0;
      line_bank_q    <= '0;
      line_select_q  <= '0;
      rr_last_q      <= '0;
      ready_q        <= '0;
    end else begin
      if (port_load) begin
        port_valid_q <= 1'b1;
      end else if (port_leave) begin
        port_valid_q <= 1'b0;
      end
      skid_valid_q   <= skid_kept | (skid_push ? (skid_kept[0] ? 2'b10 : 2'b01) : 2'b00);
      half_valid_q   <= column_valid;
      cap_valid_q    <= half_valid_q;
      beats_q        <= beats_next;

      if (!line_open_q) begin
        if (line_pick && sync_done_q) begin
          line_open_q <= 1'b1;
          line_bank_q <= pick_bank;
          rr_last_q   <= pick_bank;
          for (int bank = 0; bank < BANKS; bank++) begin
            line_select_q[bank] <= pick_bank == BANK_W'(bank);
          end
        end
      end else if (beat_last) begin
        line_open_q <= 1'b0;
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        if (!line_open_q) begin
          ready_q[bank] <= (beats_held <= 3'd2) && line_pick && sync_done_q
                           && BANK_W'(bank) == pick_bank;
        end else begin
          ready_q[bank] <= (beats_held <= 3'd2) && BANK_W'(bank) == line_bank_q && !beat_last;
        end
      end
    end
  end

  // Skid entries load only from the older entry or the mux register
  always_ff @(posedge clk) begin
    if (skid_pop && skid_valid_q[1]) begin
      skid_q[0] <= skid_q[1];
    end else if (skid_push && !skid_kept[0]) begin
      skid_q[0] <= cap_beat;
    end
    if (skid_push && skid_kept[0]) begin
      skid_q[1] <= cap_beat;
    end
    if (port_load) begin
      if (skid_valid_q[0]) begin
        port_addr_q  <= skid_q[0].addr;
        port_data_q  <= skid_q[0].data;
        port_last_q  <= skid_q[0].last;
        port_bank_q  <= skid_q[0].bank;
        port_entry_q <= skid_q[0].entry;
      end else begin
        port_addr_q  <= cap_addr_q;
        port_data_q  <= cap_data_q;
        port_last_q  <= cap_last_q;
        port_bank_q  <= cap_bank_q;
        port_entry_q <= cap_entry_q;
      end
    end
  end

  assign bank_wb_ready = ready_q;
  assign mem_wb_valid  = port_valid_q;
  assign mem_wb_addr   = port_addr_q;
  assign mem_wb_data   = port_data_q;
  assign mem_wb_last   = port_last_q;

  // --------------------------------------------------------------------------
  // Writeback done
  // --------------------------------------------------------------------------

  // A done is held back while a snoop of that bank is between issue and
  // outcome, so the snoop's outcome and the done can be put in order. No
  // new snoop of the bank is issued while a done waits, so retrying snoops
  // cannot hold it back for ever.
  logic [BANKS-1:0][LB_ENTRIES-1:0] done_pend_q;
  logic [BANKS-1:0]                 done_q;
  logic [BANKS-1:0][LB_W-1:0]       done_entry_q;

  // The last beat's departure is registered once, away from mem_wb_ready
  logic                             left_q;
  logic [BANK_W-1:0]                left_bank_q;
  logic [LB_W-1:0]                  left_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q <= 1'b0;
    end else begin
      left_q <= port_leave && port_last_q;
    end
  end

  always_ff @(posedge clk) begin
    left_bank_q  <= port_bank_q;
    left_entry_q <= port_entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pend_q  <= '0;
      done_q       <= '0;
      done_entry_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [LB_ENTRIES-1:0] pend;
        logic                  found;
        logic [LB_W-1:0]       entry;
        pend  = done_pend_q[bank];
        found = 1'b0;
        entry = '0;
        for (int slot = LB_ENTRIES - 1; slot >= 0; slot--) begin
          if (done_pend_q[bank][slot]) begin
            found = 1'b1;
            entry = LB_W'(slot);
          end
        end
        for (int slot = 0; slot < LB_ENTRIES; slot++) begin
          if (found && !wb_done_block[bank] && entry == LB_W'(slot)) begin
            pend[slot] = 1'b0;
          end
          if (left_q && left_bank_q == BANK_W'(bank) && left_entry_q == LB_W'(slot)) begin
            pend[slot] = 1'b1;
          end
        end
        done_q[bank] <= found && !wb_done_block[bank];
        if (found && !wb_done_block[bank]) begin
          done_entry_q[bank] <= entry;
        end
        done_pend_q[bank] <= pend;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      wb_done_waiting[bank] = |done_pend_q[bank];
    end
  end

  assign bank_wb_done       = done_q;
  assign bank_wb_done_entry = done_entry_q;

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
      assert (!(skid_push && skid_kept[1]))
        else $error("writeback beat with no room at the port");
      assert (!(skid_valid_q[1] && !skid_valid_q[0]))
        else $error("writeback skid entry 1 valid without entry 0");
    end
  end
`endif

endmodule
