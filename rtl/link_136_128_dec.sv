// ============================================================================
// link_136_128_dec.sv : byte-lane link SEC (136,128) decode and correct
// ============================================================================

module link_136_128_dec (
  input  logic [127:0] data,
  input  logic [7:0]   syndrome,
  input  logic         correct_enable,
  output logic [127:0] data_out,
  output logic [127:0] flip,
  output logic         corrected,
  output logic         uncorrectable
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

  // Syndromes of a single error, in a data bit or a check bit
  function automatic logic [255:0] single_errors();
    single_errors = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      single_errors[COLUMNS[8*bit_index +: 8]] = 1'b1;
    end
    for (int row = 0; row < 8; row++) begin
      single_errors[1 << row] = 1'b1;
    end
  endfunction

  localparam logic [255:0] SINGLE = single_errors();

  // ---------------------------------------------------------------------------
  // Syndrome match
  // ---------------------------------------------------------------------------

  logic [127:0] data_match;

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_data
    assign data_match[bit_index] = (syndrome == COLUMNS[8*bit_index +: 8]);
  end

  // ---------------------------------------------------------------------------
  // Correct and flag
  // ---------------------------------------------------------------------------

  // The flip vector is the one-hot of the corrected data bit, zero when the
  // error sits in a check bit or correction is off.
  assign flip = data_match & {128{correct_enable}};
  assign data_out = data ^ flip;
  assign corrected = SINGLE[syndrome];
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
