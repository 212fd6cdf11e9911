// ============================================================================
// llc_snoop.sv : snoop queue, lookups and in-order responses
// ============================================================================

module llc_snoop
  import llc_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_next_n,
  input  logic                       init_done,

  // Snoop port
  input  logic                       snp_valid,
  output logic                       snp_ready,
  input  logic                       snp_op,
  input  logic [ADDR_W-1:0]          snp_addr,
  output logic                       snp_rsp_valid,
  input  logic                       snp_rsp_ready,
  output logic [1:0]                 snp_rsp_status,

  // Lookup slots
  output logic                       want,
  output logic [1:0]                 index,
  output logic                       op,
  output logic [ADDR_W-1:0]          addr,
  input  logic                       grant,
  input  logic                       res,
  input  logic [1:0]                 res_index,
  input  logic [2:0]                 res_code,
  input  logic [LB_W-1:0]            res_entry,
  input  logic [BANK_W-1:0]          res_bank,

  // Writeback completion
  input  logic [BANKS-1:0]           wb_done,
  input  logic [BANKS-1:0][LB_W-1:0] wb_done_entry,
  output logic [BANKS-1:0]           bank_busy,

  // Lines of snoops not yet answered at the port
  output logic [ENTRIES+1:0]             pend,
  output logic [ENTRIES+1:0][ADDR_W-1:0] pend_addr
);

  localparam int BACKOFF = 6;

  typedef enum logic [1:0] {
    ST_ISSUE  = 2'd0,
    ST_FLIGHT = 2'd1,
    ST_WB     = 2'd2,
    ST_DONE   = 2'd3
  } state_e;

  // ==========================================================================
  // Queue in snoop order
  // ==========================================================================

  logic [ENTRIES-1:0]             valid_q;
  state_e                         state_q [ENTRIES];
  logic [ENTRIES-1:0]             op_q;
  logic [ENTRIES-1:0][ADDR_W-1:0] addr_q;
  logic [ENTRIES-1:0][1:0]        status_q;
  logic [ENTRIES-1:0][BANK_W-1:0] wb_bank_q;
  logic [ENTRIES-1:0][LB_W-1:0]   wb_entry_q;
  logic [ENTRIES-1:0][2:0]        backoff_q;
  logic [1:0]                     head_q;
  logic [1:0]                     tail_q;
  logic [2:0]                     count_q;

  logic              snp_ready_q;
  logic              snp_take;
  logic              in_valid_q;
  logic              in_op_q;
  logic [ADDR_W-1:0] in_addr_q;
  logic              rsp_valid_q;
  logic [1:0]        rsp_status_q;
  logic [ADDR_W-1:0] rsp_addr_q;
  logic              rsp_load;
  logic [2:0]        count_next;

  // snp_ready comes straight from its register. The register is cleared
  // a cycle ahead from the next value of the reset, so it is low in every
  // cycle that ends with a reset edge.
  assign snp_ready = snp_ready_q;
  assign snp_take  = snp_valid && snp_ready;
  // The response register loads only while it is empty, so snp_rsp_ready
  // reaches only its valid register. Responses then leave at most every
  // second cycle, the rate at which lookup slots come.
  assign rsp_load  = valid_q[head_q] && state_q[head_q] == ST_DONE && !rsp_valid_q;
  assign count_next = count_q + 3'(in_valid_q) - 3'(rsp_load);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // A snoop is taken into a port register next to its pins and enters the
  // queue in the next cycle. It holds a queue place from its handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= snp_take;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_take) begin
      in_op_q   <= snp_op;
      in_addr_q <= snp_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate for the next lookup slot
  // --------------------------------------------------------------------------

  // A younger snoop of a line waits until the older one is answered. An
  // invalidating snoop behind a clean snoop that left a dirty line in a
  // writeback entry would otherwise meet that entry, answer from it and
  // leave the clean copy valid.
  // Entries of the same line are marked in a matrix when a snoop enters
  // the queue, so the candidate logic compares no addresses.
  logic [ENTRIES-1:0]              open;
  logic [ENTRIES-1:0][1:0]         age;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_line_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (in_valid_q && tail_q == 2'(entry)) begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry) begin
            same_line_q[entry][other] <= in_addr_q == addr_q[other];
            same_line_q[other][entry] <= in_addr_q == addr_q[other];
          end
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      age[entry] = 2'(entry) - head_q;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && valid_q[other] && age[other] < age[entry]
            && same_line_q[entry][other] && state_q[other] != ST_DONE) begin
          blocked = 1'b1;
        end
      end
      open[entry] = valid_q[entry] && state_q[entry] == ST_ISSUE && backoff_q[entry] == '0
                    && !blocked;
    end
  end

  // The candidate is registered at the edge before each decision. Only
  // new snoops, answers and backoff counts change in between, and none of
  // them turns the registered candidate into a wrong one.
  logic              pick_want;
  logic [1:0]        pick_index;
  logic              want_q;
  logic [1:0]        index_q;
  logic              op_sel_q;
  logic [ADDR_W-1:0] addr_sel_q;

  always_comb begin
    pick_want  = 1'b0;
    pick_index = '0;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      logic [1:0] slot;
      slot = head_q + 2'(step);
      if (open[slot]) begin
        pick_want  = 1'b1;
        pick_index = slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_q <= 1'b0;
    end else begin
      want_q <= pick_want;
    end
  end

  always_ff @(posedge clk) begin
    index_q    <= pick_index;
    op_sel_q   <= op_q[pick_index];
    addr_sel_q <= addr_q[pick_index];
  end

  assign want  = want_q;
  assign index = index_q;
  assign op    = op_sel_q;
  assign addr  = addr_sel_q;

  // --------------------------------------------------------------------------
  // Outcome register
  // --------------------------------------------------------------------------

  // The slot outcome comes from the result pins of the banks over the whole
  // die, so it is registered before the entries use it. A snoop then stays
  // in flight one cycle longer, which also holds back a writeback done of
  // its bank for that cycle, and their order is kept.
  logic              res_q;
  logic [1:0]        res_index_q;
  logic [2:0]        res_code_q;
  logic [LB_W-1:0]   res_entry_q;
  logic [BANK_W-1:0] res_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_q <= 1'b0;
    end else begin
      res_q <= res;
    end
  end

  always_ff @(posedge clk) begin
    res_index_q <= res_index;
    res_code_q  <= res_code;
    res_entry_q <= res_entry;
    res_bank_q  <= res_bank;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= '0;
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
      snp_ready_q <= 1'b0;
      backoff_q   <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state_q[entry] <= ST_ISSUE;
      end
    end else begin
      count_q     <= count_next;
      snp_ready_q <= rst_next_n && init_done
                     && (snp_take ? count_next < 3'(ENTRIES - 1) : count_next < 3'(ENTRIES));
      if (in_valid_q) begin
        tail_q <= tail_q + 2'd1;
      end
      if (rsp_load) begin
        head_q <= head_q + 2'd1;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (backoff_q[entry] != '0) begin
          backoff_q[entry] <= backoff_q[entry] - 3'd1;
        end

        if (rsp_load && head_q == 2'(entry)) begin
          valid_q[entry] <= 1'b0;
        end
        if (in_valid_q && tail_q == 2'(entry)) begin
          valid_q[entry]   <= 1'b1;
          state_q[entry]   <= ST_ISSUE;
          backoff_q[entry] <= '0;
        end

        if (grant && index == 2'(entry)) begin
          state_q[entry] <= ST_FLIGHT;
        end

        if (res_q && res_index_q == 2'(entry)) begin
          case (res_code_q)
            RES_HIT: begin
              state_q[entry]  <= ST_DONE;
              status_q[entry] <= SNP_CLEAN;
            end
            RES_WB: begin
              state_q[entry] <= ST_WB;
            end
            RES_RETRY: begin
              state_q[entry]   <= ST_ISSUE;
              backoff_q[entry] <= 3'(BACKOFF);
            end
            default: begin
              state_q[entry]  <= ST_DONE;
              status_q[entry] <= SNP_ABSENT;
            end
          endcase
        end

        if (valid_q[entry] && state_q[entry] == ST_WB && wb_done[wb_bank_q[entry]]
            && wb_done_entry[wb_bank_q[entry]] == wb_entry_q[entry]) begin
          state_q[entry]  <= ST_DONE;
          status_q[entry] <= SNP_DIRTY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (in_valid_q && tail_q == 2'(entry)) begin
        op_q[entry]   <= in_op_q;
        addr_q[entry] <= in_addr_q;
      end
      if (res_q && res_index_q == 2'(entry)) begin
        wb_bank_q[entry]  <= res_bank_q;
        wb_entry_q[entry] <= res_entry_q;
      end
    end
  end

  // A writeback done for a bank waits while a snoop of that bank is between
  // grant and outcome, so the snoop knows whether the done came before or
  // after its compare.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_busy[bank] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (valid_q[entry] && state_q[entry] == ST_FLIGHT
            && addr_q[entry][BANK_W-1:0] == BANK_W'(bank)) begin
          bank_busy[bank] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Response port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q  <= 1'b0;
      rsp_status_q <= SNP_ABSENT;
    end else if (rsp_load) begin
      rsp_valid_q  <= 1'b1;
      rsp_status_q <= status_q[head_q];
    end else if (snp_rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_addr_q <= addr_q[head_q];
    end
  end

  assign pend      = {in_valid_q, rsp_valid_q, valid_q};
  assign pend_addr = {in_addr_q, rsp_addr_q, addr_q};

  assign snp_rsp_valid  = rsp_valid_q;
  assign snp_rsp_status = rsp_status_q;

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
    if (reset_seen && rst_n && res_q) begin
      assert (valid_q[res_index_q] && state_q[res_index_q] == ST_FLIGHT)
        else $error("snoop outcome for a snoop not in flight");
      assert (res_code_q == RES_HIT || res_code_q == RES_WB || res_code_q == RES_RETRY
              || res_code_q == RES_ABSENT)
        else $error("unexpected snoop outcome");
    end
  end
`endif

endmodule
