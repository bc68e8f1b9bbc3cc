diff --git a/rtl/rud_control.sv b/rtl/rud_control.sv
index 662c980..108e471 100644
--- a/rtl/rud_control.sv
+++ b/rtl/rud_control.sv
@@ -36,6 +36,8 @@ module rud_control (
   input  logic [15:0] corr_phase,
   input  logic [17:0] corr_slope,
   input  logic        loop_hold,
+  input  logic [15:0] previous_phase,
+  input  logic        first_symbol,
 
   // EVENTS
   input  logic        symbol_dropped,
@@ -147,6 +149,8 @@ module rud_control (
     .loop_hold              (loop_hold),
     .corr_phase             (corr_phase),
     .corr_slope             (corr_slope),
+    .previous_phase         (previous_phase),
+    .first_symbol           (first_symbol),
     .window_write_valid     (window_write_valid),
     .window_write_partition (window_write_partition),
     .window_write_address   (window_write_address),
diff --git a/rtl/rud_core_registers.sv b/rtl/rud_core_registers.sv
index 71c0a9f..4fd333f 100644
--- a/rtl/rud_core_registers.sv
+++ b/rtl/rud_core_registers.sv
@@ -32,6 +32,8 @@ module rud_core_registers (
   input  logic        loop_hold,                // with corr_valid
   input  logic [15:0] corr_phase,
   input  logic [17:0] corr_slope,
+  input  logic [15:0] previous_phase,           // corr_phase before the last update
+  input  logic        first_symbol,             // no update of the packet has measured the phase yet
 
   // CONFIGURATION WINDOW
   output logic        window_write_valid,
@@ -190,18 +192,36 @@ module rud_core_registers (
   assign slope_kp = slope_gain[15:0];
   assign slope_ki = slope_gain[31:16];
 
+  // PHASE JUMP
+  // The first update of a packet and held updates are not compared. first_symbol has already fallen
+  // when the first update's corr_valid comes, so its delayed copy marks that update.
+  localparam logic signed [15:0] JUMP_LIMIT = 16'sd4096;   // 22.5 degrees
+
+  logic               first_symbol_delayed;
+  logic signed [15:0] phase_step;
+  logic               phase_jump;
+
+  // Read only with corr_valid, which reset clears, so no reset is needed.
+  always_ff @(posedge clk) begin
+    first_symbol_delayed <= first_symbol;
+  end
+
+  assign phase_step = corr_phase - previous_phase;
+  assign phase_jump = phase_step > JUMP_LIMIT || phase_step < -JUMP_LIMIT;
+
   // EVENTS
   logic [31:0] status_seen;
   logic        allocation_seen;
-  logic [3:0]  events;
-  logic [3:0]  event_set;
-  logic [3:0]  event_clear;
+  logic [4:0]  events;
+  logic [4:0]  event_set;
+  logic [4:0]  event_clear;
 
   assign event_set[0] = symbol_dropped;
   assign event_set[1] = |(partition_status & ~status_seen);
   assign event_set[2] = allocation_error & ~allocation_seen;
   assign event_set[3] = corr_valid & loop_hold;
-  assign event_clear = (register_write && captured_address[8:0] == EVENTS) ? captured_data[3:0] : 4'b0000;
+  assign event_set[4] = corr_valid & ~loop_hold & ~first_symbol & ~first_symbol_delayed & phase_jump;
+  assign event_clear = (register_write && captured_address[8:0] == EVENTS) ? captured_data[4:0] : 5'b00000;
 
   // A new event wins over a clear in the same cycle.
   always_ff @(posedge clk) begin
@@ -223,7 +243,7 @@ module rud_core_registers (
     read_value = '0;
     if (!window_access) begin
       case (captured_address[8:0])
-        EVENTS: read_value = {28'b0, events};
+        EVENTS: read_value = {27'b0, events};
         PARTITION_STATUS: read_value = status_seen;
         LOOP_CONTROL: read_value = {30'b0, loop_control};
         PHASE_GAIN: read_value = phase_gain;
diff --git a/rtl/ternion_rud.sv b/rtl/ternion_rud.sv
index e1766ad..807004d 100644
--- a/rtl/ternion_rud.sv
+++ b/rtl/ternion_rud.sv
@@ -140,6 +140,8 @@ module ternion_rud (
   logic [15:0] corr_phase;
   logic [17:0] corr_slope;
   logic        loop_hold;
+  logic [15:0] previous_phase;
+  logic        first_symbol;
   logic [31:0] partition_status;
   logic [7:0]  cfg_valid;
   logic [5:0]  cfg_address;
@@ -176,6 +178,8 @@ module ternion_rud (
     .corr_phase       (corr_phase),
     .corr_slope       (corr_slope),
     .loop_hold        (loop_hold),
+    .previous_phase   (previous_phase),
+    .first_symbol     (first_symbol),
     .symbol_dropped   (sym_drop),
     .partition_status (partition_status),
     .cfg_valid        (cfg_valid),
@@ -382,9 +386,6 @@ module ternion_rud (
     .half_weighted (half_weighted[119:60])
   );
 
-  // The previous phase and the first-symbol flag are left for the
-  // loss-of-tracking check.
-  /* verilator lint_off PINCONNECTEMPTY */
   rud_tracking_loop u_tracking_loop (
     .clk            (clk),
     .rst_n          (core_rst_n),
@@ -404,10 +405,9 @@ module ternion_rud (
     .corr_phase     (corr_phase),
     .corr_slope     (corr_slope),
     .loop_hold      (loop_hold),
-    .previous_phase (),
-    .first_symbol   ()
+    .previous_phase (previous_phase),
+    .first_symbol   (first_symbol)
   );
-  /* verilator lint_on PINCONNECTEMPTY */
 
   // OUTPUT LANES
   for (genvar s = 0; s < 4; s++) begin : gen_lanes
