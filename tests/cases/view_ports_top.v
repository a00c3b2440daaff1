// -----------------------------------------------------------------------------
// view_ports_top.v
// Liberty view of the block alone, ports brought out
// -----------------------------------------------------------------------------
module view_ports_top (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cur_valid,
  output wire        cur_ready,
  input  wire [47:0] cur_data,
  input  wire        cur_packet,
  input  wire        cur_last,

  input  wire        ref_valid,
  output wire        ref_ready,
  input  wire [47:0] ref_data,

  output wire        out_valid,
  input  wire        out_ready,
  output wire [47:0] out_data,
  output wire        out_packet,
  output wire        out_last,

  input  wire        scan_en,
  input  wire [29:0] scan_in,
  output wire [29:0] scan_out
);

  rideau_tnr u_tnr (
    .clk        (clk),
    .rst_n      (rst_n),
    .cur_valid  (cur_valid),
    .cur_ready  (cur_ready),
    .cur_data   (cur_data),
    .cur_packet (cur_packet),
    .cur_last   (cur_last),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_packet (out_packet),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
