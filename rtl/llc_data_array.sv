// ============================================================================
// llc_data_array.sv : line data and check-bit macros of one bank
// ============================================================================

module llc_data_array
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              access,
  input  logic              write,
  input  logic [SET_W-1:0]  set,
  input  logic [2:0]        way,
  input  logic              half,
  input  logic [BEAT_W-1:0] wdata,
  input  logic [31:0]       wcheck,
  output logic [BEAT_W-1:0] rdata,
  output logic [31:0]       rcheck
);

  localparam int COLUMNS = 4;

  // ------------------------------------------------------------------------
  // Column and row of the half line
  // ------------------------------------------------------------------------

  logic [1:0]          column;
  logic [7:0]          row;
  logic [COLUMNS-1:0]  select;

  assign column = {way[2], half};
  assign row    = {set, way[1:0]};

  always_comb begin
    for (int index = 0; index < COLUMNS; index++) begin
      select[index] = access && (column == 2'(index));
    end
  end

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  logic [COLUMNS-1:0][BEAT_W-1:0] column_data;
  logic [COLUMNS-1:0][31:0]       column_check;

  for (genvar index = 0; index < COLUMNS; index++) begin : g_column
    llc_sram_data u_data_low (
      .clk   (clk),
      .ce    (select[index]),
      .we    (write),
      .addr  (row),
      .wdata (wdata[127:0]),
      .rdata (column_data[index][127:0])
    );

    llc_sram_data u_data_high (
      .clk   (clk),
      .ce    (select[index]),
      .we    (write),
      .addr  (row),
      .wdata (wdata[255:128]),
      .rdata (column_data[index][255:128])
    );

    llc_sram_check u_check (
      .clk   (clk),
      .ce    (select[index]),
      .we    (write),
      .addr  (row),
      .wdata (wcheck),
      .rdata (column_check[index])
    );
  end

  // ------------------------------------------------------------------------
  // Read data registers, one set per column
  // ------------------------------------------------------------------------

  // Each column's output is registered raw next to its macros, a cycle
  // after the macro read, so rdata lags the read edge by one cycle. A
  // column not read at the last edge loads zero once, which leaves the
  // column mux an OR of the four registers with no select to fan out.
  logic [COLUMNS-1:0]             column_read_q;
  logic [COLUMNS-1:0]             column_held_q;
  logic [COLUMNS-1:0][BEAT_W-1:0] held_data;
  logic [COLUMNS-1:0][31:0]       held_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_read_q <= '0;
    end else begin
      column_read_q <= write ? '0 : select;
    end
  end

  for (genvar index = 0; index < COLUMNS; index++) begin : g_hold
    logic              gated_clk;
    logic [BEAT_W-1:0] data_q;
    logic [31:0]       check_q;

    llc_clock_gate u_gate (
      .clk     (clk),
      .en      (column_read_q[index] || column_held_q[index]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q  <= column_read_q[index] ? column_data[index] : '0;
      check_q <= column_read_q[index] ? column_check[index] : '0;
    end

    assign held_data[index]  = data_q;
    assign held_check[index] = check_q;
  end

  // Columns whose registers hold data, to be cleared at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_held_q <= '1;
    end else begin
      column_held_q <= column_read_q;
    end
  end

  always_comb begin
    rdata  = '0;
    rcheck = '0;
    for (int index = 0; index < COLUMNS; index++) begin
      rdata  = rdata | held_data[index];
      rcheck = rcheck | held_check[index];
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

  // One column per edge
  a_one_column: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (select & (select - 1'b1)) == '0);
`endif

endmodule
