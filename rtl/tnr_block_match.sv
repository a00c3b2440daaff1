// -----------------------------------------------------------------------------
// tnr_block_match.sv
// Block SAD for one search offset
// -----------------------------------------------------------------------------
module tnr_block_match
  import tnr_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 step,
  input  logic                 window_valid,
  input  logic                 difference_valid,
  input  logic                 pair_valid,
  input  logic                 pair_first,

  input  logic [LUMA_BITS-1:0] cur_top,
  input  logic [LUMA_BITS-1:0] cur_bottom,
  input  logic [LUMA_BITS-1:0] ref_top_left,
  input  logic [LUMA_BITS-1:0] ref_top_right,
  input  logic [LUMA_BITS-1:0] ref_bottom_left,
  input  logic [LUMA_BITS-1:0] ref_bottom_right,

  output logic [15:0]          sad
);

  localparam int WIDE_BITS = LUMA_BITS + 2;

  logic                 difference_clk;
  logic                 pair_clk;
  logic                 sum_clk;
  logic [WIDE_BITS-1:0] top_sum;
  logic [WIDE_BITS-1:0] bottom_sum;
  logic [LUMA_BITS:0]   top_difference;
  logic [LUMA_BITS:0]   bottom_difference;
  logic [LUMA_BITS-1:0] top_magnitude;
  logic [LUMA_BITS-1:0] bottom_magnitude;
  logic [LUMA_BITS:0]   pair_sum;
  logic [15:0]          sad_base;

  tnr_clock_gate u_cg_difference (
    .clk         (clk),
    .enable      (step & window_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  tnr_clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (step & difference_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  tnr_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (step & pair_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Signed differences
  // With P = (a + b + 1) div 2, cur - P equals floor((2 cur - a - b) / 2), so
  // the rounding add never sits in series with the subtraction. Even offsets
  // pass a = b.
  assign top_sum    = {1'b0, cur_top, 1'b0} - WIDE_BITS'(ref_top_left) - WIDE_BITS'(ref_top_right);
  assign bottom_sum = {1'b0, cur_bottom, 1'b0} - WIDE_BITS'(ref_bottom_left) - WIDE_BITS'(ref_bottom_right);

  always_ff @(posedge difference_clk) begin
    top_difference    <= top_sum[WIDE_BITS-1:1];
    bottom_difference <= bottom_sum[WIDE_BITS-1:1];
  end

  // Pair sum
  // The magnitude of a negative difference is its complement plus one, and
  // the two ones enter the sum as carries. Both magnitudes are at most 8190,
  // so the pair fits 14 bits.
  assign top_magnitude    = top_difference[LUMA_BITS-1:0] ^ {LUMA_BITS{top_difference[LUMA_BITS]}};
  assign bottom_magnitude = bottom_difference[LUMA_BITS-1:0] ^ {LUMA_BITS{bottom_difference[LUMA_BITS]}};

  always_ff @(posedge pair_clk) begin
    pair_sum <= (LUMA_BITS+1)'(top_magnitude) + (LUMA_BITS+1)'(bottom_magnitude)
              + (LUMA_BITS+1)'(top_difference[LUMA_BITS]) + (LUMA_BITS+1)'(bottom_difference[LUMA_BITS]);
  end

  // Block sum
  // The pair sum is all that enters the loop, so the loop is one two-input add.
  assign sad_base = sad & {16{~pair_first}};

  always_ff @(posedge sum_clk) begin
    sad <= sad_base + 16'(pair_sum);
  end

endmodule
