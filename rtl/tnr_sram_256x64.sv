// -----------------------------------------------------------------------------
// tnr_sram_256x64.sv
// Single-port 256x64 macro with its own clock gate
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
  logic        read_done;
  logic [63:0] macro_read;

  logic control_clk;
  logic address_clk;
  logic data_clk;
  logic macro_clk;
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
      access_q  <= 1'b0;
      write_q   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      access_q  <= access_en;
      write_q   <= access_en & write_en;
      read_done <= access_q & ~write_q;
    end
  end

  tnr_clock_gate u_cg_address (
    .clk         (clk),
    .enable      (advance & access_en),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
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

  // Macro clock
  // The macro takes a clock edge only in a step that accesses it. Without an
  // edge it keeps its read data on its outputs, so a stalled read needs no
  // repeat. In scan shift it takes none: the test enable is held low and
  // scan_en closes the gate, so no macro is written or clocked while the
  // chains shift.
  tnr_clock_gate u_cg_macro (
    .clk         (clk),
    .enable      (advance & access_q & ~scan_en),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // Macro
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_read)
  );

  // Read register
  tnr_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (advance & read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read;
  end

endmodule
