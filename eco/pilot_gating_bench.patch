--- a/tests/cases/vectors.py
+++ b/tests/cases/vectors.py
@@ -62,6 +62,7 @@
 LOOP_SLOPE = 0x024
 CONFIG_WINDOW = 0x800
 STATUS_CLEAR = 0x3E
+PILOT_THRESHOLD = 0x28
 ID_VALUE = 0x5255_0100
 
 SYMBOL_DROPPED = 1
@@ -339,6 +340,12 @@
     def window_write(self, partition, address, value, **options):
         self.write(CONFIG_WINDOW | partition << 8 | address << 2, value, **options)
 
+    def pilot_threshold(self, value, partitions=range(8)):
+        """Write PILOT_THRESHOLD through the window between packets, and give the model's correlators the same."""
+        for p in partitions:
+            self.window_write(p, PILOT_THRESHOLD, value)
+            self.model.partitions[p].correlator.threshold = value & 0xFF
+
     # EXPECTED OUTPUT
     def add_record(self, result, packet_number, symbol_number, words, measure=False, any_lanes=(),
                    latency=None, exact_latency=None, groups=(0, 1, 2, 3)):
--- a/tests/cases/runs.py
+++ b/tests/cases/runs.py
@@ -1,6 +1,9 @@
+import contextlib
+
+import vectors
 from model import decode, make_packet
 from model.gather_schedule import LAST_TONE_TO_LAST_PILOT, OUTPUT_PIPELINE, PILOT_LOOP
-from model.partition import read_order
+from model.partition import classify, gated, read_order
 from model.scenario import DEFAULT_GAINS, signaling_fields, slope_gain
 from model.toneplan import (BANDWIDTH, DCM, MRU52_26, MRU106_26, MRU484_242, PILOT_OFFSET, PUNCTURING,
                             RU_ALLOCATION, RU26, RU52, RU106, RU242, RU484, RU996, RU2X996, RU4X996, config_words)
@@ -467,6 +470,97 @@
     run.packet("RU996 1 segment ending in correlated pilot 8 at tone 1023", RU996, 1, symbols=1, seed=420,
                cpe_degrees=65.0, noise=0.01, window_words={1: words}, window=(0, 1023))
 
+    pilot_gating(run)
+
+
+# PILOT GATING
+
+@contextlib.contextmanager
+def pilot_samples(pilots, samples):
+    """Packets whose correlated pilots (partition, c) are received as the given samples, one per symbol."""
+    original = vectors.make_packet
+
+    def changed(kind, index, **scenario):
+        packet = original(kind, index, **scenario)
+        descriptors, _ = decode(signaling_fields(kind, index))
+        for partition, c in pilots:
+            tone = classify(descriptors[partition % 4]).pilot_tones[c]
+            for symbol, sample in zip(packet.symbols, samples):
+                symbol[partition, tone] = sample
+        return packet
+
+    vectors.make_packet = changed
+    try:
+        yield changed
+    finally:
+        vectors.make_packet = original
+
+
+def gated_pilots(packet, kind, index, thresholds):
+    """Correlated pilots that the thresholds gate, as (symbol, partition, c)."""
+    descriptors, _ = decode(signaling_fields(kind, index))
+    found = []
+    for m, symbol in enumerate(packet.symbols):
+        for p, threshold in thresholds.items():
+            if descriptors[p % 4] is None:
+                continue
+            for c, tone in enumerate(classify(descriptors[p % 4]).pilot_tones):
+                if gated(tuple(int(v) for v in symbol[p, tone]), threshold):
+                    found.append((m, p, c))
+    return found
+
+
+def pilot_gating(run):
+    """PILOT_THRESHOLD on either side of one pilot's compared sum, every pilot gated, one partition gated, and
+    the threshold written back to 0 between packets."""
+    # PILOTS AT THE THRESHOLD
+    # Pilots 2 and 10 of every partition, one in each lane, are received as (-1600, 1600) and then
+    # (1601, -1600). Bits 14:5 of the one's complement give 49 + 50 = 99 for both, where |I| + |Q| is
+    # 3,200 and 3,201, so a threshold of 99 keeps them and 100 gates them. A compare of the full
+    # magnitude would keep them at 100 as well, and a wrong bit of either sum moves one of the two
+    # decisions. The other pilots' |I| + |Q| is 3,332 or more, so no threshold here gates them, and the
+    # faded pilots are as strong as they are, so that one lane's decision alone moves the corrections.
+    faded = [(p, c) for p in range(8) for c in (2, 10)]
+    samples = [(-1600, 1600), (1601, -1600)]
+    shape = dict(symbols=2, seed=1000, cpe_degrees=-25.0, noise=0.01)
+    corrections = {}
+    for threshold in (99, 100):
+        run.pilot_threshold(threshold)
+        with pilot_samples(faded, samples) as stimulus:
+            found = gated_pilots(stimulus(RU4X996, 0, **shape), RU4X996, 0, dict.fromkeys(range(8), threshold))
+            result = run.packet(f"4x996 pilot threshold {threshold}", RU4X996, 0, word_symbols=1, **shape)
+        expected = sorted((m, p, c) for m in range(2) for p, c in faded) if threshold == 100 else []
+        if sorted(found) != expected:
+            raise SystemExit(f"pilots: threshold {threshold} gates {found}, expected {expected}")
+        corrections[threshold] = [(s.corr_phase, s.corr_slope) for s in result.symbols]
+    if corrections[99] == corrections[100]:
+        raise SystemExit("pilots: gating the faded pilots leaves the corrections unchanged, so the case shows nothing")
+
+    # EVERY PILOT GATED
+    # No unit pilot reaches |I| + |Q| of 8,160, so 255 gates all of them in every partition. Both sums
+    # are 0, below HOLD_FLOOR, and every update holds on the prediction, which stays 0 from the packet
+    # start.
+    run.pilot_threshold(255)
+    result = run.packet("4x996 every pilot gated", RU4X996, 0, symbols=3, seed=1001, cpe_degrees=50.0, noise=0.01,
+                        word_symbols=1)
+    if not all(s.hold and s.s0 == (0, 0) and s.corr_phase == 0 for s in result.symbols):
+        raise SystemExit("pilots: a threshold of 255 leaves some pilot of 4x996 correlated")
+
+    # ONE PARTITION GATED
+    # Partition 0 gates its pilots and partition 4 carries the measurement alone.
+    run.pilot_threshold(0, partitions=range(1, 8))
+    shape = dict(symbols=3, seed=1002, cpe_degrees=-40.0, noise=0.01)
+    result = run.packet("RU996 0 with partition 0 gated", RU996, 0, word_symbols=1, **shape)
+    if any(s.hold for s in result.symbols) or not all(s.sums[0][:2] == (0, 0) for s in result.symbols):
+        raise SystemExit("pilots: RU996 0 with partition 0 gated is not measured on partition 4 alone")
+
+    # THRESHOLD CLEARED BETWEEN PACKETS
+    run.pilot_threshold(0, partitions=(0,))
+    result = run.packet("RU484 1 after the threshold is cleared", RU484, 1, symbols=2, seed=1003, cpe_degrees=35.0,
+                        noise=0.01)
+    if any(s.hold for s in result.symbols):
+        raise SystemExit("pilots: RU484 1 still holds after the threshold is cleared")
+
 
 # PILOT POLARITY
 
