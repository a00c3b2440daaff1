// -----------------------------------------------------------------------------
// rideau_tnr.sv
// Raw Bayer temporal noise reduction top level
// -----------------------------------------------------------------------------
module rideau_tnr
  import tnr_pkg::*;
#(
  parameter int SEARCH_POSITIONS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cur_valid,
  output logic                   cur_ready,
  input  logic [QUAD_BITS-1:0]   cur_data,
  input  logic                   cur_packet,
  input  logic                   cur_last,

  input  logic                   ref_valid,
  output logic                   ref_ready,
  input  logic [QUAD_BITS-1:0]   ref_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [QUAD_BITS-1:0]   out_data,
  output logic                   out_packet,
  output logic                   out_last,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
