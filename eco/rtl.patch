diff -ru a/rtl/wdp_channel.sv b/rtl/wdp_channel.sv
--- a/rtl/wdp_channel.sv
+++ b/rtl/wdp_channel.sv
@@ -172,6 +172,8 @@
     .done_failed         (done_failed),
     .done_slot           (done_slot),
     .done_data           (done_data),
+    .pulse_valid         (merge_valid),
+    .pulse_slot          (merge_slot),
     .drain_load          (drain_load),
     .drain_slot          (drain_slot),
     .read_data           (queue_read_data),
diff -ru a/rtl/wdp_queue.sv b/rtl/wdp_queue.sv
--- a/rtl/wdp_queue.sv
+++ b/rtl/wdp_queue.sv
@@ -30,6 +30,8 @@
   input  logic         done_failed,
   input  logic [6:0]   done_slot,
   input  logic [319:0] done_data,
+  input  logic         pulse_valid,
+  input  logic [6:0]   pulse_slot,
 
   output logic         drain_load,
   output logic [6:0]   drain_slot,
@@ -64,6 +66,9 @@
   logic         issue_in_flight;
   logic         issue_legal;
   logic         notice_legal;
+  logic         write_pulse;
+  logic         issue_pulse;
+  logic         notice_pulse;
   logic         merge_write;
   logic         read_enable;
   logic [6:0]   read_address;
@@ -141,9 +146,19 @@
   assign issue_state  = slot_state_q[issue_slot_q];
   assign notice_state = slot_state_q[notice_slot];
 
-  assign write_legal  = write_state == SLOT_FREE || write_state == SLOT_FAILED;
-  assign issue_legal  = (issue_state == SLOT_FULL || issue_state == SLOT_READY) && !issue_in_flight;
-  assign notice_legal = notice_state == SLOT_MASKED || notice_state == SLOT_FAILED;
+  // A merge is in flight until its chC_merge_valid pulse. The checks below
+  // judge the events accepted at the ports in the cycle before, m+5, so in
+  // the pulse cycle (pulse_valid) the completing merge's slot is checked as
+  // MERGING, although its state already holds the outcome. What the events
+  // do to the state and the data is unchanged.
+  assign write_pulse  = pulse_valid && pulse_slot == accept_slot;
+  assign issue_pulse  = pulse_valid && pulse_slot == issue_slot_q;
+  assign notice_pulse = pulse_valid && pulse_slot == notice_slot;
+
+  assign write_legal  = (write_state == SLOT_FREE || write_state == SLOT_FAILED) && !write_pulse;
+  assign issue_legal  = (issue_state == SLOT_FULL || issue_state == SLOT_READY) && !issue_in_flight
+                        && !issue_pulse;
+  assign notice_legal = (notice_state == SLOT_MASKED || notice_state == SLOT_FAILED) && !notice_pulse;
 
   always_ff @(posedge clk) begin
     if (reset) begin
