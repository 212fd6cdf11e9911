// ============================================================================
// scan_shift_tb.sv : shift test through every top scan chain
// ============================================================================
// The netlist starts from X, so each chain's length is the first shift cycle
// at which its output is known. Every SDFH stage inverts, so the output must
// equal the input of that many cycles before, inverted once for an odd
// length. The lengths must add up to the netlist's scan flop count (+flops).

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int FIRST      = 32;
  localparam int CHAINS     = 16;
  localparam int PORTS      = FIRST + CHAINS;
  localparam int MAX_LENGTH = 2500;
  localparam int CHECKED    = 400;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [PORTS-1:0]  scan_out;

  // Both clocks shift in phase. The bank chains are held at 0 and the
  // functional inputs stay open, because a shifting flop ignores D.
  llc_slice dut (
    .clk      (clk),
    .reg_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  ({scan_in, {FIRST{1'b0}}}),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  logic [CHAINS-1:0] pattern [MAX_LENGTH + CHECKED];
  int                length  [CHAINS];
  int                flops;
  int                errors;
  int                total;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan: +flops=N is missing");
    end
    foreach (pattern[t]) begin
      pattern[t] = CHAINS'($urandom);
    end
    foreach (length[c]) begin
      length[c] = 0;
    end
    errors  = 0;
    scan_en = 1'b1;
    scan_in = 'x;

    // Shift
    for (int t = 0; t < MAX_LENGTH + CHECKED; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0 && !$isunknown(scan_out[FIRST + c])) begin
          length[c] = t;
        end
        if (length[c] > 0 && t < length[c] + CHECKED) begin
          if (scan_out[FIRST + c] !== (pattern[t - length[c]][c] ^ length[c][0])) begin
            if (errors < 10) begin
              $display("scan: chain %0d cycle %0d out %b, expected %b", FIRST + c, t,
                       scan_out[FIRST + c], pattern[t - length[c]][c] ^ length[c][0]);
            end
            errors++;
          end
        end
      end
      scan_in = pattern[t];
    end

    // Verdict
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d", FIRST + c, length[c]);
      if (length[c] == 0) begin
        $display("scan: chain %0d never gave a known output", FIRST + c);
        errors++;
      end
      total += length[c];
    end
    if (total != flops) begin
      $display("scan: chains hold %0d flops, the netlist has %0d", total, flops);
      errors++;
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("SCAN PASS: %0d flops on %0d chains, %0d bits checked on each", total, CHAINS, CHECKED);
    $finish;
  end

endmodule
