diff -ru a/tb/wdp_tb.sv b/tb/wdp_tb.sv
--- a/tb/wdp_tb.sv
+++ b/tb/wdp_tb.sv
@@ -772,6 +772,15 @@
   } landed_merge_t;
   landed_merge_t landed_merges [CHANNELS][$];
 
+  // Slot-state checks of the last two cycles, judged again at a merge pulse
+  typedef struct {
+    int slot;
+    int at;
+    bit flagged;
+    bit sets_state;
+  } slot_check_t;
+  slot_check_t slot_checks [CHANNELS][$];
+
   // Port history for the ready and arbitration checks
   bit wr_ready_seen   [CHANNELS][16];
   bit write_seen      [CHANNELS][16];
@@ -902,6 +911,7 @@
     expect_rd[c].delete();
     expect_rd_from[c].delete();
     landed_merges[c].delete();
+    slot_checks[c].delete();
     issue_reads[c].delete();
   endfunction
 
@@ -1183,13 +1193,14 @@
       end
     end
 
-    // A queue read in the cycle its slot is written returns the burst being written, so
-    // writes land before the issue reads of the same cycle.
+    // A queue read in the cycle its slot is written returns the burst being written. A merge
+    // write-back shows only at its pulse, a cycle later, so each read is judged then, after
+    // the pulse and before the landings of that cycle.
     if (!shadow) begin
       check_outputs(c, at);
       finish_merge(c, at);
-      land_writes(c, at);
       read_queue_for_issues(c, at);
+      land_writes(c, at);
     end
 
     // Transfers: checks use the state at the start of the cycle
@@ -1406,11 +1417,11 @@
           note_event(c, MRG_POISON, at);
         end
       end
-      slot_state[c][slot] = SLOT_READY;
+      place_completion(c, slot, SLOT_READY, at);
     end
     else begin
       note_event(c, MRG_UE, at);
-      slot_state[c][slot] = SLOT_FAILED;
+      place_completion(c, slot, SLOT_FAILED, at);
     end
     tracker_used[c]--;
     merges_done[c]++;
@@ -1423,14 +1434,44 @@
     end
   endfunction
 
-  // Issue accepted in the previous cycle reads the queue in this one
+  // The completion is placed in cycle m+4, two cycles before its pulse, so the events of
+  // m+4 and m+5 on its slot take effect after it. An event of m+5 is judged as if the slot
+  // were still MERGING, which is illegal for all three events.
+  function automatic void place_completion(int c, int slot, slot_state_t outcome, int pulse);
+    bit overwritten;
+    overwritten = 1'b0;
+    for (int i = 0; i < slot_checks[c].size(); i++) begin
+      if (slot_checks[c][i].slot != slot || slot_checks[c][i].at < pulse - 2) continue;
+      if (slot_checks[c][i].sets_state) overwritten = 1'b1;
+      if (slot_checks[c][i].at == pulse - 1 && !slot_checks[c][i].flagged) begin
+        note_event(c, PROTO, pulse - 1);
+      end
+    end
+    if (!overwritten) begin
+      slot_state[c][slot] = outcome;
+    end
+  endfunction
+
+  function automatic void remember_check(int c, int slot, int at, bit flagged, bit sets_state);
+    slot_check_t check;
+    while (slot_checks[c].size() > 0 && slot_checks[c][0].at < at - 1) begin
+      void'(slot_checks[c].pop_front());
+    end
+    check.slot       = slot;
+    check.at         = at;
+    check.flagged    = flagged;
+    check.sets_state = sets_state;
+    slot_checks[c].push_back(check);
+  endfunction
+
+  // An issue reads the queue in the cycle after it, and the read is judged one cycle later
   function automatic void read_queue_for_issues(int c, int at);
     issue_record_t record;
     bit            corrected;
     bit            uncorrectable;
     logic [255:0]  data;
     dfi_pair_t     pair;
-    while (issue_reads[c].size() > 0 && issue_reads[c][0].at < at) begin
+    while (issue_reads[c].size() > 0 && issue_reads[c][0].at < at - 1) begin
       record = issue_reads[c].pop_front();
       if (queue_known[c][record.slot]) begin
         data = drain_data(queue_content[c][record.slot], ctrl_drain[c], corrected, uncorrectable);
@@ -1466,6 +1507,7 @@
     landing_t landing;
     bit       corrected;
     bit       uncorrectable;
+    bit       busy;
     int       slot;
     slot     = wr_slot[c];
     received = '{data: wr_data[c], ecc: wr_ecc[c], mask: wr_mask[c]};
@@ -1475,9 +1517,11 @@
     landings[c].push_back(landing);
     if (uncorrectable) note_event(c, ING_UE, at);
     else if (corrected) note_event(c, ING_CE, at);
-    if (state != SLOT_FREE && state != SLOT_FAILED) begin
+    busy = state != SLOT_FREE && state != SLOT_FAILED;
+    if (busy) begin
       note_event(c, PROTO, at);
     end
+    remember_check(c, slot, at, busy, 1'b1);
     slot_state[c][slot]  = (received.mask == 32'hFFFF_FFFF) ? SLOT_FULL : SLOT_MASKED;
     write_cycle[c][slot] = at;
     writes_accepted[c]++;
@@ -1491,11 +1535,14 @@
   function automatic void accept_issue(int c, int at, slot_state_t state);
     issue_record_t record;
     int            slot;
+    bit            illegal;
     slot = issue_slot[c];
-    if ((state != SLOT_FULL && state != SLOT_READY) ||
-        (write_cycle[c][slot] >= at - 3 && write_cycle[c][slot] < at)) begin
+    illegal = (state != SLOT_FULL && state != SLOT_READY) ||
+              (write_cycle[c][slot] >= at - 3 && write_cycle[c][slot] < at);
+    if (illegal) begin
       note_event(c, PROTO, at);
     end
+    remember_check(c, slot, at, illegal, 1'b1);
     if (last_issue[c] == at - 1) begin
       note_event(c, PROTO, at);
     end
@@ -1535,6 +1582,7 @@
         tracker_used[c]++;
         slot_state[c][slot] = SLOT_MERGING;
       end
+      remember_check(c, slot, at, state != SLOT_MASKED && state != SLOT_FAILED, !burst.no_entry);
     end
     rx_queue[c].push_back(burst);
     fifo_count[c]++;
@@ -1990,6 +2038,7 @@
       "reset":        run_reset();
       "full":         run_full();
       "protocol":     run_protocol();
+      "merge_pulse":  run_merge_pulse();
       "regs":         run_regs();
       "codes":        run_codes();
       "random":       run_random();
@@ -2770,7 +2819,7 @@
       start = cycle + 3;
       write_slot(c, 43, burst, start);
       issue_slot_at(c, 43, start + 3);
-      while (cycle <= start + 4) wait_cycles(1);
+      while (cycle <= start + 5) wait_cycles(1);
       sent = burst_to_dfi(burst.data);
       if (!expect_tx[c].exists(start + 9) || !expect_tx[c].exists(start + 10) ||
           !expect_tx_check[c][start + 9] ||
@@ -2923,6 +2972,284 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // merge_pulse
+  // --------------------------------------------------------------------------
+
+  typedef enum int {PULSE_WRITE, PULSE_NOTICE, PULSE_ISSUE} pulse_event_t;
+
+  function automatic string pulse_event_name(pulse_event_t kind);
+    case (kind)
+      PULSE_WRITE:  return "write";
+      PULSE_NOTICE: return "merge notice";
+      default:      return "issue";
+    endcase
+  endfunction
+
+  // Cycle m of the channel's next grant, seen as chC_wr_ready low in m+1
+  task automatic wait_grant(int c, output int grant);
+    int start;
+    start = cycle;
+    grant = -1;
+    while (grant < 0 && cycle - start < 200) begin
+      @(negedge clk);
+      if (wr_ready[c] === 1'b0) grant = cycle - 1;
+    end
+    if (grant < 0) fail($sformatf("ch%0d merge never granted", c));
+  endtask
+
+  // The scoreboard must send this burst for the issue of a given cycle
+  function automatic void expect_issued(int c, int issued, logic [255:0] data, string what);
+    dfi_pair_t sent;
+    sent = burst_to_dfi(data);
+    if (!expect_tx[c].exists(issued + 6) || !expect_tx[c].exists(issued + 7) ||
+        !expect_tx_check[c][issued + 6] ||
+        {expect_tx[c][issued + 6], expect_tx[c][issued + 7]} !== {sent.first, sent.second}) begin
+      fail($sformatf("ch%0d testbench does not expect %s for the issue of cycle %0d", c, what, issued));
+    end
+  endfunction
+
+  // Issue a slot no earlier than a given cycle and check what the scoreboard sends
+  task automatic issue_and_expect(int c, int slot, int not_before, logic [255:0] data, bit known,
+                                  string what);
+    int count;
+    int start;
+    count = issues_accepted[c];
+    start = cycle;
+    issue_slot_at(c, slot, not_before);
+    while (issues_accepted[c] == count && cycle - start < 100) wait_cycles(1);
+    if (issues_accepted[c] == count) begin
+      fail($sformatf("ch%0d issue of slot %0d not taken", c, slot));
+      return;
+    end
+    if (!known) begin
+      queue_known[c][slot] = 1'b0;
+      return;
+    end
+    while (cycle <= last_issue[c] + 2) wait_cycles(1);
+    expect_issued(c, last_issue[c], data, what);
+  endtask
+
+  // Events caused less than 8 cycles apart may reach the log in either order
+  task automatic check_first_error_among(int c, logic [15:0] allowed, int slot);
+    logic [31:0] value;
+    wait_cycles(EVENT_SETTLE);
+    register_read(counter_address(c, FIRST_ERR), value);
+    if ($isunknown(value) || value[31] !== 1'b1 || {value[30:20], value[15:7]} !== '0 ||
+        !allowed[value[19:16]] || value[6:0] !== 7'(slot)) begin
+      fail($sformatf("ch%0d FIRST_ERR reads %h, expected slot %0d with one of the codes %b", c, value,
+                     slot, allowed));
+    end
+  endtask
+
+  // A write, merge notice or issue for the slot of a merge in cycle m+offset, then the next
+  // use of the slot. The violations, states and bursts are planned here from the slot-state
+  // rules, and the scoreboard must agree with them before the design is compared.
+  task automatic pulse_case(int c, int slot, pulse_event_t kind, int offset, bit failing);
+    burst_t       written;
+    burst_t       merged;
+    burst_t       remerged;
+    burst_t       later;
+    logic [255:0] old_data;
+    logic [255:0] second_old;
+    logic [255:0] issued_data;
+    dfi_pair_t    flips;
+    slot_state_t  state_after;
+    bit           flagged;
+    bit           poison;
+    int           code;
+    int           count;
+    int           at;
+    int           grant;
+    int           event_at;
+    int           happened;
+    int           errors_before;
+    string        name;
+    name = $sformatf("ch%0d %s in m+%0d of a %s merge", c, pulse_event_name(kind), offset,
+                     failing ? "failing" : "passing");
+    clear_channel_log(c);
+    errors_before = errors;
+
+    written    = random_burst(1'b1);
+    later      = random_burst(1'b0);
+    old_data   = random256();
+    second_old = random256();
+    flips      = failing ? lane_double_error('0, offset % 2, offset % 4) : '0;
+    merged     = merge_result(written, old_data, poison);
+
+    // Masked write and its merge
+    count = writes_accepted[c];
+    write_slot(c, slot, written);
+    wait_write(c, count, at);
+    notice(c, 1'b1, slot, old_data, flips, 12, at + 1);
+    wait_grant(c, grant);
+    event_at = grant + offset;
+
+    // The event, and the pulse of cycle m+6
+    case (kind)
+      PULSE_WRITE:  write_slot(c, slot, later, event_at);
+      PULSE_NOTICE: notice(c, 1'b1, slot, second_old, '0, 12, event_at);
+      PULSE_ISSUE:  issue_slot_at(c, slot, event_at);
+    endcase
+    while (cycle < grant + 6) @(negedge clk);
+    if (merge_valid[c] !== 1'b1 || merge_slot[c] !== 7'(slot) || merge_err[c] !== failing) begin
+      fail($sformatf("%s: no chC_merge_valid for slot %0d with merge_err %0d in cycle %0d", name, slot,
+                     failing, grant + 6));
+    end
+    while (cycle <= event_at) wait_cycles(1);
+    case (kind)
+      PULSE_WRITE:  happened = last_write_at[c];
+      PULSE_NOTICE: happened = last_notice_at[c];
+      default:      happened = last_issue[c];
+    endcase
+    if (happened != event_at) begin
+      fail($sformatf("%s: event taken in cycle %0d, planned %0d", name, happened, event_at));
+    end
+
+    // Planned outcome
+    flagged = offset < 6 || (failing ? kind == PULSE_ISSUE : kind != PULSE_ISSUE);
+    case (kind)
+      PULSE_WRITE: begin
+        state_after = SLOT_FULL;
+        code        = CODE_WRITE_BUSY;
+      end
+      PULSE_NOTICE: begin
+        state_after = SLOT_MERGING;
+        code        = CODE_MERGE_STATE;
+      end
+      default: begin
+        state_after = SLOT_FREE;
+        code        = CODE_ISSUE_STATE;
+      end
+    endcase
+    if (slot_state[c][slot] != state_after) begin
+      fail($sformatf("%s: testbench holds slot state %s, planned %s", name, slot_state[c][slot].name(),
+                     state_after.name()));
+    end
+
+    // Next use of the slot. A write in m+4 meets a merge in flight, so the slot's data is
+    // not specified and its issue is not compared.
+    case (kind)
+      PULSE_WRITE: begin
+        issue_and_expect(c, slot, event_at + 4, later.data, offset != 4, "the burst written");
+      end
+      PULSE_NOTICE: begin
+        wait_idle();
+        if (slot_state[c][slot] != SLOT_READY) begin
+          fail($sformatf("%s: testbench holds slot state %s after the second merge", name,
+                         slot_state[c][slot].name()));
+        end
+        remerged = merge_result(failing ? written : merged, second_old, poison);
+        issue_and_expect(c, slot, 0, remerged.data, 1'b1, "the burst of the second merge");
+      end
+      default: begin
+        // An issue in m+4 reads the slot in the write-back cycle and gets the burst being written
+        issued_data = failing ? written.data : merged.data;
+        while (cycle <= event_at + 2) wait_cycles(1);
+        expect_issued(c, event_at, issued_data, failing ? "the stored burst" : "the merged burst");
+        count = writes_accepted[c];
+        write_slot(c, slot, later);
+        wait_write(c, count, at);
+        issue_and_expect(c, slot, at + 4, later.data, 1'b1, "the burst written after the issue");
+      end
+    endcase
+    wait_idle();
+
+    // Counts, then the log
+    if (expected_count[c][PROTO] != int'(flagged) || expected_count[c][MRG_UE] != int'(failing) ||
+        expected_count[c][RD_UE] != int'(failing)) begin
+      fail($sformatf("%s: testbench expected %0d violations, %0d MRG_UE and %0d RD_UE, planned %0d, %0d and %0d",
+                     name, expected_count[c][PROTO], expected_count[c][MRG_UE], expected_count[c][RD_UE],
+                     flagged, failing, failing));
+    end
+    check_counters(c);
+    if (!failing) begin
+      check_first_error(c, flagged ? code : 0, slot);
+    end
+    else begin
+      check_first_error_among(c, 16'(1 << CODE_RD_UE | 1 << CODE_MRG_UE | (flagged ? 1 << code : 0)), slot);
+    end
+    if (errors != errors_before) begin
+      $display("CASE %s on slot %0d FAILED (%0d mismatches)", name, slot, errors - errors_before);
+    end
+  endtask
+
+  // Cases of one merge outcome on both channels. A write in m+4 leaves the slot's data and
+  // so the drain counts open, so it comes last.
+  task automatic pulse_part(bit failing, int first_slot);
+    int slot;
+    part_begin($sformatf("%s merge, write, merge notice and issue in m+4, m+5 and m+6 on both channels",
+                         failing ? "failing" : "passing"));
+    for (int c = 0; c < CHANNELS; c++) begin
+      slot = first_slot;
+      for (int kind = PULSE_WRITE; kind <= PULSE_ISSUE; kind++) begin
+        for (int offset = 4; offset <= 6; offset++) begin
+          if (kind == PULSE_WRITE && offset == 4) continue;
+          pulse_case(c, slot, pulse_event_t'(kind), offset, failing);
+          slot++;
+        end
+      end
+      pulse_case(c, slot, PULSE_WRITE, 4, failing);
+    end
+    part_end();
+  endtask
+
+  task automatic run_merge_pulse();
+    burst_t       written;
+    burst_t       later;
+    burst_t       merged;
+    logic [255:0] old_data;
+    bit           poison;
+    int           count;
+    int           at;
+    int           grant;
+    watchdog_limit = 9000;
+    initial_reset();
+    read_params();
+    wait_quiet_end();
+
+    // The issue frees the slot in m+4, and the write in m+5 is still judged as MERGING
+    part_begin("issue in m+4 and write in m+5 of a passing merge on both channels");
+    for (int c = 0; c < CHANNELS; c++) begin
+      clear_channel_log(c);
+      written  = random_burst(1'b1);
+      later    = random_burst(1'b0);
+      old_data = random256();
+      merged   = merge_result(written, old_data, poison);
+      count    = writes_accepted[c];
+      write_slot(c, 90, written);
+      wait_write(c, count, at);
+      notice(c, 1'b1, 90, old_data, '0, 12, at + 1);
+      wait_grant(c, grant);
+      issue_slot_at(c, 90, grant + 4);
+      write_slot(c, 90, later, grant + 5);
+      while (cycle <= grant + 6) wait_cycles(1);
+      if (last_issue[c] != grant + 4 || last_write_at[c] != grant + 5) begin
+        fail($sformatf("ch%0d issue in cycle %0d and write in cycle %0d, planned %0d and %0d", c,
+                       last_issue[c], last_write_at[c], grant + 4, grant + 5));
+      end
+      if (slot_state[c][90] != SLOT_FULL) fail($sformatf("ch%0d testbench left slot 90 %s, planned FULL", c,
+                                                       slot_state[c][90].name()));
+      expect_issued(c, grant + 4, merged.data, "the merged burst");
+      issue_and_expect(c, 90, grant + 9, later.data, 1'b1, "the burst written in m+5");
+      wait_idle();
+      if (expected_count[c][PROTO] != 2) begin
+        fail($sformatf("ch%0d testbench expected %0d violations, planned 2", c, expected_count[c][PROTO]));
+      end
+      check_counters(c);
+      check_first_error_among(c, 16'(1 << CODE_WRITE_BUSY | 1 << CODE_ISSUE_STATE), 90);
+    end
+    part_end();
+
+    pulse_part(1'b0, 64);
+
+    // A reset closes the open drain counts of the write in m+4
+    pulse_reset(4);
+    while (cycle < reset_release) wait_cycles(1);
+    wait_quiet_end();
+    pulse_part(1'b1, 64);
+  endtask
+
+  // --------------------------------------------------------------------------
   // regs
   // --------------------------------------------------------------------------
 
Only in b/tb: wdp_tb.sv.orig
