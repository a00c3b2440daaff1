// -----------------------------------------------------------------------------
// tnr_search_window.sv
// Two-row luma window of one vertical offset
// -----------------------------------------------------------------------------
module tnr_search_window
  import tnr_pkg::*;
#(
  parameter int TAPS = 7
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            step,
  input  logic                            valid,
  input  logic                            pad,
  input  logic                            fill,

  input  logic [LUMA_BITS-1:0]            ref_top,
  input  logic [LUMA_BITS-1:0]            ref_bottom,
  input  logic [LUMA_BITS-1:0]            cur_top_in,
  input  logic [LUMA_BITS-1:0]            cur_bottom_in,

  output logic [TAPS-1:0][LUMA_BITS-1:0]  top_taps,
  output logic [TAPS-1:0][LUMA_BITS-1:0]  bottom_taps,
  output logic [LUMA_BITS-1:0]            cur_top,
  output logic [LUMA_BITS-1:0]            cur_bottom
);

  logic                 top_clk;
  logic                 bottom_clk;
  logic [LUMA_BITS-1:0] top_entry;
  logic [LUMA_BITS-1:0] bottom_entry;

  tnr_clock_gate u_cg_top (
    .clk         (clk),
    .enable      (step & valid),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  tnr_clock_gate u_cg_bottom (
    .clk         (clk),
    .enable      (step & valid),
    .test_enable (scan_en),
    .gated_clk   (bottom_clk)
  );

  // Right edge repeats column 255
  assign top_entry    = pad ? top_taps[TAPS-1]    : ref_top;
  assign bottom_entry = pad ? bottom_taps[TAPS-1] : ref_bottom;

  // Shift, or fill the whole row with column 0
  // Column 0 arrives first in its band, so filling every tap with it makes
  // the taps left of the stripe read column 0 with no mux at the taps.
  always_ff @(posedge top_clk) begin
    for (int i = 0; i < TAPS - 1; i++) begin
      if (fill) begin
        top_taps[i] <= top_entry;
      end else begin
        top_taps[i] <= top_taps[i + 1];
      end
    end
    top_taps[TAPS-1] <= top_entry;
    cur_top          <= cur_top_in;
  end

  always_ff @(posedge bottom_clk) begin
    for (int i = 0; i < TAPS - 1; i++) begin
      if (fill) begin
        bottom_taps[i] <= bottom_entry;
      end else begin
        bottom_taps[i] <= bottom_taps[i + 1];
      end
    end
    bottom_taps[TAPS-1] <= bottom_entry;
    cur_bottom          <= cur_bottom_in;
  end

endmodule
