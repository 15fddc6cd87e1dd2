// ==============================================================================
// orc_allocator.sv : read post buffer, slot choice and slot writes
// ==============================================================================

module orc_allocator #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   post_valid,
  input  logic [159:0]           post_data,
  output logic                   post_ready,
  input  logic                   post_enable,

  output logic                   tag_request,
  input  logic                   tag_grant,
  input  logic [4*28-1:0]        tag_read_data,
  output logic                   tag_compare,
  input  logic [3:0]             way_valid,

  output logic                   miss_request,
  input  logic                   refill_done,

  output logic                   line_request,
  input  logic                   line_grant,
  input  logic [SLOTS-1:0]       live_mask,
  input  logic [SLOTS-1:0]       held_mask,
  input  logic [511:0]           line_read_data,

  output logic                   line_write_request,
  input  logic                   line_write_grant,
  output logic                   landing_write_request,
  input  logic                   landing_write_grant,
  output logic                   count_write_request,
  input  logic                   count_write_grant,
  output logic [511:0]           allocator_line_data,
  output logic [127:0]           allocator_landing_data,

  output logic [23:0]            allocator_qpn,
  output logic [1:0]             allocator_way,
  output logic [2:0]             allocator_slot,
  output logic                   commit
);

  typedef enum logic [2:0] {
    IDLE,
    TAG_READ,
    TAG_COMPARE,
    MISS,
    SLOT_CHECK,
    CAPTURE,
    WRITE,
    READY
  } state_type;

  state_type state;
  state_type state_next;

  // ---------------------------------------------------------------------------
  // Post buffer
  // ---------------------------------------------------------------------------

  logic        take;
  logic        post_clock;
  logic [23:0] qpn;
  logic [23:0] psn;
  logic [31:0] length;
  logic [31:0] key;
  logic [47:0] address;

  assign take = (state == IDLE) & post_valid & post_enable;

  orc_clock_gate u_post_gate (
    .clock       (clk),
    .enable      (take),
    .scan_enable (scan_en),
    .gated_clock (post_clock)
  );

  always_ff @(posedge post_clock) begin
    qpn     <= post_data[23:0];
    psn     <= post_data[47:24];
    length  <= post_data[79:48];
    key     <= post_data[111:80];
    address <= post_data[159:112];
  end

  // ---------------------------------------------------------------------------
  // Tag compare
  // ---------------------------------------------------------------------------

  logic [3:0] way_hit;
  logic       tag_hit;
  logic [1:0] hit_way;

  for (genvar way = 0; way < 4; way++) begin : tag_match
    assign way_hit[way] = way_valid[way] & (tag_read_data[28*way +: 18] == qpn[23:6]);
  end

  assign tag_hit    = |way_hit;
  assign hit_way[0] = way_hit[1] | way_hit[3];
  assign hit_way[1] = way_hit[2] | way_hit[3];

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] free;
  logic             free_any;
  logic [2:0]       free_slot;

  assign free     = ~(live_mask | held_mask);
  assign free_any = |free;

  // lowest free slot
  always_comb begin
    free_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  logic slot_found;
  logic line_done;
  logic landing_done;
  logic count_done;
  logic writes_done;

  assign slot_found  = line_grant & free_any;
  assign writes_done = (line_done | line_write_grant) & (landing_done | landing_write_grant) & (count_done | count_write_grant);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:        if (take) state_next = TAG_READ;
      TAG_READ:    if (tag_grant) state_next = TAG_COMPARE;
      TAG_COMPARE: begin
        if (tag_hit) begin
          state_next = SLOT_CHECK;
        end else begin
          state_next = MISS;
        end
      end
      MISS:        if (refill_done) state_next = TAG_READ;
      SLOT_CHECK:  if (slot_found) state_next = CAPTURE;
      CAPTURE:     state_next = WRITE;
      WRITE:       if (writes_done & post_enable) state_next = READY;
      READY:       state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // hit way and slot
  always_ff @(posedge clk) begin
    if (state == TAG_COMPARE) begin
      allocator_way <= hit_way;
    end
    if (slot_found) begin
      allocator_slot <= free_slot;
    end
  end

  // writes granted so far
  always_ff @(posedge clk) begin
    if (slot_found) begin
      line_done    <= 1'b0;
      landing_done <= 1'b0;
      count_done   <= 1'b0;
    end else begin
      line_done    <= line_done | line_write_grant;
      landing_done <= landing_done | landing_write_grant;
      count_done   <= count_done | count_write_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Line capture and span
  // ---------------------------------------------------------------------------

  logic                  capture_clock;
  logic [48*SLOTS-1:0]   range_hold;
  logic [125:48]         context_high;
  logic [23:0]           context_qpn;
  logic [2:0]            mtu;
  logic [23:0]           quotient;
  logic                  remainder;
  logic [23:0]           packets;
  logic                  round_up;
  logic [23:0]           span;

  orc_clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (state == CAPTURE),
    .scan_enable (scan_en),
    .gated_clock (capture_clock)
  );

  // The line words are captured, because the lookup may read the line banks again before the write.
  always_ff @(posedge capture_clock) begin
    range_hold   <= line_read_data[48*SLOTS-1:0];
    context_high <= line_read_data[384+125:384+48];
    context_qpn  <= line_read_data[384+23:384];
  end

  // packets of the read, at least one
  assign mtu = line_read_data[384+50:384+48];

  always_comb begin
    case (mtu)
      3'd0:    quotient = length[31:8];
      3'd1:    quotient = {1'd0, length[31:9]};
      3'd2:    quotient = {2'd0, length[31:10]};
      3'd3:    quotient = {3'd0, length[31:11]};
      default: quotient = {4'd0, length[31:12]};
    endcase
  end

  always_comb begin
    case (mtu)
      3'd0:    remainder = |length[7:0];
      3'd1:    remainder = |length[8:0];
      3'd2:    remainder = |length[9:0];
      3'd3:    remainder = |length[10:0];
      default: remainder = |length[11:0];
    endcase
  end

  // The increment waits for the next cycle, because the MTU comes straight from a line bank.
  always_ff @(posedge capture_clock) begin
    packets  <= quotient;
    round_up <= remainder | ~|length;
  end

  assign span = packets + {23'd0, round_up};

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  logic [23:0] expected_psn;

  assign expected_psn = psn + span;

  // merged range words
  for (genvar slot = 0; slot < 8; slot++) begin : range_merge
    if (slot < SLOTS) begin : used
      assign allocator_line_data[48*slot +: 48] = (allocator_slot == 3'(slot)) ? {span, psn} : range_hold[48*slot +: 48];
    end else begin : unused
      assign allocator_line_data[48*slot +: 48] = 48'd0;
    end
  end

  // context word
  assign allocator_line_data[511:384] = {2'd0, context_high, expected_psn, context_qpn};

  // landing entry
  assign allocator_landing_data = {key, length, 16'd0, address};

  // ---------------------------------------------------------------------------
  // Requests and handshake
  // ---------------------------------------------------------------------------

  logic slot_writes;

  // landing entry and count need no line data, so they may go while the line is captured
  assign slot_writes = (state == CAPTURE) | (state == WRITE);

  assign tag_request           = state == TAG_READ;
  assign tag_compare           = state == TAG_COMPARE;
  assign miss_request          = state == MISS;
  assign line_request          = state == SLOT_CHECK;
  assign line_write_request    = (state == WRITE) & ~line_done;
  assign landing_write_request = slot_writes & ~landing_done;
  assign count_write_request   = slot_writes & ~count_done;

  assign allocator_qpn = qpn;

  // The ready cycle is the one in which the slot becomes live, and no port takes a post in reset.
  assign post_ready = (state == READY) & ~reset;
  // post_valid stays high until post_ready by the interface's rule, so the
  // handshake is taken from the state alone. This keeps the post port's late
  // input off the enables of the set-state clock gates.
  assign commit     = post_ready;

endmodule
