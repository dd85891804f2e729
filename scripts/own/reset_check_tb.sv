// ============================================================================
// reset_check_tb.sv : control outputs known after reset from all-X
// ============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  localparam real PERIOD_NS    = 0.937;
  localparam int  RESET_CYCLES = 8;
  localparam int  AFTER_CYCLES = 64;

  // rst_n is low in cycles 0 to RESET_CYCLES - 1. The narrow outputs take
  // their reset values in cycle 4, and phy*_tx_en one cycle later, behind
  // the macro model's register.
  localparam int  FIRST_CHECKED = 5;
  localparam int  RELEASE       = RESET_CYCLES + 3;
  localparam int  LAST_CHECKED  = RELEASE + AFTER_CYCLES;

  logic clk = 1'b1;
  logic rst_n = 1'b0;

  wire          ch0_wr_ready, ch0_issue_ready, ch0_rdcmd_ready;
  wire          ch0_rd_valid, ch0_merge_valid, ch0_merge_err;
  wire  [3:0]   ch0_rd_err;
  wire  [6:0]   ch0_merge_slot;
  wire  [255:0] ch0_rd_data;
  wire  [31:0]  ch0_rd_ecc;

  wire          ch1_wr_ready, ch1_issue_ready, ch1_rdcmd_ready;
  wire          ch1_rd_valid, ch1_merge_valid, ch1_merge_err;
  wire  [3:0]   ch1_rd_err;
  wire  [6:0]   ch1_merge_slot;
  wire  [255:0] ch1_rd_data;
  wire  [31:0]  ch1_rd_ecc;

  wire  [143:0] phy0_tx_data, phy1_tx_data;
  wire          phy0_tx_en, phy1_tx_en;

  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  bit           netlist;
  int           cycle = 0;
  int           unknown_cycles = 0;
  int           checked_cycles = 0;

  wdp dut (
    .clk              (clk),
    .rst_n            (rst_n),

    .ch0_wr_valid     (1'b0),
    .ch0_wr_ready     (ch0_wr_ready),
    .ch0_wr_slot      (7'd0),
    .ch0_wr_data      (256'd0),
    .ch0_wr_ecc       (32'd0),
    .ch0_wr_mask      (32'd0),
    .ch0_issue_valid  (1'b0),
    .ch0_issue_ready  (ch0_issue_ready),
    .ch0_issue_slot   (7'd0),
    .ch0_rdcmd_valid  (1'b0),
    .ch0_rdcmd_ready  (ch0_rdcmd_ready),
    .ch0_rdcmd_merge  (1'b0),
    .ch0_rdcmd_slot   (7'd0),
    .ch0_rd_valid     (ch0_rd_valid),
    .ch0_rd_data      (ch0_rd_data),
    .ch0_rd_ecc       (ch0_rd_ecc),
    .ch0_rd_err       (ch0_rd_err),
    .ch0_merge_valid  (ch0_merge_valid),
    .ch0_merge_slot   (ch0_merge_slot),
    .ch0_merge_err    (ch0_merge_err),

    .ch1_wr_valid     (1'b0),
    .ch1_wr_ready     (ch1_wr_ready),
    .ch1_wr_slot      (7'd0),
    .ch1_wr_data      (256'd0),
    .ch1_wr_ecc       (32'd0),
    .ch1_wr_mask      (32'd0),
    .ch1_issue_valid  (1'b0),
    .ch1_issue_ready  (ch1_issue_ready),
    .ch1_issue_slot   (7'd0),
    .ch1_rdcmd_valid  (1'b0),
    .ch1_rdcmd_ready  (ch1_rdcmd_ready),
    .ch1_rdcmd_merge  (1'b0),
    .ch1_rdcmd_slot   (7'd0),
    .ch1_rd_valid     (ch1_rd_valid),
    .ch1_rd_data      (ch1_rd_data),
    .ch1_rd_ecc       (ch1_rd_ecc),
    .ch1_rd_err       (ch1_rd_err),
    .ch1_merge_valid  (ch1_merge_valid),
    .ch1_merge_slot   (ch1_merge_slot),
    .ch1_merge_err    (ch1_merge_err),

    .phy0_tx_data     (phy0_tx_data),
    .phy0_tx_en       (phy0_tx_en),
    .phy0_rx_data     (144'd0),
    .phy0_rx_valid    (1'b0),
    .phy1_tx_data     (phy1_tx_data),
    .phy1_tx_en       (phy1_tx_en),
    .phy1_rx_data     (144'd0),
    .phy1_rx_valid    (1'b0),

    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),

    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Narrower outputs are widened with zeros, which are known.
  function automatic int report(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      $display("cycle %0d: %s is %b", cycle, name, value);
      return 1;
    end
    return 0;
  endfunction

  function automatic int unknown_outputs();
    int count = 0;
    count += report("ch0_wr_ready",    ch0_wr_ready);
    count += report("ch0_issue_ready", ch0_issue_ready);
    count += report("ch0_rdcmd_ready", ch0_rdcmd_ready);
    count += report("ch0_rd_valid",    ch0_rd_valid);
    count += report("ch0_rd_err",      ch0_rd_err);
    count += report("ch0_merge_valid", ch0_merge_valid);
    count += report("ch0_merge_slot",  ch0_merge_slot);
    count += report("ch0_merge_err",   ch0_merge_err);
    count += report("ch1_wr_ready",    ch1_wr_ready);
    count += report("ch1_issue_ready", ch1_issue_ready);
    count += report("ch1_rdcmd_ready", ch1_rdcmd_ready);
    count += report("ch1_rd_valid",    ch1_rd_valid);
    count += report("ch1_rd_err",      ch1_rd_err);
    count += report("ch1_merge_valid", ch1_merge_valid);
    count += report("ch1_merge_slot",  ch1_merge_slot);
    count += report("ch1_merge_err",   ch1_merge_err);
    count += report("reg_ack",         reg_ack);
    count += report("reg_rdata",       reg_rdata);
    count += report("phy0_tx_en",      phy0_tx_en);
    count += report("phy1_tx_en",      phy1_tx_en);
    if (netlist)
      count += report("scan_out",      scan_out);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and checks
  // ---------------------------------------------------------------------------

  initial begin
    netlist = $test$plusargs("netlist");
    $display("reset low in cycles 0 to %0d, outputs judged in cycles %0d to %0d%s",
             RESET_CYCLES - 1, FIRST_CHECKED, LAST_CHECKED,
             netlist ? ", scan_out included" : "");

    // Cycle 0 starts at time 0, and inputs change at the falling edge.
    while (cycle <= LAST_CHECKED) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      if (cycle >= FIRST_CHECKED) begin
        checked_cycles++;
        if (unknown_outputs() != 0)
          unknown_cycles++;
      end
      @(posedge clk);
      cycle++;
    end

    $display("cycles judged: %0d, with an unknown control output: %0d",
             checked_cycles, unknown_cycles);
    if (unknown_cycles != 0 || checked_cycles != LAST_CHECKED - FIRST_CHECKED + 1)
      $fatal(1, "RESET CHECK FAIL");
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
