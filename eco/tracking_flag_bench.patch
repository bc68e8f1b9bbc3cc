--- a/tests/cases/vectors.py
+++ b/tests/cases/vectors.py
@@ -38,6 +38,8 @@
 OP_EDGE = 0x16
 OP_RESYNC = 0x17
 OP_RESET_DATA = 0x18
+OP_KEEP = 0x19
+OP_STRADDLE = 0x1A
 
 LANE_NONE, LANE_WORDS, LANE_CHECKSUM, LANE_ANY = range(4)
 WAIT_ANY, WAIT_NONE, WAIT_SOME = range(3)
@@ -69,6 +71,7 @@
 PARTITION_ERROR = 2
 ALLOCATION_ERROR = 4
 LOOP_HOLD = 8
+TRACKING_LOST = 16
 
 CORE_SIDE = (EVENTS, PARTITION_STATUS, LOOP_CONTROL, PHASE_GAIN, SLOPE_GAIN, HOLD_FLOOR, LOOP_STATE, LOOP_SLOPE)
 APB_SIDE = (ID, STATUS)
@@ -297,6 +300,14 @@
         """eq_data of the idle port: kept after the power-on reset, else compared with the kept value."""
         self.emit(OP_RESET_DATA, int(keep))
 
+    def keep(self, slot, bit):
+        """Keep one bit of the data that the last blocking APB read returned, for a later straddle()."""
+        self.emit(OP_KEEP, bit << 8 | slot)
+
+    def straddle(self, first, count):
+        """Kept bits first to first + count - 1 must hold both a 0 and a 1."""
+        self.emit(OP_STRADDLE, count << 8 | first)
+
     def wait_start(self, record):
         self.emit(OP_WAIT_START, record)
 
@@ -327,6 +338,13 @@
     def abort(self):
         self.emit(OP_ABORT, len(self.records))
 
+    def preview(self, kind, index, stimulus=None, **scenario):
+        """The model's result for a packet on a fresh model with the same registers, sending nothing."""
+        packet = make_packet(kind, index, **scenario)
+        if stimulus:
+            stimulus(packet, kind, index, scenario)
+        return Model(dataclasses.replace(self.registers)).run_packet(packet)
+
     # REGISTERS
     def set_registers(self, **changes):
         """Write the loop registers over APB and keep the model's copy in step."""
@@ -382,7 +400,7 @@
                during_burst=None, after_signaling=None, interrupt=None, any_lanes=(), partition_status=0,
                hidden_fields=(), early_references=None, settle=SIGNALING_SETTLE, before_signaling=None,
                window_words=None, silent_streams=(), latency=None, edge_limit=None, extra_events=0, lead_streams=(),
-               own_from=None, exact_latency=None, window=WINDOW, **scenario):
+               own_from=None, exact_latency=None, window=WINDOW, stimulus=None, **scenario):
         """One packet from signaling to its last output pair, checked against the model.
 
         fields limits the signaling fields that are written (the others keep their value in the design
@@ -415,6 +433,8 @@
         of the symbol. exact_latency is {symbol: (first, last)}: that symbol's first pair must leave
         exactly first cycles after its last tone, and its last pair within last. window gives the tones
         that the streams carry, the others being zero.
+        stimulus(packet, kind, index, scenario) changes the received symbols before the model sees
+        them.
         """
         faults = [f if isinstance(f, Fault) else Fault(*f) for f in faults]
         symbols = scenario.get("symbols", 4)
@@ -434,6 +454,8 @@
         overrides = {b: descriptor_from_words(words) for b, words in window_words.items()}
         with window_descriptors(overrides):
             packet = make_packet(kind, index, dropped=dropped, **scenario)
+        if stimulus:
+            stimulus(packet, kind, index, scenario)
         early_references = early_references or {}
         for m, (_, writes) in early_references.items():
             if m in packet.reference_updates or m == 0:
@@ -579,12 +601,14 @@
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
 
--- a/tests/cases/runs.py
+++ b/tests/cases/runs.py
@@ -10,8 +10,8 @@
 
 from vectors import (ALLOCATION_ERROR, APB_SIDE, CONFIG_WINDOW, CORE_SIDE, ERROR_ANY, ERROR_NO, ERROR_YES, EVENTS,
                      HOLD_FLOOR, ID, ID_VALUE, LOOP_CONTROL, LOOP_HOLD, LOOP_SLOPE, LOOP_STATE, PARTITION_ERROR,
-                     PARTITION_STATUS, PHASE_GAIN, SLOPE_GAIN, STATUS, STATUS_CLEAR, SYMBOL_DROPPED, WAIT_ANY,
-                     WAIT_SOME, ERROR_ZERO, Fault, register_words)
+                     PARTITION_STATUS, PHASE_GAIN, SIGNALING_SETTLE, SLOPE_GAIN, STATUS, STATUS_CLEAR, SYMBOL_DROPPED,
+                     TRACKING_LOST, WAIT_ANY, WAIT_SOME, ERROR_ZERO, Fault, register_words)
 
 # Symbol latency of each RU without and with DCM, from the specification's table "Latency of every RU"
 TABLE_LATENCY = {RU26: (52, 54), RU52: (72, 80), RU106: (104, 96), RU242: (170, 238), RU484: (366, 366),
@@ -912,6 +912,130 @@
                after_signaling=offset_by_window)
     run.read(LOOP_STATE, 0, mask=0)
 
