--- a/rtl/orc_apb_regs.sv
+++ b/rtl/orc_apb_regs.sv
@@ -266,6 +266,7 @@
 
   logic [7:0][31:0] counter;
   logic             counter_zero;
+  logic             fault;
 
   assign counter_zero = core_reset | counter_clear;
 
@@ -287,6 +288,12 @@
     assign counter[index] = count;
   end
 
+  // The spare flop that holds the fault bit has no reset pin or clock gate, so
+  // the core reset clears it synchronously, as CONTROL.clear does.
+  always_ff @(posedge clk) begin
+    fault <= (fault | events[3] | events[4]) & ~counter_zero;
+  end
+
   // ---------------------------------------------------------------------------
   // Core domain: read data
   // ---------------------------------------------------------------------------
@@ -298,7 +305,7 @@
   logic        hold_clock;
 
   assign control      = {31'd0, enable};
-  assign status       = {20'd0, 4'(SLOTS), 6'd0, post_waiting, fetch_outstanding};
+  assign status       = {20'd0, 4'(SLOTS), 5'd0, fault, post_waiting, fetch_outstanding};
   assign release_word = {release_found, 3'd0, release_count, release_qpn};
 
   always_comb begin
