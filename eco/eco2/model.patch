diff -ruN a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m	2026-12-22 00:43:26.726251059 +0000
+++ b/model/pipeline.m	2026-12-22 01:10:26.303875188 +0000
@@ -8,6 +8,8 @@
 
 -- One set of two ways with one queue pair in each, MTU of one byte, so a read
 -- of length L spans max(1, L) packets and packet p lands at byte offset p.
+-- A post may refill a line without live slots for a new queue pair, once no
+-- read or header of the line's previous refill is left.
 const
   SLOTS       : 2;
   MAX_LENGTH  : 2;
@@ -27,6 +29,9 @@
   Bytes       : 0..MAX_BYTES;
   Stage       : 1..LAST_STAGE;
 
+  -- queue pair of a line, 1 from a refill until renumbered
+  Owner       : 0..1;
+
   -- A header is kept from R1 (t+1) to R6 (t+6). R7 and R8 read no table.
   Header : record
     valid     : boolean;
@@ -40,6 +45,7 @@
     length    : Length;
     count     : Length;
     beyond    : boolean;
+    owner     : Owner;
   end;
 
   -- The read field is a ghost: it names the read whose range the slot holds,
@@ -51,6 +57,7 @@
     span      : Span;
     landing   : record read: boolean; length: Length; end;
     count     : Length;
+    stale     : boolean;
   end;
 
   -- send-engine view of the read in a slot
@@ -60,6 +67,7 @@
     sent      : array [Packet] of boolean;
     landed    : Length;
     completed : boolean;
+    owner     : Owner;
   end;
 
 -- ------------------------------------------------------------------------------
@@ -69,10 +77,11 @@
 var
   slots       : array [Line] of array [Slot] of SlotTables;
   reads       : array [Line] of array [Slot] of ReadGhost;
+  owner       : array [Line] of Owner;
   pipe        : array [Stage] of Header;
   forward     : record valid: boolean; line: Line; slot: Slot; read: boolean; count: Length; end;
   allocator   : record
-                  phase  : enum { Idle, LineRead, LineWrite, LandingWrite, CountWrite, Handshake };
+                  phase  : enum { Idle, Refill, LineRead, LineWrite, LandingWrite, CountWrite, Handshake };
                   line   : Line;
                   length : Length;
                   slot   : Slot;
@@ -114,6 +123,7 @@
   undefine pipe[k].length;
   undefine pipe[k].count;
   undefine pipe[k].beyond;
+  undefine pipe[k].owner;
 end;
 
 procedure clear_forward();
@@ -132,11 +142,13 @@
   undefine slots[l][s].span;
   undefine slots[l][s].landing;
   undefine slots[l][s].count;
+  undefine slots[l][s].stale;
   reads[l][s].open := false;
   undefine reads[l][s].length;
   undefine reads[l][s].sent;
   undefine reads[l][s].landed;
   undefine reads[l][s].completed;
+  undefine reads[l][s].owner;
 end;
 
 function free_slot(l: Line): SlotOrNone;
@@ -175,13 +187,66 @@
   return slots[l][s].read = read & p < slots[l][s].span;
 end;
 
