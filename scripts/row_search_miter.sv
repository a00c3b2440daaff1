// -----------------------------------------------------------------------------
// row_search_miter.sv
// Line control against its mutant copy, same inputs
// -----------------------------------------------------------------------------
module row_search_miter
  import tnr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      stripe_start,
  input  logic                      close_early,
  input  logic [ROW_BITS-1:0]       stripe_rows,
  input  logic                      reference_enable,
  input  logic [1:0]                cfa_order,
  input  logic                      quads_done,
  input  logic                      stripe_done,
  input  logic                      cur_head_valid,
  input  logic [QUAD_BITS-1:0]      cur_head_quad,
  input  logic                      cur_head_packet,
  input  logic                      cur_head_last,
  input  logic                      decoder_idle,
  input  logic                      ref_head_valid,
  input  logic [QUAD_BITS-1:0]      ref_head_quad,
  input  logic                      stall,
  input  logic [1:0][WORD_BITS-1:0] cur_read_data
);

  // ===========================================================================
  // Two copies
  // ===========================================================================
  logic [268:0] gold_outputs;
  logic [268:0] mutant_outputs;

  tnr_line_control gold (
    .clk, .reset, .scan_en, .stripe_start, .close_early, .stripe_rows, .reference_enable, .cfa_order,
    .quads_done, .stripe_done, .cur_head_valid, .cur_head_quad, .cur_head_packet, .cur_head_last,
    .decoder_idle, .ref_head_valid, .ref_head_quad, .stall, .cur_read_data,
    .running         (gold_outputs[0]),
    .expects_current (gold_outputs[1]),
    .last_quad_taken (gold_outputs[2]),
    .quad_error      (gold_outputs[3]),
    .cur_take        (gold_outputs[4]),
    .ref_take        (gold_outputs[5]),
    .step            (gold_outputs[6]),
    .cur_access      (gold_outputs[8:7]),
    .cur_write       (gold_outputs[10:9]),
    .cur_address     (gold_outputs[18:11]),
    .cur_write_data  (gold_outputs[82:19]),
    .ref_access      (gold_outputs[87:83]),
    .ref_write       (gold_outputs[92:88]),
    .ref_address     (gold_outputs[100:93]),
    .ref_write_data  (gold_outputs[164:101]),
    .tag_valid       (gold_outputs[165]),
    .tag_row         (gold_outputs[177:166]),
    .tag_col         (gold_outputs[185:178]),
    .tag_rot         (gold_outputs[190:186]),
    .tag_search      (gold_outputs[191]),
    .tag_live_luma   (gold_outputs[204:192]),
    .tag_cur_word    (gold_outputs[268:205])
  );

  tnr_line_control_mutant mutant (
    .clk, .reset, .scan_en, .stripe_start, .close_early, .stripe_rows, .reference_enable, .cfa_order,
    .quads_done, .stripe_done, .cur_head_valid, .cur_head_quad, .cur_head_packet, .cur_head_last,
    .decoder_idle, .ref_head_valid, .ref_head_quad, .stall, .cur_read_data,
    .running         (mutant_outputs[0]),
    .expects_current (mutant_outputs[1]),
    .last_quad_taken (mutant_outputs[2]),
    .quad_error      (mutant_outputs[3]),
    .cur_take        (mutant_outputs[4]),
    .ref_take        (mutant_outputs[5]),
    .step            (mutant_outputs[6]),
    .cur_access      (mutant_outputs[8:7]),
    .cur_write       (mutant_outputs[10:9]),
    .cur_address     (mutant_outputs[18:11]),
    .cur_write_data  (mutant_outputs[82:19]),
    .ref_access      (mutant_outputs[87:83]),
    .ref_write       (mutant_outputs[92:88]),
    .ref_address     (mutant_outputs[100:93]),
    .ref_write_data  (mutant_outputs[164:101]),
    .tag_valid       (mutant_outputs[165]),
    .tag_row         (mutant_outputs[177:166]),
    .tag_col         (mutant_outputs[185:178]),
    .tag_rot         (mutant_outputs[190:186]),
    .tag_search      (mutant_outputs[191]),
    .tag_live_luma   (mutant_outputs[204:192]),
    .tag_cur_word    (mutant_outputs[268:205])
  );

  // ===========================================================================
  // State of each copy
  // ===========================================================================
  // Every register and clock gate latch except row_search, which the mutant
  // loads with 1 where the RTL loads 0.
  logic [511:0] gold_state;
  logic [511:0] mutant_state;

  assign gold_state = {
    gold.closed, gold.running, gold.column, gold.ref_column,
    gold.row, gold.row_rotation, gold.row_tagged, gold.row_in_stripe, gold.row_read, gold.row_last,
    gold.row_past,
    gold.period, gold.period_rotation, gold.ref_needed, gold.ref_access_period, gold.ref_write_period,
    gold.quad_error, gold.last_quad_taken,
    gold.stage_valid, gold.stage_row, gold.stage_col, gold.stage_rot, gold.stage_search, gold.stage_luma,
    gold.stage_cur_select,
    gold.u_cg_columns.u_icg.enable_latched, gold.u_cg_rows.u_icg.enable_latched,
    gold.u_cg_periods.u_icg.enable_latched, gold.u_cg_events.u_icg.enable_latched,
    gold.u_cg_tag_valid.u_icg.enable_latched,
    gold.g_tag_stage[0].u_cg_tag.u_icg.enable_latched, gold.g_tag_stage[1].u_cg_tag.u_icg.enable_latched,
    gold.g_tag_stage[2].u_cg_tag.u_icg.enable_latched
  };

  assign mutant_state = {
    mutant.closed, mutant.running, mutant.column, mutant.ref_column,
    mutant.row, mutant.row_rotation, mutant.row_tagged, mutant.row_in_stripe, mutant.row_read, mutant.row_last,
    mutant.row_past,
    mutant.period, mutant.period_rotation, mutant.ref_needed, mutant.ref_access_period, mutant.ref_write_period,
    mutant.quad_error, mutant.last_quad_taken,
    mutant.stage_valid, mutant.stage_row, mutant.stage_col, mutant.stage_rot, mutant.stage_search, mutant.stage_luma,
    mutant.stage_cur_select,
    mutant.u_cg_columns.u_icg.enable_latched, mutant.u_cg_rows.u_icg.enable_latched,
    mutant.u_cg_periods.u_icg.enable_latched, mutant.u_cg_events.u_icg.enable_latched,
    mutant.u_cg_tag_valid.u_icg.enable_latched,
    mutant.g_tag_stage[0].u_cg_tag.u_icg.enable_latched, mutant.g_tag_stage[1].u_cg_tag.u_icg.enable_latched,
    mutant.g_tag_stage[2].u_cg_tag.u_icg.enable_latched
  };

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Both copies start in one common but free state. The checks are evaluated
  // at every step of the proof, also between core clock edges.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    functional_mode : assume (!scan_en);
    if (!started) begin
      common_start : assume ((gold_state == mutant_state) && (gold.row_search == mutant.row_search));
    end
    equal_outputs : assert (gold_outputs == mutant_outputs);
    equal_state : assert (gold_state == mutant_state);
    row_search_unseen : assert ((gold.row_search == mutant.row_search) || !gold.row_tagged);
  end

endmodule
