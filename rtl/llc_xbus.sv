// ============================================================================
// llc_xbus.sv : crossing-bus flop stages, west to east
// ============================================================================

module llc_xbus #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // These flops have no reset, so beats pass through a reset of either
  // domain. Valid flops run on the free clock to avoid repeating a beat.

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  logic             stage1_valid_q;
  logic [WIDTH-1:0] stage1_data_q;
  logic             stage1_clk;

  llc_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge clk) begin
    stage1_valid_q <= in_valid;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data_q <= in_data;
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  logic             stage2_valid_q;
  logic [WIDTH-1:0] stage2_data_q;
  logic             stage2_clk;

  llc_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid_q),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge clk) begin
    stage2_valid_q <= stage1_valid_q;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data_q <= stage1_data_q;
  end

  assign out_valid = stage2_valid_q;
  assign out_data  = stage2_data_q;

endmodule
