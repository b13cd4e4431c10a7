diff --git a/model/acq_model.py b/model/acq_model.py
index a6bab78..f57a0e9 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -31,6 +31,9 @@ PRODUCT_SHIFT = 2
 
 SEGMENT_CHOICES = (2, 4, 8)
 
+# Every subarray in the cross-subarray sum
+MASK_ALL = 0xF
+
 # Lane skew limit within one instant
 SKEW_LIMIT = 3
 
@@ -142,10 +145,12 @@ def subarray_metrics(x_sum, y_sum, phases, shift=PRODUCT_SHIFT):
     return np.abs(u_part.sum(axis=2)) + np.abs(v_part.sum(axis=2))
 
 
-def dwell_metrics(lane_samples, header, segments, phases, shift=PRODUCT_SHIFT):
+def dwell_metrics(lane_samples, header, segments, phases, shift=PRODUCT_SHIFT, mask=MASK_ALL, gate=True):
     """Subarray metrics (4, n, 8) and saturated sums (n, 8) of one dwell's metric slots.
 
-    lane_samples is a (4, N) array of complex integer samples.
+    lane_samples is a (4, N) array of complex integer samples. A subarray whose
+    mask bit is clear adds 0 to the sum; its metrics are returned as they are.
+    gate False ignores the mask.
     """
     metrics = []
     for samples in lane_samples:
@@ -153,7 +158,8 @@ def dwell_metrics(lane_samples, header, segments, phases, shift=PRODUCT_SHIFT):
                                     header, segments)
         metrics.append(subarray_metrics(x_sum, y_sum, phases, shift))
     metrics = np.stack(metrics)
-    sums = np.minimum(metrics.sum(axis=0), SUM_LIMIT)
+    taken = np.array([(mask >> lane) & 1 if gate else 1 for lane in range(len(metrics))], dtype=np.int64)
+    sums = np.minimum((metrics * taken[:, None, None]).sum(axis=0), SUM_LIMIT)
     return metrics, sums
 
 
@@ -196,7 +202,7 @@ class RunningBest:
 
 
 # ----------------------------------------------------------------------------
-# Engine
+# Settings and registers
 # ----------------------------------------------------------------------------
 
 @dataclass
@@ -206,7 +212,77 @@ class Settings:
     threshold: int = 16384
     header: int = 0
     tag: int = 1
+    mask: int = MASK_ALL
+
+
+def start_accepted(settings):
+    """A START is refused when DWELL is out of range or no subarray takes part in the sum."""
+    return 64 <= settings.dwell <= 1024 and settings.dwell % 4 == 0 and (settings.mask & MASK_ALL) != 0
+
+
+CONTROL_START = 1 << 0
+CONTROL_ABORT = 1 << 1
+
+ADDRESS_DWELL         = 0x002
+ADDRESS_SETTLE        = 0x003
+ADDRESS_THRESHOLD     = 0x004
+ADDRESS_HEADER0       = 0x005
+ADDRESS_HEADER1       = 0x006
+ADDRESS_SUBARRAY_MASK = 0x007
+
+# Reset value and writable bits
+SETTING_REGISTERS = {
+    ADDRESS_DWELL:         (256,      0x07FC),
+    ADDRESS_SETTLE:        (2,        0x00FF),
+    ADDRESS_THRESHOLD:     (16384,    0xFFFF),
+    ADDRESS_HEADER0:       (0,        0xFFFF),
+    ADDRESS_HEADER1:       (0,        0xFFFF),
+    ADDRESS_SUBARRAY_MASK: (MASK_ALL, 0x000F),
+}
+
+
+class SettingRegisters:
+    """Ring registers that a START copies, and the START's outcome."""
+
+    def __init__(self):
+        self.reset()
 
+    def reset(self):
+        self.values = {address: value for address, (value, _) in SETTING_REGISTERS.items()}
+
+    def write(self, address, data):
+        if address in SETTING_REGISTERS:
+            self.values[address] = data & SETTING_REGISTERS[address][1]
+
+    def read(self, address):
+        return self.values[address]
+
+    def start(self, tag):
+        """Settings that an accepted START copies, or None when it is refused."""
+        settings = Settings(dwell=self.values[ADDRESS_DWELL],
+                            settle=self.values[ADDRESS_SETTLE],
+                            threshold=self.values[ADDRESS_THRESHOLD],
+                            header=(self.values[ADDRESS_HEADER1] << 16) | self.values[ADDRESS_HEADER0],
+                            tag=tag,
+                            mask=self.values[ADDRESS_SUBARRAY_MASK])
+        return settings if start_accepted(settings) else None
+
+    def control(self, data, tag):
+        """Outcome of a CONTROL write with no command crossing: abort, start, refused or none.
+
+        Both bits set perform ABORT only, which neither DWELL nor the mask can refuse.
+        """
+        if data & CONTROL_ABORT:
+            return "abort", None
+        if not data & CONTROL_START:
+            return "none", None
+        settings = self.start(tag)
+        return ("start", settings) if settings else ("refused", None)
+
+
+# ----------------------------------------------------------------------------
+# Engine
+# ----------------------------------------------------------------------------
 
 @dataclass
 class Command:
@@ -250,14 +326,15 @@ class Engine:
     """
 
     def __init__(self, settings, segments=4, shift=PRODUCT_SHIFT, ready_delays=None,
-                 abort_after=0, centred=True):
+                 abort_after=0, centred=True, mask_gate=True):
         assert segments in SEGMENT_CHOICES
-        assert 64 <= settings.dwell <= 1024 and settings.dwell % 4 == 0
+        assert start_accepted(settings), "START refused"
         assert 0 <= settings.settle <= 255
         self.settings = settings
         self.segments = segments
         self.shift = shift
         self.centred = centred
+        self.mask_gate = mask_gate
         self.ready_delays = list(ready_delays or [])
         self.abort_after = abort_after
 
@@ -386,7 +463,7 @@ class Engine:
     def _end_dwell(self, dwell, start, last_transfer):
         samples = np.array(dwell.samples, dtype=np.complex128).T
         metrics, sums = dwell_metrics(samples, self.settings.header, self.segments, self.phases,
-                                      self.shift)
+                                      self.shift, self.settings.mask, self.mask_gate)
         dwell.metrics = metrics
         dwell.sums = sums
         dwell.samples = samples
@@ -445,7 +522,8 @@ class Engine:
 
     def _replay(self, samples):
         phases = replay_phases(self.segments, self.fine_best.hypothesis, self.centred)
-        _, sums = dwell_metrics(samples, self.settings.header, self.segments, phases, self.shift)
+        _, sums = dwell_metrics(samples, self.settings.header, self.segments, phases, self.shift,
+                                self.settings.mask, self.mask_gate)
         best = RunningBest()
         best.offer_dwell(sums, 0)
         self.replay_best = best.best
diff --git a/model/channel.py b/model/channel.py
index 166372e..2967a10 100644
--- a/model/channel.py
+++ b/model/channel.py
@@ -155,6 +155,20 @@ class SkyScene:
                 for lane in range(4)]
 
 
+# ----------------------------------------------------------------------------
+# Scene per lane
+# ----------------------------------------------------------------------------
+
+class LaneScenes:
+    """Lane n takes its samples from lane n of scenes[n], so each subarray can see its own sky."""
+
+    def __init__(self, scenes):
+        self.scenes = scenes
+
+    def __call__(self, instant, info):
+        return [scene(instant, info)[lane] for lane, scene in enumerate(self.scenes)]
+
+
 # ----------------------------------------------------------------------------
 # Pattern scenes
 # ----------------------------------------------------------------------------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d939a47..b3ec551 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,9 +15,9 @@ import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from acq_model import (KIND_COARSE, PRODUCT_SHIFT, SEGMENT_CHOICES, SYMBOLS, WINDOW,
+from acq_model import (KIND_COARSE, MASK_ALL, PRODUCT_SHIFT, SEGMENT_CHOICES, SYMBOLS, WINDOW,
                        Engine, RunningBest, Settings, dwell_metrics, replay_phases)
-from channel import (PatternScene, SkyScene, aligned_header, beam_direction,
+from channel import (LaneScenes, PatternScene, SkyScene, aligned_header, beam_direction,
                      conjugate_products, products_to_samples)
 from full_scale import largest_metric
 
@@ -35,7 +35,11 @@ TITLE = "// Generated by model/gen_cases.py (razorbill-acq reference model); do
 MAGIC          = 0x52414331
 FORMAT_VERSION = 1
 
+# Header word 0x14 holds the subarrays left out of the sum. A case with
+# every subarray in the sum ends its header before it, as the cases of
+# release 1.0 do, and reads it as 0.
 HEADER_BASE   = 0x0000
+LEFT_OUT      = 0x0014
 RESULT_BASE   = 0x0040
 MASK_BASE     = 0x0060
 COMMAND_BASE  = 0x0080
@@ -224,6 +228,68 @@ def long_sweep_check(run):
             assert (other.total, other.hypothesis) != (replay.total, replay.hypothesis), (lane, target)
 
 
+# Subarray mask: each subarray sees a satellite of its own
+
+MASK_HEADER = 0x4D2B_17E9
+
+# Direction, wide beam, amplitude and frequency step seen by each subarray
+SUBARRAY_SKY = (
+    ((-0.36, -0.34), 0,  21.0,  0.6),
+    (( 0.38, -0.10), 7,  19.0, -1.4),
+    ((-0.13,  0.36), 13, 22.0,  2.5),
+    (( 0.14,  0.11), 10, 20.0, -3.2),
+)
+
+
+def subarray_sky_scene(segments, settings):
+    return LaneScenes([SkyScene(settings.header, 1200 + 10 * lane, amplitude=amplitude, noise=2.5,
+                                frequency=frequency_for(step_size, segments), direction=direction,
+                                timing="dwell", frame_symbols=32, frame_start=2 * lane)
+                       for lane, (direction, _, amplitude, step_size) in enumerate(SUBARRAY_SKY)])
+
+
+def mask_single_check(run):
+    lane = run.settings.mask.bit_length() - 1
+    assert run.engine.coarse_best.beam == SUBARRAY_SKY[lane][1], (lane, run.engine.coarse_best)
+
+
+def mask_single_case(lane, number):
+    return Case(f"mask_single{lane}", number,
+                f"SUBARRAY_MASK {1 << lane:#x}: subarray {lane} alone in the sum, "
+                f"its satellite in wide beam {SUBARRAY_SKY[lane][1]} wins",
+                fixed(Settings(dwell=80, settle=1, threshold=0, header=MASK_HEADER, mask=1 << lane)),
+                subarray_sky_scene, threshold_from_confirm=lane % 2, check=mask_single_check,
+                lane_start=1 + lane)
+
+
+# Subarray mask: subarrays 0 and 2 see a stronger source in wide beam 12,
+# subarrays 1 and 3 the satellite in wide beam 6
+
+DECOY_HEADER = 0x61C3_A85D
+DECOY_BEAM = 12
+SATELLITE_BEAM = 6
+
+
+def decoy_scene(segments, settings):
+    satellite = SkyScene(settings.header, 1707, amplitude=18.0, noise=2.5,
+                         frequency=frequency_for(1.2, segments), direction=(0.09, -0.16),
+                         timing="dwell", frame_symbols=32)
+    decoy = SkyScene(settings.header, 1717, amplitude=27.0, noise=2.5,
+                     frequency=frequency_for(-2.6, segments), direction=(-0.33, 0.30),
+                     timing="dwell", frame_symbols=32, frame_start=3)
+    return LaneScenes([decoy, satellite, decoy, satellite])
+
+
+def mask_pair_check(run):
+    assert run.engine.coarse_best.beam == SATELLITE_BEAM, run.engine.coarse_best
+    full = run_case(run.case, run.segments, settings=dataclasses.replace(run.settings, mask=MASK_ALL))
+    assert full.engine.coarse_best.beam == DECOY_BEAM, full.engine.coarse_best
+
+
+def mask_swap_check(run):
+    assert run.engine.coarse_best.beam == DECOY_BEAM, run.engine.coarse_best
+
+
 CASES = [
     Case("workload", 1,
          "sustained workload: full sweep, DWELL 256, SETTLE 2, one satellite between beams",
@@ -297,6 +363,22 @@ CASES = [
          "full sweep at DWELL 1024, SETTLE 0; the CONFIRM header spans capture words 127 and 128",
          fixed(Settings(dwell=1024, settle=0, threshold=20000, header=0x3A6C_D5B1)),
          long_sweep_scene, check=long_sweep_check, lane_start=3),
+    mask_single_case(0, 12),
+    mask_single_case(1, 13),
+    mask_single_case(2, 14),
+    mask_single_case(3, 15),
+    Case("mask_full", 16,
+         "SUBARRAY_MASK 0xf on the sky of the single-subarray cases",
+         fixed(Settings(dwell=80, settle=1, threshold=16384, header=MASK_HEADER)),
+         subarray_sky_scene, lane_start=2),
+    Case("mask_pair", 17,
+         "SUBARRAY_MASK 0xa: subarrays 0 and 2 see a stronger source, which wins only with them in the sum",
+         fixed(Settings(dwell=80, settle=1, threshold=0, header=DECOY_HEADER, mask=0xA)),
+         decoy_scene, threshold_from_confirm=0, check=mask_pair_check, lane_start=3),
+    Case("mask_swap", 18,
+         "SUBARRAY_MASK 0x5 on the sky of mask_pair: the stronger source wins",
+         fixed(Settings(dwell=80, settle=1, threshold=0, header=DECOY_HEADER, mask=0x5)),
+         decoy_scene, threshold_from_confirm=1, check=mask_swap_check, lane_start=3),
 ]
 
 
@@ -315,9 +397,9 @@ class Run:
     replay_with_confirm_step: int = None
 
 
-def run_case(case, segments, shift=PRODUCT_SHIFT, centred=True, settings=None):
+def run_case(case, segments, shift=PRODUCT_SHIFT, centred=True, settings=None, mask_gate=True):
     settings = settings or case.settings(segments)
-    engine = Engine(settings, segments, shift, case.ready_delays, case.abort_after, centred)
+    engine = Engine(settings, segments, shift, case.ready_delays, case.abort_after, centred, mask_gate)
     scene = case.scene(segments, settings)
     skews = case.skews()
     instants = []
@@ -353,8 +435,8 @@ def run_case(case, segments, shift=PRODUCT_SHIFT, centred=True, settings=None):
     return Run(case, segments, settings, engine, instants, checked)
 
 
-def complete_run(case, segments):
-    run = run_case(case, segments)
+def complete_run(case, segments, settings=None, mask_gate=True):
+    run = run_case(case, segments, settings=settings, mask_gate=mask_gate)
     if case.threshold_from_confirm is not None:
         run.engine.set_threshold(run.engine.confirm_best.total + case.threshold_from_confirm)
     if not run.engine.aborted:
@@ -414,6 +496,9 @@ def case_words(run):
         max(latencies) if latencies else 0,
         sum(dwell.metric_slots for dwell in dwells), sum(spans),
     ]
+    left_out = ~settings.mask & MASK_ALL
+    if left_out:
+        header.append(left_out)
 
     results = [engine.results.get(name, 0) for name in RESULT_NAMES]
     if full_sweep:
@@ -483,7 +568,7 @@ def print_trace(run):
     engine = run.engine
     print(f"case {run.case.name} SEGMENTS {run.segments} DWELL {run.settings.dwell} "
           f"SETTLE {run.settings.settle} THRESHOLD {run.settings.threshold} "
-          f"HEADER {run.settings.header:08x}")
+          f"HEADER {run.settings.header:08x} SUBARRAY_MASK {run.settings.mask:#x}")
     for command in engine.commands:
         print(f"command {command.number:2d} word {command.word:04x} R {command.ready_delay:3d} "
               f"V {command.valid:6d} H {command.handshake:6d} T {command.last_transfer:6d}")
diff --git a/model/selftest.py b/model/selftest.py
index 8d4a7e6..ee9fcdb 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -4,6 +4,8 @@
 # ----------------------------------------------------------------------------
 
 import argparse
+import dataclasses
+import functools
 import glob
 import math
 import multiprocessing
@@ -16,8 +18,10 @@ import numpy as np
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import acq_model as model
-from acq_model import (COSINE, HYPOTHESES, SINE, SUM_LIMIT, Engine, RunningBest, Settings,
-                       replay_phases, segment_sums, subarray_metrics, sweep_phases)
+from acq_model import (ADDRESS_DWELL, ADDRESS_SUBARRAY_MASK, CONTROL_ABORT, CONTROL_START, COSINE,
+                       HYPOTHESES, MASK_ALL, SINE, SUM_LIMIT, Engine, RunningBest, Settings,
+                       SettingRegisters, dwell_metrics, replay_phases, segment_sums, subarray_metrics,
+                       sweep_phases)
 from channel import header_symbols, quantize
 from full_scale import largest_metric
 import gen_cases
@@ -246,6 +250,95 @@ def check_r23(shift):
     check(new_pick == 3, f"R2-3: centred rotation picks hypothesis {new_pick} (step d* - 1/3)")
 
 
+# ----------------------------------------------------------------------------
+# Subarray mask
+# ----------------------------------------------------------------------------
+
+def check_mask_register():
+    registers = SettingRegisters()
+    good = registers.read(ADDRESS_SUBARRAY_MASK) == MASK_ALL
+    registers.write(ADDRESS_SUBARRAY_MASK, 0xFFFF)
+    good &= registers.read(ADDRESS_SUBARRAY_MASK) == 0xF
+    registers.write(ADDRESS_SUBARRAY_MASK, 0xFFF6)
+    good &= registers.read(ADDRESS_SUBARRAY_MASK) == 0x6
+    outcome, settings = registers.control(CONTROL_START, 1)
+    good &= outcome == "start" and settings.mask == 0x6
+    check(good, "SUBARRAY_MASK resets to 0xf, keeps bits 3:0 and is copied by START")
+
+    registers.write(ADDRESS_SUBARRAY_MASK, 0xFFF0)
+    refused = registers.read(ADDRESS_SUBARRAY_MASK) == 0 and registers.control(CONTROL_START, 1)[0] == "refused"
+    aborted = (registers.control(CONTROL_ABORT, 1)[0] == "abort"
+               and registers.control(CONTROL_START | CONTROL_ABORT, 1)[0] == "abort")
+    registers.write(ADDRESS_SUBARRAY_MASK, 0x1)
+    registers.write(ADDRESS_DWELL, 60)
+    dwell_refused = registers.control(CONTROL_START, 1)[0] == "refused"
+    registers.reset()
+    check(refused and aborted and dwell_refused and registers.read(ADDRESS_SUBARRAY_MASK) == MASK_ALL,
+          "START refused with mask 0 or DWELL 60 (mask 0x1), ABORT taken with mask 0, reset gives 0xf")
+
+
+def check_mask_gate(gate):
+    """Masked sums against sums written out lane by lane, every mask, every S."""
+    generator = np.random.RandomState(17)
+    good = True
+    for segments in model.SEGMENT_CHOICES:
+        header = int(generator.randint(0, 2 ** 32, dtype=np.uint64))
+        samples = (generator.randint(-32, 32, size=(4, 96)) + 1j * generator.randint(-32, 32, size=(4, 96)))
+        phases = sweep_phases(segments)
+        full_metrics, full_sums = dwell_metrics(samples, header, segments, phases, gate=gate)
+        for mask in range(1, 16):
+            metrics, sums = dwell_metrics(samples, header, segments, phases, mask=mask, gate=gate)
+            good &= np.array_equal(metrics, full_metrics)
+            for offset in range(sums.shape[0]):
+                for hypothesis in range(HYPOTHESES):
+                    total = 0
+                    for lane in range(4):
+                        if mask >> lane & 1:
+                            total += int(metrics[lane, offset, hypothesis])
+                    good &= int(sums[offset, hypothesis]) == min(total, SUM_LIMIT)
+        good &= np.array_equal(full_sums, np.minimum(full_metrics.sum(axis=0), SUM_LIMIT))
+    check(good, "masked sums add only the subarrays in the mask, metrics unchanged (15 masks, S = 2, 4, 8)")
+
+
+def check_mask_sweep(gate):
+    """A masked sweep against sweeps of the same sky with every subarray in the sum."""
+    case = next(case for case in gen_cases.CASES if case.name == "mask_pair")
+    masked = gen_cases.run_case(case, 4, mask_gate=gate)
+    settings = dataclasses.replace(case.settings(4), mask=MASK_ALL)
+    full = gen_cases.run_case(case, 4, settings=settings, mask_gate=gate)
+    coarse = lambda run: {key: entry for key, entry in run.engine.banks.items() if key[1] < 128}
+    same_banks = len(coarse(masked)) == 4 * 128 and coarse(masked) == coarse(full)
+    check(same_banks and masked.engine.coarse_best.beam == gen_cases.SATELLITE_BEAM
+          and full.engine.coarse_best.beam == gen_cases.DECOY_BEAM,
+          f"mask 0xa: wide beam {masked.engine.coarse_best.beam} wins, mask 0xf: wide beam "
+          f"{full.engine.coarse_best.beam}, COARSE bank entries of all four subarrays equal")
+
+
+def release_case_text(path, gate):
+    """Text of a release 1.0 case generated again with SUBARRAY_MASK 0xf."""
+    segments = int(os.path.basename(os.path.dirname(path))[1:])
+    name = os.path.splitext(os.path.basename(path))[0]
+    case = next(case for case in gen_cases.CASES if case.name == name)
+    settings = dataclasses.replace(case.settings(segments), mask=MASK_ALL)
+    run = gen_cases.complete_run(case, segments, settings=settings, mask_gate=gate)
+    with open(path) as handle:
+        return handle.read() == gen_cases.case_text(run)
+
+
+def check_release_cases(gate):
+    paths = [path for path in sorted(glob.glob(os.path.join(gen_cases.CASE_FOLDER, "s*", "*.hex")))
+             if os.path.splitext(os.path.basename(path))[0] in RELEASE_CASES]
+    with multiprocessing.Pool(WORKERS) as pool:
+        same = pool.map(functools.partial(release_case_text, gate=gate), paths, chunksize=1)
+    check(len(paths) == 3 * len(RELEASE_CASES) and all(same),
+          f"mask 0xf: {sum(same)} of {3 * len(RELEASE_CASES)} case files of release 1.0 generated again exactly")
+
+
+# Cases of release 1.0, whose files the mask leaves as they were
+RELEASE_CASES = ("workload", "short_dwell", "long_dwell", "full_scale", "wide_beams", "lane_jitter",
+                 "ready_low", "between_steps", "after_reset", "after_abort", "long_sweep")
+
+
 # ----------------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------------
@@ -271,7 +364,7 @@ def signed6(value):
     return value - 64 if value & 32 else value
 
 
-def check_case_file(path):
+def check_case_file(path, gate=True):
     problems = []
     title, memory = read_case(path)
     word = lambda address: memory.get(address, 0)
@@ -281,7 +374,8 @@ def check_case_file(path):
         return [path + ": magic"]
 
     segments = word(2)
-    settings = Settings(dwell=word(4), settle=word(5), threshold=word(6), header=word(7), tag=word(8))
+    settings = Settings(dwell=word(4), settle=word(5), threshold=word(6), header=word(7), tag=word(8),
+                        mask=MASK_ALL & ~word(gen_cases.LEFT_OUT))
     lane_start = word(9)
     instants = word(0x0A)
     commands = word(0x0C)
@@ -296,7 +390,7 @@ def check_case_file(path):
         samples = [complex(signed6(field & 63), signed6((field >> 6) & 63)) for field in fields]
         lanes.append((skews, samples))
 
-    engine = Engine(settings, segments, ready_delays=ready, abort_after=abort_after)
+    engine = Engine(settings, segments, ready_delays=ready, abort_after=abort_after, mask_gate=gate)
     for instant, (skews, samples) in enumerate(lanes):
         transfers = [lane_start + 8 * instant + skew for skew in skews]
         start, last = engine.join(transfers)
@@ -341,12 +435,12 @@ def check_case_file(path):
     return [f"{os.path.relpath(path, gen_cases.REPOSITORY)}: {problem}" for problem in problems[:5]]
 
 
-def check_case_files():
+def check_case_files(gate):
     paths = sorted(glob.glob(os.path.join(gen_cases.CASE_FOLDER, "s*", "*.hex")))
     expected = len(gen_cases.CASES) * len(model.SEGMENT_CHOICES)
     check(len(paths) == expected, f"{len(paths)} case files found, {expected} expected")
     with multiprocessing.Pool(WORKERS) as pool:
-        reports = pool.map(check_case_file, paths, chunksize=1)
+        reports = pool.map(functools.partial(check_case_file, gate=gate), paths, chunksize=1)
     problems = [problem for report in reports for problem in report]
     for problem in problems:
         print("      " + problem)
@@ -361,8 +455,12 @@ def main():
     parser = argparse.ArgumentParser(description="Self-checks of the reference model")
     parser.add_argument("--product-shift", type=int, default=model.PRODUCT_SHIFT,
                         help="product shift taken as specified (2); another value must fail")
+    parser.add_argument("--ignore-mask", action="store_true",
+                        help="sum every subarray whatever SUBARRAY_MASK, as a model without the gate would; "
+                             "must fail")
     parser.add_argument("--skip-files", action="store_true", help="do not replay the case files")
     arguments = parser.parse_args()
+    gate = not arguments.ignore_mask
 
     check_phase_table()
     check_phase_indices()
@@ -372,10 +470,14 @@ def main():
     check_join()
     check_r21(arguments.product_shift)
     check_r23(arguments.product_shift)
+    check_mask_register()
+    check_mask_gate(gate)
+    check_mask_sweep(gate)
     if not arguments.skip_files:
-        check_case_files()
+        check_release_cases(gate)
+        check_case_files(gate)
 
-    print(f"{9 if arguments.skip_files else 10} groups run, {len(failures)} checks failed")
+    print(f"{11 if arguments.skip_files else 13} groups run, {len(failures)} checks failed")
     sys.exit(1 if failures else 0)
 
 
