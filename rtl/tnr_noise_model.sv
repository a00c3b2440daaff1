// -----------------------------------------------------------------------------
// tnr_noise_model.sv
// Black level and variance-stabilizing transform, four lanes
// -----------------------------------------------------------------------------
module tnr_noise_model
  import tnr_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             step,

  input  logic                             stripe_start,
  input  logic [3:0][PIXEL_BITS-1:0]       black_level,
  input  logic [3:0][11:0]                 vst_scale,
  input  logic [3:0][19:0]                 vst_offset,

  input  logic                             in_valid,
  input  logic [QUAD_BITS-1:0]             in_quad,
  input  logic [SIDE_BITS-1:0]             in_side,

  output logic                             out_valid,
  output logic [3:0][STAB_BITS-1:0]        out_stab,
  output logic [SIDE_BITS-1:0]             out_side
);

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  // Stage 0 level, 1 product halves, 2 argument and root bits 13:12,
  // 3 to 6 two root bits each, 7 and 8 one root bit each, 9 last bits and
  // rounding
  localparam int STAGES      = 10;
  localparam int ROOT_STAGES = 6;
  localparam int STATE_BITS  = 27;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;
  logic              valid_clk;

  assign stage_load = {valid[STAGES-2:0], in_valid};

  tnr_clock_gate u_cg_valid (
    .clk         (clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= stage_load;
    end
  end

  assign out_valid = valid[STAGES-1];

  for (genvar s = 0; s < STAGES; s++) begin : stage_gate_g
    tnr_clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (step & stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Stripe operands
  // ---------------------------------------------------------------------------
  logic                       operand_clk;
  logic [3:0][PIXEL_BITS-1:0] stripe_black_level;
  logic [3:0][11:0]           stripe_vst_scale;
  logic [3:0][13:0]           stripe_vst_triple;
  logic [3:0][19:0]           stripe_vst_offset;

  tnr_clock_gate u_cg_operands (
    .clk         (clk),
    .enable      (stripe_start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    stripe_black_level <= black_level;
    stripe_vst_scale   <= vst_scale;
    stripe_vst_offset  <= vst_offset;
  end

  // Three times the scale, the one multiple of the product rows that is not a shift
  for (genvar n = 0; n < 4; n++) begin : triple_g
    always_ff @(posedge operand_clk) begin
      stripe_vst_triple[n] <= 14'(vst_scale[n]) + {1'b0, vst_scale[n], 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Side band
  // ---------------------------------------------------------------------------

  logic [STAGES-1:0][SIDE_BITS-1:0] side;

  for (genvar s = 0; s < STAGES; s++) begin : side_g
    logic side_clk;

    // A narrow side band rides on the lane gate to avoid near-empty gates
    if (SIDE_BITS >= 32) begin : own_gate_g
      tnr_clock_gate u_cg_side (
        .clk         (clk),
        .enable      (step & stage_load[s]),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );
    end else begin : shared_gate_g
      assign side_clk = stage_clk[s];
    end

    logic [SIDE_BITS-1:0] held;

    if (s == 0) begin : first_g
      always_ff @(posedge side_clk) begin
        held <= in_side;
      end
    end else begin : next_g
      always_ff @(posedge side_clk) begin
        held <= side[s-1];
      end
    end

    assign side[s] = held;
  end

  assign out_side = side[STAGES-1];

  // ---------------------------------------------------------------------------
  // Square root step
  // ---------------------------------------------------------------------------

  // One result bit of the digit-by-digit root. The remainder never exceeds
  // twice the root, so 15 bits of it carry into the next step.
  function automatic void root_step(
    input  logic [13:0] root_in,
    input  logic [16:0] rest_in,
    input  logic [1:0]  pair,
    output logic [13:0] root_out,
    output logic [16:0] rest_out
  );
    logic [16:0] partial;
    logic [16:0] trial;

    partial = {rest_in[14:0], pair};
    trial   = {1'b0, root_in, 2'b01};

    if (partial >= trial) begin
      root_out = {root_in[12:0], 1'b1};
      rest_out = partial - trial;
    end else begin
      root_out = {root_in[12:0], 1'b0};
      rest_out = partial;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scale product
  // ---------------------------------------------------------------------------

  // Product of six level bits with the scale, one row of the multiples 0 to 3
  // for each two bits
  function automatic logic [17:0] scale_product(
    input logic [5:0]  half,
    input logic [11:0] scale,
    input logic [13:0] scale_triple
  );
    logic [17:0] sum;
    logic [13:0] row;

    sum = '0;
    for (int k = 0; k < 3; k++) begin
      case (half[2*k +: 2])
        2'd0:    row = '0;
        2'd1:    row = 14'(scale);
        2'd2:    row = {1'b0, scale, 1'b0};
        default: row = scale_triple;
      endcase
      sum = sum + (18'(row) << (2 * k));
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : lane_g
    logic [PIXEL_BITS-1:0]                  pixel;
    logic [PIXEL_BITS:0]                    lifted;
    logic [PIXEL_BITS-1:0]                  level;
    logic [17:0]                            product_high;
    logic [17:0]                            product_low;
    logic [24:0]                            argument;
    logic [13:0]                            top_root;
    logic [16:0]                            top_rest;
    logic [13:0]                            second_root;
    logic [16:0]                            second_rest;
    logic [ROOT_STAGES:0][STATE_BITS-1:0]   state;

    // Black level
    assign pixel  = in_quad[PIXEL_BITS*n +: PIXEL_BITS];
    assign lifted = {1'b0, pixel} - {1'b0, stripe_black_level[n]};

    always_ff @(posedge stage_clk[0]) begin
      level <= lifted[PIXEL_BITS] ? '0 : lifted[PIXEL_BITS-1:0];
    end

    // Scale product in two halves
    always_ff @(posedge stage_clk[1]) begin
      product_high <= scale_product(level[11:6], stripe_vst_scale[n], stripe_vst_triple[n]);
      product_low  <= scale_product(level[5:0], stripe_vst_scale[n], stripe_vst_triple[n]);
    end

    // Argument t and its first two root bits
    // The root is taken of 4t, whose pairs are t[25:24] down to {t[1:0]}, 00.
    assign argument = {1'b0, product_high, 6'd0} + 25'(product_low) + 25'(stripe_vst_offset[n]);

    always_comb begin
      root_step(14'd0, 17'd0, {1'b0, argument[24]}, top_root, top_rest);
      root_step(top_root, top_rest, argument[23:22], second_root, second_rest);
    end

    // State packs the known root bits, the remainder and the unused argument
    logic [STATE_BITS-1:0] first_state;

    always_ff @(posedge stage_clk[2]) begin
      first_state <= {second_root[1:0], second_rest[2:0], argument[21:0]};
    end

    assign state[0] = first_state;

    // Two root bits a stage, and one in the last two root stages, where the
    // remainder is widest
    for (genvar s = 0; s < ROOT_STAGES; s++) begin : root_g
      localparam int STEPS = (s < 4) ? 2 : 1;
      localparam int KNOWN = (s < 4) ? 2 + 2 * s : 10 + (s - 4);
      localparam int TAIL  = STATE_BITS - 2 * KNOWN - 1;

      logic [13:0] root_first;
      logic [16:0] rest_first;
      logic [STATE_BITS-1:0] held;

      always_comb begin
        root_step(14'(state[s][STATE_BITS-1 -: KNOWN]),
                  17'(state[s][STATE_BITS-1-KNOWN -: KNOWN+1]),
                  state[s][TAIL-1 -: 2], root_first, rest_first);
      end

      if (STEPS == 2) begin : pair_g
        logic [13:0] root_next;
        logic [16:0] rest_next;

        always_comb begin
          root_step(root_first, rest_first, state[s][TAIL-3 -: 2], root_next, rest_next);
        end

        always_ff @(posedge stage_clk[3+s]) begin
          held <= {root_next[KNOWN+1:0], rest_next[KNOWN+2:0], state[s][TAIL-5:0]};
        end
      end else begin : single_g
        always_ff @(posedge stage_clk[3+s]) begin
          held <= {root_first[KNOWN:0], rest_first[KNOWN+1:0], state[s][TAIL-3:0]};
        end
      end

      assign state[s+1] = held;
    end

    // Last two bits and rounding
    // (isqrt(4t) + 1) div 2 is the 13-bit root plus its last bit, so the
    // increment is taken before the last compare settles.
    logic [11:0] root_upper;
    logic [11:0] root_upper_next;
    logic [13:0] root_odd;
    logic [16:0] rest_odd;
    logic        last_bit;
    logic [16:0] last_trial;

    assign root_upper      = state[ROOT_STAGES][STATE_BITS-1 -: 12];
    assign root_upper_next = root_upper + 12'd1;

    always_comb begin
      root_step(14'(root_upper), 17'(state[ROOT_STAGES][STATE_BITS-13 -: 13]),
                state[ROOT_STAGES][1:0], root_odd, rest_odd);
    end

    assign last_trial = {1'b0, root_odd, 2'b01};
    assign last_bit   = {rest_odd[14:0], 2'b00} >= last_trial;

    always_ff @(posedge stage_clk[STAGES-1]) begin
      if (!last_bit) begin
        out_stab[n] <= root_odd[12:0];
      end else if (root_odd[0]) begin
        out_stab[n] <= {root_upper_next, 1'b0};
      end else begin
        out_stab[n] <= {root_upper, 1'b1};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A quad still ahead of the operand stages when they load would take the
  // next stripe's operands, so the pipeline must be empty at stripe_start.
  a_operands_idle : assert property (@(posedge clk) disable iff (reset)
    !(stripe_start && (|stage_load[2:0])));

endmodule
