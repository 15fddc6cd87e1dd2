// ==============================================================================
// orc_sync.sv : two-flop synchronizer for one signal
// ==============================================================================

module orc_sync (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // The reset synchronizers tie reset low, so their chain has no reset of its own.
  always_ff @(posedge clock) begin
    if (reset) begin
      first_stage <= 1'b0;
      data_out    <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule
