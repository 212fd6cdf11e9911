// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64 x 256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // Random power-up contents
  initial begin
    for (int row = 0; row < 64; row++) begin
      for (int word = 0; word < 8; word++) begin
        mem[row][32*word +: 32] = $urandom;
      end
    end
    for (int word = 0; word < 8; word++) begin
      rd_out[32*word +: 32] = $urandom;
    end
  end

  // A write stores the word and leaves rd_out unchanged.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
