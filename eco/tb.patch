--- a/tb/tb_rideau_tnr.sv
+++ b/tb/tb_rideau_tnr.sv
@@ -271,9 +271,9 @@
       record.last_quad_edge  = -1;
       if (record.setup.reference_enable) ref_claimed += record.setup.rows * ROW_QUADS;
       stripes.push_back(record);
-      $display("stripe %0d started at edge %0d: S %0d, reference %0d, CFA %0d, gain[0] %0d",
-               stripes.size() - 1, edge_number, record.setup.rows, record.setup.reference_enable,
-               record.setup.cfa, record.setup.gain[0]);
+      $display("stripe %0d started at edge %0d: number %0d, S %0d, reference %0d, CFA %0d, gain[0] %0d",
+               stripes.size() - 1, edge_number, record.setup.number, record.setup.rows,
+               record.setup.reference_enable, record.setup.cfa, record.setup.gain[0]);
     end
   endtask
 
@@ -308,7 +308,7 @@
     for (int i = 0; i < quads; i++) begin
       expected_words[i] = '{out[i], 1'b0, (i % ROW_QUADS) == ROW_QUADS - 1};
     end
-    expected_words[quads] = '{stats_header(setup.rows, stripes[index].errors), 1'b1, 1'b0};
+    expected_words[quads] = '{stats_header(setup.rows, setup.number, stripes[index].errors), 1'b1, 1'b0};
     foreach (stats[t]) begin
       expected_words[quads + 1 + t] = '{stats[t], 1'b1, t == stats.size() - 1};
     end
--- a/tb/tnr_model_check.sv
+++ b/tb/tnr_model_check.sv
@@ -235,7 +235,8 @@
     expect_equal("stats words 2", stats_words(2), 8);
     expect_equal("stats words 66", stats_words(66), 16);
     expect_equal("stats words 2048", stats_words(2048), 256);
-    expect_equal("stats header", stats_header(2, 3), 48'h4008_0000_0003);
+    expect_equal("stats header", stats_header(2, 0, 3), 48'h4008_0000_0003);
+    expect_equal("stats header number", stats_header(66, 65535, 0), 48'h4010_FFFF_0000);
     expect_equal("tile word", tile_word(67104768, 2048), 48'h0020_03FF_F000);
   endtask
 
@@ -268,6 +269,7 @@
     expect_equal("stripe started", e.started, 1);
     expect_equal("stripe cfa", d.active.cfa, 2);
     expect_equal("stripe gain", d.active.gain[9], GAIN_UNITY);
+    expect_equal("first number", d.active.number, 0);
 
     // Early STRIPE counts against the stripe that it closes
     for (int i = 0; i < 300; i++) feed(d, 48'd0, 0, i % 256 == 255, e);
@@ -278,6 +280,7 @@
     expect_equal("early errors", e.close_errors, 3);
     expect_equal("early restart", e.started, 1);
     expect_equal("early rows", d.active.rows, 4);
+    expect_equal("early number", d.active.number, 1);
 
     // Complete GAINS, then a truncated one: no swap at the next STRIPE
     feed(d, {4'd2, 12'd256, 32'd0}, 1, 0, e);
@@ -292,6 +295,7 @@
     feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
     feed(d, {36'd0, 12'd2}, 1, 1, e);
     expect_equal("no swap", d.active.gain[9], GAIN_UNITY);
+    expect_equal("third number", d.active.number, 2);
 
     // STRIPE word without cur_last, then a quad that ends the discard
     for (int i = 0; i < 511; i++) feed(d, 48'd0, 0, i % 256 == 255, e);
@@ -307,6 +311,21 @@
     feed(d, {8'h40, 40'd0}, 1, 0, e);
     feed(d, 48'd0, 1, 1, e);
     expect_equal("two events", d.errors, 2);
+
+    // Stripe number wrap and reset
+    d.next_number = STRIPE_NUMBERS - 1;
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {36'd0, 12'd2}, 1, 1, e);
+    expect_equal("last number", d.active.number, 65535);
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {36'd0, 12'd2}, 1, 1, e);
+    expect_equal("wrapped number", d.active.number, 0);
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {36'd0, 12'd2}, 1, 1, e);
+    decoder_reset(d);
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {36'd0, 12'd2}, 1, 1, e);
+    expect_equal("number after reset", d.active.number, 0);
   endtask
 
   initial begin
--- a/tb/tnr_model_pkg.sv
+++ b/tb/tnr_model_pkg.sv
@@ -23,6 +23,7 @@
   localparam int GAIN_UNITY       = 64;
   localparam int GAINS_LENGTH     = 256;
   localparam int ERROR_LIMIT      = 65535;
+  localparam int STRIPE_NUMBERS   = 65536;
   localparam int PIXEL_MAX        = 4095;
 
   localparam int TYPE_CONFIG      = 1;
@@ -51,6 +52,7 @@
     int      rows;
     bit      reference_enable;
     int      cfa;
+    int      number;
   } stripe_setup_t;
 
   typedef struct {
@@ -67,6 +69,7 @@
     word_t         stripe_word;
     bit            stripe_open;
     int            taken;
+    int            next_number;
     stripe_setup_t active;
   } decoder_t;
 
@@ -313,8 +316,8 @@
     return TILE_COLUMNS * ((rows + TILE_HEIGHT - 1) / TILE_HEIGHT);
   endfunction
 
-  function automatic word_t stats_header(int rows, int errors);
-    return {4'(TYPE_STATS), 12'(stats_words(rows)), 16'd0, 16'(errors)};
+  function automatic word_t stats_header(int rows, int number, int errors);
+    return {4'(TYPE_STATS), 12'(stats_words(rows)), 16'(number), 16'(errors)};
   endfunction
 
   function automatic word_t tile_word(longint difference_sum, int moving_quads);
@@ -438,6 +441,7 @@
     d.packet_count   = 0;
     d.stripe_open    = 0;
     d.taken          = 0;
+    d.next_number    = 0;
     for (int t = 0; t < TILE_COUNT; t++) begin
       d.pending_gain[t] = GAIN_UNITY;
       d.active_gain[t]  = GAIN_UNITY;
@@ -494,6 +498,12 @@
     for (int t = 0; t < TILE_COUNT; t++) begin
       d.active.gain[t] = d.gains_written ? d.active_gain[t] : GAIN_UNITY;
     end
+
+    // Every started stripe sends one STATS packet, in order, and a reset
+    // drops them all, so the stripe number can be given at the start
+    d.active.number = d.next_number;
+    d.next_number   = (d.next_number + 1) % STRIPE_NUMBERS;
+
     d.stripe_open = 1;
     d.taken       = 0;
     e.started     = 1;
