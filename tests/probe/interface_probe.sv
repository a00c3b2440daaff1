// -----------------------------------------------------------------------------
// interface_probe.sv
// Measurement of port timing and error counts on the RTL
//
// A measurement, not a check: it prints the cycles and counts of five
// sequences at the ports so that the interface document can state them, and
// it passes or fails nothing. Each sequence starts with a reset. Edges are
// counted from F, the first edge after the reset at which rst_n is sampled
// high (interface, Section 6).
//
//   gains   a GAINS packet offered on every cycle from F + 1
//   lead    stripe A (S = 2, reference off), then stripe B (S = 2, reference
//           on), with B's reference offered from F + 1; B's output words are
//           then compared with those of B sent alone after a reset, and with
//           those of B alone with one reference quad changed
//   ahead   one stripe (S = 8, reference on), each input withheld in turn
//   gap     eight stripes back to back, both inputs always valid, out_ready
//           always high
//   errors  the boundary cases of the error count, stripe by stripe
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module interface_probe #(
  parameter int SEARCH_POSITIONS = 3
);
  import tnr_pkg::*;

  typedef struct packed {
    logic        packet;
    logic        last;
    logic [47:0] data;
  } word_t;

  logic        clk     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        cur_valid;
  logic        cur_ready;
  logic [47:0] cur_data;
  logic        cur_packet;
  logic        cur_last;
  logic        ref_valid;
  logic        ref_ready;
  logic [47:0] ref_data;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [47:0] out_data;
  logic        out_packet;
  logic        out_last;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.4165 clk = ~clk;

  rideau_tnr #(
    .SEARCH_POSITIONS (SEARCH_POSITIONS)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cur_valid  (cur_valid),
    .cur_ready  (cur_ready),
    .cur_data   (cur_data),
    .cur_packet (cur_packet),
    .cur_last   (cur_last),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_packet (out_packet),
    .out_last   (out_last),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Streams
  // ===========================================================================
  word_t cur_queue[$];
  logic [47:0] ref_queue[$];
  bit    cur_hold = 0;
  bit    ref_hold = 0;

  longint edge_count = 0;
  longint f_edge     = 0;
  bit     rst_seen   = 0;

  // Transfers of the sequence, as edges after F
  longint cur_edges[$];
  word_t  cur_words[$];
  longint ref_edges[$];
  longint out_edges[$];
  word_t  out_words[$];

  always @(negedge clk) begin
    cur_valid  = (cur_queue.size() != 0) && !cur_hold;
    cur_data   = (cur_queue.size() != 0) ? cur_queue[0].data : '0;
    cur_packet = (cur_queue.size() != 0) ? cur_queue[0].packet : 1'b0;
    cur_last   = (cur_queue.size() != 0) ? cur_queue[0].last : 1'b0;
    ref_valid  = (ref_queue.size() != 0) && !ref_hold;
    ref_data   = (ref_queue.size() != 0) ? ref_queue[0] : '0;
  end

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      rst_seen = 1;
    end else if (rst_seen) begin
      rst_seen = 0;
      f_edge   = edge_count;
    end
    if (rst_n && cur_valid && cur_ready) begin
      cur_edges.push_back(edge_count - f_edge);
      cur_words.push_back(cur_queue.pop_front());
    end
    if (rst_n && ref_valid && ref_ready) begin
      ref_edges.push_back(edge_count - f_edge);
      void'(ref_queue.pop_front());
    end
    if (rst_n && out_valid && out_ready) begin
      out_edges.push_back(edge_count - f_edge);
      out_words.push_back('{packet: out_packet, last: out_last, data: out_data});
    end
  end

  // ===========================================================================
  // Words
  // ===========================================================================
  function automatic word_t packet_word(logic [47:0] data, bit last);
    return '{packet: 1'b1, last: last, data: data};
  endfunction

  // A quad of random pixels; the column is given for the reader only
  function automatic word_t quad_word(int column, bit last);
    return '{packet: 1'b0, last: last, data: {$urandom, $urandom} & 48'hFFF_FFF_FFF_FFF};
  endfunction

  task automatic push_stripe(int rows, bit reference, bit word_last = 1);
    cur_queue.push_back(packet_word({4'd3, 12'd1, 32'd0}, 0));
    cur_queue.push_back(packet_word({32'd0, 3'd0, reference, 12'(rows)}, word_last));
  endtask

  // Quads of columns first .. first + count - 1, cur_last on column 255
  task automatic push_quads(int first, int count);
    for (int k = first; k < first + count; k++) begin
      cur_queue.push_back(quad_word(k % 256, (k % 256) == 255));
    end
  endtask

  task automatic push_reference(int count);
    for (int k = 0; k < count; k++) begin
      ref_queue.push_back({$urandom, $urandom} & 48'hFFF_FFF_FFF_FFF);
    end
  endtask

  // GAINS header of length 256 and its first count words, cur_last on the
  // last word pushed
  task automatic push_gains(int count, logic [7:0] gain);
    cur_queue.push_back(packet_word({4'd2, 12'd256, 32'd0}, 0));
    for (int k = 0; k < count; k++) begin
      cur_queue.push_back(packet_word({40'd0, gain}, k == count - 1));
    end
  endtask

  // CONFIG packet of the weight table, falling from 128 by 8 an entry
  task automatic push_weights();
    cur_queue.push_back(packet_word({4'd1, 12'd17, 32'd0}, 0));
    for (int i = 0; i < 17; i++) begin
      cur_queue.push_back(packet_word({8'(8'h10 + i), 16'd0, 24'(128 - 8 * i)}, i == 16));
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    cur_queue.delete();
    ref_queue.delete();
    repeat (4) @(negedge clk);
    cur_edges.delete();
    cur_words.delete();
    ref_edges.delete();
    out_edges.delete();
    out_words.delete();
    rst_n = 1'b1;
  endtask

  // Waits until both inputs are empty and no word has left for 3,000 cycles
  task automatic drain();
    int quiet = 0;
    int seen  = 0;
    while (quiet < 3000) begin
      @(negedge clk);
      if (cur_queue.size() != 0 || ref_queue.size() != 0 || out_edges.size() != seen) begin
        quiet = 0;
        seen  = out_edges.size();
      end else begin
        quiet++;
      end
    end
  endtask

  // Filtered quads and STATS packets, stripe by stripe
  int     stats_errors[$];
  int     stats_length[$];
  longint first_quad[$];
  longint last_quad[$];

  task automatic split_output();
    bit in_stripe = 0;
    stats_errors.delete();
    stats_length.delete();
    first_quad.delete();
    last_quad.delete();
    for (int k = 0; k < out_words.size(); k++) begin
      if (!out_words[k].packet) begin
        if (!in_stripe) begin
          first_quad.push_back(out_edges[k]);
          in_stripe = 1;
        end
        if (last_quad.size() < first_quad.size()) last_quad.push_back(out_edges[k]);
        else last_quad[$] = out_edges[k];
      end else if (k == 0 || out_words[k - 1].packet == 0 || out_words[k - 1].last) begin
        stats_errors.push_back(int'(out_words[k].data[15:0]));
        stats_length.push_back(int'(out_words[k].data[43:32]));
        in_stripe = 0;
      end
    end
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================
  initial begin
    int taken_before;
    longint stripe_word_edge;
    int     max_ref_ahead;
    int     max_cur_ahead;
    int     stripe_index;
    int     ct;
    int     rt;
    int     ci;
    int     ri;
    bit     gain_written_at_start;
    word_t  b_current[512];
    logic [47:0] b_reference[512];
    word_t  b_output[$];
    int     differ;

    // ---- gains -------------------------------------------------------------
    reset_block();
    push_gains(256, 8'd64);
    drain();
    $display("gains: header taken at F + %0d, word 1 at F + %0d, word 256 at F + %0d, %0d cycles after word 1",
             cur_edges[0], cur_edges[1], cur_edges[256], cur_edges[256] - cur_edges[1]);
    taken_before = 1;
    while (taken_before < 257 && cur_edges[taken_before] == cur_edges[taken_before - 1] + 1) taken_before++;
    $display("gains: the first %0d words (header included) taken on consecutive edges", taken_before);

    // ---- lead --------------------------------------------------------------
    // B's reference is its current quads with a little noise, and the
    // weight table leans on the reference, so B's output depends on it
    foreach (b_current[k]) begin
      b_current[k] = '{packet: 1'b0, last: (k % 256) == 255, data: '0};
      for (int n = 0; n < 4; n++) begin
        b_current[k].data[12 * n +: 12] = 12'(1000 + $urandom_range(0, 2000));
        b_reference[k][12 * n +: 12]    = b_current[k].data[12 * n +: 12] + 12'($urandom_range(0, 16)) - 12'd8;
      end
    end
    reset_block();
    push_weights();
    push_stripe(2, 0);
    push_quads(0, 512);
    ci = cur_queue.size() + 1;
    push_stripe(2, 1);
    foreach (b_current[k]) cur_queue.push_back(b_current[k]);
    foreach (b_reference[k]) ref_queue.push_back(b_reference[k]);
    drain();
    stripe_word_edge = cur_edges[ci];
    taken_before = 0;
    foreach (ref_edges[k]) if (ref_edges[k] < stripe_word_edge) taken_before++;
    $display("lead: stripe B's STRIPE word taken at F + %0d; %0d of B's reference quads taken before it, at F + %0d, %0d, %0d",
             stripe_word_edge, taken_before, ref_edges[0], ref_edges[1], ref_edges[2]);
    split_output();
    $display("lead: %0d STATS packets and %0d stripes of filtered quads, %0d output words", stats_errors.size(),
             first_quad.size(), out_words.size());
    // Stripe B's words: the second half of the output, STATS header excluded
    b_output.delete();
    for (int k = out_words.size() / 2; k < out_words.size(); k++) b_output.push_back(out_words[k]);
    reset_block();
    push_weights();
    push_stripe(2, 1);
    foreach (b_current[k]) cur_queue.push_back(b_current[k]);
    foreach (b_reference[k]) ref_queue.push_back(b_reference[k]);
    drain();
    differ = 0;
    if (out_words.size() != b_output.size()) differ = -1;
    else foreach (out_words[k]) if (out_words[k] != b_output[k] && !(k == 512)) differ++;
    $display("lead: stripe B alone after a reset: %0d output words, %0d differ from B after A (STATS header not compared; -1: counts differ)",
             out_words.size(), differ);
    // The same with reference quad 300 changed, to show that the comparison
    // sees a changed reference
    reset_block();
    push_weights();
    push_stripe(2, 1);
    foreach (b_current[k]) cur_queue.push_back(b_current[k]);
    foreach (b_reference[k]) ref_queue.push_back((k == 300) ? b_reference[k] + 48'h010_010_010_010 : b_reference[k]);
    drain();
    differ = 0;
    if (out_words.size() != b_output.size()) differ = -1;
    else foreach (out_words[k]) if (out_words[k] != b_output[k] && !(k == 512)) differ++;
    $display("lead: stripe B alone with reference quad 300 changed: %0d output words, %0d differ", out_words.size(), differ);

    // ---- ahead -------------------------------------------------------------
    // Each input is withheld for 600 cycles in turn, so the other runs as far
    // ahead as it can. Counts are taken at every edge.
    reset_block();
    push_stripe(8, 1);
    push_quads(0, 2048);
    push_reference(2048);
    cur_hold = 1;
    repeat (600) @(negedge clk);
    cur_hold = 0;
    repeat (700) @(negedge clk);
    ref_hold = 1;
    repeat (600) @(negedge clk);
    ref_hold = 0;
    repeat (300) @(negedge clk);
    cur_hold = 1;
    repeat (400) @(negedge clk);
    cur_hold = 0;
    drain();
    // Quads of the stripe taken by each edge; the STRIPE packet is the
    // first two current words
    max_ref_ahead = -100000;
    max_cur_ahead = -100000;
    ci = 2;
    ri = 0;
    ct = 0;
    rt = 0;
    for (longint e = 0; e < out_edges[$]; e++) begin
      while (ci < cur_edges.size() && cur_edges[ci] <= e) begin ci++; ct++; end
      while (ri < ref_edges.size() && ref_edges[ri] <= e) begin ri++; rt++; end
      if (ct < 2048 && rt - ct > max_ref_ahead) max_ref_ahead = rt - ct;
      if (rt < 2048 && ct - ((rt > 515) ? rt - 515 : 0) > max_cur_ahead)
        max_cur_ahead = ct - ((rt > 515) ? rt - 515 : 0);
    end
    $display("ahead: reference taken up to %0d quads ahead of current (the steps' lead is 515)", max_ref_ahead);
    $display("ahead: current taken up to %0d quads ahead of the reference less 515 (the steps' rule allows 0)", max_cur_ahead);

    // ---- gap ---------------------------------------------------------------
    reset_block();
    push_stripe(2, 1);  push_quads(0, 512);    push_reference(512);
    push_stripe(2, 1);  push_quads(0, 512);    push_reference(512);
    push_stripe(66, 1); push_quads(0, 16896);  push_reference(16896);
    push_stripe(2, 1);  push_quads(0, 512);    push_reference(512);
    push_stripe(2, 0);  push_quads(0, 512);
    push_stripe(130, 0); push_quads(0, 33280);
    push_stripe(2048, 0); push_quads(0, 524288);
    push_stripe(2, 0);  push_quads(0, 512);
    drain();
    split_output();
    for (int k = 0; k + 1 < first_quad.size(); k++) begin
      $display("gap: stripe %0d's last filtered quad at F + %0d, STATS length %0d, stripe %0d's first at F + %0d: %0d cycles",
               k, last_quad[k], stats_length[k], k + 1, first_quad[k + 1], first_quad[k + 1] - last_quad[k]);
    end
    $display("gap: stripe 0's first filtered quad at F + %0d", first_quad[0]);

    // ---- errors ------------------------------------------------------------
    reset_block();
    push_gains(256, 8'd32);                   // complete
    push_gains(10, 8'd16);                    // ends after 10 words: 1 event
    push_stripe(3, 0, 0);                     // invalid S, cur_last low: 1 event
    cur_queue.push_back(quad_word(0, 1));     // ends the discard, dropped: 1 event
    push_stripe(2, 0);                        // stripe 0
    push_quads(0, 512);
    push_stripe(2, 0);                        // stripe 1: cur_last low on quad 511
    push_quads(0, 511);
    cur_queue.push_back(quad_word(255, 0));
    push_stripe(2, 0);                        // stripe 2: closed early
    push_quads(0, 256);
    push_stripe(2, 0);                        // stripe 3: quad inside a CONFIG packet
    cur_queue.push_back(packet_word({4'd1, 12'd2, 32'd0}, 0));
    cur_queue.push_back(packet_word({8'h00, 16'd0, 24'd5}, 0));
    push_quads(0, 512);
    push_stripe(2, 0);                        // stripe 4
    push_quads(0, 512);
    fork
      begin
        @(posedge u_dut.u_packet_decoder.stripe_start);
        @(posedge clk);
        #0.1 gain_written_at_start = u_dut.gain_written;
      end
    join_none
    drain();
    split_output();
    $display("errors: gains of stripe 0: %s", gain_written_at_start ? "a written bank" : "unity (no bank swap since reset)");
    foreach (stats_errors[k]) $display("errors: stripe %0d STATS error count %0d", k, stats_errors[k]);

    $finish;
  end

endmodule
