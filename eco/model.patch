--- a/model/nfc_ref.py
+++ b/model/nfc_ref.py
@@ -18,6 +18,8 @@
 REG_BIST = 0x00C
 REG_ERROR = 0x010
 REG_SCRATCH = 0x014
+REG_ERRCOUNT = 0x018
+COUNT_LIMIT = 255
 
 OFF, UP_RESET, UP_WALK, ON, DRAIN, DOWN, BIST, BIST_RESET = range(8)
 STRAY_LINE = (1 << 26) - 1
@@ -164,11 +166,14 @@
         self.faults = set(faults)
         self.core_in_reset = True
         self.state = OFF
+        self.counts = [0] * BANKS
         self.reset_core()
 
     def reset_core(self):
         self.scratch = 0
         self.error = 0
+        if "count_kept_by_reset" not in self.faults:
+            self.counts = [0] * BANKS
         self.bist_done = 0
         self.bist_fail = 0
         self.idle = 0
@@ -176,10 +181,30 @@
 
     def stray_fill(self, bank):
         self.error |= 1 << bank
+        if "count_wraps" in self.faults:
+            self.counts[bank] = (self.counts[bank] + 1) & 0xFF
+        else:
+            self.counts[bank] = min(self.counts[bank] + 1, COUNT_LIMIT)
 
-    def access(self, write, offset, data=0):
-        """Returns (read data, pslverr)."""
-        if offset & 3 or offset not in (REG_ID, REG_CTRL, REG_STATUS, REG_BIST, REG_ERROR, REG_SCRATCH):
+    def clear_errors(self, mask, pulses):
+        """A write of mask to ERROR in the cycle in which the banks in pulses flag a stray fill."""
+        for bank in range(BANKS):
+            if not (mask >> bank) & 1:
+                continue
+            self.error &= ~(1 << bank)
+            self.counts[bank] = 0
+            if (pulses >> bank) & 1 and "clear_drops_pulse" not in self.faults:
+                self.counts[bank] = 1
+        for bank in range(BANKS):
+            if (pulses >> bank) & 1:
+                self.error |= 1 << bank
+                if not (mask >> bank) & 1:
+                    self.stray_fill(bank)
+
+    def access(self, write, offset, data=0, pulses=0):
+        """Returns (read data, pslverr). pulses are the banks whose stray fills meet a write."""
+        mapped = (REG_ID, REG_CTRL, REG_STATUS, REG_BIST, REG_ERROR, REG_SCRATCH, REG_ERRCOUNT)
+        if offset & 3 or offset not in mapped:
             return 0, 1
         if offset == REG_ID:
             return (0 if write else ID_VALUE), 0
@@ -192,7 +217,9 @@
                 self.bist_running = True
                 self.state = DRAIN
             elif offset == REG_ERROR and "error_not_w1c" not in self.faults:
-                self.error &= ~data & 0xF
+                self.clear_errors(data & 0xF, pulses)
+            elif offset == REG_ERRCOUNT and "errcount_writable" in self.faults:
+                self.counts = [(data >> (8 * bank)) & 0xFF for bank in range(BANKS)]
             elif offset == REG_SCRATCH:
                 self.scratch = data & 0xFFFFFFFF
             return 0, 0
@@ -205,6 +232,8 @@
             return self.bist_done | self.bist_fail << 8, 0
         if offset == REG_ERROR:
             return self.error, 0
+        if offset == REG_ERRCOUNT:
+            return sum(count << (8 * bank) for bank, count in enumerate(self.counts)), 0
         return self.scratch, 0
 
 
@@ -605,6 +634,8 @@
     settle(coalescer)
     if coalescer.registers.error != 0x4:
         raise ModelError(f"ERROR reads {coalescer.registers.error:x} after stray fills on bank 2")
+    if coalescer.registers.counts != [0, 0, 5, 0]:
+        raise ModelError(f"ERRCOUNT holds {coalescer.registers.counts} after five stray fills on bank 2")
     send(coalescer, 2, [(65, lines[0]), (129, lines[1])])
     send(coalescer, 2, [(193, lines[2]), (2, lines[3])])
     send(coalescer, 2, [(66, repeated)])
@@ -640,7 +671,7 @@
         (registers.access(False, REG_SCRATCH), (0xA5C30F96, 0)),
         (registers.access(True, REG_ID, 0xFFFFFFFF), (0, 0)),
         (registers.access(False, REG_CTRL), (0, 0)),
