// ============================================================================
// llc_issue.sv : request port, slot arbiter and lookup issue
// ============================================================================

module llc_issue
  import llc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_next_n,

  // Request port
  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic                            req_op,
  input  logic [ID_W-1:0]                 req_id,
  input  logic [ADDR_W-1:0]               req_addr,
  input  logic [BEAT_W-1:0]               req_wdata,
  input  logic                            req_last,

  // Bank state
  input  logic [BANKS-1:0]                bank_init_done,
  input  logic [BANKS-1:0]                bank_hold,
  input  logic [BANKS-1:0]                bank_fwd_req,
  input  logic [BANKS-1:0]                wb_done_waiting,
  output logic                            init_done,

  // Lookup fan-out
  output logic [BANKS/2-1:0]              bank_slot,
  output logic [BANKS-1:0]                lk_valid,
  output logic [BANKS/2-1:0][2:0]         lk_op,
  output logic [BANKS/2-1:0][SET_W-1:0]   lk_set,
  output logic [BANKS/2-1:0][TAG_W-1:0]   lk_tag,
  output logic [BANKS/2-1:0][2:0]         lk_way,
  output logic [BANKS/2-1:0]              lk_snooped,
  output logic [BANKS/2-1:0][ID_W-1:0]    lk_id,
  output logic [BANKS/2-1:0][BEAT_W-1:0]  lk_wdata,
  output logic [BEAT_W-1:0]               port_wdata,
  output logic [BANKS-1:0]                fwd_grant,

  // Lookup outcomes
  input  logic [BANKS-1:0]                res_valid,
  input  logic [BANKS-1:0][2:0]           res_code,
  input  logic [BANKS-1:0][LB_W-1:0]      res_entry,
  input  logic [BANKS-1:0]                res_rd,

  // CAR window state
  input  logic [24:0]                     car_base,
  output logic [24:0]                     window_base,
  input  logic                            car_enabling,
  input  logic [WAYS-1:0]                 lock_ways,
  input  logic [WAYS-1:0]                 closing_ways,
  input  logic [WAYS-1:0]                 released_ways,

  // CAR sequencer
  input  logic                            car_want,
  input  logic [2:0]                      car_op,
  input  logic [SET_W-1:0]                car_set,
  input  logic [2:0]                      car_way,
  input  logic [BANKS-1:0]                car_banks,
  input  logic [1:0]                      car_lane,
  output logic                            car_grant,
  output logic                            car_res,
  output logic [1:0]                      car_res_lane,
  output logic [BANKS-1:0]                car_res_banks,

  // Snoop queue
  input  logic                            snoop_want,
  input  logic [1:0]                      snoop_index,
  input  logic                            snoop_op,
  input  logic [ADDR_W-1:0]               snoop_addr,
  output logic                            snoop_grant,
  output logic                            snoop_res,
  output logic [1:0]                      snoop_res_index,

  // Request buffer and retry queue
  output logic [ADDR_W-1:0]               check_addr,
  input  logic                            check_waiting,
  input  logic                            check_snooped,
  input  logic [2:0]                      entries_free,
  input  logic [1:0]                      alloc_index,
  output logic                            alloc,
  output logic                            alloc_wait,
  output logic                            alloc_op,
  output logic [ID_W-1:0]                 alloc_id,
  output logic [ADDR_W-1:0]               alloc_addr,

  input  logic                            retry_want,
  input  logic [1:0]                      retry_index,
  input  logic                            retry_op,
  input  logic [ID_W-1:0]                 retry_id,
  input  logic [ADDR_W-1:0]               retry_addr,
  input  logic [LINE_W-1:0]               retry_wdata,
  output logic                            retry_grant,
  output logic [1:0]                      retry_sel,
  output logic [BEAT_W/32-1:0][1:0]       retry_data_sel,
  output logic                            reissue_abort,
  output logic                            reissue_error,
  input  logic                            reissue_snooped,

  output logic                            core_res,
  output logic [1:0]                      core_res_index,

  // Outcome of the single bank addressed in a slot
  output logic [2:0]                      slot_res_code,
  output logic [LB_W-1:0]                 slot_res_entry,
  output logic                            slot_res_rd,
  output logic [BANK_W-1:0]               slot_res_bank,

  // Return path
  output logic                            slot_load,
  output logic                            slot_credit,
  output logic                            slot_error,
  output logic                            slot_error_read,
  output logic [ID_W-1:0]                 slot_error_id,
  output logic                            credit_take,
  input  logic                            credit_ok
);

  localparam int MASK_DECISIONS = 2;
  localparam int COLUMNS        = BANKS / 2;

  typedef enum logic [1:0] {
    CLASS_ORDINARY = 2'd0,
    CLASS_CAR      = 2'd1,
    CLASS_ERROR    = 2'd2,
    CLASS_HOLD     = 2'd3
  } window_class_e;

  typedef enum logic [1:0] {
    SRC_NONE  = 2'd0,
    SRC_CORE  = 2'd1,
    SRC_SNOOP = 2'd2,
    SRC_CAR   = 2'd3
  } source_e;

  function automatic window_class_e classify(
    input logic            window,
    input logic [2:0]      way,
    input logic            enabling,
    input logic [WAYS-1:0] locked,
    input logic [WAYS-1:0] closing,
    input logic [WAYS-1:0] released
  );
    if (!window) begin
      return CLASS_ORDINARY;
    end else if (enabling) begin
      return CLASS_HOLD;
    end else if (locked == '0) begin
      return CLASS_ORDINARY;
    end else if (closing[way]) begin
      return CLASS_HOLD;
    end else if (locked[way]) begin
      return CLASS_CAR;
    end else if (released[way]) begin
      return CLASS_ORDINARY;
    end
    return CLASS_ERROR;
  endfunction

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------

  // slot_q is 1 in the cycle before a bank input edge. Decisions and issue
  // register loads happen at the edges that end the other cycles.
  logic slot_q;
  logic decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  assign decide = !slot_q;

  // --------------------------------------------------------------------------
  // Bank state registers
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] init_q;
  logic             init_all_q;
  logic [BANKS-1:0] hold_q;
  logic [BANKS-1:0] fwd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_q     <= '0;
      init_all_q <= 1'b0;
      hold_q     <= '0;
      fwd_q      <= '0;
    end else begin
      init_q     <= bank_init_done;
      init_all_q <= &init_q;
      hold_q     <= bank_hold;
      fwd_q      <= bank_fwd_req;
    end
  end

  assign init_done = init_all_q;

  // --------------------------------------------------------------------------
  // Window base copy
  // --------------------------------------------------------------------------

  // The window checks compare with a copy of the CAR base next to the
  // request port, one cycle behind the CAR register. The base changes only
  // while no way is locked and no sequence runs, and then every access is
  // an ordinary line whatever the window match, so the late copy never
  // changes a class.
  // The request port's own match takes a second copy, which feeds nothing
  // else and can stand at the port.
  logic [24:0] base_q;
  logic [24:0] port_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q      <= '0;
      port_base_q <= '0;
    end else begin
      base_q      <= car_base;
      port_base_q <= car_base;
    end
  end

  assign window_base = base_q;

  // --------------------------------------------------------------------------
  // Request port register
  // --------------------------------------------------------------------------

  logic              req_ready_q;
  logic              req_take;
  logic              beat1_due_q;
  logic              new_valid_q;
  logic              new_op_q;
  logic [ID_W-1:0]   new_id_q;
  logic [ADDR_W-1:0] new_addr_q;
  logic [BEAT_W-1:0] port_wdata_q;
  logic              new_window_q;
  window_class_e     new_class_q;
  logic              grant_new;

  // req_ready comes straight from its register. The register is cleared a
  // cycle ahead from the next value of the reset, so it is low in every
  // cycle that ends with a reset edge.
  assign req_ready = req_ready_q;
  assign req_take  = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      beat1_due_q <= 1'b0;
      new_valid_q <= 1'b0;
    end else begin
      beat1_due_q <= req_take && !beat1_due_q && req_op && !req_last;
      new_valid_q <= req_take && !beat1_due_q;
      req_ready_q <= rst_next_n && ((decide && grant_new)
                                    || (req_take && !beat1_due_q && req_op && !req_last));
    end
  end

  // The class that a window line of each way would have is registered, so
  // the port register picks it with the way bits alone. The CAR state is
  // then one cycle older at issue, which is safe for the reason given at
  // the re-issue class below.
  window_class_e [WAYS-1:0] way_class_q;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      way_class_q[way] <= classify(1'b1, 3'(way), car_enabling, lock_ways, closing_ways,
                                   released_ways);
    end
  end

  // The port registers load in every cycle, so req_valid reaches none of
  // their enables. Their contents are used only in the cycle after a
  // handshake (new_valid_q), and write beat 1 always follows beat 0 at the
  // next edge.
  always_ff @(posedge clk) begin
    new_op_q     <= req_op;
    new_id_q     <= req_id;
    new_addr_q   <= req_addr;
    new_window_q <= req_addr[ADDR_W-1:12] == port_base_q;
    new_class_q  <= way_class_q[req_addr[11:9]];
    port_wdata_q <= req_wdata;
  end

  assign check_addr = req_addr;

  // --------------------------------------------------------------------------
  // Slot arbiter
  // --------------------------------------------------------------------------

  // After a forward grant or an empty slot given for a hold, the bank's
  // registered request stays high for two more decisions. It is masked
  // then, to avoid a second grant for the same request.
  logic [BANKS-1:0][MASK_DECISIONS-1:0] fwd_mask_q;
  logic [BANKS-1:0][MASK_DECISIONS-1:0] hold_mask_q;
  logic [BANKS-1:0]                     fwd_live;
  logic [BANKS-1:0]                     hold_live;
  logic [BANK_W-1:0]                    fwd_last_q;
  logic                                 fwd_pick;
  logic [BANK_W-1:0]                    fwd_bank;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fwd_live[bank]  = fwd_q[bank] && fwd_mask_q[bank] == '0;
      hold_live[bank] = hold_q[bank] && hold_mask_q[bank] == '0;
    end
  end

  always_comb begin
    fwd_pick = 1'b0;
    fwd_bank = '0;
    for (int step = BANKS; step >= 1; step--) begin
      logic [BANK_W-1:0] bank;
      bank = fwd_last_q + BANK_W'(step);
      if (fwd_live[bank]) begin
        fwd_pick = 1'b1;
        fwd_bank = bank;
      end
    end
  end

  logic                    granted_snoop_q;
  logic                    granted_retry_q;
  logic                    granted_car_q;
  logic                    granted_credit_q;
  logic [BANKS-1:0]        granted_fwd_q;
  logic [1:0]              granted_index_q;
  logic [1:0]              grant_index;
  logic                    granted_op_q;
  logic [ID_W-1:0]         granted_id_q;
  logic [ADDR_W-1:0]       granted_addr_q;
  logic [2:0]              granted_car_op_q;
  logic [SET_W-1:0]        granted_car_set_q;
  logic [2:0]              granted_car_way_q;
  logic [BANKS-1:0]        granted_car_banks_q;
  logic [24:0]             granted_car_base_q;

  logic             pending_new_q;
  logic             room;
  logic             new_possible;
  logic             car_yield;
  logic             want_fwd;
  logic             grant_snoop;
  logic             grant_fwd;
  logic             grant_retry;
  logic             grant_car;
  logic [BANKS-1:0] car_open_banks;

  assign room           = entries_free > 3'(pending_new_q);
  assign car_open_banks = car_banks & ~hold_live;

  assign want_fwd    = fwd_pick && credit_ok;
  assign grant_snoop = snoop_want && !hold_live[snoop_addr[BANK_W-1:0]]
                       && !wb_done_waiting[snoop_addr[BANK_W-1:0]];
  assign grant_fwd   = want_fwd;
  assign grant_retry = !grant_snoop && !want_fwd && retry_want && credit_ok
                       && !hold_live[retry_addr[BANK_W-1:0]];
  assign new_possible = !grant_snoop && !want_fwd && !grant_retry
                        && init_all_q && hold_live == '0 && credit_ok && room;

  // A CAR sequence gives every second slot to a waiting request, so
  // ordinary traffic keeps moving during enable and teardown. A request
  // waits when it was presented and not taken at the edge before, so the
  // decision sees no port input.
  logic req_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_wait_q <= 1'b0;
    end else begin
      req_wait_q <= req_valid && !req_take;
    end
  end

  assign car_yield   = granted_car_q && new_possible && req_wait_q;
  assign grant_car   = !grant_snoop && !grant_retry && car_want && car_open_banks != '0
                       && !car_yield;
  assign grant_new   = new_possible && !grant_car;

  assign credit_take     = decide && (grant_fwd || grant_retry || grant_new);
  assign snoop_grant     = decide && grant_snoop;
  assign retry_grant     = decide && grant_retry;
  assign car_grant       = decide && grant_car;

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_snoop_q  <= 1'b0;
      granted_retry_q  <= 1'b0;
      granted_car_q    <= 1'b0;
      granted_credit_q <= 1'b0;
      granted_fwd_q    <= '0;
      pending_new_q    <= 1'b0;
      fwd_mask_q       <= '0;
      hold_mask_q      <= '0;
      fwd_last_q       <= '0;
    end else if (decide) begin
      granted_snoop_q  <= grant_snoop;
      granted_retry_q  <= grant_retry;
      granted_car_q    <= grant_car;
      granted_credit_q <= grant_fwd || grant_retry || grant_new;
      pending_new_q    <= grant_new;
      for (int bank = 0; bank < BANKS; bank++) begin
        granted_fwd_q[bank] <= grant_fwd && fwd_bank == BANK_W'(bank);
        fwd_mask_q[bank]    <= {fwd_mask_q[bank][MASK_DECISIONS-2:0],
                                grant_fwd && fwd_bank == BANK_W'(bank)};
        hold_mask_q[bank]   <= {hold_mask_q[bank][MASK_DECISIONS-2:0], hold_live[bank]};
      end
      if (grant_fwd) begin
        fwd_last_q <= fwd_bank;
      end
    end
  end

  always_comb begin
    grant_index = granted_index_q;
    if (grant_snoop) begin
      grant_index = snoop_index;
    end else if (grant_retry) begin
      grant_index = retry_index;
    end else if (grant_car) begin
      grant_index = car_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      granted_index_q <= grant_index;
      if (grant_snoop) begin
        granted_op_q    <= snoop_op;
        granted_addr_q  <= snoop_addr;
      end else if (grant_retry) begin
        granted_op_q    <= retry_op;
        granted_id_q    <= retry_id;
        granted_addr_q  <= retry_addr;
      end else if (grant_car) begin
        granted_car_op_q    <= car_op;
        granted_car_set_q   <= car_set;
        granted_car_way_q   <= car_way;
        granted_car_banks_q <= car_open_banks;
        granted_car_base_q  <= base_q;
      end
    end
  end

  assign retry_sel = granted_index_q;

  localparam int WDATA_LANE  = 32;
  localparam int WDATA_LANES = BEAT_W / WDATA_LANE;

  // The request buffer's data select is kept once for each 32 bits of a
  // beat, so that it does not fan out over the whole buffer. It takes the
  // retry candidate at every decision, granted or not, because the data
  // are only used after a retry grant, and so the grant logic stays out
  // of its path.
  logic [WDATA_LANES-1:0][1:0] retry_data_sel_q;

  always_ff @(posedge clk) begin
    if (decide) begin
      retry_data_sel_q <= {WDATA_LANES{retry_index}};
    end
  end

  assign retry_data_sel = retry_data_sel_q;

  // Window class of a re-issued request, taken in the cycle after its grant.
  // The CAR state can be one cycle old at issue. That is safe, because a
  // change of it either holds window lines or starts a flush that comes
  // after any lookup already issued.
  window_class_e retry_class_q;

  always_ff @(posedge clk) begin
    retry_class_q <= classify(granted_addr_q[ADDR_W-1:12] == base_q, granted_addr_q[11:9],
                              car_enabling, lock_ways, closing_ways, released_ways);
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  window_class_e new_class;
  window_class_e retry_class;
  logic          issue_new;
  logic          issue_retry;
  logic          new_waits;

  // The port register holds the window match and the class that a window
  // line would have, each a few gates from the pins, and they are joined
  // here.
  assign new_class   = new_window_q ? new_class_q : CLASS_ORDINARY;
  assign retry_class = retry_class_q;
  assign new_waits   = check_waiting || new_class == CLASS_HOLD;

  assign issue_new   = decide && new_valid_q && new_class != CLASS_ERROR && !new_waits;
  assign issue_retry = decide && granted_retry_q && retry_class != CLASS_HOLD
                       && retry_class != CLASS_ERROR;

  assign alloc       = decide && new_valid_q && new_class != CLASS_ERROR;
  assign alloc_wait  = new_waits;
  assign alloc_op    = new_op_q;
  assign alloc_id    = new_id_q;
  assign alloc_addr  = new_addr_q;

  assign reissue_abort = decide && granted_retry_q && retry_class == CLASS_HOLD;
  assign reissue_error = decide && granted_retry_q && retry_class == CLASS_ERROR;

  function automatic logic [2:0] core_op(input logic write, input window_class_e kind);
    if (kind == CLASS_CAR) begin
      return write ? OP_CAR_WRITE : OP_CAR_READ;
    end
    return write ? OP_WRITE : OP_READ;
  endfunction

  // Lookup registers
  logic [BANKS-1:0]  lk_valid_q;
  logic [BANKS-1:0]  fwd_grant_q;
  logic [2:0]        lk_op_next;
  logic [SET_W-1:0]  lk_set_next;
  logic [TAG_W-1:0]  lk_tag_next;
  logic              lk_way_load;
  logic [2:0]        lk_way_next;
  logic              lk_snooped_next;
  logic              lk_id_load;
  logic [ID_W-1:0]   lk_id_next;

  // Banks addressed in this slot
  logic [BANKS-1:0] issue_banks;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (granted_snoop_q || issue_retry) begin
        issue_banks[bank] = granted_addr_q[BANK_W-1:0] == BANK_W'(bank);
      end else if (granted_car_q) begin
        issue_banks[bank] = granted_car_banks_q[bank];
      end else begin
        issue_banks[bank] = issue_new && new_addr_q[BANK_W-1:0] == BANK_W'(bank);
      end
    end
  end

  // A core lookup is flagged when a snoop of its line is unanswered, and
  // its bank then holds a read miss rather than give it a fill entry. A
  // re-issue takes the entry's registered match, a new request the match
  // made at its handshake.
  always_comb begin
    lk_way_load     = 1'b1;
    lk_id_load      = 1'b1;
    lk_set_next     = granted_addr_q[BANK_W +: SET_W];
    lk_tag_next     = granted_addr_q[ADDR_W-1 -: TAG_W];
    lk_way_next     = granted_addr_q[11:9];
    lk_id_next      = granted_id_q;
    lk_snooped_next = 1'b0;
    if (granted_snoop_q) begin
      lk_op_next  = granted_op_q ? OP_SNP_INV : OP_SNP_CLEAN;
      lk_way_load = 1'b0;
      lk_id_load  = 1'b0;
    end else if (granted_retry_q) begin
      lk_op_next      = core_op(granted_op_q, retry_class);
      lk_snooped_next = reissue_snooped;
    end else if (granted_car_q) begin
      lk_op_next  = granted_car_op_q;
      lk_set_next = granted_car_set_q;
      lk_tag_next = {granted_car_base_q, 3'b000};
      lk_way_next = granted_car_way_q;
      lk_id_load  = 1'b0;
    end else begin
      lk_op_next      = core_op(new_op_q, new_class);
      lk_set_next     = new_addr_q[BANK_W +: SET_W];
      lk_tag_next     = new_addr_q[ADDR_W-1 -: TAG_W];
      lk_way_next     = new_addr_q[11:9];
      lk_id_next      = new_id_q;
      lk_snooped_next = check_snooped;
    end
  end

  // Each bank column has its own copy of the core reset, loaded from the
  // next value like the unit's copy, for the registers placed under it.
  logic [COLUMNS-1:0] column_rst_n;

  always_ff @(posedge clk) begin
    column_rst_n <= {COLUMNS{rst_next_n}};
  end

  // The lookup fields are sent from one copy per bank column, placed under
  // the column, because lk_set goes straight to the tag macro inside the
  // bank. Each copy keeps its own slot toggle as the load enable, and the
  // valids and forward grants of the column's two banks stand with it.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_lookup
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    logic column_slot_q;

    always_ff @(posedge clk) begin
      if (!column_rst_n[column]) begin
        column_slot_q <= 1'b0;
      end else begin
        column_slot_q <= !column_slot_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[column] || column_slot_q) begin
        lk_valid_q[NORTH]  <= 1'b0;
        lk_valid_q[SOUTH]  <= 1'b0;
        fwd_grant_q[NORTH] <= 1'b0;
        fwd_grant_q[SOUTH] <= 1'b0;
      end else begin
        lk_valid_q[NORTH]  <= issue_banks[NORTH];
        lk_valid_q[SOUTH]  <= issue_banks[SOUTH];
        fwd_grant_q[NORTH] <= granted_fwd_q[NORTH];
        fwd_grant_q[SOUTH] <= granted_fwd_q[SOUTH];
      end
    end

    always_ff @(posedge clk) begin
      if (!column_slot_q) begin
        lk_op[column]      <= lk_op_next;
        lk_set[column]     <= lk_set_next;
        lk_tag[column]     <= lk_tag_next;
        lk_snooped[column] <= lk_snooped_next;
        if (lk_way_load) begin
          lk_way[column] <= lk_way_next;
        end
        if (lk_id_load) begin
          lk_id[column] <= lk_id_next;
        end
      end
    end

    assign bank_slot[column] = column_slot_q;
  end

  // Write data: beat 0 with the lookup, beat 1 in the next cycle. A
  // re-issued write is staged a cycle ahead from the request buffer, beat 0
  // in the cycle after the grant and beat 1 in the cycle after that. Both
  // selects come straight from registers, because each drives 256 bits.
  logic [WDATA_LANES-1:0] retry_high_q;
  logic [BEAT_W-1:0]      retry_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_high_q <= '0;
    end else begin
      retry_high_q <= {WDATA_LANES{slot_q && granted_retry_q}};
    end
  end

  for (genvar lane = 0; lane < WDATA_LANES; lane++) begin : g_retry_beat
    always_ff @(posedge clk) begin
      retry_beat_q[WDATA_LANE*lane +: WDATA_LANE] <= retry_high_q[lane]
          ? retry_wdata[BEAT_W + WDATA_LANE*lane +: WDATA_LANE]
          : retry_wdata[WDATA_LANE*lane +: WDATA_LANE];
    end
  end

  // The retry or port beat is chosen once, next to the port and retry
  // registers, so that a single 256-bit beat runs along the spine to the
  // copies. One copy of the write data per bank column, each placed under
  // its column, reaches both banks of its column in the bank input cycle.
  // The select is kept once for every 32 bits, so that no select register
  // fans out over the whole beat.
  logic [WDATA_LANES-1:0] retry_lane_q;
  logic [BEAT_W-1:0]      wdata_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_lane_q <= '0;
    end else begin
      retry_lane_q <= {WDATA_LANES{granted_retry_q}};
    end
  end

  for (genvar lane = 0; lane < WDATA_LANES; lane++) begin : g_wdata_lane
    assign wdata_next[WDATA_LANE*lane +: WDATA_LANE] = retry_lane_q[lane]
        ? retry_beat_q[WDATA_LANE*lane +: WDATA_LANE]
        : port_wdata_q[WDATA_LANE*lane +: WDATA_LANE];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_wdata
    always_ff @(posedge clk) begin
      lk_wdata[column] <= wdata_next;
    end
  end

  assign lk_valid   = lk_valid_q;
  assign fwd_grant  = fwd_grant_q;
  assign port_wdata = port_wdata_q;

  // --------------------------------------------------------------------------
  // Return slot record
  // --------------------------------------------------------------------------

  logic new_error;
  logic retry_error;

  assign new_error   = new_valid_q && new_class == CLASS_ERROR;
  assign retry_error = granted_retry_q && retry_class == CLASS_ERROR;

  assign slot_load       = decide;
  assign slot_credit     = granted_credit_q;
  assign slot_error      = new_error || retry_error;
  assign slot_error_read = retry_error ? !granted_op_q : !new_op_q;
  assign slot_error_id   = retry_error ? granted_id_q : new_id_q;

  // --------------------------------------------------------------------------
  // Outcome tracking
  // --------------------------------------------------------------------------

  // The last stage of the record lines up with the banks' compare registers
  localparam int TRACK = 4;

  source_e          track_source_q [TRACK];
  logic [1:0]       track_index_q  [TRACK];
  logic [BANKS-1:0] track_banks_q  [TRACK];

  source_e          issue_source;
  logic [1:0]       issue_index;

  always_comb begin
    issue_source = SRC_NONE;
    issue_index  = granted_index_q;
    if (granted_snoop_q) begin
      issue_source = SRC_SNOOP;
    end else if (issue_retry) begin
      issue_source = SRC_CORE;
    end else if (granted_car_q) begin
      issue_source = SRC_CAR;
    end else if (issue_new) begin
      issue_source = SRC_CORE;
      issue_index  = alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TRACK; stage++) begin
        track_source_q[stage] <= SRC_NONE;
        track_index_q[stage]  <= '0;
        track_banks_q[stage]  <= '0;
      end
    end else begin
      track_source_q[0] <= decide ? issue_source : SRC_NONE;
      track_index_q[0]  <= issue_index;
      track_banks_q[0]  <= decide ? issue_banks : '0;
      for (int stage = 1; stage < TRACK; stage++) begin
        track_source_q[stage] <= track_source_q[stage - 1];
        track_index_q[stage]  <= track_index_q[stage - 1];
        track_banks_q[stage]  <= track_banks_q[stage - 1];
      end
    end
  end

  source_e          done_source;
  logic [BANKS-1:0] done_banks;

  assign done_source = track_source_q[TRACK-1];
  assign done_banks  = track_banks_q[TRACK-1];

  always_comb begin
    slot_res_code  = '0;
    slot_res_entry = '0;
    slot_res_rd    = 1'b0;
    slot_res_bank  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_banks[bank]) begin
        slot_res_code  = slot_res_code | res_code[bank];
        slot_res_entry = slot_res_entry | res_entry[bank];
        slot_res_rd    = slot_res_rd | res_rd[bank];
        slot_res_bank  = slot_res_bank | BANK_W'(bank);
      end
    end
  end

  assign core_res        = done_source == SRC_CORE;
  assign core_res_index  = track_index_q[TRACK-1];
  assign snoop_res       = done_source == SRC_SNOOP;
  assign snoop_res_index = track_index_q[TRACK-1];
  assign car_res         = done_source == SRC_CAR;
  assign car_res_lane    = track_index_q[TRACK-1];
  assign car_res_banks   = done_banks;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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
      if (done_source == SRC_CORE || done_source == SRC_SNOOP) begin
        assert ((res_valid & done_banks) == done_banks)
          else $error("lookup without outcome");
      end
      assert ((res_valid & ~done_banks) == '0)
        else $error("outcome without lookup");
      if (req_take && beat1_due_q) begin
        assert (req_last) else $error("write beat 1 without req_last");
      end
    end
  end
`endif

endmodule
