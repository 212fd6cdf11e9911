// ============================================================================
// llc_ecc_dec.sv : SEC-DED (72,64) syndrome check and correction
// ============================================================================

module llc_ecc_dec (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same Hsiao column order as the encoder
  function automatic logic [63:0][7:0] columns();
    logic [63:0][7:0] table_out;
    logic [7:0]       rotated;
    int               column_index;
    int               weight;
    table_out = '0;
    column_index = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == 3) begin
        table_out[column_index] = 8'(value);
        column_index++;
      end
    end
    for (int shift = 0; shift < 8; shift++) begin
      rotated = (8'h1f << shift) | (8'h1f >> (8 - shift));
      table_out[56 + shift] = rotated;
    end
    return table_out;
  endfunction

  localparam logic [63:0][7:0] COLUMN = columns();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  llc_ecc_enc u_enc (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;

  // Locate a single-bit error
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = syndrome == COLUMN[bit_index];
    end
  end

  assign check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign data_out        = data_in ^ flip;
  assign corrected       = (|flip) || check_bit_error;
  assign uncorrectable   = (syndrome != 8'h00) && !corrected;

endmodule
