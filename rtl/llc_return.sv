// ============================================================================
// llc_return.sv : return column mux, response queue and port
// ============================================================================

module llc_return
  import llc_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Return beats from the banks
  input  logic [BANKS-1:0]             rd_valid,
  input  logic [BANKS-1:0][BEAT_W-1:0] rd_data,
  input  logic [BANKS-1:0]             rd_last,
  input  logic [BANKS-1:0][1:0]        rd_status,
  input  logic [BANKS-1:0][ID_W-1:0]   rd_id,

  // Slot record, loaded with the issue register
  input  logic                         slot_load,
  input  logic                         slot_credit,
  input  logic                         slot_error,
  input  logic                         slot_error_read,
  input  logic [ID_W-1:0]              slot_error_id,

  // Line credits, taken at the slot decision
  input  logic                         credit_take,
  output logic                         credit_ok,

  // Response port
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [ID_W-1:0]              rsp_id,
  output logic [1:0]                   rsp_status,
  output logic [BEAT_W-1:0]            rsp_data,
  output logic                         rsp_last
);

  localparam int COLUMNS = BANKS / 2;
  localparam int DEPTH   = 2 * CREDITS - 1;
  localparam int CNT_W   = $clog2(DEPTH + 1);
  localparam int CRED_W  = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [ID_W-1:0]   id;
    logic [1:0]        status;
    logic              last;
    logic [BEAT_W-1:0] data;
  } beat_t;

  // --------------------------------------------------------------------------
  // Slot record delay line
  // --------------------------------------------------------------------------

  // Stage 6 lines up with beat 0 of the slot leaving the column registers,
  // stage 7 with beat 1.
  localparam int STAGES = 8;

  logic [STAGES-2:0]           credit_line_q;
  logic [STAGES-1:0]           error_line_q;
  logic [STAGES-1:0]           error_read_line_q;
  logic [STAGES-1:0][ID_W-1:0] error_id_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_line_q     <= '0;
      error_line_q      <= '0;
      error_read_line_q <= '0;
      error_id_line_q   <= '0;
    end else begin
      credit_line_q     <= {credit_line_q[STAGES-3:0], slot_load && slot_credit};
      error_line_q      <= {error_line_q[STAGES-2:0], slot_load && slot_error};
      error_read_line_q <= {error_read_line_q[STAGES-2:0], slot_error_read};
      error_id_line_q   <= {error_id_line_q[STAGES-2:0], slot_error_id};
    end
  end

  // --------------------------------------------------------------------------
  // Column mux registers
  // --------------------------------------------------------------------------

  // Bank c (north row) and bank c+4 (south row) share column c. The two
  // never return in one cycle. The register loads every cycle from its own
  // column's valids, and holds zero when neither bank returns, so the merge
  // below needs no select from column_valid_q.
  logic [COLUMNS-1:0] column_valid_q;
  beat_t              column_beat_q [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_valid_q[column] <= rd_valid[column] || rd_valid[column + COLUMNS];
      end
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    beat_t north_beat;
    beat_t south_beat;

    assign north_beat = '{id:     rd_id[column],
                          status: rd_status[column],
                          last:   rd_last[column],
                          data:   rd_data[column]};
    assign south_beat = '{id:     rd_id[column + COLUMNS],
                          status: rd_status[column + COLUMNS],
                          last:   rd_last[column + COLUMNS],
                          data:   rd_data[column + COLUMNS]};

    always_ff @(posedge clk) begin
      column_beat_q[column] <= (rd_valid[column] ? north_beat : '0)
                               | (rd_valid[column + COLUMNS] ? south_beat : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Merge and access-error beats
  // --------------------------------------------------------------------------

  logic  error_beat0;
  logic  error_beat1;
  logic  arrive_valid;
  beat_t arrive_beat;

  assign error_beat0 = error_line_q[6];
  assign error_beat1 = error_line_q[7] && error_read_line_q[7];

  always_comb begin
    arrive_beat = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      arrive_beat = arrive_beat | column_beat_q[column];
    end
    if (error_beat0) begin
      arrive_beat.id     = error_id_line_q[6];
      arrive_beat.status = RSP_ACCERR;
      arrive_beat.last   = !error_read_line_q[6];
    end
    if (error_beat1) begin
      arrive_beat.id     = error_id_line_q[7];
      arrive_beat.status = RSP_ACCERR;
      arrive_beat.last   = 1'b1;
    end
  end

  assign arrive_valid = (|column_valid_q) || error_beat0 || error_beat1;

  // --------------------------------------------------------------------------
  // Response queue and port register
  // --------------------------------------------------------------------------

  // The queue's write and head selects and the port's bypass select each
  // drive every bit of a beat. They are kept in one copy for each lane of
  // LANE_BITS bits, so that no select register fans out over the whole
  // queue.
  localparam int BEAT_BITS = $bits(beat_t);
  localparam int LANE_BITS = 32;
  localparam int LANES     = (BEAT_BITS + LANE_BITS - 1) / LANE_BITS;

  logic [BEAT_BITS-1:0]        queue_q [DEPTH];
  logic [CNT_W-1:0]            count_q;
  logic [LANES-1:0][DEPTH-1:0] tail_hot_q;
  logic [LANES-1:0]            full_lane_q;
  logic [LANES-1:0][DEPTH-1:0] head_hot_q;
  logic                        empty_q;
  logic [LANES-1:0]            empty_lane_q;

  logic                 port_valid_q;
  beat_t                port_beat_q;
  logic                 port_free;
  logic                 port_load;
  logic [BEAT_BITS-1:0] head_beat;
  logic [CNT_W-1:0]     count_next;

  // Next entry of a one-hot pointer
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] hot);
    return {hot[DEPTH-2:0], hot[DEPTH-1]};
  endfunction

  // Every arriving beat is written at the tail, so the queue's write enables
  // never see rsp_ready. A beat that goes straight to the port register
  // moves the head past its own copy in the same cycle.
  assign port_free  = !port_valid_q || rsp_ready;
  assign port_load  = port_free && (!empty_q || arrive_valid);
  assign count_next = count_q + CNT_W'(arrive_valid) - CNT_W'(port_load);

  // Write and head selects are one-hot pointers. The tail entry is
  // written in every cycle and only kept when a beat arrives, so the
  // 2,937 queue bits never wait for column_valid_q. A full queue keeps its
  // tail entry, which is then the head. Line credits leave no room for an
  // arrival there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= '0;
      tail_hot_q   <= {LANES{DEPTH'(1)}};
      full_lane_q  <= '0;
      head_hot_q   <= {LANES{DEPTH'(1)}};
      empty_q      <= 1'b1;
      empty_lane_q <= '1;
      port_valid_q <= 1'b0;
    end else begin
      count_q      <= count_next;
      full_lane_q  <= {LANES{count_next == CNT_W'(DEPTH)}};
      empty_q      <= count_next == '0;
      empty_lane_q <= {LANES{count_next == '0}};
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrive_valid) begin
          tail_hot_q[lane] <= rotate(tail_hot_q[lane]);
        end
        if (port_load) begin
          head_hot_q[lane] <= rotate(head_hot_q[lane]);
        end
      end
      if (port_free) begin
        port_valid_q <= port_load;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW   = lane * LANE_BITS;
    localparam int WIDTH = (LOW + LANE_BITS > BEAT_BITS) ? BEAT_BITS - LOW : LANE_BITS;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
      always_ff @(posedge clk) begin
        if (tail_hot_q[lane][slot] && !full_lane_q[lane]) begin
          queue_q[slot][LOW +: WIDTH] <= arrive_beat[LOW +: WIDTH];
        end
      end
    end

    always_comb begin
      head_beat[LOW +: WIDTH] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (head_hot_q[lane][slot]) begin
          head_beat[LOW +: WIDTH] = head_beat[LOW +: WIDTH] | queue_q[slot][LOW +: WIDTH];
        end
      end
    end
  end

  // The port register loads whenever it is free, and its contents only
  // count with port_valid_q. It is clock-gated by port_free, so rsp_ready
  // reaches the gate's enable and the valid, not a load enable of each of
  // its 267 flops spread over the die.
  logic port_clk;

  llc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_free),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port_lane
    localparam int LOW   = lane * LANE_BITS;
    localparam int WIDTH = (LOW + LANE_BITS > BEAT_BITS) ? BEAT_BITS - LOW : LANE_BITS;

    always_ff @(posedge port_clk) begin
      port_beat_q[LOW +: WIDTH] <= empty_lane_q[lane] ? arrive_beat[LOW +: WIDTH]
                                                      : head_beat[LOW +: WIDTH];
    end
  end

  assign rsp_valid  = port_valid_q;
  assign rsp_id     = port_beat_q.id;
  assign rsp_status = port_beat_q.status;
  assign rsp_data   = port_beat_q.data;
  assign rsp_last   = port_beat_q.last;

  // --------------------------------------------------------------------------
  // Line credits
  // --------------------------------------------------------------------------

  // A credit covers the two beats of one line from the slot decision until
  // its last beat leaves the port, or until the slot's beat time passes
  // with nothing returned (miss, retry, held request, idle forward grant).
  // A credit taken at a slot decision is registered before it reaches the
  // count, so the arbiter's grant logic does not reach the count in the
  // same cycle. Decisions come every second cycle, so the next decision
  // sees the count with that credit in it.
  logic [CRED_W-1:0] used_q;
  logic              take_q;
  logic              release_empty;
  logic              release_last;

  assign release_empty = credit_line_q[6] && !arrive_valid;
  assign release_last  = port_valid_q && rsp_ready && port_beat_q.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      used_q <= '0;
    end else begin
      take_q <= credit_take;
      used_q <= used_q + CRED_W'(take_q) - CRED_W'(release_empty) - CRED_W'(release_last);
    end
  end

  assign credit_ok = used_q < CRED_W'(CREDITS);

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
      assert ($onehot0({column_valid_q, error_beat0, error_beat1}))
        else $error("two beats on the return path in one cycle");
      assert (!(arrive_valid && count_q == CNT_W'(DEPTH)))
        else $error("response queue overflow");
      for (int column = 0; column < COLUMNS; column++) begin
        assert (!(rd_valid[column] && rd_valid[column + COLUMNS]))
          else $error("two banks of one column return in one cycle");
      end
    end
  end
`endif

endmodule
