// ============================================================================
// llc_ecc_tb.sv : SEC-DED encoder and decoder at every bit
// ============================================================================

`timescale 1ns/1ps

module llc_ecc_tb;

  localparam int WORDS = 96;

  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] stored_data;
  logic [7:0]  stored_check;
  logic [63:0] data_out;
  logic        corrected;
  logic        uncorrectable;
  int          errors = 0;

  llc_ecc_enc u_enc (
    .data  (data),
    .check (check)
  );

  llc_ecc_dec u_dec (
    .data_in       (stored_data),
    .check_in      (stored_check),
    .data_out      (data_out),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endfunction

  // Bits 63:0 are data, 71:64 check bits
  task automatic decode(logic [71:0] word, logic [71:0] flips);
    {stored_check, stored_data} = word ^ flips;
    #1;
  endtask

  task automatic expect_result(logic [63:0] value, bit want_corrected, bit want_uncorrectable,
                               string what);
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable)
      fail($sformatf("%s: data %h, corrected %b uncorrectable %b", what, value, corrected, uncorrectable));
    else if (!want_uncorrectable && data_out !== value)
      fail($sformatf("%s: data %h decoded as %h", what, value, data_out));
  endtask

  initial begin
    logic [71:0] word;
    logic [71:0] flips;
    int          first;
    int          second;
    int          covered [8];

    // Each check bit covers 26 data bits
    foreach (covered[row]) covered[row] = 0;
    for (int position = 0; position < 64; position++) begin
      data = 64'd1 << position;
      #1;
      for (int row = 0; row < 8; row++) covered[row] += check[row];
    end
    foreach (covered[row])
      if (covered[row] != 26) fail($sformatf("check bit %0d covers %0d data bits", row, covered[row]));

    void'($urandom(1));
    for (int index = 0; index < WORDS; index++) begin
      case (index)
        0:       data = '0;
        1:       data = '1;
        default: data = {$urandom, $urandom};
      endcase
      #1;
      word = {check, data};

      // Clean word
      decode(word, '0);
      expect_result(data, 0, 0, "no error");

      // Every single-bit error
      for (int position = 0; position < 72; position++) begin
        decode(word, 72'd1 << position);
        expect_result(data, 1, 0, $sformatf("bit %0d flipped", position));
      end

      // Double-bit errors, the first 72 pairs in order and then random ones
      for (int pair = 0; pair < 144; pair++) begin
        if (pair < 72) begin
          first  = pair;
          second = (pair + 1) % 72;
        end else begin
          first  = $urandom_range(71);
          second = (first + 1 + $urandom_range(70)) % 72;
        end
        flips = (72'd1 << first) | (72'd1 << second);
        decode(word, flips);
        expect_result(data, 0, 1, $sformatf("bits %0d and %0d flipped", first, second));
      end
      if (errors >= 12) break;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
