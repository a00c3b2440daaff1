// -----------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state reset harness for control outputs
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;
  import tnr_pkg::*;

  logic                   clk = 1'b1;
  logic                   rst_n;
  logic                   cur_valid;
  logic                   cur_ready;
  logic [QUAD_BITS-1:0]   cur_data;
  logic                   cur_packet;
  logic                   cur_last;
  logic                   ref_valid;
  logic                   ref_ready;
  logic [QUAD_BITS-1:0]   ref_data;
  logic                   out_valid;
  logic                   out_ready;
  logic [QUAD_BITS-1:0]   out_data;
  logic                   out_packet;
  logic                   out_last;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  // Stimulus
  task automatic drive_idle();
    cur_valid  = 1'b0;
    cur_data   = '0;
    cur_packet = 1'b0;
    cur_last   = 1'b0;
    ref_valid  = 1'b0;
    ref_data   = '0;
    out_ready  = 1'b1;
    scan_in    = '0;
  endtask

  task automatic drive_random();
    cur_valid  = $urandom_range(1);
    cur_data   = {$urandom, $urandom};
    cur_packet = ($urandom_range(15) == 0);
    cur_last   = ($urandom_range(7) == 0);
    ref_valid  = $urandom_range(1);
    ref_data   = {$urandom, $urandom};
    out_ready  = ($urandom_range(3) != 0);
    scan_in    = SCAN_CHAINS'({$urandom, $urandom});
  endtask

  // Checks
  // The ready and valid outputs take the raw reset and must be known after
  // the first edge that samples rst_n low. The packet flags follow the
  // registered reset one edge later.
  int handshake_from = -1;
  int flags_from     = -1;
  int cycle          = 0;
  int unknown        = 0;
  int transfers      = 0;

  task automatic check_outputs();
    logic [2:0] handshake;
    logic [1:0] flags;

    handshake = {cur_ready, ref_ready, out_valid};
    flags     = {out_packet, out_last};
    if (handshake_from >= 0 && cycle > handshake_from && $isunknown(handshake)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("cycle %0d: cur_ready %b ref_ready %b out_valid %b", cycle, cur_ready, ref_ready, out_valid);
      end
    end
    if (flags_from >= 0 && cycle > flags_from && $isunknown(flags)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("cycle %0d: out_packet %b out_last %b", cycle, out_packet, out_last);
      end
    end
  endtask

  always @(posedge clk) begin
    transfers <= transfers + (cur_valid === 1'b1 && cur_ready === 1'b1) + (ref_valid === 1'b1 && ref_ready === 1'b1)
                           + (out_valid === 1'b1 && out_ready === 1'b1);
  end

  // Sequence
  // Inputs change and outputs are read at the falling edge, so cycle N
  // shows the state after N rising edges.
  task automatic run(int cycles, bit random_inputs, bit reset_low);
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      if (random_inputs) begin
        drive_random();
      end else begin
        drive_idle();
      end
      rst_n = ~reset_low;
      if (reset_low && handshake_from < 0) begin
        handshake_from = cycle;
        flags_from     = cycle + 1;
      end
      cycle++;
    end
  endtask

  initial begin
    int seed;
    int reset_cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    void'($urandom(seed));

    scan_en = 1'b0;
    rst_n   = 1'b1;
    drive_idle();

    // Reset from power-up, then idle and random traffic
    run(reset_cycles, 1'b0, 1'b1);
    run(50, 1'b0, 1'b0);
    run(200, 1'b1, 1'b0);

    // Reset in mid-traffic
    run(3, 1'b1, 1'b1);
    run(150, 1'b1, 1'b0);

    if (unknown != 0) begin
      $error("FAIL reset-x: %0d unknown control outputs after reset", unknown);
    end else begin
      $display("PASS reset-x: control outputs known in %0d cycles after reset, %0d transfers",
               cycle - handshake_from - 1, transfers);
    end
    $finish;
  end

endmodule
