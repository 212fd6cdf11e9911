// ============================================================================
// llc_tag_pipe.sv : tag read, row forwarding, compare and outcome
// ============================================================================

module llc_tag_pipe
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_phase,
  output logic                  init_done,

  input  logic                  read,
  input  logic                  read_install,
  input  logic [SET_W-1:0]      install_set,
  input  logic                  read_ordinary,
  input  logic [SET_W-1:0]      lookup_set,
  input  logic [TAG_W-1:0]      lookup_tag,

  input  logic                  cmp_lookup,
  input  logic                  cmp_install,
  input  lk_op_e                cmp_op,
  input  logic [SET_W-1:0]      cmp_set,
  input  logic [TAG_W-1:0]      cmp_tag,
  input  logic [2:0]            cmp_way,
  input  logic                  cmp_install_dirty,
  input  logic [WAYS-1:0]       cmp_locked,
  input  logic [WAYS-1:0]       cmp_car_mask,
  input  logic                  cmp_fill_match,
  input  logic                  cmp_fill_match_write,
  input  logic                  cmp_wb_match,
  input  logic [LB_W-1:0]       cmp_wb_match_entry,
  input  logic                  cmp_fill_free,
  input  logic [LB_W-1:0]       cmp_fill_free_entry,
  input  logic                  cmp_wb_free,
  input  logic [LB_W-1:0]       cmp_wb_free_entry,

  output logic [WAYS-1:0]       invalid_ways,
  input  logic                  victim_found,
  input  logic                  victim_invalid,
  input  logic [WAYS-1:0]       victim_mask,
  input  logic [2:0]            tree_way,

  input  logic                  inject_parity,
  output logic                  inject_parity_used,

  output logic                  res_valid,
  output res_code_e             res_code,
  output logic [LB_W-1:0]       res_entry,
  output logic                  res_rd,
  output logic                  fill_alloc,
  output logic                  wb_alloc,
  output logic [TAG_W-1:0]      wb_alloc_tag,
  output logic                  mark_no_install,
  output logic                  installed,
  output logic                  data_access,
  output logic                  data_write,
  output logic [WAYS-1:0]       data_ways,
  output logic                  data_capture,
  output logic                  rsp_read,
  output logic                  rsp_write,
  output logic                  touch,
  output logic [WAYS-1:0]       touch_ways,
  output logic                  parity_error
);

  // Way entry: {parity[1:0], dirty, valid, tag[27:0]}. Parity bit 0 covers
  // bits 15:0 and parity bit 1 covers bits 29:16, both even, so an all-zero
  // entry is an invalid way with good parity.
  localparam int ENTRY_W = 32;
  localparam int ROW_W   = WAYS * ENTRY_W;

  function automatic logic [ENTRY_W-1:0] make_entry(
    input logic             valid,
    input logic             dirty,
    input logic [TAG_W-1:0] tag
  );
    logic [29:0] body;
    body = {dirty, valid, tag};
    return {^body[29:16], ^body[15:0], body};
  endfunction

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  logic             sweep_q;
  logic [SET_W-1:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q     <= 1'b1;
      sweep_row_q <= '0;
      init_done   <= 1'b0;
    end else if (sweep_q && write_phase) begin
      sweep_row_q <= sweep_row_q + 1'b1;
      if (&sweep_row_q) begin
        sweep_q   <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tag macro
  // ==========================================================================

  logic               pending_valid_q;
  logic [SET_W-1:0]   pending_set_q;
  logic [ROW_W-1:0]   pending_row_q;
  logic [WAYS-1:0]    pending_flip_q;
  logic               macro_ce;
  logic               macro_we;
  logic [SET_W-1:0]   macro_addr;
  logic [ROW_W-1:0]   macro_wdata;
  logic [ROW_W-1:0]   macro_rdata;

  // Rows are read in slot cycles and written in the cycles between them.
  assign macro_we = !read;
  assign macro_ce = read || (write_phase && (sweep_q || pending_valid_q));

  always_comb begin
    if (read) begin
      macro_addr = read_install ? install_set : lookup_set;
    end else if (sweep_q) begin
      macro_addr = sweep_row_q;
    end else begin
      macro_addr = pending_set_q;
    end
  end

  always_comb begin
    macro_wdata = sweep_q ? '0 : pending_row_q;
    for (int way = 0; way < WAYS; way++) begin
      macro_wdata[ENTRY_W*way + 30] = macro_wdata[ENTRY_W*way + 30] ^ pending_flip_q[way];
    end
  end

  llc_sram_tag u_sram_tag (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // ==========================================================================
  // Slot cycle: forwarding select and retry history match
  // ==========================================================================

  logic             forward_row_q;
  logic             history_match_q;
  logic [1:0]       history_valid_q;
  logic [SET_W-1:0] history_set_q [2];
  logic [TAG_W-1:0] history_tag_q [2];
  logic             history_match;

  always_comb begin
    history_match = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (history_valid_q[slot] && history_set_q[slot] == lookup_set
          && history_tag_q[slot] == lookup_tag) begin
        history_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      forward_row_q   <= pending_valid_q && (read_install ? pending_set_q == install_set
                                                          : pending_set_q == lookup_set);
      history_match_q <= read_ordinary && history_match;
    end
  end

  // ==========================================================================
  // Compare cycle: row, parity and tag match
  // ==========================================================================

  logic [ROW_W-1:0]            row;
  logic [WAYS-1:0][ENTRY_W-1:0] entry;
  logic [WAYS-1:0][TAG_W-1:0]  way_tag;
  logic [WAYS-1:0]             way_dirty;
  logic [WAYS-1:0]             way_bad;
  logic [WAYS-1:0]             way_live;
  logic [WAYS-1:0]             way_match;
  logic [WAYS-1:0]             way_window;
  logic                        hit;
  logic                        hit_dirty;
  logic                        reads_row;

  assign row       = forward_row_q ? pending_row_q : macro_rdata;
  assign entry     = row;
  assign reads_row = cmp_lookup || cmp_install;

  // A forwarded row was built here with good parity, so only the macro
  // output is checked, ahead of the forwarding mux.
  logic [WAYS-1:0][ENTRY_W-1:0] macro_entry;

  assign macro_entry = macro_rdata;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_tag[way]    = entry[way][TAG_W-1:0];
      way_dirty[way]  = entry[way][29];
      way_bad[way]    = !forward_row_q
                        && ((macro_entry[way][30] != ^macro_entry[way][15:0])
                            || (macro_entry[way][31] != ^macro_entry[way][29:16]));
      way_live[way]   = entry[way][28] && !way_bad[way];
      way_match[way]  = way_live[way] && !cmp_locked[way] && way_tag[way] == cmp_tag;
      way_window[way] = way_tag[way][TAG_W-1:3] == cmp_tag[TAG_W-1:3];
    end
  end

  assign hit          = |way_match;
  assign hit_dirty    = |(way_match & way_dirty);
  assign invalid_ways = ~way_live;
  assign parity_error = reads_row && (|way_bad);

  // CAR flush candidates: ways being locked or released, and window lines
  // left in unlocked ways
  logic [WAYS-1:0] flush_ways;
  logic [WAYS-1:0] flush_dirty;
  logic [WAYS-1:0] flush_first;

  assign flush_ways  = way_live & (cmp_car_mask | (way_window & ~cmp_locked));
  assign flush_dirty = flush_ways & way_dirty;

  assign flush_first = flush_dirty & ~(flush_dirty - 1'b1);

  // ==========================================================================
  // Outcome and row update
  // ==========================================================================

  logic               ordinary;
  logic [WAYS-1:0]    way_mask;
  logic [WAYS-1:0]    tree_mask;
  logic               victim_dirty;
  logic               miss_ok;
  logic [WAYS-1:0]    set_entry;
  logic [WAYS-1:0]    clear_entry;
  logic [ENTRY_W-1:0] new_entry;
  logic               row_write;

  assign ordinary     = cmp_op == OP_READ || cmp_op == OP_WRITE;
  assign way_mask     = WAYS'(1) << cmp_way;
  assign tree_mask    = WAYS'(1) << tree_way;

  // Writeback address by op: the tree victim of a miss, the flushed way of a
  // CAR flush, the snooped line otherwise
  always_comb begin
    wb_alloc_tag = cmp_tag;
    if (ordinary) begin
      wb_alloc_tag = way_tag[tree_way];
    end else if (cmp_op == OP_CAR_FLUSH) begin
      for (int way = 0; way < WAYS; way++) begin
        if (flush_first[way]) begin
          wb_alloc_tag = way_tag[way];
        end
      end
    end
  end
  assign victim_dirty = !victim_invalid && way_dirty[tree_way];
  assign miss_ok      = victim_found && cmp_fill_free && (!victim_dirty || cmp_wb_free);

  // New entry value for the op, from registers only
  always_comb begin
    if (cmp_install) begin
      new_entry = make_entry(1'b1, cmp_install_dirty, cmp_tag);
    end else begin
      case (cmp_op)
        OP_WRITE:     new_entry = make_entry(1'b1, 1'b1, cmp_tag);
        OP_SNP_CLEAN: new_entry = make_entry(1'b1, 1'b0, cmp_tag);
        OP_CAR_WRITE: new_entry = make_entry(1'b1, 1'b1, {cmp_tag[TAG_W-1:3], cmp_way});
        default:      new_entry = make_entry(1'b1, 1'b0, {cmp_tag[TAG_W-1:3], cmp_way});
      endcase
    end
  end

  always_comb begin
    res_valid       = cmp_lookup;
    res_code        = RES_HIT;
    res_entry       = '0;
    res_rd          = 1'b0;
    fill_alloc      = 1'b0;
    wb_alloc        = 1'b0;
    mark_no_install = 1'b0;
    installed       = 1'b0;
    data_access     = 1'b0;
    data_write      = 1'b0;
    data_ways       = way_mask;
    data_capture    = 1'b0;
    rsp_read        = 1'b0;
    rsp_write       = 1'b0;
    touch           = 1'b0;
    touch_ways      = way_mask;
    set_entry       = '0;
    clear_entry     = reads_row ? way_bad : '0;

    if (cmp_install) begin
      installed             = 1'b1;
      set_entry             = way_mask;
      data_access           = 1'b1;
      data_write            = 1'b1;
      touch                 = 1'b1;
    end else if (cmp_lookup) begin
      case (cmp_op)

        // Ordinary read and write
        OP_READ, OP_WRITE: begin
          if (cmp_fill_match || cmp_wb_match || history_match_q) begin
            res_code = RES_RETRY;
          end else if (hit) begin
            data_access = 1'b1;
            data_write  = cmp_op == OP_WRITE;
            data_ways   = way_match;
            rsp_read    = cmp_op == OP_READ;
            rsp_write   = cmp_op == OP_WRITE;
            touch       = 1'b1;
            touch_ways  = way_match;
            if (cmp_op == OP_WRITE) begin
              set_entry = way_match;
            end
          end else if (!miss_ok) begin
            res_code = RES_RETRY;
          end else begin
            res_code                 = RES_MISS;
            res_entry                = cmp_fill_free_entry;
            res_rd                   = cmp_op == OP_READ;
            fill_alloc               = 1'b1;
            clear_entry              = clear_entry | victim_mask;
            touch                    = 1'b1;
            touch_ways               = victim_mask;
            if (victim_dirty) begin
              wb_alloc     = 1'b1;
              data_access  = 1'b1;
              data_ways    = tree_mask;
              data_capture = 1'b1;
            end
          end
        end

        // Snoops
        OP_SNP_CLEAN, OP_SNP_INV: begin
          if (cmp_wb_match) begin
            res_code  = RES_WB;
            res_entry = cmp_wb_match_entry;
          end else if (cmp_fill_match) begin
            if (cmp_fill_match_write) begin
              res_code = RES_RETRY;
            end else begin
              res_code        = RES_ABSENT;
              mark_no_install = cmp_op == OP_SNP_INV;
            end
          end else if (!hit) begin
            res_code = RES_ABSENT;
          end else if (!hit_dirty) begin
            if (cmp_op == OP_SNP_INV) begin
              clear_entry = clear_entry | way_match;
            end
          end else if (!cmp_wb_free) begin
            res_code = RES_RETRY;
          end else begin
            res_code     = RES_WB;
            res_entry    = cmp_wb_free_entry;
            wb_alloc     = 1'b1;
            data_access  = 1'b1;
            data_ways    = way_match;
            data_capture = 1'b1;
            if (cmp_op == OP_SNP_CLEAN) begin
              set_entry = way_match;
            end else begin
              clear_entry = clear_entry | way_match;
            end
          end
        end

        // Direct ways of the CAR window
        OP_CAR_READ: begin
          data_access = 1'b1;
          rsp_read    = 1'b1;
        end

        OP_CAR_WRITE: begin
          data_access        = 1'b1;
          data_write         = 1'b1;
          rsp_write          = 1'b1;
          set_entry          = way_mask;
        end

        OP_CAR_INIT: begin
          data_access        = 1'b1;
          data_write         = 1'b1;
          set_entry          = way_mask;
        end

        // At most one dirty way per slot goes to a writeback entry.
        OP_CAR_FLUSH: begin
          clear_entry = clear_entry | (flush_ways & ~way_dirty);
          res_entry   = cmp_wb_free_entry;
          if ((|flush_dirty) && cmp_wb_free) begin
            clear_entry            = clear_entry | flush_first;
            wb_alloc               = 1'b1;
            data_access            = 1'b1;
            data_ways              = flush_first;
            data_capture           = 1'b1;
            if ((flush_dirty & (flush_dirty - 1'b1)) != '0) begin
              res_code = RES_AGAIN;
            end
          end else if (|flush_dirty) begin
            res_code = RES_AGAIN;
          end
        end

        default: ;
      endcase
    end
  end

  assign row_write = (|set_entry) || (|clear_entry);

  // ==========================================================================
  // Pending row and history registers
  // ==========================================================================

  logic [ROW_W-1:0] new_row;
  logic [2:0]       changed_way;
  logic [WAYS-1:0]  changed_q;
  logic             inject_armed_q;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (set_entry[way]) begin
        new_row[ENTRY_W*way +: ENTRY_W] = new_entry;
      end else if (clear_entry[way]) begin
        new_row[ENTRY_W*way +: ENTRY_W] = '0;
      end else begin
        new_row[ENTRY_W*way +: ENTRY_W] = entry[way];
      end
    end
  end

  always_comb begin
    changed_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (changed_q[way]) begin
        changed_way = 3'(way);
      end
    end
  end

  // The injected parity flip is placed in the cycle after the compare edge,
  // one cycle ahead of the row write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_flip_q  <= '0;
      inject_armed_q  <= 1'b0;
      history_valid_q <= '0;
    end else if (write_phase) begin
      pending_valid_q    <= row_write;
      pending_flip_q     <= '0;
      inject_armed_q     <= inject_parity && row_write;
      history_valid_q[0] <= cmp_lookup && ordinary && res_code == RES_RETRY;
      history_valid_q[1] <= history_valid_q[0];
    end else begin
      inject_armed_q <= 1'b0;
      if (inject_armed_q) begin
        pending_flip_q[changed_way] <= 1'b1;
      end
    end
  end

  assign inject_parity_used = inject_armed_q;

  // The row and history registers load only at compare edges, so they sit
  // behind a clock gate instead of a wide enable.
  logic row_clk;

  llc_clock_gate u_row_gate (
    .clk     (clk),
    .en      (write_phase),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    pending_set_q    <= cmp_set;
    pending_row_q    <= new_row;
    changed_q        <= set_entry | clear_entry;
    history_set_q[0] <= cmp_set;
    history_tag_q[0] <= cmp_tag;
    history_set_q[1] <= history_set_q[0];
    history_tag_q[1] <= history_tag_q[0];
  end

`ifndef SYNTHESIS
  // No tag macro read and write in one cycle
  a_tag_phase: assert property (@(posedge clk) disable iff (!rst_n)
    !(read && write_phase));

  // A locked way is never allocated
  a_victim_unlocked: assert property (@(posedge clk) disable iff (!rst_n)
    fill_alloc |-> (victim_mask & cmp_locked) == '0);

  // At most one way hits
  a_one_hit: assert property (@(posedge clk) disable iff (!rst_n)
    reads_row |-> (way_match & (way_match - 1'b1)) == '0);
`endif

endmodule
