--- a/model/channel.py
+++ b/model/channel.py
@@ -46,6 +46,8 @@
 COUNTERS = ("ING_CE", "ING_UE", "DRN_CE", "DRN_UE", "RD_CE", "RD_UE",
             "MRG_UE", "MRG_POISON", "PROTO", "STRAY")
 
+UE_COUNTERS = ("ING_UE", "DRN_UE", "RD_UE", "MRG_UE")
+
 
 @dataclass
 class Inputs:
@@ -122,12 +124,15 @@
         self.merging = [None] * 5
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.first_error = None
+        self.ue_seen = False
 
     @property
     def quiet_active(self):
         return self.reset_chain[2] or self.quiet > 0
 
     def counter(self, name):
+        if name == "UE_SEEN":
+            return int(self.ue_seen)
         if name == "FIRST_ERR":
             if self.first_error is None:
                 return 0
@@ -481,13 +486,19 @@
         # return, m+5 of a merge, the pin cycle of a violation and the DFI cycle
         # of stray data. The registers see them a fixed few cycles later, so a
         # clear given here stands for a register write that many cycles on.
+        # A write to STATUS clears the UE_SEEN bits of both channels, so a
+        # caller with two channels gives "STATUS" to both.
         for name, slot in raised:
             self.events.append((self.cycle, name, slot))
             counter = counter_of(name)
             self.counters[counter] = min(self.counters[counter] + 1, COUNTER_MAX)
+            if counter in UE_COUNTERS:
+                self.ue_seen = True
         for counter in clear:
             if counter == "FIRST_ERR":
                 self.first_error = None
+            elif counter == "STATUS":
+                self.ue_seen = False
             else:
                 self.counters[counter] = 0
         if raised and self.first_error is None and "FIRST_ERR" not in clear:
--- a/model/tests/test_channel.py
+++ b/model/tests/test_channel.py
@@ -739,3 +739,152 @@
     bench.dram_read(burst(151))
     bench.idle(2)
     assert bench.channel.counters["STRAY"] == 0xFFFF
