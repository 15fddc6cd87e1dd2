// ==============================================================================
// orc_clock_gate.sv : integrated clock gate with scan enable
// ==============================================================================

module orc_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
