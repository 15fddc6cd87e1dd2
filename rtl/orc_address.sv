// ==============================================================================
// orc_address.sv : landing address, byte count and descriptor register
// ==============================================================================

module orc_address #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             match_valid,
  input  logic             match_hit,
  input  logic             match_duplicate,
  input  logic             match_error,
  input  logic [2:0]       match_slot,
  input  logic [7:0]       match_line,
  input  logic [23:0]      match_offset,
  input  logic [2:0]       match_mtu,
  input  logic [12:0]      match_bytes,
  input  logic [7:0]       match_opcode,
  input  logic [127:0]     match_landing,
  input  logic [31:0]      match_count,

  output logic             count_claim,
  output logic [SLOTS-1:0] count_write,
  output logic [7:0]       count_line,
  output logic [31:0]      count_value,
  output logic             retire_valid,
  output logic [7:0]       retire_line,
  output logic [2:0]       retire_slot,

  output logic             desc_valid,
  output logic [127:0]     desc_data,
  output logic [5:0]       descriptor_events
);

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic r6_valid;
  logic r7_valid;
  logic r8_valid;
  logic r9_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
      r8_valid <= 1'b0;
      r9_valid <= 1'b0;
    end else begin
      r6_valid <= match_valid;
      r7_valid <= r6_valid;
      r8_valid <= r7_valid;
      r9_valid <= r8_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle t+5: count forward, offset times MTU
  // ---------------------------------------------------------------------------

  logic             forward_valid;
  logic [31:0]      forward_count;
  logic [7:0]       forward_line;
  logic [2:0]       forward_slot;
  logic             forward_hit;
  logic [31:0]      landed;
  logic [27:0]      byte_offset;
  logic [SLOTS-1:0] slot_select;

  assign forward_hit = forward_valid & (forward_line == match_line) & (forward_slot == match_slot);
  assign landed      = forward_hit ? forward_count : match_count;

  // byte offset in units of 256 bytes
  always_comb begin
    case (match_mtu)
      3'd0:    byte_offset = {4'd0, match_offset};
      3'd1:    byte_offset = {3'd0, match_offset, 1'd0};
      3'd2:    byte_offset = {2'd0, match_offset, 2'd0};
      3'd3:    byte_offset = {1'd0, match_offset, 3'd0};
      default: byte_offset = {match_offset, 4'd0};
    endcase
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_decode
    assign slot_select[slot] = match_slot == 3'(slot);
  end

  // ---------------------------------------------------------------------------
  // R6
  // ---------------------------------------------------------------------------

  logic             r6_clock;
  logic             r6_hit;
  logic             r6_duplicate;
  logic             r6_error;
  logic             r6_checked;
  logic [2:0]       r6_slot;
  logic [SLOTS-1:0] r6_slot_select;
  logic [7:0]       r6_line;
  logic [12:0]      r6_bytes;
  logic [7:0]       r6_opcode;
  logic [63:0]      r6_base;
  logic [31:0]      r6_length;
  logic [31:0]      r6_key;
  logic [31:0]      r6_count;
  logic [27:0]      r6_byte_offset;

  orc_clock_gate u_r6_gate (
    .clock       (clk),
    .enable      (match_valid),
    .scan_enable (scan_en),
    .gated_clock (r6_clock)
  );

  always_ff @(posedge r6_clock) begin
    r6_hit         <= match_hit;
    r6_duplicate   <= match_duplicate;
    r6_error       <= match_error;
    r6_checked     <= match_hit & ~match_error;
    r6_slot        <= match_slot;
    r6_slot_select <= slot_select;
    r6_line        <= match_line;
    r6_bytes       <= match_bytes;
    r6_opcode      <= match_opcode;
    r6_base        <= match_landing[63:0];
    r6_length      <= match_landing[95:64];
    r6_key         <= match_landing[127:96];
    r6_count       <= landed;
    r6_byte_offset <= byte_offset;
  end

  // ---------------------------------------------------------------------------
  // Cycle t+6: address add, count update
  // ---------------------------------------------------------------------------

  logic [63:0] address;
  logic [37:0] end_length;
  logic [37:0] end_offset;
  logic [37:0] end_bytes;
  logic [37:0] end_sum;
  logic [37:0] end_carry;
  logic [37:0] end_room;
  logic        buffer_over;
  logic [31:0] new_count;
  logic [33:0] room_length;
  logic [33:0] room_count;
  logic [33:0] room_bytes;
  logic [33:0] room_sum;
  logic [33:0] room_carry;
  logic [33:0] room;
  logic        count_over;
  logic [32:0] equal_sum;
  logic [32:0] equal_carry;
  logic        count_equal;
  logic        count_allowed;
  logic        count_update;

  // 64-bit add
  assign address = {r6_base[63:8] + {28'd0, r6_byte_offset}, r6_base[7:0]};

  // length - byte offset - bytes as carry-save, then one carry tree for its sign
  assign end_length  = {6'd0, r6_length};
  assign end_offset  = ~{2'd0, r6_byte_offset, 8'd0};
  assign end_bytes   = ~{25'd0, r6_bytes};
  assign end_sum     = end_length ^ end_offset ^ end_bytes;
  assign end_carry   = (end_length & end_offset) | (end_length & end_bytes) | (end_offset & end_bytes);
  assign end_room    = end_sum + {end_carry[36:0], 1'b1} + 38'd1;
  assign buffer_over = end_room[37];

  // count plus bytes
  assign new_count = r6_count + {19'd0, r6_bytes};

  // length - count - bytes as carry-save, then one carry tree for its sign
  assign room_length = {2'd0, r6_length};
  assign room_count  = ~{2'd0, r6_count};
  assign room_bytes  = ~{21'd0, r6_bytes};
  assign room_sum    = room_length ^ room_count ^ room_bytes;
  assign room_carry  = (room_length & room_count) | (room_length & room_bytes) | (room_count & room_bytes);
  assign room        = room_sum + {room_carry[32:0], 1'b1} + 34'd1;
  assign count_over  = room[33];

  // count + bytes == length, tested without carry propagation
  assign equal_sum   = {1'b0, r6_count} ^ {20'd0, r6_bytes} ^ {1'b0, r6_length};
  assign equal_carry = ({1'b0, r6_count} & {20'd0, r6_bytes}) | (({1'b0, r6_count} | {20'd0, r6_bytes}) & ~{1'b0, r6_length});
  assign count_equal = equal_sum == {equal_carry[31:0], 1'b0};

  assign count_allowed = r6_valid & r6_checked & ~buffer_over;
  assign count_update  = count_allowed & ~count_over;

  // count port
  assign count_claim = r6_valid;
  assign count_write = {SLOTS{count_update}} & r6_slot_select;
  assign count_line  = r6_line;
  assign count_value = new_count;

  // retire
  assign retire_valid = count_allowed & count_equal;
  assign retire_line  = r6_line;
  assign retire_slot  = r6_slot;

  // The forward serves only the header two cycles behind, which read the bank at the
  // edge of this write and so got the old count. No allocator write can meet it: the
  // count port is claimed in this cycle, and the slot stays live or held past the next edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= count_update;
    end
  end

  always_ff @(posedge clk) begin
    forward_count <= new_count;
    forward_line  <= r6_line;
    forward_slot  <= r6_slot;
  end

  // ---------------------------------------------------------------------------
  // R7
  // ---------------------------------------------------------------------------

  logic        r7_clock;
  logic [63:0] r7_address;
  logic [31:0] r7_key;
  logic [12:0] r7_bytes;
  logic [2:0]  r7_slot;
  logic [7:0]  r7_opcode;
  logic        r7_hit;
  logic        r7_complete;
  logic        r7_duplicate;
  logic        r7_miss;
  logic        r7_error;
  logic        r7_overrun;

  orc_clock_gate u_r7_gate (
    .clock       (clk),
    .enable      (r6_valid),
    .scan_enable (scan_en),
    .gated_clock (r7_clock)
  );

  always_ff @(posedge r7_clock) begin
    r7_address   <= address;
    r7_key       <= r6_key;
    r7_bytes     <= r6_bytes;
    r7_slot      <= r6_slot;
    r7_opcode    <= r6_opcode;
    r7_hit       <= r6_hit;
    r7_complete  <= r6_checked & ~buffer_over & count_equal;
    r7_duplicate <= r6_duplicate;
    r7_miss      <= ~r6_hit & ~r6_duplicate;
    r7_error     <= r6_error;
    r7_overrun   <= r6_checked & (buffer_over | count_over);
  end

  // ---------------------------------------------------------------------------
  // Cycle t+7: descriptor assembly
  // ---------------------------------------------------------------------------

  logic         r8_clock;
  logic [125:0] r8_data;

  orc_clock_gate u_r8_gate (
    .clock       (clk),
    .enable      (r7_valid),
    .scan_enable (scan_en),
    .gated_clock (r8_clock)
  );

  always_ff @(posedge r8_clock) begin
    r8_data[63:0]    <= r7_address & {64{r7_hit}};
    r8_data[95:64]   <= r7_key & {32{r7_hit}};
    r8_data[108:96]  <= r7_bytes;
    r8_data[111:109] <= r7_slot & {3{r7_hit}};
    r8_data[119:112] <= r7_opcode;
    r8_data[120]     <= r7_hit;
    r8_data[121]     <= r7_complete;
    r8_data[122]     <= r7_duplicate;
    r8_data[123]     <= r7_miss;
    r8_data[124]     <= r7_error;
    r8_data[125]     <= r7_overrun;
  end

  // ---------------------------------------------------------------------------
  // Cycle t+8: output register
  // ---------------------------------------------------------------------------

  logic         r9_clock;
  logic [125:0] r9_data;

  orc_clock_gate u_r9_gate (
    .clock       (clk),
    .enable      (r8_valid),
    .scan_enable (scan_en),
    .gated_clock (r9_clock)
  );

  always_ff @(posedge r9_clock) begin
    r9_data <= r8_data;
  end

  assign desc_valid = r9_valid;
  assign desc_data  = {2'd0, r9_data};

  // descriptor events
  assign descriptor_events[0] = r9_valid;
  assign descriptor_events[1] = r9_valid & r9_data[123];
  assign descriptor_events[2] = r9_valid & r9_data[122];
  assign descriptor_events[3] = r9_valid & r9_data[124];
  assign descriptor_events[4] = r9_valid & r9_data[125];
  assign descriptor_events[5] = r9_valid & r9_data[121];

endmodule
