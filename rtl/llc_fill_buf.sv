// ============================================================================
// llc_fill_buf.sv : fill line buffers of one bank
// ============================================================================

module llc_fill_buf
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
  input  logic [2:0]                       alloc_way,
  input  logic [WAYS-1:0]                  alloc_way_mask,
  input  logic                             alloc_write,
  input  logic [ID_W-1:0]                  alloc_id,
  input  logic [BEAT_W-1:0]                alloc_data0,
  input  logic [BEAT_W-1:0]                alloc_data1,

  input  logic                             fill_valid,
  input  logic [LB_W-1:0]                  fill_entry,
  input  logic [BEAT_W-1:0]                fill_data,
  input  logic                             fill_last,
  input  logic                             fill_err,

  input  logic                             mark_no_install,
  input  logic [LB_W-1:0]                  mark_entry,
  input  logic                             installed,
  input  logic [LB_W-1:0]                  installed_entry,
  input  logic                             forward_take,
  input  logic [LB_W-1:0]                  forward_take_entry,
  input  logic                             forward_done,
  input  logic [LB_W-1:0]                  forward_done_entry,

  output logic [LB_ENTRIES-1:0]            active,
  output logic [LB_ENTRIES-1:0]            pending,
  output logic [LB_ENTRIES-1:0][SET_W-1:0] entry_set,
  output logic [LB_ENTRIES-1:0][TAG_W-1:0] entry_tag,
  output logic [LB_ENTRIES-1:0][2:0]       entry_way,
  output logic [LB_ENTRIES-1:0][WAYS-1:0]  entry_way_mask,
  output logic [LB_ENTRIES-1:0]            entry_write,
  output logic [LB_ENTRIES-1:0][ID_W-1:0]  entry_id,
  output logic [LB_ENTRIES-1:0]            entry_err,

  output logic                             free_any,
  output logic [LB_W-1:0]                  free_entry,
  output logic [LB_ENTRIES-1:0]            install_ready,
  output logic                             install_any,
  output logic [LB_W-1:0]                  install_entry,
  output logic                             forward_any,
  output logic [LB_W-1:0]                  forward_entry,

  input  logic [LB_W-1:0]                  install_read_entry,
  input  logic                             install_read_half,
  output logic [BEAT_W-1:0]                install_read_data,
  input  logic [LB_W-1:0]                  forward_read_entry,
  input  logic                             forward_read_half,
  output logic [BEAT_W-1:0]                forward_read_data
);

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------

  logic [LB_ENTRIES-1:0]                 active_q;
  logic [LB_ENTRIES-1:0]                 landed_q;
  logic [LB_ENTRIES-1:0]                 write_q;
  logic [LB_ENTRIES-1:0]                 no_install_q;
  logic [LB_ENTRIES-1:0]                 err_q;
  logic [LB_ENTRIES-1:0][1:0]            have_q;
  logic [LB_ENTRIES-1:0]                 taken_q;
  logic [LB_ENTRIES-1:0]                 sent_q;
  logic [LB_ENTRIES-1:0][SET_W-1:0]      set_q;
  logic [LB_ENTRIES-1:0][TAG_W-1:0]      tag_q;
  logic [LB_ENTRIES-1:0][2:0]            way_q;
  logic [LB_ENTRIES-1:0][WAYS-1:0]       way_mask_q;
  logic [LB_ENTRIES-1:0][ID_W-1:0]       id_q;
  logic [LB_ENTRIES-1:0][LB_ENTRIES-1:0] older_q;

  logic [LB_ENTRIES-1:0]                 complete;
  logic [LB_ENTRIES-1:0]                 ready_to_install;
  logic [LB_ENTRIES-1:0]                 waiting_forward;

  always_comb begin
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      complete[entry]         = have_q[entry] == 2'b11;
      ready_to_install[entry] = active_q[entry] && !landed_q[entry] && complete[entry]
                                && !err_q[entry] && !no_install_q[entry];
      waiting_forward[entry]  = active_q[entry] && complete[entry] && !taken_q[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q     <= '0;
      landed_q     <= '0;
      write_q      <= '0;
      no_install_q <= '0;
      err_q        <= '0;
      have_q       <= '0;
      taken_q      <= '0;
      sent_q       <= '0;
      older_q      <= '0;
    end else begin
      for (int entry = 0; entry < LB_ENTRIES; entry++) begin

        // A free entry is cleared at every compare that may take it, and
        // only the active bit waits for the outcome.
        if (prepare && alloc_entry == LB_W'(entry) && !active_q[entry]) begin
          landed_q[entry]     <= 1'b0;
          write_q[entry]      <= alloc_write;
          no_install_q[entry] <= 1'b0;
          err_q[entry]        <= 1'b0;
          have_q[entry]       <= {2{alloc_write}};
          taken_q[entry]      <= 1'b0;
          sent_q[entry]       <= 1'b0;
        end

        // Allocation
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

          // Fill beats
          if (fill_valid && fill_entry == LB_W'(entry)) begin
            have_q[entry][fill_last] <= 1'b1;
            if (fill_err) begin
              err_q[entry] <= 1'b1;
            end
          end

          // Snoop, install and forward events
          if (mark_no_install && mark_entry == LB_W'(entry)) begin
            no_install_q[entry] <= 1'b1;
          end
          if (installed && installed_entry == LB_W'(entry)) begin
            landed_q[entry] <= 1'b1;
          end
          if (!landed_q[entry] && complete[entry] && (err_q[entry] || no_install_q[entry])) begin
            landed_q[entry] <= 1'b1;
          end
          if (forward_take && forward_take_entry == LB_W'(entry)) begin
            taken_q[entry] <= 1'b1;
          end
          if (forward_done && forward_done_entry == LB_W'(entry)) begin
            sent_q[entry] <= 1'b1;
          end

          // Release
          if (landed_q[entry] && sent_q[entry]) begin
            active_q[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Fields of a prepared entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (prepare && alloc_entry == LB_W'(entry) && !active_q[entry]) begin
        set_q[entry]      <= alloc_set;
        tag_q[entry]      <= alloc_tag;
        way_q[entry]      <= alloc_way;
        way_mask_q[entry] <= alloc_way_mask;
        id_q[entry]       <= alloc_id;
      end
    end
  end

  assign active         = active_q;
  assign pending        = active_q & ~landed_q;
  assign entry_set      = set_q;
  assign entry_tag      = tag_q;
  assign entry_way      = way_q;
  assign entry_way_mask = way_mask_q;
  assign entry_write    = write_q;
  assign entry_id       = id_q;
  assign entry_err      = err_q;

  // ------------------------------------------------------------------------
  // Choices
  // ------------------------------------------------------------------------

  // Oldest entry of a candidate set, by allocation order
  function automatic logic [LB_W-1:0] oldest(
    input logic [LB_ENTRIES-1:0]                 candidates,
    input logic [LB_ENTRIES-1:0][LB_ENTRIES-1:0] older
  );
    logic [LB_W-1:0] result;
    logic            beaten;
    result = '0;
    for (int index = LB_ENTRIES - 1; index >= 0; index--) begin
      beaten = 1'b0;
      for (int other = 0; other < LB_ENTRIES; other++) begin
        if (other != index && candidates[other] && older[other][index]) begin
          beaten = 1'b1;
        end
      end
      if (candidates[index] && !beaten) begin
        result = LB_W'(index);
      end
    end
    return result;
  endfunction

  always_comb begin
    free_entry = '0;
    for (int entry = LB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!active_q[entry]) begin
        free_entry = LB_W'(entry);
      end
    end
  end

  assign free_any      = !(&active_q);
  assign install_ready = ready_to_install;
  assign install_any   = |ready_to_install;
  assign install_entry = oldest(ready_to_install, older_q);
  assign forward_any   = |waiting_forward;
  assign forward_entry = oldest(waiting_forward, older_q);

  // ------------------------------------------------------------------------
  // Line data, clock-gated per half line
  // ------------------------------------------------------------------------

  logic [LB_ENTRIES-1:0][1:0][BEAT_W-1:0] data;

  for (genvar entry = 0; entry < LB_ENTRIES; entry++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic              from_write;
      logic              from_fill;
      logic              gated_clk;
      logic [BEAT_W-1:0] write_data;
      logic [BEAT_W-1:0] stored_q;

      assign from_write = prepare && alloc_write && alloc_entry == LB_W'(entry);
      assign from_fill  = fill_valid && active_q[entry] && fill_entry == LB_W'(entry)
                          && fill_last == 1'(half);
      assign write_data = (half == 0) ? alloc_data0 : alloc_data1;

      llc_clock_gate u_gate (
        .clk     (clk),
        .en      (from_write || from_fill),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_q <= from_write ? write_data : fill_data;
      end

      assign data[entry][half] = stored_q;
    end
  end

  always_comb begin
    install_read_data = '0;
    forward_read_data = '0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (install_read_entry == LB_W'(entry)) begin
        install_read_data = data[entry][install_read_half];
      end
      if (forward_read_entry == LB_W'(entry)) begin
        forward_read_data = data[entry][forward_read_half];
      end
    end
  end

endmodule