+    tracking_flag(run)
+
+
+# LOSS OF TRACKING
+
+JUMP_LIMIT = 4096           # 22.5 degrees in corr_phase units
+RACE_DELAY = 2038           # cycles from the queue of a symbol to the racing write, which lands near the next update
+
+
+def signed_step(phase, previous):
+    return (phase - previous + 0x8000) % 0x10000 - 0x8000
+
+
+def turned(steps, faded=()):
+    """Stimulus: symbol m turned by a further steps[m] degrees of common phase, and every pilot of a faded
+    symbol received as zero, so that its update holds."""
+    def change(packet, kind, index, scenario):
+        cpe = scenario.get("cpe_degrees", 0.0)
+        for m, degrees in steps.items():
+            packet.symbols[m] = make_packet(kind, index, **{**scenario, "cpe_degrees": cpe + degrees}).symbols[m]
+        descriptors, _ = decode(signaling_fields(kind, index))
+        for m in faded:
+            for p in range(8):
+                if descriptors[p % 4] is not None:
+                    packet.symbols[m][p, list(descriptors[p % 4].pilot_positions)] = 0
+    return change
+
+
+def tracking_rule(result):
+    """Steps of every update, and TRACKING_LOST as the specification's rule gives it from the corrections sent."""
+    previous = 0
+    measured = False
+    lost = False
+    steps = []
+    for symbol in result.symbols:
+        if symbol.dropped:
+            continue
+        step = signed_step(symbol.corr_phase, previous)
+        steps.append(step)
+        if not symbol.hold:
+            lost |= measured and abs(step) > JUMP_LIMIT
+            measured = True
+        previous = symbol.corr_phase
+    return steps, lost
+
+
+def flagged(run, name, result, lost, step=None):
+    """The case's own expectation against the rule and the model, and a step of exactly the given size."""
+    steps, rule = tracking_rule(result)
+    model = any(symbol.phase_jump for symbol in result.symbols if not symbol.dropped)
+    if rule != lost or model != lost or (step is not None and steps[1] != step):
+        raise SystemExit(f"{run.name}/{name}: steps {steps}, rule {rule}, model {model}, expected {lost} "
+                         f"and a second step of {step}")
+
+
+def tracking_flag(run):
+    """EVENTS.TRACKING_LOST at steps of 4,096 and 4,097 units either way, across 180 degrees, on the first update
+    of a packet and around held updates, and a clear swept across the cycle of a set."""
+    shape = dict(symbols=2, seed=1100, cpe_degrees=10.0, noise=0.01)
+
+    # FIRST UPDATE
+    # Its step is the packet's absolute phase, 120 degrees from the cleared previous phase.
+    result = run.packet("RU242 3 first update at 120 degrees", RU242, 3, **{**shape, "cpe_degrees": 120.0})
+    flagged(run, "first update", result, False)
+
+    # STEP AT THE LIMIT
+    # The second update of a packet steps by KP * e_p >>> 16 alone, since the first sets Q to C and the
+    # slope gains are 0. KP is chosen for each step from the model's e_p, 45 degrees from the prediction.
+    for step in (4096, 4097, -4096, -4097):
+        degrees = 45.0 if step > 0 else -45.0
+        e_p = run.preview(RU242, 3, stimulus=turned({1: degrees}), **shape).symbols[1].e_p
+        gains = [kp for kp in range(1, 0x10000) if (kp * e_p) >> 16 == step]
+        run.set_registers(phase_kp=gains[0])
+        name = f"RU242 3 step of {step}"
+        result = run.packet(name, RU242, 3, stimulus=turned({1: degrees}), **shape)
+        flagged(run, name, result, abs(step) > JUMP_LIMIT, step)
+    run.set_registers(phase_kp=0x8000)
+
+    # ACROSS 180 DEGREES
+    # From 170 degrees a turn of 30 steps the phase by 15 degrees to -175, and from -170 a turn of -60 steps it
+    # by -30 degrees to 160. Only the second is above the limit once the step is taken modulo 2^16.
+    for start, degrees, lost in ((170.0, 30.0, False), (-170.0, -60.0, True)):
+        name = f"RU242 3 from {start:.0f} degrees across 180"
+        result = run.packet(name, RU242, 3, stimulus=turned({1: degrees}), **{**shape, "cpe_degrees": start})
+        first, second = (symbol.corr_phase for symbol in result.symbols)
+        if not (first > 0x6000 and second < -0x6000 or first < -0x6000 and second > 0x6000):
+            raise SystemExit(f"{run.name}/{name}: corr_phase {first} then {second} does not cross 180 degrees")
+        flagged(run, name, result, lost)
+
+    # HELD UPDATES
+    # The first update holds, the second is the packet's first measurement, and the third holds on a
+    # prediction 120 degrees on. Neither step is compared.
+    name = "RU242 3 held, then 120 degrees, then held"
+    result = run.packet(name, RU242, 3, stimulus=turned({}, faded=(0, 2)), **{**shape, "symbols": 3, "cpe_degrees": 120.0})
+    flagged(run, name, result, False)
+
+    # After 0 and 40 degrees the phase is 20, the held update sends 40, and a symbol at 30 degrees
+    # against a prediction of 60 brings it to 45: 5 degrees from the held phase, 25 from the one before.
+    name = "RU242 3 compared with the held phase"
+    result = run.packet(name, RU242, 3, stimulus=turned({1: 40.0, 3: 30.0}, faded=(2,)),
+                        **{**shape, "symbols": 4, "cpe_degrees": 0.0})
+    flagged(run, name, result, False)
+
+    # CLEAR AROUND THE CYCLE OF A SET
+    # A write of 1 to EVENTS races the set by the second update, in nine packets whose symbols start one
+    # cycle later each while the write keeps to the same pclk edge, so the write moves across the set a
+    # cycle at a time. The bit reads 1 where the write lands first or in the cycle of the set, and 0 where
+    # it lands after, so the sweep must keep both.
+    def race(run):
+        run.idle(RACE_DELAY)
+        run.read(ID, ID_VALUE)
+        run.write(EVENTS, TRACKING_LOST, blocking=False)
+
+    for offset in range(9):
+        case = f"RU242 3 jump and a clear, offset {offset}"
+        result = run.packet(case, RU242, 3, settle=SIGNALING_SETTLE + offset, stimulus=turned({1: 60.0}),
+                            interrupt=(1, race, False), watch=False, check_events=False, **shape)
+        flagged(run, case, result, True)
+        run.read(EVENTS, 0, mask=~TRACKING_LOST)
+        run.keep(offset, 4)
+        run.write(EVENTS, 0x1F)
+        run.read(EVENTS, 0)
+    run.straddle(0, 9)
+
 # SLOTS
 
 def slots(run):
