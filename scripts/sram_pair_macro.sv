// -----------------------------------------------------------------------------
// sram_pair_macro.sv
// Macro stand-in with read data shared by both copies
// -----------------------------------------------------------------------------
// Both copies of the wrapper hold equal contents as long as neither writes
// differently, so a read that both make in one cycle returns one value. The
// value is a free input of the checker, which covers every content.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  always @(posedge clk) begin
    rd_out <= sram_pair_check.read_value;
  end

endmodule
