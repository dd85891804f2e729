diff -ru a/model/channel.py b/model/channel.py
--- a/model/channel.py
+++ b/model/channel.py
@@ -192,6 +192,11 @@
             burst["checks"] = [result.check for result in results]
             self._raise_errors(raised, "ING", burst["slot"], [result.status for result in results])
 
+        # merge completion, placed in m+4 while the merge waits in the write-back register
+        placed = self.merging[3]
+        if placed is not None:
+            updates.append((0, placed["slot"], FAILED if placed["old_ue"] else READY))
+
         # queue write port, merge write-back first
         queue_write = None
         completing = self.merging[4]
@@ -203,7 +208,6 @@
             # MRG_POISON is raised even when the failed merge writes nothing back.
             if completing["poison"]:
                 raised.append(("MRG_POISON", completing["slot"]))
-            updates.append((0, completing["slot"], FAILED if completing["old_ue"] else READY))
             nxt.merge_valid = 1
             nxt.merge_slot = completing["slot"]
             nxt.merge_err = int(completing["old_ue"])
@@ -329,11 +333,17 @@
                 self.returning[0] = {"burst": burst, "checks": checks, "head": self.fifo[0]}
                 popped = True
 
+        # A merge is in flight until its pulse, so in m+5 its slot is checked as MERGING
+        # although the completion of m+4 has set the outcome.
+        checked = list(self.state)
+        if completing is not None:
+            checked[completing["slot"]] = MERGING
+
         # issue port
         if issue:
             slot = pins.issue_slot
             pending = [burst["slot"] for burst in self.ingress[:3] if burst is not None]
-            if self.state[slot] not in (FULL, READY) or slot in pending:
+            if checked[slot] not in (FULL, READY) or slot in pending:
                 raised.append(("ISSUE_STATE", slot))
             if self.issue_register is not None:
                 raised.append(("ISSUE_SPACING", slot))
@@ -344,7 +354,7 @@
         accepted = None
         if write:
             slot = pins.wr_slot
