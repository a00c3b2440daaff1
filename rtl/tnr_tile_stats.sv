// -----------------------------------------------------------------------------
// tnr_tile_stats.sv
// Tile statistics, gain memory and STATS readout
// -----------------------------------------------------------------------------
module tnr_tile_stats
  import tnr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic                                       step,

  input  logic                                       dp_valid,
  input  logic [ROW_BITS-1:0]                        dp_row,
  input  logic [COL_BITS-1:0]                        dp_col,
  input  logic [14:0]                                dp_diff,
  input  logic                                       dp_moving,

  input  logic                                       stripe_start,
  input  logic [ROW_BITS-1:0]                        stripe_rows,
  input  logic                                       gain_bank,
  input  logic                                       gain_written,
  input  logic [15:0]                                error_count,

  input  logic                                       gain_wr_valid,
  input  logic [TILE_BITS-1:0]                       gain_wr_tile,
  input  logic [GAIN_BITS-1:0]                       gain_wr_value,
  input  logic                                       gain_wr_field,
  output logic                                       gain_wr_ready,
  output logic                                       gain_writes_idle,

  output logic [1:0][TILE_COLS-1:0][GAIN_BITS-1:0]   gain_table,

  output logic                                       quads_done,
  output logic                                       stripe_done,

  output logic                                       stats_valid,
  output logic [QUAD_BITS-1:0]                       stats_data,
  output logic                                       stats_last,
  input  logic                                       stats_take
);

  // tile_mem operations, bit 1 low for read-modify-writes
  localparam logic [1:0] OP_STATS    = 2'd0;
  localparam logic [1:0] OP_GAIN     = 2'd1;
  localparam logic [1:0] OP_PREFETCH = 2'd2;
  localparam logic [1:0] OP_READOUT  = 2'd3;

  localparam int STAGES     = 3;
  localparam int FIFO_DEPTH = 4;

  localparam logic [1:0] READOUT_IDLE  = 2'd0;
  localparam logic [1:0] READOUT_READ  = 2'd1;
  localparam logic [1:0] READOUT_DRAIN = 2'd2;

  // ---------------------------------------------------------------------------
  // Stripe settings
  // ---------------------------------------------------------------------------
  logic                 settings_clk;
  logic [ROW_BITS-1:0]  last_row;
  logic [4:0]           last_tile_row;
  logic [5:0]           tile_rows;
  logic [TILE_BITS-1:0] last_tile;

  tnr_clock_gate u_cg_settings (
    .clk         (clk),
    .enable      (stripe_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    last_row <= stripe_rows - 12'd1;
  end

  assign last_tile_row = last_row[10:6];
  assign tile_rows     = {1'b0, last_tile_row} + 6'd1;
  assign last_tile     = {last_tile_row, 3'b111};

  // ---------------------------------------------------------------------------
  // Quad positions
  // ---------------------------------------------------------------------------
  logic       take;
  logic       tile_first;
  logic       tile_last;
  logic       stripe_last;
  logic [5:0] quad_tile_row;
  logic       prefetch_start;

  assign take          = step & dp_valid;
  assign quad_tile_row = dp_row[11:6];
  assign tile_first    = (dp_row[5:0] == 6'd0) & (dp_col[4:0] == 5'd0);
  assign tile_last     = (dp_col[4:0] == 5'd31) & ((dp_row[5:0] == 6'd63) | (dp_row == last_row));
  assign stripe_last   = (dp_row == last_row) & (dp_col == 8'd255);

  // Row m+1 is fetched at the first quad of tile row m, if it exists
  assign prefetch_start = take & (dp_row[5:0] == 6'd0) & (dp_col == 8'd0) & (quad_tile_row != 6'd0) & (quad_tile_row < {1'b0, last_tile_row});

  // ---------------------------------------------------------------------------
  // Tile-column accumulators
  // ---------------------------------------------------------------------------
  logic [TILE_COLS-1:0]       accumulator_clk;
  logic [25:0]                difference_sum [TILE_COLS];
  logic [11:0]                moving_quads [TILE_COLS];

  for (genvar j = 0; j < TILE_COLS; j++) begin : g_column
    tnr_clock_gate u_cg_accumulator (
      .clk         (clk),
      .enable      (take & (dp_col[7:5] == 3'(j))),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk[j])
    );

    logic [25:0] column_sum;
    logic [11:0] column_moving;

    always_ff @(posedge accumulator_clk[j]) begin
      if (tile_first) begin
        column_sum    <= {11'd0, dp_diff};
        column_moving <= {11'd0, dp_moving};
      end else begin
        column_sum    <= column_sum + {11'd0, dp_diff};
        column_moving <= column_moving + {11'd0, dp_moving};
      end
    end

    assign difference_sum[j] = column_sum;
    assign moving_quads[j]   = column_moving;
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  logic                 stats_request;
  logic [TILE_BITS-1:0] stats_tile;
  logic                 stats_tile_clk;

  logic [4:0]           prefetch_left;
  logic [TILE_BITS-1:0] prefetch_tile;

  logic                 gain_pending;
  logic [TILE_BITS-1:0] gain_tile;
  logic [GAIN_BITS-1:0] gain_value;
  logic                 gain_field;
  logic                 gain_accept;
  logic                 gain_clk;

  logic [1:0]           readout_state;
  logic [TILE_BITS-1:0] readout_tile;
  logic                 readout_start;
  logic [2:0]           reserved;

  logic                 write_slot;
  logic                 want_stats;
  logic                 want_prefetch;
  logic                 want_readout;
  logic                 want_gain;
  logic                 issue_stats;
  logic                 issue_prefetch;
  logic                 issue_readout;
  logic                 issue_gain;
  logic                 issue;
  logic [1:0]           issue_kind;
  logic [TILE_BITS-1:0] issue_tile;

  logic [STAGES:1]                stage_valid;
  logic [STAGES:1][1:0]           stage_kind;
  logic [STAGES:1][TILE_BITS-1:0] stage_tile;
  logic [STAGES:1][GAIN_BITS-1:0] stage_value;
  logic [STAGES:1]                stage_field;
  logic [STAGES:1]                stage_last;
  logic [STAGES:1]                stage_rmw;
  logic [STAGES:1]                stage_gain;
  logic                           stage_clk;

  // Statistics write, one per tile
  always_ff @(posedge clk) begin
    if (reset) begin
      stats_request <= 1'b0;
    end else if (take & tile_last) begin
      stats_request <= 1'b1;
    end else if (issue_stats) begin
      stats_request <= 1'b0;
    end
  end

  tnr_clock_gate u_cg_stats_tile (
    .clk         (clk),
    .enable      (take & tile_last),
    .test_enable (scan_en),
    .gated_clk   (stats_tile_clk)
  );

  always_ff @(posedge stats_tile_clk) begin
    stats_tile <= {quad_tile_row[4:0], dp_col[7:5]};
  end

  // Gain prefetch
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_left <= 5'd0;
      prefetch_tile <= 8'd0;
    end else if (stripe_start) begin
      prefetch_left <= 5'd16;
      prefetch_tile <= 8'd0;
    end else if (prefetch_start) begin
      prefetch_left <= 5'd8;
      prefetch_tile <= {quad_tile_row[4:0] + 5'd1, 3'b000};
    end else if (issue_prefetch) begin
      prefetch_left <= prefetch_left - 5'd1;
      prefetch_tile <= prefetch_tile + 8'd1;
    end
  end

  // Gain writes from the decoder
  assign gain_accept   = gain_wr_valid & gain_wr_ready;
  assign gain_wr_ready = ~gain_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_pending <= 1'b0;
    end else if (gain_accept) begin
      gain_pending <= 1'b1;
    end else if (issue_gain) begin
      gain_pending <= 1'b0;
    end
  end

  tnr_clock_gate u_cg_gain (
    .clk         (clk),
    .enable      (gain_accept),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_tile  <= gain_wr_tile;
    gain_value <= gain_wr_value;
    gain_field <= gain_wr_field;
  end

  assign gain_writes_idle = ~gain_pending & ~(|stage_gain);

  // ---------------------------------------------------------------------------
  // tile_mem arbitration
  // ---------------------------------------------------------------------------
  // A read issued in cycle t is in read_data in cycle t+3, where the write of
  // a read-modify-write takes the port. A read-modify-write waits while
  // another one on the same word is in stages 1 or 2, so none interleave.
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage_flags
    assign stage_rmw[k]  = stage_valid[k] & ~stage_kind[k][1];
    assign stage_gain[k] = stage_valid[k] & (stage_kind[k] == OP_GAIN);
  end

  assign write_slot = stage_rmw[3];

  assign want_stats    = stats_request & ~(stage_rmw[1] & (stage_tile[1] == stats_tile)) & ~(stage_rmw[2] & (stage_tile[2] == stats_tile));
  assign want_prefetch = (prefetch_left != 5'd0);
  assign want_readout  = (readout_state == READOUT_READ) & ((reserved != 3'(FIFO_DEPTH)) | stats_take);
  assign want_gain     = gain_pending & ~(stage_rmw[1] & (stage_tile[1] == gain_tile)) & ~(stage_rmw[2] & (stage_tile[2] == gain_tile));

  assign issue_stats    = ~write_slot & want_stats;
  assign issue_prefetch = ~write_slot & ~want_stats & want_prefetch;
  assign issue_readout  = ~write_slot & ~want_stats & ~want_prefetch & want_readout;
  assign issue_gain     = ~write_slot & ~want_stats & ~want_prefetch & ~want_readout & want_gain;
  assign issue          = issue_stats | issue_prefetch | issue_readout | issue_gain;

  always_comb begin
    if (want_stats) begin
      issue_kind = OP_STATS;
      issue_tile = stats_tile;
    end else if (want_prefetch) begin
      issue_kind = OP_PREFETCH;
      issue_tile = prefetch_tile;
    end else if (want_readout) begin
      issue_kind = OP_READOUT;
      issue_tile = readout_tile;
    end else begin
      issue_kind = OP_GAIN;
      issue_tile = gain_tile;
    end
  end

  // Operations in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_kind  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue};
      stage_kind  <= {stage_kind[2:1], issue_kind};
    end
  end

  tnr_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (issue | stage_valid[1] | stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tile  <= {stage_tile[2:1], issue_tile};
    stage_value <= {stage_value[2:1], gain_value};
    stage_field <= {stage_field[2:1], gain_field};
    stage_last  <= {stage_last[2:1], readout_tile == last_tile};
  end

  // ---------------------------------------------------------------------------
  // tile_mem
  // ---------------------------------------------------------------------------
  logic                 memory_access;
  logic [TILE_BITS-1:0] memory_address;
  logic [WORD_BITS-1:0] memory_write;
  logic [WORD_BITS-1:0] read_data;
  logic [2:0]           write_column;
  logic [15:0]          merged_gains;

  assign write_column = stage_tile[3][2:0];

  always_comb begin
    if (stage_field[3]) begin
      merged_gains = {stage_value[3], read_data[7:0]};
    end else begin
      merged_gains = {read_data[15:8], stage_value[3]};
    end
  end

  // Statistics keep both gain fields, gain writes keep the other field
  always_comb begin
    if (stage_kind[3] == OP_STATS) begin
      memory_write = {10'd0, moving_quads[write_column], difference_sum[write_column], read_data[15:0]};
    end else begin
      memory_write = {read_data[63:16], merged_gains};
    end
  end

  assign memory_access  = write_slot | issue;
  assign memory_address = write_slot ? stage_tile[3] : issue_tile;

  tnr_sram_256x64 tile_mem (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .advance    (1'b1),
    .access_en  (memory_access),
    .write_en   (write_slot),
    .address    (memory_address),
    .write_data (memory_write),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Gain table
  // ---------------------------------------------------------------------------
  // Each prefetched word shifts into its bank from the top, so eight reads in
  // tile order leave tile column j in entry j. The bank being filled is not
  // the one the blender reads.
  logic                 prefetch_land;
  logic [GAIN_BITS-1:0] landed_gain;
  logic [1:0]           bank_clk;

  assign prefetch_land = stage_valid[3] & (stage_kind[3] == OP_PREFETCH);

  always_comb begin
    if (!gain_written) begin
      landed_gain = 8'(GAIN_UNITY);
    end else if (gain_bank) begin
      landed_gain = read_data[15:8];
    end else begin
      landed_gain = read_data[7:0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tnr_clock_gate u_cg_bank (
      .clk         (clk),
      .enable      (prefetch_land & (stage_tile[3][3] == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    logic [TILE_COLS-1:0][GAIN_BITS-1:0] bank;

    always_ff @(posedge bank_clk[b]) begin
      bank <= {landed_gain, bank[TILE_COLS-1:1]};
    end

    assign gain_table[b] = bank;
  end

  // ---------------------------------------------------------------------------
  // STATS readout
  // ---------------------------------------------------------------------------
  logic                                   readout_land;
  logic                                   fifo_push;
  logic [QUAD_BITS:0]                     fifo_in;
  logic [2:0]                             write_pointer;
  logic [2:0]                             read_pointer;
  logic [FIFO_DEPTH-1:0]                  entry_clk;
  logic [QUAD_BITS:0]                     fifo_entry [FIFO_DEPTH];
  logic [QUAD_BITS-1:0]                   header;
  logic                                   stats_rmw_busy;

  assign stats_rmw_busy = stats_request | (stage_rmw[1] & ~stage_kind[1][0]) | (stage_rmw[2] & ~stage_kind[2][0]) | (stage_rmw[3] & ~stage_kind[3][0]);
  assign readout_start  = (readout_state == READOUT_IDLE) & quads_done & ~stats_rmw_busy;
  assign readout_land   = stage_valid[3] & (stage_kind[3] == OP_READOUT);

  // Stripe number: STATS packets sent since the end of the last reset, modulo
  // 2^16. The gate also opens on reset, so a reset held while a packet waits
  // clears the number.
  logic        stripe_number_clk;
  logic [15:0] stripe_number;

  tnr_clock_gate u_cg_stripe_number (
    .clk         (clk),
    .enable      (readout_start | reset),
    .test_enable (scan_en),
    .gated_clk   (stripe_number_clk)
  );

  always_ff @(posedge stripe_number_clk) begin
    if (reset) begin
      stripe_number <= 16'd0;
    end else begin
      stripe_number <= stripe_number + 16'd1;
    end
  end

  assign header = {PKT_STATS, 3'd0, tile_rows, 3'd0, stripe_number, error_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_state <= READOUT_IDLE;
      readout_tile  <= 8'd0;
    end else begin
      case (readout_state)
        READOUT_IDLE: begin
          readout_tile <= 8'd0;
          if (readout_start) begin
            readout_state <= READOUT_READ;
          end
        end
        READOUT_READ: begin
          if (issue_readout) begin
            readout_tile <= readout_tile + 8'd1;
            if (readout_tile == last_tile) begin
              readout_state <= READOUT_DRAIN;
            end
          end
        end
        default: begin
          if (stats_take & stats_last) begin
            readout_state <= READOUT_IDLE;
          end
        end
      endcase
    end
  end

  // Entries still free, counting words in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, readout_start | issue_readout} - {2'd0, stats_take};
    end
  end

  assign fifo_push = readout_start | readout_land;
  assign fifo_in   = readout_start ? {1'b0, header} : {stage_last[3], read_data[63:16]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, fifo_push};
      read_pointer  <= read_pointer + {2'd0, stats_take};
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    tnr_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (fifo_push & (write_pointer[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [QUAD_BITS:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= fifo_in;
    end

    assign fifo_entry[e] = entry;
  end

  assign stats_valid = (write_pointer != read_pointer);
  assign stats_last  = fifo_entry[read_pointer[1:0]][QUAD_BITS];
  assign stats_data  = fifo_entry[read_pointer[1:0]][QUAD_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Stripe progress
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      quads_done  <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= stats_take & stats_last;
      if (take & stripe_last) begin
        quads_done <= 1'b1;
      end else if (stats_take & stats_last) begin
        quads_done <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_one_stats_request : assert property (@(posedge clk) disable iff (reset)
    !(take && tile_last && stats_request));

  a_fifo_bound : assert property (@(posedge clk) disable iff (reset)
    (reserved <= 3'(FIFO_DEPTH)));

  a_take_valid : assert property (@(posedge clk) disable iff (reset)
    !(stats_take && !stats_valid));

endmodule
