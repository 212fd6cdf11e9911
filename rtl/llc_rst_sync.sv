// ============================================================================
// llc_rst_sync.sv : reset synchronizer, synchronous assertion and release
// ============================================================================

module llc_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assertion and release both pass through the two flops, so the reset
  // acts only at clock edges. The flops have no reset of their own.
  llc_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_out_n)
  );

endmodule
