diff -ruN a/designs/dce_lane.json b/designs/dce_lane.json
--- a/designs/dce_lane.json
+++ b/designs/dce_lane.json
@@ -11,6 +11,7 @@
   "rtl/lane/dce_crossbar_port.sv",
   "rtl/lane/dce_lane.sv",
   "rtl/lane/dce_lane_control.sv",
+  "rtl/lane/dce_macro_clock_gate.sv",
   "rtl/lane/dce_phase_fit.sv",
   "rtl/lane/dce_pixel_input.sv",
   "rtl/lane/dce_pixel_sram.sv",
@@ -18,7 +19,8 @@
   "rtl/lane/dce_readout.sv",
   "rtl/lane/dce_spectrum_buffer.sv",
   "rtl/lane/dce_spectrum_sram.sv",
-  "rtl/lane/dce_subtractor.sv"
+  "rtl/lane/dce_subtractor.sv",
+  "rtl/top/dce_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
@@ -39,7 +41,6 @@
    "rtl/top/dce_axil_slave.sv",
    "rtl/top/dce_bank.sv",
    "rtl/top/dce_bank_manager.sv",
-   "rtl/top/dce_clock_gate.sv",
    "rtl/top/dce_clock_reset.sv",
    "rtl/top/dce_crossbar.sv",
    "rtl/top/dce_difference_collect.sv",
diff -ruN a/designs/handsaw_dce.json b/designs/handsaw_dce.json
--- a/designs/handsaw_dce.json
+++ b/designs/handsaw_dce.json
@@ -11,6 +11,7 @@
   "rtl/lane/dce_crossbar_port.sv",
   "rtl/lane/dce_lane.sv",
   "rtl/lane/dce_lane_control.sv",
+  "rtl/lane/dce_macro_clock_gate.sv",
   "rtl/lane/dce_phase_fit.sv",
   "rtl/lane/dce_pixel_input.sv",
   "rtl/lane/dce_pixel_sram.sv",