-            if self.state[slot] not in (FREE, FAILED):
+            if checked[slot] not in (FREE, FAILED):
                 raised.append(("WRITE_BUSY", slot))
             updates.append((2, slot, FULL if pins.wr_mask == MASK_ALL else MASKED))
             accepted = {
@@ -363,7 +373,7 @@
             head = {"merge": bool(pins.rdcmd_merge), "slot": slot, "entry": 0, "no_entry": False}
             # A notice can raise MERGE_STATE and MERGE_FULL in one cycle.
             if pins.rdcmd_merge:
-                if self.state[slot] not in (MASKED, FAILED):
+                if checked[slot] not in (MASKED, FAILED):
                     raised.append(("MERGE_STATE", slot))
                 free = [entry for entry, record in enumerate(self.tracker) if record is None]
                 if free:
diff -ru a/model/tests/test_channel.py b/model/tests/test_channel.py
--- a/model/tests/test_channel.py
+++ b/model/tests/test_channel.py
@@ -7,8 +7,8 @@
 import pytest
 
 from model import codes
-from model.channel import (FAILED, FREE, FULL, MASK_ALL, MASKED, MERGING, QUIET_CYCLES,
-                           READ_CORRECT, READY, DRAIN_CORRECT, INGRESS_CORRECT, Inputs)
+from model.channel import (EVENT_CODES, FAILED, FREE, FULL, MASK_ALL, MASKED, MERGING, QUIET_CYCLES,
+                           READ_CORRECT, READY, VIOLATIONS, DRAIN_CORRECT, INGRESS_CORRECT, Inputs)
 from model.tests.bench import Bench, dram_cycles, write_inputs
 
 ALL_CORRECT = INGRESS_CORRECT | DRAIN_CORRECT | READ_CORRECT
@@ -604,6 +604,110 @@
 
 
 # ------------------------------------------------------------
+#  Events beside a merge pulse
+# ------------------------------------------------------------
+
+PULSE_VIOLATIONS = {"write": "WRITE_BUSY", "notice": "MERGE_STATE", "issue": "ISSUE_STATE"}
+PULSE_STATES = {"write": FULL, "notice": MERGING, "issue": FREE}
+
+
+def merge_until_grant(bench, slot, new, old, mask, failing):
+    bench.write(slot, new, mask)
+    bench.notice(slot)
+    flips = {"data_flips": (codes.lane_bit(0, 3), codes.lane_bit(0, 127))} if failing else {}
+    arrived = bench.dram_read(old, **flips)
+    return arrived + 6
+
+
+def violations(bench):
+    return [event for event in bench.events() if event[1] in VIOLATIONS]
+
+
+@pytest.mark.parametrize("failing", [False, True], ids=["passes", "fails"])
+@pytest.mark.parametrize("offset", [4, 5, 6])
+@pytest.mark.parametrize("event", ["write", "notice", "issue"])
+def test_event_beside_merge_pulse(event, offset, failing):
+    bench = Bench()
+    bench.reset(quiet=True)
+    new, old, mask, later, second_old = burst(170), burst(171), 0x00FF0FF0, burst(172), burst(173)
+    granted = merge_until_grant(bench, 24, new, old, mask, failing)
+    bench.idle_until(granted + offset)
+    at = bench.cycle
+    if event == "write":
+        bench.write(24, later)
+    elif event == "notice":
+        bench.notice(24)
+    else:
+        bench.issue(24)
+    bench.idle_until(granted + 8)
+
+    done = bench.trace[granted + 6]
+    assert bench.cycles_where("merge_valid") == [granted + 6]
+    assert (done.merge_slot, done.merge_err) == (24, int(failing))
+    flagged = offset < 6 or (event == "issue") == failing
+    expected = [(at, PULSE_VIOLATIONS[event], 24)] if flagged else []
+    assert violations(bench) == expected
+    assert bench.channel.state[24] == PULSE_STATES[event]
+    assert bench.channel.counters["PROTO"] == int(flagged)
+    assert bench.channel.counters["MRG_UE"] == int(failing)
+    if not failing:
+        assert bench.channel.first_error == ((EVENT_CODES[PULSE_VIOLATIONS[event]], 24) if flagged else None)
+
+    # next use of the slot
+    merged = codes.select_bytes(new, old, mask)
+    if event == "write":
+        bench.idle_until(at + 4)
+        issued = bench.issue(24)
+        bench.idle(10)
+        # A write in m+4 meets the merge in flight, so the slot's data is not specified.
+        if offset > 4:
+            assert bench.tx_at(issued + 6)[0] == later
+    elif event == "notice":
+        bench.idle_until(at + 4)
+        bench.dram_read(second_old)
+        bench.idle(16)
+        assert bench.trace[bench.cycles_where("merge_valid")[-1]].merge_err == 0
+        assert bench.channel.state[24] == READY
+        issued = bench.issue(24)
+        bench.idle(10)
+        second = codes.select_bytes(new, second_old, mask) if failing else merged
+        assert bench.tx_at(issued + 6)[0] == second
+    else:
+        bench.idle_until(at + 8)
+        # The model leaves the read of m+5, beside the write-back, unknown.
+        if offset == 4 and not failing:
+            assert bench.channel.collisions == [(granted + 5, 24)]
+            assert bench.trace[at + 6].phy_tx_data is None
+        else:
+            assert bench.tx_at(at + 6)[0] == (new if failing else merged)
+        written = bench.write(24, later)
+        bench.idle_until(written + 4)
+        issued = bench.issue(24)
+        bench.idle(10)
+        assert bench.tx_at(issued + 6)[0] == later
+    assert violations(bench) == expected
+
+
+def test_write_after_issue_beside_merge_pulse():
+    bench = Bench()
+    bench.reset(quiet=True)
+    new, old, mask, later = burst(174), burst(175), 0xF0F0F0F0, burst(176)
+    granted = merge_until_grant(bench, 25, new, old, mask, False)
+    bench.idle_until(granted + 4)
+    issued = bench.issue(25)
+    written = bench.write(25, later)
+    bench.idle(6)
+
+    assert violations(bench) == [(issued, "ISSUE_STATE", 25), (written, "WRITE_BUSY", 25)]
+    assert bench.channel.state[25] == FULL
+    bench.idle_until(written + 4)
+    again = bench.issue(25)
+    bench.idle(10)
+    assert bench.tx_at(again + 6)[0] == later
+    assert len(violations(bench)) == 2
+
+
+# ------------------------------------------------------------
 #  Counters and first-error log
 # ------------------------------------------------------------
 
