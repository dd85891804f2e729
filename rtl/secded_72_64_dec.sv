// ============================================================================
// secded_72_64_dec.sv : fabric SEC-DED (72,64) syndrome decode and correct
// ============================================================================

module secded_72_64_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  input  logic [7:0]  syndrome,
  input  logic        correct_enable,
  output logic [63:0] data_out,
  output logic [7:0]  check_out,
  output logic        corrected,
  output logic        uncorrectable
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

  // Syndromes of a single error, in a data bit or a check bit
  function automatic logic [255:0] single_errors();
    single_errors = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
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

  logic [63:0] data_match;
  logic [7:0]  check_match;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    assign data_match[bit_index] = (syndrome == COLUMNS[8*bit_index +: 8]);
  end

  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check_match[row] = (syndrome == 8'(1 << row));
  end

  // ---------------------------------------------------------------------------
  // Correct and flag
  // ---------------------------------------------------------------------------

  // Flags follow the syndrome alone, so they are the same with correction off.
  assign data_out = data ^ (data_match & {64{correct_enable}});
  assign check_out = check ^ (check_match & {8{correct_enable}});
  assign corrected = SINGLE[syndrome];
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