--- a/tb/ternion_rud_bench_pkg.sv
+++ b/tb/ternion_rud_bench_pkg.sv
@@ -28,6 +28,8 @@
   localparam logic [7:0] OP_EDGE        = 8'h16;
   localparam logic [7:0] OP_RESYNC      = 8'h17;
   localparam logic [7:0] OP_RESET_DATA  = 8'h18;
+  localparam logic [7:0] OP_KEEP        = 8'h19;
+  localparam logic [7:0] OP_STRADDLE    = 8'h1A;
 
   // LANE CHECK MODES
   localparam logic [1:0] LANE_NONE      = 2'd0;
--- a/tb/ternion_rud_tb.sv
+++ b/tb/ternion_rud_tb.sv
@@ -288,6 +288,7 @@
   symbol_request_t                   symbol;
   apb_operation_t                    operation;
   logic [511:0]                      reset_data;     // idle eq_data after the power-on reset
+  logic                              kept [0:255];   // bits that OP_KEEP took from APB reads
 
   function automatic string text(input int unsigned line, input int unsigned words);
     string result;
@@ -364,6 +365,24 @@
                                eq_data[128*lane +: 128], reset_data[128*lane +: 128]));
         end
 
+        OP_KEEP:
+          kept[command[7:0]] = u_apb.read_data[command[12:8]];
+
+        // A sweep that kept only 0 or only 1 never reached the cycle that it was meant to meet.
+        OP_STRADDLE: begin
+          string pattern;
+          int unsigned ones;
+          pattern = "";
+          ones = 0;
+          for (int unsigned step = 0; step < command[15:8]; step++) begin
+            pattern = {pattern, kept[command[7:0] + step] ? "1" : "0"};
+            ones += int'(kept[command[7:0] + step]);
+          end
+          if (ones == 0 || ones == command[15:8])
+            fail($sformatf("the sweep kept %s, so it never met the cycle of the set", pattern));
+          $display("NOTE sweep kept %s", pattern);
+        end
+
         OP_EDGE: begin
           check_edges(command, argument, pc + 1 < command_count ? commands[pc + 1] : '0);
           pc += 2;
