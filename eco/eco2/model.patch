diff --git a/model/acq_model.py b/model/acq_model.py
index f57a0e9..db99d1f 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -223,12 +223,17 @@ def start_accepted(settings):
 CONTROL_START = 1 << 0
 CONTROL_ABORT = 1 << 1
 
+CONFIG_LOCK_BIT = 1 << 0
+
+ADDRESS_CONTROL       = 0x001
 ADDRESS_DWELL         = 0x002
 ADDRESS_SETTLE        = 0x003
 ADDRESS_THRESHOLD     = 0x004
 ADDRESS_HEADER0       = 0x005
 ADDRESS_HEADER1       = 0x006
 ADDRESS_SUBARRAY_MASK = 0x007
+ADDRESS_BANK_SELECT   = 0x010
+ADDRESS_CONFIG_LOCK   = 0x014
 
 # Reset value and writable bits
 SETTING_REGISTERS = {
@@ -242,19 +247,38 @@ SETTING_REGISTERS = {
 
 
 class SettingRegisters:
-    """Ring registers that a START copies, and the START's outcome."""
+    """Ring registers that a START copies, CONFIG_LOCK, the refused bit and the START's outcome.
 
-    def __init__(self):
+    Only the ring reset (reset) changes LOCK back to 0; the core reset leaves
+    every register here as it is. lock_gate False ignores LOCK.
+    """
+
+    def __init__(self, lock_gate=True):
+        self.lock_gate = lock_gate
         self.reset()
 
     def reset(self):
         self.values = {address: value for address, (value, _) in SETTING_REGISTERS.items()}
+        self.lock = False
+        self.refused = False
 
     def write(self, address, data):
+        """A write with no command crossing and no bank read pending."""
         if address in SETTING_REGISTERS:
-            self.values[address] = data & SETTING_REGISTERS[address][1]
+            if self.lock and self.lock_gate:
+                self.refused = True
+            else:
+                self.values[address] = data & SETTING_REGISTERS[address][1]
+        elif address == ADDRESS_CONFIG_LOCK:
+            self.lock |= bool(data & CONFIG_LOCK_BIT)
+        elif address == ADDRESS_CONTROL:
+            self.control(data, 1)
+        elif address == ADDRESS_BANK_SELECT:
+            self.refused = False
 
     def read(self, address):
+        if address == ADDRESS_CONFIG_LOCK:
+            return CONFIG_LOCK_BIT if self.lock else 0
         return self.values[address]
 
     def start(self, tag):
@@ -273,10 +297,12 @@ class SettingRegisters:
         Both bits set perform ABORT only, which neither DWELL nor the mask can refuse.
         """
         if data & CONTROL_ABORT:
+            self.refused = False
             return "abort", None
         if not data & CONTROL_START:
             return "none", None
         settings = self.start(tag)
+        self.refused = settings is None
         return ("start", settings) if settings else ("refused", None)
 
 
diff --git a/model/selftest.py b/model/selftest.py
index ee9fcdb..6b97b07 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -18,10 +18,10 @@ import numpy as np
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import acq_model as model
-from acq_model import (ADDRESS_DWELL, ADDRESS_SUBARRAY_MASK, CONTROL_ABORT, CONTROL_START, COSINE,
-                       HYPOTHESES, MASK_ALL, SINE, SUM_LIMIT, Engine, RunningBest, Settings,
-                       SettingRegisters, dwell_metrics, replay_phases, segment_sums, subarray_metrics,
-                       sweep_phases)
+from acq_model import (ADDRESS_BANK_SELECT, ADDRESS_CONFIG_LOCK, ADDRESS_CONTROL, ADDRESS_DWELL,
+                       ADDRESS_SUBARRAY_MASK, CONTROL_ABORT, CONTROL_START, COSINE, HYPOTHESES, MASK_ALL,
+                       SETTING_REGISTERS, SINE, SUM_LIMIT, Engine, RunningBest, Settings, SettingRegisters,
+                       dwell_metrics, replay_phases, segment_sums, subarray_metrics, sweep_phases)
 from channel import header_symbols, quantize
 from full_scale import largest_metric
 import gen_cases
@@ -339,6 +339,75 @@ RELEASE_CASES = ("workload", "short_dwell", "long_dwell", "full_scale", "wide_be
                  "ready_low", "between_steps", "after_reset", "after_abort", "long_sweep")
 
 
+# ----------------------------------------------------------------------------
+# Configuration lock
+# ----------------------------------------------------------------------------
+
+# Settings written before the lock, and other values written after it
+LOCKED_VALUES = {0x002: (80, 64), 0x003: (1, 0), 0x004: (0, 0xFFFF), 0x005: (0xA85D, 0x1234),
+                 0x006: (0x61C3, 0x5678), 0x007: (0xA, 0x5)}
+
+
+def check_lock_writes(gate):
+    registers = SettingRegisters(lock_gate=gate)
+    good = registers.read(ADDRESS_CONFIG_LOCK) == 0
+    registers.write(ADDRESS_CONFIG_LOCK, 0xFFFE)
+    for address, (value, _) in LOCKED_VALUES.items():
+        registers.write(address, value)
+    good &= registers.read(ADDRESS_CONFIG_LOCK) == 0 and not registers.refused
+    good &= all(registers.read(address) == value for address, (value, _) in LOCKED_VALUES.items())
+    registers.write(ADDRESS_CONFIG_LOCK, 0x8001)
+    good &= registers.read(ADDRESS_CONFIG_LOCK) == 1 and not registers.refused
+    check(good, "CONFIG_LOCK reads 0 after reset and after a write with bit 0 clear, 1 after 0x8001, "
+                "settings writable before it")
+
+    unchanged = True
+    refused = True
+    for address, (value, other) in LOCKED_VALUES.items():
+        registers.write(ADDRESS_BANK_SELECT, 0x0105)
+        refused &= not registers.refused
+        registers.write(address, other)
+        unchanged &= registers.read(address) == value
+        refused &= registers.refused
+    outcome, settings = registers.control(CONTROL_START, 2)
+    started = (outcome == "start" and not registers.refused and settings.dwell == 80 and settings.settle == 1
+               and settings.threshold == 0 and settings.header == 0x61C3_A85D and settings.mask == 0xA)
+    check(unchanged and refused and started,
+          "with LOCK set a write to each of the six settings leaves it and sets refused, an accepted BANK_SELECT "
+          "write clears refused, START takes the values written before the lock")
+
+
+def check_lock_refused(gate):
+    registers = SettingRegisters(lock_gate=gate)
+    registers.write(ADDRESS_DWELL, 60)
+    registers.write(ADDRESS_CONTROL, CONTROL_START)
+    good = registers.refused
+    registers.write(ADDRESS_CONFIG_LOCK, 0x0001)
+    good &= registers.refused and registers.read(ADDRESS_CONFIG_LOCK) == 1
+    registers.write(ADDRESS_CONTROL, 0x0000)
+    good &= registers.refused
+    registers.write(ADDRESS_CONTROL, CONTROL_ABORT)
+    good &= not registers.refused
+    registers.write(ADDRESS_CONFIG_LOCK, 0x0001)
+    good &= not registers.refused
+    registers.write(ADDRESS_DWELL, 64)
+    good &= registers.refused and registers.read(ADDRESS_DWELL) == 60
+    registers.write(ADDRESS_CONFIG_LOCK, 0xFFFE)
+    good &= registers.refused and registers.read(ADDRESS_CONFIG_LOCK) == 1
+    good &= registers.control(CONTROL_START, 1)[0] == "refused" and registers.refused
+    check(good, "a CONFIG_LOCK write neither sets nor clears refused, CONTROL 0 leaves it, ABORT clears it, "
+                "a locked write sets it, bit 0 clear leaves LOCK set")
+
+    registers.write(ADDRESS_CONTROL, CONTROL_START | CONTROL_ABORT)
+    registers.reset()
+    good = (registers.read(ADDRESS_CONFIG_LOCK) == 0 and not registers.refused
+            and all(registers.read(address) == value for address, (value, _) in SETTING_REGISTERS.items()))
+    registers.write(ADDRESS_SUBARRAY_MASK, 0x3)
+    good &= registers.read(ADDRESS_SUBARRAY_MASK) == 0x3 and not registers.refused
+    check(good, "the ring reset clears LOCK and refused and returns the settings to their reset values, "
+                "which are writable again")
+
+
 # ----------------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------------
@@ -458,6 +527,9 @@ def main():
     parser.add_argument("--ignore-mask", action="store_true",
                         help="sum every subarray whatever SUBARRAY_MASK, as a model without the gate would; "
                              "must fail")
+    parser.add_argument("--ignore-lock", action="store_true",
+                        help="accept settings writes whatever CONFIG_LOCK, as a model without the lock would; "
+                             "must fail")
     parser.add_argument("--skip-files", action="store_true", help="do not replay the case files")
     arguments = parser.parse_args()
     gate = not arguments.ignore_mask
@@ -473,11 +545,13 @@ def main():
     check_mask_register()
     check_mask_gate(gate)
     check_mask_sweep(gate)
+    check_lock_writes(not arguments.ignore_lock)
+    check_lock_refused(not arguments.ignore_lock)
     if not arguments.skip_files:
         check_release_cases(gate)
         check_case_files(gate)
 
-    print(f"{11 if arguments.skip_files else 13} groups run, {len(failures)} checks failed")
+    print(f"{13 if arguments.skip_files else 15} groups run, {len(failures)} checks failed")
     sys.exit(1 if failures else 0)
 
 
