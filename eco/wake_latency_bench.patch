--- a/tb/internal/partition_clock_checks.sv
+++ b/tb/internal/partition_clock_checks.sv
@@ -10,10 +10,10 @@
   input wire GCLK
 );
 
-  // An op sent at the end of the wake latency is taken at the fourth edge of
+  // An op sent at the end of the wake latency is taken at the second edge of
   // the partition's clock, and cmp_done of the first op is sampled at the
-  // 22nd edge at the earliest
-  localparam int FIRST_RETIRE_EDGE = 22;
+  // 20th edge at the earliest
+  localparam int FIRST_RETIRE_EDGE = 20;
 
   logic   enable_q = 1'b1;
   bit     passed = 1'b0;
@@ -69,8 +69,8 @@
 );
 
   // An op or load row sent at the end of the wake latency reaches a bank at
-  // the seventh edge of the partition's clock at the earliest
-  localparam int FIRST_ACCESS_EDGE = 7;
+  // the fifth edge of the partition's clock at the earliest
+  localparam int FIRST_ACCESS_EDGE = 5;
 
   realtime last_edge = 0.0;
   int      edges = 0;
--- a/tb/tattler_cu_tb.sv
+++ b/tb/tattler_cu_tb.sv
@@ -17,7 +17,7 @@
   // Wake latency, and dispatch to cmp_done of the first op after a wake: one
   // cycle each for the input buffer and clock_en, the wake, then 20 cycles of
   // issue, rows and completion with row 0 waiting for its parity
-  localparam int WAKE_LATENCY = 4;
+  localparam int WAKE_LATENCY = 2;
   localparam int WAKE_OP_CYCLES = 2 + WAKE_LATENCY + 20;
 
   localparam logic [7:0] EXPECT_FAULT = 8'h01;
