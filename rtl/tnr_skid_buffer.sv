// -----------------------------------------------------------------------------
// tnr_skid_buffer.sv
// Two-entry buffer with registered ready
// -----------------------------------------------------------------------------
module tnr_skid_buffer #(
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n_raw,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_pop;

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Occupancy and ready
  // Ready takes the raw reset, so no transfer completes into a buffer
  // that the registered reset is about to clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= 2'd0;
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      count     <= count_next;
      out_valid <= (count_next != 2'd0);
      in_ready  <= rst_n_raw & (count_next != 2'd2);
    end
  end

  // Entries
  assign head_load  = push & ((count == 2'd0) | ((count == 2'd1) & pop)) | (pop & (count == 2'd2));
  assign spare_load = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  tnr_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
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

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
