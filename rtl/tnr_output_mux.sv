// -----------------------------------------------------------------------------
// tnr_output_mux.sv
// Output buffer for filtered quads and STATS words
// -----------------------------------------------------------------------------
module tnr_output_mux
  import tnr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n_raw,
  input  logic                 scan_en,
  input  logic                 step,

  input  logic                 dp_valid,
  input  logic [QUAD_BITS-1:0] dp_quad,
  input  logic [COL_BITS-1:0]  dp_col,

  input  logic                 stats_valid,
  input  logic [QUAD_BITS-1:0] stats_data,
  input  logic                 stats_last,
  output logic                 stats_take,

  output logic                 stall,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [QUAD_BITS-1:0] out_data,
  output logic                 out_packet,
  output logic                 out_last
);

  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 quad_push;
  logic                 push;
  logic                 pop;
  logic                 head_load;
  logic                 spare_load;
  logic                 head_clk;
  logic                 spare_clk;

  logic [QUAD_BITS-1:0] in_data;
  logic                 in_packet;
  logic                 in_last;
  logic [QUAD_BITS-1:0] spare_data;
  logic                 spare_packet;
  logic                 spare_last;

  // Pushes
  // A STATS word waits for any cycle without a quad push and only needs the
  // buffer not to be full, so out_ready does not reach the statistics unit.
  assign quad_push  = step & dp_valid;
  assign stats_take = stats_valid & ~quad_push & (count != 2'd2);
  assign push       = quad_push | stats_take;
  assign pop        = out_valid & out_ready;

  assign in_data   = quad_push ? dp_quad : stats_data;
  assign in_packet = ~quad_push;
  assign in_last   = quad_push ? (dp_col == 8'd255) : stats_last;

  // Occupancy, valid and stall
  // The stall register holds "two words after this edge", so the quad of
  // the step in flight always finds a free entry.
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= 2'd0;
      out_valid <= 1'b0;
      stall     <= 1'b0;
    end else begin
      count     <= count_next;
      out_valid <= rst_n_raw & (count_next != 2'd0);
      stall     <= (count_next == 2'd2);
    end
  end

  // Entries
  assign head_load  = (push & ((count == 2'd0) | pop)) | ((count == 2'd2) & pop);
  assign spare_load = push & (count == 2'd1) & ~pop;

  tnr_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tnr_clock_gate u_cg_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      out_data <= spare_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Flags are reset so that no control output is unknown after reset
  always_ff @(posedge head_clk) begin
    if (reset) begin
      out_packet <= 1'b0;
      out_last   <= 1'b0;
    end else if (count == 2'd2) begin
      out_packet <= spare_packet;
      out_last   <= spare_last;
    end else begin
      out_packet <= in_packet;
      out_last   <= in_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data   <= in_data;
    spare_packet <= in_packet;
    spare_last   <= in_last;
  end

  // Checks
  a_no_push_when_full : assert property (@(posedge clk) disable iff (reset)
    !(push && (count == 2'd2)));

endmodule