+function hit_in_flight(l: Line): boolean;
+begin
+  for k := 4 to LAST_STAGE do
+    if pipe[k].valid & pipe[k].hit then
+      if pipe[k].line = l then
+        return true;
+      end;
+    end;
+  end;
+  return false;
+end;
+
+-- Owners are only compared, so once no read or header of the evicted queue
+-- pair is left the line goes back to 0. This folds the states after a refill
+-- into those before it.
+procedure renumber_owners();
+var left: boolean;
+begin
+  for l: Line do
+    if owner[l] > 0 then
+      left := false;
+      for s: Slot do
+        if reads[l][s].open then
+          left := left | reads[l][s].owner != owner[l];
+        end;
+      end;
+      for k: Stage do
+        if pipe[k].valid & !isundefined(pipe[k].owner) then
+          if pipe[k].line = l then
+            left := left | pipe[k].owner != owner[l];
+          end;
+        end;
+      end;
+
+      if !left then
+        owner[l] := 0;
+        for s: Slot do
+          if reads[l][s].open then
+            reads[l][s].owner := 0;
+          end;
+        end;
+        for k: Stage do
+          if pipe[k].valid & !isundefined(pipe[k].owner) then
+            if pipe[k].line = l then
+              pipe[k].owner := 0;
+            end;
+          end;
+        end;
+      end;
+    end;
+  end;
+end;
+
 -- ------------------------------------------------------------------------------
 -- One clock edge
 -- ------------------------------------------------------------------------------
 
 -- Every table is sampled with its value before the edge, then every write of
 -- the edge is applied, then the header registers shift.
-procedure clock(arrives: boolean; l: Line; s: Slot; read: boolean; p: Packet; b: Bytes);
+procedure clock(arrives: boolean; l: Line; s: Slot; read: boolean; p: Packet; b: Bytes; o: Owner);
 var chosen: SlotOrNone; line_claim: boolean; landing_claim: boolean; count_claim: boolean;
     blocked: boolean; total: 0..MAX_LENGTH + MAX_BYTES; dl: Line; ds: Slot;
 begin
@@ -189,18 +254,26 @@
   landing_claim := pipe[4].valid;
   count_claim   := pipe[6].valid;
 
-  -- t+3: live and held masks and range words
+  -- t+3: live and held masks, range words and context word
   if pipe[3].valid then
     dl := pipe[3].line;
     ds := pipe[3].slot;
     pipe[3].hit       := false;
     pipe[3].duplicate := false;
+    cover "header of an evicted queue pair" pipe[3].owner != owner[dl];
     if slots[dl][ds].live then
-      pipe[3].hit := in_range(dl, ds, pipe[3].read, pipe[3].packet);
+      pipe[3].hit := pipe[3].owner = owner[dl] & in_range(dl, ds, pipe[3].read, pipe[3].packet);
       assert pipe[3].hit | slots[dl][ds].read != pipe[3].read "header of a live read misses";
     elsif slots[dl][ds].hold > 0 then
-      pipe[3].duplicate := in_range(dl, ds, pipe[3].read, pipe[3].packet);
+      if slots[dl][ds].stale then
+        cover "header inside a stale held range"
+          pipe[3].owner = owner[dl] & in_range(dl, ds, pipe[3].read, pipe[3].packet);
+      else
+        pipe[3].duplicate := pipe[3].owner = owner[dl] & in_range(dl, ds, pipe[3].read, pipe[3].packet);
+      end;
     end;
+    assert !pipe[3].duplicate | reads[dl][ds].owner = pipe[3].owner "duplicate from a read of another queue pair";
+    undefine pipe[3].owner;
 
     -- a header that matched no live read touches no table again
     if !pipe[3].hit then
@@ -273,8 +346,9 @@
         if total = pipe[6].length then
           cover "second completion" reads[dl][ds].completed;
           cover "zero-length read retires" pipe[6].length = 0;
-          slots[dl][ds].live := false;
-          slots[dl][ds].hold := HOLD;
+          slots[dl][ds].live  := false;
+          slots[dl][ds].hold  := HOLD;
+          slots[dl][ds].stale := false;
           reads[dl][ds].completed := true;
         end;
       else
@@ -285,7 +359,8 @@
 
   -- Accepted headers are two cycles apart, so no port is claimed in two
   -- cycles running and the allocator never waits twice in a row.
-  blocked := (allocator.phase = LineRead & line_claim)
+  blocked := (allocator.phase = Refill & line_claim)
+           | (allocator.phase = LineRead & line_claim)
            | (allocator.phase = LineWrite & line_claim)
            | (allocator.phase = LandingWrite & landing_claim)
            | (allocator.phase = CountWrite & count_claim);
@@ -296,6 +371,20 @@
 
   -- allocator writes in cycles the lookup does not claim
   switch allocator.phase
+  case Refill:
+    -- The context word is written at least five edges after the victim's last
+    -- live bit clears, so no header that hit the line is still in R4 to R6.
+    -- The model waits for that instead of counting the link's cycles.
+    if !line_claim & !hit_in_flight(allocator.line) then
+      dl := allocator.line;
+      owner[dl] := 1;
+      for hs: Slot do
+        if slots[dl][hs].hold > 0 then
+          slots[dl][hs].stale := true;
+        end;
+      end;
+      allocator.phase := LineRead;
+    end;
   case LineRead:
     if chosen != SLOTS then
       allocator.slot  := chosen;
@@ -331,6 +420,7 @@
     reads[dl][ds].length    := allocator.length;
     reads[dl][ds].landed    := 0;
     reads[dl][ds].completed := false;
+    reads[dl][ds].owner     := owner[dl];
     for q: Packet do
       reads[dl][ds].sent[q] := false;
     end;
@@ -354,7 +444,10 @@
     pipe[1].read   := read;
     pipe[1].packet := p;
     pipe[1].bytes  := b;
+    pipe[1].owner  := o;
   end;
+
+  renumber_owners();
 end;
 
 -- ------------------------------------------------------------------------------
@@ -364,6 +457,7 @@
 startstate
 begin
   for l: Line do
+    owner[l] := 0;
     for s: Slot do
       slots[l][s].live := false;
       slots[l][s].hold := 0;
@@ -414,29 +508,46 @@
   end;
 end;
 
+-- a post for a queue pair not in the cache takes a line without live slots
+ruleset l: Line; n: Length do
+  rule "post, refill"
+    allocator.phase = Idle & active_reads() < ACTIVE
+    & owner[l] = 0
+    & (forall s: Slot do !slots[l][s].live end)
+  ==>
+  begin
+    allocator.phase  := Refill;
+    allocator.line   := l;
+    allocator.length := n;
+    allocator.waited := false;
+  end;
+end;
+
 rule "clock, no header"
   true
 ==>
-var l: Line; s: Slot; p: Packet; b: Bytes;
+var l: Line; s: Slot; p: Packet; b: Bytes; o: Owner;
 begin
   undefine l;
   undefine s;
   undefine p;
   undefine b;
-  clock(false, l, s, false, p, b);
+  undefine o;
+  clock(false, l, s, false, p, b, o);
 end;
 
 -- a header one cycle behind an accepted header is dropped in R1
 rule "clock, header dropped"
   pipe[1].valid
 ==>
-var l: Line; s: Slot; p: Packet; b: Bytes;
+var l: Line; s: Slot; p: Packet; b: Bytes; o: Owner;
 begin
   undefine l;
   undefine s;
   undefine p;
   undefine b;
-  clock(false, l, s, false, p, b);
+  undefine o;
+  clock(false, l, s, false, p, b, o);
 end;
 
 -- Each PSN of a read comes once with its proper payload. One extra header
@@ -453,7 +564,20 @@
     else
       extras_left := extras_left - 1;
     end;
-    clock(true, l, s, slots[l][s].read, p, b);
+    clock(true, l, s, slots[l][s].read, p, b, reads[l][s].owner);
+  end;
+end;
+
+-- The extra header may instead come from the queue pair that now holds a
+-- refilled line, with a PSN inside a range still held from the evicted one.
+ruleset l: Line; s: Slot; p: Packet; b: Bytes do
+  rule "clock, header of the new queue pair"
+    !pipe[1].valid & extras_left > 0 & slots[l][s].hold > 0
+    & reads[l][s].owner != owner[l] & p < slots[l][s].span
+  ==>
+  begin
+    extras_left := extras_left - 1;
+    clock(true, l, s, slots[l][s].read, p, b, owner[l]);
   end;
 end;
 
