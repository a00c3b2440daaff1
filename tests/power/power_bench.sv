// -----------------------------------------------------------------------------
// power_bench.sv
// Testbench wrapper that dumps the block's activity
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module power_bench;

  tb_rideau_tnr tb ();

  // The whole run is dumped. Its window is known only from the FIGURE lines
  // at the end, so the dump is cut afterwards.
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $fatal(1, "power_bench: +dump_file is required");
    end
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
  end

endmodule
