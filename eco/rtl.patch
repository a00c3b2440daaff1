--- a/rtl/tnr_tile_stats.sv
+++ b/rtl/tnr_tile_stats.sv
@@ -406,7 +406,28 @@
   assign readout_start  = (readout_state == READOUT_IDLE) & quads_done & ~stats_rmw_busy;
   assign readout_land   = stage_valid[3] & (stage_kind[3] == OP_READOUT);
 
-  assign header = {PKT_STATS, 3'd0, tile_rows, 3'd0, 16'd0, error_count};
+  // Stripe number: STATS packets sent since the end of the last reset, modulo
+  // 2^16. The gate also opens on reset, so a reset held while a packet waits
+  // clears the number.
+  logic        stripe_number_clk;
+  logic [15:0] stripe_number;
+
+  tnr_clock_gate u_cg_stripe_number (
+    .clk         (clk),
+    .enable      (readout_start | reset),
+    .test_enable (scan_en),
+    .gated_clk   (stripe_number_clk)
+  );
+
+  always_ff @(posedge stripe_number_clk) begin
+    if (reset) begin
+      stripe_number <= 16'd0;
+    end else begin
+      stripe_number <= stripe_number + 16'd1;
+    end
+  end
+
+  assign header = {PKT_STATS, 3'd0, tile_rows, 3'd0, stripe_number, error_count};
 
   always_ff @(posedge clk) begin
     if (reset) begin
