// -----------------------------------------------------------------------------
// tb_rideau_tnr.sv
// Self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Packages come in here as well, because file lists sort this file first
`include "tb/tnr_model_pkg.sv"
`include "tb/tnr_stimulus_pkg.sv"

module tb_rideau_tnr;
  import tnr_model_pkg::*;
  import tnr_stimulus_pkg::*;

  localparam int GAP_NONE          = 0;
  localparam int GAP_RANDOM        = 1;
  localparam int GAP_SPACED        = 2;

  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_BURST       = 2;
  localparam int READY_AFTER_VALID = 3;

  localparam int STALL_LIMIT       = 5000;
  localparam int MISMATCH_LIMIT    = 10;
  localparam int STALL_INPUT_LIMIT = 16;

  typedef struct {
    word_t data;
    bit    packet;
    bit    last;
  } stream_word_t;

  typedef struct {
    word_t  data;
    bit     packet;
    bit     last;
    longint taken_at;
  } output_word_t;

  typedef struct {
    stripe_setup_t setup;
    int            cur_base;
    int            ref_base;
    int            taken;
    bit            closed;
    bit            padded;
    int            errors;
    longint        first_quad_edge;
    longint        last_quad_edge;
  } stripe_record_t;

  // ===========================================================================
  // Clock and the block
  // ===========================================================================
  real         period_ns  = 1.0;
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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================
  string             test_name         = "workload";
  int                seed              = 1;
  longint unsigned   random_state      = 64'h2545_F491_4F6C_DD1D;
  longint unsigned   junk_state        = 64'h9E37_79B9_7F4A_7C15;
  longint            edge_number       = 0;
  longint            max_edges         = 200000;
  longint            last_activity     = 0;
  int                failures          = 0;
  int                mismatches        = 0;

  // Drivers
  stream_word_t      cur_queue[$];
  word_t             ref_queue[$];
  stream_word_t      stage_cur[$];
  word_t             stage_ref[$];
  config_t           sent_config;
  int                cur_gap_mode      = GAP_NONE;
  int                cur_gap_value     = 100;
  int                ref_gap_mode      = GAP_NONE;
  int                ref_gap_value     = 100;
  int                ready_mode        = READY_ALWAYS;
  int                ready_value       = 100;
  int                ready_run         = 0;
  bit                cur_holding       = 1'b0;
  bit                ref_holding       = 1'b0;
  stream_word_t      cur_word          = '{default: 0};
  word_t             ref_word          = '0;
  int                cur_cooldown      = 0;
  int                ref_cooldown      = 0;
  bit                cur_restart       = 1'b0;
  bit                ref_restart       = 1'b0;
  bit                cur_fire          = 1'b0;
  bit                ref_fire          = 1'b0;
  bit                out_fire          = 1'b0;

  // Reset tracking, edges E and F of the interface
  int                reset_hold        = 8;
  bit                in_reset          = 1'b1;
  longint            reset_edge        = 0;
  longint            release_edge      = -10;
  bit                armed             = 1'b0;
  int                resets_seen       = 0;

  // Output protocol
  bit                out_waiting       = 1'b0;
  word_t             waiting_data      = '0;
  bit                waiting_packet    = 1'b0;
  bit                waiting_last      = 1'b0;
  bit                last_out_valid    = 1'b0;
  int                stall_cur_quads   = 0;
  int                stall_ref_quads   = 0;

  // Model and scoreboard
  decoder_t          decoder;
  stripe_record_t    stripes[$];
  word_t             cur_log[$];
  word_t             ref_log[$];
  int                ref_claimed       = 0;
  output_word_t      received[$];
  stream_word_t      expected_words[];
  bit                expected_ready    = 1'b0;
  int                compare_stripe    = 0;
  int                compare_word      = 0;
  int                stripes_checked   = 0;
  longint            words_checked     = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic real edge_time_ns(longint edge_index);
    return (real'(edge_index) + 0.5) * period_ns;
  endfunction

  task automatic finish_bench();
    $display("test %s seed %0d: %0d stripes and %0d output words checked, %0d resets, %0d edges",
             test_name, seed, stripes_checked, words_checked, resets_seen, edge_number);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    $display("ERROR edge %0d (%0.1f ns): %s", edge_number, edge_time_ns(edge_number), message);
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_bench();
  endtask

  // ===========================================================================
  // Stream model
  // ===========================================================================
  task automatic take_current(word_t data, bit packet, bit last);
    decoder_event_t event_word;
    stripe_record_t record;
    int             last_index;
    decode_word(decoder, data, packet, last, event_word);
    last_index = stripes.size() - 1;

    if (event_word.quad) begin
      cur_log.push_back(data);
      stripes[last_index].taken++;
    end

    if (event_word.closed) begin
      if (event_word.padded) begin
        while (cur_log.size() < stripes[last_index].cur_base + stripes[last_index].setup.rows * ROW_QUADS) begin
          cur_log.push_back('0);
        end
      end
      stripes[last_index].closed = 1'b1;
      stripes[last_index].padded = event_word.padded;
      stripes[last_index].errors = event_word.close_errors;
      $display("stripe %0d closed at edge %0d after %0d of %0d quads, %0d errors",
               last_index, edge_number, stripes[last_index].taken,
               stripes[last_index].setup.rows * ROW_QUADS, event_word.close_errors);
    end

    if (event_word.started) begin
      record.setup           = decoder.active;
      record.cur_base        = cur_log.size();
      record.ref_base        = ref_claimed;
      record.taken           = 0;
      record.closed          = 1'b0;
      record.padded          = 1'b0;
      record.errors          = 0;
      record.first_quad_edge = -1;
      record.last_quad_edge  = -1;
      if (record.setup.reference_enable) ref_claimed += record.setup.rows * ROW_QUADS;
      stripes.push_back(record);
      $display("stripe %0d started at edge %0d: S %0d, reference %0d, CFA %0d, gain[0] %0d",
               stripes.size() - 1, edge_number, record.setup.rows, record.setup.reference_enable,
               record.setup.cfa, record.setup.gain[0]);
    end
  endtask

  function automatic bit stripe_computable(int index);
    if (!stripes[index].closed) return 1'b0;
    if (!stripes[index].setup.reference_enable) return 1'b1;
    return ref_log.size() >= stripes[index].ref_base + stripes[index].setup.rows * ROW_QUADS;
  endfunction

  // Missing quads are zero; only a stripe cut by a reset is built from missing quads
  task automatic build_expected(int index);
    stripe_setup_t setup;
    word_t         cur[];
    word_t         reference[];
    word_t         out[];
    word_t         stats[];
    int            quads;
    int            position;
    setup = stripes[index].setup;
    quads = setup.rows * ROW_QUADS;
    cur       = new[quads];
    reference = new[quads];
    for (int i = 0; i < quads; i++) begin
      position     = stripes[index].cur_base + i;
      cur[i]       = (position < cur_log.size()) ? cur_log[position] : '0;
      position     = stripes[index].ref_base + i;
      reference[i] = (setup.reference_enable && position < ref_log.size()) ? ref_log[position] : '0;
    end
    filter_stripe(setup, cur, reference, out, stats);

    expected_words = new[quads + 1 + stats.size()];
    for (int i = 0; i < quads; i++) begin
      expected_words[i] = '{out[i], 1'b0, (i % ROW_QUADS) == ROW_QUADS - 1};
    end
    expected_words[quads] = '{stats_header(setup.rows, stripes[index].errors), 1'b1, 1'b0};
    foreach (stats[t]) begin
      expected_words[quads + 1 + t] = '{stats[t], 1'b1, t == stats.size() - 1};
    end
    expected_ready = 1'b1;
  endtask

  function automatic string word_place(int index, int word);
    int quads;
    quads = stripes[index].setup.rows * ROW_QUADS;
    if (word < quads) return $sformatf("row %0d column %0d", word / ROW_QUADS, word % ROW_QUADS);
    if (word == quads) return "STATS header";
    return $sformatf("STATS tile %0d", word - quads - 1);
  endfunction

  task automatic compare_outputs(bit cut_by_reset);
    output_word_t got;
    stream_word_t expected;
    int           quads;
    while (received.size() > 0) begin
      if (compare_stripe >= stripes.size()) begin
        got = received.pop_front();
        fail($sformatf("output word %h (packet %0d, last %0d) at edge %0d with no stripe to send",
                       got.data, got.packet, got.last, got.taken_at));
        mismatches++;
        if (mismatches >= MISMATCH_LIMIT) finish_bench();
        continue;
      end
      if (!expected_ready) begin
        if (!stripe_computable(compare_stripe) && !cut_by_reset) break;
        build_expected(compare_stripe);
      end

      got      = received.pop_front();
      expected = expected_words[compare_word];
      quads    = stripes[compare_stripe].setup.rows * ROW_QUADS;
      if (got.data !== expected.data || got.packet !== expected.packet || got.last !== expected.last) begin
        mismatches++;
        fail($sformatf("test %s seed %0d, edge %0d, stripe %0d, %s: expected %h packet %0d last %0d, got %h packet %0d last %0d",
                       test_name, seed, got.taken_at, compare_stripe, word_place(compare_stripe, compare_word),
                       expected.data, expected.packet, expected.last, got.data, got.packet, got.last));
        if (mismatches >= MISMATCH_LIMIT) finish_bench();
      end
      if (compare_word == 0) stripes[compare_stripe].first_quad_edge = got.taken_at;
      if (compare_word == quads - 1) stripes[compare_stripe].last_quad_edge = got.taken_at;
      words_checked++;
      compare_word++;
      if (compare_word == expected_words.size()) begin
        stripes_checked++;
        compare_stripe++;
        compare_word   = 0;
        expected_ready = 1'b0;
      end
    end
  endtask

  // Words from before the reset are checked, then everything in flight is dropped
  task automatic reset_model();
    compare_outputs(1'b1);
    if (compare_stripe < stripes.size()) begin
      $display("reset at edge %0d: stripe %0d cut after %0d output words", edge_number, compare_stripe, compare_word);
    end
    stripes.delete();
    cur_log.delete();
    ref_log.delete();
    received.delete();
    ref_claimed    = 0;
    compare_stripe = 0;
    compare_word   = 0;
    expected_ready = 1'b0;
    decoder_reset(decoder);
  endtask

  function automatic bit all_done();
    return cur_queue.size() == 0 && !cur_holding && ref_queue.size() == 0 && !ref_holding
        && !decoder.stripe_open && compare_stripe == stripes.size() && received.size() == 0;
  endfunction

  // ===========================================================================
  // Drivers
  // ===========================================================================
  task automatic drive_reset();
    rst_n = (reset_hold == 0);
    if (reset_hold > 0) reset_hold--;
    if (!rst_n && !in_reset) begin
      in_reset   = 1'b1;
      reset_edge = edge_number;
      resets_seen++;
    end else if (rst_n && in_reset) begin
      in_reset     = 1'b0;
      release_edge = edge_number;
      $display("reset from edge %0d (E) to edge %0d (F)", reset_edge, release_edge);
    end
  endtask

  function automatic bit may_offer(int mode, int value);
    if (mode == GAP_RANDOM) return chance(random_state, value);
    return 1'b1;
  endfunction

  task automatic drive_current();
    if (cur_fire) begin
      cur_holding  = 1'b0;
      cur_cooldown = (cur_gap_mode == GAP_SPACED) ? cur_gap_value - 1 : 0;
    end
    if (cur_restart) begin
      cur_holding  = 1'b0;
      cur_cooldown = 0;
    end
    if (cur_cooldown > 0) begin
      cur_cooldown--;
    end else if (!cur_holding && cur_queue.size() > 0 && (cur_restart || may_offer(cur_gap_mode, cur_gap_value))) begin
      cur_word    = cur_queue.pop_front();
      cur_holding = 1'b1;
    end
    cur_restart = 1'b0;

    // Junk on the data lines while valid is low
    cur_valid  = cur_holding;
    cur_data   = cur_holding ? cur_word.data : 48'(next_random(junk_state));
    cur_packet = cur_holding ? cur_word.packet : junk_state[3];
    cur_last   = cur_holding ? cur_word.last : junk_state[7];
  endtask

  task automatic drive_reference();
    if (ref_fire) begin
      ref_holding  = 1'b0;
      ref_cooldown = (ref_gap_mode == GAP_SPACED) ? ref_gap_value - 1 : 0;
    end
    if (ref_restart) begin
      ref_holding  = 1'b0;
      ref_cooldown = 0;
    end
    if (ref_cooldown > 0) begin
      ref_cooldown--;
    end else if (!ref_holding && ref_queue.size() > 0 && (ref_restart || may_offer(ref_gap_mode, ref_gap_value))) begin
      ref_word    = ref_queue.pop_front();
      ref_holding = 1'b1;
    end
    ref_restart = 1'b0;

    ref_valid = ref_holding;
    ref_data  = ref_holding ? ref_word : 48'(next_random(junk_state));
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_RANDOM: begin
        out_ready = chance(random_state, ready_value);
      end
      READY_BURST: begin
        if (ready_run == 0) begin
          out_ready = !out_ready;
          ready_run = out_ready ? random_range(random_state, 1, 40) : random_range(random_state, 1, ready_value);
        end
        ready_run--;
      end
      READY_AFTER_VALID: begin
        out_ready = last_out_valid && chance(random_state, ready_value);
      end
      default: begin
        out_ready = 1'b1;
      end
    endcase
  endtask

  // ===========================================================================
  // Port checks and transfers at the coming edge
  // ===========================================================================
  task automatic check_ports();
    bit guard;
    guard = (in_reset && edge_number > reset_edge) || (!in_reset && edge_number <= release_edge + 1);
    if (!armed && !in_reset && edge_number == release_edge + 2) armed = 1'b1;

    if (guard) begin
      if (cur_ready !== 1'b0 || ref_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("cur_ready %b, ref_ready %b, out_valid %b inside reset (E %0d, F %0d)",
                       cur_ready, ref_ready, out_valid, reset_edge, in_reset ? -1 : release_edge));
      end
    end else if (armed) begin
      if ($isunknown({cur_ready, ref_ready, out_valid})) begin
        fail($sformatf("unknown control output: cur_ready %b, ref_ready %b, out_valid %b", cur_ready, ref_ready, out_valid));
      end
      if (out_valid === 1'b1 && $isunknown({out_data, out_packet, out_last})) begin
        fail($sformatf("unknown output word %h, packet %b, last %b", out_data, out_packet, out_last));
      end
      if (out_waiting && (out_valid !== 1'b1 || out_data !== waiting_data || out_packet !== waiting_packet
                          || out_last !== waiting_last)) begin
        fail("output word changed or withdrawn before it was taken");
      end
      if (edge_number == release_edge + 2 && cur_valid && cur_ready !== 1'b1) begin
        fail("current word not taken in the first cycle after reset (F + 2)");
      end
    end

    out_waiting    = !guard && out_valid === 1'b1 && !out_ready;
    waiting_data   = out_data;
    waiting_packet = out_packet;
    waiting_last   = out_last;
    last_out_valid = out_valid === 1'b1;

    // Input taken while the output waits
    if (armed && out_waiting) begin
      if (cur_valid && cur_ready === 1'b1 && !cur_packet) stall_cur_quads++;
      if (ref_valid && ref_ready === 1'b1) stall_ref_quads++;
      if (stall_cur_quads > STALL_INPUT_LIMIT || stall_ref_quads > STALL_INPUT_LIMIT) begin
        fail($sformatf("%0d current and %0d reference quads taken while the output waits",
                       stall_cur_quads, stall_ref_quads));
        stall_cur_quads = 0;
        stall_ref_quads = 0;
      end
    end else begin
      stall_cur_quads = 0;
      stall_ref_quads = 0;
    end
  endtask

  task automatic take_transfers();
    output_word_t word;
    cur_fire = cur_valid && cur_ready === 1'b1;
    ref_fire = ref_valid && ref_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready;
    if (!armed) return;

    if (cur_fire) take_current(cur_data, cur_packet, cur_last);
    if (ref_fire) ref_log.push_back(ref_data);
    if (out_fire) begin
      word.data   = out_data;
      word.packet = out_packet;
      word.last   = out_last;
      word.taken_at = edge_number;
      received.push_back(word);
    end
    if (cur_fire || ref_fire || out_fire) last_activity = edge_number;

    if (in_reset && edge_number == reset_edge) reset_model();
  endtask

  task automatic check_watchdog();
    if (edge_number > max_edges) begin
      fatal($sformatf("watchdog: %0d edges, limit %0d", edge_number, max_edges));
    end
    if (!all_done() && !in_reset && edge_number - last_activity > STALL_LIMIT) begin
      fatal($sformatf("no transfer for %0d edges with work outstanding (queues %0d/%0d, stripe open %0d, stripe %0d of %0d compared)",
                      STALL_LIMIT, cur_queue.size(), ref_queue.size(), decoder.stripe_open,
                      compare_stripe, stripes.size()));
    end
  endtask

  // Everything happens at the falling edge, away from the block's own edges
  always @(negedge clk) begin
    edge_number++;
    drive_reset();
    drive_current();
    drive_reference();
    drive_ready();
    check_ports();
    take_transfers();
    compare_outputs(1'b0);
    check_watchdog();
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic push_packet(int packet_type, word_t words[$]);
    stage_cur.push_back('{header_word(packet_type, words.size()), 1'b1, words.size() == 0});
    foreach (words[i]) stage_cur.push_back('{words[i], 1'b1, i == words.size() - 1});
  endtask

  task automatic push_config(word_t words[$]);
    foreach (words[i]) void'(write_register(sent_config, words[i]));
    push_packet(TYPE_CONFIG, words);
  endtask

  task automatic push_gains(int gains[TILE_COUNT]);
    word_t words[$];
    for (int t = 0; t < TILE_COUNT; t++) words.push_back(48'(gains[t]) | (48'(t) << 8));
    push_packet(TYPE_GAINS, words);
  endtask

  task automatic push_stripe(int rows, bit reference_enable, int cfa);
    word_t words[$];
    words.push_back(stripe_word(rows, reference_enable, cfa));
    push_packet(TYPE_STRIPE, words);
  endtask

  task automatic push_quads(const ref word_t frame[], input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      stage_cur.push_back('{frame[i], 1'b0, (i % ROW_QUADS) == ROW_QUADS - 1});
    end
  endtask

  task automatic push_reference(const ref word_t frame[]);
    foreach (frame[i]) stage_ref.push_back(frame[i]);
  endtask

  // STRIPE packet, every current quad and the reference
  task automatic push_frame(int kind, int rows, bit reference_enable, int cfa, int salt);
    word_t cur[];
    word_t reference[];
    make_scene(kind, rows, salt, cur, reference);
    push_stripe(rows, reference_enable, cfa);
    push_quads(cur, 0, rows * ROW_QUADS);
    if (reference_enable) push_reference(reference);
  endtask

  task automatic send();
    while (stage_cur.size() > 0) cur_queue.push_back(stage_cur.pop_front());
    while (stage_ref.size() > 0) ref_queue.push_back(stage_ref.pop_front());
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done();
    do @(posedge clk); while (!all_done());
  endtask

  // Holds rst_n low for some edges, then restarts both streams with the staged words
  task automatic reset_block(int low_edges);
    reset_hold = low_edges;
    do @(posedge clk); while (!in_reset);
    cur_queue.delete();
    ref_queue.delete();
    send();
    cur_restart = 1'b1;
    ref_restart = 1'b1;
    do @(posedge clk); while (in_reset);
  endtask

  task automatic print_throughput(string name, int index);
    longint quads;
    longint cycles;
    quads  = stripes[index].setup.rows * ROW_QUADS;
    cycles = stripes[index].last_quad_edge - stripes[index].first_quad_edge + 1;
    $display("stripe %0d: %0d quads in %0d cycles", index, quads, cycles);
    $display("FIGURE %s_start_ns %0d", name, longint'(edge_time_ns(stripes[index].first_quad_edge)));
    $display("FIGURE %s_end_ns %0d", name, longint'(edge_time_ns(stripes[index].last_quad_edge)));
    if (name == "load") $display("FIGURE quads_per_kcycle %0d", 1000 * quads / cycles);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic test_workload();
    word_t words[$];
    int    gains[TILE_COUNT];
    realistic_config_words(0, words);
    push_config(words);
    realistic_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, 32, 1'b1, 0, seed);
    send();
    wait_done();
    print_throughput("load", 0);
  endtask

  task automatic test_preview();
    word_t words[$];
    int    gains[TILE_COUNT];
    cur_gap_mode  = GAP_SPACED;
    cur_gap_value = 4;
    ref_gap_mode  = GAP_SPACED;
    ref_gap_value = 4;
    realistic_config_words(0, words);
    push_config(words);
    realistic_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, 8, 1'b1, 0, seed);
    send();
    wait_done();
    print_throughput("preview", 0);
  endtask

  task automatic test_idle();
    word_t  words[$];
    int     gains[TILE_COUNT];
    longint idle_start;
    realistic_config_words(0, words);
    push_config(words);
    realistic_gains(random_state, gains);
    push_gains(gains);
    send();
    wait_done();
    wait_edges(50);

    // Input idle; any output word fails the scoreboard
    idle_start = edge_number;
    wait_edges(4000);
    $display("FIGURE idle_start_ns %0d", longint'(edge_time_ns(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'(edge_time_ns(edge_number)));
    if (stripes.size() != 0 || words_checked != 0) fail("output or stripe during the idle input");

    push_frame(SCENE_NATURAL, 2, 1'b1, 1, seed);
    send();
    wait_done();
  endtask

  // Random gaps and ready, with GAINS at every place that matters
  task automatic test_random();
    word_t words[$];
    word_t cur[];
    word_t reference[];
    int    gains[TILE_COUNT];
    int    rows;
    cur_gap_mode  = GAP_RANDOM;
    cur_gap_value = random_range(random_state, 40, 95);
    ref_gap_mode  = GAP_RANDOM;
    ref_gap_value = random_range(random_state, 40, 95);
    ready_mode    = READY_RANDOM;
    ready_value   = random_range(random_state, 30, 90);
    $display("current %0d%%, reference %0d%%, ready %0d%%", cur_gap_value, ref_gap_value, ready_value);

    // Stripe 0 has no gains since reset; GAINS and CONFIG inside it
    random_config_words(random_state, words);
    push_config(words);
    rows = 2 * random_range(random_state, 1, 3);
    make_scene(SCENE_NATURAL, rows, seed, cur, reference);
    push_stripe(rows, 1'b1, random_below(random_state, 4));
    push_quads(cur, 0, ROW_QUADS + 37);
    random_gains(random_state, gains);
    push_gains(gains);
    realistic_config_words(seed % 3, words);
    push_config(words);
    push_quads(cur, ROW_QUADS + 37, rows * ROW_QUADS - ROW_QUADS - 37);
    push_reference(reference);

    // Stripes 1 and 2 on one GAINS packet
    push_frame(SCENE_NATURAL, 2 * random_range(random_state, 1, 3), 1'b1, random_below(random_state, 4), seed + 10);
    random_config_words(random_state, words);
    push_config(words);
    push_frame(SCENE_RANDOM, 4, 1'b1, random_below(random_state, 4), seed + 20);

    // GAINS directly before STRIPE
    random_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, 4, 1'b1, random_below(random_state, 4), seed + 30);

    // Reference disabled between two enabled stripes
    push_frame(SCENE_RANDOM, 2, 1'b0, random_below(random_state, 4), seed + 40);
    push_frame(SCENE_EXTREME, 2, 1'b1, random_below(random_state, 4), seed + 50);
    send();
    wait_done();
  endtask

  // Inputs always valid, the write DMA in several moods
  task automatic test_stall();
    word_t words[$];
    int    gains[TILE_COUNT];
    realistic_config_words(1, words);
    push_config(words);
    realistic_gains(random_state, gains);
    push_gains(gains);

    ready_mode  = READY_AFTER_VALID;
    ready_value = 70;
    push_frame(SCENE_NATURAL, 4, 1'b1, 2, seed);
    send();
    wait_done();

    ready_mode  = READY_BURST;
    ready_value = 200;
    push_frame(SCENE_NATURAL, 6, 1'b1, 3, seed + 1);
    send();
    wait_done();

    ready_mode  = READY_RANDOM;
    ready_value = 50;
    random_config_words(random_state, words);
    push_config(words);
    push_frame(SCENE_RANDOM, 4, 1'b1, 0, seed + 2);
    send();
    wait_done();

    ready_mode  = READY_RANDOM;
    ready_value = 8;
    push_frame(SCENE_NATURAL, 2, 1'b1, 1, seed + 3);
    send();
    wait_done();
  endtask

  // Every packet type and every malformed case, one group of errors per stripe
  task automatic test_packets();
    word_t words[$];
    word_t cur[];
    word_t reference[];
    int    gains_a[TILE_COUNT];
    int    gains_b[TILE_COUNT];
    int    gains_c[TILE_COUNT];
    cur_gap_mode  = GAP_RANDOM;
    cur_gap_value = 80;
    ready_mode    = READY_RANDOM;
    ready_value   = 80;

    realistic_config_words(0, words);
    push_config(words);
    push_frame(SCENE_NATURAL, 2, 1'b1, 0, seed);

    // Between stripes: bad types, lengths and S, unknown address, stray quads,
    // STRIPE word without cur_last (14)
    push_packet(0, '{48'h1, 48'h2});
    push_packet(TYPE_STATS, '{48'h0});
    stage_cur.push_back('{header_word(7, 0), 1'b1, 1'b1});
    push_packet(TYPE_CONFIG, '{});
    words.delete();
    for (int i = 0; i < 255; i++) words.push_back(48'd200);
    push_packet(TYPE_GAINS, words);
    push_packet(TYPE_STRIPE, '{stripe_word(2, 1'b1, 0), stripe_word(2, 1'b1, 0)});
    push_stripe(0, 1'b1, 0);
    push_stripe(3, 1'b1, 0);
    push_stripe(2050, 1'b1, 0);
    push_config('{config_word('h02, 300), config_word('h30, 5)});
    for (int i = 0; i < 3; i++) stage_cur.push_back('{48'(i * 77), 1'b0, 1'b0});
    stage_cur.push_back('{header_word(TYPE_STRIPE, 1), 1'b1, 1'b0});
    stage_cur.push_back('{stripe_word(2, 1'b1, 0), 1'b1, 1'b0});
    stage_cur.push_back('{48'h5, 1'b1, 1'b1});

    // Inside a stripe: early end, quad inside a packet, missing cur_last,
    // cur_last on the wrong quads, and a word with two faults whose discard
    // a quad ends (7)
    make_scene(SCENE_NATURAL, 2, seed + 1, cur, reference);
    push_stripe(2, 1'b1, 1);
    push_quads(cur, 0, 10);
    stage_cur.push_back('{cur[10], 1'b0, 1'b1});
    push_quads(cur, 11, 89);
    stage_cur.push_back('{header_word(TYPE_CONFIG, 3), 1'b1, 1'b0});
    stage_cur.push_back('{config_word('h21, sent_config.table_shift), 1'b1, 1'b0});
    stage_cur.push_back('{config_word('h00, sent_config.black_level[0]), 1'b1, 1'b1});
    push_quads(cur, 100, 100);
    stage_cur.push_back('{header_word(TYPE_CONFIG, 2), 1'b1, 1'b0});
    stage_cur.push_back('{config_word('h05, sent_config.vst_scale[1]), 1'b1, 1'b0});
    push_quads(cur, 200, 55);
    stage_cur.push_back('{cur[255], 1'b0, 1'b0});
    push_quads(cur, 256, 44);
    stage_cur.push_back('{header_word(TYPE_CONFIG, 1), 1'b1, 1'b0});
    stage_cur.push_back('{config_word('h0A, sent_config.vst_offset[2]), 1'b1, 1'b0});
    stage_cur.push_back('{48'hFFFF_FFFF_FFFF, 1'b1, 1'b0});
    stage_cur.push_back('{48'h1234_5678_9ABC, 1'b1, 1'b1});
    push_quads(cur, 300, 100);
    stage_cur.push_back('{header_word(TYPE_CONFIG, 1), 1'b1, 1'b0});
    stage_cur.push_back('{config_word('h40, 1), 1'b1, 1'b0});
    push_quads(cur, 400, 112);
    push_reference(reference);

    // GAINS A, then a stripe that uses it
    for (int t = 0; t < TILE_COUNT; t++) begin
      gains_a[t] = 20 + t % 50;
      gains_b[t] = 250 - t % 40;
      gains_c[t] = 1;
    end
    push_gains(gains_a);
    push_frame(SCENE_NATURAL, 2, 1'b1, 2, seed + 2);

    // GAINS B complete, then C cut short and D without its cur_last: A stays (2)
    push_gains(gains_b);
    stage_cur.push_back('{header_word(TYPE_GAINS, 256), 1'b1, 1'b0});
    for (int t = 0; t < 100; t++) stage_cur.push_back('{48'(gains_c[t]), 1'b1, t == 99});
    stage_cur.push_back('{header_word(TYPE_GAINS, 256), 1'b1, 1'b0});
    for (int t = 0; t < 256; t++) stage_cur.push_back('{48'(gains_b[t]), 1'b1, 1'b0});
    stage_cur.push_back('{48'h0, 1'b1, 1'b1});
    push_frame(SCENE_NATURAL, 2, 1'b1, 3, seed + 3);

    // Early STRIPE: 600 quads of a stripe of 1024, then a clean stripe (1, then 0)
    make_scene(SCENE_NATURAL, 4, seed + 4, cur, reference);
    push_stripe(4, 1'b1, 0);
    push_quads(cur, 0, 600);
    push_reference(reference);
    push_frame(SCENE_NATURAL, 2, 1'b1, 0, seed + 5);
    send();
    wait_done();
  endtask

  // Smallest stripes, bypass, CFA orders, table and clamp limits, a part-filled tile row
  task automatic test_edges();
    word_t words[$];
    int    gains[TILE_COUNT];
    realistic_config_words(0, words);
    push_config(words);
    push_frame(SCENE_BARS, 2, 1'b1, 1, seed);
    push_frame(SCENE_RANDOM, 4, 1'b0, 2, seed + 1);

    // Step of 1, saturated weights, extreme gains
    words.delete();
    words.push_back(config_word('h21, 0));
    for (int i = 0; i < WEIGHT_ENTRIES; i++) words.push_back(config_word('h10 + i, 120 + 8 * i));
    push_config(words);
    for (int t = 0; t < TILE_COUNT; t++) gains[t] = (t % 2 == 0) ? 0 : 255;
    push_gains(gains);
    push_frame(SCENE_EXTREME, 2, 1'b1, 3, seed + 2);

    // Step of 128, black level near full scale, widest inverse scale
    words.delete();
    words.push_back(config_word('h21, 7));
    for (int n = 0; n < 4; n++) begin
      words.push_back(config_word('h00 + n, 3900 + 60 * n));
      words.push_back(config_word('h0C + n, 262143));
    end
    push_config(words);
    push_frame(SCENE_RANDOM, 2, 1'b1, 0, seed + 3);

    // Flat scene: every offset ties
    realistic_config_words(1, words);
    push_config(words);
    push_frame(SCENE_FLAT, 2, 1'b1, 0, seed + 4);

    // Second tile row holds two rows only
    realistic_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, 66, 1'b1, 2, seed + 5);
    send();
    wait_done();
  endtask

  task automatic test_tall();
    word_t words[$];
    int    gains[TILE_COUNT];
    max_edges = 1200000;
    realistic_config_words(1, words);
    push_config(words);
    realistic_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, MAX_ROWS, 1'b1, 3, seed);
    send();
    wait_done();
    print_throughput("tall", 0);
  endtask

  // Resets in mid-stripe, in the STATS packet and in a GAINS packet
  task automatic test_reset();
    word_t words[$];
    word_t cur[];
    word_t reference[];
    int    gains[TILE_COUNT];
    int    cut;
    int    first;
    cur_gap_mode  = GAP_RANDOM;
    cur_gap_value = 85;
    ref_gap_mode  = GAP_RANDOM;
    ref_gap_value = 85;
    ready_mode    = READY_RANDOM;
    ready_value   = 75;

    // Reset while quads flow
    realistic_config_words(0, words);
    push_config(words);
    random_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, 6, 1'b1, 0, seed);
    send();
    cut = random_range(random_state, 300, 1400);
    do @(posedge clk); while (stripes.size() == 0 || stripes[0].taken < cut);
    $display("reset after %0d current quads", cut);
    push_frame(SCENE_NATURAL, 4, 1'b1, 1, seed + 1);
    reset_block(random_range(random_state, 1, 6));
    wait_done();

    // A configured stripe, then a reset inside its STATS packet
    realistic_config_words(1, words);
    push_config(words);
    realistic_gains(random_state, gains);
    push_gains(gains);
    push_frame(SCENE_NATURAL, 2, 1'b1, 2, seed + 2);
    first = stripes.size();
    cut   = 2 * ROW_QUADS + random_range(random_state, 1, 4);
    send();
    do @(posedge clk); while (stripes.size() == first || compare_stripe == first && compare_word < cut);
    $display("reset after %0d output words", cut);
    push_frame(SCENE_RANDOM, 2, 1'b1, 3, seed + 3);
    reset_block(random_range(random_state, 1, 6));
    wait_done();

    // A reset inside a GAINS packet; the next stripe has unity gain
    realistic_gains(random_state, gains);
    push_gains(gains);
    push_stripe(2, 1'b1, 0);
    send();
    do @(posedge clk); while (cur_queue.size() > 100);
    $display("reset inside a GAINS packet");
    push_frame(SCENE_NATURAL, 2, 1'b1, 0, seed + 4);
    reset_block(random_range(random_state, 1, 6));
    wait_done();

    // Reset during the prefill of the reference
    make_scene(SCENE_NATURAL, 4, seed + 5, cur, reference);
    push_stripe(4, 1'b1, 1);
    push_quads(cur, 0, 4 * ROW_QUADS);
    push_reference(reference);
    first = stripes.size();
    cut   = random_range(random_state, 1, 500);
    send();
    do @(posedge clk); while (stripes.size() == first || ref_log.size() < stripes[first].ref_base + cut);
    $display("reset after %0d reference quads", cut);
    realistic_config_words(0, words);
    push_config(words);
    push_frame(SCENE_NATURAL, 4, 1'b1, 1, seed + 6);
    reset_block(random_range(random_state, 1, 6));
    wait_done();
  endtask

  initial begin
    decoder_reset(decoder);
    sent_config = reset_config();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "preview":  test_preview();
      "idle":     test_idle();
      "random":   test_random();
      "stall":    test_stall();
      "packets":  test_packets();
      "edges":    test_edges();
      "tall":     test_tall();
      "reset":    test_reset();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase

    // Anything after this point is an extra word
    wait_edges(300);
    finish_bench();
  end

endmodule
