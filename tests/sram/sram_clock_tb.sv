// -----------------------------------------------------------------------------
// sram_clock_tb.sv
// Macro clock and read data of the SRAM wrapper
// -----------------------------------------------------------------------------
module sram_clock_tb;

  localparam int STEPPED = 0;
  localparam int FREE    = 1;
  localparam int WAYS    = 2;
  localparam int POOL    = 24;
  localparam int REPORTS = 5;

  localparam int MIN_READS      = 100;
  localparam int MIN_HOLDS      = 100;
  localparam int MIN_LATE_READS = 10;

  typedef enum {TRAFFIC, QUIET, RESET, SHIFT, SHIFT_LAST, SWEEP} phase_t;

  logic             clk = 1'b0;
  logic             reset;
  logic             scan_en;
  logic             advance;
  logic [WAYS-1:0]  access_en;
  logic [WAYS-1:0]  write_en;
  logic [7:0]       address    [WAYS];
  logic [63:0]      write_data [WAYS];
  wire  [63:0]      read_data  [WAYS];

  // Stepped, as the reference and current macros are used
  tnr_sram_256x64 dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .access_en  (access_en[STEPPED]),
    .write_en   (write_en[STEPPED]),
    .address    (address[STEPPED]),
    .write_data (write_data[STEPPED]),
    .read_data  (read_data[STEPPED])
  );

  // Free-running, as tile_mem is used
  tnr_sram_256x64 dut_free (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .advance    (1'b1),
    .access_en  (access_en[FREE]),
    .write_en   (write_en[FREE]),
    .address    (address[FREE]),
    .write_data (write_data[FREE]),
    .read_data  (read_data[FREE])
  );

  always #1 clk = ~clk;

  // Macro clock edges
  // Rising edges are counted as they come and charged at the next falling
  // edge to the cycle that has just ended.
  bit counting = 1'b0;
  int macro_edges   [WAYS];
  int clock_unknown [WAYS];

  always @(posedge dut.u_macro.clk) begin
    macro_edges[STEPPED]++;
  end

  always @(posedge dut_free.u_macro.clk) begin
    macro_edges[FREE]++;
  end

  always @(dut.u_macro.clk) begin
    if (counting && $isunknown(dut.u_macro.clk)) begin
      clock_unknown[STEPPED]++;
    end
  end

  always @(dut_free.u_macro.clk) begin
    if (counting && $isunknown(dut_free.u_macro.clk)) begin
      clock_unknown[FREE]++;
    end
  end

  // Reference memory
  logic [63:0] memory  [WAYS][256];
  bit          written [WAYS][256];

  // Access registered in a step and not yet made
  bit          issued         [WAYS];
  bit          issued_write   [WAYS];
  logic [7:0]  issued_address [WAYS];
  logic [63:0] issued_data    [WAYS];

  // Read made and not yet registered
  bit          made_read    [WAYS];
  bit          made_known   [WAYS];
  logic [7:0]  made_address [WAYS];
  logic [63:0] made_data    [WAYS];

  // Read data expected on the outputs
  bit          held_known   [WAYS];
  logic [7:0]  held_address [WAYS];
  logic [63:0] held_data    [WAYS];

  // Counts
  int cycle = 0;
  bit shift_done = 1'b0;
  int edges_seen    [WAYS];
  int total_edges   [WAYS];
  int accesses      [WAYS];
  int idle_edges    [WAYS];
  int stalled_edges [WAYS];
  int shift_edges   [WAYS];
  int missed_steps  [WAYS];
  int reads_checked [WAYS];
  int reads_wrong   [WAYS];
  int late_reads    [WAYS];
  int holds_checked [WAYS];
  int holds_broken  [WAYS];
  int reported      [WAYS];

  function automatic int both(int counts [WAYS]);
    return counts[STEPPED] + counts[FREE];
  endfunction

  function automatic string way_name(int way);
    return way == STEPPED ? "stepped" : "free";
  endfunction

  function automatic void report(int way, string text);
    reported[way]++;
    if (reported[way] <= REPORTS) begin
      $display("ERROR %s cycle %0d: %s", way_name(way), cycle, text);
    end
  endfunction

  // Model
  function automatic void make_access(int way);
    accesses[way]++;
    if (issued_write[way]) begin
      memory[way][issued_address[way]]  = issued_data[way];
      written[way][issued_address[way]] = 1'b1;
    end else begin
      made_read[way]    = 1'b1;
      made_known[way]   = written[way][issued_address[way]];
      made_address[way] = issued_address[way];
      made_data[way]    = memory[way][issued_address[way]];
    end
    issued[way] = 1'b0;
  endfunction

  function automatic void forget(int way);
    issued[way]     = 1'b0;
    made_read[way]  = 1'b0;
    held_known[way] = 1'b0;
  endfunction

  function automatic void check_arrival(int way);
    held_known[way]   = made_known[way];
    held_address[way] = made_address[way];
    held_data[way]    = made_data[way];
    made_read[way]    = 1'b0;
    if (held_known[way]) begin
      reads_checked[way]++;
      late_reads[way] += shift_done;
      if (read_data[way] !== held_data[way]) begin
        reads_wrong[way]++;
        report(way, $sformatf("read of address %02h gave %h, expected %h", held_address[way], read_data[way],
                              held_data[way]));
      end
    end
  endfunction

  function automatic void check_hold(int way);
    if (held_known[way]) begin
      holds_checked[way]++;
      if (read_data[way] !== held_data[way]) begin
        holds_broken[way]++;
        report(way, $sformatf("read data of address %02h changed to %h in a stalled cycle, expected %h",
                              held_address[way], read_data[way], held_data[way]));
      end
    end
  endfunction

  // Cycle accounting
  // Called at the falling edge, while the inputs of the cycle that has just
  // ended are still driven.
  function automatic void account(int way);
    int edges;
    bit step;

    edges           = macro_edges[way] - edges_seen[way];
    edges_seen[way] = macro_edges[way];
    step            = (way == FREE) || advance;
    if (!counting) begin
      return;
    end
    total_edges[way] += edges;

    if (scan_en) begin
      shift_edges[way] += edges;
      if (edges != 0) begin
        report(way, $sformatf("%0d macro edges in scan shift", edges));
      end
      forget(way);

    // An access registered before reset rose may be made in the first reset
    // cycle if that is a step. The bench takes the macro edge as the sign.
    end else if (reset) begin
      if (issued[way] && step && edges > 0) begin
        make_access(way);
        edges--;
      end
      if (step) begin
        idle_edges[way] += edges;
      end else begin
        stalled_edges[way] += edges;
      end
      if (edges != 0) begin
        report(way, $sformatf("%0d macro edges in reset", edges));
      end
      forget(way);

    end else if (!step) begin
      stalled_edges[way] += edges;
      if (edges != 0) begin
        report(way, $sformatf("%0d macro edges in a stalled cycle", edges));
      end
      check_hold(way);

    end else begin
      if (made_read[way]) begin
        check_arrival(way);
      end
      if (issued[way]) begin
        if (edges != 1) begin
          missed_steps[way]++;
          report(way, $sformatf("%0d macro edges in the step that makes an access to address %02h", edges,
                                issued_address[way]));
        end
        make_access(way);
      end else begin
        idle_edges[way] += edges;
        if (edges != 0) begin
          report(way, $sformatf("%0d macro edges in an idle step", edges));
        end
      end
      issued[way]         = access_en[way];
      issued_write[way]   = write_en[way];
      issued_address[way] = address[way];
      issued_data[way]    = write_data[way];
    end
  endfunction

  // Stimulus
  logic [7:0] pool [POOL];
  int         stall_left = 0;
  int         stretch_left [WAYS];
  bit         stretch_busy [WAYS];
  logic [7:0] sweep_list   [WAYS][256];
  int         sweep_count  [WAYS];
  int         sweep_next   [WAYS];

  // Most addresses come from a small pool, so that reads find written words
  function automatic logic [7:0] pick_address();
    if ($urandom_range(3) != 0) begin
      return pool[$urandom_range(POOL - 1)];
    end
    return 8'($urandom);
  endfunction

  function automatic void drive_random(int way, int access_percent);
    access_en[way]  = ($urandom_range(99) < access_percent);
    write_en[way]   = $urandom_range(1);
    address[way]    = pick_address();
    write_data[way] = {$urandom, $urandom};
  endfunction

  // Stall runs of 1 to 6 cycles
  function automatic void drive_advance();
    if (stall_left > 0) begin
      stall_left--;
      advance = 1'b0;
    end else if ($urandom_range(3) == 0) begin
      stall_left = $urandom_range(5);
      advance    = 1'b0;
    end else begin
      advance = 1'b1;
    end
  endfunction

  // Busy and idle stretches, counted in steps
  function automatic void drive_traffic(int way);
    if (stretch_left[way] == 0) begin
      stretch_busy[way] = ($urandom_range(9) < 7);
      stretch_left[way] = stretch_busy[way] ? $urandom_range(40, 5) : $urandom_range(20, 2);
    end
    stretch_left[way]--;
    drive_random(way, stretch_busy[way] ? 75 : 0);
  endfunction

  function automatic void drive_sweep(int way);
    drive_random(way, 0);
    if (sweep_next[way] < sweep_count[way]) begin
      access_en[way] = 1'b1;
      write_en[way]  = 1'b0;
      address[way]   = sweep_list[way][sweep_next[way]];
      sweep_next[way]++;
    end
  endfunction

  // Inputs of the next cycle. The first cycle after reset is always a step
  // that presents an access.
  function automatic void drive(phase_t phase);
    bit after_reset;

    after_reset = (reset === 1'b1) && (phase == TRAFFIC || phase == SWEEP);
    reset       = (phase == RESET);
    scan_en     = (phase == SHIFT || phase == SHIFT_LAST);

    if (phase == RESET || phase == SHIFT || phase == SHIFT_LAST) begin
      stall_left = 0;
      advance    = $urandom_range(1);
    end else if (after_reset) begin
      stall_left = 0;
      advance    = 1'b1;
    end else begin
      drive_advance();
    end

    for (int way = 0; way < WAYS; way++) begin
      if (way == STEPPED && !advance && phase != RESET && phase != SHIFT && phase != SHIFT_LAST) begin
        drive_random(way, 50);
      end else begin
        case (phase)
          TRAFFIC: begin
            drive_traffic(way);
          end
          SWEEP: begin
            drive_sweep(way);
          end
          QUIET: begin
            drive_random(way, 0);
          end
          SHIFT_LAST: begin
            drive_random(way, 0);
          end
          default: begin
            drive_random(way, 50);
          end
        endcase
      end
      if (after_reset && phase == TRAFFIC) begin
        access_en[way] = 1'b1;
      end
    end
  endfunction

  task automatic run(phase_t phase, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      account(STEPPED);
      account(FREE);
      cycle++;
      drive(phase);
    end
  endtask

  function automatic bit pending();
    return issued[STEPPED] || made_read[STEPPED] || issued[FREE] || made_read[FREE];
  endfunction

  // Watchdog
  initial begin
    #40000;
    $display("FAIL sram-clock: no end after 20000 cycles");
    $fatal(1);
  end

  // Sequence
  initial begin
    int    seed;
    string reasons;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int index = 0; index < POOL; index++) begin
      pool[index] = 8'($urandom);
    end

    reset      = 1'b1;
    scan_en    = 1'b0;
    advance    = 1'b0;
    access_en  = '0;
    write_en   = '0;
    for (int way = 0; way < WAYS; way++) begin
      address[way]    = '0;
      write_data[way] = '0;
    end

    // Power-up reset
    // The wrappers' registers are unknown until the first reset edge, so
    // the count starts after it.
    run(RESET, 2);
    counting = 1'b1;
    run(RESET, 2);
    run(TRAFFIC, 700);

    // Reset in mid-traffic
    run(RESET, $urandom_range(4, 1));
    run(TRAFFIC, 700);

    // Scan shift
    // The last shift cycle leaves the access registers clear. A set one
    // would be a capture, in which the macro is clocked as in function.
    run(SHIFT, $urandom_range(60, 30));
    run(SHIFT_LAST, 1);
    run(RESET, $urandom_range(4, 2));
    shift_done = 1'b1;

    // Every written word after the shift
    for (int way = 0; way < WAYS; way++) begin
      for (int word = 0; word < 256; word++) begin
        if (written[way][word]) begin
          sweep_list[way][sweep_count[way]] = 8'(word);
          sweep_count[way]++;
        end
      end
    end
    while (sweep_next[STEPPED] < sweep_count[STEPPED] || sweep_next[FREE] < sweep_count[FREE]) begin
      run(SWEEP, 1);
    end
    run(TRAFFIC, 500);

    // Drain
    run(QUIET, 4);
    while (pending()) begin
      run(QUIET, 1);
    end
    run(QUIET, 1);

    // Summary
    for (int way = 0; way < WAYS; way++) begin
      $display("sram-clock %s: %0d accesses, %0d macro edges, ", way_name(way), accesses[way], total_edges[way],
               "idle %0d, stalled %0d, shift %0d, ", idle_edges[way], stalled_edges[way], shift_edges[way],
               "%0d reads checked, %0d stall holds checked", reads_checked[way], holds_checked[way]);
    end

    reasons = "";
    if (both(idle_edges) + both(stalled_edges) + both(shift_edges) != 0) begin
      reasons = {reasons, ", ", $sformatf("idle %0d, stalled %0d, shift %0d macro edges outside accesses",
                                           both(idle_edges), both(stalled_edges), both(shift_edges))};
    end
    for (int way = 0; way < WAYS; way++) begin
      if (missed_steps[way] != 0) begin
        reasons = {reasons, ", ", $sformatf("%0d %s access steps without one macro edge", missed_steps[way],
                                             way_name(way))};
      end
      if (reads_wrong[way] != 0) begin
        reasons = {reasons, ", ", $sformatf("%0d of %0d %s reads wrong", reads_wrong[way], reads_checked[way],
                                             way_name(way))};
      end
      if (holds_broken[way] != 0) begin
        reasons = {reasons, ", ", $sformatf("%0d of %0d %s stall holds broken", holds_broken[way],
                                             holds_checked[way], way_name(way))};
      end
      if (clock_unknown[way] != 0) begin
        reasons = {reasons, ", ", $sformatf("%0d unknown values on the %s macro clock", clock_unknown[way],
                                             way_name(way))};
      end
      if (total_edges[way] != accesses[way]) begin
        reasons = {reasons, ", ", $sformatf("%0d %s macro edges for %0d accesses", total_edges[way], way_name(way),
                                             accesses[way])};
      end

      // Too little traffic would pass without testing anything
      if (reads_checked[way] < MIN_READS || late_reads[way] < MIN_LATE_READS) begin
        reasons = {reasons, ", ", $sformatf("only %0d %s reads checked, %0d after the shift", reads_checked[way],
                                             way_name(way), late_reads[way])};
      end
    end
    if (holds_checked[STEPPED] < MIN_HOLDS) begin
      reasons = {reasons, ", ", $sformatf("only %0d stall holds checked", holds_checked[STEPPED])};
    end

    if (reasons != "") begin
      $display("FAIL sram-clock: %s", reasons.substr(2, reasons.len() - 1));
      $fatal(1);
    end
    $display("PASS sram-clock: %0d accesses, %0d macro edges, ", both(accesses), both(total_edges),
             "idle %0d, stalled %0d, shift %0d, ", both(idle_edges), both(stalled_edges), both(shift_edges),
             "%0d reads checked, %0d stall holds checked", both(reads_checked), both(holds_checked));
    $finish;
  end

endmodule
