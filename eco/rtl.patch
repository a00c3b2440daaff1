--- a/rtl/rideau_tnr.sv
+++ b/rtl/rideau_tnr.sv
@@ -116,6 +116,7 @@
   // Active configuration
   logic [ROW_BITS-1:0]                      stripe_rows;
   logic                                     reference_enable;
+  logic                                     filter_bypass;
   logic [1:0]                               cfa_order;
   logic [3:0][PIXEL_BITS-1:0]               black_level;
   logic [3:0][11:0]                         vst_scale;
@@ -241,6 +242,7 @@
     .error_count      (error_count),
     .stripe_rows      (stripe_rows),
     .reference_enable (reference_enable),
+    .filter_bypass    (filter_bypass),
     .cfa_order        (cfa_order),
     .black_level      (black_level),
     .vst_scale        (vst_scale),
@@ -498,6 +500,7 @@
     .step          (unit_step[STALL_BLENDER]),
     .stripe_start  (stripe_start),
     .ref_enable    (reference_enable),
+    .filter_bypass (filter_bypass),
     .black_level   (black_level),
     .vst_offset    (vst_offset),
     .inverse_scale (inverse_scale),
--- a/rtl/tnr_blender.sv
+++ b/rtl/tnr_blender.sv
@@ -12,6 +12,7 @@
 
   input  logic                                      stripe_start,
   input  logic                                      ref_enable,
+  input  logic                                      filter_bypass,
   input  logic [3:0][PIXEL_BITS-1:0]                black_level,
   input  logic [3:0][19:0]                          vst_offset,
   input  logic [3:0][17:0]                          inverse_scale,
@@ -394,7 +395,9 @@
   );
 
   always_ff @(posedge output_clk) begin
-    dp_quad   <= ref_enable ? filtered : side[STAGES-2][SIDE_BITS-1 -: QUAD_BITS];
+    // A bypassed stripe sends the current quad; difference and moving keep
+    // the reference enable alone, so that its statistics are a filtered one's.
+    dp_quad   <= (ref_enable & ~filter_bypass) ? filtered : side[STAGES-2][SIDE_BITS-1 -: QUAD_BITS];
     dp_row    <= side[STAGES-2][COL_BITS+1 +: ROW_BITS];
     dp_col    <= side[STAGES-2][1 +: COL_BITS];
     dp_diff   <= ref_enable ? difference_pipe[STAGES-2] : '0;
--- a/rtl/tnr_packet_decoder.sv
+++ b/rtl/tnr_packet_decoder.sv
@@ -35,6 +35,7 @@
 
   output logic [ROW_BITS-1:0]                      stripe_rows,
   output logic                                     reference_enable,
+  output logic                                     filter_bypass,
   output logic [1:0]                               cfa_order,
   output logic [3:0][PIXEL_BITS-1:0]               black_level,
   output logic [3:0][11:0]                         vst_scale,
@@ -564,10 +565,12 @@
       stripe_rows      <= '0;
       reference_enable <= 1'b0;
       cfa_order        <= '0;
+      filter_bypass    <= 1'b0;
     end else begin
       stripe_rows      <= word_rows;
       reference_enable <= head_data[12];
       cfa_order        <= head_data[14:13];
+      filter_bypass    <= head_data[15];
     end
   end
 
