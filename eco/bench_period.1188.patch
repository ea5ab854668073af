--- a/tb/handsaw_dce_tb.sv
+++ b/tb/handsaw_dce_tb.sv
@@ -344,6 +344,9 @@
   initial begin : clock_generator
     int period_ps;
     int high_ps;
+    // The period comes from the plusarg here too: this block can run before
+    // run_sequence reads it, and then kept the default of 941 ps
+    void'($value$plusargs("period_ns=%f", period_ns));
     period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     high_ps = period_ps / 2;
     high_ns = high_ps / 1000.0;
