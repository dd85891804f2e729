--- a/tb/wdp_tb.sv
+++ b/tb/wdp_tb.sv
@@ -58,9 +58,12 @@
   localparam logic [7:0]  ADDR_CTRL   = 8'h01;
   localparam logic [7:0]  ADDR_PARAMS = 8'h02;
   localparam logic [7:0]  ADDR_STATUS = 8'h03;
-  localparam logic [31:0] ID_VALUE    = 32'h5744_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h5744_0002;
   localparam logic [31:0] CTRL_RESET  = 32'h0000_0707;
 
+  // STATUS bit of channel 0's UE_SEEN, channel 1's is 8 higher
+  localparam int UE_SEEN_BIT = 1;
+
   typedef enum int {
     SLOT_FREE,
     SLOT_FULL,
@@ -705,6 +708,7 @@
 
   int          expected_count [CHANNELS][COUNTERS];
   bit          counts_uncertain [CHANNELS];
+  bit          ue_seen_expected [CHANNELS];
   int          last_issue     [CHANNELS];
   int          tracker_used   [CHANNELS];
   int          fifo_count     [CHANNELS];
@@ -898,6 +902,7 @@
       issue_seen[c][i]    = 1'b0;
     end
     counts_uncertain[c]   = 1'b0;
+    ue_seen_expected[c]   = 1'b0;
     ctrl_ingress[c]       = 1'b1;
     ctrl_drain[c]         = 1'b1;
     ctrl_read[c]          = 1'b1;
@@ -915,7 +920,7 @@
     issue_reads[c].delete();
   endfunction
 
-  // Event to counter; the first-error log is checked by each directed part
+  // Event to counter and UE_SEEN; the first-error log is checked by each directed part
   function automatic void note_event(int c, int counter, int at);
     if (in_shadow(at)) begin
       return;
@@ -923,6 +928,9 @@
     if (expected_count[c][counter] < 16'hFFFF) begin
       expected_count[c][counter]++;
     end
+    if (counter == ING_UE || counter == DRN_UE || counter == RD_UE || counter == MRG_UE) begin
+      ue_seen_expected[c] = 1'b1;
+    end
   endfunction
 
   // ==========================================================================
@@ -1786,6 +1794,9 @@
         ctrl_read[c]    = data[8*c + 2];
       end
     end
+    if (address == ADDR_STATUS) begin
+      for (int c = 0; c < CHANNELS; c++) ue_seen_expected[c] = 1'b0;
+    end
   endtask
 
   task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
@@ -1800,14 +1811,38 @@
     return 8'(8'h10 + 16*c + index);
   endfunction
 
+  // The channel's UE_SEEN bit is judged with its counters, unless an open drain count could
+  // have set it
   task automatic check_counters(int c);
     string names [COUNTERS] = '{"ING_CE", "ING_UE", "DRN_CE", "DRN_UE", "RD_CE", "RD_UE", "MRG_UE",
                                "MRG_POISON", "PROTO", "STRAY"};
