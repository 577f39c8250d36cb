diff --git a/model/smg_model.py b/model/smg_model.py
index 7ad0088..ad3304f 100644
--- a/model/smg_model.py
+++ b/model/smg_model.py
@@ -359,6 +359,52 @@ def write_hex(path, words, digits, header):
             stream.write(f"{word:0{digits}x}\n")
 
 
+# FINISHED CARRIER-SLOTS
+SLOTS_BITS = 16
+
+
+class SlotCounter:
+    """SLOTS: carrier-slots whose last Gram beat and last response beat have both been taken.
+
+    Carrier-slots leave in order on both buses, so the n-th last beat of each bus belongs to
+    the same carrier-slot.
+    """
+
+    def __init__(self):
+        self.count = 0
+        self.gram_lasts = 0
+        self.resp_lasts = 0
+
+    def take_last(self, bus):
+        if bus == "gram":
+            self.gram_lasts += 1
+        elif bus == "resp":
+            self.resp_lasts += 1
+        else:
+            raise ValueError(f"no bus {bus!r}")
+        finished = min(self.gram_lasts, self.resp_lasts)
+        self.gram_lasts -= finished
+        self.resp_lasts -= finished
+        self.count = (self.count + finished) & ((1 << SLOTS_BITS) - 1)
+
+    def core_reset(self):
+        self.__init__()
+
+    def port_reset(self):
+        pass
+
+    def bist(self):
+        """The test starts only with no carrier-slot in flight, and its clear keeps the count."""
+        if self.gram_lasts or self.resp_lasts:
+            raise ValueError("memory BIST started with a carrier-slot in flight")
+
+    def read(self):
+        return self.count
+
+    def write(self, value):
+        pass
+
+
 # CYCLE BUDGET
 def gram_cycles(k, count):
     return 8 * (RESPONSE_CHIPS * ((k >> 1) + 1) + 15 * ((count + 1) // 2))
diff --git a/tests/test_model.py b/tests/test_model.py
index 764491a..65a4ca6 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -198,6 +198,78 @@ class Formats(unittest.TestCase):
         self.assertEqual(words[32], 1)
 
 
+class FinishedSlots(unittest.TestCase):
+    def finish(self, counter, slots=1, first="gram"):
+        other = "resp" if first == "gram" else "gram"
+        for _ in range(slots):
+            counter.take_last(first)
+            counter.take_last(other)
+
+    def test_counts_when_both_last_beats_are_taken(self):
+        counter = model.SlotCounter()
+        counter.take_last("gram")
+        self.assertEqual(counter.read(), 0)
+        counter.take_last("resp")
+        self.assertEqual(counter.read(), 1)
+        counter.take_last("resp")
+        counter.take_last("resp")
+        self.assertEqual(counter.read(), 1)
+        counter.take_last("gram")
+        self.assertEqual(counter.read(), 2)
+        counter.take_last("gram")
+        self.assertEqual(counter.read(), 3)
+        self.finish(counter, 5, first="resp")
+        self.assertEqual(counter.read(), 8)
+
+    def test_wraps_to_zero(self):
+        counter = model.SlotCounter()
+        self.finish(counter, 65534)
+        self.assertEqual(counter.read(), 65534)
+        self.finish(counter)
+        self.assertEqual(counter.read(), 65535)
+        self.finish(counter)
+        self.assertEqual(counter.read(), 0)
+        self.finish(counter)
+        self.assertEqual(counter.read(), 1)
+        self.assertLess(counter.read(), 1 << 16)
+
+    def test_core_reset_clears(self):
+        counter = model.SlotCounter()
+        self.finish(counter, 3)
+        counter.take_last("gram")
+        counter.core_reset()
+        self.assertEqual(counter.read(), 0)
+        # a Gram last beat from before the reset does not pair with a response last beat after it
+        counter.take_last("resp")
+        self.assertEqual(counter.read(), 0)
+        counter.take_last("gram")
+        self.assertEqual(counter.read(), 1)
+
+    def test_port_reset_and_bist_leave_it(self):
+        counter = model.SlotCounter()
+        self.finish(counter, 7)
+        counter.port_reset()
+        self.assertEqual(counter.read(), 7)
+        counter.bist()
+        self.assertEqual(counter.read(), 7)
+        self.finish(counter)
+        self.assertEqual(counter.read(), 8)
+
+    def test_bist_needs_an_empty_flight(self):
+        counter = model.SlotCounter()
+        counter.take_last("resp")
+        with self.assertRaises(ValueError):
+            counter.bist()
+
+    def test_write_does_nothing(self):
+        counter = model.SlotCounter()
+        self.finish(counter, 2)
+        counter.write(0xFFFFFFFF)
+        self.assertEqual(counter.read(), 2)
+        counter.write(0)
+        self.assertEqual(counter.read(), 2)
+
+
 class Budget(unittest.TestCase):
     def test_plan_figures(self):
         expected = {2: (16608, 8704), 3: (11184, 6528), 4: (8304, 4352), 5: (6816, 4352)}
