// ============================================================================
// wdp_read_return.sv : DFI read assembly, link correct and fabric fold
// ============================================================================

module wdp_read_return (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         correct_enable,
  input  logic [127:0] dfi_rddata,
  input  logic [15:0]  dfi_rddata_dmi,
  input  logic         dfi_rddata_valid,
  input  logic         quiet,
  input  logic         fifo_empty,
  input  logic         head_merge,
  input  logic [6:0]   head_slot,
  input  logic [5:0]   head_entry,
  input  logic         head_no_entry,
  output logic         fifo_pop,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic [31:0]  rd_ecc,
  output logic [3:0]   rd_err,
  output logic         buffer_write,
  output logic [5:0]   buffer_entry,
  output logic [255:0] buffer_data,
  output logic         buffer_old_uncorrectable,
  output logic         event_ce,
  output logic         event_ue,
  output logic [6:0]   event_slot,
  output logic         event_stray
);

  // ---------------------------------------------------------------------------
  // Cycles 0 and 1: capture and framing
  // ---------------------------------------------------------------------------

  // A first half is taken only while a notice waits and the quiet window is
  // over. Anything else is stray data, dropped and counted, and framing stays
  // on the first half.
  logic expect_second_q;
  logic first_accept;
  logic second_accept;
  logic stray;

  assign first_accept = dfi_rddata_valid & ~expect_second_q & ~fifo_empty & ~quiet;
  assign second_accept = dfi_rddata_valid & expect_second_q;
  assign stray = dfi_rddata_valid & ~expect_second_q & (fifo_empty | quiet);

  logic         first_gclk;
  logic [127:0] first_half_q;
  logic [15:0]  first_dmi_q;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_accept | reset),
    .scan_en   (scan_en),
    .gated_clk (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_half_q <= dfi_rddata;
    first_dmi_q <= dfi_rddata_dmi;
  end

  // The DMI bits of the second DFI cycle carry nothing on reads.
  logic         second_gclk;
  logic [127:0] second_half_q;

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_accept | reset),
    .scan_en   (scan_en),
    .gated_clk (second_gclk)
  );

  always_ff @(posedge second_gclk) begin
    second_half_q <= dfi_rddata;
  end

  // The FIFO head is popped from a register in the cycle after an accepted
  // first half, which is the second half's cycle when the two are back to
  // back. The notice is held until the second half arrives.
  logic       pop_q;
  logic       burst_valid_q;
  logic       event_stray_q;
  logic       notice_merge_q;
  logic [6:0] notice_slot_q;
  logic [5:0] notice_entry_q;
  logic       notice_no_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_second_q <= 1'b0;
      pop_q <= 1'b0;
      burst_valid_q <= 1'b0;
      event_stray_q <= 1'b0;
    end
    else begin
      expect_second_q <= (expect_second_q & ~dfi_rddata_valid) | first_accept;
      pop_q <= first_accept;
      burst_valid_q <= second_accept;
      event_stray_q <= stray;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_merge_q <= 1'b0;
      notice_slot_q <= '0;
      notice_entry_q <= '0;
      notice_no_entry_q <= 1'b0;
    end
    else if (pop_q) begin
      notice_merge_q <= head_merge;
      notice_slot_q <= head_slot;
      notice_entry_q <= head_entry;
      notice_no_entry_q <= head_no_entry;
    end
  end

  assign fifo_pop = pop_q;
  assign event_stray = event_stray_q;

  // ---------------------------------------------------------------------------
  // Cycle 2: link syndromes and fabric check bits of the raw burst
  // ---------------------------------------------------------------------------

  logic [255:0] burst;
  logic [15:0]  link_syndrome;
  logic [31:0]  raw_ecc;

  assign burst = {second_half_q, first_half_q};

  // Lane L byte t is burst byte 2t+L, and its check bit k rides on DMI bit
  // 2k+L of the first DFI cycle.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_check
    logic [127:0] lane_data;
    logic [7:0]   lane_check;
    logic [7:0]   lane_received;

    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      assign lane_data[8*beat +: 8] = burst[16*beat + 8*lane +: 8];
    end

    for (genvar beat = 0; beat < 8; beat++) begin : g_dmi
      assign lane_received[beat] = first_dmi_q[2*beat + lane];
    end

    link_136_128_enc u_link_enc (
      .data  (lane_data),
      .check (lane_check)
    );

    assign link_syndrome[8*lane +: 8] = lane_received ^ lane_check;
  end

  for (genvar word = 0; word < 4; word++) begin : g_raw_ecc
    secded_72_64_enc u_fabric_enc (
      .data  (burst[64*word +: 64]),
      .check (raw_ecc[8*word +: 8])
    );
  end

  logic         raw_gclk;
  logic [255:0] raw_data_q;
  logic [15:0]  link_syndrome_q;
  logic [31:0]  raw_ecc_q;
  logic         raw_valid_q;
  logic         raw_merge_q;
  logic [6:0]   raw_slot_q;
  logic [5:0]   raw_entry_q;
  logic         raw_no_entry_q;

  clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (burst_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_data_q <= burst;
    link_syndrome_q <= link_syndrome;
    raw_ecc_q <= raw_ecc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid_q <= 1'b0;
      raw_merge_q <= 1'b0;
      raw_slot_q <= '0;
      raw_entry_q <= '0;
      raw_no_entry_q <= 1'b0;
    end
    else begin
      raw_valid_q <= burst_valid_q;
      raw_merge_q <= notice_merge_q;
      raw_slot_q <= notice_slot_q;
      raw_entry_q <= notice_entry_q;
      raw_no_entry_q <= notice_no_entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: link correct and fabric fold
  // ---------------------------------------------------------------------------

  logic [255:0] corrected_burst;
  logic [255:0] flip_burst;
  logic [1:0]   lane_corrected;
  logic [1:0]   lane_uncorrectable;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_correct
    logic [127:0] lane_data;
    logic [127:0] lane_out;
    logic [127:0] lane_flip;

    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      assign lane_data[8*beat +: 8] = raw_data_q[16*beat + 8*lane +: 8];
      assign corrected_burst[16*beat + 8*lane +: 8] = lane_out[8*beat +: 8];
      assign flip_burst[16*beat + 8*lane +: 8] = lane_flip[8*beat +: 8];
    end

    link_136_128_dec u_link_dec (
      .data           (lane_data),
      .syndrome       (link_syndrome_q[8*lane +: 8]),
      .correct_enable (correct_enable),
      .data_out       (lane_out),
      .flip           (lane_flip),
      .corrected      (lane_corrected[lane]),
      .uncorrectable  (lane_uncorrectable[lane])
    );
  end

  // The check bits of the raw data are patched by the columns of the flipped
  // bits, at most one per lane. An uncorrectable lane poisons every word.
  logic        poison;
  logic [31:0] folded_ecc;

  assign poison = |lane_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_fold
    logic [7:0] patch;

    secded_72_64_enc u_patch_enc (
      .data  (flip_burst[64*word +: 64]),
      .check (patch)
    );

    assign folded_ecc[8*word +: 8] = raw_ecc_q[8*word +: 8] ^ patch ^ {6'b0, poison, poison};
  end

  logic         corrected_gclk;
  logic [255:0] corrected_q;
  logic [31:0]  corrected_ecc_q;
  logic [3:0]   error_q;
  logic         return_valid_q;
  logic         return_merge_q;
  logic [6:0]   return_slot_q;
  logic [5:0]   return_entry_q;
  logic         return_no_entry_q;

  clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (raw_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (corrected_gclk)
  );

  always_ff @(posedge corrected_gclk) begin
    corrected_q <= corrected_burst;
    corrected_ecc_q <= folded_ecc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_q <= '0;
      return_valid_q <= 1'b0;
      return_merge_q <= 1'b0;
      return_slot_q <= '0;
      return_entry_q <= '0;
      return_no_entry_q <= 1'b0;
    end
    else begin
      error_q <= {lane_uncorrectable[1], lane_corrected[1], lane_uncorrectable[0], lane_corrected[0]};
      return_valid_q <= raw_valid_q;
      return_merge_q <= raw_merge_q;
      return_slot_q <= raw_slot_q;
      return_entry_q <= raw_entry_q;
      return_no_entry_q <= raw_no_entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: merge buffer write or transit north
  // ---------------------------------------------------------------------------

  logic ordinary_read;
  logic any_corrected;
  logic any_uncorrectable;

  assign ordinary_read = return_valid_q & ~return_merge_q;
  assign any_corrected = error_q[0] | error_q[2];
  assign any_uncorrectable = error_q[1] | error_q[3];

  // A merge notice that found no tracker entry drops its data here.
  assign buffer_write = return_valid_q & return_merge_q & ~return_no_entry_q;
  assign buffer_entry = return_entry_q;
  assign buffer_data = corrected_q;
  assign buffer_old_uncorrectable = any_uncorrectable;

  logic         north_gclk;
  logic [255:0] rd_data_q;
  logic [31:0]  rd_ecc_q;
  logic [3:0]   rd_err_q;
  logic         rd_valid_q;
  logic         event_ce_q;
  logic         event_ue_q;
  logic [6:0]   event_slot_q;

  clock_gate u_north_gate (
    .clk       (clk),
    .enable    (ordinary_read | reset),
    .scan_en   (scan_en),
    .gated_clk (north_gclk)
  );

  always_ff @(posedge north_gclk) begin
    rd_data_q <= corrected_q;
    rd_ecc_q <= corrected_ecc_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid_q <= 1'b0;
      rd_err_q <= '0;
      event_ce_q <= 1'b0;
      event_ue_q <= 1'b0;
      event_slot_q <= '0;
    end
    else begin
      rd_valid_q <= ordinary_read;
      if (ordinary_read) begin
        rd_err_q <= error_q;
      end
      event_ce_q <= return_valid_q & any_corrected & ~any_uncorrectable;
      event_ue_q <= return_valid_q & any_uncorrectable;
      event_slot_q <= return_slot_q;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;
  assign rd_ecc = rd_ecc_q;
  assign rd_err = rd_err_q;
  assign event_ce = event_ce_q;
  assign event_ue = event_ue_q;
  assign event_slot = event_slot_q;

endmodule
