// -----------------------------------------------------------------------------
// stripe_number_check.sv
// Stripe number register and header field
// -----------------------------------------------------------------------------
module stripe_number_check (
  input logic        clk,
  input logic        reset,
  input logic        scan_en,
  input logic        readout_start,
  input logic [15:0] stripe_number,
  input logic [15:0] header_number
);

  // Values before the last core clock edge
  logic        sampled = 1'b0;
  logic        past_reset;
  logic        past_start;
  logic [15:0] past_number;

  always_ff @(posedge clk) begin
    sampled     <= 1'b1;
    past_reset  <= reset;
    past_start  <= readout_start;
    past_number <= stripe_number;
  end

  // The checks are evaluated at every step of the proof, also between core
  // clock edges, so a change of the register without an edge fails as well.
  always_comb begin
    functional_mode : assume (!scan_en);
    if (readout_start) begin
      stripe_number_header : assert (header_number == stripe_number);
    end
    if (sampled) begin
      if (past_reset) begin
        stripe_number_reset : assert (stripe_number == 16'd0);
      end else if (past_start && (past_number == 16'hffff)) begin
        stripe_number_wrap : assert (stripe_number == 16'd0);
      end else if (past_start) begin
        stripe_number_count : assert (stripe_number == past_number + 16'd1);
      end else begin
        stripe_number_hold : assert (stripe_number == past_number);
      end
    end
  end

endmodule

bind tnr_tile_stats stripe_number_check u_stripe_number_check (
  .clk           (clk),
  .reset         (reset),
  .scan_en       (scan_en),
  .readout_start (readout_start),
  .stripe_number (stripe_number),
  .header_number (fifo_in[31:16])
);
