diff -ruN a/rtl/orc_cache.sv b/rtl/orc_cache.sv
--- a/rtl/orc_cache.sv	2026-12-22 00:25:21.499080771 +0000
+++ b/rtl/orc_cache.sv	2026-12-22 00:25:44.900520609 +0000
@@ -103,6 +103,7 @@
   logic [7:0]           line_index;
   logic [SLOTS-1:0]     live_mask;
   logic [SLOTS-1:0]     held_mask;
+  logic [SLOTS-1:0]     own_held_mask;
 
   // landing and count read
   logic                 landing_claim;
@@ -188,7 +189,7 @@
     .line_index         (line_index),
     .line_read_data     (line_read_data),
     .live_mask          (live_mask),
-    .held_mask          (held_mask),
+    .held_mask          (own_held_mask),
     .landing_claim      (landing_claim),
     .landing_line       (landing_line),
     .landing_read_data  (landing_read_data),
@@ -319,6 +320,7 @@
     .line_index             (line_index),
     .live_mask              (live_mask),
     .held_mask              (held_mask),
+    .own_held_mask          (own_held_mask),
     .landing_claim          (landing_claim),
     .landing_line           (landing_line),
     .count_claim            (count_claim),
diff -ruN a/rtl/orc_line_manager.sv b/rtl/orc_line_manager.sv
--- a/rtl/orc_line_manager.sv	2026-12-22 00:25:21.499265390 +0000
+++ b/rtl/orc_line_manager.sv	2026-12-22 01:40:50.896359189 +0000
@@ -16,6 +16,7 @@
   input  logic [7:0]           line_index,
   output logic [SLOTS-1:0]     live_mask,
   output logic [SLOTS-1:0]     held_mask,
+  output logic [SLOTS-1:0]     own_held_mask,
   input  logic                 landing_claim,
   input  logic [7:0]           landing_line,
 
@@ -362,7 +363,8 @@
     end
   end
 
-  // live and held masks, for the lookup when it claims the line banks, else for control
+  // live and held masks, for the lookup when it claims the line banks, else for control; the
+  // lookup's duplicate test takes its held slots from own_held_mask (below)
   assign mask_way  = line_claim ? line_index[1:0] : control_way;
   assign held_mask = line_claim ? held_lookup : held_control;
   assign live_mask = set_live_read[mask_way] & ~held_mask & ~(recent_lookup & {SLOTS{line_claim}});
@@ -522,6 +524,53 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Held slots of the line's present queue pair
+  // ---------------------------------------------------------------------------
+
+  // Held slots of the queue pair that the line holds now, for the lookup's duplicate test. From
+  // the edge of a refill's context word write, a header finds the line only with the new queue
+  // pair's QPN, so every hold entry and the release hold of the line are marked stale at that
+  // edge. A stale entry still keeps its slot from allocation through held_mask. No retire of the
+  // evicted line comes within five edges of the word write, so stage 0 needs no mark.
+  logic [7:0]       hold_stale;
+  logic [7:1]       hold_stale_flop;
+  logic             release_stale;
+  logic [7:0]       refill_line;
+  logic [SLOTS-1:0] held_own;
+
+  assign refill_line = {set, way};
+  assign hold_stale  = {hold_stale_flop, 1'b0};
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_stale_flop <= 7'd0;
+      release_stale   <= 1'b0;
+    end else begin
+      for (int stage = 1; stage < 8; stage++) begin
+        hold_stale_flop[stage] <= hold_stale[stage-1] | (refill_word_grant & (hold_line[stage-1] == refill_line));
+      end
+      if (release_state == RELEASE_MASK) begin
+        release_stale <= 1'b0;
+      end else if (refill_word_grant & (release_line == refill_line)) begin
+        release_stale <= 1'b1;
+      end
+    end
+  end
+
+  always_comb begin
+    held_own = release_mask & {SLOTS{(release_state == RELEASE_HOLD) & ~release_stale & (release_line == line_index)}};
+    for (int stage = 0; stage < 8; stage++) begin
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (hold_valid[stage] & ~hold_stale[stage] & (hold_line[stage] == line_index) & (hold_slot[stage] == 3'(slot))) begin
+          held_own[slot] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign own_held_mask = held_own;
+
+  // ---------------------------------------------------------------------------
   // State machine
   // ---------------------------------------------------------------------------
 
