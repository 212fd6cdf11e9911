// ============================================================================
// llc_data_array.sv : line data and check-bit macros of one bank
// ============================================================================

module llc_data_array
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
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
  logic [1:0]          read_column_q;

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
  // Read column select
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_column_q <= 2'd0;
    end else if (access && !write) begin
      read_column_q <= column;
    end
  end

  assign rdata  = column_data[read_column_q];
  assign rcheck = column_check[read_column_q];

`ifndef SYNTHESIS
  // One column per edge
  a_one_column: assert property (@(posedge clk) disable iff (!rst_n)
    (select & (select - 1'b1)) == '0);
`endif

endmodule
