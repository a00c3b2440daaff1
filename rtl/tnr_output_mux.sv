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
  input  logic                 step_ready,

  input  logic                 dp_valid,
  input  logic [QUAD_BITS-1:0] dp_quad,
  input  logic [COL_BITS-1:0]  dp_col,

  input  logic                 stats_valid,
  input  logic [QUAD_BITS-1:0] stats_data,
  input  logic                 stats_last,
  output logic                 stats_take,

  output logic                 stall_next,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [QUAD_BITS-1:0] out_data,
  output logic                 out_packet,
  output logic                 out_last
);

  logic                 stall;
  logic                 step;
  logic                 quad_push;
  logic                 push;
  logic                 spare_push;
  logic                 moved;
  logic                 spare_waiting;
  logic                 offer_valid;
  logic                 output_load;
  logic                 output_clk;

  logic [QUAD_BITS-1:0] in_data;
  logic                 in_packet;
  logic                 in_last;
  logic [QUAD_BITS-1:0] offer_data;
  logic                 offer_packet;
  logic                 offer_last;

  logic [1:0]           spare_count;
  logic [1:0]           spare_count_next;
  logic                 spare_read;
  logic                 spare_slot;

  logic [1:0][QUAD_BITS-1:0] spare_data;
  logic [1:0]                spare_packet;
  logic [1:0]                spare_last;

  // out_ready port register and the last offer
  // out_ready reaches only this register and the hold multiplexers of the
  // output registers. The spares learn of a word moved to the output
  // registers one cycle late, from moved.
  logic out_ready_q;
  logic offer_q;
  logic refused;

  always_ff @(posedge clk) begin
    out_ready_q <= out_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_q <= 1'b0;
    end else begin
      offer_q <= out_valid & offer_valid;
    end
  end

  assign moved = out_ready_q & offer_q;

  // Refused word
  // A word that waited at the last edge stalls the block even with free
  // spares, so that no input is taken for long while the write DMA holds
  // out_ready low, also when no quad is being pushed (a reference prefill
  // behind a waiting STATS word).
  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= 1'b0;
    end else begin
      refused <= out_valid & ~out_ready;
    end
  end

  // Pushes
  // A STATS word waits for any cycle without a quad push and a free spare,
  // so out_ready does not reach the statistics unit.
  assign step       = step_ready & ~stall;
  assign quad_push  = step & dp_valid;
  assign stats_take = stats_valid & ~quad_push & ~((spare_count == 2'd2) & ~moved);
  assign push       = quad_push | stats_take;

  assign in_data   = quad_push ? dp_quad : stats_data;
  assign in_packet = ~quad_push;
  assign in_last   = quad_push ? (dp_col == 8'd255) : stats_last;

  // Offer
  // The oldest word not yet in the output registers: a spare, or else the
  // word pushed in this cycle.
  assign spare_waiting = (spare_count > {1'b0, moved});
  assign offer_valid   = spare_waiting | push;
  assign offer_data    = spare_waiting ? spare_data[spare_read ^ moved] : in_data;
  assign offer_packet  = spare_waiting ? spare_packet[spare_read ^ moved] : in_packet;
  assign offer_last    = spare_waiting ? spare_last[spare_read ^ moved] : in_last;

  // Output registers
  // The gate opens on any offer; raw out_ready selects load or hold.
  assign output_load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rst_n_raw & ((out_valid & ~out_ready) | offer_valid);
    end
  end

  tnr_clock_gate u_cg_output (
    .clk         (clk),
    .enable      (offer_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      out_data <= offer_data;
    end
  end

  // Flags are reset so that no control output is unknown after reset
  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_packet <= 1'b0;
      out_last   <= 1'b0;
    end else if (output_load) begin
      out_packet <= offer_packet;
      out_last   <= offer_last;
    end
  end

  // Spares
  // While a word is offered, every push also goes to a spare, since the
  // gates cannot know whether the offered word leaves at this edge. A spare
  // moved to the output registers is freed at the next edge.
  assign spare_push       = push & out_valid;
  assign spare_slot       = spare_read ^ spare_count[0];
  assign spare_count_next = spare_count - {1'b0, moved} + {1'b0, spare_push};

  // Stall
  // The stall is formed from registers alone and assumes a push at this
  // edge, so that each unit's copy is loaded over a plain wire. It is set
  // when the spares could hold two words after this edge, and the push of
  // the next step then still finds a free spare whether or not the offered
  // word leaves. A refused word sets it too.
  assign stall_next = ({1'b0, spare_count} + {2'b00, out_valid} >= {2'b00, moved} + 3'd2) | refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_count <= 2'd0;
      spare_read  <= 1'b0;
      stall       <= 1'b0;
    end else begin
      spare_count <= spare_count_next;
      spare_read  <= spare_read ^ moved;
      stall       <= stall_next;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_spare
    logic                 spare_clk;
    logic [QUAD_BITS-1:0] data;
    logic                 packet;
    logic                 last;

    tnr_clock_gate u_cg_spare (
      .clk         (clk),
      .enable      (spare_push & (spare_slot == k)),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      data   <= in_data;
      packet <= in_packet;
      last   <= in_last;
    end

    assign spare_data[k]   = data;
    assign spare_packet[k] = packet;
    assign spare_last[k]   = last;
  end

  // Checks
  a_no_push_when_full : assert property (@(posedge clk) disable iff (reset)
    !(spare_push && (spare_count == 2'd2) && !moved));

endmodule
