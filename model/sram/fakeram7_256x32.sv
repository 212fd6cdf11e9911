// ============================================================================
// fakeram7_256x32.sv : simulation model of the 256 x 32 SRAM macro
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // Random power-up contents
  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = $urandom;
    end
    rd_out = $urandom;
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
