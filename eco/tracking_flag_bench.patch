--- a/tests/cases/vectors.py
+++ b/tests/cases/vectors.py
@@ -57,6 +57,7 @@
 PARTITION_ERROR = 2
 ALLOCATION_ERROR = 4
 LOOP_HOLD = 8
+TRACKING_LOST = 16
 
 CORE_SIDE = (EVENTS, PARTITION_STATUS, LOOP_CONTROL, PHASE_GAIN, SLOPE_GAIN, HOLD_FLOOR, LOOP_STATE)
 APB_SIDE = (ID, STATUS)
@@ -386,12 +387,14 @@
             events |= LOOP_HOLD
         if partition_status:
             events |= PARTITION_ERROR
+        if any(s.phase_jump for s in result.symbols if not s.dropped):
+            events |= TRACKING_LOST
         self.read(EVENTS, events)
         self.read(PARTITION_STATUS, partition_status)
         if clear_partitions or partition_status:
             for partition in range(8):
                 self.window_write(partition, STATUS_CLEAR, 0xF)
-        self.write(EVENTS, 0xF)
+        self.write(EVENTS, 0x1F)
         if events:
             self.read(EVENTS, 0)
 
