diff --git a/model/smg_model.py b/model/smg_model.py
index ad3304f..3e44892 100644
--- a/model/smg_model.py
+++ b/model/smg_model.py
@@ -28,6 +28,34 @@ PRODUCT_BITS = 25
 GRAM_ACC_BITS = 28
 GRAM_BITS = 20
 
+# TIMESLOT STROBE DURING BIST
+class StrobeFlag:
+    """FLAGS.STROBE, stepped once per clk cycle with what the core sees in that cycle.
+
+    A strobe seen while BIST runs sets the flag at the end of the cycle. A clearing
+    write in the same cycle leaves it set, and a read in that cycle returns the
+    value from before the cycle.
+    """
+
+    BIT = 6
+
+    def __init__(self):
+        self.flag = 0
+
+    def cycle(self, strobe=False, bist_running=False, write=None, read=False):
+        """One clk cycle; write is the FLAGS write data acting in it, read a FLAGS read acting in it."""
+        value = self.flag
+        clear = write is not None and (write >> self.BIT) & 1
+        self.flag = int((self.flag and not clear) or (strobe and bist_running))
+        return value << self.BIT if read else None
+
+    def core_reset(self):
+        self.flag = 0
+
+    def read(self):
+        return self.flag << self.BIT
+
+
 # CYCLE BUDGET
 SLOT_LANE_CYCLES = 36000
 GRAM_LISTS = {
diff --git a/tests/test_model.py b/tests/test_model.py
index 65a4ca6..8d240cf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -270,6 +270,45 @@ class FinishedSlots(unittest.TestCase):
         self.assertEqual(counter.read(), 2)
 
 
+class StrobeDuringBist(unittest.TestCase):
+    def test_strobe_sets_only_while_bist_runs(self):
+        flag = model.StrobeFlag()
+        flag.cycle(strobe=True, bist_running=False)
+        self.assertEqual(flag.read(), 0)
+        flag.cycle(strobe=False, bist_running=True)
+        self.assertEqual(flag.read(), 0)
+        flag.cycle(strobe=True, bist_running=True)
+        self.assertEqual(flag.read(), 1 << 6)
+        flag.cycle()
+        self.assertEqual(flag.read(), 1 << 6)
+
+    def test_clear_meeting_event_leaves_it_set(self):
+        flag = model.StrobeFlag()
+        flag.cycle(strobe=True, bist_running=True)
+        flag.cycle(strobe=True, bist_running=True, write=1 << 6)
+        self.assertEqual(flag.read(), 1 << 6)
+        flag.cycle(write=1 << 6)
+        self.assertEqual(flag.read(), 0)
+
+    def test_write_of_other_bits_or_zero_keeps_it(self):
+        flag = model.StrobeFlag()
+        flag.cycle(strobe=True, bist_running=True)
+        flag.cycle(write=0x3F)
+        flag.cycle(write=0)
+        self.assertEqual(flag.read(), 1 << 6)
+
+    def test_read_in_the_event_cycle_returns_the_old_value(self):
+        flag = model.StrobeFlag()
+        self.assertEqual(flag.cycle(strobe=True, bist_running=True, read=True), 0)
+        self.assertEqual(flag.cycle(read=True), 1 << 6)
+
+    def test_core_reset_clears(self):
+        flag = model.StrobeFlag()
+        flag.cycle(strobe=True, bist_running=True)
+        flag.core_reset()
+        self.assertEqual(flag.read(), 0)
+
+
 class Budget(unittest.TestCase):
     def test_plan_figures(self):
         expected = {2: (16608, 8704), 3: (11184, 6528), 4: (8304, 4352), 5: (6816, 4352)}