+    logic [31:0] value;
     wait_cycles(EVENT_SETTLE);
     for (int i = 0; i < COUNTERS; i++) begin
       if (counts_uncertain[c] && (i == DRN_CE || i == DRN_UE)) continue;
       expect_register(counter_address(c, i), 32'(expected_count[c][i]), $sformatf("ch%0d %s", c, names[i]));
     end
+    if (!counts_uncertain[c] || ue_seen_expected[c]) begin
+      register_read(ADDR_STATUS, value);
+      if (value[UE_SEEN_BIT + 8*c] !== ue_seen_expected[c]) begin
+        fail($sformatf("register 03 (ch%0d UE_SEEN) reads %h, expected bit %0d %b", c, value,
+                       UE_SEEN_BIT + 8*c, ue_seen_expected[c]));
+      end
+    end
+  endtask
+
+  // STATUS against the model, away from the end of the quiet window
+  task automatic check_status(string what);
+    logic [31:0] expected;
+    int          quiet_end;
+    wait_cycles(EVENT_SETTLE);
+    quiet_end = reset_release + QUIET_CYCLES;
+    if (cycle > quiet_end - 8 && cycle < quiet_end + 4) begin
+      fail($sformatf("testbench read STATUS (%s) at the end of the quiet window", what));
+    end
+    expected = in_quiet(cycle) ? 32'h0000_0101 : 32'h0000_0000;
+    for (int c = 0; c < CHANNELS; c++) expected[UE_SEEN_BIT + 8*c] = ue_seen_expected[c];
+    expect_register(ADDR_STATUS, expected, what);
   endtask
 
   task automatic check_first_error(int c, int code, int slot);
@@ -2040,6 +2075,7 @@
       "protocol":     run_protocol();
       "merge_pulse":  run_merge_pulse();
       "regs":         run_regs();
+      "ue_seen":      run_ue_seen();
       "codes":        run_codes();
       "random":       run_random();
       default: begin
@@ -3420,6 +3456,18 @@
     wait_idle();
     register_write(ADDR_CTRL, CTRL_RESET);
 
+    // One more event at each stopped UE counter: a write on one channel, and on the other an
+    // issue of a storm slot, which holds an uncorrectable burst there
+    check_status("STATUS after the flood");
+    register_write(ADDR_STATUS, 32'h0);
+    check_status("STATUS cleared after the flood");
+    write_slot(uncorrectable_channel, slot, burst[uncorrectable_channel]);
+    check_status($sformatf("STATUS after an ING_UE at the stopped ch%0d counter", uncorrectable_channel));
+    register_write(ADDR_STATUS, 32'h0);
+    issue_slot_at(1 - uncorrectable_channel, STORM_FIRST_SLOT);
+    wait_idle();
+    check_status($sformatf("STATUS after a DRN_UE at the stopped ch%0d counter", 1 - uncorrectable_channel));
+
     for (int c = 0; c < CHANNELS; c++) begin
       uncorrectable = c == uncorrectable_channel;
       check_counters(c);
@@ -3443,6 +3491,381 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // ue_seen
+  // --------------------------------------------------------------------------
+
+  // Addresses one bit away from STATUS, whose writes must leave UE_SEEN alone
+  localparam int STATUS_NEIGHBOURS = 8;
+
+  task automatic run_ue_seen();
+    logic [7:0] neighbours [STATUS_NEIGHBOURS] = '{8'h02, 8'h01, 8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83};
+    burst_t     burst;
+    bit         merge_error;
+    int         count;
+    int         at;
+    int         merges;
+    watchdog_limit = 30000;
+    initial_reset();
+
+    part_begin("ID and UE_SEEN after the initial reset");
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+    read_params();
+    check_status("STATUS in the quiet window");
+    part_end();
+
+    // Writes are taken in the quiet window, so ING_UE sets the bits beside the quiet bits
+    part_begin("UE_SEEN in the quiet window, bits 0 and 8 read-only");
+    raise_ingress_ue(0, 1);
+    check_status("STATUS after a ch0 ING_UE in the quiet window");
+    register_write(ADDR_STATUS, 32'h0000_0000);
+    check_status("STATUS after a write of 0 in the quiet window");
+    raise_ingress_ue(1, 1);
+    check_status("STATUS after a ch1 ING_UE in the quiet window");
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    check_status("STATUS after a write of ones in the quiet window");
+    wait_quiet_end();
+    check_status("STATUS after the quiet window");
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    check_status("STATUS after a write of ones");
+    part_end();
+
+    part_begin("each uncorrectable event sets its own channel's UE_SEEN alone");
+    for (int c = 0; c < CHANNELS; c++) begin
+      clear_channel_log(c);
+
+      // ING_UE, then DRN_UE from the same slot
+      raise_ingress_ue(c, 2);
+      check_counters(c);
+      check_status($sformatf("STATUS after a ch%0d ING_UE", c));
+      register_write(ADDR_STATUS, random32());
+      check_status($sformatf("STATUS cleared after a ch%0d ING_UE", c));
+      check_counters(c);
+      clear_channel_log(c);
+      issue_slot_at(c, 2);
+      wait_idle();
+      check_counters(c);
+      check_status($sformatf("STATUS after a ch%0d DRN_UE", c));
+      register_write(ADDR_STATUS, random32());
+      check_status($sformatf("STATUS cleared after a ch%0d DRN_UE", c));
+      clear_channel_log(c);
+
+      // RD_UE of an ordinary read
+      notice(c, 1'b0, 20, random256(), lane_double_error('0, c, 1));
+      wait_idle();
+      check_counters(c);
+      check_status($sformatf("STATUS after a ch%0d RD_UE", c));
+      register_write(ADDR_STATUS, random32());
+      check_status($sformatf("STATUS cleared after a ch%0d RD_UE", c));
+      clear_channel_log(c);
+
+      // MRG_UE alone: issues in every cycle hold the grant back until the old burst's RD_UE
+      // has set the bit and the bit has been cleared
+      for (int s = 0; s < STORM_SLOTS; s++) write_slot(c, STORM_FIRST_SLOT + s, random_burst(1'b0));
+      write_slot(c, 30, random_burst(1'b1));
+      wait_idle();
+      clear_channel_log(c);
+      merges = merges_done[c];
+      storm_index[c] = 0;
+      issue_storm[c] = 1'b1;
+      notice(c, 1'b1, 30, random256(), lane_double_error('0, 1 - c, 2), 12);
+      while (landed_merges[c].size() == 0 && cycle < watchdog_limit) wait_cycles(1);
+      check_status($sformatf("STATUS after the RD_UE of a ch%0d merge", c));
+      register_write(ADDR_STATUS, random32());
+      check_status($sformatf("STATUS with a ch%0d merge held back", c));
+      if (merges_done[c] != merges) fail($sformatf("ch%0d merge completed while issues held it back", c));
+      issue_storm[c] = 1'b0;
+      wait_idle();
+      if (merges_done[c] != merges + 1 || slot_state[c][30] != SLOT_FAILED) begin
+        fail($sformatf("ch%0d merge of slot 30 did not fail", c));
+      end
+      check_counters(c);
+      check_status($sformatf("STATUS after a ch%0d MRG_UE", c));
+      register_write(ADDR_STATUS, random32());
+      check_status($sformatf("STATUS cleared after a ch%0d MRG_UE", c));
+      clear_channel_log(c);
+    end
+    part_end();
+
+    part_begin("corrected errors, poison, violations and stray data leave UE_SEEN clear");
+    for (int c = 0; c < CHANNELS; c++) begin
+      write_then_issue(c, 3, flip_codeword_bit(random_burst(1'b0), 40));
+      notice(c, 1'b0, 21, random256(), flip_lane_bit('0, 1, 26));
+      wait_idle();
+      register_write(ADDR_CTRL, 32'h0000_0606);
+      write_then_issue(c, 4, flip_codeword_bit(random_burst(1'b0), 150));
+      wait_idle();
+      register_write(ADDR_CTRL, CTRL_RESET);
+      issue_slot_at(c, 3);
+      stray_burst(c, random256());
+      wait_idle();
+      check_status($sformatf("STATUS after ch%0d corrected errors, a violation and stray data", c));
+
+      // The poisoning merge needs an uncorrectable new word, whose ING_UE is cleared first
+      burst = random_burst(1'b1);
+      burst.mask[23:16] = 8'h80;
+      burst = flip_codeword_bit(flip_codeword_bit(burst, 128 + 3), 128 + 20);
+      count = writes_accepted[c];
+      write_slot(c, 5, burst);
+      wait_write(c, count, at);
+      wait_cycles(EVENT_SETTLE);
+      register_write(ADDR_STATUS, 32'h0);
+      merge_slot_now(c, 5, random256(), '0, merge_error);
+      if (merge_error !== 1'b0) fail("merge with a clean old burst reported an error");
+      wait_idle();
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (i != ING_UE && i != DRN_UE && i != RD_UE && i != MRG_UE && expected_count[c][i] == 0) begin
+          fail($sformatf("testbench left ch%0d counter %0d at 0", c, i));
+        end
+      end
+      check_counters(c);
+      check_status($sformatf("STATUS after a ch%0d poisoning merge", c));
+
+      // The poisoned word is uncorrectable again at the drain
+      issue_slot_at(c, 5);
+      wait_idle();
+      check_counters(c);
+      check_status($sformatf("STATUS after the ch%0d drain of a poisoned word", c));
+      register_write(ADDR_STATUS, random32());
+      clear_channel_log(c);
+    end
+    part_end();
+
+    // Reads, and writes to every address one bit away from STATUS, keep the bits. A write to
+    // STATUS then clears both and leaves CTRL, the counters and the logs as they were.
+    part_begin("UE_SEEN kept by reads and other writes, both cleared by one STATUS write");
+    raise_ingress_ue(0, 6);
+    raise_ingress_ue(1, 6);
+    register_write(ADDR_CTRL, 32'h0000_0505);
+    check_status("STATUS after ING_UE on both channels");
+    check_status("STATUS read again");
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+    for (int i = 0; i < STATUS_NEIGHBOURS; i++) begin
+      register_write(neighbours[i], 32'hFFFF_FFFF);
+      if (neighbours[i] == counter_address(0, DRN_UE)) expected_count[0][DRN_UE] = 0;
+      if (neighbours[i] == counter_address(1, DRN_UE)) expected_count[1][DRN_UE] = 0;
+    end
+    register_write(ADDR_CTRL, 32'h0000_0505);
+    check_status("STATUS after writes to the addresses beside it");
+    register_write(ADDR_STATUS, 32'h0000_0202);
+    check_status("STATUS after one write");
+    expect_register(ADDR_CTRL, 32'h0000_0505, "CTRL after a STATUS write");
+    expect_register(ADDR_ID, ID_VALUE, "ID after a STATUS write");
+    read_params();
+    for (int c = 0; c < CHANNELS; c++) begin
+      check_counters(c);
+      check_first_error(c, CODE_ING_UE, 6);
+    end
+    register_write(ADDR_CTRL, CTRL_RESET);
+    for (int c = 0; c < CHANNELS; c++) clear_channel_log(c);
+    part_end();
+
+    part_begin("a reset clears UE_SEEN");
+    raise_ingress_ue(0, 7);
+    raise_ingress_ue(1, 7);
+    check_status("STATUS before the reset");
+    pulse_reset(4);
+    while (cycle < reset_release) wait_cycles(1);
+    check_status("STATUS in the quiet window after the reset");
+    wait_quiet_end();
+    check_status("STATUS after the quiet window");
+    part_end();
+
+    beside_part();
+  endtask
+
+  // One ING_UE on a channel, from a write to a free slot
+  task automatic raise_ingress_ue(int c, int slot);
+    int count;
+    int at;
+    count = writes_accepted[c];
+    write_slot(c, slot, error_burst(1'b1));
+    wait_write(c, count, at);
+  endtask
+
+  // An event at a UE counter and one register transfer, started a chosen number of cycles
+  // after the event's cause: the write, the issue, the first DFI cycle of the read data, or
+  // the merge grant. A read that starts in cycle t sees the registers as a write that starts
+  // in cycle t finds them, so the latest start at which a read misses the event is the one
+  // at which a write meets the event in its cycle.
+  typedef enum int {PROBE_READ_STATUS, PROBE_READ_COUNTER, PROBE_WRITE_STATUS, PROBE_WRITE_COUNTER} probe_t;
+
+  localparam int PROBE_FIRST       = -1;
+  localparam int PROBE_LAST        = 10;
+  localparam int MERGE_PROBE_FIRST = 2;
+  localparam int MERGE_PROBE_LAST  = 14;
+  localparam int BESIDE_SLOT       = 60;
+
+  int beside_trials = 0;
+
+  function automatic string ue_counter_name(int counter);
+    case (counter)
+      ING_UE:  return "ING_UE";
+      DRN_UE:  return "DRN_UE";
+      RD_UE:   return "RD_UE";
+      default: return "MRG_UE";
+    endcase
+  endfunction
+
+  // Returns what a read saw, or, after a write, whether the register kept the event
+  task automatic beside_trial(int c, int counter, int offset, probe_t probe, output bit seen);
+    logic [7:0]  address;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] count_value;
+    logic [31:0] expected;
+    int          cause;
+    int          start;
+    int          count;
+    int          at;
+    string       name;
+    name = $sformatf("ch%0d %s, %s at offset %0d", c, ue_counter_name(counter), probe.name(), offset);
+    beside_trials++;
+
+    // The event, planned
+    case (counter)
+      ING_UE: begin
+        cause = cycle + 6;
+        write_slot(c, beside_trials % BESIDE_SLOT, error_burst(1'b1), cause);
+      end
+      DRN_UE: begin
+        raise_ingress_ue(c, BESIDE_SLOT);
+        wait_cycles(EVENT_SETTLE);
+        register_write(ADDR_STATUS, 32'h0);
+        register_write(counter_address(c, ING_UE), 32'h0);
+        expected_count[c][ING_UE] = 0;
+        cause = cycle + 6;
+        issue_slot_at(c, BESIDE_SLOT, cause);
+      end
+      RD_UE: begin
+        cause = cycle + 8;
+        notice(c, 1'b0, 0, random256(), lane_double_error('0, c, 1), 4, cause - 4);
+      end
+      // Issues in every cycle hold the grant back while the old burst's RD_UE lands and is
+      // cleared, so that only the MRG_UE remains
+      default: begin
+        count = writes_accepted[c];
+        write_slot(c, BESIDE_SLOT + 1, random_burst(1'b1));
+        wait_write(c, count, at);
+        storm_index[c] = 0;
+        issue_storm[c] = 1'b1;
+        notice(c, 1'b1, BESIDE_SLOT + 1, random256(), lane_double_error('0, c, 3), 12);
+        while (landed_merges[c].size() == 0 && cycle < watchdog_limit) wait_cycles(1);
+        wait_cycles(EVENT_SETTLE);
+        register_write(ADDR_STATUS, 32'h0);
+        register_write(counter_address(c, RD_UE), 32'h0);
+        expected_count[c][RD_UE] = 0;
+        issue_storm[c] = 1'b0;
+        wait_grant(c, cause);
+      end
+    endcase
+
+    // The transfer
+    start   = cause + offset;
+    address = (probe == PROBE_READ_STATUS || probe == PROBE_WRITE_STATUS) ? ADDR_STATUS : counter_address(c, counter);
+    if (cycle >= start) fail($sformatf("%s: testbench reached cycle %0d, after the planned start", name, cycle));
+    while (cycle < start) wait_cycles(1);
+    if (probe == PROBE_READ_STATUS || probe == PROBE_READ_COUNTER) register_read(address, value);
+    else register_write(address, random32());
+    if (cycle - 2 != start) fail($sformatf("%s: transfer started in cycle %0d, planned %0d", name, cycle - 2, start));
+
+    // Both registers, once the event has landed
+    wait_cycles(EVENT_SETTLE);
+    case (counter)
+      ING_UE:  at = last_write_at[c];
+      DRN_UE:  at = last_issue[c];
+      RD_UE:   at = rx_first_at[c];
+      default: at = cause;
+    endcase
+    if (at != cause) fail($sformatf("%s: event caused in cycle %0d, planned %0d", name, at, cause));
+    register_read(ADDR_STATUS, status);
+    register_read(counter_address(c, counter), count_value);
+    case (probe)
+      PROBE_READ_STATUS:  seen = value === 32'(1 << (UE_SEEN_BIT + 8*c));
+      PROBE_READ_COUNTER: seen = value === 32'h1;
+      PROBE_WRITE_STATUS: seen = status[UE_SEEN_BIT + 8*c] === 1'b1;
+      default:            seen = count_value === 32'h1;
+    endcase
+
+    // The event reaches the register that was not written, and nothing else changes
+    expected = (probe == PROBE_WRITE_STATUS && !seen) ? 32'h0 : 32'(1 << (UE_SEEN_BIT + 8*c));
+    if (status !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", name, status, expected));
+    if (probe != PROBE_WRITE_COUNTER && count_value !== 32'h1) begin
+      fail($sformatf("%s: counter reads %h, expected 1", name, count_value));
+    end
+    if ((probe == PROBE_READ_STATUS || probe == PROBE_READ_COUNTER) && value !== 32'h0 && !seen) begin
+      fail($sformatf("%s: read gave %h", name, value));
+    end
+
+    register_write(ADDR_STATUS, 32'h0);
+    register_write(counter_address(c, counter), 32'h0);
+    expected_count[c][counter] = 0;
+  endtask
+
+  // Reads of STATUS find the cycle in which the event reaches the registers. A read of the
+  // counter must see it from the same cycle. A write to STATUS or to the counter one cycle
+  // earlier must keep the event, and in that cycle must lose it.
+  task automatic beside_sweep(int c, int counter);
+    bit seen;
+    bit status_seen;
+    bit counter_seen;
+    int first;
+    int last;
+    int landed;
+    string name;
+    name = $sformatf("ch%0d %s", c, ue_counter_name(counter));
+    first  = (counter == MRG_UE) ? MERGE_PROBE_FIRST : PROBE_FIRST;
+    last   = (counter == MRG_UE) ? MERGE_PROBE_LAST : PROBE_LAST;
+    landed = last + 1;
+    for (int offset = first; offset <= last; offset++) begin
+      beside_trial(c, counter, offset, PROBE_READ_STATUS, seen);
+      if (seen && landed > last) landed = offset;
+      if (!seen && landed <= last) fail($sformatf("%s: UE_SEEN read at offset %0d is 0 after a read that saw it",
+                                                  name, offset));
+    end
+    if (landed == first || landed > last) begin
+      fail($sformatf("%s: reads at offsets %0d to %0d do not span the event's arrival", name, first, last));
+      return;
+    end
+    for (int offset = landed - 1; offset <= landed; offset++) begin
+      beside_trial(c, counter, offset, PROBE_READ_COUNTER, counter_seen);
+      if (counter_seen != (offset == landed)) begin
+        fail($sformatf("%s: counter read at offset %0d gives %0d, UE_SEEN %0d", name, offset, counter_seen,
+                       offset == landed));
+      end
+    end
+    for (int offset = landed - 2; offset <= landed; offset++) begin
+      beside_trial(c, counter, offset, PROBE_WRITE_STATUS, status_seen);
+      beside_trial(c, counter, offset, PROBE_WRITE_COUNTER, counter_seen);
+      if (status_seen != (offset == landed - 2)) begin
+        fail($sformatf("%s: STATUS write at offset %0d %s the event", name, offset, status_seen ? "kept" : "lost"));
+      end
+      if (counter_seen != (offset == landed - 2)) begin
+        fail($sformatf("%s: counter write at offset %0d %s the event", name, offset, counter_seen ? "kept" : "lost"));
+      end
+    end
+    $display("SWEEP %s first read at offset %0d, lost to a write at offset %0d", name, landed, landed - 1);
+  endtask
+
+  task automatic beside_part();
+    part_begin("a STATUS write beside an uncorrectable event wins, as a counter write does");
+    for (int c = 0; c < CHANNELS; c++) begin
+      for (int s = 0; s < STORM_SLOTS; s++) write_slot(c, STORM_FIRST_SLOT + s, random_burst(1'b0));
+    end
+    wait_idle();
+    for (int c = 0; c < CHANNELS; c++) begin
+      beside_sweep(c, ING_UE);
+      beside_sweep(c, DRN_UE);
+      beside_sweep(c, RD_UE);
+      beside_sweep(c, MRG_UE);
+      wait_idle();
+      check_counters(c);
+      check_status($sformatf("STATUS after the ch%0d trials", c));
+      clear_channel_log(c);
+    end
+    part_end($sformatf("(%0d trials)", beside_trials));
+  endtask
+
+  // --------------------------------------------------------------------------
   // codes
   // --------------------------------------------------------------------------
 
