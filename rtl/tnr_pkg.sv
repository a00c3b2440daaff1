// -----------------------------------------------------------------------------
// tnr_pkg.sv
// Shared sizes, packet codes and register addresses
// -----------------------------------------------------------------------------
package tnr_pkg;

  // Stripe geometry
  localparam int QUADS_PER_ROW   = 256;
  localparam int COL_BITS        = 8;
  localparam int ROW_BITS        = 12;
  localparam int MAX_ROWS        = 2048;
  localparam int TILE_COLS       = 8;
  localparam int TILE_WIDTH      = 32;
  localparam int TILE_HEIGHT     = 64;
  localparam int TILE_BITS       = 8;

  // Pixel and word formats
  localparam int PIXEL_BITS      = 12;
  localparam int QUAD_BITS       = 48;
  localparam int LUMA_BITS       = 13;
  localparam int WORD_BITS       = 64;
  localparam int STAB_BITS       = 13;
  localparam int GAIN_BITS       = 8;
  localparam int GAIN_UNITY      = 64;

  // Reference macros and stream offset
  localparam int REF_MACROS      = 5;
  localparam int REF_LEAD_ROWS   = 2;

  // Vector lag between search and aligner, in steps
  localparam int MV_LATENCY      = 9;
  localparam int ALIGN_LAG       = MV_LATENCY + 4;

  // Scan
  localparam int SCAN_CHAINS     = 30;

  // Packet types
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_GAINS  = 4'd2;
  localparam logic [3:0] PKT_STRIPE = 4'd3;
  localparam logic [3:0] PKT_STATS  = 4'd4;

  localparam int GAINS_LENGTH    = 256;

  // Configuration register addresses
  localparam logic [7:0] REG_BLACK_LEVEL   = 8'h00;
  localparam logic [7:0] REG_VST_SCALE     = 8'h04;
  localparam logic [7:0] REG_VST_OFFSET    = 8'h08;
  localparam logic [7:0] REG_INVERSE_SCALE = 8'h0C;
  localparam logic [7:0] REG_WEIGHT        = 8'h10;
  localparam logic [7:0] REG_TABLE_SHIFT   = 8'h21;
  localparam int         WEIGHT_ENTRIES    = 17;
  localparam int         WEIGHT_MAX        = 128;

endpackage
