// -----------------------------------------------------------------------------
// tnr_search_window.sv
// Luma window of one reference row
// -----------------------------------------------------------------------------
module tnr_search_window
  import tnr_pkg::*;
#(
  parameter int TAPS  = 6,
  parameter int MEANS = 4
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            step,
  input  logic                            valid,
  input  logic                            pad,
  input  logic                            fill,

  input  logic [LUMA_BITS-1:0]            ref_luma,

  output logic [TAPS-1:1][LUMA_BITS-1:0]  taps,
  output logic [MEANS-1:0][LUMA_BITS-1:0] means
);

  localparam int LOW_BITS = 7;

  logic                          row_clk;
  logic [LUMA_BITS-1:0]          entry;
  logic [LOW_BITS+1:0]           low_sum;
  logic [LUMA_BITS-LOW_BITS:0]   high_sum;
  logic [LUMA_BITS-LOW_BITS+1:0] high_carry_sum;
  logic [LUMA_BITS-1:0]          newest_mean;

  tnr_clock_gate u_cg_row (
    .clk         (clk),
    .enable      (step & valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Right edge repeats column 255
  assign entry = pad ? taps[TAPS-1] : ref_luma;

  // Shift, or fill the whole row with column 0
  // Column 0 arrives first in its band, so filling every tap with it makes
  // the taps left of the stripe read column 0 with no mux at the taps. Tap 0
  // is kept only as the left half of mean 0, so it has no register.
  always_ff @(posedge row_clk) begin
    for (int i = 1; i < TAPS - 1; i++) begin
      if (fill) begin
        taps[i] <= entry;
      end else begin
        taps[i] <= taps[i + 1];
      end
    end
    taps[TAPS-1] <= entry;
  end

  // Rounded means of neighbouring taps
  // Mean i pairs taps i and i + 1. The means shift with the taps, and only
  // the newest is added, from taps that are already registered, so no add
  // follows the entry. MEANS is therefore at most TAPS - 2.
  // The add is split at bit 7 with both upper halves formed beside the
  // lower one, because a full-width ripple chain would leave too little
  // margin after the clock tree.
  assign low_sum        = {1'b0, taps[MEANS][LOW_BITS-1:0], 1'b1} + {1'b0, taps[MEANS+1][LOW_BITS-1:0], 1'b1};
  assign high_sum       = {1'b0, taps[MEANS][LUMA_BITS-1:LOW_BITS]} + {1'b0, taps[MEANS+1][LUMA_BITS-1:LOW_BITS]};
  assign high_carry_sum = {1'b0, taps[MEANS][LUMA_BITS-1:LOW_BITS], 1'b1} + {1'b0, taps[MEANS+1][LUMA_BITS-1:LOW_BITS], 1'b1};
  assign newest_mean    = {low_sum[LOW_BITS+1] ? high_carry_sum[LUMA_BITS-LOW_BITS+1:1] : high_sum, low_sum[LOW_BITS:2]};

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < MEANS - 1; i++) begin
      if (fill) begin
        means[i] <= entry;
      end else begin
        means[i] <= means[i + 1];
      end
    end
    if (fill) begin
      means[MEANS-1] <= entry;
    end else begin
      means[MEANS-1] <= newest_mean;
    end
  end

endmodule
