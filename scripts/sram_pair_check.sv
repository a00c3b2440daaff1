// -----------------------------------------------------------------------------
// sram_pair_check.sv
// cur_mem1 wrapper against a mutant copy, with its readers
// -----------------------------------------------------------------------------
module sram_pair_check
  import tnr_pkg::*;
(
  input logic                                 clk,
  input logic                                 reset,
  input logic                                 scan_en,

  input logic                                 stripe_start,
  input logic                                 close_early,
  input logic [ROW_BITS-1:0]                  stripe_rows,
  input logic                                 reference_enable,
  input logic [1:0]                           cfa_order,
  input logic                                 quads_done,
  input logic                                 stripe_done,
  input logic                                 cur_head_valid,
  input logic [QUAD_BITS-1:0]                 cur_head_quad,
  input logic                                 cur_head_packet,
  input logic                                 cur_head_last,
  input logic                                 decoder_idle,
  input logic                                 ref_head_valid,
  input logic [QUAD_BITS-1:0]                 ref_head_quad,
  input logic                                 stall,
  input logic [WORD_BITS-1:0]                 cur_low_word,
  input logic [REF_MACROS-1:0][WORD_BITS-1:0] ref_word,
  input logic [WORD_BITS-1:0]                 read_value
);

  // ===========================================================================
  // Two copies
  // ===========================================================================
  typedef struct packed {
    logic                 valid;
    logic [QUAD_BITS-1:0] cur_quad;
    logic [QUAD_BITS-1:0] ref_quad;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
    logic                 moving;
  } aligner_out_t;

  logic                  step;
  logic                  running;
  logic                  tag_valid;
  logic [ROW_BITS-1:0]   tag_row;
  logic [COL_BITS-1:0]   tag_col;
  logic [REF_MACROS-1:0] tag_rot;
  logic                  tag_search;
  logic [LUMA_BITS-1:0]  tag_live_luma;
  logic [1:0]            cur_access;
  logic [1:0]            cur_write;
  logic [COL_BITS-1:0]   cur_address;
  logic [WORD_BITS-1:0]  cur_write_data;

  aligner_out_t          original;
  aligner_out_t          mutant;

  for (genvar copy = 0; copy < 2; copy++) begin : copy_g
    logic [WORD_BITS-1:0] read_data;
    logic [WORD_BITS-1:0] tag_cur_word;
    logic                 mv_rd_bank;
    logic [5:0]           mv_rd_block;
    logic [1:0]           mv_rd_v;
    logic [4:0]           mv_rd_h;
    aligner_out_t         result;

    if (copy == 0) begin : memory_g
      tnr_sram_256x64 u_memory (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (step),
        .access_en  (cur_access[1]),
        .write_en   (cur_write[1]),
        .address    (cur_address),
        .write_data (cur_write_data),
        .read_data  (read_data)
      );
    end else begin : memory_g
      tnr_sram_256x64_mutant u_memory (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (step),
        .access_en  (cur_access[1]),
        .write_en   (cur_write[1]),
        .address    (cur_address),
        .write_data (cur_write_data),
        .read_data  (read_data)
      );
    end

    tnr_motion_search #(
      .SEARCH_POSITIONS (3)
    ) u_motion_search (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .step          (step),
      .tag_valid     (tag_valid),
      .tag_row       (tag_row),
      .tag_col       (tag_col),
      .tag_rot       (tag_rot),
      .tag_search    (tag_search),
      .tag_live_luma (tag_live_luma),
      .tag_cur_word  (tag_cur_word),
      .ref_word      (ref_word),
      .stripe_rows   (stripe_rows),
      .mv_rd_bank    (mv_rd_bank),
      .mv_rd_block   (mv_rd_block),
      .mv_rd_v       (mv_rd_v),
      .mv_rd_h       (mv_rd_h)
    );

    tnr_aligner #(
      .SEARCH_POSITIONS (3)
    ) u_aligner (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .step           (step),
      .stripe_rows    (stripe_rows),
      .tag_valid      (tag_valid),
      .tag_row        (tag_row),
      .tag_col        (tag_col),
      .tag_rot        (tag_rot),
      .tag_cur_word   (tag_cur_word),
      .ref_word       (ref_word),
      .mv_rd_v        (mv_rd_v),
      .mv_rd_h        (mv_rd_h),
      .mv_rd_bank     (mv_rd_bank),
      .mv_rd_block    (mv_rd_block),
      .align_valid    (result.valid),
      .align_cur_quad (result.cur_quad),
      .align_ref_quad (result.ref_quad),
      .align_row      (result.row),
      .align_col      (result.col),
      .align_moving   (result.moving)
    );
  end

  // The mutant copy's current word is selected as the line control selects
  // its own, from the mutant read register.
  logic [WORD_BITS-1:0] original_word;

  tnr_line_control u_line_control (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .stripe_start     (stripe_start),
    .close_early      (close_early),
    .stripe_rows      (stripe_rows),
    .reference_enable (reference_enable),
    .cfa_order        (cfa_order),
    .quads_done       (quads_done),
    .stripe_done      (stripe_done),
    .running          (running),
    .expects_current  (),
    .last_quad_taken  (),
    .quad_error       (),
    .cur_head_valid   (cur_head_valid),
    .cur_head_quad    (cur_head_quad),
    .cur_head_packet  (cur_head_packet),
    .cur_head_last    (cur_head_last),
    .decoder_idle     (decoder_idle),
    .cur_take         (),
    .ref_head_valid   (ref_head_valid),
    .ref_head_quad    (ref_head_quad),
    .ref_take         (),
    .stall            (stall),
    .step             (step),
    .cur_access       (cur_access),
    .cur_write        (cur_write),
    .cur_address      (cur_address),
    .cur_write_data   (cur_write_data),
    .cur_read_data    ({copy_g[0].read_data, cur_low_word}),
    .ref_access       (),
    .ref_write        (),
    .ref_address      (),
    .ref_write_data   (),
    .tag_valid        (tag_valid),
    .tag_row          (tag_row),
    .tag_col          (tag_col),
    .tag_rot          (tag_rot),
    .tag_search       (tag_search),
    .tag_live_luma    (tag_live_luma),
    .tag_cur_word     (original_word)
  );

  assign copy_g[0].tag_cur_word = original_word;
  assign copy_g[1].tag_cur_word = u_line_control.stage_cur_select[2] ? copy_g[1].read_data : cur_low_word;
  assign original               = copy_g[0].result;
  assign mutant                 = copy_g[1].result;

  // ===========================================================================
  // Observers
  // ===========================================================================
  // Steps since reset (held at 2), a step that clocked both macros, and a
  // read that reached both read registers. clean counts valid tags in a row
  // whose current words agree.
  localparam int FULL = ALIGN_LAG;

  logic                settled = 1'b0;
  logic [1:0]          steps   = 2'd0;
  logic                synced  = 1'b0;
  logic                fresh   = 1'b0;
  logic [3:0]          clean   = 4'd0;
  logic [ROW_BITS-1:0] rows_seen;
  logic                words_equal;

  assign words_equal = copy_g[0].tag_cur_word == copy_g[1].tag_cur_word;

  always_ff @(posedge clk) begin
    rows_seen <= stripe_rows;
    if (reset) begin
      settled <= 1'b1;
      steps   <= 2'd0;
      synced  <= 1'b0;
      fresh   <= 1'b0;
    end else if (step) begin
      steps  <= (steps == 2'd2) ? 2'd2 : steps + 2'd1;
      synced <= synced | copy_g[0].memory_g.u_memory.access_q;
      fresh  <= fresh | copy_g[0].memory_g.u_memory.read_done;
    end
    if (step & tag_valid) begin
      clean <= !words_equal ? 4'd0 : (clean == 4'(FULL)) ? clean : clean + 4'd1;
    end
  end

  function automatic logic [19:0] next_position(input logic [11:0] row, input logic [7:0] col);
    return (col == 8'd255) ? {row + 12'd1, 8'd0} : {row, col + 8'd1};
  endfunction

  // ===========================================================================
  // Equality of the copies
  // ===========================================================================
  logic stages_follow;
  logic delays_match;

  always_comb begin
    stages_follow = 1'b1;
    for (int s = 1; s < 3; s++) begin
      if (u_line_control.stage_valid[s-1] && !u_line_control.stage_valid[s]) begin
        stages_follow &= (u_line_control.stage_row[s-1] == '0) && (u_line_control.stage_col[s-1] == '0);
      end
      if (u_line_control.stage_valid[s-1] && u_line_control.stage_valid[s]) begin
        stages_follow &= {u_line_control.stage_row[s-1], u_line_control.stage_col[s-1]}
                         == next_position(u_line_control.stage_row[s], u_line_control.stage_col[s]);
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (u_line_control.stage_valid[s]) begin
        stages_follow &= u_line_control.stage_cur_select[s] == !u_line_control.stage_row[s][0];
        stages_follow &= !u_line_control.stage_search[s] || u_line_control.stage_row[s][0];
      end
    end

    delays_match = 1'b1;
    for (int k = 0; k < ALIGN_LAG; k++) begin
      if (k < clean) begin
        delays_match &= copy_g[0].u_aligner.current_delay[k] == copy_g[1].u_aligner.current_delay[k];
      end
    end
  end

  // Search windows, block sums, minimum tree and vectors
  logic [2:0] group_match;
  logic [2:0] top_match;

  for (genvar group = 0; group < 3; group++) begin : group_check_g
    logic [6:0] unit_match;

    for (genvar offset = 0; offset < 7; offset++) begin : unit_check_g
      assign unit_match[offset] =
          {copy_g[0].u_motion_search.group_g[group].offset_g[offset].u_match.top_difference,
           copy_g[0].u_motion_search.group_g[group].offset_g[offset].u_match.bottom_difference,
           copy_g[0].u_motion_search.group_g[group].offset_g[offset].u_match.sad,
           copy_g[0].u_motion_search.group_g[group].offset_g[offset].u_match.pair_sum,
           copy_g[0].u_motion_search.group_g[group].offset_g[offset].u_match.pair_carry,
           copy_g[0].u_motion_search.group_g[group].offset_g[offset].u_match.pair_first}
          == {copy_g[1].u_motion_search.group_g[group].offset_g[offset].u_match.top_difference,
              copy_g[1].u_motion_search.group_g[group].offset_g[offset].u_match.bottom_difference,
              copy_g[1].u_motion_search.group_g[group].offset_g[offset].u_match.sad,
              copy_g[1].u_motion_search.group_g[group].offset_g[offset].u_match.pair_sum,
              copy_g[1].u_motion_search.group_g[group].offset_g[offset].u_match.pair_carry,
              copy_g[1].u_motion_search.group_g[group].offset_g[offset].u_match.pair_first};
    end

    assign group_match[group] = &unit_match
        && copy_g[0].u_motion_search.group_g[group].top_taps == copy_g[1].u_motion_search.group_g[group].top_taps
        && copy_g[0].u_motion_search.group_g[group].bottom_taps == copy_g[1].u_motion_search.group_g[group].bottom_taps
        && copy_g[0].u_motion_search.group_g[group].top_means == copy_g[1].u_motion_search.group_g[group].top_means
        && copy_g[0].u_motion_search.group_g[group].bottom_means == copy_g[1].u_motion_search.group_g[group].bottom_means;
    assign top_match[group]   = copy_g[0].u_motion_search.group_g[group].cur_top
                                == copy_g[1].u_motion_search.group_g[group].cur_top;
  end

  logic [3:0] node_match;

  for (genvar node = 0; node < 3; node++) begin : leaf_node_g
    assign node_match[node] =
        {copy_g[0].u_motion_search.tree_g[0].node_g[node].u_compare.best_sad,
         copy_g[0].u_motion_search.tree_g[0].node_g[node].u_compare.best_left,
         copy_g[0].u_motion_search.tree_g[0].node_g[node].u_compare.best_right,
         copy_g[0].u_motion_search.tree_g[0].node_g[node].u_compare.best_rank}
        == {copy_g[1].u_motion_search.tree_g[0].node_g[node].u_compare.best_sad,
            copy_g[1].u_motion_search.tree_g[0].node_g[node].u_compare.best_left,
            copy_g[1].u_motion_search.tree_g[0].node_g[node].u_compare.best_right,
            copy_g[1].u_motion_search.tree_g[0].node_g[node].u_compare.best_rank};
  end

  assign node_match[3] =
      {copy_g[0].u_motion_search.tree_g[1].node_g[0].u_compare.best_sad,
       copy_g[0].u_motion_search.tree_g[1].node_g[0].u_compare.best_left,
       copy_g[0].u_motion_search.tree_g[1].node_g[0].u_compare.best_right,
       copy_g[0].u_motion_search.tree_g[1].node_g[0].u_compare.best_rank}
      == {copy_g[1].u_motion_search.tree_g[1].node_g[0].u_compare.best_sad,
          copy_g[1].u_motion_search.tree_g[1].node_g[0].u_compare.best_left,
          copy_g[1].u_motion_search.tree_g[1].node_g[0].u_compare.best_right,
          copy_g[1].u_motion_search.tree_g[1].node_g[0].u_compare.best_rank};

  logic searches_match;
  logic cur_tops_match;
  logic selects_match;
  logic samples_match;

  assign searches_match = &group_match && &node_match
                       && copy_g[0].u_motion_search.u_vectors.stored == copy_g[1].u_motion_search.u_vectors.stored;
  assign cur_tops_match = &top_match;
  assign selects_match  = {copy_g[0].u_aligner.b_row_select, copy_g[0].u_aligner.b_vector_h,
                           copy_g[0].u_aligner.b_from, copy_g[0].u_aligner.b_past, copy_g[0].u_aligner.b_moving,
                           copy_g[0].u_aligner.c_moving}
                       == {copy_g[1].u_aligner.b_row_select, copy_g[1].u_aligner.b_vector_h,
                           copy_g[1].u_aligner.b_from, copy_g[1].u_aligner.b_past, copy_g[1].u_aligner.b_moving,
                           copy_g[1].u_aligner.c_moving};
  assign samples_match  = {copy_g[0].u_aligner.c_low, copy_g[0].u_aligner.c_high, copy_g[0].u_aligner.c_current}
                       == {copy_g[1].u_aligner.c_low, copy_g[1].u_aligner.c_high, copy_g[1].u_aligner.c_current};

  // ===========================================================================
  // Checks
  // ===========================================================================
  // The active set is copied only at a stripe start, which waits for the
  // last stripe to finish, and holds S from 2 on. Both copies start from one
  // state and take the first core clock edge in reset.
  always_comb begin
    functional_mode : assume (!scan_en);
    if (running) begin
      rows_held : assume (stripe_rows == rows_seen && stripe_rows >= ROW_BITS'(2));
    end
    if (!settled) begin
      reset_first : assume (reset);
      same_start : assume (original == mutant && searches_match && selects_match && samples_match
                           && copy_g[0].u_aligner.current_delay == copy_g[1].u_aligner.current_delay
                           && copy_g[0].u_aligner.b_current == copy_g[1].u_aligner.b_current
                           && cur_tops_match
                           && copy_g[0].read_data == copy_g[1].read_data
                           && copy_g[0].memory_g.u_memory.macro_read == copy_g[1].memory_g.u_memory.macro_read);
    end
  end

  always_comb begin
    clean_range : assert (clean <= 4'(FULL));
    steps_range : assert (steps != 2'd3);
    if (settled) begin
      // Tag pipeline and position
      row_tagged_sign : assert (u_line_control.row_tagged == !u_line_control.row[ROW_BITS+1]);
      search_odd : assert (!u_line_control.row_search || u_line_control.row[0]);
      if (u_line_control.row_tagged && !u_line_control.stage_valid[0]) begin
        first_position : assert (u_line_control.row == '0 && u_line_control.column == '0);
      end
      if (u_line_control.row_tagged && u_line_control.stage_valid[0]) begin
        stage_follows_row : assert ({u_line_control.row[ROW_BITS-1:0], u_line_control.column}
                                    == next_position(u_line_control.stage_row[0], u_line_control.stage_col[0]));
      end
      stage_follows : assert (stages_follow);
      for (int s = 0; s < 3; s++) begin
        if (!u_line_control.row_tagged && u_line_control.stage_valid[s]) begin
          assert (u_line_control.row == 14'h2000 && u_line_control.column <= 8'(s));
        end
        if (u_line_control.row_tagged && s > 0 && u_line_control.stage_valid[s]) begin
          assert (u_line_control.stage_valid[s-1]);
        end
      end
      if (running) begin
        read_rows : assert (u_line_control.row_read
                            == ($signed(u_line_control.row) >= 1
                                && $signed(u_line_control.row) <= $signed({2'b00, stripe_rows})));
        in_stripe_rows : assert (u_line_control.row_in_stripe
                                 == ($signed(u_line_control.row) >= 0
                                     && $signed(u_line_control.row) < $signed({2'b00, stripe_rows})));
      end

      // Wrapper pair
      if (steps != 2'd0) begin
        access_equal : assert (copy_g[0].memory_g.u_memory.access_q == copy_g[1].memory_g.u_memory.access_q);
      end
      if (steps == 2'd2) begin
        done_equal : assert (copy_g[0].memory_g.u_memory.read_done == copy_g[1].memory_g.u_memory.read_done);
      end
      if (copy_g[0].memory_g.u_memory.access_q) begin
        access_stepped : assert (steps != 2'd0);
      end
      if (copy_g[0].memory_g.u_memory.read_done) begin
        done_stepped : assert (steps == 2'd2 && synced);
      end
      if (synced) begin
        synced_stepped : assert (steps != 2'd0);
        macro_equal : assert (copy_g[0].memory_g.u_memory.macro_read == copy_g[1].memory_g.u_memory.macro_read);
      end
      if (fresh) begin
        read_equal : assert (copy_g[0].read_data == copy_g[1].read_data && synced && steps == 2'd2);
      end

      // Until its first read, cur_mem1 has been asked for row 2, columns 0
      // and 1 at most
      if (!fresh) begin
        stale_position : assert ($signed(u_line_control.row) >= -3
                                 && ($signed(u_line_control.row) < 2
                                     || (u_line_control.row == 14'd2 && u_line_control.column <= 8'd2)));
        if (u_line_control.row == 14'd2 && u_line_control.column == 8'd1) begin
          stale_access : assert (copy_g[0].memory_g.u_memory.access_q && !copy_g[0].memory_g.u_memory.write_q);
        end
        if (u_line_control.row == 14'd2 && u_line_control.column == 8'd2) begin
          stale_done : assert (copy_g[0].memory_g.u_memory.read_done);
        end
        if (tag_valid) begin
          stale_tag : assert (tag_row <= ROW_BITS'(1));
        end
      end

      // Readers
      if (tag_valid) begin
        tag_clean : assert (clean >= ((tag_row == '0) ? 4'd0 :
                                      (tag_row == ROW_BITS'(1)) ? ((tag_col < 8'(FULL)) ? 4'(tag_col) : 4'(FULL)) :
                                      4'(FULL)));
      end
      if (copy_g[0].u_aligner.look_in_range || copy_g[0].u_aligner.stage_b_valid) begin
        select_clean : assert (clean == 4'(FULL));
      end
      if (copy_g[0].u_aligner.look_in_range && tag_valid) begin
        look_words : assert (words_equal);
      end
      delay_equal : assert (delays_match);
      if (copy_g[0].u_aligner.stage_b_valid) begin
        current_equal : assert (copy_g[0].u_aligner.b_current == copy_g[1].u_aligner.b_current);
      end
      if (copy_g[0].u_motion_search.window_valid || copy_g[0].u_motion_search.diff_valid) begin
        top_equal : assert (cur_tops_match);
      end
      if (copy_g[0].u_motion_search.window_valid && tag_valid && u_line_control.stage_cur_select[2]) begin
        after_search : assert (fresh);
      end
      search_equal : assert (searches_match);
      select_equal : assert (selects_match);
      sample_equal : assert (samples_match);

      // Outputs
      outputs_equal : assert (original == mutant);
    end
  end

endmodule
