// -----------------------------------------------------------------------------
// flow_control_tb.sv
// Directed holds of out_ready behind waiting words
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module flow_control_tb;
  import tnr_model_pkg::*;
  import tnr_stimulus_pkg::*;

  localparam int QUAD_LIMIT     = 16;
  localparam int STATS_HOLD     = 600;
  localparam int STRIPE_HOLD    = 200;
  localparam int STRAY_QUADS    = 1200;
  localparam int IDLE_LIMIT     = 2000;
  localparam int EDGE_LIMIT     = 40000;
  localparam int RESET_EDGES    = 8;
  localparam int MISMATCH_LIMIT = 10;

  typedef struct {
    word_t data;
    bit    packet;
    bit    last;
  } stream_word_t;

  typedef struct {
    word_t data;
    bit    packet;
    bit    last;
    int    stripe;
    int    position;
    int    quads;
  } expected_word_t;

  // ===========================================================================
  // Clock, block and monitor
  // ===========================================================================
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;

  logic        cur_valid  = 1'b0;
  logic        cur_ready;
  logic [47:0] cur_data   = '0;
  logic        cur_packet = 1'b0;
  logic        cur_last   = 1'b0;

  logic        ref_valid  = 1'b0;
  logic        ref_ready;
  logic [47:0] ref_data   = '0;

  logic        out_valid;
  logic        out_ready  = 1'b0;
  logic [47:0] out_data;
  logic        out_packet;
  logic        out_last;

  logic [tnr_pkg::SCAN_CHAINS-1:0] scan_out;

  bit          armed      = 1'b0;

  rideau_tnr dut (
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

  flow_control_monitor monitor (
    .clk        (clk),
    .armed      (armed),
    .cur_valid  (cur_valid),
    .cur_ready  (cur_ready),
    .cur_packet (cur_packet),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_packet (out_packet),
    .out_last   (out_last)
  );

  always #0.5 clk = ~clk;

  // ===========================================================================
  // Bench state
  // ===========================================================================
  stream_word_t   cur_queue[$];
  word_t          ref_queue[$];
  expected_word_t expected[$];
  config_t        sent_config;

  longint edge_number   = 0;
  longint last_activity = 0;
  int     out_count     = 0;
  int     failures      = 0;
  int     mismatches    = 0;
  bit     cur_fire      = 1'b0;
  bit     ref_fire      = 1'b0;

  // Hold of out_ready at a chosen output word
  int     hold_at       = -1;
  int     hold_cycles   = 0;
  int     hold_left     = 0;
  bit     holding       = 1'b0;
  int     holds_done    = 0;

  function automatic void fail(string message);
    failures++;
    $error("edge %0d: %s", edge_number, message);
  endfunction

  function automatic string place(expected_word_t word);
    if (word.position < word.quads) begin
      return $sformatf("row %0d column %0d", word.position / ROW_QUADS, word.position % ROW_QUADS);
    end
    if (word.position == word.quads) return "STATS header";
    return $sformatf("STATS tile %0d", word.position - word.quads - 1);
  endfunction

  // ===========================================================================
  // Transfers at the rising edge
  // ===========================================================================
  task automatic compare_output();
    expected_word_t word;
    if (expected.size() == 0) begin
      fail($sformatf("output word %0d (%h) offered with none expected", out_count, out_data));
      return;
    end
    word = expected.pop_front();
    if (out_data !== word.data || out_packet !== word.packet || out_last !== word.last) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        fail($sformatf("output word %0d, stripe %0d %s: expected %h packet %b last %b, got %h packet %b last %b",
                       out_count, word.stripe, place(word), word.data, word.packet, word.last,
                       out_data, out_packet, out_last));
      end
    end
  endtask

  always @(posedge clk) begin
    bit out_fire;
    edge_number++;
    cur_fire = armed && cur_valid && cur_ready === 1'b1;
    ref_fire = armed && ref_valid && ref_ready === 1'b1;
    out_fire = armed && out_valid === 1'b1 && out_ready;

    if (out_fire) begin
      compare_output();
      out_count++;
    end
    if (cur_fire || ref_fire || out_fire || holding) last_activity = edge_number;

    // Watchdog
    if (edge_number > EDGE_LIMIT) begin
      $fatal(1, "watchdog: %0d edges, %0d output words still expected", edge_number, expected.size());
    end
    if (edge_number - last_activity > IDLE_LIMIT) begin
      $fatal(1, "watchdog: no transfer for %0d cycles outside a hold, %0d current, %0d reference and %0d output words outstanding",
             IDLE_LIMIT, cur_queue.size(), ref_queue.size(), expected.size());
    end
  end

  // ===========================================================================
  // Drivers at the falling edge
  // ===========================================================================
  always @(negedge clk) begin
    if (cur_fire) void'(cur_queue.pop_front());
    if (ref_fire) void'(ref_queue.pop_front());

    // Both inputs offer every queued word at once
    cur_valid  = armed && cur_queue.size() > 0;
    cur_data   = cur_valid ? cur_queue[0].data : '0;
    cur_packet = cur_valid ? cur_queue[0].packet : 1'b0;
    cur_last   = cur_valid ? cur_queue[0].last : 1'b0;
    ref_valid  = armed && ref_queue.size() > 0;
    ref_data   = ref_valid ? ref_queue[0] : '0;

    // The DMA waits for out_valid, except through a hold
    if (holding && hold_left == 0) begin
      holding = 1'b0;
      holds_done++;
    end
    if (!holding && hold_at >= 0 && out_count == hold_at && out_valid === 1'b1) begin
      holding   = 1'b1;
      hold_left = hold_cycles;
      hold_at   = -1;
      monitor.clear();
    end
    if (holding) hold_left--;
    out_ready = armed && !holding && out_valid === 1'b1;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic push_packet(int packet_type, word_t words[$]);
    cur_queue.push_back('{header_word(packet_type, words.size()), 1'b1, words.size() == 0});
    foreach (words[i]) cur_queue.push_back('{words[i], 1'b1, i == words.size() - 1});
  endtask

  task automatic push_config(int variant);
    word_t words[$];
    realistic_config_words(variant, words);
    foreach (words[i]) void'(write_register(sent_config, words[i]));
    push_packet(TYPE_CONFIG, words);
  endtask

  // STRIPE packet, quads and reference of one stripe, and its filtered words
  task automatic push_stripe(int index, int rows, int salt, int errors);
    stripe_setup_t setup;
    word_t         cur[];
    word_t         reference[];
    word_t         out[];
    word_t         stats[];
    word_t         words[$];
    int            quads;

    make_scene(SCENE_NATURAL, rows, salt, cur, reference);
    setup.cfg              = sent_config;
    setup.rows             = rows;
    setup.reference_enable = 1'b1;
    setup.cfa              = 0;
    setup.number           = index;
    for (int t = 0; t < TILE_COUNT; t++) setup.gain[t] = GAIN_UNITY;
    filter_stripe(setup, cur, reference, out, stats);

    words.push_back(stripe_word(rows, 1'b1, 0));
    push_packet(TYPE_STRIPE, words);
    foreach (cur[i]) cur_queue.push_back('{cur[i], 1'b0, (i % ROW_QUADS) == ROW_QUADS - 1});
    foreach (reference[i]) ref_queue.push_back(reference[i]);

    quads = rows * ROW_QUADS;
    foreach (out[i]) expected.push_back('{out[i], 1'b0, (i % ROW_QUADS) == ROW_QUADS - 1, index, i, quads});
    expected.push_back('{stats_header(rows, index, errors), 1'b1, 1'b0, index, quads, quads});
    foreach (stats[t]) expected.push_back('{stats[t], 1'b1, t == stats.size() - 1, index, quads + 1 + t, quads});
  endtask

  // Quads with no stripe to go to, each dropped and counted as an error
  task automatic push_stray_quads(int count);
    for (int i = 0; i < count; i++) begin
      cur_queue.push_back('{make_quad(100 + i % 50, 200, 300, 400), 1'b0, 1'b0});
    end
  endtask

  function automatic int stripe_words(int rows);
    return rows * ROW_QUADS + 1 + stats_words(rows);
  endfunction

  // ===========================================================================
  // Holds
  // ===========================================================================
  // out_ready low from the offer of output word word_index
  task automatic hold_output(string name, string where, int word_index, int cycles);
    int done;
    if (out_count > word_index) begin
      fail($sformatf("case %s: output word %0d already taken before its hold", name, word_index));
      return;
    end
    done        = holds_done;
    hold_cycles = cycles;
    hold_at     = word_index;
    wait (holds_done > done);

    $display("case %s: out_ready low for %0d cycles at %s, %0d reference and %0d current quads taken while a word waited, last at cycle %0d",
             name, monitor.waiting_edges, where, monitor.ref_quads, monitor.cur_quads, monitor.last_quad_at);
    if (monitor.waiting_edges != cycles) begin
      fail($sformatf("case %s: a word waited at %0d of %0d held edges", name, monitor.waiting_edges, cycles));
    end
    if (monitor.ref_quads > QUAD_LIMIT || monitor.cur_quads > QUAD_LIMIT) begin
      fail($sformatf("case %s: %0d reference and %0d current quads taken while an output word waited, limit %0d",
                     name, monitor.ref_quads, monitor.cur_quads, QUAD_LIMIT));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    int stripe_length;

    sent_config = reset_config();

    // Stripe 0 and 1 back to back, stray quads, then stripe 2
    push_config(0);
    push_stripe(0, 2, 11, 0);
    push_stripe(1, 2, 12, 0);
    push_stray_quads(STRAY_QUADS);
    push_stripe(2, 8, 13, STRAY_QUADS);
    stripe_length = stripe_words(2);

    // Reset
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    armed = 1'b1;

    // Last STATS word of stripe 0 waits while stripe 1 fills its reference
    hold_output("a", "the last STATS word of stripe 0, stripe 1 and its reference offered",
                stripe_length - 1, STATS_HOLD);

    // Last STATS word of stripe 1 waits while quads outside a stripe arrive
    hold_output("b", "the last STATS word of stripe 1, quads outside a stripe offered",
                2 * stripe_length - 1, STATS_HOLD);

    // Filtered quad in the middle of stripe 2
    hold_output("c", "quad row 2 column 88 of stripe 2, both inputs mid-stripe",
                2 * stripe_length + 2 * ROW_QUADS + 88, STRIPE_HOLD);

    // Everything out, and nothing more
    do @(negedge clk); while (expected.size() > 0 || cur_queue.size() > 0 || ref_queue.size() > 0);
    repeat (100) @(negedge clk);
    if (out_valid !== 1'b0) fail("output word offered after the last expected one");

    failures += monitor.hold_errors;
    $display("3 stripes, %0d output words checked in %0d edges", out_count, edge_number);
    if (failures > 0) begin
      $display("FAIL flow-control: %0d errors", failures);
      $display("BENCH FAIL");
      $fatal(1, "flow control test failed");
    end
    $display("PASS flow-control");
    $display("BENCH PASS");
    $finish;
  end

endmodule
