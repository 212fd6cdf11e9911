// ============================================================================
// llc_car_ctrl.sv : cache-as-RAM registers and sequencer
// ============================================================================

module llc_car_ctrl
  import llc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init_done,

  // Register writes
  input  logic                        base_write,
  input  logic                        ways_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CSR_DATA_W-1:0]       write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        base_reject,
  output logic                        ways_reject,
  output logic [24:0]                 car_base,
  output logic [WAYS-1:0]             car_ways,

  // State
  output logic                        busy,
  output logic                        enabling,
  output logic                        window_open,
  output logic [WAYS-1:0]             lock_ways,
  output logic [WAYS-1:0]             lock_pend,
  output logic [WAYS-1:0]             closing_ways,
  output logic [WAYS-1:0]             released_ways,

  // Copies for the banks, one per bank column
  output logic [BANKS/2-1:0][WAYS-1:0] column_lock_ways,
  output logic [BANKS/2-1:0][WAYS-1:0] column_lock_pend,
  output logic [BANKS/2-1:0][WAYS-1:0] column_car_mask,

  // Drain conditions
  input  logic [BANKS-1:0][WAYS-1:0]  resv_ways,
  input  logic                        window_miss,

  // Lookup slots
  output logic                        want,
  output logic [2:0]                  op,
  output logic [SET_W-1:0]            set,
  output logic [2:0]                  way,
  output logic [BANKS-1:0]            banks,
  output logic [1:0]                  lane,
  input  logic                        grant,
  input  logic                        res,
  input  logic [1:0]                  res_lane,
  input  logic [BANKS-1:0]            res_banks,
  input  logic [BANKS-1:0][2:0]       res_code,
  input  logic [BANKS-1:0][LB_W-1:0]  res_entry,

  // Flush writebacks leaving the slice
  input  logic [BANKS-1:0]            wb_done,
  input  logic [BANKS-1:0][LB_W-1:0]  wb_done_entry
);

  localparam int COLUMNS  = BANKS / 2;
  localparam int LANES    = 4;
  localparam int QUIET    = 32;
  localparam int QUIET_W  = $clog2(QUIET + 1);
  localparam int MAX_WAYS = 6;

  typedef enum logic [2:0] {
    PH_IDLE     = 3'd0,
    PH_EN_WAIT  = 3'd1,
    PH_EN_FLUSH = 3'd2,
    PH_EN_INIT  = 3'd3,
    PH_EN_DRAIN = 3'd4,
    PH_TD_FLUSH = 3'd5,
    PH_TD_DRAIN = 3'd6
  } phase_e;

  // ==========================================================================
  // Registers
  // ==========================================================================

  phase_e          phase_q;
  logic [24:0]     base_q;
  logic [WAYS-1:0] ways_q;
  logic [WAYS-1:0] lock_q;
  logic [WAYS-1:0] pend_q;
  logic [WAYS-1:0] closing_q;
  logic [WAYS-1:0] released_q;
  logic [WAYS-1:0] mask_q;

  logic [WAYS-1:0] new_ways;
  logic [3:0]      new_count;
  logic            enable_start;
  logic            teardown_start;

  assign new_ways = write_data[WAYS-1:0];

  always_comb begin
    new_count = '0;
    for (int bit_index = 0; bit_index < WAYS; bit_index++) begin
      new_count = new_count + 4'(new_ways[bit_index]);
    end
  end

  assign busy        = phase_q != PH_IDLE;
  assign base_reject = busy || lock_q != '0;
  assign ways_reject = busy || ((ways_q == '0) ? new_count > 4'(MAX_WAYS)
                                               : (new_ways & ~ways_q) != '0);

  assign enable_start   = ways_write && !ways_reject && ways_q == '0 && new_ways != '0;
  assign teardown_start = ways_write && !ways_reject && ways_q != '0 && new_ways != ways_q;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane l walks the sets whose low bits are l, so four sets are in flight
  // while earlier outcomes come back. A set is finished in a bank when the
  // bank answers HIT, and AGAIN repeats it.
  logic [LANES-1:0]            lane_flight_q;
  logic [LANES-1:0]            lane_finish_q;
  logic [LANES-1:0][3:0]       lane_set_q;
  logic [LANES-1:0][2:0]       lane_way_q;
  logic [LANES-1:0][BANKS-1:0] lane_done_q;
  logic                        pass_active;
  logic                        pass_init;
  logic                        pass_end;
  logic                        pass_start;
  logic [2:0]                  first_way;

  function automatic logic [3:0] next_way(input logic [WAYS-1:0] mask, input logic [2:0] after);
    logic [3:0] result;
    result = 4'b1000;
    for (int candidate = WAYS - 1; candidate >= 0; candidate--) begin
      if (mask[candidate] && 3'(candidate) > after) begin
        result = {1'b0, 3'(candidate)};
      end
    end
    return result;
  endfunction

  always_comb begin
    first_way = '0;
    for (int candidate = WAYS - 1; candidate >= 0; candidate--) begin
      if (pend_q[candidate]) begin
        first_way = 3'(candidate);
      end
    end
  end

  assign pass_active = phase_q == PH_EN_FLUSH || phase_q == PH_EN_INIT || phase_q == PH_TD_FLUSH;
  assign pass_init   = phase_q == PH_EN_INIT;
  assign pass_end    = pass_active && (&lane_finish_q) && lane_flight_q == '0;

  logic       want_next;
  logic [1:0] lane_next;

  always_comb begin
    want_next = 1'b0;
    lane_next = '0;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (pass_active && !lane_flight_q[index] && !lane_finish_q[index]) begin
        want_next = 1'b1;
        lane_next = 2'(index);
      end
    end
  end

  // The lookup request is registered, so the slot decision sees no lane
  // logic. Decisions come every second cycle, and the register loads at
  // the edge before each one from lanes that change only at a grant, at an
  // outcome or at a pass start. A lane freed at that very edge waits for
  // the next decision, and a pass start clears the request.
  logic                  want_q;
  logic [1:0]            lane_q;
  logic [2:0]            op_q;
  logic [SET_W-1:0]      set_q;
  logic [2:0]            way_q;
  logic [BANKS-1:0]      banks_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_q <= 1'b0;
    end else begin
      want_q <= want_next && !pass_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_q  <= lane_next;
    op_q    <= pass_init ? OP_CAR_INIT : OP_CAR_FLUSH;
    set_q   <= {lane_set_q[lane_next], lane_next};
    way_q   <= lane_way_q[lane_next];
    banks_q <= ~lane_done_q[lane_next];
  end

  assign want  = want_q;
  assign lane  = lane_q;
  assign op    = op_q;
  assign set   = set_q;
  assign way   = way_q;
  assign banks = banks_q;

  // Outcomes are registered before the lanes use them, so the banks' result
  // pins only reach a small register. A lane then frees one cycle later,
  // still before the next decision that could grant it again.
  logic                        done_q;
  logic [1:0]                  done_lane_q;
  logic [BANKS-1:0]            done_hit_q;
  logic [BANKS-1:0]            done_wb_q;
  logic [BANKS-1:0][LB_W-1:0]  done_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= res && !pass_start;
    end
  end

  always_ff @(posedge clk) begin
    done_lane_q  <= res_lane;
    done_entry_q <= res_entry;
    for (int bank = 0; bank < BANKS; bank++) begin
      done_hit_q[bank] <= res_banks[bank] && res_code[bank] == RES_HIT;
      done_wb_q[bank]  <= res_banks[bank] && res_code[bank] == RES_WB;
    end
  end

  // --------------------------------------------------------------------------
  // Flush writebacks in flight
  // --------------------------------------------------------------------------

  // A bank reallocates an entry only after its done, so a set and a clear
  // of one bit in the same cycle belong to different allocations. The set
  // wins.
  logic [BANKS-1:0][LB_ENTRIES-1:0] flush_pend_q;
  logic                             flush_pending;
  logic                             flush_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pend_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < LB_ENTRIES; entry++) begin
          if (done_q && done_wb_q[bank] && done_entry_q[bank] == LB_W'(entry)) begin
            flush_pend_q[bank][entry] <= 1'b1;
          end else if (wb_done[bank] && wb_done_entry[bank] == LB_W'(entry)) begin
            flush_pend_q[bank][entry] <= 1'b0;
          end
        end
      end
    end
  end

  // The drain phases see the pending bits through a register. A bit set
  // by the last outcome of a pass is set an edge before the pass ends, so
  // the register already shows it when a drain phase begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending_q <= 1'b0;
    end else begin
      flush_pending_q <= flush_pend_q != '0;
    end
  end

  assign flush_pending = flush_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      lane_flight_q <= '0;
      lane_finish_q <= '0;
      lane_set_q    <= '0;
      lane_done_q   <= '0;
      for (int index = 0; index < LANES; index++) begin
        lane_way_q[index] <= first_way;
      end
    end else begin
      for (int index = 0; index < LANES; index++) begin
        if (grant && lane == 2'(index)) begin
          lane_flight_q[index] <= 1'b1;
        end
        if (done_q && done_lane_q == 2'(index)) begin
          logic [BANKS-1:0] done;
          logic [3:0]       following;
          done = lane_done_q[index] | done_hit_q;
          following = next_way(pend_q, lane_way_q[index]);
          lane_flight_q[index] <= 1'b0;
          lane_done_q[index]   <= done;
          if (done == '1) begin
            lane_done_q[index] <= '0;
            if (pass_init && !following[3]) begin
              lane_way_q[index] <= following[2:0];
            end else begin
              lane_way_q[index] <= first_way;
              if (lane_set_q[index] == 4'hF) begin
                lane_finish_q[index] <= 1'b1;
              end else begin
                lane_set_q[index] <= lane_set_q[index] + 4'd1;
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The enable flushes only after the new ways have stayed unreserved, with
  // no window-line read outstanding, for QUIET cycles. A fill installs
  // within a few slots of its last beat, so no window line can still land
  // after its set is flushed.
  logic [QUIET_W-1:0] quiet_q;
  logic               drained;
  logic               closing_free;

  // Reservations of all banks, merged per way and registered before the
  // drain decisions, so the bank pins over the whole die reach only this
  // register. The view is one cycle old. That is safe, because lock-pending
  // ways and locked ways (closing ones too) are never chosen as victims, so
  // their reservations only clear.
  logic [WAYS-1:0] resv_union_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_union_q <= '0;
    end else begin
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        logic reserved;
        reserved = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          reserved = reserved | resv_ways[bank][way_index];
        end
        resv_union_q[way_index] <= reserved;
      end
    end
  end

  assign drained      = !window_miss && (resv_union_q & pend_q) == '0;
  assign closing_free = (resv_union_q & closing_q) == '0;

  assign pass_start = (phase_q == PH_EN_WAIT && quiet_q == QUIET_W'(QUIET))
                      || (phase_q == PH_EN_FLUSH && pass_end)
                      || teardown_start;

  // Next state of the sequence, shared by the registers and their column
  // copies below.
  phase_e             phase_next;
  logic [24:0]        base_next;
  logic [WAYS-1:0]    ways_next;
  logic [WAYS-1:0]    lock_next;
  logic [WAYS-1:0]    pend_next;
  logic [WAYS-1:0]    closing_next;
  logic [WAYS-1:0]    released_next;
  logic [WAYS-1:0]    mask_next;
  logic [QUIET_W-1:0] quiet_next;

  always_comb begin
    phase_next    = phase_q;
    base_next     = base_q;
    ways_next     = ways_q;
    lock_next     = lock_q;
    pend_next     = pend_q;
    closing_next  = closing_q;
    released_next = released_q;
    mask_next     = mask_q;
    quiet_next    = quiet_q;

    if (base_write && !base_reject) begin
      base_next = write_data[24:0];
    end

    case (phase_q)
      PH_IDLE: begin
        if (enable_start) begin
          phase_next    = PH_EN_WAIT;
          ways_next     = new_ways;
          pend_next     = new_ways;
          mask_next     = new_ways;
          released_next = '0;
          quiet_next    = '0;
        end else if (teardown_start) begin
          phase_next   = PH_TD_FLUSH;
          ways_next    = new_ways;
          closing_next = ways_q & ~new_ways;
          mask_next    = ways_q & ~new_ways;
        end
      end

      PH_EN_WAIT: begin
        if (!init_done || !drained) begin
          quiet_next = '0;
        end else if (quiet_q != QUIET_W'(QUIET)) begin
          quiet_next = quiet_q + 1'b1;
        end else begin
          phase_next = PH_EN_FLUSH;
        end
      end

      PH_EN_FLUSH: begin
        if (pass_end) begin
          phase_next = PH_EN_INIT;
        end
      end

      PH_EN_INIT: begin
        if (pass_end) begin
          phase_next = PH_EN_DRAIN;
        end
      end

      PH_EN_DRAIN: begin
        if (!flush_pending) begin
          phase_next = PH_IDLE;
          lock_next  = pend_q;
          pend_next  = '0;
          mask_next  = '0;
        end
      end

      PH_TD_FLUSH: begin
        if (pass_end) begin
          phase_next = PH_TD_DRAIN;
        end
      end

      PH_TD_DRAIN: begin
        if (closing_free && !flush_pending) begin
          phase_next    = PH_IDLE;
          lock_next     = lock_q & ~closing_q;
          released_next = ((lock_q & ~closing_q) == '0) ? '0 : released_q | closing_q;
          closing_next  = '0;
          mask_next     = '0;
        end
      end

      default: begin
        phase_next = PH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q    <= PH_IDLE;
      base_q     <= '0;
      ways_q     <= '0;
      lock_q     <= '0;
      pend_q     <= '0;
      closing_q  <= '0;
      released_q <= '0;
      mask_q     <= '0;
      quiet_q    <= '0;
    end else begin
      phase_q    <= phase_next;
      base_q     <= base_next;
      ways_q     <= ways_next;
      lock_q     <= lock_next;
      pend_q     <= pend_next;
      closing_q  <= closing_next;
      released_q <= released_next;
      mask_q     <= mask_next;
      quiet_q    <= quiet_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank column copies
  // --------------------------------------------------------------------------

  // The lock, pending and mask vectors reach both banks of a column from a
  // copy of their own, loaded with the same next state, so every copy
  // equals its register at every edge. One register for the whole die
  // crossed 850 um to the outer columns.
  logic [COLUMNS-1:0][WAYS-1:0] column_lock_q;
  logic [COLUMNS-1:0][WAYS-1:0] column_pend_q;
  logic [COLUMNS-1:0][WAYS-1:0] column_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_lock_q <= '0;
      column_pend_q <= '0;
      column_mask_q <= '0;
    end else begin
      column_lock_q <= {COLUMNS{lock_next}};
      column_pend_q <= {COLUMNS{pend_next}};
      column_mask_q <= {COLUMNS{mask_next}};
    end
  end

  assign column_lock_ways = column_lock_q;
  assign column_lock_pend = column_pend_q;
  assign column_car_mask  = column_mask_q;

  assign car_base      = base_q;
  assign car_ways      = ways_q;
  assign enabling      = pend_q != '0;
  assign window_open   = lock_q != '0;
  assign lock_ways     = lock_q;
  assign lock_pend     = pend_q;
  assign closing_ways  = closing_q;
  assign released_ways = released_q;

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
      assert ((lock_q & pend_q) == '0) else $error("way both locked and lock pending");
      if (res) begin
        assert (lane_flight_q[res_lane]) else $error("CAR outcome for a lane not in flight");
      end
    end
  end
`endif

endmodule
