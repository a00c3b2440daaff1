// -----------------------------------------------------------------------------
// tnr_motion_search.sv
// Luma windows, block matching and motion vectors
// -----------------------------------------------------------------------------
module tnr_motion_search
  import tnr_pkg::*;
#(
  parameter int SEARCH_POSITIONS = 5
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 step,
  input  logic                 tag_valid,
  input  logic [ROW_BITS-1:0]  tag_row,
  input  logic [COL_BITS-1:0]  tag_col,
  input  logic [4:0]           tag_rot,
  input  logic                 tag_search,
  input  logic [LUMA_BITS-1:0] tag_live_luma,
  input  logic [63:0]          tag_cur_word,
  input  logic [4:0][63:0]     ref_word,
  input  logic [ROW_BITS-1:0]  stripe_rows,
  input  logic                 mv_rd_bank,
  input  logic [5:0]           mv_rd_block,
  output logic [1:0]           mv_rd_v,
  output logic [4:0]           mv_rd_h
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int H          = SEARCH_POSITIONS;
  localparam int OFFSETS    = 2 * H + 1;
  localparam int UNITS      = 3 * OFFSETS;
  localparam int WHOLE      = 3 * H;
  localparam int CENTER     = OFFSETS + H;
  localparam int RANK_BITS  = $clog2(UNITS);

  // Reference columns arrive 3 ahead of the tag. Offsets that reach further
  // than that are served by processing the current column LAG steps late.
  localparam int READ_LEAD  = 3;
  localparam int REACH      = (H + 1) / 2;
  localparam int LAG        = (REACH > READ_LEAD) ? REACH - READ_LEAD : 0;
  localparam int TAPS       = REACH + LAG + READ_LEAD + 1;
  localparam int MEANS      = (H + 1 < TAPS - 2) ? H + 1 : TAPS - 2;
  localparam int WRAP_COL   = QUADS_PER_ROW - READ_LEAD;

  function automatic int level_width(input int level);
    int width;
    width = WHOLE;
    for (int i = 0; i < level; i++) begin
      width = (width + 3) / 4;
    end
    return width;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (level_width(levels) > 1) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS     = tree_levels();

  // Leaf 0 is (0, 0) and the rest follow in rank order, so that the tree
  // resolves ties by position alone.
  function automatic int leaf_rank(input int leaf);
    int count;
    if (leaf == 0) begin
      return CENTER;
    end
    count = 0;
    for (int rank = 0; rank < UNITS; rank++) begin
      if (((rank % OFFSETS) % 2 == 1) && (rank != CENTER)) begin
        count++;
        if (count == leaf) begin
          return rank;
        end
      end
    end
    return CENTER;
  endfunction

  function automatic logic [4:0] rotate(input logic [4:0] onehot, input int offset);
    logic [4:0] result;
    for (int m = 0; m < REF_MACROS; m++) begin
      result[m] = onehot[(m - offset + 2 * REF_MACROS) % REF_MACROS];
    end
    return result;
  endfunction

  // Vector of a whole-offset rank, moved by shift half quads
  function automatic logic [6:0] rank_vector(input logic [RANK_BITS-1:0] rank, input int shift);
    logic [6:0] result;
    result = '0;
    for (int v = 0; v < 3; v++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        if (rank == RANK_BITS'(v * OFFSETS + o)) begin
          result = {2'(v - 1), 5'(o - H + shift)};
        end
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------
  logic                  control_clk;
  logic                  lagged_search;
  logic [COL_BITS-1:0]   lagged_col;
  logic                  lagged_bank;
  logic [LUMA_BITS-1:0]  lagged_cur_top;
  logic [LUMA_BITS-1:0]  lagged_cur_bottom;

  logic                  window_valid;
  logic [COL_BITS-1:0]   window_col;
  logic                  window_bank;
  logic                  diff_valid;
  logic                  diff_first;
  logic                  diff_last;
  logic [5:0]            diff_block;
  logic                  diff_bank;
  logic                  pair_valid;
  logic                  pair_last;
  logic [5:0]            pair_block;
  logic                  pair_bank;
  logic                  sad_valid;
  logic [5:0]            sad_block;
  logic                  sad_bank;
  logic [LEVELS-2:0]     stage_valid;
  logic [LEVELS-2:0][5:0] stage_block;
  logic [LEVELS-2:0]     stage_bank;
  logic [15:0]           write_group;
  logic [2:0]            write_entry;
  logic [ROW_BITS-1:0]   last_row;

  tnr_clock_gate u_cg_control (
    .clk         (clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      diff_valid   <= 1'b0;
      pair_valid   <= 1'b0;
      sad_valid    <= 1'b0;
      stage_valid  <= '0;
      write_group  <= '0;
    end else begin
      window_valid <= tag_valid & lagged_search;
      diff_valid   <= window_valid;
      pair_valid   <= diff_valid;
      sad_valid    <= pair_valid & pair_last;
      stage_valid[0] <= sad_valid;
      for (int l = 1; l < LEVELS - 1; l++) begin
        stage_valid[l] <= stage_valid[l - 1];
      end
      for (int g = 0; g < 16; g++) begin
        write_group[g] <= stage_valid[LEVELS-2] & ({stage_bank[LEVELS-2], stage_block[LEVELS-2][5:3]} == 4'(g));
      end
    end
  end

  always_ff @(posedge control_clk) begin
    window_col     <= lagged_col;
    window_bank    <= lagged_bank;
    diff_first     <= (window_col[1:0] == 2'd0);
    diff_last      <= (window_col[1:0] == 2'd3);
    diff_block     <= window_col[7:2];
    diff_bank      <= window_bank;
    pair_last      <= diff_last;
    pair_block     <= diff_block;
    pair_bank      <= diff_bank;
    sad_block      <= pair_block;
    sad_bank       <= pair_bank;
    stage_block[0] <= sad_block;
    stage_bank[0]  <= sad_bank;
    for (int l = 1; l < LEVELS - 1; l++) begin
      stage_block[l] <= stage_block[l - 1];
      stage_bank[l]  <= stage_bank[l - 1];
    end
    write_entry    <= stage_block[LEVELS-2][2:0];
    last_row       <= stripe_rows - ROW_BITS'(1);
  end

  // ---------------------------------------------------------------------------
  // Tag lag for wide searches
  // ---------------------------------------------------------------------------
  if (LAG > 0) begin : lag_g
    logic                           lag_clk;
    logic [LAG-1:0]                 search;
    logic [LAG-1:0][COL_BITS-1:0]   col;
    logic [LAG-1:0]                 bank;
    logic [LAG-1:0][LUMA_BITS-1:0]  cur_top;
    logic [LAG-1:0][LUMA_BITS-1:0]  cur_bottom;

    tnr_clock_gate u_cg_lag (
      .clk         (clk),
      .enable      ((step & tag_valid) | reset),
      .test_enable (scan_en),
      .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
      if (reset) begin
        search <= '0;
      end else begin
        search[0] <= tag_search;
        for (int i = 1; i < LAG; i++) begin
          search[i] <= search[i - 1];
        end
      end
    end

    always_ff @(posedge lag_clk) begin
      col[0]        <= tag_col;
      bank[0]       <= tag_row[1];
      cur_top[0]    <= tag_cur_word[60:48];
      cur_bottom[0] <= tag_live_luma;
      for (int i = 1; i < LAG; i++) begin
        col[i]        <= col[i - 1];
        bank[i]       <= bank[i - 1];
        cur_top[i]    <= cur_top[i - 1];
        cur_bottom[i] <= cur_bottom[i - 1];
      end
    end

    assign lagged_search     = search[LAG-1];
    assign lagged_col        = col[LAG-1];
    assign lagged_bank       = bank[LAG-1];
    assign lagged_cur_top    = cur_top[LAG-1];
    assign lagged_cur_bottom = cur_bottom[LAG-1];
  end else begin : direct_g
    assign lagged_search     = tag_search;
    assign lagged_col        = tag_col;
    assign lagged_bank       = tag_row[1];
    assign lagged_cur_top    = tag_cur_word[60:48];
    assign lagged_cur_bottom = tag_live_luma;
  end

  // ---------------------------------------------------------------------------
  // Reference row select
  // ---------------------------------------------------------------------------
  // Entry i of ref_luma is row R - 2 + i of the band's search row R, clamped
  // to the stripe. R is the tag row on odd rows. On even rows only columns
  // 0 to 2 are kept, which belong to the next row's search. The last row is
  // registered from stripe_rows, which settles long before the last band.
  logic                      first_band;
  logic                      last_band;
  logic [3:0][4:0]           macro_select;
  logic [3:0][LUMA_BITS-1:0] ref_luma;
  logic                      pad;
  logic                      fill;

  assign first_band = (tag_row[ROW_BITS-1:1] == '0);
  assign last_band  = ((tag_row | ROW_BITS'(1)) == last_row);

  always_comb begin
    if (tag_row[0]) begin
      macro_select[0] = first_band ? rotate(tag_rot, -1) : rotate(tag_rot, -2);
      macro_select[1] = rotate(tag_rot, -1);
      macro_select[2] = rotate(tag_rot, 0);
      macro_select[3] = last_band ? rotate(tag_rot, 0) : rotate(tag_rot, 1);
    end else begin
      macro_select[0] = first_band ? rotate(tag_rot, 0) : rotate(tag_rot, -1);
      macro_select[1] = rotate(tag_rot, 0);
      macro_select[2] = rotate(tag_rot, 1);
      macro_select[3] = last_band ? rotate(tag_rot, 1) : rotate(tag_rot, 2);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ref_luma[i] = '0;
      for (int m = 0; m < REF_MACROS; m++) begin
        ref_luma[i] = ref_luma[i] | ({LUMA_BITS{macro_select[i][m]}} & ref_word[m][60:48]);
      end
    end
  end

  // Column clamps
  // Reads from column 253 on have wrapped to the next row. On a search row
  // they are replaced by column 255, and so are the first LAG reads of the
  // row after it, which still feed the last columns. On the row before a
  // search row the read of column 0 fills the whole window.
  if (LAG > 0) begin : pad_lag_g
    assign pad = tag_row[0] ? (tag_col >= COL_BITS'(WRAP_COL)) : (tag_col < COL_BITS'(LAG));
  end else begin : pad_g
    assign pad = tag_row[0] & (tag_col >= COL_BITS'(WRAP_COL));
  end

  assign fill = ~tag_row[0] & (tag_col == COL_BITS'(WRAP_COL));

  // ---------------------------------------------------------------------------
  // Windows and block-match units
  // ---------------------------------------------------------------------------
  // One window per reference row. Group v reads rows v and v + 1, and each
  // tap and mean feeds a single unit of each group that reads its row.
  logic [UNITS-1:0][15:0] sad;

  for (genvar row = 0; row < 4; row++) begin : row_g
    logic [TAPS-1:1][LUMA_BITS-1:0]  taps;
    logic [MEANS-1:0][LUMA_BITS-1:0] means;

    tnr_search_window #(
      .TAPS  (TAPS),
      .MEANS (MEANS)
    ) u_window (
      .clk      (clk),
      .scan_en  (scan_en),
      .step     (step),
      .valid    (tag_valid),
      .pad      (pad),
      .fill     (fill),
      .ref_luma (ref_luma[row]),
      .taps     (taps),
      .means    (means)
    );
  end

  for (genvar group = 0; group < 3; group++) begin : group_g
    logic                            cur_clk;
    logic [TAPS-1:1][LUMA_BITS-1:0]  top_taps;
    logic [TAPS-1:1][LUMA_BITS-1:0]  bottom_taps;
    logic [MEANS-1:0][LUMA_BITS-1:0] top_means;
    logic [MEANS-1:0][LUMA_BITS-1:0] bottom_means;
    logic [LUMA_BITS-1:0]            cur_top;
    logic [LUMA_BITS-1:0]            cur_bottom;

    assign top_taps     = row_g[group].taps;
    assign bottom_taps  = row_g[group + 1].taps;
    assign top_means    = row_g[group].means;
    assign bottom_means = row_g[group + 1].means;

    // Current proxies, one copy per group
    tnr_clock_gate u_cg_cur (
      .clk         (clk),
      .enable      (step & tag_valid),
      .test_enable (scan_en),
      .gated_clk   (cur_clk)
    );

    always_ff @(posedge cur_clk) begin
      cur_top    <= lagged_cur_top;
      cur_bottom <= lagged_cur_bottom;
    end

    // Tap (o + 1) / 2 is column c + floor(h / 2) for offset h = o - H. An
    // odd h takes the mean of that tap and the next. At H = 5 and up the
    // last odd h lies past the means and takes both taps.
    for (genvar o = 0; o < OFFSETS; o++) begin : offset_g
      localparam int LEFT  = (o + 1) / 2;
      localparam bit HALF  = (o % 2 == 0);
      localparam bit SPLIT = HALF && (LEFT >= MEANS);

      logic [LUMA_BITS-1:0] top_left;
      logic [LUMA_BITS-1:0] top_right;
      logic [LUMA_BITS-1:0] bottom_left;
      logic [LUMA_BITS-1:0] bottom_right;

      if (SPLIT) begin : split_g
        assign top_left     = top_taps[LEFT];
        assign top_right    = top_taps[LEFT + 1];
        assign bottom_left  = bottom_taps[LEFT];
        assign bottom_right = bottom_taps[LEFT + 1];
      end else if (HALF) begin : mean_g
        assign top_left     = top_means[LEFT];
        assign top_right    = top_means[LEFT];
        assign bottom_left  = bottom_means[LEFT];
        assign bottom_right = bottom_means[LEFT];
      end else begin : whole_g
        assign top_left     = top_taps[LEFT];
        assign top_right    = top_taps[LEFT];
        assign bottom_left  = bottom_taps[LEFT];
        assign bottom_right = bottom_taps[LEFT];
      end

      tnr_block_match #(
        .SPLIT (SPLIT)
      ) u_match (
        .clk              (clk),
        .scan_en          (scan_en),
        .step             (step),
        .window_valid     (window_valid),
        .difference_valid (diff_valid),
        .difference_first (diff_first),
        .pair_valid       (pair_valid),
        .cur_top          (cur_top),
        .cur_bottom       (cur_bottom),
        .ref_top_left     (top_left),
        .ref_top_right    (top_right),
        .ref_bottom_left  (bottom_left),
        .ref_bottom_right (bottom_right),
        .sad              (sad[group * OFFSETS + o])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Minimum tree
  // ---------------------------------------------------------------------------
  logic [WHOLE-1:0][15:0]          leaf_sad;
  logic [WHOLE-1:0][15:0]          leaf_left;
  logic [WHOLE-1:0][15:0]          leaf_right;
  logic [WHOLE-1:0][RANK_BITS-1:0] leaf_rank_value;

  for (genvar leaf = 0; leaf < WHOLE; leaf++) begin : leaf_g
    localparam int RANK = leaf_rank(leaf);

    assign leaf_sad[leaf]        = sad[RANK];
    assign leaf_left[leaf]       = sad[RANK - 1];
    assign leaf_right[leaf]      = sad[RANK + 1];
    assign leaf_rank_value[leaf] = RANK_BITS'(RANK);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : tree_g
    localparam int INPUTS = level_width(level);
    localparam int NODES  = level_width(level + 1);

    logic [INPUTS-1:0][15:0]          in_sad;
    logic [INPUTS-1:0][15:0]          in_left;
    logic [INPUTS-1:0][15:0]          in_right;
    logic [INPUTS-1:0][RANK_BITS-1:0] in_rank;
    logic                             in_valid;
    logic [NODES-1:0][15:0]           out_sad;
    logic [NODES-1:0][15:0]           out_left;
    logic [NODES-1:0][15:0]           out_right;
    logic [NODES-1:0][RANK_BITS-1:0]  out_rank;

    if (level == 0) begin : leaves_g
      assign in_sad   = leaf_sad;
      assign in_left  = leaf_left;
      assign in_right = leaf_right;
      assign in_rank  = leaf_rank_value;
      assign in_valid = sad_valid;
    end else begin : inner_g
      assign in_sad   = tree_g[level - 1].out_sad;
      assign in_left  = tree_g[level - 1].out_left;
      assign in_right = tree_g[level - 1].out_right;
      assign in_rank  = tree_g[level - 1].out_rank;
      assign in_valid = stage_valid[level - 1];
    end

    for (genvar node = 0; node < NODES; node++) begin : node_g
      localparam int FIRST = 4 * node;
      localparam int COUNT = (INPUTS - FIRST < 4) ? INPUTS - FIRST : 4;

      tnr_search_compare #(
        .INPUTS    (COUNT),
        .RANK_BITS (RANK_BITS)
      ) u_compare (
        .clk        (clk),
        .scan_en    (scan_en),
        .step       (step),
        .valid      (in_valid),
        .sad        (in_sad[FIRST +: COUNT]),
        .sad_left   (in_left[FIRST +: COUNT]),
        .sad_right  (in_right[FIRST +: COUNT]),
        .rank       (in_rank[FIRST +: COUNT]),
        .best_sad   (out_sad[node]),
        .best_left  (out_left[node]),
        .best_right (out_right[node]),
        .best_rank  (out_rank[node])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Half-quad refinement
  // ---------------------------------------------------------------------------
  logic [15:0]          final_sad;
  logic [15:0]          final_left;
  logic [15:0]          final_right;
  logic [RANK_BITS-1:0] final_rank;
  logic                 take_left;
  logic                 take_right;
  logic [6:0]           write_vector;

  assign final_sad   = tree_g[LEVELS-1].out_sad[0];
  assign final_left  = tree_g[LEVELS-1].out_left[0];
  assign final_right = tree_g[LEVELS-1].out_right[0];
  assign final_rank  = tree_g[LEVELS-1].out_rank[0];

  assign take_left  = (final_left < final_sad) & ~(final_right < final_left);
  assign take_right = (final_right < final_sad) & (final_right < final_left);

  always_comb begin
    if (take_left) begin
      write_vector = rank_vector(final_rank, -1);
    end else if (take_right) begin
      write_vector = rank_vector(final_rank, 1);
    end else begin
      write_vector = rank_vector(final_rank, 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Vector registers
  // ---------------------------------------------------------------------------
  tnr_search_vectors u_vectors (
    .clk          (clk),
    .scan_en      (scan_en),
    .step         (step),
    .write_group  (write_group),
    .write_entry  (write_entry),
    .write_vector (write_vector),
    .read_bank    (mv_rd_bank),
    .read_block   (mv_rd_block),
    .read_vector  ({mv_rd_v, mv_rd_h})
  );

endmodule
