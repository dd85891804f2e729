--- a/rtl/wdp_regs.sv
+++ b/rtl/wdp_regs.sv
@@ -28,7 +28,7 @@
   output logic [2:0]  ch1_correct_enable
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5744_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h5744_0002;
   localparam logic [31:0] PARAMS_VALUE = {16'd128, 8'd32, 8'(MERGE_ENTRIES)};
   localparam logic [7:0]  ADDR_ID      = 8'h00;
   localparam logic [7:0]  ADDR_CTRL    = 8'h01;
@@ -55,6 +55,8 @@
   logic        log_valid_q [2];
   logic [3:0]  log_code_q [2];
   logic [6:0]  log_slot_q [2];
+  logic        ue_seen_q [2];
+  logic        status_clear;
 
   assign event_in[0]      = ch0_event;
   assign event_in[1]      = ch1_event;
@@ -215,6 +217,26 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Uncorrectable-error summary
+  // ---------------------------------------------------------------------------
+
+  // STATUS bits 1 and 9 are set by the uncorrectable events of their channel
+  // (ING_UE, DRN_UE, RD_UE and MRG_UE are event bits 0, 2, 4 and 6) at the
+  // edge at which the events reach their counters, and cleared by any write
+  // to STATUS at the edge at which a write clears a counter. The clear wins.
+  assign status_clear = write_strobe && addr_q == ADDR_STATUS;
+
+  for (genvar c = 0; c < 2; c++) begin : g_summary
+    always_ff @(posedge clk) begin
+      if (reset || status_clear) begin
+        ue_seen_q[c] <= 1'b0;
+      end else if (event_q[c][0] || event_q[c][2] || event_q[c][4] || event_q[c][6]) begin
+        ue_seen_q[c] <= 1'b1;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
 
@@ -224,7 +246,7 @@
       ADDR_ID:     read_value = ID_VALUE;
       ADDR_CTRL:   read_value = {21'd0, ctrl_q[1], 5'd0, ctrl_q[0]};
       ADDR_PARAMS: read_value = PARAMS_VALUE;
-      ADDR_STATUS: read_value = {23'd0, quiet_in[1], 7'd0, quiet_in[0]};
+      ADDR_STATUS: read_value = {22'd0, ue_seen_q[1], quiet_in[1], 6'd0, ue_seen_q[0], quiet_in[0]};
       default:     read_value = 32'd0;
     endcase
     for (int c = 0; c < 2; c++) begin
