// ============================================================================
// llc_rst_sync.sv : reset synchronizer, synchronous assertion and release
// ============================================================================

module llc_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Both edges of the reset pass through the two flops, so a reset that
  // starts between clock edges never clears a register part-way through a
  // cycle. The flops carry no reset of their own.
  llc_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_out_n)
  );

endmodule
