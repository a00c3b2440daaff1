// -----------------------------------------------------------------------------
// tnr_stripe_rows_check.sv
// Stripe height check bound into the packet decoder
// -----------------------------------------------------------------------------
module tnr_stripe_rows_check
  import tnr_pkg::*;
(
  input logic                clk,
  input logic                reset,
  input logic                running,
  input logic [ROW_BITS-1:0] stripe_rows
);

  // The proof of the cur_mem1 access register assumes this
  a_stripe_rows_steady : assert property (@(posedge clk) disable iff (reset)
    running |-> (stripe_rows >= ROW_BITS'(2)) && $stable(stripe_rows))
    else $error("stripe_rows %0d, %0d one cycle before, while a stripe runs", stripe_rows, $past(stripe_rows));

endmodule

// Only the assertion build reads this file, because the sign-off testbench
// may not reach inside the block.
bind tnr_packet_decoder tnr_stripe_rows_check u_stripe_rows_check (
  .clk         (clk),
  .reset       (reset),
  .running     (running),
  .stripe_rows (stripe_rows)
);
