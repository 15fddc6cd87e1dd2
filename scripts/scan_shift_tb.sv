// ==============================================================================
// scan_shift_tb.sv : random pattern flushed through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 9;
  localparam int CORE_CHAINS = 8;
  localparam int EXTRA       = 200;
  localparam int DEPTH       = 4096;

  // ------------------------------------------------------------------------------
  // Ports, functional inputs held still
  // ------------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         hdr_valid     = 1'b0;
  logic [95:0]  hdr_data      = '0;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         post_valid    = 1'b0;
  logic [159:0] post_data     = '0;
  logic         post_ready;
  logic         ctx_out_valid;
  logic         ctx_out_ready = 1'b0;
  logic [127:0] ctx_out_data;
  logic         ctx_in_valid  = 1'b0;
  logic         ctx_in_ready;
  logic [127:0] ctx_in_data   = '0;
  logic         apb_clk       = 1'b0;
  logic         apb_rst_n     = 1'b1;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [3:0]   apb_pstrb     = '0;
  logic [2:0]   apb_pprot     = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b1;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  orc_cache dut (.*);

  // Both clocks at the shift rate of 100 MHz, apb_clk 3 ns later
  always #5 clk = ~clk;
  initial #3 forever #5 apb_clk = ~apb_clk;

  // ------------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------------

  int length   [CHAINS];
  int compared [CHAINS];
  int errors   [CHAINS];
  int count    [CHAINS];
  bit sent     [CHAINS][0:DEPTH-1];

  // Bit n of the input leaves after exactly length edges, inverted once by
  // each flop's QN
  task automatic shift(input int chain);
    bit expected;
    if (count[chain] >= length[chain]) begin
      expected = sent[chain][count[chain] - length[chain]] ^ length[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 5)
          $display("chain %0d: bit %0d left as %b, expected %b", chain, count[chain] - length[chain], scan_out[chain], expected);
        errors[chain]++;
      end
    end
    scan_in[chain] = 1'($urandom);
    sent[chain][count[chain]] = scan_in[chain];
    count[chain]++;
  endtask

  int longest = 0;
  bit running = 1'b1;

  // Plusarg formats must be literal strings
  function automatic bit read_length(input int chain, output int value);
    case (chain)
      0:       return bit'($value$plusargs("length0=%d", value));
      1:       return bit'($value$plusargs("length1=%d", value));
      2:       return bit'($value$plusargs("length2=%d", value));
      3:       return bit'($value$plusargs("length3=%d", value));
      4:       return bit'($value$plusargs("length4=%d", value));
      5:       return bit'($value$plusargs("length5=%d", value));
      6:       return bit'($value$plusargs("length6=%d", value));
      7:       return bit'($value$plusargs("length7=%d", value));
      8:       return bit'($value$plusargs("length8=%d", value));
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!read_length(chain, value) || value < 1) begin
        $display("SCAN SHIFT FAILED: no +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      longest = (value > longest) ? value : longest;
    end
    if (longest + EXTRA >= DEPTH) begin
      $display("SCAN SHIFT FAILED: chains longer than the bench holds");
      $fatal(1);
    end
    repeat (longest + EXTRA + 2) @(negedge clk);
    running = 1'b0;
    repeat (2) @(negedge apb_clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA) begin
        $display("SCAN SHIFT FAILED");
        $fatal(1);
      end
    end
    $display("SCAN SHIFT PASSED");
    $finish;
  end

  always @(negedge clk) if (running) for (int chain = 0; chain < CORE_CHAINS; chain++) shift(chain);
  always @(negedge apb_clk) if (running) for (int chain = CORE_CHAINS; chain < CHAINS; chain++) shift(chain);

endmodule
