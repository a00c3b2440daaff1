// -----------------------------------------------------------------------------
// aligner_pair_check.sv
// Aligner against a mutant copy, fed by the line control
// -----------------------------------------------------------------------------
module aligner_pair_check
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
  input logic [1:0][WORD_BITS-1:0]            cur_read_data,
  input logic [REF_MACROS-1:0][WORD_BITS-1:0] ref_word,
  input logic [1:0]                           mv_rd_v,
  input logic [4:0]                           mv_rd_h
);

  // ===========================================================================
  // Line control and both aligners
  // ===========================================================================
  logic                  step;
  logic                  tag_valid;
  logic [ROW_BITS-1:0]   tag_row;
  logic [COL_BITS-1:0]   tag_col;
  logic [REF_MACROS-1:0] tag_rot;
  logic [WORD_BITS-1:0]  tag_cur_word;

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
    .running          (),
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
    .cur_access       (),
    .cur_write        (),
    .cur_address      (),
    .cur_write_data   (),
    .cur_read_data    (cur_read_data),
    .ref_access       (),
    .ref_write        (),
    .ref_address      (),
    .ref_write_data   (),
    .tag_valid        (tag_valid),
    .tag_row          (tag_row),
    .tag_col          (tag_col),
    .tag_rot          (tag_rot),
    .tag_search       (),
    .tag_live_luma    (),
    .tag_cur_word     (tag_cur_word)
  );

  typedef struct packed {
    logic                 valid;
    logic [QUAD_BITS-1:0] cur_quad;
    logic [QUAD_BITS-1:0] ref_quad;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
    logic                 moving;
    logic                 bank;
    logic [5:0]           block;
  } aligner_out_t;

  aligner_out_t original;
  aligner_out_t mutant;

  tnr_aligner #(
    .SEARCH_POSITIONS (3)
  ) u_original (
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
    .mv_rd_bank     (original.bank),
    .mv_rd_block    (original.block),
    .align_valid    (original.valid),
    .align_cur_quad (original.cur_quad),
    .align_ref_quad (original.ref_quad),
    .align_row      (original.row),
    .align_col      (original.col),
    .align_moving   (original.moving)
  );

  tnr_aligner_mutant #(
    .SEARCH_POSITIONS (3)
  ) u_mutant (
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
    .mv_rd_bank     (mutant.bank),
    .mv_rd_block    (mutant.block),
    .align_valid    (mutant.valid),
    .align_cur_quad (mutant.cur_quad),
    .align_ref_quad (mutant.ref_quad),
    .align_row      (mutant.row),
    .align_col      (mutant.col),
    .align_moving   (mutant.moving)
  );

  // ===========================================================================
  // Observer
  // ===========================================================================
  // Steps with a valid tag since the last step without one, held at FLUSH. A
  // window entry written in a step without a tag leaves the window after
  // FLUSH more shifts from entry 6. At H = 3 the window holds ALIGN_LAG + 6
  // entries.
  localparam int WINDOW_DEPTH = ALIGN_LAG + 6;
  localparam int FIRST_ENTRY  = 6;
  localparam int FLUSH        = WINDOW_DEPTH - FIRST_ENTRY;

  logic       settled   = 1'b0;
  logic [3:0] since_gap = 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b1;
    end
    if (step & ~tag_valid) begin
      since_gap <= 4'd0;
    end else if (step & tag_valid & (since_gap != 4'(FLUSH))) begin
      since_gap <= since_gap + 4'd1;
    end
  end

  function automatic logic [19:0] next_position(input logic [11:0] row, input logic [7:0] col);
    return (col == 8'd255) ? {row + 12'd1, 8'd0} : {row, col + 8'd1};
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Entries 6 and 7 of macro 2's window are the mutated pair
  localparam int MUTATED = 2;

  logic stages_follow;
  logic windows_match;
  logic mutated_match;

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

    windows_match = 1'b1;
    mutated_match = 1'b1;
    for (int m = 0; m < REF_MACROS; m++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        if (m != MUTATED || e < FIRST_ENTRY + since_gap) begin
          windows_match &= (u_original.window[m][e] == u_mutant.window[m][e]);
        end
        if (m == MUTATED) begin
          mutated_match &= (u_original.window[m][e] == u_mutant.window[m][e]);
        end
      end
    end
  end

  // Both copies start from one state, and the first core clock edge is
  // taken in reset. Registers that the merge could not join are held equal
  // up to that edge, where no register has yet moved.
  always_comb begin
    functional_mode : assume (!scan_en);
    if (!settled) begin
      reset_first : assume (reset);
      same_start : assume (mutated_match && u_original.c_low == u_mutant.c_low && u_original.c_high == u_mutant.c_high
                           && u_original.align_ref_quad == u_mutant.align_ref_quad);
    end
  end

  always_comb begin
    gap_range : assert (since_gap <= 4'(FLUSH));
    if (settled) begin
      // Tag pipeline
      row_tagged_sign : assert (u_line_control.row_tagged == !u_line_control.row[ROW_BITS+1]);
      if (u_line_control.row_tagged && !u_line_control.stage_valid[0]) begin
        first_position : assert (u_line_control.row == '0 && u_line_control.column == '0);
      end
      if (u_line_control.row_tagged && u_line_control.stage_valid[0]) begin
        stage_follows_row : assert ({u_line_control.row[ROW_BITS-1:0], u_line_control.column}
                                    == next_position(u_line_control.stage_row[0], u_line_control.stage_col[0]));
      end
      stage_follows : assert (stages_follow);

      // Row 1 is never tagged within FLUSH steps of a gap
      if (tag_valid) begin
        tag_gap : assert (since_gap >= ((tag_row == '0) ? ((tag_col < 8'(FLUSH)) ? 4'(tag_col) : 4'(FLUSH)) : 4'(FLUSH)));
      end
      if (u_original.look_in_range || u_original.stage_b_valid) begin
        select_gap : assert (since_gap == 4'(FLUSH));
      end

      // Windows differ only where a gap has written them
      window_equal : assert (windows_match);
      sample_equal : assert (u_original.c_low == u_mutant.c_low && u_original.c_high == u_mutant.c_high);

      // Outputs
      outputs_equal : assert (original == mutant);
    end
  end

endmodule
