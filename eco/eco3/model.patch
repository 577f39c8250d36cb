diff --git a/model/smg_model.py b/model/smg_model.py
index 3e44892..979f9d3 100644
--- a/model/smg_model.py
+++ b/model/smg_model.py
@@ -56,6 +56,111 @@ class StrobeFlag:
         return self.flag << self.BIT
 
 
+# CODE BANKS
+FLAG_BANK = 0
+FLAG_COUNT = 1
+FLAG_COMMIT = 2
+FLAG_TAG = 5
+
+
+@dataclass
+class BankCycle:
+    bank: int = None    # bank taken by the carrier-slot that starts in the cycle
+    write: str = None   # code register write: "acted" or "refused"
+    commit: str = None
+    flags: int = 0      # flags raised in the cycle
+
+
+class CodeBanks:
+    """Parity, bank binding, pending commit and open previous timeslot, stepped once per clk cycle.
+
+    Release 1.3 and earlier ignore CLOSE, which close_enabled=False gives.
+    """
+
+    def __init__(self, close_enabled=True):
+        self.close_enabled = close_enabled
+        self.core_reset()
+
+    def core_reset(self):
+        self.parity = 0
+        self.bound = [0, 0]
+        self.pending = False
+        self.committed = 0
+        self.previous_open = True
+        self.flags = 0
+
+    def busy(self, bank, in_flight=(0, 0)):
+        return (self.bound[self.parity] == bank
+                or (self.pending and self.committed == bank)
+                or (self.previous_open and self.bound[1 - self.parity] == bank)
+                or in_flight[bank] > 0)
+
+    def status(self, in_flight=(0, 0)):
+        """STATUS bits 5:0."""
+        return (self.parity | self.bound[self.parity] << 1 | int(self.pending) << 2 | int(self.busy(0, in_flight)) << 3
+                | int(self.busy(1, in_flight)) << 4 | int(sum(in_flight) > 0) << 5)
+
+    def cycle(self, strobe=False, commit=False, close=False, first_tag=None, write_bank=None, count=None,
+              in_flight=(0, 0), flags_write=None):
+        """One clk cycle as the core sees it.
+
+        in_flight holds the carrier-slots in flight on each bank when the cycle begins, one whose
+        last beat the core sees in the cycle included. write_bank is the bank of a CODE, WINDOW or
+        COUNT write, and count the data of a COUNT write. commit and close come from one CONTROL
+        write, and flags_write is the data of a FLAGS write.
+        """
+        if (commit or close) + (write_bank is not None) + (flags_write is not None) > 1:
+            raise ValueError("two register accesses in one cycle")
+        result = BankCycle()
+
+        # code write judged on the state before the strobe
+        write_busy = write_bank is not None and self.busy(write_bank, in_flight)
+
+        # strobe first
+        if strobe:
+            parity = 1 - self.parity
+            self.bound[parity] = self.committed if self.pending else self.bound[self.parity]
+            self.pending = False
+            self.parity = parity
+            self.previous_open = True
+
+        # first beat, before a close in the same cycle
+        if first_tag is not None:
+            if first_tag == self.parity:
+                self.previous_open = False
+            elif not self.previous_open:
+                result.flags |= 1 << FLAG_TAG
+            result.bank = self.bound[first_tag]
+            if write_bank == result.bank:
+                write_busy = True
+
+        # control write
+        if commit:
+            if self.pending:
+                result.commit = "refused"
+                result.flags |= 1 << FLAG_COMMIT
+            else:
+                result.commit = "acted"
+                self.pending = True
+                self.committed = 1 - self.bound[self.parity]
+        if close and self.close_enabled and not strobe:
+            self.previous_open = False
+
+        # code write
+        if write_bank is not None:
+            if write_busy:
+                result.write = "refused"
+                result.flags |= 1 << FLAG_BANK
+            elif count is not None and not 1 <= count & 0x1F <= 16:
+                result.write = "refused"
+                result.flags |= 1 << FLAG_COUNT
+            else:
+                result.write = "acted"
+
+        self.flags = (self.flags & ~(flags_write or 0)) | result.flags
+        return result
+
+
 # CYCLE BUDGET
 SLOT_LANE_CYCLES = 36000
 GRAM_LISTS = {
diff --git a/tests/test_model.py b/tests/test_model.py
index 8d240cf..d26ba1b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -309,6 +309,214 @@ class StrobeDuringBist(unittest.TestCase):
         self.assertEqual(flag.read(), 0)
 
 
+class CodeBanks(unittest.TestCase):
+    BUSY0 = 1 << 3
+    BUSY1 = 1 << 4
+
+    def bank_timeslot(self, banks, bank):
+        """Commits the bank given and strobes, then starts and finishes a carrier-slot of the new timeslot."""
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        self.assertEqual(banks.bound[banks.parity], bank)
+        self.assertEqual(banks.cycle(first_tag=banks.parity).bank, bank)
+        banks.cycle(in_flight=(int(bank == 0), int(bank == 1)))
+
+    def test_reset(self):
+        banks = model.CodeBanks()
+        self.assertEqual(banks.status(), self.BUSY0)
+        self.assertTrue(banks.previous_open)
+        self.assertEqual(banks.cycle(write_bank=1).write, "acted")
+        self.assertEqual(banks.cycle(write_bank=0).write, "refused")
+        self.assertEqual(banks.flags, 1 << model.FLAG_BANK)
+
+    def test_timeslot_without_carrier_slots(self):
+        for close_enabled in (True, False):
+            banks = model.CodeBanks(close_enabled)
+
+            # A on bank 1, then bank 0 loaded and committed
+            self.assertEqual(banks.cycle(write_bank=1).write, "acted")
+            self.bank_timeslot(banks, 1)
+            self.assertEqual(banks.status(), 0b10011)
+            self.assertEqual(banks.cycle(write_bank=0).write, "acted")
+            banks.cycle(commit=True)
+            self.assertEqual(banks.status() & 0b111, 0b111)
+
+            # B on bank 0, no carrier-slot for a long time
+            banks.cycle(strobe=True)
+            for _ in range(40000):
+                banks.cycle()
+            self.assertEqual(banks.status(), self.BUSY0 | self.BUSY1)
+            self.assertEqual(banks.cycle(write_bank=1).write, "refused")
+            banks.cycle(flags_write=0x7F)
+            banks.cycle(close=True)
+            write = banks.cycle(write_bank=1)
+            commit = banks.cycle(commit=True)
+            if close_enabled:
+                self.assertEqual(write.write, "acted")
+                self.assertEqual(banks.flags, 0)
+            else:
+                self.assertEqual(write.write, "refused")
+                self.assertEqual(banks.flags, 1 << model.FLAG_BANK)
+            self.assertEqual(commit.commit, "acted")
+
+            # C on bank 1
+            banks.cycle(strobe=True)
+            self.assertEqual(banks.parity, 1)
+            self.assertEqual(banks.cycle(first_tag=1).bank, 1)
+
+    def test_close_in_strobe_cycle_does_nothing(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True, close=True)
+        self.assertTrue(banks.previous_open)
+        self.assertEqual(banks.cycle(write_bank=1).write, "refused")
+        banks.cycle(close=True)
+        self.assertFalse(banks.previous_open)
+        self.assertEqual(banks.status(), self.BUSY0)
+        self.assertEqual(banks.cycle(write_bank=1).write, "acted")
+
+    def test_close_a_cycle_before_a_strobe(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(close=True)
+        banks.cycle(strobe=True)
+        self.assertTrue(banks.previous_open)
+        self.assertEqual(banks.status(), self.BUSY0 | self.BUSY1)
+
+    def test_first_beat_in_close_cycle_is_judged_before_it(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        late = banks.cycle(first_tag=1, close=True)
+        self.assertEqual((late.bank, late.flags), (1, 0))
+        self.assertFalse(banks.previous_open)
+
+        # the late carrier-slot keeps bank 1 busy until it leaves
+        self.assertEqual(banks.status(in_flight=(0, 1)), 0b111000)
+        self.assertEqual(banks.cycle(write_bank=1, in_flight=(0, 1)).write, "refused")
+        self.assertEqual(banks.cycle(write_bank=1).write, "acted")
+
+    def test_first_beat_a_cycle_after_a_close_sets_tag(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        banks.cycle(close=True)
+        stale = banks.cycle(first_tag=1)
+        self.assertEqual((stale.bank, stale.flags), (1, 1 << model.FLAG_TAG))
+
+    def test_commit_and_close_in_one_write(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        self.assertEqual(banks.cycle(commit=True, close=True).commit, "acted")
+        self.assertFalse(banks.previous_open)
+        self.assertEqual(banks.committed, 1)
+        self.assertEqual(banks.status(), self.BUSY0 | self.BUSY1 | 0b100)
+        self.assertEqual(banks.cycle(write_bank=1).write, "refused")
+
+    def test_close_and_code_write_never_meet(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        with self.assertRaises(ValueError):
+            banks.cycle(close=True, write_bank=1)
+        banks.cycle(close=True)
+        self.assertEqual(banks.cycle(write_bank=1).write, "acted")
+
+    def test_late_carrier_slot_before_the_close(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        self.assertEqual(banks.cycle(first_tag=1).bank, 1)
+        self.assertEqual(banks.flags, 0)
+        self.assertEqual(banks.cycle(write_bank=1, in_flight=(0, 1)).write, "refused")
+
+        # the last beat's cycle still counts the carrier-slot, and the open timeslot holds the bank after it
+        self.assertEqual(banks.cycle(write_bank=1, in_flight=(0, 1)).write, "refused")
+        self.assertEqual(banks.cycle(write_bank=1).write, "refused")
+        banks.cycle(close=True)
+        self.assertEqual(banks.cycle(write_bank=1).write, "acted")
+
+    def test_release_1_3_ignores_close(self):
+        banks = model.CodeBanks(close_enabled=False)
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        banks.cycle(close=True)
+        self.assertTrue(banks.previous_open)
+        self.assertEqual(banks.cycle(first_tag=0).bank, 0)
+        self.assertEqual(banks.cycle(write_bank=1, in_flight=(1, 0)).write, "acted")
+
+    def test_meetings_with_a_strobe(self):
+        # a commit waits for the next strobe, and one that was pending is done
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        self.assertEqual(banks.cycle(strobe=True, commit=True).commit, "acted")
+        self.assertEqual((banks.bound[banks.parity], banks.pending, banks.committed), (0, True, 1))
+
+        # a write is judged before the strobe that frees its bank
+        banks = model.CodeBanks()
+        banks.cycle(commit=True)
+        banks.cycle(strobe=True)
+        self.assertEqual(banks.cycle(strobe=True, write_bank=0).write, "refused")
+        self.assertEqual(banks.bound, [1, 1])
+        self.assertEqual(banks.cycle(write_bank=0).write, "acted")
+
+        # a first beat takes the new binding
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True)
+        beat = banks.cycle(strobe=True, first_tag=0)
+        self.assertEqual((beat.bank, beat.flags), (0, 0))
+        self.assertFalse(banks.previous_open)
+
+    def test_meetings_with_a_first_beat(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        self.assertEqual(banks.cycle(write_bank=0).write, "acted")
+
+        # the commit leaves the binding to the strobe
+        beat = banks.cycle(first_tag=1, commit=True)
+        self.assertEqual((beat.bank, beat.commit), (1, "acted"))
+
+        # the starting carrier-slot counts against a write to its bank
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        stale = banks.cycle(first_tag=0, write_bank=0)
+        self.assertEqual((stale.bank, stale.write, stale.flags), (0, "refused", 1 << model.FLAG_BANK | 1 << model.FLAG_TAG))
+        self.assertEqual(banks.cycle(write_bank=0, in_flight=(1, 0)).write, "refused")
+        self.assertEqual(banks.cycle(write_bank=0).write, "acted")
+
+    def test_count_and_commit_refusals(self):
+        banks = model.CodeBanks()
+        self.assertEqual(banks.cycle(write_bank=1, count=0).write, "refused")
+        self.assertEqual(banks.cycle(write_bank=1, count=17).write, "refused")
+        self.assertEqual(banks.cycle(write_bank=1, count=0xFFFFFFE0 | 16).write, "acted")
+        self.assertEqual(banks.flags, 1 << model.FLAG_COUNT)
+        banks.cycle(commit=True)
+        self.assertEqual(banks.cycle(commit=True).commit, "refused")
+        self.assertEqual(banks.flags, 1 << model.FLAG_COUNT | 1 << model.FLAG_COMMIT)
+        banks.cycle(flags_write=1 << model.FLAG_COUNT)
+        self.assertEqual(banks.flags, 1 << model.FLAG_COMMIT)
+
+    def test_core_reset(self):
+        banks = model.CodeBanks()
+        self.bank_timeslot(banks, 1)
+        banks.cycle(commit=True, close=True)
+        banks.cycle(commit=True)
+        banks.core_reset()
+        self.assertEqual((banks.parity, banks.bound, banks.pending, banks.previous_open, banks.flags),
+                         (0, [0, 0], False, True, 0))
+
+
 class Budget(unittest.TestCase):
     def test_plan_figures(self):
         expected = {2: (16608, 8704), 3: (11184, 6528), 4: (8304, 4352), 5: (6816, 4352)}
