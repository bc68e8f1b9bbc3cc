diff --git a/model/loops.py b/model/loops.py
index 5334b1b..7575d14 100644
--- a/model/loops.py
+++ b/model/loops.py
@@ -3,6 +3,7 @@ from dataclasses import dataclass
 from .arithmetic import SLOPE_BITS, cordic_angle, saturate, wrap
 
 RECIPROCAL_SQUARE = {u: round(2 ** 22 / u ** 2) for u in range(16, 32)}
+JUMP_LIMIT = 4096           # 22.5 degrees in corr_phase units
 
 
 @dataclass
@@ -77,14 +78,17 @@ class Loops:
         self.slope_integrator = 0
         self.first = True
         self.corrected = False
+        self.phase_jump = False
 
     def update(self, detection, registers):
         self.previous_phase = self.corr_phase
+        self.phase_jump = False
         if detection.hold:
             self.commit(self.predicted_phase, self.predicted_slope)
             return
 
         # FILTERS
+        compared = not self.first
         if self.first:
             delta_p = detection.e_p if registers.phase_enable else 0
             delta_s = 0
@@ -105,6 +109,10 @@ class Loops:
         phase = wrap(self.predicted_phase + delta_p - ((detection.kc * applied) >> 6), 16)
         self.commit(phase, slope)
 
+        # LOSS OF TRACKING
+        # The first update of a packet and held updates are not compared.
+        self.phase_jump = compared and abs(wrap(phase - self.previous_phase, 16)) > JUMP_LIMIT
+
     def commit(self, phase, slope):
         if self.corrected:
             self.older_phase = self.corr_phase
diff --git a/model/ternion.py b/model/ternion.py
index c62b4dc..7277775 100644
--- a/model/ternion.py
+++ b/model/ternion.py
@@ -48,6 +48,7 @@ class SymbolResult:
     e_p: int = None
     e_s: int = None
     kc: int = None
+    phase_jump: bool = False    # sets EVENTS.TRACKING_LOST
     corr_phase: int = None
     corr_slope: int = None
     lanes: list = None          # 4 x None or (pairs, 8)
@@ -175,7 +176,7 @@ class Model:
                 lanes[s] = np.concatenate([outputs[s], outputs[s + LANES]], axis=1)
 
         return SymbolResult(False, m, m % 2 if slot is None else slot, sums, s0, s1, detection.hold, detection.e_p, detection.e_s,
-                            detection.kc, phase, slope, lanes, outputs, detection)
+                            detection.kc, self.loops.phase_jump, phase, slope, lanes, outputs, detection)
 
 
 def run(packets, registers=None):
diff --git a/tests/model/test_run.py b/tests/model/test_run.py
index 4a1d23c..c9dafff 100644
--- a/tests/model/test_run.py
+++ b/tests/model/test_run.py
@@ -105,6 +105,57 @@ def test_loops_predict_and_coast_on_the_prediction():
     assert (loops.corr_phase, loops.predicted_phase) == (32000, 32000 * 2 - 30000 - 65536)
 
 
+def step_after(first, e_p, registers=None):
+    """Loops after a packet's first update and one more, which is compared with it."""
+    loops = Loops()
+    registers = registers or Registers()
+    loops.update(detection(first), registers)
+    assert not loops.phase_jump
+    loops.update(detection(e_p), registers)
+    return loops
+
+
+def test_phase_jump_beyond_22_5_degrees():
+    # KP 0x8000 moves the phase by half of e_p, and the prediction after the first update is that
+    # update's phase, so the step is e_p / 2.
+    for e_p, step, jump in ((8192, 4096, False), (8194, 4097, True), (-8192, -4096, False), (-8194, -4097, True),
+                            (0, 0, False), (65534, 32767, True), (-65536, -32768, True)):
+        loops = step_after(20000, e_p)
+        assert wrap(loops.corr_phase - loops.previous_phase, 16) == step
+        assert loops.phase_jump == jump
+
+    # The step is taken modulo 2^16: from 32000 to -32000 is 1536 units, not -64000.
+    loops = step_after(32000, 3072)
+    assert loops.corr_phase == -32000 and loops.previous_phase == 32000 and not loops.phase_jump
+
+
+def test_phase_jump_skips_the_first_and_held_updates():
+    registers = Registers()
+    loops = Loops()
+    loops.update(detection(-30000), registers)
+    assert not loops.phase_jump
+
+    # A held update sends the prediction and is not compared. The next update is compared with it.
+    loops.update(detection(10000, hold=True), registers)
+    assert loops.corr_phase == -30000 and not loops.phase_jump
+    loops.update(detection(9000), registers)
+    assert loops.corr_phase - loops.previous_phase == 4500 and loops.phase_jump
+
+    # Held updates at the start of a packet leave the next update the first. The one after it is
+    # compared, and here the prediction from the held zero takes it 20050 units on.
+    loops.clear()
+    loops.update(detection(0, hold=True), registers)
+    loops.update(detection(20000), registers)
+    assert loops.corr_phase == 20000 and not loops.phase_jump
+    loops.update(detection(100), registers)
+    assert wrap(loops.corr_phase - loops.previous_phase, 16) == 20050 and loops.phase_jump
+
+    # A packet start clears the comparison.
+    loops.clear()
+    loops.update(detection(-25000), registers)
+    assert not loops.phase_jump
+
+
 def test_correlator_keeps_the_last_two_corrections():
     correlator = Correlator()
     correlator.start_packet()
