diff --git a/design.json b/design.json
index c872f3e..dd13223 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/rud_gather.sv",
     "rtl/rud_partition_config.sv",
     "rtl/rud_pilot_sign.sv",
+    "rtl/rud_pilot_gate.sv",
     "rtl/rud_pilot_correlator.sv",
     "rtl/rud_clock_gate.sv",
     "rtl/rud_complex_multiply.sv",
diff --git a/designs/rud_partition.json b/designs/rud_partition.json
index 4457849..5f0cf20 100644
--- a/designs/rud_partition.json
+++ b/designs/rud_partition.json
@@ -8,6 +8,7 @@
     "rtl/rud_gather.sv",
     "rtl/rud_partition_config.sv",
     "rtl/rud_pilot_sign.sv",
+    "rtl/rud_pilot_gate.sv",
     "rtl/rud_pilot_correlator.sv",
     "rtl/rud_clock_gate.sv",
     "rtl/rud_complex_multiply.sv",
diff --git a/rtl/rud_partition.sv b/rtl/rud_partition.sv
index 640f691..7e69b8a 100644
--- a/rtl/rud_partition.sv
+++ b/rtl/rud_partition.sv
@@ -133,6 +133,7 @@ module rud_partition #(
   logic [39:0]  staged_segment_first;
   logic [39:0]  staged_segment_last;
   logic [239:0] staged_pilot_position;
+  logic [7:0]   pilot_threshold;
   logic         overrun_event;
   logic         collision_event;
   logic         descriptor_event;
@@ -156,6 +157,7 @@ module rud_partition #(
     .segment_first  (staged_segment_first),
     .segment_last   (staged_segment_last),
     .pilot_position (staged_pilot_position),
+    .pilot_threshold (pilot_threshold),
     .status_event   ({corr_unexpected, descriptor_event, collision_event, overrun_event}),
     .status         (status)
   );
@@ -325,6 +327,7 @@ module rud_partition #(
     .pilot_sample_index    (pilot_sample_index),
     .pilot_sample_lane0    (pilot_sample_lane0),
     .pilot_sample_lane1    (pilot_sample_lane1),
+    .pilot_threshold       (pilot_threshold),
     .read_active           (read_active),
     .read_pilot_count      (read_pilot_count),
     .read_pilot_tone       (read_pilot_tone),
diff --git a/rtl/rud_partition_config.sv b/rtl/rud_partition_config.sv
index b751d85..ec75310 100644
--- a/rtl/rud_partition_config.sv
+++ b/rtl/rud_partition_config.sv
@@ -22,6 +22,9 @@ module rud_partition_config (
   output logic [39:0]  segment_last,
   output logic [239:0] pilot_position,     // position p in bits 10p+9:10p
 
+  // PILOT GATING
+  output logic [7:0]   pilot_threshold,
+
   // STATUS
   input  logic [3:0]   status_event,
   output logic [3:0]   status
@@ -38,6 +41,7 @@ module rud_partition_config (
   localparam logic [5:0] SEGMENT_FIRST = 6'h08;
   localparam logic [5:0] SEGMENT_LAST = 6'h0C;
   localparam logic [5:0] PILOT_POSITION = 6'h10;
+  localparam logic [5:0] PILOT_THRESHOLD = 6'h28;
   localparam logic [5:0] STATUS_CLEAR = 6'h3E;
 
   // SCALAR FIELDS
@@ -99,6 +103,16 @@ module rud_partition_config (
     end
   end
 
+  // PILOT GATING THRESHOLD
+  // Not staged: a write applies from the next pilot read.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pilot_threshold <= '0;
+    end else if (cfg_valid && cfg_addr == PILOT_THRESHOLD) begin
+      pilot_threshold <= cfg_data[7:0];
+    end
+  end
+
   // STICKY STATUS
   // An event in the same cycle as a clear of its bit wins, so that no event is lost.
   logic [3:0] status_clear;
diff --git a/rtl/rud_pilot_correlator.sv b/rtl/rud_pilot_correlator.sv
index 6f3b30a..e0f51b9 100644
--- a/rtl/rud_pilot_correlator.sv
+++ b/rtl/rud_pilot_correlator.sv
@@ -19,6 +19,7 @@ module rud_pilot_correlator #(
     input  logic [2:0] pilot_sample_index,
     input  logic [31:0] pilot_sample_lane0,
     input  logic [31:0] pilot_sample_lane1,
+    input  logic [7:0] pilot_threshold,
 
     input  logic read_active,
     input  logic [4:0] read_pilot_count,
@@ -337,6 +338,25 @@ module rud_pilot_correlator #(
         end
     end
 
+    // PILOT GATING
+    // The flag is taken with the samples into the first multiplier stage, so a gated pilot costs
+    // no cycle on the loop path.
+    logic [1:0] product_gated;
+
+    for (genvar lane = 0; lane < 2; lane++) begin : g_gate
+        logic below;
+
+        rud_pilot_gate u_gate (
+            .sample(lane == 0 ? pilot_sample_lane0 : pilot_sample_lane1),
+            .threshold(pilot_threshold),
+            .below(below)
+        );
+
+        always_ff @(posedge multiplier_clk) begin
+            product_gated[lane] <= below;
+        end
+    end
+
     // PRODUCT TERMS
     // The sign P is applied in the accumulator: -s >>> m is ~(s >>> m) plus one when the
     // dropped bits of s are all zero, which keeps the negation off the multiplier stages.
@@ -383,8 +403,10 @@ module rud_pilot_correlator #(
             term_first <= product_valid && product_index == 3'd0;
             term_last <= product_valid && product_index == 3'd7;
             term_negative <= polarity_negative ^ PSI_NEGATIVE[product_index + symbol_phase];
-            term_enable[0] <= product_valid && read_active && {2'b00, product_index} < read_pilot_count;
-            term_enable[1] <= product_valid && read_active && {2'b01, product_index} < read_pilot_count;
+            term_enable[0] <= product_valid && read_active && {2'b00, product_index} < read_pilot_count
+                && !product_gated[0];
+            term_enable[1] <= product_valid && read_active && {2'b01, product_index} < read_pilot_count
+                && !product_gated[1];
         end
     end
 
diff --git a/rtl/rud_pilot_gate.sv b/rtl/rud_pilot_gate.sv
new file mode 100644
index 0000000..b210fd5
--- /dev/null
+++ b/rtl/rud_pilot_gate.sv
@@ -0,0 +1,21 @@
+// Flags a pilot sample whose |I| + |Q| lies below 32 times the gating threshold.
+module rud_pilot_gate (
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  logic [31:0] sample,         // {Q, I}; bits below 5 of each part are not compared
+    /* verilator lint_on UNUSEDSIGNAL */
+    input  logic [7:0] threshold,
+    output logic below
+);
+
+    // Each magnitude is cut to bits 14:5 and taken in one's complement for a negative component,
+    // which keeps the negation's carry and the low adder bits out of the compare.
+    logic [9:0] magnitude_real;
+    logic [9:0] magnitude_imaginary;
+    logic [10:0] magnitude;
+
+    assign magnitude_real = sample[14:5] ^ {10{sample[15]}};
+    assign magnitude_imaginary = sample[30:21] ^ {10{sample[31]}};
+    assign magnitude = 11'(magnitude_real) + 11'(magnitude_imaginary);
+    assign below = magnitude < 11'(threshold);
+
+endmodule
