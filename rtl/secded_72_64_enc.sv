// ============================================================================
// secded_72_64_enc.sv : fabric SEC-DED (72,64) check bit encoder
// ============================================================================

module secded_72_64_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // ---------------------------------------------------------------------------
  // Hsiao columns
  // ---------------------------------------------------------------------------

  function automatic int weight(input int value);
    weight = 0;
    for (int row = 0; row < 8; row++) begin
      weight = weight + ((value >> row) & 1);
    end
  endfunction

  // Data bits 0 to 55 take the weight-3 values in rising order, 56 to 63 the
  // smallest weight-5 values. Column j is bits [8j+7:8j].
  function automatic logic [511:0] columns();
    int light;
    int heavy;
    light = 0;
    heavy = 0;
    columns = '0;
    for (int value = 0; value < 256; value++) begin
      if (weight(value) == 3 && light < 56) begin
        columns[8*light +: 8] = 8'(value);
        light = light + 1;
      end
      if (weight(value) == 5 && heavy < 8) begin
        columns[8*(56+heavy) +: 8] = 8'(value);
        heavy = heavy + 1;
      end
    end
  endfunction

  localparam logic [511:0] COLUMNS = columns();

  function automatic logic [63:0] row_mask(input logic [2:0] row);
    row_mask = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      row_mask[bit_index] = COLUMNS[8*bit_index + int'(row)];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] MASK = row_mask(3'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
