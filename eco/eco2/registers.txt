# Registers whose next state the patch changes, and the registers it adds
u_lookup.r4_held[0]
u_lookup.r4_held[1]
u_lookup.r4_held[2]
u_lookup.r4_held[3]
u_lookup.r4_held[4]
u_lookup.r4_held[5]
u_lookup.r4_held[6]
u_lookup.r4_held[7]
u_line_manager.hold_stale_flop[1]  new
u_line_manager.hold_stale_flop[2]  new
u_line_manager.hold_stale_flop[3]  new
u_line_manager.hold_stale_flop[4]  new
u_line_manager.hold_stale_flop[5]  new
u_line_manager.hold_stale_flop[6]  new
u_line_manager.hold_stale_flop[7]  new
u_line_manager.release_stale       new