diff -ruN a/rtl/lane/dce_address_sequencer.sv b/rtl/lane/dce_address_sequencer.sv
--- a/rtl/lane/dce_address_sequencer.sv
+++ b/rtl/lane/dce_address_sequencer.sv
@@ -6,6 +6,7 @@
 module dce_address_sequencer (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       test_mode,
   input  logic       start,
   input  logic       inverse,
   input  logic       pipeline_empty,
@@ -113,6 +114,8 @@
   logic [3:0] twiddle;
   logic [4:0] first_at;
   logic [4:0] second_at;
+  logic       issuing;
+  logic       issue_clk;
 
   assign index = count[3:0];
   assign other = count[8:4];
@@ -150,15 +153,25 @@
   assign first_at = conjugate ? bitrev5(first) : first;
   assign second_at = conjugate ? bitrev5(first | span) : (first | span);
 
+  assign issuing = (state == RUN);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_valid <= 1'b0;
     end else begin
-      issue_valid <= (state == RUN);
+      issue_valid <= issuing;
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Issue registers, clocked only while a pass issues
+  dce_clock_gate u_issue_clock_gate (
+    .clk       (clk),
+    .enable    (issuing),
+    .test_mode (test_mode),
+    .gated_clk (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
     issue_location_a <= column ? {first_at, other} : {other, first_at};
     issue_location_b <= column ? {second_at, other} : {other, second_at};
     issue_twiddle <= twiddle;
diff -ruN a/rtl/lane/dce_band_products.sv b/rtl/lane/dce_band_products.sv
--- a/rtl/lane/dce_band_products.sv
+++ b/rtl/lane/dce_band_products.sv
@@ -9,6 +9,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        start,
   output logic        read_valid,
   output logic [9:0]  read_location,
@@ -210,6 +211,8 @@
   logic [15:0] reference_maximum;
   logic [3:0]  test_shift;
   logic [3:0]  reference_shift;
+  logic        size_clk;
+  logic        larger_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -221,11 +224,30 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Sizes are clocked only with a bin in their stage. The first stage also
+  // takes the product bins, which the scan then ignores.
+  dce_clock_gate u_size_clock_gate (
+    .clk       (clk),
+    .enable    (data_valid[2]),
+    .test_mode (test_mode),
+    .gated_clk (size_clk)
+  );
+
+  always_ff @(posedge size_clk) begin
     test_re_size <= magnitude(test_bin[15:0]);
     test_im_size <= magnitude(test_bin[31:16]);
     reference_re_size <= magnitude(reference_bin[15:0]);
     reference_im_size <= magnitude(reference_bin[31:16]);
+  end
+
+  dce_clock_gate u_larger_clock_gate (
+    .clk       (clk),
+    .enable    (scan_valid_1),
+    .test_mode (test_mode),
+    .gated_clk (larger_clk)
+  );
+
+  always_ff @(posedge larger_clk) begin
     test_size <= larger(test_re_size, test_im_size);
     reference_size <= larger(reference_re_size, reference_im_size);
   end
@@ -249,6 +271,7 @@
 
   // Cross-spectrum operands, T' against conj(R')
   logic product_load;
+  logic operand_clk;
 
   assign product_load = data_valid[2] && data_product[2];
 
@@ -260,7 +283,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_operand_clock_gate (
+    .clk       (clk),
+    .enable    (product_load),
+    .test_mode (test_mode),
+    .gated_clk (operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
     operand_a_re <= scale_up(test_bin[15:0], test_shift);
     operand_a_im <= scale_up(test_bin[31:16], test_shift);
     operand_b_re <= scale_up(reference_bin[15:0], reference_shift);
@@ -330,21 +360,32 @@
     end
   end
 
+  logic        pairing;
   logic        y_pending;
   logic [16:0] y_weight;
   logic [15:0] y_phase;
+  logic        pair_clk;
+
+  assign pairing = (polar_valid && polar_column != 4'd0) || y_pending;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pair_valid <= 1'b0;
       y_pending <= 1'b0;
     end else begin
-      pair_valid <= (polar_valid && polar_column != 4'd0) || y_pending;
+      pair_valid <= pairing;
       y_pending <= polar_valid && (polar_row != 4'd0);
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_pair_clock_gate (
+    .clk       (clk),
+    .enable    (pairing),
+    .test_mode (test_mode),
+    .gated_clk (pair_clk)
+  );
+
+  always_ff @(posedge pair_clk) begin
     if (y_pending) begin
       pair_axis <= 1'b1;
       pair_weight <= y_weight;
@@ -354,6 +395,9 @@
       pair_weight <= (polar_magnitude < left_magnitude) ? polar_magnitude : left_magnitude;
       pair_phase <= polar_phase - history[0][15:0];
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (polar_valid) begin
       y_weight <= (polar_magnitude < lower_magnitude) ? polar_magnitude : lower_magnitude;
       y_phase <= polar_phase - history[8][15:0];
diff -ruN a/rtl/lane/dce_butterfly.sv b/rtl/lane/dce_butterfly.sv
--- a/rtl/lane/dce_butterfly.sv
+++ b/rtl/lane/dce_butterfly.sv
@@ -3,9 +3,11 @@
 // words fetched for every four butterflies. They are scaled by the pass's
 // block exponent step, added and subtracted, and the difference goes to the
 // multiplier with its twiddle while the sum travels alongside in the tag.
+// Each stage's data registers are clocked only when the stage takes a butterfly.
 module dce_butterfly (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        issue_valid,
   input  logic [9:0]  issue_location_a,
   input  logic [9:0]  issue_location_b,
@@ -82,19 +84,49 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    tag_location_a[1] <= issue_location_a;
-    tag_location_b[1] <= issue_location_b;
-    tag_twiddle[1] <= issue_twiddle;
-    for (int k = 2; k <= 4; k++) begin
-      tag_location_a[k] <= tag_location_a[k-1];
-      tag_location_b[k] <= tag_location_b[k-1];
-      tag_twiddle[k] <= tag_twiddle[k-1];
+  for (genvar k = 1; k <= 4; k++) begin : g_tag
+    logic       valid_in;
+    logic [9:0] location_a_in;
+    logic [9:0] location_b_in;
+    logic [3:0] twiddle_in;
+    logic       tag_clk;
+    logic [9:0] location_a;
+    logic [9:0] location_b;
+    logic [3:0] twiddle;
+
+    if (k == 1) begin : g_issue
+      assign valid_in = issue_valid;
+      assign location_a_in = issue_location_a;
+      assign location_b_in = issue_location_b;
+      assign twiddle_in = issue_twiddle;
+    end else begin : g_chain
+      assign valid_in = tag_valid[k-1];
+      assign location_a_in = tag_location_a[k-1];
+      assign location_b_in = tag_location_b[k-1];
+      assign twiddle_in = tag_twiddle[k-1];
+    end
+
+    dce_clock_gate u_tag_clock_gate (
+      .clk       (clk),
+      .enable    (valid_in),
+      .test_mode (test_mode),
+      .gated_clk (tag_clk)
+    );
+
+    always_ff @(posedge tag_clk) begin
+      location_a <= location_a_in;
+      location_b <= location_b_in;
+      twiddle <= twiddle_in;
     end
+
+    assign tag_location_a[k] = location_a;
+    assign tag_location_b[k] = location_b;
+    assign tag_twiddle[k] = twiddle;
   end
 
   // Operand registers
   // Pixels enter as p << 6 and take the pass 0 shift of 1 like any other part.
+  logic        loading;
   logic        load_valid;
   logic [9:0]  load_location_a;
   logic [9:0]  load_location_b;
@@ -103,19 +135,29 @@
   logic [31:0] bin_b;
   logic [7:0]  pixel_a;
   logic [7:0]  pixel_b;
+  logic        load_clk;
 
   assign pixel_a = first_word_held[8*tag_location_a[4][1:0] +: 8];
   assign pixel_b = second_word[8*tag_location_a[4][1:0] +: 8];
 
+  assign loading = pixel_pass ? tag_valid[4] : tag_valid[3];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       load_valid <= 1'b0;
     end else begin
-      load_valid <= pixel_pass ? tag_valid[4] : tag_valid[3];
+      load_valid <= loading;
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_load_clock_gate (
+    .clk       (clk),
+    .enable    (loading),
+    .test_mode (test_mode),
+    .gated_clk (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
     if (pixel_pass) begin
       load_location_a <= tag_location_a[4];
       load_location_b <= tag_location_b[4];
@@ -162,6 +204,7 @@
   logic signed [15:0] a_im;
   logic signed [15:0] b_re;
   logic signed [15:0] b_im;
+  logic               shifted_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -171,7 +214,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_shifted_clock_gate (
+    .clk       (clk),
+    .enable    (load_valid),
+    .test_mode (test_mode),
+    .gated_clk (shifted_clk)
+  );
+
+  always_ff @(posedge shifted_clk) begin
     shifted_location_a <= load_location_a;
     shifted_location_b <= load_location_b;
     shifted_twiddle <= load_twiddle;
@@ -205,6 +255,8 @@
     endcase
   end
 
+  logic operand_clk;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       operand_valid <= 1'b0;
@@ -213,7 +265,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_operand_clock_gate (
+    .clk       (clk),
+    .enable    (shifted_valid),
+    .test_mode (test_mode),
+    .gated_clk (operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
     operand_a_re <= a_re - b_re;
     operand_a_im <= a_im - b_im;
     operand_b_re <= twiddle[15:0];
diff -ruN a/rtl/lane/dce_complex_multiplier.sv b/rtl/lane/dce_complex_multiplier.sv
--- a/rtl/lane/dce_complex_multiplier.sv
+++ b/rtl/lane/dce_complex_multiplier.sv
@@ -2,9 +2,11 @@
 // Each 16x16 product is split on the second operand into a low byte (unsigned)
 // and a high byte (signed), so the partial products settle in one stage and
 // the four halves, the conjugate correction and the rounding bit add in the next.
-// The last stage shifts by 15 or 16 and saturates to 16 bits.
+// The last stage shifts by 15 or 16 and saturates to 16 bits. The data
+// registers of a stage are clocked only in cycles where it takes a product.
 module dce_complex_multiplier (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        in_valid,
   input  logic [15:0] a_re,
   input  logic [15:0] a_im,
@@ -12,6 +14,7 @@
   input  logic [15:0] b_im,
   input  logic        conj_b,
   input  logic        shift16,
+  output logic [3:1]  stage_valid,
   output logic        out_valid,
   output logic [15:0] p_re,
   output logic [15:0] p_im
@@ -27,9 +30,20 @@
   logic signed [15:0] a_im_1;
   logic signed [15:0] b_re_1;
   logic signed [15:0] b_im_1;
+  logic               input_clk;
 
   always_ff @(posedge clk) begin
     valid_1 <= in_valid;
+  end
+
+  dce_clock_gate u_input_clock_gate (
+    .clk       (clk),
+    .enable    (in_valid),
+    .test_mode (test_mode),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     conj_1 <= conj_b;
     shift16_1 <= shift16;
     a_re_1 <= a_re;
@@ -62,9 +76,20 @@
   logic signed [23:0] ir_high;
   logic signed [15:0] re_correction;
   logic signed [15:0] im_correction;
+  logic               partial_clk;
 
   always_ff @(posedge clk) begin
     valid_2 <= valid_1;
+  end
+
+  dce_clock_gate u_partial_clock_gate (
+    .clk       (clk),
+    .enable    (valid_1),
+    .test_mode (test_mode),
+    .gated_clk (partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
     shift16_2 <= shift16_1;
     rr_low <= a_re_1 * b_re_low;
     rr_high <= a_re_1 * b_re_high;
@@ -91,9 +116,20 @@
   logic               shift16_3;
   logic signed [33:0] re_sum;
   logic signed [33:0] im_sum;
+  logic               sum_clk;
 
   always_ff @(posedge clk) begin
     valid_3 <= valid_2;
+  end
+
+  dce_clock_gate u_sum_clock_gate (
+    .clk       (clk),
+    .enable    (valid_2),
+    .test_mode (test_mode),
+    .gated_clk (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     shift16_3 <= shift16_2;
     re_sum <= re_sum_next;
     im_sum <= im_sum_next;
@@ -110,10 +146,25 @@
   assign re_saturated = (re_shifted > 19'sd32767) ? 16'sh7fff : (re_shifted < -19'sd32768) ? 16'sh8000 : re_shifted[15:0];
   assign im_saturated = (im_shifted > 19'sd32767) ? 16'sh7fff : (im_shifted < -19'sd32768) ? 16'sh8000 : im_shifted[15:0];
 
+  logic output_clk;
+
   always_ff @(posedge clk) begin
     out_valid <= valid_3;
+  end
+
+  dce_clock_gate u_output_clock_gate (
+    .clk       (clk),
+    .enable    (valid_3),
+    .test_mode (test_mode),
+    .gated_clk (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     p_re <= re_saturated;
     p_im <= im_saturated;
   end
 
+  // Stage valids for the lane's tag delay
+  assign stage_valid = {valid_3, valid_2, valid_1};
+
 endmodule
diff -ruN a/rtl/lane/dce_cordic.sv b/rtl/lane/dce_cordic.sv
--- a/rtl/lane/dce_cordic.sv
+++ b/rtl/lane/dce_cordic.sv
@@ -3,11 +3,13 @@
 // plane, then each of the CORDIC_STAGES stages does one of the 16 iterations.
 // With fewer than 16 stages a vector goes round the stages twice, so the input
 // is held off in the cycle before a first-pass vector returns to stage 1.
+// Each stage's data registers are clocked only when the stage takes a vector.
 module dce_cordic
   import dce_lane_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        in_valid,
   output logic        in_ready,
   input  logic        in_rotate,
@@ -51,7 +53,8 @@
     endcase
   endfunction
 
-  // Stage registers, index 0 is the folded input
+  // Stage outputs, index 0 is the folded input. Each stage's data registers
+  // stand in its own block, on its own gated clock.
   logic               stage_valid  [0:STAGES];
   logic               stage_second [0:STAGES];
   logic               stage_rotate [0:STAGES];
@@ -107,15 +110,39 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    stage_second[0] <= 1'b0;
-    stage_rotate[0] <= in_rotate;
-    stage_x[0] <= in_rotate ? rotation_x : vector_x;
-    stage_y[0] <= in_rotate ? 19'sd0 : vector_y;
-    stage_z[0] <= in_rotate ? rotation_z : vector_z;
-    stage_tag[0] <= in_tag;
+  // A vector held off by in_ready loads stage 0 as well, but its stage_valid
+  // stays low and it is offered again.
+  logic               entry_clk;
+  logic               entry_second;
+  logic               entry_rotate;
+  logic signed [18:0] entry_x;
+  logic signed [18:0] entry_y;
+  logic signed [17:0] entry_z;
+  logic [11:0]        entry_tag;
+
+  dce_clock_gate u_entry_clock_gate (
+    .clk       (clk),
+    .enable    (in_valid),
+    .test_mode (test_mode),
+    .gated_clk (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    entry_second <= 1'b0;
+    entry_rotate <= in_rotate;
+    entry_x <= in_rotate ? rotation_x : vector_x;
+    entry_y <= in_rotate ? 19'sd0 : vector_y;
+    entry_z <= in_rotate ? rotation_z : vector_z;
+    entry_tag <= in_tag;
   end
 
+  assign stage_second[0] = entry_second;
+  assign stage_rotate[0] = entry_rotate;
+  assign stage_x[0] = entry_x;
+  assign stage_y[0] = entry_y;
+  assign stage_z[0] = entry_z;
+  assign stage_tag[0] = entry_tag;
+
   // Iteration stages
   for (genvar k = 1; k <= STAGES; k++) begin : g_stage
     localparam int  FIRST = k - 1;
@@ -185,14 +212,36 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      stage_second[k] <= second_in;
-      stage_rotate[k] <= rotate_in;
-      stage_x[k] <= hold ? x_in : x_next;
-      stage_y[k] <= hold ? y_in : y_next;
-      stage_z[k] <= hold ? z_in : z_next;
-      stage_tag[k] <= tag_in;
+    logic               stage_clk;
+    logic               second;
+    logic               rotate;
+    logic signed [18:0] x;
+    logic signed [18:0] y;
+    logic signed [17:0] z;
+    logic [11:0]        tag;
+
+    dce_clock_gate u_stage_clock_gate (
+      .clk       (clk),
+      .enable    (valid_in),
+      .test_mode (test_mode),
+      .gated_clk (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk) begin
+      second <= second_in;
+      rotate <= rotate_in;
+      x <= hold ? x_in : x_next;
+      y <= hold ? y_in : y_next;
+      z <= hold ? z_in : z_next;
+      tag <= tag_in;
     end
+
+    assign stage_second[k] = second;
+    assign stage_rotate[k] = rotate;
+    assign stage_x[k] = x;
+    assign stage_y[k] = y;
+    assign stage_z[k] = z;
+    assign stage_tag[k] = tag;
   end
 
   // Results
@@ -216,7 +265,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic output_clk;
+
+  dce_clock_gate u_output_clock_gate (
+    .clk       (clk),
+    .enable    (final_valid),
+    .test_mode (test_mode),
+    .gated_clk (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     out_rotate <= stage_rotate[STAGES];
     out_magnitude <= final_x[16:0];
     out_phase <= stage_z[STAGES][15:0];
diff -ruN a/rtl/lane/dce_crossbar_port.sv b/rtl/lane/dce_crossbar_port.sv
--- a/rtl/lane/dce_crossbar_port.sv
+++ b/rtl/lane/dce_crossbar_port.sv
@@ -6,6 +6,7 @@
 module dce_crossbar_port (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
   input  logic [2:0]   xbar_slot,
   output logic         xbar_req_valid,
   output logic         xbar_req_write,
@@ -30,6 +31,7 @@
 
   // Slot and response port registers
   logic [2:0] slot;
+  logic       response_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -41,7 +43,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_response_clock_gate (
+    .clk       (clk),
+    .enable    (xbar_rsp_valid),
+    .test_mode (test_mode),
+    .gated_clk (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
     response_data <= xbar_rsp_data;
   end
 
diff -ruN a/rtl/lane/dce_lane.sv b/rtl/lane/dce_lane.sv
--- a/rtl/lane/dce_lane.sv
+++ b/rtl/lane/dce_lane.sv
@@ -74,6 +74,7 @@
   dce_pixel_input u_pixel_input (
     .clk              (clk),
     .rst_n            (rst_n),
+    .test_mode        (test_mode),
     .pix_data         (pix_data),
     .pix_seq          (pix_seq),
     .pix_valid        (pix_valid),
@@ -219,6 +220,7 @@
   dce_spectrum_buffer u_buffer_a (
     .clk             (clk),
     .rst_n           (rst_n),
+    .test_mode       (test_mode),
     .read0_valid     (a_read0_valid),
     .read0_location  (a_read0_location),
     .read1_valid     (a_read1_valid),
@@ -238,6 +240,7 @@
   dce_spectrum_buffer u_buffer_b (
     .clk             (clk),
     .rst_n           (rst_n),
+    .test_mode       (test_mode),
     .read0_valid     (b_read0_valid),
     .read0_location  (b_read0_location),
     .read1_valid     (b_read1_valid),
@@ -270,6 +273,7 @@
     logic        write;
     logic [7:0]  address;
     logic [31:0] write_data;
+    logic        write_clk;
 
     assign fill_here = pixel_write_valid && (pixel_write_buffer == 1'(x));
     assign forward_here = butterfly_pixel_valid && phase_forward && (engine_buffer == 1'(x));
@@ -286,11 +290,23 @@
     always_ff @(posedge clk) begin
       write <= fill_here;
       address <= fill_here ? pixel_write_address : forward_here ? butterfly_pixel_address : readout_pixel_address;
+    end
+
+    // Write data, clocked only with a fill write to this buffer
+    dce_clock_gate u_write_clock_gate (
+      .clk       (clk),
+      .enable    (fill_here),
+      .test_mode (test_mode),
+      .gated_clk (write_clk)
+    );
+
+    always_ff @(posedge write_clk) begin
       write_data <= pixel_write_data;
     end
 
     dce_pixel_sram u_sram (
       .clk        (clk),
+      .test_mode  (test_mode),
       .enable     (enable),
       .write      (write),
       .address    (address),
@@ -315,6 +331,7 @@
   dce_address_sequencer u_sequencer (
     .clk              (clk),
     .rst_n            (rst_n),
+    .test_mode        (test_mode),
     .start            (transform_start),
     .inverse          (transform_inverse),
     .pipeline_empty   (pipeline_empty),
@@ -346,6 +363,7 @@
   dce_butterfly u_butterfly (
     .clk                (clk),
     .rst_n              (rst_n),
+    .test_mode          (test_mode),
     .issue_valid        (issue_valid),
     .issue_location_a   (issue_location_a),
     .issue_location_b   (issue_location_b),
@@ -409,6 +427,7 @@
   dce_band_products u_band (
     .clk                 (clk),
     .rst_n               (rst_n),
+    .test_mode           (test_mode),
     .start               (band_start),
     .read_valid          (band_read_valid),
     .read_location       (band_read_location),
@@ -451,6 +470,7 @@
   dce_phase_fit u_phase_fit (
     .clk          (clk),
     .rst_n        (rst_n),
+    .test_mode    (test_mode),
     .clear        (fit_clear),
     .pair_valid   (pair_valid),
     .pair_axis    (pair_axis),
@@ -485,6 +505,7 @@
   dce_ramp u_ramp (
     .clk              (clk),
     .rst_n            (rst_n),
+    .test_mode        (test_mode),
     .start            (ramp_start),
     .dx               (band_dx),
     .dy               (band_dy),
@@ -526,6 +547,7 @@
   logic [15:0]          multiply_b_im;
   logic                 multiply_conjugate;
   logic [TAG_WIDTH-1:0] multiply_tag;
+  logic [3:1]           multiply_stage_valid;
 
   assign multiply_valid = butterfly_valid || band_valid || ramp_valid;
   assign multiply_a_re = ({16{butterfly_valid}} & butterfly_a_re) | ({16{band_valid}} & band_a_re) | ({16{ramp_valid}} & ramp_a_re);
@@ -537,26 +559,50 @@
                       | ({TAG_WIDTH{ramp_valid}} & {42'd0, ramp_location});
 
   dce_complex_multiplier u_multiplier (
-    .clk       (clk),
-    .in_valid  (multiply_valid),
-    .a_re      (multiply_a_re),
-    .a_im      (multiply_a_im),
-    .b_re      (multiply_b_re),
-    .b_im      (multiply_b_im),
-    .conj_b    (multiply_conjugate),
-    .shift16   (band_valid),
-    .out_valid (product_valid),
-    .p_re      (product_re),
-    .p_im      (product_im)
+    .clk         (clk),
+    .test_mode   (test_mode),
+    .in_valid    (multiply_valid),
+    .a_re        (multiply_a_re),
+    .a_im        (multiply_a_im),
+    .b_re        (multiply_b_re),
+    .b_im        (multiply_b_im),
+    .conj_b      (multiply_conjugate),
+    .shift16     (band_valid),
+    .stage_valid (multiply_stage_valid),
+    .out_valid   (product_valid),
+    .p_re        (product_re),
+    .p_im        (product_im)
   );
 
+  // Tag delay, each stage clocked with the multiplier stage beside it
   logic [TAG_WIDTH-1:0] tag_delay [1:CMUL_LATENCY];
 
-  always_ff @(posedge clk) begin
-    tag_delay[1] <= multiply_tag;
-    for (int k = 2; k <= CMUL_LATENCY; k++) begin
-      tag_delay[k] <= tag_delay[k-1];
+  for (genvar k = 1; k <= CMUL_LATENCY; k++) begin : g_tag
+    logic                 valid_in;
+    logic [TAG_WIDTH-1:0] tag_in;
+    logic                 tag_clk;
+    logic [TAG_WIDTH-1:0] tag;
+
+    if (k == 1) begin : g_entry
+      assign valid_in = multiply_valid;
+      assign tag_in = multiply_tag;
+    end else begin : g_chain
+      assign valid_in = multiply_stage_valid[k-1];
+      assign tag_in = tag_delay[k-1];
     end
+
+    dce_clock_gate u_tag_clock_gate (
+      .clk       (clk),
+      .enable    (valid_in),
+      .test_mode (test_mode),
+      .gated_clk (tag_clk)
+    );
+
+    always_ff @(posedge tag_clk) begin
+      tag <= tag_in;
+    end
+
+    assign tag_delay[k] = tag;
   end
 
   assign product_tag = tag_delay[CMUL_LATENCY];
@@ -565,6 +611,7 @@
   dce_cordic u_cordic (
     .clk           (clk),
     .rst_n         (rst_n),
+    .test_mode     (test_mode),
     .in_valid      (vector_valid || rotate_valid),
     .in_ready      (cordic_ready),
     .in_rotate     (rotate_valid),
@@ -679,6 +726,7 @@
   dce_crossbar_port u_crossbar_port (
     .clk               (clk),
     .rst_n             (rst_n),
+    .test_mode         (test_mode),
     .xbar_slot         (xbar_slot),
     .xbar_req_valid    (xbar_req_valid),
     .xbar_req_write    (xbar_req_write),
@@ -732,6 +780,7 @@
   dce_subtractor u_subtractor (
     .clk        (clk),
     .rst_n      (rst_n),
+    .test_mode  (test_mode),
     .issue      (readout_issue),
     .can_issue  (can_issue),
     .in_valid   (recon_valid),
diff -ruN a/rtl/lane/dce_macro_clock_gate.sv b/rtl/lane/dce_macro_clock_gate.sv
--- a/rtl/lane/dce_macro_clock_gate.sv
+++ b/rtl/lane/dce_macro_clock_gate.sv
@@ -0,0 +1,22 @@
+// SRAM clock gate around the kit's integrated clock gate
+module dce_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_mode,
+  output logic gated_clk
+);
+
+  // No macro is on a scan chain, so the gate stays shut in test mode and a
+  // shift never writes an SRAM. SE is tied low for the same reason.
+  logic functional_enable;
+
+  assign functional_enable = enable && !test_mode;
+
+  ICGx5_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (functional_enable),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/lane/dce_phase_fit.sv b/rtl/lane/dce_phase_fit.sv
--- a/rtl/lane/dce_phase_fit.sv
+++ b/rtl/lane/dce_phase_fit.sv
@@ -2,10 +2,12 @@
 // weight times phase to the sums of its axis, the product taken in two stages
 // on byte halves of the phase. When the fit is started, one restoring divider finds
 // |S| / W for x and then for y, stopping at 12 quotient bits because anything
-// from 2048 up clamps to half a pixel anyway.
+// from 2048 up clamps to half a pixel anyway. The product stages are clocked
+// only when they take a pair.
 module dce_phase_fit (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        clear,
   input  logic        pair_valid,
   input  logic        pair_axis,
@@ -26,6 +28,7 @@
   logic        [16:0] weight_1;
   logic signed [15:0] phase_1;
   logic               solve_1;
+  logic               input_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
@@ -37,7 +40,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_input_clock_gate (
+    .clk       (clk),
+    .enable    (pair_valid),
+    .test_mode (test_mode),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     axis_1 <= pair_axis;
     weight_1 <= pair_weight;
     phase_1 <= pair_phase;
@@ -58,6 +68,7 @@
   logic signed [25:0] product_low;
   logic signed [25:0] product_high;
   logic               solve_2;
+  logic               partial_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
@@ -69,7 +80,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_partial_clock_gate (
+    .clk       (clk),
+    .enable    (valid_1),
+    .test_mode (test_mode),
+    .gated_clk (partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
     axis_2 <= axis_1;
     weight_2 <= weight_1;
     product_low <= weight_signed * phase_low;
@@ -82,6 +100,7 @@
   logic        [16:0] weight_3;
   logic signed [33:0] product;
   logic               solve_3;
+  logic               product_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
@@ -93,7 +112,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_product_clock_gate (
+    .clk       (clk),
+    .enable    (valid_2),
+    .test_mode (test_mode),
+    .gated_clk (product_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
     axis_3 <= axis_2;
     weight_3 <= weight_2;
     product <= (34'(product_high) <<< 8) + 34'(product_low);
diff -ruN a/rtl/lane/dce_pixel_input.sv b/rtl/lane/dce_pixel_input.sv
--- a/rtl/lane/dce_pixel_input.sv
+++ b/rtl/lane/dce_pixel_input.sv
@@ -5,6 +5,7 @@
 module dce_pixel_input (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic [63:0] pix_data,
   input  logic [7:0]  pix_seq,
   input  logic        pix_valid,
@@ -30,6 +31,7 @@
   logic [63:0] beat_data;
   logic [7:0]  beat_seq;
   logic [23:0] weight_floor;
+  logic        floor_clk;
 
   assign accept = pix_valid && pix_ready;
 
@@ -46,6 +48,18 @@
       beat_data <= pix_data;
       beat_seq <= pix_seq;
     end
+  end
+
+  // The floor is latched from this register only in the cycle after a first
+  // beat is accepted, so the register takes the setting only with a beat.
+  dce_clock_gate u_floor_clock_gate (
+    .clk       (clk),
+    .enable    (accept),
+    .test_mode (test_mode),
+    .gated_clk (floor_clk)
+  );
+
+  always_ff @(posedge floor_clk) begin
     weight_floor <= cfg_weight_floor;
   end
 
diff -ruN a/rtl/lane/dce_pixel_sram.sv b/rtl/lane/dce_pixel_sram.sv
--- a/rtl/lane/dce_pixel_sram.sv
+++ b/rtl/lane/dce_pixel_sram.sv
@@ -1,6 +1,7 @@
 // Pixel buffer, 256 words of four pixels
 module dce_pixel_sram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,18 @@
   output logic [31:0] read_data
 );
 
+  logic sram_clk;
+
+  // SRAM clock, running only in cycles with an access
+  dce_macro_clock_gate u_sram_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .test_mode (test_mode),
+    .gated_clk (sram_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/lane/dce_ramp.sv b/rtl/lane/dce_ramp.sv
--- a/rtl/lane/dce_ramp.sv
+++ b/rtl/lane/dce_ramp.sv
@@ -6,6 +6,7 @@
 module dce_ramp (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        start,
   input  logic [15:0] dx,
   input  logic [15:0] dy,
@@ -115,17 +116,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    phasor_delayed[1] <= {phasor_sin, phasor_cos};
-    location_delayed[1] <= phasor_location;
-    for (int k = 2; k <= 3; k++) begin
-      phasor_delayed[k] <= phasor_delayed[k-1];
-      location_delayed[k] <= location_delayed[k-1];
+  // Each delay stage is clocked only with a phasor in the stage before it.
+  for (genvar k = 1; k <= 3; k++) begin : g_delay
+    logic        valid_in;
+    logic [31:0] phasor_in;
+    logic [9:0]  location_in;
+    logic        delay_clk;
+    logic [31:0] phasor;
+    logic [9:0]  location;
+
+    if (k == 1) begin : g_entry
+      assign valid_in = phasor_valid;
+      assign phasor_in = {phasor_sin, phasor_cos};
+      assign location_in = phasor_location;
+    end else begin : g_chain
+      assign valid_in = phasor_delayed_valid[k-2];
+      assign phasor_in = phasor_delayed[k-1];
+      assign location_in = location_delayed[k-1];
+    end
+
+    dce_clock_gate u_delay_clock_gate (
+      .clk       (clk),
+      .enable    (valid_in),
+      .test_mode (test_mode),
+      .gated_clk (delay_clk)
+    );
+
+    always_ff @(posedge delay_clk) begin
+      phasor <= phasor_in;
+      location <= location_in;
     end
+
+    assign phasor_delayed[k] = phasor;
+    assign location_delayed[k] = location;
   end
 
   // Operands
   logic [31:0] bin;
+  logic        operand_clk;
 
   assign bin = location_delayed[3][1] ? read_data[63:32] : read_data[31:0];
 
@@ -137,7 +165,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dce_clock_gate u_operand_clock_gate (
+    .clk       (clk),
+    .enable    (phasor_delayed_valid[2]),
+    .test_mode (test_mode),
+    .gated_clk (operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
     operand_a_re <= bin[15:0];
     operand_a_im <= bin[31:16];
     operand_b_re <= phasor_delayed[3][15:0];
diff -ruN a/rtl/lane/dce_spectrum_buffer.sv b/rtl/lane/dce_spectrum_buffer.sv
--- a/rtl/lane/dce_spectrum_buffer.sv
+++ b/rtl/lane/dce_spectrum_buffer.sv
@@ -6,6 +6,7 @@
 module dce_spectrum_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        read0_valid,
   input  logic [9:0]  read0_location,
   input  logic        read1_valid,
@@ -43,6 +44,8 @@
   logic [1:0]  write1_half_q;
   logic [63:0] write0_data_q;
   logic [63:0] write1_data_q;
+  logic        write0_clk;
+  logic        write1_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -63,13 +66,34 @@
     read1_sram_q <= sram_of(read1_location);
     read0_word_q <= read0_location[8:2];
     read1_word_q <= read1_location[8:2];
+  end
+
+  // Write port registers, clocked only with a write on their port
+  dce_clock_gate u_write0_clock_gate (
+    .clk       (clk),
+    .enable    (write0_valid),
+    .test_mode (test_mode),
+    .gated_clk (write0_clk)
+  );
+
+  always_ff @(posedge write0_clk) begin
     write0_sram_q <= sram_of(write0_location);
-    write1_sram_q <= sram_of(write1_location);
     write0_word_q <= write0_location[8:2];
-    write1_word_q <= write1_location[8:2];
     write0_half_q <= write0_half;
-    write1_half_q <= write1_half;
     write0_data_q <= write0_data;
+  end
+
+  dce_clock_gate u_write1_clock_gate (
+    .clk       (clk),
+    .enable    (write1_valid),
+    .test_mode (test_mode),
+    .gated_clk (write1_clk)
+  );
+
+  always_ff @(posedge write1_clk) begin
+    write1_sram_q <= sram_of(write1_location);
+    write1_word_q <= write1_location[8:2];
+    write1_half_q <= write1_half;
     write1_data_q <= write1_data;
   end
 
@@ -101,6 +125,7 @@
 
     dce_spectrum_sram u_sram (
       .clk           (clk),
+      .test_mode     (test_mode),
       .read_enable   (read0_here || read1_here),
       .read_address  (read0_here ? read0_word_q : read1_word_q),
       .read_data     (sram_data[s]),
diff -ruN a/rtl/lane/dce_spectrum_sram.sv b/rtl/lane/dce_spectrum_sram.sv
--- a/rtl/lane/dce_spectrum_sram.sv
+++ b/rtl/lane/dce_spectrum_sram.sv
@@ -1,6 +1,7 @@
 // One quarter of a spectrum buffer, 128 words of two bins
 module dce_spectrum_sram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -10,12 +11,30 @@
   input  logic [63:0] write_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Port clocks, each running only in cycles with an access on its port
+  dce_macro_clock_gate u_read_clock_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
+  dce_macro_clock_gate u_write_clock_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/lane/dce_subtractor.sv b/rtl/lane/dce_subtractor.sv
--- a/rtl/lane/dce_subtractor.sv
+++ b/rtl/lane/dce_subtractor.sv
@@ -5,6 +5,7 @@
 module dce_subtractor (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        issue,
   output logic        can_issue,
   input  logic        in_valid,
@@ -45,8 +46,18 @@
   logic [4:0]  left_amount;
   logic [3:0]  right_amount;
   logic [14:0] overflow_mask;
+  logic        input_clk;
 
-  always_ff @(posedge clk) begin
+  // The decoded shift belongs to the input stage and shares its clock, which
+  // runs only with a beat coming in.
+  dce_clock_gate u_input_clock_gate (
+    .clk       (clk),
+    .enable    (in_valid),
+    .test_mode (test_mode),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     shift_left <= !shift_signed[6];
     left_amount <= left_amount_next;
     right_amount <= right_amount_next;
@@ -87,7 +98,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge input_clk) begin
     recon_1 <= in_recon;
     pixels_1 <= in_pixels;
     last_1 <= in_last;
diff -ruN a/rtl/top/dce_bank.sv b/rtl/top/dce_bank.sv
--- a/rtl/top/dce_bank.sv
+++ b/rtl/top/dce_bank.sv
@@ -2,6 +2,7 @@
 module dce_bank (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
   input  logic         hub_valid,
   input  logic         hub_write,
   input  logic [7:0]   hub_addr,
@@ -15,6 +16,7 @@
   logic [7:0]   request_addr;
   logic [127:0] request_wdata;
   logic         read_pending;
+  logic         sram_clk;
   logic [127:0] sram_rdata;
 
   // Bank request register
@@ -34,12 +36,20 @@
     end
   end
 
+  // SRAM clock, running only in cycles with an access
+  dce_macro_clock_gate u_sram_clock_gate (
+    .clk       (clk),
+    .enable    (request_valid),
+    .test_mode (test_mode),
+    .gated_clk (sram_clk)
+  );
+
   fakeram_256x128 u_sram (
     .rd_out  (sram_rdata),
     .addr_in (request_addr),
     .we_in   (request_write),
     .wd_in   (request_wdata),
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (request_valid)
   );
 
diff -ruN a/rtl/top/dce_fill.sv b/rtl/top/dce_fill.sv
--- a/rtl/top/dce_fill.sv
+++ b/rtl/top/dce_fill.sv
@@ -6,6 +6,7 @@
 module dce_fill (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
 
   input  logic [127:0] s_ref_tdata,
   input  logic [4:0]   s_ref_tuser,
@@ -40,6 +41,7 @@
   logic [4:0]   pin_user;
   logic         pin_last;
   logic [7:0]   pin_beat;
+  logic         pin_clk;
 
   logic         queue_valid;
   logic [132:0] queue_head;
@@ -74,7 +76,16 @@
   end
 
   // Pin registers and framing check
-  always_ff @(posedge clk) begin
+  // The pin registers are read only behind pin_valid, so they are clocked
+  // only with a beat accepted.
+  dce_clock_gate u_pin_clock_gate (
+    .clk       (clk),
+    .enable    (accept),
+    .test_mode (test_mode),
+    .gated_clk (pin_clk)
+  );
+
+  always_ff @(posedge pin_clk) begin
     pin_data <= s_ref_tdata;
     pin_user <= s_ref_tuser;
     pin_last <= s_ref_tlast;
diff -ruN a/rtl/top/dce_pixel_dispatch.sv b/rtl/top/dce_pixel_dispatch.sv
--- a/rtl/top/dce_pixel_dispatch.sv
+++ b/rtl/top/dce_pixel_dispatch.sv
@@ -6,6 +6,7 @@
 module dce_pixel_dispatch (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic [63:0] s_pix_tdata,
   input  logic        s_pix_tvalid,
@@ -47,6 +48,7 @@
   logic        pin_first;
   logic [7:0]  pin_seq;
   logic [7:0]  current_seq;
+  logic        pin_clk;
 
   logic [1:0]  buffers_used [4];
   logic [3:0]  lane_has_buffer;
@@ -125,7 +127,16 @@
   end
 
   // Pin registers
-  always_ff @(posedge clk) begin
+  // They are read only behind pin_valid, so they are clocked only with a beat
+  // accepted.
+  dce_clock_gate u_pin_clock_gate (
+    .clk       (clk),
+    .enable    (accept),
+    .test_mode (test_mode),
+    .gated_clk (pin_clk)
+  );
+
+  always_ff @(posedge pin_clk) begin
     pin_data <= s_pix_tdata;
     pin_last <= s_pix_tlast;
     pin_beat <= in_beat;
diff -ruN a/rtl/top/handsaw_dce.sv b/rtl/top/handsaw_dce.sv
--- a/rtl/top/handsaw_dce.sv
+++ b/rtl/top/handsaw_dce.sv
@@ -208,6 +208,7 @@
   dce_bank u_bank0 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[0]),
     .hub_write  (hub_write[0]),
     .hub_addr   (hub_addr[0]),
@@ -219,6 +220,7 @@
   dce_bank u_bank1 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[1]),
     .hub_write  (hub_write[1]),
     .hub_addr   (hub_addr[1]),
@@ -230,6 +232,7 @@
   dce_bank u_bank2 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[2]),
     .hub_write  (hub_write[2]),
     .hub_addr   (hub_addr[2]),
@@ -241,6 +244,7 @@
   dce_bank u_bank3 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[3]),
     .hub_write  (hub_write[3]),
     .hub_addr   (hub_addr[3]),
@@ -252,6 +256,7 @@
   dce_bank u_bank4 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[4]),
     .hub_write  (hub_write[4]),
     .hub_addr   (hub_addr[4]),
@@ -263,6 +268,7 @@
   dce_bank u_bank5 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[5]),
     .hub_write  (hub_write[5]),
     .hub_addr   (hub_addr[5]),
@@ -274,6 +280,7 @@
   dce_bank u_bank6 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[6]),
     .hub_write  (hub_write[6]),
     .hub_addr   (hub_addr[6]),
@@ -285,6 +292,7 @@
   dce_bank u_bank7 (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .hub_valid  (hub_valid[7]),
     .hub_write  (hub_write[7]),
     .hub_addr   (hub_addr[7]),
@@ -321,6 +329,7 @@
   dce_fill u_fill (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .test_mode     (test_mode),
     .s_ref_tdata   (s_ref_tdata),
     .s_ref_tuser   (s_ref_tuser),
     .s_ref_tvalid  (s_ref_tvalid),
@@ -363,6 +372,7 @@
   dce_pixel_dispatch u_pixel_dispatch (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .test_mode       (test_mode),
     .s_pix_tdata     (s_pix_tdata),
     .s_pix_tvalid    (s_pix_tvalid),
     .s_pix_tlast     (s_pix_tlast),
