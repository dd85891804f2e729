// ============================================================================
// wdp_transcode.sv : drain check, link encode and DFI write gearbox
// ============================================================================

module wdp_transcode (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         correct_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [319:0] queue_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         drain_load,
  input  logic [6:0]   drain_slot,
  output logic [127:0] dfi_wrdata,
  output logic [15:0]  dfi_wrdata_dmi,
  output logic         dfi_wrdata_en,
  output logic         event_ce,
  output logic         event_ue,
  output logic [6:0]   event_slot
);

  // ---------------------------------------------------------------------------
  // Cycle 2: read data register
  // ---------------------------------------------------------------------------

  // The mask word of the queue entry is not needed on the drain side.
  logic         read_gclk;
  logic [255:0] read_data_q;
  logic [31:0]  read_ecc_q;
  logic         read_valid_q;
  logic [6:0]   read_slot_q;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (drain_load | reset),
    .scan_en   (scan_en),
    .gated_clk (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data_q <= queue_read_data[255:0];
    read_ecc_q <= queue_read_data[319:288];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_slot_q <= '0;
    end
    else begin
      read_valid_q <= drain_load;
      read_slot_q <= drain_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: syndrome and correct
  // ---------------------------------------------------------------------------

  logic [255:0] word_data;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [7:0] recomputed;
    logic [7:0] syndrome;

    secded_72_64_enc u_enc (
      .data  (read_data_q[64*word +: 64]),
      .check (recomputed)
    );

    assign syndrome = read_ecc_q[8*word +: 8] ^ recomputed;

    secded_72_64_dec u_dec (
      .data           (read_data_q[64*word +: 64]),
      .check          (read_ecc_q[8*word +: 8]),
      .syndrome       (syndrome),
      .correct_enable (correct_enable),
      .data_out       (word_data[64*word +: 64]),
      .check_out      (),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  logic         corrected_gclk;
  logic [255:0] corrected_q;
  logic         corrected_valid_q;

  clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (read_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (corrected_gclk)
  );

  always_ff @(posedge corrected_gclk) begin
    corrected_q <= word_data;
  end

  // Drain events
  logic       event_ce_q;
  logic       event_ue_q;
  logic [6:0] event_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_valid_q <= 1'b0;
      event_ce_q <= 1'b0;
      event_ue_q <= 1'b0;
      event_slot_q <= '0;
    end
    else begin
      corrected_valid_q <= read_valid_q;
      event_ce_q <= read_valid_q & (|word_corrected) & ~(|word_uncorrectable);
      event_ue_q <= read_valid_q & (|word_uncorrectable);
      event_slot_q <= read_slot_q;
    end
  end

  assign event_ce = event_ce_q;
  assign event_ue = event_ue_q;
  assign event_slot = event_slot_q;

  // ---------------------------------------------------------------------------
  // Cycle 4: link encode and DMI placement
  // ---------------------------------------------------------------------------

  // Lane L byte t is burst byte 2t+L.
  logic [15:0] first_dmi;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [127:0] lane_data;
    logic [7:0]   lane_check;

    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      assign lane_data[8*beat +: 8] = corrected_q[16*beat + 8*lane +: 8];
    end

    link_136_128_enc u_link_enc (
      .data  (lane_data),
      .check (lane_check)
    );

    for (genvar beat = 0; beat < 8; beat++) begin : g_dmi
      assign first_dmi[2*beat + lane] = lane_check[beat];
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: DFI write and second-half registers
  // ---------------------------------------------------------------------------

  // Both banks stand beside the macro. Only an issue loads them, so a merge
  // can never reach the DFI. An issue one cycle early replaces the second DFI
  // cycle of the previous issue with its own first.
  logic         second_gclk;
  logic [127:0] second_half_q;

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (corrected_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (second_gclk)
  );

  always_ff @(posedge second_gclk) begin
    second_half_q <= corrected_q[255:128];
  end

  logic         dfi_gclk;
  logic [127:0] dfi_data_q;
  logic [15:0]  dfi_dmi_q;
  logic         dfi_enable_q;
  logic         second_pending_q;

  clock_gate u_dfi_gate (
    .clk       (clk),
    .enable    (corrected_valid_q | second_pending_q | reset),
    .scan_en   (scan_en),
    .gated_clk (dfi_gclk)
  );

  always_ff @(posedge dfi_gclk) begin
    if (corrected_valid_q) begin
      dfi_data_q <= corrected_q[127:0];
      dfi_dmi_q <= first_dmi;
    end
    else begin
      dfi_data_q <= second_half_q;
      dfi_dmi_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dfi_enable_q <= 1'b0;
      second_pending_q <= 1'b0;
    end
    else begin
      dfi_enable_q <= corrected_valid_q | second_pending_q;
      second_pending_q <= corrected_valid_q;
    end
  end

  assign dfi_wrdata = dfi_data_q;
  assign dfi_wrdata_dmi = dfi_dmi_q;
  assign dfi_wrdata_en = dfi_enable_q;

endmodule
