// -----------------------------------------------------------------------------
// flow_control_monitor.sv
// Held output words and quads taken behind them
// -----------------------------------------------------------------------------
module flow_control_monitor (
  input logic        clk,
  input logic        armed,

  input logic        cur_valid,
  input logic        cur_ready,
  input logic        cur_packet,
  input logic        ref_valid,
  input logic        ref_ready,

  input logic        out_valid,
  input logic        out_ready,
  input logic [47:0] out_data,
  input logic        out_packet,
  input logic        out_last
);

  // Counts since the last clear
  int     cur_quads     = 0;
  int     ref_quads     = 0;
  int     waiting_edges = 0;
  int     last_quad_at  = -1;
  int     hold_errors   = 0;

  bit          waited         = 1'b0;
  logic [47:0] waiting_data   = '0;
  logic        waiting_packet = 1'b0;
  logic        waiting_last   = 1'b0;

  function automatic void clear();
    cur_quads     = 0;
    ref_quads     = 0;
    waiting_edges = 0;
    last_quad_at  = -1;
  endfunction

  // Ports are read at the rising edge, before the block's registers move
  always @(posedge clk) begin
    bit waiting;
    bit cur_taken;
    bit ref_taken;

    // Offered word held until taken
    if (armed && waited && (out_valid !== 1'b1 || out_data !== waiting_data || out_packet !== waiting_packet
                            || out_last !== waiting_last)) begin
      hold_errors++;
      $error("output word changed or withdrawn before it was taken: held %h packet %b last %b, now valid %b %h packet %b last %b",
             waiting_data, waiting_packet, waiting_last, out_valid, out_data, out_packet, out_last);
    end

    waiting        = armed && out_valid === 1'b1 && out_ready === 1'b0;
    waited         = waiting;
    waiting_data   = out_data;
    waiting_packet = out_packet;
    waiting_last   = out_last;

    // Quads taken while a word waits
    cur_taken = cur_valid === 1'b1 && cur_ready === 1'b1 && cur_packet === 1'b0;
    ref_taken = ref_valid === 1'b1 && ref_ready === 1'b1;
    if (waiting) begin
      waiting_edges++;
      cur_quads += cur_taken;
      ref_quads += ref_taken;
      if (cur_taken || ref_taken) last_quad_at = waiting_edges;
    end
  end

endmodule
