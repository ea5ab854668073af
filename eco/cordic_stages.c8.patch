--- a/rtl/lane/dce_lane_pkg.sv
+++ b/rtl/lane/dce_lane_pkg.sv
@@ -2,7 +2,7 @@
 package dce_lane_pkg;
 
   // CORDIC pipeline depth; fewer than 16 stages iterate each vector twice
-  localparam int CORDIC_STAGES = 16;
+  localparam int CORDIC_STAGES = 8;
 
   // Fixed latencies of the shared arithmetic units, in cycles
   localparam int CMUL_LATENCY = 4;
