diff --git a/model/partition.py b/model/partition.py
index adc0f6e..cb20622 100644
--- a/model/partition.py
+++ b/model/partition.py
@@ -164,8 +164,16 @@ def pair_order(n_sd, d_tm, rows, dcm):
 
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
@@ -206,7 +214,7 @@ class Correlator:
                 sign = pilot_sign(symbol_count, state.z, c)
                 plain = ((sign * (x_i * f_i + x_q * f_q)) >> 13, (sign * (x_q * f_i - x_i * f_q)) >> 13)
                 weighted = ((sign * (x_i * w_i + x_q * w_q)) >> 9, (sign * (x_q * w_i - x_i * w_q)) >> 9)
-                enable = c < state.pilot_count
+                enable = c < state.pilot_count and not gated((x_i, x_q), self.threshold)
                 products.append((c, enable, plain, weighted))
                 if enable:
                     lanes[lane][0] += plain[0]
diff --git a/model/ternion.py b/model/ternion.py
index 6b5dd3d..c62b4dc 100644
--- a/model/ternion.py
+++ b/model/ternion.py
@@ -33,6 +33,7 @@ class Packet:
     reference_updates: dict = field(default_factory=dict)  # symbol -> {partition: {c: (I, Q)}}, before its pilots
     truth: dict = field(default_factory=dict)              # what the scenario transmitted, unused by run
     silent: dict = field(default_factory=dict)             # symbol -> streams that send no tone of it
+    thresholds: dict = field(default_factory=dict)         # partition -> pilot gating threshold, kept afterwards
 
 
 @dataclass
@@ -90,6 +91,8 @@ class Model:
         self.loops.clear()
         slots = [classify(descriptors[p % LANES]) for p in range(PARTITIONS)]
         self.write_references(packet.references)
+        for p, threshold in packet.thresholds.items():
+            self.partitions[p].correlator.threshold = threshold & 0xFF
         result = PacketResult(descriptors, error, [], [config_words(d) for d in descriptors], slots)
 
         self.packets += 1
diff --git a/tests/model/test_partition.py b/tests/model/test_partition.py
index 0fd27be..adb4574 100644
--- a/tests/model/test_partition.py
+++ b/tests/model/test_partition.py
@@ -1,6 +1,6 @@
 from model.gather_schedule import SHAPES, geometry
 from model.partition import (ALTERNATING_FIVE, CHUNKS_OF_NINE, GROUPS_OF_TEN, MAX_BREAKPOINTS, Correlator,
-                             bank_rule, classify, data_location, pilot_location, tone_of_data)
+                             bank_rule, classify, data_location, gated, pilot_location, tone_of_data)
 from model.scenario import signaling_fields
 from model.toneplan import decode
 
@@ -60,3 +60,36 @@ def test_chunks_of_nine_stay_below_the_pilot_words_for_every_n_sd():
     assert len(set(locations)) == 490
     assert max(address for _, address in locations) == 246
     assert max(data_location(w, CHUNKS_OF_NINE)[1] for w in range(351)) == 179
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
index 1e4b4ae..4a1d23c 100644
--- a/tests/model/test_run.py
+++ b/tests/model/test_run.py
@@ -117,3 +117,13 @@ def test_correlator_keeps_the_last_two_corrections():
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
