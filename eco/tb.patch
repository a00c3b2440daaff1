# -----------------------------------------------------------------------------
# tb.patch
# Filter bypass in the reference model and testbench
# -----------------------------------------------------------------------------
--- a/tb/tnr_model_pkg.sv
+++ b/tb/tnr_model_pkg.sv
@@ -51,6 +51,7 @@
     int      gain [TILE_COUNT];
     int      rows;
     bit      reference_enable;
+    bit      filter_bypass;
     int      cfa;
     int      number;
   } stripe_setup_t;
@@ -388,7 +389,9 @@
           difference_sum[tile] += magnitude;
         end
         if (v != 0 || h != 0) moving_quads[tile]++;
-        out[r * ROW_QUADS + c] = make_quad(p[0], p[1], p[2], p[3]);
+
+        // Filter bypass: statistics as filtered, the current quad unchanged
+        out[r * ROW_QUADS + c] = setup.filter_bypass ? current : make_quad(p[0], p[1], p[2], p[3]);
       end
     end
 
@@ -495,6 +498,7 @@
     d.active.rows             = rows;
     d.active.reference_enable = d.stripe_word[12];
     d.active.cfa              = int'(d.stripe_word[14:13]);
+    d.active.filter_bypass    = d.stripe_word[15];
     for (int t = 0; t < TILE_COUNT; t++) begin
       d.active.gain[t] = d.gains_written ? d.active_gain[t] : GAIN_UNITY;
     end
--- a/tb/tnr_model_check.sv
+++ b/tb/tnr_model_check.sv
@@ -208,6 +208,7 @@
     setup.cfg  = reset_config();
     setup.rows = 2;
     setup.cfa  = 0;
+    setup.filter_bypass = 0;
     foreach (setup.gain[t]) setup.gain[t] = GAIN_UNITY;
     cur       = new[2 * ROW_QUADS];
     reference = new[2 * ROW_QUADS];
@@ -232,6 +233,26 @@
     expect_equal("difference tile 0", stats[0], 0);
     expect_equal("difference tile 1", stats[1], tile_word(24, 0));
 
+    // Filter bypass, with a table that takes the reference: 530^2 / 256 =
+    // 1097.3 filtered, the current quad bypassed, the statistics alike
+    for (int i = 0; i < WEIGHT_ENTRIES; i++) setup.cfg.weight[i] = WEIGHT_MAX;
+    filter_stripe(setup, cur, reference, out, stats);
+    expect_equal("full weight quad 40", out[40], make_quad(1097, 4095, 40, 0));
+    expect_equal("full weight tile 1", stats[1], tile_word(24, 0));
+    setup.filter_bypass = 1;
+    filter_stripe(setup, cur, reference, out, stats);
+    expect_equal("filter bypass quad 40", out[40], cur[40]);
+    expect_equal("filter bypass tile 1", stats[1], tile_word(24, 0));
+
+    // With the reference disabled the bit changes nothing
+    setup.reference_enable = 0;
+    filter_stripe(setup, cur, reference, out, stats);
+    expect_equal("filter bypass, no reference, quad 40", out[40], cur[40]);
+    expect_equal("filter bypass, no reference, tile 1", stats[1], 0);
+    setup.cfg              = reset_config();
+    setup.reference_enable = 1;
+    setup.filter_bypass    = 0;
+
     expect_equal("stats words 2", stats_words(2), 8);
     expect_equal("stats words 66", stats_words(66), 16);
     expect_equal("stats words 2048", stats_words(2048), 256);
@@ -326,6 +347,25 @@
     feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
     feed(d, {36'd0, 12'd2}, 1, 1, e);
     expect_equal("number after reset", d.active.number, 0);