+
+
+# ------------------------------------------------------------
+#  Uncorrectable-error summary
+# ------------------------------------------------------------
+
+UE_FLIPS = (64 + 3, 64 + 40)
+FAILING_OLD = (codes.lane_bit(0, 3), codes.lane_bit(0, 127))
+
+
+def raise_ue(bench, event, slot):
+    """Cause one event of a UE counter alone and return its cycle."""
+    if event == "ING_UE":
+        bench.write(slot, burst(300), data_flips=UE_FLIPS)
+        bench.idle(4)
+    elif event == "DRN_UE":
+        bench.write(slot, burst(301), data_flips=UE_FLIPS)
+        bench.idle(4)
+        bench.step(clear=("STATUS", "ING_UE"))
+        assert bench.channel.counter("UE_SEEN") == 0
+        bench.issue(slot)
+        bench.idle(4)
+    elif event == "RD_UE":
+        bench.notice(slot, merge=False)
+        bench.dram_read(burst(302), data_flips=FAILING_OLD)
+        bench.idle(8)
+    else:
+        bench.write(slot, burst(303), 0x0000FFFF)
+        bench.notice(slot)
+        arrived = bench.dram_read(burst(304), data_flips=FAILING_OLD)
+        bench.idle_until(arrived + 6)
+        assert bench.events("RD_UE") and not bench.events("MRG_UE")
+        bench.step(clear=("STATUS", "RD_UE"))
+        assert bench.channel.counter("UE_SEEN") == 0
+        bench.idle(10)
+    matching = bench.events(event)
+    assert len(matching) == 1
+    return matching[0][0]
+
+
+def test_ue_seen_resets_to_0_and_a_reset_clears_it():
+    bench = Bench()
+    bench.reset()
+    assert bench.channel.counter("UE_SEEN") == 0
+    raise_ue(bench, "ING_UE", 3)
+    assert bench.channel.counter("UE_SEEN") == 1
+    bench.reset()
+    assert bench.channel.counter("UE_SEEN") == 0
+
+
+@pytest.mark.parametrize("event", ["ING_UE", "DRN_UE", "RD_UE", "MRG_UE"])
+def test_each_uncorrectable_event_sets_ue_seen(event):
+    bench = Bench()
+    bench.reset(quiet=True)
+    raise_ue(bench, event, 8)
+    assert bench.channel.counter("UE_SEEN") == 1
+    assert bench.channel.counters[event] == 1
+
+
+def test_ue_seen_is_set_in_the_event_cycle():
+    bench = Bench()
+    bench.reset(quiet=True)
+    written = bench.write(4, burst(305), data_flips=UE_FLIPS)
+    after = {}
+    for _ in range(6):
+        cycle = bench.cycle
+        bench.step()
+        after[cycle] = bench.channel.counter("UE_SEEN")
+    assert bench.events() == [(written + 3, "ING_UE", 4)]
+    assert [cycle for cycle, seen in after.items() if seen] == list(range(written + 3, written + 7))
+
+
+def test_other_events_leave_ue_seen_clear():
+    bench = Bench(ctrl=DRAIN_CORRECT | READ_CORRECT)
+    bench.reset(quiet=True)
+    bench.write(1, burst(310), data_flips=(70,))
+    bench.idle(4)
+    bench.issue(1)
+    bench.issue(2)
+    bench.notice(40, merge=False)
+    bench.dram_read(burst(311), data_flips=(codes.lane_bit(1, 37),))
+    bench.idle(8)
+    bench.dram_read(burst(312))
+    bench.idle(4)
+    names = {name for _, name, _ in bench.events()}
+    assert names == {"ING_CE", "DRN_CE", "RD_CE", "ISSUE_STATE", "ISSUE_SPACING", "STRAY"}
+    assert bench.channel.counter("UE_SEEN") == 0
+
+    # The poisoning merge needs an uncorrectable new word, whose ING_UE is cleared first.
+    bench.write(12, burst(313), 0xFFFF0000, data_flips=(128 + 1, 128 + 9))
+    bench.idle(4)
+    bench.step(clear=("STATUS",))
+    bench.notice(12)
+    bench.dram_read(burst(314))
+    bench.idle(14)
+    assert [name for _, name, _ in bench.events()][-2:] == ["ING_UE", "MRG_POISON"]
+    assert bench.channel.counter("UE_SEEN") == 0
+
+
+def test_status_clear_leaves_counters_log_and_quiet_window():
+    bench = Bench()
+    bench.reset()
+    raise_ue(bench, "ING_UE", 5)
+    quiet = bench.channel.quiet
+    assert quiet > 0
+    counters = dict(bench.channel.counters)
+    first_error = bench.channel.first_error
+    bench.step(clear=("STATUS",))
+
+    assert bench.channel.counter("UE_SEEN") == 0
+    assert bench.channel.counters == counters
+    assert bench.channel.first_error == first_error
+    assert bench.channel.quiet_active
+    assert bench.channel.quiet == quiet - 1
+
+
+def test_counter_and_log_clears_leave_ue_seen():
+    bench = Bench()
+    bench.reset(quiet=True)
+    raise_ue(bench, "RD_UE", 6)
+    bench.step(clear=("RD_UE", "FIRST_ERR"))
+    assert bench.channel.counters["RD_UE"] == 0
+    assert bench.channel.counter("UE_SEEN") == 1
+
+
+def test_status_clear_beside_an_event_wins():
+    bench = Bench()
+    bench.reset(quiet=True)
+    bench.notice(7, merge=False)
+    arrived = bench.dram_read(burst(320), data_flips=FAILING_OLD)
+    bench.idle_until(arrived + 4)
+    bench.step(clear=("STATUS",))
+    assert bench.events() == [(arrived + 4, "RD_UE", 7)]
+    assert bench.channel.counters["RD_UE"] == 1
+    assert bench.channel.counter("UE_SEEN") == 0
+
+    bench.notice(7, merge=False)
+    bench.dram_read(burst(321), data_flips=FAILING_OLD)
+    bench.idle(8)
+    assert bench.channel.counter("UE_SEEN") == 1
+
+
+def test_ue_seen_set_beside_a_stopped_counter():
+    bench = Bench()
+    bench.reset()
+    bench.channel.counters["ING_UE"] = 0xFFFF
+    raise_ue(bench, "ING_UE", 9)
+    assert bench.channel.counters["ING_UE"] == 0xFFFF
+    assert bench.channel.counter("UE_SEEN") == 1
