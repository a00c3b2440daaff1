// -----------------------------------------------------------------------------
// tnr_search_vectors.sv
// Double-banked motion vector register file
// -----------------------------------------------------------------------------
module tnr_search_vectors (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        step,

  input  logic [15:0] write_group,
  input  logic [2:0]  write_entry,
  input  logic [6:0]  write_vector,

  input  logic        read_bank,
  input  logic [5:0]  read_block,
  output logic [6:0]  read_vector
);

  logic [15:0][7:0][6:0] stored;

  // Groups of eight entries
  // Group g holds bank g[3], blocks 8 g[2:0] to 8 g[2:0] + 7.
  for (genvar group = 0; group < 16; group++) begin : group_g
    logic           group_clk;
    logic [7:0][6:0] entries;

    tnr_clock_gate u_cg_group (
      .clk         (clk),
      .enable      (step & write_group[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (write_entry == 3'(entry)) begin
          entries[entry] <= write_vector;
        end
      end
    end

    assign stored[group] = entries;
  end

  // Read port
  assign read_vector = stored[{read_bank, read_block[5:3]}][read_block[2:0]];

endmodule
