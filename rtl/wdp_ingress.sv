// ============================================================================
// wdp_ingress.sv : write port, SEC-DED check and correct
// ============================================================================

module wdp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,
  input  logic         correct_enable,
  input  logic         wr_valid,
  input  logic [6:0]   wr_slot,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_ecc,
  input  logic [31:0]  wr_mask,
  output logic         wr_ready,
  input  logic         merge_grant,
  output logic         accept_valid,
  output logic [6:0]   accept_slot,
  output logic         accept_masked,
  output logic         write_valid,
  output logic [6:0]   write_slot,
  output logic [319:0] write_data,
  output logic         event_ce,
  output logic         event_ue,
  output logic [6:0]   event_slot
);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready drops in the cycle after a merge grant, because that burst would
  // reach the queue write port in the cycle of the merge write-back.
  logic wr_ready_q;
  logic accept;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      wr_ready_q <= 1'b0;
    end
    else begin
      wr_ready_q <= ~merge_grant;
    end
  end

  assign wr_ready = wr_ready_q;
  assign accept = wr_valid & wr_ready_q;

  // ---------------------------------------------------------------------------
  // Cycle 0: port register
  // ---------------------------------------------------------------------------

  logic         port_gclk;
  logic [255:0] port_data_q;
  logic [31:0]  port_ecc_q;
  logic [31:0]  port_mask_q;
  logic         port_valid_q;
  logic [6:0]   port_slot_q;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept | reset),
    .scan_en   (scan_en),
    .gated_clk (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data_q <= wr_data;
    port_ecc_q <= wr_ecc;
    port_mask_q <= wr_mask;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
      port_slot_q <= '0;
    end
    else begin
      port_valid_q <= accept;
      port_slot_q <= wr_slot;
    end
  end

  assign accept_valid = port_valid_q;
  assign accept_slot = port_slot_q;
  assign accept_masked = ~(&port_mask_q);

  // ---------------------------------------------------------------------------
  // Cycle 1: transit register
  // ---------------------------------------------------------------------------

  logic         transit_gclk;
  logic [255:0] transit_data_q;
  logic [31:0]  transit_ecc_q;
  logic [31:0]  transit_mask_q;
  logic         transit_valid_q;
  logic [6:0]   transit_slot_q;

  clock_gate u_transit_gate (
    .clk       (clk),
    .enable    (port_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (transit_gclk)
  );

  always_ff @(posedge transit_gclk) begin
    transit_data_q <= port_data_q;
    transit_ecc_q <= port_ecc_q;
    transit_mask_q <= port_mask_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transit_valid_q <= 1'b0;
      transit_slot_q <= '0;
    end
    else begin
      transit_valid_q <= port_valid_q;
      transit_slot_q <= port_slot_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 2: syndromes
  // ---------------------------------------------------------------------------

  logic [31:0] syndrome;

  for (genvar word = 0; word < 4; word++) begin : g_syndrome
    logic [7:0] recomputed;

    secded_72_64_enc u_enc (
      .data  (transit_data_q[64*word +: 64]),
      .check (recomputed)
    );

    assign syndrome[8*word +: 8] = transit_ecc_q[8*word +: 8] ^ recomputed;
  end

  logic         check_gclk;
  logic [255:0] check_data_q;
  logic [31:0]  check_ecc_q;
  logic [31:0]  check_mask_q;
  logic [31:0]  syndrome_q;
  logic         check_valid_q;
  logic [6:0]   check_slot_q;

  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (transit_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    check_data_q <= transit_data_q;
    check_ecc_q <= transit_ecc_q;
    check_mask_q <= transit_mask_q;
    syndrome_q <= syndrome;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid_q <= 1'b0;
      check_slot_q <= '0;
    end
    else begin
      check_valid_q <= transit_valid_q;
      check_slot_q <= transit_slot_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: correct
  // ---------------------------------------------------------------------------

  // The located bit is flipped in data or check bits. An uncorrectable word
  // is stored as received, so the drain check flags it again.
  logic [255:0] word_data;
  logic [31:0]  word_check;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_correct
    secded_72_64_dec u_dec (
      .data           (check_data_q[64*word +: 64]),
      .check          (check_ecc_q[8*word +: 8]),
      .syndrome       (syndrome_q[8*word +: 8]),
      .correct_enable (correct_enable),
      .data_out       (word_data[64*word +: 64]),
      .check_out      (word_check[8*word +: 8]),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  logic         corrected_gclk;
  logic [255:0] corrected_data_q;
  logic [31:0]  corrected_ecc_q;
  logic [31:0]  corrected_mask_q;
  logic         corrected_valid_q;
  logic [6:0]   corrected_slot_q;
  logic         event_ce_q;
  logic         event_ue_q;

  clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (check_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (corrected_gclk)
  );

  always_ff @(posedge corrected_gclk) begin
    corrected_data_q <= word_data;
    corrected_ecc_q <= word_check;
    corrected_mask_q <= check_mask_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_valid_q <= 1'b0;
      corrected_slot_q <= '0;
      event_ce_q <= 1'b0;
      event_ue_q <= 1'b0;
    end
    else begin
      corrected_valid_q <= check_valid_q;
      corrected_slot_q <= check_slot_q;
      event_ce_q <= check_valid_q & (|word_corrected) & ~(|word_uncorrectable);
      event_ue_q <= check_valid_q & (|word_uncorrectable);
    end
  end

  assign event_ce = event_ce_q;
  assign event_ue = event_ue_q;
  assign event_slot = corrected_slot_q;

  // ---------------------------------------------------------------------------
  // Cycle 4: queue write
  // ---------------------------------------------------------------------------

  assign write_valid = corrected_valid_q;
  assign write_slot = corrected_slot_q;
  assign write_data = {corrected_ecc_q, corrected_mask_q, corrected_data_q};

endmodule
