// ==============================================================================
// conditions.v : conditions on the flops and entries the mutant may change
// ==============================================================================

  wire [2:0] state   = o_u_allocator_state;
  wire       capture = state == 3'd5;
  wire       writing = state == 3'd6;
  wire       ready   = state == 3'd7;
  wire       pending = !capture && !writing && !(m_u_allocator_landing_done && m_u_allocator_count_done);
  wire [2:0] slot    = o_u_allocator_allocator_slot;

  // ---------------------------------------------------------------------------
  // Allocator done flags
  // ---------------------------------------------------------------------------

  // The mutant's flags may run ahead outside the slot writes, and agree in them.
  always @* assert (!o_u_allocator_landing_done || m_u_allocator_landing_done);
  always @* assert (!o_u_allocator_count_done || m_u_allocator_count_done);
  always @* assert (!(capture || writing || ready) || (o_u_allocator_landing_done == m_u_allocator_landing_done &&
                                                      o_u_allocator_count_done == m_u_allocator_count_done));
  always @* assert (!capture || !(o_u_allocator_landing_done || o_u_allocator_count_done));
  always @* assert (!ready || (o_u_allocator_landing_done && o_u_allocator_count_done && o_u_allocator_line_done));

  // The extra writes come in the cycle after a reset edge, with nothing live or in flight.
  always @* assert (!pending || (!o_u_lookup_r3_valid && !o_u_lookup_r4_valid && !o_u_lookup_r5_valid &&
                                 !o_u_address_r6_valid && live_entries == 0 && !o_u_line_manager_live_pending));

  // ---------------------------------------------------------------------------
  // Pipeline spacing
  // ---------------------------------------------------------------------------

  always @* assert (!(o_u_lookup_r1_valid && o_u_lookup_r2_valid));
  always @* assert (!(o_u_lookup_r2_valid && o_u_lookup_r3_valid));
  always @* assert (!(o_u_lookup_r3_valid && o_u_lookup_r4_valid));
  always @* assert (!(o_u_lookup_r4_valid && o_u_lookup_r5_valid));
  always @* assert (!(o_u_lookup_r5_valid && o_u_address_r6_valid));
  always @* assert (!(o_u_address_r6_valid && o_u_line_manager_hold_valid[0]));
  always @* assert (!(o_u_line_manager_live_pending && o_u_line_manager_hold_valid[0]));
  always @* assert (!o_u_lookup_r2_valid || o_u_line_manager_early_set == o_u_lookup_r2_qpn[5:0]);
  always @* assert (!o_u_lookup_r3_valid || early_set_before == o_u_lookup_r3_qpn[5:0]);

  // ---------------------------------------------------------------------------
  // Stale entries are never live, read for a hit or made live
  // ---------------------------------------------------------------------------

  always @* assert ((landing_stale & live_entries) == 0);
  always @* assert ((count_stale & live_entries) == 0);
  always @* assert ((o_u_line_manager_set_live_read & stale_early) == 0);
  always @* assert (!o_u_lookup_r4_valid || (o_u_lookup_r4_live & stale_r4) == 0);
  always @* assert (!(o_u_lookup_r5_valid && o_u_lookup_match_hit) ||
                    (!landing_split[o_u_lookup_match_slot] &&
                     !count_split[{o_u_lookup_match_slot, o_u_lookup_match_line[0]}]));
  always @* assert (!((writing || ready) && o_u_allocator_landing_done) || !landing_stale_target[slot]);
  always @* assert (!((writing || ready) && o_u_allocator_count_done) || !count_stale_target[slot]);
  always @* assert (!o_u_line_manager_live_pending || (!landing_stale_target[slot] && !count_stale_target[slot]));

  // ---------------------------------------------------------------------------
  // Datapath of a hit
  // ---------------------------------------------------------------------------

  always @* assert (!o_u_address_r6_checked || o_u_address_r6_hit);
  always @* assert (!o_u_address_r6_hit || (o_u_address_r6_base == m_u_address_r6_base &&
                                           o_u_address_r6_length == m_u_address_r6_length &&
                                           o_u_address_r6_key == m_u_address_r6_key &&
                                           o_u_address_r6_count == m_u_address_r6_count));
  always @* assert (!o_u_address_forward_valid || o_u_address_forward_count == m_u_address_forward_count);
  always @* assert (!o_u_address_r7_hit || (o_u_address_r7_address == m_u_address_r7_address &&
                                           o_u_address_r7_key == m_u_address_r7_key));
