// ==============================================================================
// orc_line_manager.sv : line state, victim choice, context link, port arbitration
// ==============================================================================

module orc_line_manager #(
  parameter int SLOTS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 tag_claim,
  input  logic [5:0]           tag_set,
  output logic [3:0]           way_valid,
  input  logic                 line_claim,
  input  logic [7:0]           line_index,
  output logic [SLOTS-1:0]     live_mask,
  output logic [SLOTS-1:0]     held_mask,
  input  logic                 landing_claim,
  input  logic [7:0]           landing_line,

  input  logic                 count_claim,
  input  logic [SLOTS-1:0]     count_write,
  input  logic [7:0]           count_line,
  input  logic [31:0]          count_value,
  input  logic                 retire_valid,
  input  logic [7:0]           retire_line,
  input  logic [2:0]           retire_slot,

  input  logic [23:0]          allocator_qpn,
  input  logic [1:0]           allocator_way,
  input  logic [2:0]           allocator_slot,
  input  logic                 tag_request,
  output logic                 tag_grant,
  input  logic                 tag_compare,
  input  logic                 miss_request,
  output logic                 refill_done,
  input  logic                 line_request,
  output logic                 line_grant,
  input  logic                 line_write_request,
  output logic                 line_write_grant,
  input  logic                 landing_write_request,
  output logic                 landing_write_grant,
  input  logic                 count_write_request,
  output logic                 count_write_grant,
  input  logic [511:0]         allocator_line_data,
  input  logic [127:0]         allocator_landing_data,
  input  logic                 commit,

  input  logic                 release_start,
  input  logic [23:0]          release_qpn,
  output logic                 release_busy,
  output logic                 release_found,
  output logic [3:0]           release_count,

  input  logic [4*28-1:0]      tag_read_data,
  input  logic [511:0]         line_read_data,

  output logic                 ctx_out_valid,
  input  logic                 ctx_out_ready,
  output logic [127:0]         ctx_out_data,
  input  logic                 ctx_in_valid,
  output logic                 ctx_in_ready,
  input  logic [127:0]         ctx_in_data,
  output logic                 fetch_outstanding,
  output logic                 stale_event,

  output logic [3:0]           tag_chip_enable,
  output logic [3:0]           tag_write_enable,
  output logic [5:0]           tag_address,
  output logic [27:0]          tag_write_data,
  output logic [3:0]           line_chip_enable,
  output logic [3:0]           line_write_enable,
  output logic [7:0]           line_address,
  output logic [511:0]         line_write_data,
  output logic [SLOTS-1:0]     landing_chip_enable,
  output logic [SLOTS-1:0]     landing_write_enable,
  output logic [7:0]           landing_address,
  output logic [127:0]         landing_write_data,
  output logic [SLOTS-1:0]     count_write_enable,
  output logic [6:0]           count_write_address,
  output logic [63:0]          count_write_data,
  output logic [63:0]          count_write_mask
);

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    WRITEBACK_LOAD,
    WRITEBACK_SEND,
    FETCH_SEND,
    REFILL_WAIT,
    REFILL_WRITE
  } state_type;

  state_type state;
  state_type state_next;

  logic [5:0] set;
  logic [1:0] way;
  logic [1:0] control_way;
  logic [7:0] control_line;

  // The post's set is the set of every allocator and miss access.
  assign set          = allocator_qpn[5:0];
  assign control_way  = (state == IDLE) ? allocator_way : way;
  assign control_line = {set, control_way};

  // ---------------------------------------------------------------------------
  // Release by QPN
  // ---------------------------------------------------------------------------

  // A release reads the tag banks and the live bits of its set in a cycle that neither the
  // lookup nor the allocator claims, clears the live slots of its line at one set write and
  // holds them for 8 cycles.
  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_TAG,
    RELEASE_COMPARE,
    RELEASE_MASK,
    RELEASE_CLEAR,
    RELEASE_HOLD
  } release_state_type;

  release_state_type release_state;

  logic             release_tag_grant;
  logic             release_live_read;
  logic             release_clear;
  logic [5:0]       release_set;
  logic [1:0]       release_way;
  logic [7:0]       release_line;
  logic [SLOTS-1:0] release_mask;
  logic [2:0]       release_hold_count;
  logic [3:0]       way_match;
  logic [3:0]       mask_count;
  logic [SLOTS-1:0] release_live;

  assign release_set  = release_qpn[5:0];
  assign release_line = {release_set, release_way};
  assign release_busy = release_state != RELEASE_IDLE;

  // ---------------------------------------------------------------------------
  // Completion hold list
  // ---------------------------------------------------------------------------

  // Stage 0 holds the retire of the previous edge. Its live bit is cleared at the end of that
  // cycle, and the held mask hides it from the live mask from that cycle on.
  logic [7:0]      hold_valid;
  logic [7:0][7:0] hold_line;
  logic [7:0][2:0] hold_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 8'd0;
    end else begin
      hold_valid <= {hold_valid[6:0], retire_valid};
    end
  end

  always_ff @(posedge clk) begin
    hold_line <= {hold_line[6:0], retire_line};
    hold_slot <= {hold_slot[6:0], retire_slot};
  end

  // ---------------------------------------------------------------------------
  // Recent posts
  // ---------------------------------------------------------------------------

  // A header sees a read only if the read's handshake came before the header's cycle. The lookup
  // reads the masks three cycles after a header arrives, so a slot stays hidden from the masks
  // for the three cycles after its handshake edge.
  logic [2:0]      recent_valid;
  logic [2:0][7:0] recent_line;
  logic [2:0][2:0] recent_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= 3'd0;
    end else begin
      recent_valid <= {recent_valid[1:0], commit};
    end
  end

  always_ff @(posedge clk) begin
    recent_line <= {recent_line[1:0], set, allocator_way};
    recent_slot <= {recent_slot[1:0], allocator_slot};
  end

  // ---------------------------------------------------------------------------
  // Set state writes
  // ---------------------------------------------------------------------------

  // At most one set is written per edge: the clear of a retired slot, else the live bit and
  // LRU order of a post, else the clear of a release, else the valid bit of a refill. A post
  // that meets a clear is made live one edge later, because retires are two cycles apart.
  logic                  clear;
  logic                  live_pending;
  logic                  live_write;
  logic                  valid_request;
  logic                  valid_write;
  logic                  set_write;
  logic [5:0]            write_set;
  logic [3:0][SLOTS-1:0] live_keep;
  logic [3:0][SLOTS-1:0] live_set;
  logic [3:0]            valid_set_bits;
  logic [5:0]            order_keep;
  logic [5:0]            order_set;

  assign clear       = hold_valid[0];
  assign live_write    = (commit | live_pending) & ~clear & ~reset;
  assign release_clear = (release_state == RELEASE_CLEAR) & ~clear & ~commit & ~live_pending & ~reset;
  assign valid_write   = valid_request & ~clear & ~release_clear & ~reset;
  assign set_write     = clear | live_write | release_clear | valid_write;
  assign write_set     = clear ? hold_line[0][7:2] : (release_clear ? release_set : set);

  always_ff @(posedge clk) begin
    if (reset) begin
      live_pending <= 1'b0;
    end else begin
      live_pending <= (commit | live_pending) & clear;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : way_vectors
    for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_vectors
      assign live_keep[index][slot] = ~reset & ~(clear & (hold_line[0][1:0] == 2'(index)) & (hold_slot[0] == 3'(slot)))
                                    & ~(release_clear & (release_way == 2'(index)) & release_mask[slot]);
      assign live_set[index][slot]  = live_write & (allocator_way == 2'(index)) & (allocator_slot == 3'(slot));
    end
    assign valid_set_bits[index] = valid_write & (way == 2'(index));
  end

  // LRU order bits, one per pair of ways (0,1) (0,2) (0,3) (1,2) (1,3) (2,3); a bit is 1 when
  // the lower way of its pair was used less recently.
  assign order_keep[0] = ~reset & ~(live_write & ((allocator_way == 2'd0) | (allocator_way == 2'd1)));
  assign order_keep[1] = ~reset & ~(live_write & ((allocator_way == 2'd0) | (allocator_way == 2'd2)));
  assign order_keep[2] = ~reset & ~(live_write & ((allocator_way == 2'd0) | (allocator_way == 2'd3)));
  assign order_keep[3] = ~reset & ~(live_write & ((allocator_way == 2'd1) | (allocator_way == 2'd2)));
  assign order_keep[4] = ~reset & ~(live_write & ((allocator_way == 2'd1) | (allocator_way == 2'd3)));
  assign order_keep[5] = ~reset & ~(live_write & ((allocator_way == 2'd2) | (allocator_way == 2'd3)));
  assign order_set[0]  = live_write & (allocator_way == 2'd1);
  assign order_set[1]  = live_write & (allocator_way == 2'd2);
  assign order_set[2]  = live_write & (allocator_way == 2'd3);
  assign order_set[3]  = live_write & (allocator_way == 2'd2);
  assign order_set[4]  = live_write & (allocator_way == 2'd3);
  assign order_set[5]  = live_write & (allocator_way == 2'd3);

  // ---------------------------------------------------------------------------
  // Set state: live masks, valid bits, LRU order
  // ---------------------------------------------------------------------------

  // One clock gate per set, so the flops of an unwritten set keep their value without a mux.
  // A core reset opens every gate with zero keep vectors.
  logic [63:0][3:0][SLOTS-1:0] live;
  logic [63:0][3:0]            valid;
  logic [63:0][5:0]            order;

  for (genvar index = 0; index < 64; index++) begin : set_state
    logic                  set_clock;
    logic [3:0][SLOTS-1:0] set_live;
    logic [3:0]            set_valid;
    logic [5:0]            set_order;

    orc_clock_gate u_gate (
      .clock       (clk),
      .enable      (reset | (set_write & (write_set == 6'(index)))),
      .scan_enable (scan_en),
      .gated_clock (set_clock)
    );

    always_ff @(posedge set_clock) begin
      set_live  <= (set_live & live_keep) | live_set;
      set_valid <= (set_valid & {4{~reset}}) | valid_set_bits;
      set_order <= (set_order & order_keep) | order_set;
    end

    assign live[index]  = set_live;
    assign valid[index] = set_valid;
    assign order[index] = set_order;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // The valid bits are read one cycle ahead, in the cycle of the tag read that they qualify:
  // the lookup's set when it claims the tag banks, the release's set in its tag read, else the
  // post's set. A valid bit set at the edge after the read belongs to a line with no live slot
  // yet, so a header then misses anyway.
  logic [5:0] read_set;

  assign read_set = tag_claim ? tag_set : (release_tag_grant ? release_set : set);

  always_ff @(posedge clk) begin
    way_valid <= valid[read_set];
  end

  // The live bits of a set's four lines are read one cycle ahead, from the lookup's set when
  // it claims the line banks next cycle, else from the post's set. Its set is chosen one more
  // cycle ahead, when R1 holds the header, because R1 reaches R3 two cycles after its tag claim.
  // A release takes the same read with its tag read, and the allocator skips the cycle that
  // carries it. A write at the edge after the read is covered by the masks below: a cleared
  // slot is held, and a slot made live is still hidden as recent.
  logic [5:0]            early_set;
  logic [63:0]           set_select;
  logic [3:0][SLOTS-1:0] early_live;
  logic [3:0][SLOTS-1:0] set_live_read;
  logic [5:0]            set_order_read;

  always_ff @(posedge clk) begin
    early_set <= read_set;
  end

  for (genvar index = 0; index < 64; index++) begin : set_decode
    assign set_select[index] = early_set == 6'(index);
  end

  always_comb begin
    early_live = '0;
    for (int index = 0; index < 64; index++) begin
      early_live = early_live | (live[index] & {4*SLOTS{set_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    set_live_read <= early_live;
  end

  // Held and recent slots are found apart for the lookup's line and for the post's line, so the
  // lookup's compares start from its own registers.
  logic [SLOTS-1:0] held_lookup;
  logic [SLOTS-1:0] held_control;
  logic [SLOTS-1:0] recent_lookup;
  logic [1:0]       mask_way;

  always_comb begin
    held_lookup  = release_mask & {SLOTS{(release_state == RELEASE_HOLD) & (release_line == line_index)}};
    held_control = release_mask & {SLOTS{(release_state == RELEASE_HOLD) & (release_line == control_line)}};
    for (int stage = 0; stage < 8; stage++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (hold_valid[stage] & (hold_line[stage] == line_index) & (hold_slot[stage] == 3'(slot))) begin
          held_lookup[slot] = 1'b1;
        end
        if (hold_valid[stage] & (hold_line[stage] == control_line) & (hold_slot[stage] == 3'(slot))) begin
          held_control[slot] = 1'b1;
        end
      end
    end
  end

  // Recent slots are hidden from the lookup alone. The allocator reads the masks again no
  // sooner than four cycles after a handshake, when the slot is live in the flops.
  always_comb begin
    recent_lookup = '0;
    for (int stage = 0; stage < 3; stage++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (recent_valid[stage] & (recent_line[stage] == line_index) & (recent_slot[stage] == 3'(slot))) begin
          recent_lookup[slot] = 1'b1;
        end
      end
    end
  end

  // live and held masks, for the lookup when it claims the line banks, else for control
  assign mask_way  = line_claim ? line_index[1:0] : control_way;
  assign held_mask = line_claim ? held_lookup : held_control;
  assign live_mask = set_live_read[mask_way] & ~held_mask & ~(recent_lookup & {SLOTS{line_claim}});

  // LRU order of the post's set, which no edge changes while a miss is served
  always_ff @(posedge clk) begin
    set_order_read <= order[set];
  end

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------

  logic [3:0] set_valid_seen;
  logic [3:0] busy;
  logic       choose;
  logic [3:0] invalid_first;
  logic [3:0] oldest_free;
  logic [3:0] victim;
  logic [1:0] victim_way;
  logic       victim_found;
  logic       victim_valid;

  // valid bits of the post's set, taken at the allocator's tag compare
  always_ff @(posedge clk) begin
    if (tag_compare) begin
      set_valid_seen <= way_valid;
    end
  end

  // A line with a live slot is never a victim, and held slots keep their hold through a refill.
  // In a cycle without a line claim the early read holds the four lines of the post's set. A
  // slot cleared at the last edge still counts as live there, which only delays the choice.
  assign choose = (state == CHOOSE) & ~line_claim & ~release_live_read;

  for (genvar index = 0; index < 4; index++) begin : line_busy
    assign busy[index] = |set_live_read[index];
  end

  // lowest invalid way
  assign invalid_first[0] = ~set_valid_seen[0];
  assign invalid_first[1] = ~set_valid_seen[1] & set_valid_seen[0];
  assign invalid_first[2] = ~set_valid_seen[2] & &set_valid_seen[1:0];
  assign invalid_first[3] = ~set_valid_seen[3] & &set_valid_seen[2:0];

  // least recently used way without live slots
  assign oldest_free[0] = ~busy[0] & (busy[1] | set_order_read[0]) & (busy[2] | set_order_read[1]) & (busy[3] | set_order_read[2]);
  assign oldest_free[1] = ~busy[1] & (busy[0] | ~set_order_read[0]) & (busy[2] | set_order_read[3]) & (busy[3] | set_order_read[4]);
  assign oldest_free[2] = ~busy[2] & (busy[0] | ~set_order_read[1]) & (busy[1] | ~set_order_read[3]) & (busy[3] | set_order_read[5]);
  assign oldest_free[3] = ~busy[3] & (busy[0] | ~set_order_read[2]) & (busy[1] | ~set_order_read[4]) & (busy[2] | ~set_order_read[5]);

  assign victim       = (&set_valid_seen) ? oldest_free : invalid_first;
  assign victim_found = |victim;
  assign victim_way   = {victim[2] | victim[3], victim[1] | victim[3]};
  assign victim_valid = &set_valid_seen;

  // ---------------------------------------------------------------------------
  // Context link out
  // ---------------------------------------------------------------------------

  logic         writeback_load;
  logic         fetch_load;
  logic         out_clock;
  logic [127:0] out_data;

  assign fetch_load     = (choose & victim_found & ~victim_valid) | ((state == WRITEBACK_SEND) & ctx_out_ready);
  assign writeback_load = state == WRITEBACK_LOAD;

  orc_clock_gate u_out_gate (
    .clock       (clk),
    .enable      (writeback_load | fetch_load),
    .scan_enable (scan_en),
    .gated_clock (out_clock)
  );

  // writeback carries the victim's context word, a fetch only the wanted QPN
  always_ff @(posedge out_clock) begin
    out_data[127:126] <= writeback_load ? 2'b10 : 2'b01;
    out_data[125:24]  <= line_read_data[384+125:384+24] & {102{writeback_load}};
    out_data[23:0]    <= writeback_load ? line_read_data[384+23:384] : allocator_qpn;
  end

  assign ctx_out_valid = ((state == WRITEBACK_SEND) | (state == FETCH_SEND)) & ~reset;
  assign ctx_out_data  = out_data;

  // ---------------------------------------------------------------------------
  // Context link in
  // ---------------------------------------------------------------------------

  // Only a beat that arrives while the fetch is outstanding may be its refill. The beat is
  // registered first, because the link input budget leaves too little of the cycle.
  logic         in_valid;
  logic         in_candidate;
  logic         in_take;
  logic         in_clock;
  logic [125:0] in_data;
  logic         accept;

  assign in_take = ctx_in_valid & (state == REFILL_WAIT) & ~accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid     <= 1'b0;
      in_candidate <= 1'b0;
    end else begin
      in_valid     <= ctx_in_valid;
      in_candidate <= in_take;
    end
  end

  orc_clock_gate u_in_gate (
    .clock       (clk),
    .enable      (in_take),
    .scan_enable (scan_en),
    .gated_clock (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= ctx_in_data[125:0];
  end

  assign accept      = in_candidate & (in_data[23:0] == allocator_qpn);
  assign stale_event = in_valid & ~accept;

  assign ctx_in_ready      = ~reset;
  assign fetch_outstanding = state == REFILL_WAIT;

  // ---------------------------------------------------------------------------
  // Refill writes
  // ---------------------------------------------------------------------------

  logic tag_done;
  logic word_done;
  logic valid_done;
  logic refill_tag_request;
  logic refill_word_request;
  logic refill_tag_grant;
  logic refill_word_grant;

  assign refill_tag_request  = (state == REFILL_WRITE) & ~tag_done;
  assign refill_word_request = (state == REFILL_WRITE) & ~word_done;
  assign valid_request       = (state == REFILL_WRITE) & ~valid_done;
  assign refill_tag_grant    = refill_tag_request & ~tag_claim;
  assign refill_word_grant   = refill_word_request & ~line_claim;
  assign refill_done         = (state == REFILL_WRITE) & (tag_done | refill_tag_grant) & (word_done | refill_word_grant) & (valid_done | valid_write);

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_done   <= 1'b0;
      word_done  <= 1'b0;
      valid_done <= 1'b0;
    end else begin
      tag_done   <= tag_done | refill_tag_grant;
      word_done  <= word_done | refill_word_grant;
      valid_done <= valid_done | valid_write;
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE:           if (miss_request) state_next = CHOOSE;
      CHOOSE: begin
        if (choose & victim_found & victim_valid) begin
          state_next = WRITEBACK_LOAD;
        end else if (choose & victim_found) begin
          state_next = FETCH_SEND;
        end
      end
      WRITEBACK_LOAD: state_next = WRITEBACK_SEND;
      WRITEBACK_SEND: if (ctx_out_ready) state_next = FETCH_SEND;
      FETCH_SEND:     if (ctx_out_ready) state_next = REFILL_WAIT;
      REFILL_WAIT:    if (accept) state_next = REFILL_WRITE;
      REFILL_WRITE:   if (refill_done) state_next = IDLE;
      default:        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // victim way
  always_ff @(posedge clk) begin
    if (choose) begin
      way <= victim_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Release engine
  // ---------------------------------------------------------------------------

  // The release reads the tag banks after the lookup, the allocator and the refill.
  assign release_tag_grant = (release_state == RELEASE_TAG) & ~tag_claim & ~tag_request & ~refill_tag_request;

  for (genvar index = 0; index < 4; index++) begin : release_compare
    assign way_match[index] = way_valid[index] & (tag_read_data[28*index +: 18] == release_qpn[23:6]);
  end

  // released slots
  assign release_live = set_live_read[release_way];

  always_comb begin
    mask_count = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mask_count = mask_count + {3'd0, release_live[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_state     <= RELEASE_IDLE;
      release_live_read <= 1'b0;
      release_found     <= 1'b0;
      release_count     <= 4'd0;
    end else begin
      release_live_read <= (release_state == RELEASE_COMPARE);
      case (release_state)
        RELEASE_IDLE: begin
          if (release_start) begin
            release_state <= RELEASE_TAG;
            release_found <= 1'b0;
            release_count <= 4'd0;
          end
        end
        RELEASE_TAG: begin
          if (release_tag_grant) begin
            release_state <= RELEASE_COMPARE;
          end
        end
        RELEASE_COMPARE: begin
          release_state <= RELEASE_MASK;
          release_found <= |way_match;
        end
        RELEASE_MASK: begin
          release_count <= mask_count & {4{release_found}};
          if (release_found & |release_live) begin
            release_state <= RELEASE_CLEAR;
          end else begin
            release_state <= RELEASE_IDLE;
          end
        end
        RELEASE_CLEAR: begin
          if (release_clear) begin
            release_state <= RELEASE_HOLD;
          end
        end
        RELEASE_HOLD: begin
          if (release_hold_count == 3'd7) begin
            release_state <= RELEASE_IDLE;
          end
        end
        default: release_state <= RELEASE_IDLE;
      endcase
    end
  end

  // matched way, live slots of its line and the hold count
  always_ff @(posedge clk) begin
    if (release_state == RELEASE_COMPARE) begin
      release_way[0] <= way_match[1] | way_match[3];
      release_way[1] <= way_match[2] | way_match[3];
    end
    if (release_state == RELEASE_MASK) begin
      release_mask <= release_live;
    end
    if (release_state == RELEASE_HOLD) begin
      release_hold_count <= release_hold_count + 3'd1;
    end else begin
      release_hold_count <= 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag banks
  // ---------------------------------------------------------------------------

  logic [3:0] victim_select;

  for (genvar index = 0; index < 4; index++) begin : victim_decode
    assign victim_select[index] = way == 2'(index);
  end

  assign tag_grant = tag_request & ~tag_claim;

  assign tag_chip_enable  = {4{tag_claim | tag_grant | release_tag_grant}} | (victim_select & {4{refill_tag_grant}});
  assign tag_write_enable = victim_select & {4{refill_tag_grant}};
  assign tag_address      = read_set;
  assign tag_write_data   = {10'd0, allocator_qpn[23:6]};

  // ---------------------------------------------------------------------------
  // Line banks
  // ---------------------------------------------------------------------------

  logic       writeback_read_grant;
  logic       range_access;
  logic [1:0] line_way;

  // The victim's context word is read in the cycle that chooses it.
  assign line_way = (state == CHOOSE) ? victim_way : control_way;

  assign line_grant           = line_request & ~line_claim & ~release_live_read;
  assign line_write_grant     = line_write_request & ~line_claim;
  assign writeback_read_grant = choose & victim_found & victim_valid;
  assign range_access         = line_claim | line_grant | line_write_grant;

  assign line_chip_enable[2:0]  = {3{range_access}};
  assign line_chip_enable[3]    = range_access | writeback_read_grant | refill_word_grant;
  assign line_write_enable[2:0] = {3{line_write_grant}};
  assign line_write_enable[3]   = line_write_grant | refill_word_grant;
  assign line_address           = line_claim ? line_index : {set, line_way};

  assign line_write_data[383:0]   = allocator_line_data[383:0];
  assign line_write_data[511:384] = (state == REFILL_WRITE) ? {2'd0, in_data} : allocator_line_data[511:384];

  // ---------------------------------------------------------------------------
  // Landing and count banks
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] slot_select;
  logic [7:0]       count_index;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_decode
    assign slot_select[slot] = allocator_slot == 3'(slot);
  end

  assign landing_write_grant = landing_write_request & ~landing_claim;
  assign count_write_grant   = count_write_request & ~count_claim;

  assign landing_chip_enable  = {SLOTS{landing_claim}} | (slot_select & {SLOTS{landing_write_grant}});
  assign landing_write_enable = slot_select & {SLOTS{landing_write_grant}};
  assign landing_address      = landing_claim ? landing_line : {set, allocator_way};
  assign landing_write_data   = allocator_landing_data;

  // the allocator writes a zero count into the half of its line
  assign count_index         = count_claim ? count_line : {set, allocator_way};
  assign count_write_enable  = count_claim ? count_write : (slot_select & {SLOTS{count_write_grant}});
  assign count_write_address = count_index[7:1];
  assign count_write_data    = {2{count_value & {32{count_claim}}}};
  assign count_write_mask    = count_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
