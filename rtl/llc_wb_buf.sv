// ============================================================================
// llc_wb_buf.sv : writeback line buffers of one bank
// ============================================================================

module llc_wb_buf
  import llc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             prepare,
  input  logic                             alloc,
  input  logic [LB_W-1:0]                  alloc_entry,
  input  logic [SET_W-1:0]                 alloc_set,
  input  logic [TAG_W-1:0]                 alloc_tag,

  input  logic                             capture,
  input  logic [LB_W-1:0]                  capture_entry,
  input  logic                             capture_half,
  input  logic [BEAT_W-1:0]                capture_data,

  input  logic                             ready_seen,
  input  logic                             done,
  input  logic [LB_W-1:0]                  done_entry,

  output logic [LB_ENTRIES-1:0]            active,
  output logic [LB_ENTRIES-1:0][SET_W-1:0] entry_set,
  output logic [LB_ENTRIES-1:0][TAG_W-1:0] entry_tag,
  output logic                             free_any,
  output logic [LB_W-1:0]                  free_entry,

  output logic                             wb_valid,
  output logic [TAG_W+SET_W-1:0]           wb_addr,
  output logic [BEAT_W-1:0]                wb_data,
  output logic                             wb_last,
  output logic [LB_W-1:0]                  wb_entry
);

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------

  logic [LB_ENTRIES-1:0]                 active_q;
  logic [LB_ENTRIES-1:0][1:0]            have_q;
  logic [LB_ENTRIES-1:0]                 sent_q;
  logic [LB_ENTRIES-1:0][SET_W-1:0]      set_q;
  logic [LB_ENTRIES-1:0][TAG_W-1:0]      tag_q;
  logic [LB_ENTRIES-1:0][LB_ENTRIES-1:0] older_q;

  logic                                  beat_taken;
  logic                                  line_taken;
  logic [LB_W-1:0]                       send_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      have_q   <= '0;
      sent_q   <= '0;
      older_q  <= '0;
    end else begin
      for (int entry = 0; entry < LB_ENTRIES; entry++) begin
        if (prepare && alloc_entry == LB_W'(entry) && !active_q[entry]) begin
          have_q[entry] <= 2'b00;
          sent_q[entry] <= 1'b0;
        end
        if (alloc && alloc_entry == LB_W'(entry)) begin
          active_q[entry] <= 1'b1;
          for (int other = 0; other < LB_ENTRIES; other++) begin
            older_q[entry][other] <= 1'b0;
            if (other != entry) begin
              older_q[other][entry] <= active_q[other];
            end
          end
        end

        if (active_q[entry]) begin
          if (capture && capture_entry == LB_W'(entry)) begin
            have_q[entry][capture_half] <= 1'b1;
          end
          if (line_taken && send_entry_q == LB_W'(entry)) begin
            sent_q[entry] <= 1'b1;
          end
          if (done && done_entry == LB_W'(entry)) begin
            active_q[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Address fields of a free entry load at every compare that may use it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (prepare && alloc_entry == LB_W'(entry) && !active_q[entry]) begin
        set_q[entry] <= alloc_set;
        tag_q[entry] <= alloc_tag;
      end
    end
  end

  assign active    = active_q;
  assign entry_set = set_q;
  assign entry_tag = tag_q;

  always_comb begin
    free_entry = '0;
    for (int entry = LB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!active_q[entry]) begin
        free_entry = LB_W'(entry);
      end
    end
  end

  assign free_any = !(&active_q);

  // ------------------------------------------------------------------------
  // Line data, clock-gated per half line
  // ------------------------------------------------------------------------

  logic [LB_ENTRIES-1:0][1:0][BEAT_W-1:0] data;

  for (genvar entry = 0; entry < LB_ENTRIES; entry++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic              load;
      logic              gated_clk;
      logic [BEAT_W-1:0] stored_q;

      assign load = capture && capture_entry == LB_W'(entry) && capture_half == 1'(half);

      llc_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_q <= capture_data;
      end

      assign data[entry][half] = stored_q;
    end
  end

  // ------------------------------------------------------------------------
  // Writeback beats in age order
  // ------------------------------------------------------------------------

  // The ready input arrives through a port register, so a beat is shown for
  // one cycle and the registered ready of that edge decides, in the next
  // cycle, whether the following beat or the same one is shown again.
  logic [LB_ENTRIES-1:0] unsent;
  logic [LB_W-1:0]       next_entry;
  logic                  next_ready;
  logic                  show_q;
  logic                  check_q;
  logic                  send_half_q;
  logic                  show_next;
  logic [LB_W-1:0]       show_entry;
  logic                  show_half;

  always_comb begin
    next_entry = '0;
    for (int entry = LB_ENTRIES - 1; entry >= 0; entry--) begin
      unsent[entry] = active_q[entry] && !sent_q[entry];
    end
    for (int entry = LB_ENTRIES - 1; entry >= 0; entry--) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < LB_ENTRIES; other++) begin
        if (other != entry && unsent[other] && older_q[other][entry]) begin
          beaten = 1'b1;
        end
      end
      if (unsent[entry] && !beaten) begin
        next_entry = LB_W'(entry);
      end
    end
  end

  always_comb begin
    next_ready = 1'b0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (next_entry == LB_W'(entry)) begin
        next_ready = unsent[entry] && have_q[entry] == 2'b11;
      end
    end
  end
  assign beat_taken = check_q && ready_seen;
  assign line_taken = beat_taken && send_half_q;

  always_comb begin
    show_next  = 1'b0;
    show_entry = send_entry_q;
    show_half  = send_half_q;
    if (check_q) begin
      if (!ready_seen) begin
        show_next = 1'b1;
      end else if (!send_half_q) begin
        show_next = 1'b1;
        show_half = 1'b1;
      end
    end else if (!show_q && next_ready) begin
      show_next  = 1'b1;
      show_entry = next_entry;
      show_half  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show_q       <= 1'b0;
      check_q      <= 1'b0;
      send_entry_q <= '0;
      send_half_q  <= 1'b0;
      wb_last      <= 1'b0;
      wb_entry     <= '0;
    end else begin
      show_q  <= show_next;
      check_q <= show_q;
      if (show_next) begin
        send_entry_q <= show_entry;
        send_half_q  <= show_half;
        wb_last      <= show_half;
        wb_entry     <= show_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (show_next) begin
      for (int entry = 0; entry < LB_ENTRIES; entry++) begin
        if (show_entry == LB_W'(entry)) begin
          wb_addr <= {tag_q[entry], set_q[entry]};
          wb_data <= data[entry][show_half];
        end
      end
    end
  end

  assign wb_valid = show_q;

endmodule