+    expect_equal("bypass clear after reset", d.active.filter_bypass, 0);
+
+    // Bit 15 loads with the stripe; a malformed STRIPE leaves it, and an
+    // early STRIPE loads its own
+    for (int i = 0; i < 512; i++) feed(d, 48'd0, 0, i % 256 == 255, e);
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {32'd0, 1'b1, 3'd1, 12'd2}, 1, 1, e);
+    expect_equal("bypass set", d.active.filter_bypass, 1);
+    expect_equal("bypass reference", d.active.reference_enable, 1);
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {32'd0, 1'b0, 3'd1, 12'd3}, 1, 1, e);
+    expect_equal("malformed STRIPE start", e.started, 0);
+    expect_equal("malformed STRIPE bypass", d.active.filter_bypass, 1);
+    for (int i = 0; i < 100; i++) feed(d, 48'd0, 0, 0, e);
+    feed(d, {4'd3, 12'd1, 32'd0}, 1, 0, e);
+    feed(d, {32'd0, 1'b0, 3'd1, 12'd2}, 1, 1, e);
+    expect_equal("early STRIPE bypass close", e.closed, 1);
+    expect_equal("early STRIPE bypass start", e.started, 1);
+    expect_equal("early STRIPE bypass", d.active.filter_bypass, 0);
   endtask
 
   initial begin
--- a/tb/tnr_stimulus_pkg.sv
+++ b/tb/tnr_stimulus_pkg.sv
@@ -63,8 +63,8 @@
     return {8'(address), 16'(filler), 24'(value)};
   endfunction
 
-  function automatic word_t stripe_word(int rows, bit reference_enable, int cfa);
-    return {33'd0, 2'(cfa), reference_enable, 12'(rows)};
+  function automatic word_t stripe_word(int rows, bit reference_enable, int cfa, bit filter_bypass = 1'b0);
+    return {32'd0, filter_bypass, 2'(cfa), reference_enable, 12'(rows)};
   endfunction
 
   // ===========================================================================
--- a/tb/tb_rideau_tnr.sv
+++ b/tb/tb_rideau_tnr.sv
@@ -194,6 +194,15 @@
   int                stripes_checked   = 0;
   longint            words_checked     = 0;
 
+  // Filter bypass cases, by stripe index since the last reset
+  string             bypass_case[int];
+  int                twin_filtered     = -1;
+  bit                twin_compared[int];
+  word_t             twin_tiles[$];
+  int                twin_tiles_checked = 0;
+  int                twin_changed_quads = 0;
+  int                current_quads_checked = 0;
+
   // ===========================================================================
   // Reporting
   // ===========================================================================
@@ -290,9 +299,9 @@
       record.last_quad_edge  = -1;
       if (record.setup.reference_enable) ref_claimed += record.setup.rows * ROW_QUADS;
       stripes.push_back(record);
-      $display("stripe %0d started at edge %0d: number %0d, S %0d, reference %0d, CFA %0d, gain[0] %0d",
+      $display("stripe %0d started at edge %0d: number %0d, S %0d, reference %0d, bypass %0d, CFA %0d, gain[0] %0d",
                stripes.size() - 1, edge_number, record.setup.number, record.setup.rows,
-               record.setup.reference_enable, record.setup.cfa, record.setup.gain[0]);
+               record.setup.reference_enable, record.setup.filter_bypass, record.setup.cfa, record.setup.gain[0]);
     end
   endtask
 
@@ -342,6 +351,47 @@
     return $sformatf("STATS tile %0d", word - quads - 1);
   endfunction
 
+  function automatic string case_prefix(int index);
+    return bypass_case.exists(index) ? $sformatf("bypass %s: ", bypass_case[index]) : "";
+  endfunction
+
+  // Checks that need no model. A stripe with the reference disabled or the
+  // bit set sends its current quads, and the twins of a filtered stripe send
+  // its STATS tile words.
+  task automatic check_bypass_word(output_word_t got, int quads);
+    stripe_setup_t setup;
+    int            position;
+    word_t         current;
+    int            tile;
+    setup = stripes[compare_stripe].setup;
+    if (compare_word < quads) begin
+      position = stripes[compare_stripe].cur_base + compare_word;
+      current  = (position < cur_log.size()) ? cur_log[position] : '0;
+      if (compare_stripe == twin_filtered && got.data !== current) twin_changed_quads++;
+      if (setup.reference_enable && !setup.filter_bypass) return;
+      current_quads_checked++;
+      if (got.data !== current) begin
+        fail($sformatf("%sstripe %0d (reference %0d, bypass %0d) %s: got %h, current quad %h",
+                       case_prefix(compare_stripe), compare_stripe, setup.reference_enable, setup.filter_bypass,
+                       word_place(compare_stripe, compare_word), got.data, current));
+      end
+      return;
+    end
+    if (compare_word == quads) return;
+
+    tile = compare_word - quads - 1;
+    if (compare_stripe == twin_filtered) begin
+      twin_tiles.push_back(got.data);
+    end else if (twin_compared.exists(compare_stripe)) begin
+      twin_tiles_checked++;
+      if (tile >= twin_tiles.size() || got.data !== twin_tiles[tile]) begin
+        fail($sformatf("%sstripe %0d (reference %0d, bypass %0d) STATS tile %0d: got %h, filtered stripe %0d sent %h",
+                       case_prefix(compare_stripe), compare_stripe, setup.reference_enable, setup.filter_bypass,
+                       tile, got.data, twin_filtered, (tile < twin_tiles.size()) ? twin_tiles[tile] : '0));
+      end
+    end
+  endtask
+
   task automatic compare_outputs(bit cut_by_reset);
     output_word_t got;
     stream_word_t expected;
@@ -365,11 +415,13 @@
       quads    = stripes[compare_stripe].setup.rows * ROW_QUADS;
       if (got.data !== expected.data || got.packet !== expected.packet || got.last !== expected.last) begin
         mismatches++;
-        fail($sformatf("test %s seed %0d, edge %0d, stripe %0d, %s: expected %h packet %0d last %0d, got %h packet %0d last %0d",
-                       test_name, seed, got.taken_at, compare_stripe, word_place(compare_stripe, compare_word),
+        fail($sformatf("%stest %s seed %0d, edge %0d, stripe %0d, %s: expected %h packet %0d last %0d, got %h packet %0d last %0d",
+                       case_prefix(compare_stripe), test_name, seed, got.taken_at, compare_stripe,
+                       word_place(compare_stripe, compare_word),
                        expected.data, expected.packet, expected.last, got.data, got.packet, got.last));
         if (mismatches >= MISMATCH_LIMIT) finish_bench();
       end
+      check_bypass_word(got, quads);
       if (compare_word == 0) stripes[compare_stripe].first_quad_edge = got.taken_at;
       if (compare_word == quads - 1) stripes[compare_stripe].last_quad_edge = got.taken_at;
       words_checked++;
@@ -397,6 +449,9 @@
     compare_stripe = 0;
     compare_word   = 0;
     expected_ready = 1'b0;
+    bypass_case.delete();
+    twin_compared.delete();
+    twin_filtered  = -1;
     decoder_reset(decoder);
   endtask
 
@@ -626,9 +681,9 @@
     push_packet(TYPE_GAINS, words);
   endtask
 
-  task automatic push_stripe(int rows, bit reference_enable, int cfa);
+  task automatic push_stripe(int rows, bit reference_enable, int cfa, bit filter_bypass = 1'b0);
     word_t words[$];
-    words.push_back(stripe_word(rows, reference_enable, cfa));
+    words.push_back(stripe_word(rows, reference_enable, cfa, filter_bypass));
     push_packet(TYPE_STRIPE, words);
   endtask
 
@@ -643,11 +698,11 @@
   endtask
 
   // STRIPE packet, every current quad and the reference
-  task automatic push_frame(int kind, int rows, bit reference_enable, int cfa, int salt);
+  task automatic push_frame(int kind, int rows, bit reference_enable, int cfa, int salt, bit filter_bypass = 1'b0);
     word_t cur[];
     word_t reference[];
     make_scene(kind, rows, salt, cur, reference);
-    push_stripe(rows, reference_enable, cfa);
+    push_stripe(rows, reference_enable, cfa, filter_bypass);
     push_quads(cur, 0, rows * ROW_QUADS);
     if (reference_enable) push_reference(reference);
   endtask
@@ -790,6 +845,170 @@
   endtask
 
   // ===========================================================================
+  // Filter bypass
+  // ===========================================================================
+  // Names the next stripes in the reports. Their indices hold while no reset
+  // comes between, so the bench is idle first.
+  task automatic label_stripes(string name, int count, output int first);
+    wait_done();
+    first = stripes.size();
+    for (int i = 0; i < count; i++) bypass_case[first + i] = name;
+  endtask
+
+  task automatic expect_setup(string name, int index, bit filter_bypass, bit padded, int errors);
+    if (index >= stripes.size()) begin
+      fail($sformatf("bypass %s: stripe %0d never started", name, index));
+    end else if (stripes[index].setup.filter_bypass != filter_bypass || stripes[index].padded != padded
+                 || stripes[index].errors != errors) begin
+      fail($sformatf("bypass %s: stripe %0d ran with bypass %0d, padded %0d, %0d errors; the case needs %0d, %0d, %0d",
+                     name, index, stripes[index].setup.filter_bypass, stripes[index].padded, stripes[index].errors,
+                     filter_bypass, padded, errors));
+    end
+  endtask
+
+  // One frame and reference three times: filtered, bypassed, filtered. The
+  // STATS headers differ in the stripe number, so only tile words are compared.
+  task automatic bypass_between_filtered();
+    word_t words[$];
+    word_t cur[];
+    word_t reference[];
+    int    first;
+    int    quads_before;
+    label_stripes("a", 3, first);
+    realistic_config_words(0, words);
+    push_config(words);
+    make_scene(SCENE_NATURAL, 4, seed + 20, cur, reference);
+    twin_filtered = first;
+    twin_tiles.delete();
+    twin_compared[first + 1] = 1'b1;
+    twin_compared[first + 2] = 1'b1;
+    twin_tiles_checked = 0;
+    twin_changed_quads = 0;
+    quads_before       = current_quads_checked;
+    for (int i = 0; i < 3; i++) begin
+      push_stripe(4, 1'b1, 2, i == 1);
+      push_quads(cur, 0, 4 * ROW_QUADS);
+      push_reference(reference);
+    end
+    send();
+    wait_done();
+
+    $display("bypass a: stripe %0d sent %0d current quads unchanged, filtered stripe %0d changed %0d, %0d STATS tile words of stripes %0d and %0d equal to its own",
+             first + 1, current_quads_checked - quads_before, first, twin_changed_quads, twin_tiles_checked,
+             first + 1, first + 2);
+    expect_setup("a", first, 1'b0, 1'b0, 0);
+    expect_setup("a", first + 1, 1'b1, 1'b0, 0);
+    expect_setup("a", first + 2, 1'b0, 1'b0, 0);
+    if (current_quads_checked - quads_before != 4 * ROW_QUADS || twin_tiles_checked != 2 * stats_words(4)) begin
+      fail("bypass a: not every quad and tile word of the case was compared");
+    end
+    if (twin_changed_quads == 0) fail("bypass a: the filtered stripe sent its current quads, so the case shows nothing");
+    twin_filtered = -1;
+    twin_compared.delete();
+  endtask
+
+  // The bit with the reference disabled, between filtered stripes whose
+  // reference stays in step
+  task automatic bypass_without_reference();
+    int first;
+    int quads_before;
+    label_stripes("b", 3, first);
+    quads_before = current_quads_checked;
+    push_frame(SCENE_NATURAL, 2, 1'b1, 1, seed + 21);
+    push_frame(SCENE_NATURAL, 2, 1'b0, 1, seed + 22, 1'b1);
+    push_frame(SCENE_NATURAL, 2, 1'b1, 1, seed + 23);
+    send();
+    wait_done();
+
+    $display("bypass b: stripe %0d with the reference disabled and the bit set sent %0d current quads unchanged",
+             first + 1, current_quads_checked - quads_before);
+    expect_setup("b", first + 1, 1'b1, 1'b0, 0);
+    if (current_quads_checked - quads_before != 2 * ROW_QUADS) fail("bypass b: not every quad of the case was compared");
+  endtask
+
+  // Early STRIPE packets that change the bit. Each closed stripe keeps its
+  // own bit through its padded quads, and the stripe started takes the new one.
+  task automatic bypass_early_stripes();
+    word_t cur[];
+    word_t reference[];
+    int    first;
+    label_stripes("c", 4, first);
+    make_scene(SCENE_NATURAL, 4, seed + 30, cur, reference);
+    push_stripe(4, 1'b1, 0);
+    push_quads(cur, 0, 600);
+    push_reference(reference);
+    push_frame(SCENE_NATURAL, 2, 1'b1, 0, seed + 31, 1'b1);
+
+    make_scene(SCENE_NATURAL, 4, seed + 32, cur, reference);
+    push_stripe(4, 1'b1, 3, 1'b1);
+    push_quads(cur, 0, 300);
+    push_reference(reference);
+    push_frame(SCENE_NATURAL, 2, 1'b1, 3, seed + 33);
+    send();
+    wait_done();
+
+    $display("bypass c: stripe %0d closed early by bypassed stripe %0d, bypassed stripe %0d closed early by stripe %0d",
+             first, first + 1, first + 2, first + 3);
+    expect_setup("c", first, 1'b0, 1'b1, 1);
+    expect_setup("c", first + 1, 1'b1, 1'b0, 0);
+    expect_setup("c", first + 2, 1'b1, 1'b1, 1);
+    expect_setup("c", first + 3, 1'b0, 1'b0, 0);
+  endtask
+
+  // Malformed STRIPE packets inside a running stripe change nothing: with the
+  // bit set inside a filtered stripe, and clear inside a bypassed one (2 each)
+  task automatic bypass_malformed_stripes();
+    word_t cur[];
+    word_t reference[];
+    int    first;
+    cur_gap_mode = GAP_NONE;
+    ref_gap_mode = GAP_NONE;
+    ready_mode   = READY_ALWAYS;
+    label_stripes("d", 2, first);
+    for (int i = 0; i < 2; i++) begin
+      make_scene(SCENE_NATURAL, 2, seed + 400 + i, cur, reference);
+      push_stripe(2, 1'b1, 1, i == 1);
+      push_quads(cur, 0, 100);
+      push_stripe(i == 0 ? 3 : 2050, 1'b1, 1, i == 0);
+      push_quads(cur, 100, 200);
+      stage_cur.push_back('{header_word(TYPE_STRIPE, 1), 1'b1, 1'b0});
+      stage_cur.push_back('{stripe_word(2, 1'b1, 1, i == 0), 1'b1, 1'b0});
+      stage_cur.push_back('{48'h0, 1'b1, 1'b1});
+      push_quads(cur, 300, 2 * ROW_QUADS - 300);
+      push_reference(reference);
+    end
+    send();
+    wait_done();
+
+    $display("bypass d: filtered stripe %0d and bypassed stripe %0d each kept the bit through two malformed STRIPE packets",
+             first, first + 1);
+    expect_setup("d", first, 1'b0, 1'b0, 2);
+    expect_setup("d", first + 1, 1'b1, 1'b0, 2);
+  endtask
+
+  // A reset in a bypassed stripe, so that the bit is set as the reset comes,
+  // then a filtered stripe
+  task automatic reset_in_bypass();
+    word_t cur[];
+    word_t reference[];
+    int    first;
+    int    cut;
+    label_stripes("reset", 1, first);
+    make_scene(SCENE_NATURAL, 4, seed + 9, cur, reference);
+    push_stripe(4, 1'b1, 2, 1'b1);
+    push_quads(cur, 0, 4 * ROW_QUADS);
+    push_reference(reference);
+    cut = random_range(random_state, 1, 700);
+    send();
+    do @(posedge clk); while (stripes.size() == first || compare_stripe == first && compare_word < cut);
+    $display("bypass reset: reset after %0d output words of bypassed stripe %0d", cut, first);
+    expect_setup("reset", first, 1'b1, 1'b0, 0);
+    push_frame(SCENE_NATURAL, 2, 1'b1, 2, seed + 10);
+    reset_block(random_range(random_state, 1, 6));
+    wait_done();
+  endtask
+
+  // ===========================================================================
   // Runs
   // ===========================================================================
   task automatic test_workload();
@@ -1039,6 +1258,9 @@
     push_frame(SCENE_RANDOM, 2, 1'b0, 0, seed + 6);
     send();
     wait_done();
+
+    // Early STRIPE packets that change the filter bypass
+    bypass_early_stripes();
   endtask
 
   // Smallest stripes, bypass, CFA orders, table and clamp limits, a part-filled tile row
@@ -1091,6 +1313,10 @@
     push_frame(SCENE_EXTREME, 2, 1'b1, 1, seed + 6);
     send();
     wait_done();
+
+    // Filter bypass
+    bypass_between_filtered();
+    bypass_without_reference();
   endtask
 
   task automatic test_tall();
@@ -1201,6 +1427,9 @@
     wait_done();
     watch_packets = 1'b0;
     check_gains_cadence();
+
+    // Filter bypass set as a reset comes
+    reset_in_bypass();
   endtask
 
   // ===========================================================================
@@ -1470,6 +1699,7 @@
     control_tiles();
     control_memories();
     control_prefetch_reset();
+    bypass_malformed_stripes();
   endtask
 
   initial begin
--- /dev/null
+++ b/tb/tnr_bypass_reset_check.sv
@@ -0,0 +1,24 @@
+// -----------------------------------------------------------------------------
+// tnr_bypass_reset_check.sv
+// Filter bypass clear check bound into the packet decoder
+// -----------------------------------------------------------------------------
+module tnr_bypass_reset_check (
+  input logic clk,
+  input logic reset,
+  input logic filter_bypass
+);
+
+  // Every stripe loads the bit before its first quad, so the ports never
+  // show whether a reset cleared it.
+  a_bypass_reset_clear : assert property (@(posedge clk) reset |=> (filter_bypass === 1'b0))
+    else $error("filter_bypass %b in the cycle after a reset", filter_bypass);
+
+endmodule
+
+// Only the assertion build reads this file, because the sign-off testbench
+// may not reach inside the block.
+bind tnr_packet_decoder tnr_bypass_reset_check u_bypass_reset_check (
+  .clk           (clk),
+  .reset         (reset),
+  .filter_bypass (filter_bypass)
+);
