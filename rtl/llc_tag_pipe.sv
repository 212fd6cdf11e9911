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
  input  logic                  read_lookup,
  input  logic [SET_W-1:0]      install_set,
  input  logic [SET_W-1:0]      lookup_set,

  input  logic                  cmp_lookup,
  input  logic                  cmp_install,
  input  lk_op_e                cmp_op,
  input  logic [SET_W-1:0]      cmp_set,
  input  logic [TAG_W-1:0]      cmp_tag,
  input  logic [1:0]            cmp_tag_parity,
  input  logic [SET_W-1:0]      match_set,
  input  logic [TAG_W-1:0]      match_tag,
  input  logic [2:0]            cmp_way,
  input  logic                  cmp_snooped,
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
  output logic [WAYS-1:0]       hit_ways,
  output logic                  take_hit,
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
  logic [ROW_W-1:0]   pending_base_q;
  logic [WAYS-1:0]    pending_set_entry_q;
  logic [WAYS-1:0]    pending_clear_entry_q;
  logic               pending_miss_q;
  logic [WAYS-1:0]    pending_victim_q;
  logic [WAYS-1:0]    pending_clear;
  logic [ENTRY_W-1:0] pending_entry_q;
  logic [ROW_W-1:0]   pending_row;
  logic [WAYS-1:0]    pending_flip_q;
  logic               macro_ce;
  logic               macro_we;
  logic [SET_W-1:0]   macro_addr;
  logic [ROW_W-1:0]   macro_wdata;
  logic [ROW_W-1:0]   macro_rdata;

  // Rows are read at the bank input edge, with the address taken straight
  // from the port cycle, and written in the compare cycles between reads.
  // The ports reach the address through one mux level: an idle read cycle
  // leaves the address unused, so lk_valid alone picks the lookup set.
  assign macro_we = write_phase;
  assign macro_ce = write_phase ? (sweep_q || pending_valid_q) : read;

  always_comb begin
    if (read_lookup && !write_phase) begin
      macro_addr = lookup_set;
    end else if (!write_phase) begin
      macro_addr = install_set;
    end else if (sweep_q) begin
      macro_addr = sweep_row_q;
    end else begin
      macro_addr = pending_set_q;
    end
  end

  // The pending row is kept as the row read plus the change masks of its op,
  // so that the compare cycle ends at a few mask registers. The masks are
  // applied here for the macro write and folded into the forwarding select
  // of the next lookup. The victim of a miss is cleared through its own mask.
  assign pending_clear = pending_clear_entry_q | (pending_miss_q ? pending_victim_q : '0);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (pending_set_entry_q[way]) begin
        pending_row[ENTRY_W*way +: ENTRY_W] = pending_entry_q;
      end else if (pending_clear[way]) begin
        pending_row[ENTRY_W*way +: ENTRY_W] = '0;
      end else begin
        pending_row[ENTRY_W*way +: ENTRY_W] = pending_base_q[ENTRY_W*way +: ENTRY_W];
      end
    end
  end

  always_comb begin
    macro_wdata = sweep_q ? '0 : pending_row;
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
  // Port cycle: forwarding select
  // ==========================================================================

  logic              forward_match;
  logic [2*WAYS-1:0] forward_new_q;
  logic [2*WAYS-1:0] forward_keep_q;
  logic [2*WAYS-1:0] macro_way_q;

  // The forwarding select is registered per half entry at the read edge and
  // already folds in the changes of the pending op, so each bit of the
  // compared row is one level of logic from its sources.
  assign forward_match = pending_valid_q && (read_lookup ? pending_set_q == lookup_set
                                                         : pending_set_q == install_set);

  // Loaded at every read edge, used only after a read
  always_ff @(posedge clk) begin
    if (!write_phase) begin
      for (int half = 0; half < 2*WAYS; half++) begin
        forward_new_q[half]  <= forward_match && pending_set_entry_q[half/2];
        forward_keep_q[half] <= forward_match && !pending_set_entry_q[half/2] && !pending_clear[half/2];
        macro_way_q[half]    <= !forward_match;
      end
    end
  end

  // ==========================================================================
  // Compare cycle: retry history match
  // ==========================================================================

  logic [1:0]        history_valid_q;
  logic [SET_W-1:0]  history_set_q [2];
  logic [TAG_W-1:0]  history_tag_q [2];
  logic              history_match;

  // Registers only, so the match is ready long before the macro data.
  always_comb begin
    history_match = 1'b0;
    for (int age = 0; age < 2; age++) begin
      if (history_valid_q[age] && history_set_q[age] == match_set
          && history_tag_q[age] == match_tag) begin
        history_match = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Compare cycle: row, parity and tag match
  // ==========================================================================

  logic [ROW_W-1:0]             row;
  logic [WAYS-1:0][ENTRY_W-1:0] entry;
  logic [WAYS-1:0][ENTRY_W-1:0] macro_entry;
  logic [WAYS-1:0][TAG_W-1:0]   way_tag;
  logic [WAYS-1:0]              way_dirty;
  logic [WAYS-1:0]              way_bad;
  logic [WAYS-1:0]              way_live;
  logic [WAYS-1:0]              way_match;
  logic [WAYS-1:0]              way_window;
  logic                         hit;
  logic                         hit_dirty;
  logic                         reads_row;

  always_comb begin
    for (int half = 0; half < 2*WAYS; half++) begin
      row[16*half +: 16] = ({16{forward_new_q[half]}} & pending_entry_q[16*(half%2) +: 16])
                           | ({16{forward_keep_q[half]}} & pending_base_q[16*half +: 16])
                           | ({16{macro_way_q[half]}} & macro_rdata[16*half +: 16]);
    end
  end

  assign entry       = row;
  assign macro_entry = macro_rdata;
  assign reads_row   = cmp_lookup || cmp_install;

  // A forwarded row was built here with good parity, so only the macro
  // output is checked, ahead of the forwarding mux.
  //
  // A way whose tag equals the op's tag has the tag parity of the op,
  // registered with the tag (bits 15:0, then 27:16). The hit therefore
  // checks only the parity and flag bits of the entry and leaves the full
  // parity tree to the victim and flush paths.
  logic [WAYS-1:0] way_bad_if_match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_tag[way]          = entry[way][TAG_W-1:0];
      way_dirty[way]        = entry[way][29];
      way_bad[way]          = macro_way_q[2*way]
                              && ((macro_entry[way][30] != ^macro_entry[way][15:0])
                                  || (macro_entry[way][31] != ^macro_entry[way][29:16]));
      way_bad_if_match[way] = macro_way_q[2*way]
                              && ((macro_entry[way][30] != cmp_tag_parity[0])
                                  || (macro_entry[way][31] != (^macro_entry[way][29:28] ^ cmp_tag_parity[1])));
      way_live[way]         = entry[way][28] && !way_bad[way];
      way_match[way]        = entry[way][28] && !way_bad_if_match[way] && !cmp_locked[way]
                              && way_tag[way] == cmp_tag;
      way_window[way]       = way_tag[way][TAG_W-1:3] == cmp_tag[TAG_W-1:3];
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

  // Way whose tag the writeback entry takes: the tree victim of a miss, the
  // flushed way of a CAR flush, none for a snoop (the snooped line)
  logic [WAYS-1:0] wb_source;

  always_comb begin
    wb_source = '0;
    if (ordinary) begin
      wb_source = tree_mask;
    end else if (cmp_op == OP_CAR_FLUSH) begin
      wb_source = flush_first;
    end
  end

  assign victim_dirty = !victim_invalid && way_dirty[tree_way];
  assign miss_ok      = victim_found && cmp_fill_free && (!victim_dirty || cmp_wb_free);

  // Data and touched ways, selected by op alone. They only count where the
  // outcome asks for a data access or a touch. The hit ways are handed over
  // apart, with take_hit choosing them after the registers, so the late hit
  // does not steer a mux here.
  assign hit_ways = way_match;
  assign take_hit = !cmp_install && (((cmp_op == OP_READ || cmp_op == OP_WRITE) && hit)
                                     || cmp_op == OP_SNP_CLEAN || cmp_op == OP_SNP_INV);

  always_comb begin
    if (cmp_install) begin
      data_ways  = way_mask;
      touch_ways = way_mask;
    end else begin
      case (cmp_op)
        OP_READ, OP_WRITE: begin
          data_ways  = tree_mask;
          touch_ways = victim_mask;
        end
        OP_SNP_CLEAN, OP_SNP_INV: begin
          data_ways  = '0;
          touch_ways = '0;
        end
        OP_CAR_FLUSH: begin
          data_ways  = flush_first;
          touch_ways = way_mask;
        end
        default: begin
          data_ways  = way_mask;
          touch_ways = way_mask;
        end
      endcase
    end
  end

  // New entry value for the op, from registers only
  always_comb begin
    if (cmp_install) begin
      new_entry = make_entry(1'b1, cmp_install_dirty, cmp_tag);
    end else begin
      case (cmp_op)
        OP_WRITE:     new_entry = make_entry(1'b1, 1'b1, cmp_tag);
        OP_SNP_CLEAN: new_entry = make_entry(1'b1, 1'b0, cmp_tag);
        // Window lines start dirty, so teardown writes every one back.
        OP_CAR_WRITE,
        OP_CAR_INIT:  new_entry = make_entry(1'b1, 1'b1, {cmp_tag[TAG_W-1:3], cmp_way});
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
    data_capture    = 1'b0;
    rsp_read        = 1'b0;
    rsp_write       = 1'b0;
    touch           = 1'b0;
    set_entry       = '0;
    clear_entry     = reads_row ? way_bad : '0;

    if (cmp_install) begin
      installed   = 1'b1;
      set_entry   = way_mask;
      data_access = 1'b1;
      data_write  = 1'b1;
      touch       = 1'b1;
    end else if (cmp_lookup) begin
      case (cmp_op)

        // Ordinary read and write
        OP_READ, OP_WRITE: begin
          if (cmp_fill_match || cmp_wb_match || history_match) begin
            res_code = RES_RETRY;
          end else if (hit) begin
            data_access = 1'b1;
            data_write  = cmp_op == OP_WRITE;
            rsp_read    = cmp_op == OP_READ;
            rsp_write   = cmp_op == OP_WRITE;
            touch       = 1'b1;
            if (cmp_op == OP_WRITE) begin
              set_entry = way_match;
            end
          end else if (cmp_snooped && cmp_op == OP_READ) begin
            // The top keeps a read of a line with an unanswered snoop until
            // the response, so its miss takes no fill entry meanwhile.
            res_code = RES_HELD;
          end else if (!miss_ok) begin
            res_code = RES_RETRY;
          end else begin
            res_code    = RES_MISS;
            res_entry   = cmp_fill_free_entry;
            res_rd      = cmp_op == OP_READ;
            fill_alloc  = 1'b1;
            touch       = 1'b1;
            if (victim_dirty) begin
              wb_alloc     = 1'b1;
              data_access  = 1'b1;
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
          data_access = 1'b1;
          data_write  = 1'b1;
          rsp_write   = 1'b1;
          set_entry   = way_mask;
        end

        OP_CAR_INIT: begin
          data_access = 1'b1;
          data_write  = 1'b1;
          set_entry   = way_mask;
        end

        // At most one dirty way per slot goes to a writeback entry. The
        // entry is reported with WB so that the sequencer can wait for its
        // done, and the set is repeated until it answers HIT.
        OP_CAR_FLUSH: begin
          clear_entry = clear_entry | (flush_ways & ~way_dirty);
          res_entry   = cmp_wb_free_entry;
          if ((|flush_dirty) && cmp_wb_free) begin
            res_code     = RES_WB;
            clear_entry  = clear_entry | flush_first;
            wb_alloc     = 1'b1;
            data_access  = 1'b1;
            data_capture = 1'b1;
          end else if (|flush_dirty) begin
            res_code = RES_AGAIN;
          end
        end

        default: ;
      endcase
    end
  end

  // The row goes back to the macro unless the op is known to leave it
  // alone. Writing an unchanged row is harmless and keeps the outcome logic
  // off this enable.
  assign row_write = cmp_install
                     || (cmp_lookup
                         && ((|way_bad)
                             || !((cmp_op == OP_READ && hit) || cmp_op == OP_CAR_READ
                                  || (cmp_op == OP_SNP_CLEAN && !hit_dirty)
                                  || (cmp_op == OP_SNP_INV && !hit))));

  // ==========================================================================
  // Pending row and history registers
  // ==========================================================================

  // A lookup's row is registered at its compare edge and written at the
  // next write-phase edge, two cycles later. The next lookup reads the
  // macro before that and takes the row from these registers.

  logic [2:0]       changed_way;
  logic [WAYS-1:0]  changed_ways;
  logic             inject_armed_q;

  assign changed_ways = pending_set_entry_q | pending_clear;

  always_comb begin
    changed_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (changed_ways[way]) begin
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
      history_valid_q[0] <= cmp_lookup && ordinary && (res_code == RES_RETRY || res_code == RES_HELD);
      history_valid_q[1] <= history_valid_q[0];
    end else begin
      inject_armed_q <= 1'b0;
      if (inject_armed_q && (|changed_ways)) begin
        pending_flip_q[changed_way] <= 1'b1;
      end
    end
  end

  assign inject_parity_used = inject_armed_q && (|changed_ways);

  // The row and history registers load only at compare edges, so they sit
  // behind a clock gate instead of a wide enable.
  logic            row_clk;
  logic [WAYS-1:0] wb_source_q;

  llc_clock_gate u_row_gate (
    .clk     (clk),
    .en      (write_phase),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    pending_set_q         <= cmp_set;
    pending_base_q        <= row;
    pending_set_entry_q   <= set_entry;
    pending_clear_entry_q <= clear_entry;
    pending_miss_q        <= fill_alloc;
    pending_victim_q      <= victim_mask;
    pending_entry_q       <= new_entry;
    wb_source_q           <= wb_source;
    history_set_q[0]      <= cmp_set;
    history_tag_q[0]      <= cmp_tag;
    history_set_q[1]      <= history_set_q[0];
    history_tag_q[1]      <= history_tag_q[0];
  end

  // The victim tag for the writeback entry is picked in the cycle after the
  // compare, from the registered row. The op's tag is still held there.
  always_comb begin
    wb_alloc_tag = cmp_tag;
    for (int way = 0; way < WAYS; way++) begin
      if (wb_source_q[way]) begin
        wb_alloc_tag = pending_base_q[ENTRY_W*way +: TAG_W];
      end
    end
  end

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

  // No tag macro read and write in one cycle
  a_tag_phase: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(read && write_phase));

  // A locked way is never allocated
  a_victim_unlocked: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fill_alloc |-> (victim_mask & cmp_locked) == '0);

  // Every change of the row is written back
  a_row_written: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ((|set_entry) || (|clear_entry) || fill_alloc) |-> row_write);

  // The short parity check agrees with the full one on a matching way
  a_match_parity: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    reads_row |-> (way_match & way_bad) == '0);

  // At most one way hits
  a_one_hit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    reads_row |-> (way_match & (way_match - 1'b1)) == '0);
`endif

endmodule
