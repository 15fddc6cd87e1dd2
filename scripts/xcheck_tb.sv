// ==============================================================================
// xcheck_tb.sv : four-state check of orc_cache control outputs
// ==============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  localparam int CYCLES = 600;

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         hdr_valid     = 1'b0;
  logic [95:0]  hdr_data      = '0;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         post_valid    = 1'b0;
  logic [159:0] post_data     = '0;
  logic         post_ready;
  logic         ctx_out_valid;
  logic         ctx_out_ready = 1'b1;
  logic [127:0] ctx_out_data;
  logic         ctx_in_valid  = 1'b0;
  logic         ctx_in_ready;
  logic [127:0] ctx_in_data   = '0;
  logic         apb_clk       = 1'b0;
  logic         apb_rst_n     = 1'b0;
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
  logic         scan_en       = 1'b0;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  orc_cache dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .post_valid    (post_valid),
    .post_data     (post_data),
    .post_ready    (post_ready),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_ready (ctx_out_ready),
    .ctx_out_data  (ctx_out_data),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_in_data   (ctx_in_data),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #0.588 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  bit     checking  = 1'b0;
  longint cycle     = 0;
  longint unknowns  = 0;
  longint samples   = 0;
  longint posts     = 0;
  longint hits      = 0;
  longint misses    = 0;
  longint accesses  = 0;

  function automatic void check_outputs(string edge_name);
    logic [14:0] control;
    control = {post_ready, desc_valid, ctx_out_valid, ctx_in_ready, apb_pready, apb_pslverr, scan_out};
    samples++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("XCHECK cycle %0d (%s): post_ready=%b desc_valid=%b ctx_out_valid=%b ctx_in_ready=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                 cycle, edge_name, post_ready, desc_valid, ctx_out_valid, ctx_in_ready, apb_pready,
                 apb_pslverr, scan_out);
    end
  endfunction

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (checking)
      check_outputs("clk");
    if (checking && post_valid && post_ready === 1'b1)
      posts++;
    if (checking && desc_valid === 1'b1 && desc_data[120] === 1'b1)
      hits++;
    if (checking && desc_valid === 1'b1 && desc_data[123] === 1'b1)
      misses++;
  end

  always @(negedge apb_clk) begin
    if (checking)
      check_outputs("apb_clk");
  end

  // ---------------------------------------------------------------------------
  // Context store
  // ---------------------------------------------------------------------------

  // Each fetch is answered 12 cycles later with MTU 1,024 and no error. Handshakes are sampled at the
  // falling edge ahead of their transfer edge, away from the design's own updates.
  longint      answer_cycle = -1;
  logic [23:0] answer_qpn   = '0;

  always @(negedge clk) begin
    ctx_in_valid = 1'b0;
    if (cycle == answer_cycle) begin
      ctx_in_valid = 1'b1;
      ctx_in_data  = {2'b00, 74'd0, 1'b0, 3'd2, 24'h000100, answer_qpn};
    end
    if (ctx_out_valid === 1'b1 && ctx_out_ready && ctx_out_data[127:126] == 2'b01) begin
      answer_cycle = cycle + 12;
      answer_qpn   = ctx_out_data[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Posts and headers
  // ---------------------------------------------------------------------------

  task automatic post(input logic [23:0] qpn, input logic [23:0] psn, input logic [31:0] length);
    @(negedge clk);
    post_valid = 1'b1;
    post_data  = {48'h0000_1000_0000, 32'h0000_5A5A, length, psn, qpn};
    while (post_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    post_valid = 1'b0;
  endtask

  task automatic header(input logic [23:0] qpn, input logic [23:0] psn, input logic [12:0] bytes);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data  = {19'd0, 8'd0, 8'h10, bytes, psn, qpn};
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  task automatic traffic();
    post(24'h000001, 24'h000100, 32'd2048);
    header(24'h000001, 24'h000100, 13'd1024);
    header(24'h000001, 24'h000101, 13'd1024);
    post(24'h000041, 24'h000200, 32'd512);
    header(24'h000041, 24'h000200, 13'd512);
    header(24'h800123, 24'h000010, 13'd64);
    post(24'h000001, 24'h000300, 32'd0);
    header(24'h000001, 24'h000300, 13'd0);
    header(24'h000001, 24'h000300, 13'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 40) begin
      @(negedge apb_clk);
      waits++;
    end
    if (apb_pready === 1'b1)
      accesses++;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic registers();
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h004, 32'h1234_5678);
    apb_access(1'b1, 12'h010, 32'h0000_0001);
    apb_access(1'b0, 12'h014, 32'd0);
    apb_access(1'b0, 12'h020, 32'd0);
    apb_access(1'b0, 12'h100, 32'd0);
    apb_access(1'b1, 12'h018, 32'h0000_0041);
    apb_access(1'b0, 12'h018, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end

    // both resets low for 48 clk cycles, over five apb_clk cycles
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // two synchronizer edges in each domain, then every edge is checked
    repeat (3) @(posedge apb_clk);
    @(negedge clk);
    checking = 1'b1;

    fork
      traffic();
      registers();
    join
    while (cycle < CYCLES)
      @(negedge clk);

    $display("xcheck: %0d samples, %0d with an unknown control output, reset %s", samples, unknowns,
             skip_reset ? "skipped" : "applied");
    $display("xcheck: %0d posts taken, %0d hits, %0d misses, %0d APB accesses completed", posts, hits, misses,
             accesses);
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL: unknown control outputs");
    if (posts != 3 || hits != 5 || misses != 1 || accesses != 8)
      $fatal(1, "XCHECK FAIL: the traffic did not run as planned");
    $display("XCHECK PASS");
    $finish;
  end

  initial begin : watchdog
    #5000;
    $fatal(1, "XCHECK FAIL: watchdog at cycle %0d", cycle);
  end

endmodule
