// -----------------------------------------------------------------------------
// top_trial.v
// Two engines and their keep-out monitors
// -----------------------------------------------------------------------------
module top_trial (
  input  wire tnr0_clk,
  input  wire tnr1_clk,

  input  wire monitor0_clock,
  input  wire monitor0_enable,
  output wire monitor0_reading,
  output wire monitor0_alarm,

  input  wire monitor1_clock,
  input  wire monitor1_enable,
  output wire monitor1_reading,
  output wire monitor1_alarm
);

  // Engines
  rideau_tnr u_tnr0 (
    .clk (tnr0_clk)
  );

  rideau_tnr u_tnr1 (
    .clk (tnr1_clk)
  );

  // Monitors
  // The supply pins are tied in the layout script, not here.
  monitor_standin u_monitor0 (
    .clock   (monitor0_clock),
    .enable  (monitor0_enable),
    .reading (monitor0_reading),
    .alarm   (monitor0_alarm)
  );

  monitor_standin u_monitor1 (
    .clock   (monitor1_clock),
    .enable  (monitor1_enable),
    .reading (monitor1_reading),
    .alarm   (monitor1_alarm)
  );

endmodule
