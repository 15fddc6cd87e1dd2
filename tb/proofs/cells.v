// ==============================================================================
// cells.v : clock gate and macro models for the proofs
// ==============================================================================

// The clock gate as its latch and AND, which formalff -declockgate turns into
// flop enables, so the two clock domains need no clock edges of their own.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @* if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// Macros are boxes whose pins the harness takes over.
(* blackbox *)
module fakeram7_64x28 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [5:0]  addr_in,
  input  [27:0] wd_in,
  output [27:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);
endmodule
