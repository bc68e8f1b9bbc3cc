diff --git a/model/partition.py b/model/partition.py
index 24c05ef..a64314a 100644
--- a/model/partition.py
+++ b/model/partition.py
@@ -148,8 +148,16 @@ def pair_order(n_sd, d_tm, rows, dcm):
 
 # PILOT CORRELATOR
 
+def gated(sample, threshold):
+    """True when the pilot's |I| + |Q|, from bits 14:5 of each part in one's complement, is below the threshold."""
+    i, q = sample
+    magnitude = ((i ^ (i >> 15)) >> 5 & 0x3FF) + ((q ^ (q >> 15)) >> 5 & 0x3FF)
+    return magnitude < threshold
+
+
 class Correlator:
     def __init__(self):
+        self.threshold = 0       # pilot gating threshold, configuration address 0x28
         self.loaded = [(0, 0)] * MAX_PILOTS
         self.rotated = [(0, 0)] * MAX_PILOTS
         self.correction = (0, 0)
@@ -190,7 +198,7 @@ class Correlator:
                 sign = pilot_sign(symbol_count, state.z, c)
                 plain = ((sign * (x_i * f_i + x_q * f_q)) >> 13, (sign * (x_q * f_i - x_i * f_q)) >> 13)
                 weighted = ((sign * (x_i * w_i + x_q * w_q)) >> 9, (sign * (x_q * w_i - x_i * w_q)) >> 9)
-                enable = c < state.pilot_count
+                enable = c < state.pilot_count and not gated((x_i, x_q), self.threshold)
                 products.append((c, enable, plain, weighted))
                 if enable:
                     lanes[lane][0] += plain[0]
diff --git a/model/ternion.py b/model/ternion.py
index 7057321..df2fd99 100644
--- a/model/ternion.py
+++ b/model/ternion.py
@@ -31,6 +31,7 @@ class Packet:
     dropped: list = field(default_factory=list)            # bool per symbol, missing entries are started
     reference_updates: dict = field(default_factory=dict)  # symbol -> {partition: {c: (I, Q)}}, before its pilots
     truth: dict = field(default_factory=dict)              # what the scenario transmitted, unused by run
+    thresholds: dict = field(default_factory=dict)         # partition -> pilot gating threshold, kept afterwards
 
 
 @dataclass
@@ -85,6 +86,8 @@ class Model:
         self.loops.clear()
         slots = [classify(descriptors[p % LANES]) for p in range(PARTITIONS)]
         self.write_references(packet.references)
+        for p, threshold in packet.thresholds.items():
+            self.partitions[p].correlator.threshold = threshold & 0xFF
         result = PacketResult(descriptors, error, [], [config_words(d) for d in descriptors], slots)
 
         # No active stream means the sequencer never completes a symbol.
diff --git a/tests/model/test_partition.py b/tests/model/test_partition.py
index 9773ef6..77683dc 100644
--- a/tests/model/test_partition.py
+++ b/tests/model/test_partition.py
@@ -1,5 +1,5 @@
 from model.gather_schedule import SHAPES, geometry
-from model.partition import (MAX_BREAKPOINTS, Correlator, classify, data_location, pilot_location,
+from model.partition import (MAX_BREAKPOINTS, Correlator, classify, data_location, gated, pilot_location,
                              tone_of_data)
 from model.scenario import signaling_fields
 from model.toneplan import decode
@@ -43,3 +43,36 @@ def test_one_pilot_product():
     assert sums[0] == -4096
     sums, _ = correlator.correlate(state, 4, 0, [(0, 0), (0, 0)])
     assert sums == (0, 0, 0, 0)
+
+
+def test_gating_compare_stays_within_two_steps_of_the_sum():
+    for i in range(-32768, 32768, 7):
+        for q in (-32768, -4097, -64, -33, -32, -1, 0, 31, 32, 63, 4095, 32767):
+            total = abs(i) + abs(q)
+            for threshold in (1, 2, 100, 255):
+                if total < 32 * threshold:
+                    assert gated((i, q), threshold)
+                if total >= 32 * (threshold + 2):
+                    assert not gated((i, q), threshold)
+    assert gated((-32, 0), 1) and not gated((-33, 0), 1)
+    assert not gated((8191, 1), 255) and gated((8159, 0), 255)
+
+
+def test_reset_threshold_gates_nothing():
+    assert not any(gated((i, q), 0) for i in (-32768, -1, 0) for q in (-32768, -1, 0))
+
+
+def test_gated_pilot_leaves_both_sums():
+    state = classify(decode(signaling_fields(0, 0))[0][0])
+    correlator = Correlator()
+    correlator.write(0, (8192, 0))
+    correlator.write(1, (8192, 0))
+    pilots = [(4096, 0), (60, -30)]
+    whole, _ = correlator.correlate(state, 0, 0, pilots)
+    correlator.threshold = 3
+    kept, products = correlator.correlate(state, 0, 0, pilots)
+    first, _ = correlator.correlate(state, 0, 0, [(4096, 0), (0, 0)])
+    assert kept == first != whole
+    assert [enable for c, enable, _, _ in products if c < 2] == [True, False]
+    correlator.threshold = 200
+    assert correlator.correlate(state, 0, 0, pilots)[0] == (0, 0, 0, 0)
diff --git a/tests/model/test_run.py b/tests/model/test_run.py
index 3e0c727..2998522 100644
--- a/tests/model/test_run.py
+++ b/tests/model/test_run.py
@@ -109,3 +109,13 @@ def test_correlator_keeps_the_last_two_corrections():
     correlator.start_packet()
     correlator.receive(7, 3)
     assert correlator.prediction() == (7, 3)
+
+
+def test_gated_pilots_hold_the_loops():
+    packet = make_packet(5, 1, symbols=3, cpe_degrees=40)
+    plain = run([packet])[0]
+    packet.thresholds = {1: 255, 5: 255}
+    result = run([packet])[0]
+    assert not any(symbol.hold for symbol in plain.symbols)
+    assert all(symbol.hold and symbol.s0 == (0, 0) and symbol.s1 == (0, 0) for symbol in result.symbols)
+    assert all(symbol.corr_phase == 0 and symbol.corr_slope == 0 for symbol in result.symbols)
