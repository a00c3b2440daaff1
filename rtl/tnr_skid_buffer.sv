// -----------------------------------------------------------------------------
// tnr_skid_buffer.sv
// Input port register and three-entry buffer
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

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             port_clk;

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_write;
  logic             spare_read;
  logic             spare_slot;
  logic             head_clk;

  logic [1:0][WIDTH-1:0] spare_data;

  // Port register
  // in_valid ends here, at a register and at the hold multiplexer of the data
  // register, so no port path reaches the count or a clock gate enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  tnr_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (in_valid) begin
      port_data <= in_data;
    end
  end

  // Occupancy and ready
  // The word in the port register is in count_next. Ready also leaves room
  // for the transfer of the current cycle, which the count sees only two
  // edges later, and for one more, so a word a cycle streams through with
  // the head popped every cycle. Ready takes the raw reset, so no transfer
  // completes into a buffer that the registered reset is about to clear.
  assign push       = port_valid;
  assign pop        = out_valid & out_pop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= 2'd0;
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      count     <= count_next;
      out_valid <= (count_next != 2'd0);
      in_ready  <= rst_n_raw & ({1'b0, count_next} + {2'b00, in_ready} <= 3'd2);
    end
  end

  // Head
  assign head_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count >= 2'd2));

  tnr_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count >= 2'd2) begin
      out_data <= spare_data[spare_read];
    end else begin
      out_data <= port_data;
    end
  end

  // Spares
  // Two entries behind the head, written in turn. spare_read names the older.
  assign spare_write = push & ~((count == 2'd0) | ((count == 2'd1) & pop));
  assign spare_slot  = spare_read ^ (count == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_read <= 1'b0;
    end else if (pop & (count >= 2'd2)) begin
      spare_read <= ~spare_read;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_spare
    logic             spare_clk;
    logic [WIDTH-1:0] entry;

    tnr_clock_gate u_cg_spare (
      .clk         (clk),
      .enable      (spare_write & (spare_slot == k)),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      entry <= port_data;
    end

    assign spare_data[k] = entry;
  end

  // Checks
  a_no_push_when_full : assert property (@(posedge clk) disable iff (reset)
    !(push && (count == 2'd3)));

endmodule
