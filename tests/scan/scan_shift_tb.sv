// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift harness for the routed netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;
  import tnr_pkg::*;

  logic                   clk = 1'b1;
  logic                   rst_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   cur_ready;
  logic                   ref_ready;
  logic                   out_valid;
  logic [QUAD_BITS-1:0]   out_data;
  logic                   out_packet;
  logic                   out_last;

  rideau_tnr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cur_valid  (1'b0),
    .cur_ready  (cur_ready),
    .cur_data   ('0),
    .cur_packet (1'b0),
    .cur_last   (1'b0),
    .ref_valid  (1'b0),
    .ref_ready  (ref_ready),
    .ref_data   ('0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_packet (out_packet),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Shift
  // Each line of the response holds the chain inputs for the next edge and
  // the chain outputs after the edges so far, both with chain 0 rightmost.
  initial begin
    int    cycles;
    int    seed;
    int    response;
    string response_file;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1024;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("response=%s", response_file)) response_file = "scan_response.txt";
    void'($urandom(seed));
    response = $fopen(response_file, "w");

    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = SCAN_CHAINS'({$urandom, $urandom});
      $fwrite(response, "%b %b\n", scan_in, scan_out);
    end

    $fclose(response);
    $finish;
  end

endmodule
