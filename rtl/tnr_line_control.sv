// -----------------------------------------------------------------------------
// tnr_line_control.sv
// Step generation, row schedule, macro accesses and tags
// -----------------------------------------------------------------------------
module tnr_line_control
  import tnr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 stripe_start,
  input  logic                                 close_early,
  input  logic [ROW_BITS-1:0]                  stripe_rows,
  input  logic                                 reference_enable,
  input  logic [1:0]                           cfa_order,
  input  logic                                 quads_done,
  input  logic                                 stripe_done,
  output logic                                 running,
  output logic                                 expects_current,
  output logic                                 last_quad_taken,
  output logic                                 quad_error,

  input  logic                                 cur_head_valid,
  input  logic [QUAD_BITS-1:0]                 cur_head_quad,
  input  logic                                 cur_head_packet,
  input  logic                                 cur_head_last,
  input  logic                                 decoder_idle,
  output logic                                 cur_take,
  input  logic                                 ref_head_valid,
  input  logic [QUAD_BITS-1:0]                 ref_head_quad,
  output logic                                 ref_take,

  input  logic                                 stall,
  output logic                                 step_ready,
  output logic                                 step,

  output logic [1:0]                           cur_access,
  output logic [1:0]                           cur_write,
  output logic [COL_BITS-1:0]                  cur_address,
  output logic [WORD_BITS-1:0]                 cur_write_data,
  input  logic [1:0][WORD_BITS-1:0]            cur_read_data,

  output logic [REF_MACROS-1:0]                ref_access,
  output logic [REF_MACROS-1:0]                ref_write,
  output logic [COL_BITS-1:0]                  ref_address,
  output logic [WORD_BITS-1:0]                 ref_write_data,

  output logic                                 tag_valid,
  output logic [ROW_BITS-1:0]                  tag_row,
  output logic [COL_BITS-1:0]                  tag_col,
  output logic [REF_MACROS-1:0]                tag_rot,
  output logic                                 tag_search,
  output logic [LUMA_BITS-1:0]                 tag_live_luma,
  output logic [WORD_BITS-1:0]                 tag_cur_word
);

  localparam int POSITION_BITS = ROW_BITS + 2;
  localparam int TAG_STAGES    = 3;

  typedef logic signed [POSITION_BITS-1:0] position_t;

  // ---------------------------------------------------------------------------
  // Luma proxy
  // ---------------------------------------------------------------------------
  function automatic logic [LUMA_BITS-1:0] luma_proxy(
    input logic [QUAD_BITS-1:0] quad,
    input logic [1:0]           cfa
  );
    logic [LUMA_BITS-1:0] sum;
    if (cfa[0] ^ cfa[1]) begin
      sum = {1'b0, quad[11:0]} + {1'b0, quad[47:36]};
    end else begin
      sum = {1'b0, quad[23:12]} + {1'b0, quad[35:24]};
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule state
  // ---------------------------------------------------------------------------
  logic                  closed;
  logic [COL_BITS-1:0]   column;
  logic [COL_BITS-1:0]   ref_column;
  position_t             row;
  position_t             period;
  logic [REF_MACROS-1:0] row_rotation;
  logic [REF_MACROS-1:0] period_rotation;

  // Row flags
  logic row_tagged;
  logic row_in_stripe;
  logic row_read;
  logic row_last;
  logic row_past;
  logic row_search;

  // Period flags
  logic                  ref_needed;
  logic [REF_MACROS-1:0] ref_access_period;
  logic [REF_MACROS-1:0] ref_write_period;

  logic need_current;
  logic current_ok;
  logic reference_ok;
  logic finished;
  logic column_last;
  logic row_change;
  logic period_change;
  logic drop;
  logic take_current;
  logic last_cur_mismatch;

  // quads_done is only taken in the flush, so a level left over from the last
  // stripe cannot end the next one.
  assign need_current = row_in_stripe & ~closed;
  assign finished     = quads_done & row_past;
  assign column_last  = (column == 8'd255);

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------
  // Every other unit forms its own step from step_ready and its own copy of
  // the stall register.
  assign current_ok   = ~need_current | (cur_head_valid & ~cur_head_packet & decoder_idle);
  assign reference_ok = ~ref_needed | ref_head_valid;
  assign step_ready   = running & ~finished & current_ok & reference_ok;
  assign step         = ~stall & step_ready;

  assign take_current = step & need_current;
  assign ref_take     = step & ref_needed;

  // Quads with no stripe to go to are dropped, one a cycle, unless the
  // output stalls the block
  assign expects_current = running & ~closed & ~row_past;
  assign drop            = cur_head_valid & ~cur_head_packet & decoder_idle & ~expects_current & ~stall;
  assign cur_take        = take_current | drop;

  assign row_change    = column_last;
  assign period_change = (column == 8'd252);

  // ---------------------------------------------------------------------------
  // Stripe state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      closed  <= 1'b0;
    end else if (stripe_start) begin
      running <= 1'b1;
      closed  <= 1'b0;
    end else begin
      running <= running & ~stripe_done;
      closed  <= closed | close_early;
    end
  end

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------
  // The prefill starts at step -515, which is row -3, column 253 and
  // reference period -2 at reference column 0.
  logic column_clk;

  tnr_clock_gate u_cg_columns (
    .clk         (clk),
    .enable      (step | reset | stripe_start),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (reset | stripe_start) begin
      column     <= 8'd253;
      ref_column <= 8'd0;
    end else begin
      column     <= column + 8'd1;
      ref_column <= ref_column + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------
  position_t row_next;
  position_t rows;

  assign row_next = row + position_t'(1);
  assign rows     = position_t'({2'b00, stripe_rows});

  logic row_clk;

  tnr_clock_gate u_cg_rows (
    .clk         (clk),
    .enable      ((step & row_change) | reset | stripe_start),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset | stripe_start) begin
      row           <= -position_t'(3);
      row_rotation  <= 5'b00100;
      row_tagged    <= 1'b0;
      row_in_stripe <= 1'b0;
      row_read      <= 1'b0;
      row_last      <= 1'b0;
      row_past      <= 1'b0;
      row_search    <= 1'b0;
    end else begin
      row           <= row_next;
      row_rotation  <= {row_rotation[3:0], row_rotation[4]};
      row_tagged    <= (row_next >= 0);
      row_in_stripe <= (row_next >= 0) & (row_next < rows);
      row_read      <= (row_next >= 1) & (row_next <= rows);
      row_last      <= (row_next == rows - position_t'(1));
      row_past      <= (row_next >= rows);
      row_search    <= row_next[0] & (row_next >= 0) & (row_next < rows) & reference_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Period flags
  // ---------------------------------------------------------------------------
  // Slot k of a period holds row p - 2 + k, which lives in macro (p - 2 + k) mod 5.
  // Slots 0 to 3 are read, and slot 4 takes the incoming reference row.
  position_t             period_next;
  logic [REF_MACROS-1:0] rotation_next;
  logic                  read_period;
  logic [REF_MACROS-1:0] slot_ok;
  logic [REF_MACROS-1:0] access_next;
  logic [REF_MACROS-1:0] write_next;

  assign period_next   = period + position_t'(1);
  assign rotation_next = {period_rotation[3:0], period_rotation[4]};
  assign read_period   = reference_enable & (period_next >= 1) & (period_next <= rows);

  assign slot_ok[0] = read_period & (period_next >= 2);
  assign slot_ok[1] = read_period;
  assign slot_ok[2] = read_period & (period_next < rows);
  assign slot_ok[3] = read_period & (period_next < rows - position_t'(1));
  assign slot_ok[4] = reference_enable & (period_next < rows - position_t'(2));

  always_comb begin
    for (int m = 0; m < REF_MACROS; m++) begin
      access_next[m] = 1'b0;
      for (int k = 0; k < REF_MACROS; k++) begin
        access_next[m] = access_next[m] | (slot_ok[k] & rotation_next[(m - k + 2 + REF_MACROS) % REF_MACROS]);
      end
      write_next[m] = slot_ok[4] & rotation_next[(m + 3) % REF_MACROS];
    end
  end

  logic period_clk;

  tnr_clock_gate u_cg_periods (
    .clk         (clk),
    .enable      ((step & period_change) | reset | stripe_start),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  // Period -2 only writes reference row 0, into ref_mem0
  always_ff @(posedge period_clk) begin
    if (reset) begin
      period            <= -position_t'(2);
      period_rotation   <= 5'b01000;
      ref_needed        <= 1'b0;
      ref_access_period <= '0;
      ref_write_period  <= '0;
    end else if (stripe_start) begin
      period            <= -position_t'(2);
      period_rotation   <= 5'b01000;
      ref_needed        <= reference_enable;
      ref_access_period <= {4'b0000, reference_enable};
      ref_write_period  <= {4'b0000, reference_enable};
    end else begin
      period            <= period_next;
      period_rotation   <= rotation_next;
      ref_needed        <= slot_ok[4];
      ref_access_period <= access_next;
      ref_write_period  <= write_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro accesses
  // ---------------------------------------------------------------------------
  logic [LUMA_BITS-1:0] cur_luma;
  logic [LUMA_BITS-1:0] ref_luma;

  assign cur_luma = luma_proxy(cur_head_quad, cfa_order);
  assign ref_luma = luma_proxy(ref_head_quad, cfa_order);

  // Current row r goes to cur_mem (r mod 2), row r - 1 is read from the other
  assign cur_write[0]  = row_in_stripe & ~row[0];
  assign cur_write[1]  = row_in_stripe & row[0];
  assign cur_access[0] = cur_write[0] | (row_read & row[0]);
  assign cur_access[1] = cur_write[1] | (row_read & ~row[0]);
  assign cur_address   = column;

  // A closed stripe writes zero quads
  assign cur_write_data = need_current ? {3'b000, cur_luma, cur_head_quad} : '0;

  assign ref_access     = ref_access_period;
  assign ref_write      = ref_write_period;
  assign ref_address    = ref_column;
  assign ref_write_data = {3'b000, ref_luma, ref_head_quad};

  // ---------------------------------------------------------------------------
  // Error and close events
  // ---------------------------------------------------------------------------
  // Registered, as are the decoder's own events, so that both reach the
  // error counter in stream order.
  logic event_clk;
  logic event_pending;

  assign last_cur_mismatch = cur_head_last ^ column_last;
  assign event_pending     = drop | take_current;

  tnr_clock_gate u_cg_events (
    .clk         (clk),
    .enable      (event_pending | quad_error | last_quad_taken | reset),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      quad_error      <= 1'b0;
      last_quad_taken <= 1'b0;
    end else begin
      quad_error      <= drop | (take_current & last_cur_mismatch);
      last_quad_taken <= take_current & row_last & column_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------
  // Stage 0 takes the tag of the step in progress. The macro access of that
  // step is made at the next step edge and its data registered at the one
  // after, so stage 2 (stage A) meets its read data.
  logic [TAG_STAGES-1:0]                     stage_valid;
  logic [TAG_STAGES-1:0][ROW_BITS-1:0]       stage_row;
  logic [TAG_STAGES-1:0][COL_BITS-1:0]       stage_col;
  logic [TAG_STAGES-1:0][REF_MACROS-1:0]     stage_rot;
  logic [TAG_STAGES-1:0]                     stage_search;
  logic [TAG_STAGES-1:0][LUMA_BITS-1:0]      stage_luma;
  logic [TAG_STAGES-1:0]                     stage_cur_select;

  logic [TAG_STAGES-1:0] stage_in_valid;
  logic                  valid_clk;

  assign stage_in_valid = {stage_valid[TAG_STAGES-2:0], row_tagged};

  tnr_clock_gate u_cg_tag_valid (
    .clk         (clk),
    .enable      (step | reset | stripe_start),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // A new stripe clears the tags left by the last flush
  always_ff @(posedge valid_clk) begin
    if (reset | stripe_start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_in_valid;
    end
  end

  for (genvar s = 0; s < TAG_STAGES; s++) begin : g_tag_stage
    logic stage_clk;

    tnr_clock_gate u_cg_tag (
      .clk         (clk),
      .enable      (step & stage_in_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stage_row[0]        <= row[ROW_BITS-1:0];
        stage_col[0]        <= column;
        stage_rot[0]        <= row_rotation;
        stage_search[0]     <= row_search;
        stage_luma[0]       <= need_current ? cur_luma : '0;
        stage_cur_select[0] <= ~row[0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stage_row[s]        <= stage_row[s-1];
        stage_col[s]        <= stage_col[s-1];
        stage_rot[s]        <= stage_rot[s-1];
        stage_search[s]     <= stage_search[s-1];
        stage_luma[s]       <= stage_luma[s-1];
        stage_cur_select[s] <= stage_cur_select[s-1];
      end
    end
  end

  assign tag_valid     = stage_valid[TAG_STAGES-1];
  assign tag_row       = stage_row[TAG_STAGES-1];
  assign tag_col       = stage_col[TAG_STAGES-1];
  assign tag_rot       = stage_rot[TAG_STAGES-1];
  assign tag_search    = stage_search[TAG_STAGES-1];
  assign tag_live_luma = stage_luma[TAG_STAGES-1];
  assign tag_cur_word  = stage_cur_select[TAG_STAGES-1] ? cur_read_data[1] : cur_read_data[0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_one_reference_write : assert property (@(posedge clk) disable iff (reset)
    !(step && ((ref_write & (ref_write - 5'd1)) != '0)));

  a_write_is_access : assert property (@(posedge clk) disable iff (reset)
    !(step && ((ref_write & ~ref_access) != '0)));

  a_step_in_stripe : assert property (@(posedge clk) disable iff (reset)
    !(step && (!running || stripe_start)));

endmodule
