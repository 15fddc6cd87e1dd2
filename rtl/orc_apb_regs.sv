// ==============================================================================
// orc_apb_regs.sv : APB4 registers, event counters and core crossing
// ==============================================================================

module orc_apb_regs #(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_core,
  input  logic        scan_en,

  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        core_reset_apb,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [7:0]  events,
  input  logic        fetch_outstanding,
  input  logic        post_waiting,
  output logic        post_enable,

  output logic        release_start,
  output logic [23:0] release_qpn,
  input  logic        release_busy,
  input  logic        release_found,
  input  logic [3:0]  release_count
);

  localparam logic [31:0] IDENTIFIER    = 32'h4F52_4301;
  localparam logic [3:0]  CONTROL_INDEX = 4'h4;
  localparam logic [3:0]  RELEASE_INDEX = 4'h6;

  logic apb_crossing_reset;
  logic core_crossing_reset;

  // Either reset clears both halves of the crossing, so no held request is replayed.
  assign apb_crossing_reset  = apb_reset | core_reset_apb;
  assign core_crossing_reset = core_reset | apb_reset_core;

  // ---------------------------------------------------------------------------
  // APB domain: decode
  // ---------------------------------------------------------------------------

  logic address_id;
  logic address_scratch;
  logic address_control;
  logic address_status;
  logic address_release;
  logic address_counter;
  logic address_core;
  logic address_known;
  logic address_read_only;
  logic setup_phase;
  logic access_phase;
  logic refuse;
  logic ready;
  logic waiting;
  logic start;
  logic start_local;
  logic start_core;

  assign address_id        = apb_paddr == 12'h000;
  assign address_scratch   = apb_paddr == 12'h004;
  assign address_control   = apb_paddr == 12'h010;
  assign address_status    = apb_paddr == 12'h014;
  assign address_release   = apb_paddr == 12'h018;
  assign address_counter   = (apb_paddr[11:5] == 7'h01) & (apb_paddr[1:0] == 2'b00);
  assign address_core      = address_control | address_status | address_release | address_counter;
  assign address_known     = address_id | address_scratch | address_core;
  assign address_read_only = address_id | address_status | address_counter;

  // error cases
  assign refuse = ~address_known | (apb_pwrite & address_read_only) | (address_core & core_reset_apb);

  // APB phases
  assign setup_phase  = apb_psel & ~apb_penable;
  assign access_phase = apb_psel & apb_penable;

  // A transfer starts in its setup phase, or in its access phase when the setup phase fell in reset.
  assign start       = ~waiting & (setup_phase | (access_phase & ~ready));
  assign start_local = start & (refuse | ~address_core);
  assign start_core  = start & ~refuse & address_core;

  // ---------------------------------------------------------------------------
  // APB domain: request half of the crossing
  // ---------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_write;
  logic        request_strobe;
  logic [3:0]  request_index;
  logic [23:0] request_data;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_crossing_reset) begin
      request_toggle <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ start_core;
    end
  end

  // held request
  always_ff @(posedge apb_clk) begin
    if (start_core) begin
      request_write  <= apb_pwrite;
      request_strobe <= apb_pstrb[0];
      request_index  <= apb_paddr[5:2];
      request_data   <= apb_pwdata[23:0];
    end
  end

  orc_sync u_acknowledge_sync (
    .clock    (apb_clk),
    .reset    (apb_crossing_reset),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // APB domain: scratch register
  // ---------------------------------------------------------------------------

  logic [31:0] scratch;

  for (genvar lane = 0; lane < 4; lane++) begin : scratch_lane
    logic       lane_write;
    logic       lane_clock;
    logic [7:0] lane_value;

    // written as the access phase completes
    assign lane_write = access_phase & apb_pready & apb_pwrite & address_scratch & apb_pstrb[lane];

    orc_clock_gate u_gate (
      .clock       (apb_clk),
      .enable      (lane_write | apb_reset),
      .scan_enable (scan_en),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_value <= apb_pwdata[8*lane +: 8] & {8{~apb_reset}};
    end

    assign scratch[8*lane +: 8] = lane_value;
  end

  // ---------------------------------------------------------------------------
  // APB domain: completion
  // ---------------------------------------------------------------------------

  logic        cancelled;
  logic        acknowledged;
  logic        finish;
  logic        error;
  logic [31:0] read_data;
  logic [31:0] local_data;
  logic [31:0] read_hold;

  // The core reset reaches this domain no later than the acknowledge it clears,
  // so a cancelled access is never taken for an acknowledged one.
  assign cancelled    = waiting & core_reset_apb;
  assign acknowledged = waiting & ~core_reset_apb & (acknowledge_sync == request_toggle);
  assign finish       = start_local | cancelled | acknowledged;

  assign local_data = address_id ? IDENTIFIER : scratch;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      waiting   <= 1'b0;
      ready     <= 1'b0;
      error     <= 1'b0;
      read_data <= 32'd0;
    end else begin
      waiting   <= start_core | (waiting & ~finish);
      ready     <= finish;
      error     <= (start_local & refuse) | cancelled;
      read_data <= ({32{start_local & ~refuse & ~apb_pwrite}} & local_data)
                 | ({32{acknowledged & ~request_write}} & read_hold);
    end
  end

  assign apb_pready  = ready & ~apb_reset;
  assign apb_pslverr = error;
  assign apb_prdata  = read_data;

  // ---------------------------------------------------------------------------
  // Core domain: acknowledge half of the crossing
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic perform;
  logic control_write;
  logic release_write;
  logic release_started;
  logic acknowledge;

  orc_sync u_request_sync (
    .clock    (clk),
    .reset    (core_crossing_reset),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign perform       = request_sync ^ acknowledge_toggle;
  assign control_write = perform & request_write & request_strobe & (request_index == CONTROL_INDEX);
  assign release_write = perform & request_write & (request_index == RELEASE_INDEX);

  // A release write is acknowledged once the release and its hold are over. It starts only
  // when no release runs, since one may still run in the core after an APB reset.
  assign release_start = release_write & ~release_started & ~release_busy;
  assign acknowledge   = perform & (~release_write | (release_started & ~release_busy));

  always_ff @(posedge clk) begin
    if (core_crossing_reset) begin
      acknowledge_toggle <= 1'b0;
      release_started    <= 1'b0;
    end else begin
      acknowledge_toggle <= acknowledge_toggle ^ acknowledge;
      release_started    <= (release_started | release_start) & ~acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Core domain: control register
  // ---------------------------------------------------------------------------

  logic enable;
  logic counter_clear;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable        <= 1'b1;
      counter_clear <= 1'b0;
    end else begin
      enable        <= control_write ? request_data[0] : enable;
      counter_clear <= control_write & request_data[1];
    end
  end

  assign post_enable = enable;

  // QPN of the last release
  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_qpn <= 24'd0;
    end else if (release_start) begin
      release_qpn <= request_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Core domain: event counters
  // ---------------------------------------------------------------------------

  logic [7:0][31:0] counter;
  logic             counter_zero;

  assign counter_zero = core_reset | counter_clear;

  for (genvar index = 0; index < 8; index++) begin : event_counter
    logic        counter_clock;
    logic [31:0] count;

    orc_clock_gate u_gate (
      .clock       (clk),
      .enable      (events[index] | counter_zero),
      .scan_enable (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      count <= (count + 32'd1) & {32{~counter_zero}};
    end

    assign counter[index] = count;
  end

  // ---------------------------------------------------------------------------
  // Core domain: read data
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] control;
  logic [31:0] release_word;
  logic [31:0] read_value;
  logic        hold_clock;

  assign control      = {31'd0, enable};
  assign status       = {20'd0, 4'(SLOTS), 6'd0, post_waiting, fetch_outstanding};
  assign release_word = {release_found, 3'd0, release_count, release_qpn};

  always_comb begin
    case ({request_index[3], request_index[1:0]})
      3'b001:  read_value = status;
      3'b010:  read_value = release_word;
      3'b000:  read_value = control;
      default: read_value = counter[request_index[2:0]];
    endcase
  end

  orc_clock_gate u_hold_gate (
    .clock       (clk),
    .enable      (perform),
    .scan_enable (scan_en),
    .gated_clock (hold_clock)
  );

  // held read data, stable until the next request
  always_ff @(posedge hold_clock) begin
    read_hold <= read_value;
  end

endmodule
