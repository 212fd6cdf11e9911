// ============================================================================
// llc_ecc_enc.sv : SEC-DED (72,64) check-bit encoder
// ============================================================================

module llc_ecc_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao code: data bits 0 to 55 take every weight-3 column in increasing
  // order, bits 56 to 63 take 8'h1f rotated left by 0 to 7. Every check bit
  // then covers exactly 26 data bits.
  function automatic logic [7:0][63:0] row_masks();
    logic [7:0][63:0] masks;
    logic [7:0]       rotated;
    int               column_index;
    int               weight;
    masks = '0;
    column_index = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == 3) begin
        for (int row = 0; row < 8; row++) begin
          masks[row][column_index] = 1'((value >> row) & 1);
        end
        column_index++;
      end
    end
    for (int shift = 0; shift < 8; shift++) begin
      rotated = (8'h1f << shift) | (8'h1f >> (8 - shift));
      for (int row = 0; row < 8; row++) begin
        masks[row][56 + shift] = rotated[row];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] ROW_MASK = row_masks();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

endmodule
