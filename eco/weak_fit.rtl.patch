diff --git a/rtl/top/dce_register_file.sv b/rtl/top/dce_register_file.sv
index 014bd58..3b1e585 100644
--- a/rtl/top/dce_register_file.sv
+++ b/rtl/top/dce_register_file.sv
@@ -28,6 +28,7 @@ module dce_register_file (
   // Core-side status
   input  logic             pix_framing,
   input  logic             ref_framing,
+  input  logic [3:0]       lane_tile_done,
   input  logic [31:0]      tiles_in,
   input  logic [31:0]      tiles_out,
   input  logic [3:0]       stat_busy,
@@ -41,7 +42,7 @@ module dce_register_file (
 );
 
   localparam logic [23:0] ID_NAME = 24'h444345;
-  localparam logic [7:0]  ID_REVISION = 8'h31;
+  localparam logic [7:0]  ID_REVISION = 8'h32;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam logic [1:0]  DECERR = 2'b11;
@@ -80,8 +81,10 @@ module dce_register_file (
 
   word_class_t write_class;
   word_class_t read_class;
-  logic [1:0]  errors;
-  logic [1:0]  errors_clear;
+  logic [2:0]  errors;
+  logic [2:0]  errors_clear;
+  logic [3:0]  tile_finished;
+  logic        weak_fit;
   logic [31:0] core_read;
   logic [31:0] core_value;
   logic [31:0] reg_value;
@@ -118,9 +121,9 @@ module dce_register_file (
     if (!reg_rst_n) begin
       lane_enable <= 4'd0;
       weight_floor <= 24'h000100;
-      errors_clear <= 2'b00;
+      errors_clear <= 3'b000;
     end else begin
-      errors_clear <= 2'b00;
+      errors_clear <= 3'b000;
       if (write_enable && (write_word == CONTROL) && write_strobe[0]) begin
         lane_enable <= write_data[3:0];
       end
@@ -132,7 +135,7 @@ module dce_register_file (
         end
       end
       if (write_enable && (write_word == ERRORS) && write_strobe[0] && !core_in_reset) begin
-        errors_clear <= write_data[1:0];
+        errors_clear <= write_data[2:0];
       end
     end
   end
@@ -157,20 +160,29 @@ module dce_register_file (
   end
 
   // Core-side registers
+  // A lane's stat_dx_low and stat_dy_low change to a tile's flags at the edge that
+  // ends its lane_tile_done cycle, so the weak fit takes them one cycle later. The
+  // delay has no reset, because the lanes clear their flags in the same core reset.
+  always_ff @(posedge clk) begin
+    tile_finished <= lane_tile_done;
+  end
+
+  assign weak_fit = ((stat_dx_low | stat_dy_low) & tile_finished) != 4'd0;
+
   // The clear is held for a whole register-clock cycle, two core cycles, so it acts
   // only in the core cycle that ends on a register-clock edge.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      errors <= 2'b00;
+      errors <= 3'b000;
     end else begin
-      errors <= (errors & ~(errors_clear & {2{reg_tick}})) | {ref_framing, pix_framing};
+      errors <= (errors & ~(errors_clear & {3{reg_tick}})) | {weak_fit, ref_framing, pix_framing};
     end
   end
 
   always_comb begin
     core_value = 32'd0;
     case (read_word)
-      ERRORS: core_value = {30'd0, errors};
+      ERRORS: core_value = {29'd0, errors};
       TILES_IN: core_value = tiles_in;
       TILES_OUT: core_value = tiles_out;
       default: core_value = 32'd0;
diff --git a/rtl/top/handsaw_dce.sv b/rtl/top/handsaw_dce.sv
index bcc0a63..9be048b 100644
--- a/rtl/top/handsaw_dce.sv
+++ b/rtl/top/handsaw_dce.sv
@@ -448,6 +448,7 @@ module handsaw_dce (
     .weight_floor      (weight_floor),
     .pix_framing       (pix_framing),
     .ref_framing       (ref_framing),
+    .lane_tile_done    (lane_tile_done),
     .tiles_in          (tiles_in),
     .tiles_out         (tiles_out),
     .stat_busy         (stat_busy),
