// -----------------------------------------------------------------------------
// tnr_block_match.sv
// Block SAD for one search offset
// -----------------------------------------------------------------------------
module tnr_block_match
  import tnr_pkg::*;
#(
  parameter bit SPLIT = 1'b0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 step,
  input  logic                 window_valid,
  input  logic                 difference_valid,
  input  logic                 difference_first,
  input  logic                 pair_valid,

  input  logic [LUMA_BITS-1:0] cur_top,
  input  logic [LUMA_BITS-1:0] cur_bottom,
  input  logic [LUMA_BITS-1:0] ref_top_left,
  input  logic [LUMA_BITS-1:0] ref_top_right,
  input  logic [LUMA_BITS-1:0] ref_bottom_left,
  input  logic [LUMA_BITS-1:0] ref_bottom_right,

  output logic [15:0]          sad
);

  logic                 difference_clk;
  logic                 pair_clk;
  logic                 sum_clk;
  logic [LUMA_BITS:0]   top_sum;
  logic [LUMA_BITS:0]   bottom_sum;
  logic [LUMA_BITS:0]   top_difference;
  logic [LUMA_BITS:0]   bottom_difference;
  logic [LUMA_BITS-1:0] top_magnitude;
  logic [LUMA_BITS-1:0] bottom_magnitude;
  logic [LUMA_BITS:0]   pair_sum;
  logic                 pair_carry;
  logic                 pair_first;
  logic [15:0]          sad_base;

  // Split adds
  // Synthesis maps a plain add as a ripple chain once its estimate of the
  // period is met, and the layout's scan flops and gated clocks then take
  // the margin. Each add is therefore split, with both upper halves formed
  // beside the lower one and the lower carry choosing between them.
  localparam int LOW_BITS = 7;

  function automatic logic [LUMA_BITS:0] split_difference(
    input logic [LUMA_BITS-1:0] minuend,
    input logic [LUMA_BITS-1:0] subtrahend
  );
    logic [LOW_BITS:0]           low;
    logic [LUMA_BITS-LOW_BITS:0] high;
    logic [LUMA_BITS-LOW_BITS:0] high_borrow;

    low         = {1'b0, minuend[LOW_BITS-1:0]} - {1'b0, subtrahend[LOW_BITS-1:0]};
    high        = {1'b0, minuend[LUMA_BITS-1:LOW_BITS]} - {1'b0, subtrahend[LUMA_BITS-1:LOW_BITS]};
    high_borrow = {1'b0, minuend[LUMA_BITS-1:LOW_BITS]} + {1'b1, ~subtrahend[LUMA_BITS-1:LOW_BITS]};
    return {low[LOW_BITS] ? high_borrow : high, low[LOW_BITS-1:0]};
  endfunction

  function automatic logic [LUMA_BITS:0] split_pair(
    input logic [LUMA_BITS-1:0] left,
    input logic [LUMA_BITS-1:0] right,
    input logic                 carry
  );
    logic [LOW_BITS+1:0]           low;
    logic [LUMA_BITS-LOW_BITS:0]   high;
    logic [LUMA_BITS-LOW_BITS+1:0] high_carry;

    low        = {1'b0, left[LOW_BITS-1:0], carry} + {1'b0, right[LOW_BITS-1:0], carry};
    high       = {1'b0, left[LUMA_BITS-1:LOW_BITS]} + {1'b0, right[LUMA_BITS-1:LOW_BITS]};
    high_carry = {1'b0, left[LUMA_BITS-1:LOW_BITS], 1'b1} + {1'b0, right[LUMA_BITS-1:LOW_BITS], 1'b1};
    return {low[LOW_BITS+1] ? high_carry[LUMA_BITS-LOW_BITS+1:1] : high, low[LOW_BITS:1]};
  endfunction

  function automatic logic [15:0] split_sum(
    input logic [15:0]        base,
    input logic [LUMA_BITS:0] pair,
    input logic               carry
  );
    logic [9:0]  low;
    logic [7:0]  high;
    logic [8:0]  high_carry;

    low        = {1'b0, base[7:0], carry} + {1'b0, pair[7:0], carry};
    high       = base[15:8] + 8'(pair[LUMA_BITS:8]);
    high_carry = {base[15:8], 1'b1} + {8'(pair[LUMA_BITS:8]), 1'b1};
    return {low[9] ? high_carry[8:1] : high, low[8:1]};
  endfunction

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
  // The window hands over the reference proxy whole, so each difference is
  // one subtraction. A SPLIT unit gets the two quads of a half-quad offset
  // instead and forms floor((2 cur - a - b) / 2), which equals cur - P.
  if (SPLIT) begin : split_g
    logic [LUMA_BITS+1:0] top_double;
    logic [LUMA_BITS+1:0] bottom_double;

    assign top_double    = {1'b0, cur_top, 1'b0} - (LUMA_BITS+2)'(ref_top_left) - (LUMA_BITS+2)'(ref_top_right);
    assign bottom_double = {1'b0, cur_bottom, 1'b0} - (LUMA_BITS+2)'(ref_bottom_left) - (LUMA_BITS+2)'(ref_bottom_right);
    assign top_sum       = top_double[LUMA_BITS+1:1];
    assign bottom_sum    = bottom_double[LUMA_BITS+1:1];
  end else begin : whole_g
    assign top_sum    = split_difference(cur_top, ref_top_left);
    assign bottom_sum = split_difference(cur_bottom, ref_bottom_left);
  end

  always_ff @(posedge difference_clk) begin
    top_difference    <= top_sum;
    bottom_difference <= bottom_sum;
  end

  // Pair sum
  // The magnitude of a negative difference is its complement plus one. The
  // top one enters the pair sum as its carry and the bottom one is kept as a
  // carry for the block sum. Both magnitudes are at most 8190.
  assign top_magnitude    = top_difference[LUMA_BITS-1:0] ^ {LUMA_BITS{top_difference[LUMA_BITS]}};
  assign bottom_magnitude = bottom_difference[LUMA_BITS-1:0] ^ {LUMA_BITS{bottom_difference[LUMA_BITS]}};

  always_ff @(posedge pair_clk) begin
    pair_sum   <= split_pair(top_magnitude, bottom_magnitude, top_difference[LUMA_BITS]);
    pair_carry <= bottom_difference[LUMA_BITS];
    pair_first <= difference_first;
  end

  // Block sum
  // Only the pair sum and its carry enter the loop, so the loop is one
  // two-input add.
  assign sad_base = sad & {16{~pair_first}};

  always_ff @(posedge sum_clk) begin
    sad <= split_sum(sad_base, pair_sum, pair_carry);
  end

endmodule
