// -----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v
// Simulation model of the kit's clock gate
// -----------------------------------------------------------------------------
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
