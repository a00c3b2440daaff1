// -----------------------------------------------------------------------------
// tnr_aligner.sv
// Reference quad windows and motion-compensated selection
// -----------------------------------------------------------------------------
module tnr_aligner
  import tnr_pkg::*;
#(
  parameter int SEARCH_POSITIONS = 5
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  step,

  input  logic [ROW_BITS-1:0]                   stripe_rows,

  input  logic                                  tag_valid,
  input  logic [ROW_BITS-1:0]                   tag_row,
  input  logic [COL_BITS-1:0]                   tag_col,
  input  logic [REF_MACROS-1:0]                 tag_rot,
  input  logic [WORD_BITS-1:0]                  tag_cur_word,
  input  logic [REF_MACROS-1:0][WORD_BITS-1:0]  ref_word,

  output logic                                  mv_rd_bank,
  output logic [5:0]                            mv_rd_block,
  input  logic [1:0]                            mv_rd_v,
  input  logic [4:0]                            mv_rd_h,

  output logic                                  align_valid,
  output logic [QUAD_BITS-1:0]                  align_cur_quad,
  output logic [QUAD_BITS-1:0]                  align_ref_quad,
  output logic [ROW_BITS-1:0]                   align_row,
  output logic [COL_BITS-1:0]                   align_col,
  output logic                                  align_moving
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Largest whole-quad shift, taps per row and window length
  // The reference is read 3 columns ahead of the current quad, so column
  // c' + s of an output sits ALIGN_LAG + 3 - s entries deep in stage B.
  localparam int READ_LEAD = 3;
  localparam int REACH     = (SEARCH_POSITIONS + 1) / 2;
  localparam int TAPS      = 2 * REACH + 1;
  localparam int TAP_BASE  = ALIGN_LAG + READ_LEAD - REACH;
  localparam int DEPTH     = TAP_BASE + TAPS;

  // Output quad of the next tag, counted from the present one
  localparam int NEXT_LAG = ALIGN_LAG - 1;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic next_in_range;
  logic look_in_range;
  logic stage_b_valid;
  logic stage_c_valid;
  logic control_clk;

  tnr_clock_gate u_cg_control (
    .clk         (clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      look_in_range <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      align_valid   <= 1'b0;
    end else begin
      look_in_range <= next_in_range;
      stage_b_valid <= tag_valid & look_in_range;
      stage_c_valid <= stage_b_valid;
      align_valid   <= stage_c_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------

  // Entry k holds the word of the tag k steps older than the one in stage B.
  logic [REF_MACROS-1:0][DEPTH-1:0][QUAD_BITS-1:0] window;
  logic [ALIGN_LAG-1:0][QUAD_BITS-1:0]             current_delay;

  for (genvar m = 0; m < REF_MACROS; m++) begin : macro_g
    for (genvar k = 0; k < DEPTH; k += 2) begin : pair_g
      localparam int ENTRIES = (k + 1 < DEPTH) ? 2 : 1;

      logic                                pair_clk;
      logic [QUAD_BITS-1:0]                feed;
      logic [ENTRIES-1:0][QUAD_BITS-1:0]   entries;

      tnr_clock_gate u_cg_pair (
        .clk         (clk),
        .enable      (step & tag_valid),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      if (k == 0) begin : head_g
        assign feed = ref_word[m][QUAD_BITS-1:0];
      end else begin : body_g
        assign feed = window[m][k-1];
      end

      if (ENTRIES == 2) begin : two_g
        always_ff @(posedge pair_clk) begin
          entries <= {entries[0], feed};
        end
      end else begin : one_g
        always_ff @(posedge pair_clk) begin
          entries <= feed;
        end
      end

      for (genvar e = 0; e < ENTRIES; e++) begin : tap_g
        assign window[m][k+e] = entries[e];
      end
    end
  end

  // Current quads, delayed to meet their reference
  for (genvar k = 0; k < ALIGN_LAG; k += 2) begin : delay_g
    localparam int ENTRIES = (k + 1 < ALIGN_LAG) ? 2 : 1;

    logic                                pair_clk;
    logic [QUAD_BITS-1:0]                feed;
    logic [ENTRIES-1:0][QUAD_BITS-1:0]   entries;

    tnr_clock_gate u_cg_pair (
      .clk         (clk),
      .enable      (step & tag_valid),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    if (k == 0) begin : head_g
      assign feed = tag_cur_word[QUAD_BITS-1:0];
    end else begin : body_g
      assign feed = current_delay[k-1];
    end

    if (ENTRIES == 2) begin : two_g
      always_ff @(posedge pair_clk) begin
        entries <= {entries[0], feed};
      end
    end else begin : one_g
      always_ff @(posedge pair_clk) begin
        entries <= feed;
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : tap_g
      assign current_delay[k+e] = entries[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ahead position
  // ---------------------------------------------------------------------------

  // Each tag prepares the output position of the next one, so the vector
  // read address and the row and column limits are registers in stage A.
  logic                   next_wrap;
  logic [COL_BITS-1:0]    next_col;
  logic [ROW_BITS:0]      next_row;
  logic [REF_MACROS-1:0]  next_rot;
  logic [REACH-1:0]       next_from;
  logic [REACH-1:0]       next_past;

  logic [ROW_BITS-1:0]    look_row;
  logic [COL_BITS-1:0]    look_col;
  logic [REF_MACROS-1:0]  look_rot;
  logic                   look_top;
  logic                   look_bottom;
  logic [REACH-1:0]       look_from;
  logic [REACH-1:0]       look_past;
  logic                   look_clk;

  assign next_wrap = tag_col < COL_BITS'(NEXT_LAG);
  assign next_col  = tag_col - COL_BITS'(NEXT_LAG);
  assign next_row  = {1'b0, tag_row} - (ROW_BITS+1)'(1) - (ROW_BITS+1)'(next_wrap);

  assign next_in_range = tag_valid & ~next_row[ROW_BITS] & (next_row[ROW_BITS-1:0] < stripe_rows);

  // One-hot of the output row modulo the macro count
  assign next_rot = next_wrap ? {tag_rot[1:0], tag_rot[REF_MACROS-1:2]}
                              : {tag_rot[0], tag_rot[REF_MACROS-1:1]};

  // Column limits near the stripe edges
  // Tap t holds shift REACH - t. A shift is clamped to the taps from the
  // first one at or after the right edge's limit to the first one at the
  // left edge's limit. Bit i of from is tap i at or past the first, and bit
  // i of past is tap REACH + i at or past the last. The other taps are
  // always inside the limits, so only these bits are registered.
  for (genvar i = 0; i < REACH; i++) begin : limit_g
    assign next_from[i] = next_col <= QUADS_PER_ROW - 1 - REACH + i;
    assign next_past[i] = next_col <= i;
  end

  tnr_clock_gate u_cg_look (
    .clk         (clk),
    .enable      (step & tag_valid),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_row    <= next_row[ROW_BITS-1:0];
    look_col    <= next_col;
    look_rot    <= next_rot;
    look_top    <= next_row[ROW_BITS-1:0] == '0;
    look_bottom <= next_row[ROW_BITS-1:0] == stripe_rows - ROW_BITS'(1);
    look_from   <= next_from;
    look_past   <= next_past;
  end

  assign mv_rd_bank  = look_row[1];
  assign mv_rd_block = look_col[7:2];

  // ---------------------------------------------------------------------------
  // Stage A: row select from the block vector
  // ---------------------------------------------------------------------------

  // The vector arrives late from the vector file, so stage A forms only the
  // row select and the moving flag, and the column selects follow in stage B.
  logic [REF_MACROS-1:0]  row_select;
  logic                   moving;

  // Row q = clamp(r' + v) lives in macro q mod 5
  always_comb begin
    if (mv_rd_v == 2'b11 && !look_top) begin
      row_select = {look_rot[0], look_rot[REF_MACROS-1:1]};
    end else if (mv_rd_v == 2'b01 && !look_bottom) begin
      row_select = {look_rot[REF_MACROS-2:0], look_rot[REF_MACROS-1]};
    end else begin
      row_select = look_rot;
    end
  end

  assign moving = (mv_rd_v != 2'b00) | (mv_rd_h != 5'd0);

  // ---------------------------------------------------------------------------
  // Stage B: row and column multiplexers
  // ---------------------------------------------------------------------------

  logic [REF_MACROS-1:0]         b_row_select;
  logic [4:0]                    b_vector_h;
  logic [REACH-1:0]              b_from;
  logic [REACH-1:0]              b_past;
  logic [QUAD_BITS-1:0]          b_current;
  logic [ROW_BITS-1:0]           b_row;
  logic [COL_BITS-1:0]           b_col;
  logic                          b_moving;
  logic                          b_clk;

  tnr_clock_gate u_cg_b (
    .clk         (clk),
    .enable      (step & tag_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_row_select  <= row_select;
    b_vector_h    <= mv_rd_h;
    b_from        <= look_from;
    b_past        <= look_past;
    b_current     <= current_delay[ALIGN_LAG-1];
    b_row         <= look_row;
    b_col         <= look_col;
    b_moving      <= moving;
  end

  // Column selects
  // An odd h falls between two quads, the floor and the ceiling of h / 2.
  // Bit t of each from vector is set when the clamped shift is at least
  // REACH - t, so each select is the first set bit. h is only compared with
  // constants, which keeps the selects level with the row multiplexers.
  logic signed [5:0]      vector_h;
  logic [TAPS-1:0]        low_from;
  logic [TAPS-1:0]        high_from;
  logic [TAPS-1:0]        b_low_select;
  logic [TAPS-1:0]        b_high_select;

  assign vector_h = $signed({b_vector_h[4], b_vector_h});

  for (genvar t = 0; t < TAPS; t++) begin : select_g
    localparam int BOUND = 2 * (REACH - t);

    logic low_reached;
    logic high_reached;
    logic in_limits;
    logic past;

    assign low_reached  = vector_h >= BOUND;
    assign high_reached = vector_h >= BOUND - 1;

    if (t < REACH) begin : left_g
      assign in_limits = b_from[t];
      assign past      = 1'b0;
    end else if (t < 2 * REACH) begin : right_g
      assign in_limits = 1'b1;
      assign past      = b_past[t - REACH];
    end else begin : last_g
      assign in_limits = 1'b1;
      assign past      = 1'b1;
    end

    assign low_from[t]  = (low_reached & in_limits) | past;
    assign high_from[t] = (high_reached & in_limits) | past;

    if (t == 0) begin : first_g
      assign b_low_select[t]  = low_from[t];
      assign b_high_select[t] = high_from[t];
    end else begin : next_g
      assign b_low_select[t]  = low_from[t] & ~low_from[t - 1];
      assign b_high_select[t] = high_from[t] & ~high_from[t - 1];
    end
  end

  logic [TAPS-1:0][QUAD_BITS-1:0] tap_quad;
  logic [QUAD_BITS-1:0]           low_quad;
  logic [QUAD_BITS-1:0]           high_quad;

  always_comb begin
    tap_quad = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int m = 0; m < REF_MACROS; m++) begin
        tap_quad[t] = tap_quad[t] | ({QUAD_BITS{b_row_select[m]}} & window[m][TAP_BASE + t]);
      end
    end
  end

  always_comb begin
    low_quad  = '0;
    high_quad = '0;
    for (int t = 0; t < TAPS; t++) begin
      low_quad  = low_quad  | ({QUAD_BITS{b_low_select[t]}}  & tap_quad[t]);
      high_quad = high_quad | ({QUAD_BITS{b_high_select[t]}} & tap_quad[t]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: nearest same-colour samples
  // ---------------------------------------------------------------------------

  logic [QUAD_BITS-1:0]   c_low;
  logic [QUAD_BITS-1:0]   c_high;
  logic [QUAD_BITS-1:0]   c_current;
  logic [ROW_BITS-1:0]    c_row;
  logic [COL_BITS-1:0]    c_col;
  logic                   c_moving;
  logic                   c_sample_clk;
  logic                   c_current_clk;

  tnr_clock_gate u_cg_c_sample (
    .clk         (clk),
    .enable      (step & stage_b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_sample_clk)
  );

  tnr_clock_gate u_cg_c_current (
    .clk         (clk),
    .enable      (step & stage_b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_current_clk)
  );

  always_ff @(posedge c_sample_clk) begin
    c_low  <= low_quad;
    c_high <= high_quad;
  end

  always_ff @(posedge c_current_clk) begin
    c_current <= b_current;
    c_row     <= b_row;
    c_col     <= b_col;
    c_moving  <= b_moving;
  end

  // Rounded mean, equal to the sample itself for an even shift
  logic [QUAD_BITS-1:0] mean_quad;

  for (genvar n = 0; n < 4; n++) begin : mean_g
    logic [PIXEL_BITS:0] pair_sum;

    assign pair_sum = {1'b0, c_low[PIXEL_BITS*n +: PIXEL_BITS]}
                    + {1'b0, c_high[PIXEL_BITS*n +: PIXEL_BITS]}
                    + (PIXEL_BITS+1)'(1);
    assign mean_quad[PIXEL_BITS*n +: PIXEL_BITS] = pair_sum[PIXEL_BITS:1];
  end

  // ---------------------------------------------------------------------------
  // Stage D: output registers
  // ---------------------------------------------------------------------------

  logic d_reference_clk;
  logic d_current_clk;

  tnr_clock_gate u_cg_d_reference (
    .clk         (clk),
    .enable      (step & stage_c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_reference_clk)
  );

  tnr_clock_gate u_cg_d_current (
    .clk         (clk),
    .enable      (step & stage_c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_current_clk)
  );

  always_ff @(posedge d_reference_clk) begin
    align_ref_quad <= mean_quad;
  end

  always_ff @(posedge d_current_clk) begin
    align_cur_quad <= c_current;
    align_row      <= c_row;
    align_col      <= c_col;
    align_moving   <= c_moving;
  end

endmodule
