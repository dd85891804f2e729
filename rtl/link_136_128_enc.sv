// ============================================================================
// link_136_128_enc.sv : byte-lane link SEC (136,128) check bit encoder
// ============================================================================

module link_136_128_enc (
  input  logic [127:0] data,
  output logic [7:0]   check
);

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------

  function automatic int weight(input int value);
    weight = 0;
    for (int row = 0; row < 8; row++) begin
      weight = weight + ((value >> row) & 1);
    end
  endfunction

  // Data bit m takes the m-th smallest value of weight two or more. Column m
  // is bits [8m+7:8m].
  function automatic logic [1023:0] columns();
    int found;
    found = 0;
    columns = '0;
    for (int value = 0; value < 256; value++) begin
      if (weight(value) >= 2 && found < 128) begin
        columns[8*found +: 8] = 8'(value);
        found = found + 1;
      end
    end
  endfunction

  localparam logic [1023:0] COLUMNS = columns();

  function automatic logic [127:0] row_mask(input logic [2:0] row);
    row_mask = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      row_mask[bit_index] = COLUMNS[8*bit_index + int'(row)];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [127:0] MASK = row_mask(3'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
