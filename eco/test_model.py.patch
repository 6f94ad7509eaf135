--- model/test_model.py
+++ model/test_model.py
@@ -13,8 +13,9 @@
 
 from rds_model import (  # noqa: E402
     COMMAND_APPLY, COUNT, CRC, FORMAT, IDENTITY, LATE, LONG, MISSING, N, REG_ACTIVE, REG_BOUNDARY,
-    REG_COMMAND, REG_ERRORS, REG_LINK_MASK, REG_OVERFLOW, TOP_NODE, TRUNCATED, arrival_links, crc16, header_word,
-    object_payload, object_word, region_of, simulate, trailer_word,
+    REG_COMMAND, REG_ERRORS, REG_LINK_MASK, REG_OVERFLOW, REG_OVERFLOW_CLEAR, STATUS_ADDRESS, STATUS_OK, TOP_NODE,
+    TRUNCATED, RdsModel, arrival_links, crc16, header_word, object_payload, object_word, region_of, simulate,
+    trailer_word,
 )
 
 CHECKS = []
@@ -78,7 +79,9 @@
 
     def run(self, config=(), resets=(), writes=None, cycles=None):
         cycles = cycles or self.start(self.windows) + 280
+        return simulate(self.lanes(cycles), cycles, config, resets, writes)
 
+    def lanes(self, cycles):
         # empty frames on the links that a window leaves idle
         for window in range(self.windows):
             start = self.start(window)
@@ -89,7 +92,7 @@
         rx = [[0] * 12 for _ in range(cycles)]
         for (cycle, link), word in self.words.items():
             rx[cycle][link] = VALID | word
-        return simulate(rx, cycles, config, resets, writes)
+        return rx
 
 
 def output_frame(model, window, link):
@@ -440,6 +443,35 @@
     return problems
 
 
+@check
+def overflow_clear(bad):
+    scenario = Scenario()
+    for window, count in ((0, 15), (1, 14)):
+        scenario.frame(9, window, [obj(50 + index, 100, index, 0) for index in range(count)])
+        scenario.frame(10, window, [obj(60 + index, -200, index, 1) for index in range(14)])
+    cycles = scenario.start(2) + 280
+    rx = scenario.lanes(cycles)
+    model = RdsModel()
+    clear = REG_OVERFLOW if bad else REG_OVERFLOW_CLEAR
+    problems = compare("alias write", model.write(4, REG_OVERFLOW_CLEAR + 4 * 1 + 0, 0xFFFE), STATUS_OK)
+    problems += compare("unused alias", model.write(4, REG_OVERFLOW_CLEAR + 12, 0x1234), STATUS_ADDRESS)
+    problems += compare("loaded", model.read(4, REG_OVERFLOW + 4 * 1 + 0), 0xFFFE)
+
+    # read both counters between the windows, each through both addresses
+    reads = []
+    for cycle in range(cycles):
+        if cycle == scenario.start(1):
+            reads.append(model.read(4, REG_OVERFLOW + 4 * 0 + 2))
+            reads.append(model.read(4, clear + 4 * 0 + 2))
+            reads.append(model.read(4, REG_OVERFLOW + 4 * 0 + 2))
+            reads.append(model.read(4, clear + 4 * 1 + 0))
+        model.step(cycle, rx[cycle])
+    problems += compare("reads between the windows", reads, [3, 3, 0, 0xFFFF])
+    problems += compare("link 0 region 2 after window 1", model.read(4, REG_OVERFLOW + 4 * 0 + 2), 2)
+    problems += compare("link 1 region 0 after window 1", model.read(4, REG_OVERFLOW + 4 * 1 + 0), 2)
+    return problems
+
+
 @check
 def error_counters(bad):
     scenario = Scenario(windows=3)