-        (registers.access(False, 0x018), (0, 1)),
+        (registers.access(False, 0x01C), (0, 1)),
         (registers.access(False, 0x016), (0, 1)),
     ]
     registers.stray_fill(2)
@@ -657,6 +688,56 @@
             raise ModelError(f"register access gave {seen}, expected {expected}")
 
 
+def errcount_case(faults=()):
+    """Counts per bank, saturation, a clear that meets a stray fill, and the core reset."""
+    registers = Registers(faults)
+    sequencer = Sequencer(registers)
+    sequencer.core_reset(False)
+    registers.core_in_reset = False
+    sequencer.power_up()
+
+    def expect(flags, counts, what):
+        error = registers.access(False, REG_ERROR)[0]
+        seen = registers.access(False, REG_ERRCOUNT)[0]
+        for bank in range(BANKS):
+            if bool((seen >> (8 * bank)) & 0xFF) != bool((error >> bank) & 1):
+                raise ModelError(f"{what}: ERRCOUNT {seen:08x} disagrees with ERROR {error:x} on bank {bank}")
+        if (error, seen) != (flags, counts):
+            raise ModelError(f"{what}: ERROR {error:x} and ERRCOUNT {seen:08x}, expected {flags:x} and {counts:08x}")
+
+    # one field per bank
+    for bank, strays in enumerate((3, 1, 4, 2)):
+        for _ in range(strays):
+            registers.stray_fill(bank)
+    expect(0xF, 0x02040103, "stray fills on every bank")
+    if registers.access(True, REG_ERRCOUNT, 0xFFFFFFFF) != (0, 0):
+        raise ModelError("a write to ERRCOUNT did not complete without error")
+    expect(0xF, 0x02040103, "ERRCOUNT after a write")
+    registers.access(True, REG_ERROR, 0xA)
+    expect(0x5, 0x00040003, "clear of banks 1 and 3")
+
+    # saturation
+    for _ in range(300):
+        registers.stray_fill(0)
+    expect(0x5, 0x000400FF, "300 stray fills on bank 0")
+
+    # a clear meets a stray fill, which counts as the first after the clear
+    registers.stray_fill(1)
+    registers.stray_fill(1)
+    registers.access(True, REG_ERROR, 0x3, pulses=0x3)
+    expect(0x7, 0x00040101, "clears of banks 0 and 1 that meet their stray fills")
+    registers.access(True, REG_ERROR, 0x4, pulses=0x8)
+    expect(0xB, 0x01000101, "a clear of bank 2 beside a stray fill on bank 3")
+
+    # core reset
+    registers.core_in_reset = True
+    if registers.access(False, REG_ERRCOUNT) != (0, 1):
+        raise ModelError("ERRCOUNT read without pslverr with the core in reset")
+    sequencer.core_reset(False)
+    registers.core_in_reset = False
+    expect(0x0, 0x00000000, "after the core reset")
+
+
 def sequence_case(faults=()):
     registers = Registers()
     sequencer = Sequencer(registers)
@@ -713,6 +794,10 @@
     "extra_credit": lambda: sequence_case({"extra_credit"}),
     "error_not_w1c": lambda: register_case({"error_not_w1c"}),
     "no_reset_error": lambda: register_case({"no_reset_error"}),
+    "count_wraps": lambda: errcount_case({"count_wraps"}),
+    "clear_drops_pulse": lambda: errcount_case({"clear_drops_pulse"}),
+    "count_kept_by_reset": lambda: errcount_case({"count_kept_by_reset"}),
+    "errcount_writable": lambda: errcount_case({"errcount_writable"}),
     "lost_late_request": lambda: late_request_case({"lost_late_request"}),
     "last_entry_lane0_only": lambda: last_entry_case({"last_entry_lane0_only"}),
     "stray_written": lambda: stray_case({"stray_written"}),
@@ -725,6 +810,7 @@
         ("traffic", lambda: traffic_case(1)),
         ("traffic with sleeps", lambda: traffic_case(2, sleeps=3)),
         ("registers", register_case),
+        ("stray fill counts", errcount_case),
         ("power sequence", sequence_case),
         ("late request", late_request_case),
         ("last entry at 32", last_entry_case),
