// -----------------------------------------------------------------------------
// tnr_search_compare.sv
// Registered minimum of up to four candidates
// -----------------------------------------------------------------------------
module tnr_search_compare #(
  parameter int INPUTS    = 4,
  parameter int RANK_BITS = 6
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             step,
  input  logic                             valid,

  input  logic [INPUTS-1:0][15:0]          sad,
  input  logic [INPUTS-1:0][15:0]          sad_left,
  input  logic [INPUTS-1:0][15:0]          sad_right,
  input  logic [INPUTS-1:0][RANK_BITS-1:0] rank,

  output logic [15:0]                      best_sad,
  output logic [15:0]                      best_left,
  output logic [15:0]                      best_right,
  output logic [RANK_BITS-1:0]             best_rank
);

  logic                    node_clk;
  logic [INPUTS-1:0]       winner;
  logic [15:0]             pick_sad;
  logic [15:0]             pick_left;
  logic [15:0]             pick_right;
  logic [RANK_BITS-1:0]    pick_rank;

  tnr_clock_gate u_cg_node (
    .clk         (clk),
    .enable      (step & valid),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  // Winner select
  // Inputs arrive in priority order, so a later candidate wins only with a
  // strictly smaller sum. One comparator per pair gives a one-hot winner.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < INPUTS; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (sad[i] < sad[j]);
        end else if (j > i) begin
          winner[i] = winner[i] & ~(sad[j] < sad[i]);
        end
      end
    end
  end

  always_comb begin
    pick_sad   = '0;
    pick_left  = '0;
    pick_right = '0;
    pick_rank  = '0;
    for (int i = 0; i < INPUTS; i++) begin
      pick_sad   = pick_sad   | ({16{winner[i]}} & sad[i]);
      pick_left  = pick_left  | ({16{winner[i]}} & sad_left[i]);
      pick_right = pick_right | ({16{winner[i]}} & sad_right[i]);
      pick_rank  = pick_rank  | ({RANK_BITS{winner[i]}} & rank[i]);
    end
  end

  // Node register
  always_ff @(posedge node_clk) begin
    best_sad   <= pick_sad;
    best_left  <= pick_left;
    best_right <= pick_right;
    best_rank  <= pick_rank;
  end

endmodule
