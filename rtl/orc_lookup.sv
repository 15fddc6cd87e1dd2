// ==============================================================================
// orc_lookup.sv : header lookup pipeline from port to landing select
// ==============================================================================

module orc_lookup #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   hdr_valid,
  input  logic [95:0]            hdr_data,

  output logic                   tag_claim,
  output logic [5:0]             tag_set,
  input  logic [4*28-1:0]        tag_read_data,
  input  logic [3:0]             way_valid,

  output logic                   line_claim,
  output logic [7:0]             line_index,
  input  logic [511:0]           line_read_data,
  input  logic [SLOTS-1:0]       live_mask,
  input  logic [SLOTS-1:0]       held_mask,

  output logic                   landing_claim,
  output logic [7:0]             landing_line,
  input  logic [SLOTS*128-1:0]   landing_read_data,
  output logic                   count_read_enable,
  output logic [6:0]             count_read_address,
  input  logic [SLOTS*64-1:0]    count_read_data,

  output logic                   match_valid,
  output logic                   match_hit,
  output logic                   match_duplicate,
  output logic                   match_error,
  output logic [2:0]             match_slot,
  output logic [7:0]             match_line,
  output logic [23:0]            match_offset,
  output logic [2:0]             match_mtu,
  output logic [12:0]            match_bytes,
  output logic [7:0]             match_opcode,
  output logic [127:0]           match_landing,
  output logic [31:0]            match_count,

  output logic                   header_dropped
);

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic accept;
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;
  logic r4_valid;
  logic r5_valid;

  // drop rule
  assign accept = hdr_valid & ~r1_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid       <= 1'b0;
      r2_valid       <= 1'b0;
      r3_valid       <= 1'b0;
      r4_valid       <= 1'b0;
      r5_valid       <= 1'b0;
      header_dropped <= 1'b0;
    end else begin
      r1_valid       <= accept;
      r2_valid       <= r1_valid;
      r3_valid       <= r2_valid;
      r4_valid       <= r3_valid;
      r5_valid       <= r4_valid;
      header_dropped <= hdr_valid & r1_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle t: port to R1
  // ---------------------------------------------------------------------------

  logic        r1_clock;
  logic [23:0] r1_qpn;
  logic [23:0] r1_psn;
  logic [12:0] r1_bytes;
  logic [7:0]  r1_opcode;
  logic [7:0]  r1_syndrome;

  orc_clock_gate u_r1_gate (
    .clock       (clk),
    .enable      (accept),
    .scan_enable (scan_en),
    .gated_clock (r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1_qpn      <= hdr_data[23:0];
    r1_psn      <= hdr_data[47:24];
    r1_bytes    <= hdr_data[60:48];
    r1_opcode   <= hdr_data[68:61];
    r1_syndrome <= hdr_data[76:69];
  end

  // ---------------------------------------------------------------------------
  // Cycle t+1: tag read
  // ---------------------------------------------------------------------------

  logic        r2_clock;
  logic [23:0] r2_qpn;
  logic [23:0] r2_psn;
  logic [12:0] r2_bytes;
  logic [7:0]  r2_opcode;
  logic        r2_error;

  assign tag_claim = r1_valid;
  assign tag_set   = r1_qpn[5:0];

  orc_clock_gate u_r2_gate (
    .clock       (clk),
    .enable      (r1_valid),
    .scan_enable (scan_en),
    .gated_clock (r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_qpn    <= r1_qpn;
    r2_psn    <= r1_psn;
    r2_bytes  <= r1_bytes;
    r2_opcode <= r1_opcode;
    r2_error  <= |r1_syndrome;
  end

  // ---------------------------------------------------------------------------
  // Cycle t+2: tag compare
  // ---------------------------------------------------------------------------

  logic [3:0]  way_hit;
  logic        tag_hit;
  logic [1:0]  hit_way;
  logic        r3_clock;
  logic        r3_hit;
  logic [1:0]  r3_way;
  logic [23:0] r3_qpn;
  logic [23:0] r3_psn;
  logic [12:0] r3_bytes;
  logic [7:0]  r3_opcode;
  logic        r3_error;

  for (genvar way = 0; way < 4; way++) begin : tag_compare
    assign way_hit[way] = way_valid[way] & (tag_read_data[28*way +: 18] == r2_qpn[23:6]);
  end

  assign tag_hit    = |way_hit;
  assign hit_way[0] = way_hit[1] | way_hit[3];
  assign hit_way[1] = way_hit[2] | way_hit[3];

  orc_clock_gate u_r3_gate (
    .clock       (clk),
    .enable      (r2_valid),
    .scan_enable (scan_en),
    .gated_clock (r3_clock)
  );

  always_ff @(posedge r3_clock) begin
    r3_hit    <= tag_hit;
    r3_way    <= hit_way;
    r3_qpn    <= r2_qpn;
    r3_psn    <= r2_psn;
    r3_bytes  <= r2_bytes;
    r3_opcode <= r2_opcode;
    r3_error  <= r2_error;
  end

  // ---------------------------------------------------------------------------
  // Cycle t+3: line read, live and held masks
  // ---------------------------------------------------------------------------

  logic             r4_clock;
  logic             r4_hit;
  logic [1:0]       r4_way;
  logic [23:0]      r4_qpn;
  logic [23:0]      r4_psn;
  logic [12:0]      r4_bytes;
  logic [7:0]       r4_opcode;
  logic             r4_error;
  logic [SLOTS-1:0] r4_live;
  logic [SLOTS-1:0] r4_held;

  assign line_claim = r3_valid;
  assign line_index = {r3_qpn[5:0], r3_way};

  orc_clock_gate u_r4_gate (
    .clock       (clk),
    .enable      (r3_valid),
    .scan_enable (scan_en),
    .gated_clock (r4_clock)
  );

  always_ff @(posedge r4_clock) begin
    r4_hit    <= r3_hit;
    r4_way    <= r3_way;
    r4_qpn    <= r3_qpn;
    r4_psn    <= r3_psn;
    r4_bytes  <= r3_bytes;
    r4_opcode <= r3_opcode;
    r4_error  <= r3_error;
    r4_live   <= live_mask;
    r4_held   <= held_mask;
  end

  // ---------------------------------------------------------------------------
  // Cycle t+4: range test, QPN re-check, slot select
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]       in_range;
  logic [SLOTS-1:0][23:0] slot_offset;
  logic [127:0]           context_word;
  logic                   line_hit;
  logic [SLOTS-1:0]       live_match;
  logic [SLOTS-1:0]       held_match;
  logic [SLOTS-1:0]       slot_select;
  logic                   hit;
  logic [2:0]             selected_slot;
  logic [23:0]            selected_offset;

  assign landing_claim      = r4_valid;
  assign landing_line       = {r4_qpn[5:0], r4_way};
  assign count_read_enable  = r4_valid;
  assign count_read_address = {r4_qpn[5:0], r4_way[1]};

  // carry out with carry in 1, as a binary tree
  function automatic logic carry_out(input logic [23:0] generate_bits, input logic [23:0] propagate_bits);
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    group_generate  = {8'h00, generate_bits};
    group_propagate = {8'hFF, propagate_bits};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        group_generate[index]  = group_generate[2*index+1] | (group_propagate[2*index+1] & group_generate[2*index]);
        group_propagate[index] = group_propagate[2*index+1] & group_propagate[2*index];
      end
    end
    return group_generate[0] | group_propagate[0];
  endfunction

  // The test offset < span, with offset = (psn - first) mod 2^24, is one carry tree on
  // psn - first - span + 2^25. Its bit 25 is low when the sum is negative, and bits 25:24
  // are both low when it is below -2^24, which is the test once psn - first has wrapped.
  // The offset of every slot is formed beside the test, so only the select follows it.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : range_test
    logic [23:0] first;
    logic [23:0] span;
    logic [23:0] save_sum;
    logic [23:0] save_carry;
    logic        carry_high;
    logic [1:0]  total_high;
    logic        at_or_after_first;

    assign first = line_read_data[48*slot +: 24];
    assign span  = line_read_data[48*slot+24 +: 24];

    // psn + ~first + ~span as carry-save
    assign save_sum   = r4_psn ^ ~first ^ ~span;
    assign save_carry = (r4_psn & ~first) | (r4_psn & ~span) | (~first & ~span);

    // Both added ones land on bit 0, which therefore always carries.
    assign carry_high        = carry_out({1'b0, save_sum[23:1] & save_carry[22:0]}, {1'b1, save_sum[23:1] | save_carry[22:0]});
    assign total_high        = {1'b0, save_carry[23]} + {1'b0, carry_high};
    assign at_or_after_first = carry_out(r4_psn & ~first, r4_psn | ~first);

    assign in_range[slot]    = ~total_high[1] & (at_or_after_first | ~total_high[0]);
    assign slot_offset[slot] = r4_psn - first;
  end

  // QPN re-check
  assign context_word = line_read_data[511:384];
  assign line_hit     = r4_hit & (context_word[23:0] == r4_qpn);

  assign live_match = in_range & r4_live;
  assign held_match = in_range & r4_held & ~r4_live;
  assign hit        = line_hit & |live_match;

  // lowest live match, one-hot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_select[slot] = live_match[slot];
      for (int lower = 0; lower < slot; lower++) begin
        slot_select[slot] = slot_select[slot] & ~live_match[lower];
      end
    end
  end

  // slot number and offset of the match
  always_comb begin
    selected_slot   = 3'd0;
    selected_offset = 24'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected_slot   = selected_slot | ({3{slot_select[slot]}} & 3'(slot));
      selected_offset = selected_offset | ({24{slot_select[slot]}} & slot_offset[slot]);
    end
  end

  // ---------------------------------------------------------------------------
  // R5, beside the comparators
  // ---------------------------------------------------------------------------

  logic r5_clock;

  orc_clock_gate u_r5_gate (
    .clock       (clk),
    .enable      (r4_valid),
    .scan_enable (scan_en),
    .gated_clock (r5_clock)
  );

  // The select is not qualified by the QPN re-check, which only clears the hit. Without
  // a hit the slot, offset, landing entry and count are not used.
  always_ff @(posedge r5_clock) begin
    match_hit       <= hit;
    match_duplicate <= ~hit & line_hit & |held_match;
    match_error     <= r4_error | (hit & context_word[51]);
    match_slot      <= selected_slot;
    match_offset    <= selected_offset;
    match_mtu       <= context_word[50:48];
    match_line      <= {r4_qpn[5:0], r4_way};
    match_bytes     <= r4_bytes;
    match_opcode    <= r4_opcode;
  end

  assign match_valid = r5_valid;

  // ---------------------------------------------------------------------------
  // Cycle t+5: landing and count select
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] landing_select;
  logic [SLOTS-1:0] count_low_select;
  logic [SLOTS-1:0] count_high_select;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_decode
    assign landing_select[slot] = match_slot == 3'(slot);
  end

  // count half by line bit 0
  assign count_low_select  = landing_select & {SLOTS{~match_line[0]}};
  assign count_high_select = landing_select & {SLOTS{match_line[0]}};

  always_comb begin
    match_landing = 128'd0;
    match_count   = 32'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_landing = match_landing | ({128{landing_select[slot]}} & landing_read_data[128*slot +: 128]);
      match_count   = match_count | ({32{count_low_select[slot]}} & count_read_data[64*slot +: 32]);
      match_count   = match_count | ({32{count_high_select[slot]}} & count_read_data[64*slot+32 +: 32]);
    end
  end

endmodule
