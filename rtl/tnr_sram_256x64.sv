// -----------------------------------------------------------------------------
// tnr_sram_256x64.sv
// Single-port 256x64 macro with stall replay
// -----------------------------------------------------------------------------
module tnr_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        access_en,
  input  logic        write_en,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        access_prev;
  logic [7:0]  address_prev;
  logic [63:0] macro_read;

  logic control_clk;
  logic address_clk;
  logic data_clk;
  logic read_clk;

  // Access registers
  tnr_clock_gate u_cg_control (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      access_q    <= 1'b0;
      write_q     <= 1'b0;
      access_prev <= 1'b0;
    end else begin
      access_q    <= access_en;
      write_q     <= access_en & write_en;
      access_prev <= access_q & ~write_q;
    end
  end

  tnr_clock_gate u_cg_address (
    .clk         (clk),
    .enable      (advance & (access_en | access_q)),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q    <= address;
    address_prev <= address_q;
  end

  tnr_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (advance & access_en & write_en),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  // Macro
  // A stalled cycle replays the previous read with the write disabled, so
  // the data that the held read register still needs stays on the outputs.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (advance ? access_q : access_prev),
    .we_in   (advance & write_q),
    .addr_in (advance ? address_q : address_prev),
    .wd_in   (write_data_q),
    .rd_out  (macro_read)
  );

  // Read register
  tnr_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (advance & access_prev),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read;
  end

endmodule
