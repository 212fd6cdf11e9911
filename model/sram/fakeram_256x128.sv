// ============================================================================
// fakeram_256x128.sv : simulation model of the 256 x 128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Random power-up contents
  initial begin
    for (int row = 0; row < 256; row++) begin
      for (int word = 0; word < 4; word++) begin
        mem[row][32*word +: 32] = $urandom;
      end
    end
    for (int word = 0; word < 4; word++) begin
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
