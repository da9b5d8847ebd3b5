diff --git a/model/llc_reference.sv b/model/llc_reference.sv
index 4262fd8..71bb390 100644
--- a/model/llc_reference.sv
+++ b/model/llc_reference.sv
@@ -266,16 +266,21 @@ package llc_reference;
   // ------------------------------------------------------------------
   // Cache contents as seen at the ports
 
-  // A way keeps its line until a refill replaces it, and is pending while a miss holds it
+  // A way keeps its line until a refill replaces it, and is pending while a miss holds it.
+  // The owner is the class of the read whose miss filled the way.
   typedef struct {
     bit valid;
     bit dirty;
     address_t address;
     line_t line;
+    logic [CLASS_WIDTH-1:0] owner;
     bit pending;
     address_t miss_address;
+    logic [CLASS_WIDTH-1:0] miss_class;
   } way_state_t;
 
+  localparam int CLASS_COUNT_MAX = 4095;
+
   typedef enum int {
     LOOKUP_HIT = 0,
     LOOKUP_MISS = 1,
@@ -303,12 +308,15 @@ package llc_reference;
   class cache_model;
     way_state_t ways [SETS][WAYS];
     logic [6:0] plru [SETS];
+    logic [WAYS-1:0] class_mask [CLASSES];
+    int class_count [CLASSES];
 
     function new();
       reset();
     endfunction
 
     // Clear every way and the pseudo-LRU bits, as the post-reset sweep does
+    // The main reset also restores every mask to all ways and every count to 0
     function void reset();
       for (int set = 0; set < SETS; set++) begin
         plru[set] = 7'd0;
@@ -317,12 +325,69 @@ package llc_reference;
           ways[set][way].dirty = 0;
           ways[set][way].address = '0;
           ways[set][way].line = '0;
+          ways[set][way].owner = '0;
           ways[set][way].pending = 0;
           ways[set][way].miss_address = '0;
+          ways[set][way].miss_class = '0;
+        end
+      end
+      for (int index = 0; index < CLASSES; index++) begin
+        class_mask[index] = '1;
+        class_count[index] = 0;
+      end
+    endfunction
+
+    // Ignore a mask write of 0, so that every class keeps at least one way
+    function void write_mask(input int class_of_service, input logic [31:0] data);
+      if (data[WAYS-1:0] != '0) begin
+        class_mask[class_of_service] = data[WAYS-1:0];
+      end
+    endfunction
+
+    // Read a class-of-service register as the register port returns it
+    function logic [31:0] read_class_register(input logic [7:0] address);
+      if (address[7:4] == REG_CLASS_MASK_BASE[7:4]) begin
+        return 32'(class_mask[address[3:0]]);
+      end
+      if (address[7:4] == REG_CLASS_COUNT_BASE[7:4]) begin
+        return 32'(class_count[address[3:0]]);
+      end
+      return '0;
+    endfunction
+
+    // Step a count, stopping at 0 and at the counter's top
+    function void count_up(input logic [CLASS_WIDTH-1:0] class_of_service);
+      if (class_count[class_of_service] < CLASS_COUNT_MAX) begin
+        class_count[class_of_service]++;
+      end
+    endfunction
+
+    function void count_down(input logic [CLASS_WIDTH-1:0] class_of_service);
+      if (class_count[class_of_service] > 0) begin
+        class_count[class_of_service]--;
+      end
+    endfunction
+
+    // Count the valid ways that a class owns, which the counter equals without tag errors
+    function int occupancy(input int class_of_service);
+      occupancy = 0;
+      for (int set = 0; set < SETS; set++) begin
+        for (int way = 0; way < WAYS; way++) begin
+          if (ways[set][way].valid && ways[set][way].owner == CLASS_WIDTH'(class_of_service)) begin
+            occupancy++;
+          end
         end
       end
     endfunction
 
+    // Clear a slot that a tag repair found uncorrectable. Its owner cannot be trusted, so no
+    // count changes.
+    function void drop_slot(input int set, input int way);
+      ways[set][way].valid = 0;
+      ways[set][way].dirty = 0;
+      ways[set][way].owner = '0;
+    endfunction
+
     function int find(input address_t address);
       int set;
       set = set_of(address);
@@ -388,8 +453,9 @@ package llc_reference;
       return low;
     endfunction
 
-    // Park a read behind a miss of its line or a pending hit, else hit or allocate
-    function lookup_t read_lookup(input address_t address, input logic [WAYS-1:0] allowed = '1);
+    // Park a read behind a miss of its line or a pending hit, else hit or allocate within the
+    // class mask
+    function lookup_t read_lookup(input address_t address, input int class_of_service = 0);
       lookup_t result;
       int set;
       set = set_of(address);
@@ -410,7 +476,7 @@ package llc_reference;
         end
         return result;
       end
-      result.way = victim(set, allowed);
+      result.way = victim(set, class_mask[class_of_service]);
       if (result.way < 0) begin
         return result;
       end
@@ -421,6 +487,7 @@ package llc_reference;
       result.victim_line = ways[set][result.way].line;
       ways[set][result.way].pending = 1;
       ways[set][result.way].miss_address = address;
+      ways[set][result.way].miss_class = CLASS_WIDTH'(class_of_service);
       touch(set, result.way);
       return result;
     endfunction
@@ -450,8 +517,10 @@ package llc_reference;
       end
       if (poison) begin
         result.outcome = LOOKUP_FORWARD;
+        count_down(ways[set][result.way].owner);
         ways[set][result.way].valid = 0;
         ways[set][result.way].dirty = 0;
+        ways[set][result.way].owner = '0;
         return result;
       end
       result.outcome = LOOKUP_HIT;
@@ -461,8 +530,9 @@ package llc_reference;
       return result;
     endfunction
 
-    // Install a refill in the way that its miss holds, without a touch. A poisoned refill writes
-    // nothing and retires its miss.
+    // Install a refill in the way that its miss holds, without a touch, and move the way's count
+    // from the victim's owner to the miss's class. A poisoned refill writes nothing and retires
+    // its miss.
     function int refill(input address_t address, input line_t line, input bit poison = 0);
       int set;
       int way;
@@ -471,10 +541,15 @@ package llc_reference;
       if (way >= 0) begin
         ways[set][way].pending = 0;
         if (!poison) begin
+          if (ways[set][way].valid) begin
+            count_down(ways[set][way].owner);
+          end
+          count_up(ways[set][way].miss_class);
           ways[set][way].valid = 1;
           ways[set][way].dirty = 0;
           ways[set][way].address = address;
           ways[set][way].line = line;
+          ways[set][way].owner = ways[set][way].miss_class;
         end
       end
       return way;
@@ -554,6 +629,7 @@ package llc_reference;
       end
     end
     failures += replacement_test();
+    failures += class_test();
     return failures;
   endfunction
 
@@ -615,4 +691,59 @@ package llc_reference;
     return failures;
   endfunction
 
+  // Fill a swept set under a mask, park behind a one-way mask, ignore a mask of 0, and follow the
+  // counts through fills, evictions and a poisoned writeback
+  function automatic int class_test();
+    cache_model model;
+    lookup_t result;
+    int failures;
+    address_t address [6];
+    int expected_order [4];
+    failures = 0;
+    model = new();
+    for (int index = 0; index < 6; index++) begin
+      address[index] = '0;
+      address[index][SET_LSB +: SET_WIDTH] = 8'd9;
+      address[index][LA_WIDTH-1:20] = 26'(index + 1);
+    end
+
+    // Take ways 4, 6, 5 and 7 in turn under mask 0xF0
+    model.write_mask(2, 32'h0000_00F0);
+    expected_order = '{4, 6, 5, 7};
+    for (int miss = 0; miss < 4; miss++) begin
+      result = model.read_lookup(address[miss], 2);
+      if (result.outcome != LOOKUP_MISS || result.way != expected_order[miss]) failures++;
+      void'(model.refill(address[miss], '0));
+    end
+    if (model.class_count[2] != 4 || model.occupancy(2) != 4) failures++;
+
+    // Keep the old mask on a write of 0
+    model.write_mask(2, 32'h0000_0F00);
+    if (model.read_class_register(8'h42) != 32'h0000_00F0) failures++;
+
+    // Park a second miss behind a one-way mask whose way is pending
+    model.write_mask(5, 32'h0000_0080);
+    result = model.read_lookup(address[4], 5);
+    if (result.outcome != LOOKUP_MISS || result.way != 7) failures++;
+    result = model.read_lookup(address[5], 5);
+    if (result.outcome != LOOKUP_PARK) failures++;
+
+    // Move way 7 from class 2 to class 5 at the refill
+    void'(model.refill(address[4], '0));
+    if (model.class_count[2] != 3 || model.class_count[5] != 1) failures++;
+
+    // Drop a line from its owner's count on a poisoned writeback hit
+    result = model.writeback_lookup(address[4], '0, 1);
+    if (result.outcome != LOOKUP_FORWARD || model.class_count[5] != 0) failures++;
+
+    // Keep the counts when a slot is dropped as uncorrectable
+    model.drop_slot(9, 4);
+    if (model.class_count[2] != 3 || model.occupancy(2) != 2) failures++;
+
+    // Restore the masks and counts at the main reset
+    model.reset();
+    if (model.read_class_register(8'h42) != 32'h0000_00FF || model.read_class_register(8'h52) != 0) failures++;
+    return failures;
+  endfunction
+
 endpackage
diff --git a/model/pipeline.m b/model/pipeline.m
index caca6c2..022d07d 100644
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -15,13 +15,20 @@ const
   STALE_BYPASS: 1;
   UNCORRECTABLE_LINES: 0;
   UNCORRECTABLE_CANCEL: 1;
+  CLASS_COUNT: 2;
+  MASK_WRITES: 1;
+  ZERO_MASK_IGNORED: 1;
+  POISON_WRITEBACKS: 1;
+  POISONED: 2;
 
 type
   Line: scalarset(LINE_COUNT);
   Way: 0..WAY_COUNT-1;
-  Value: 0..1;
+  Value: 0..POISONED;
   Entry: 0..ENTRY_COUNT-1;
   Buffer: 0..1;
+  Class: scalarset(CLASS_COUNT);
+  Count: 0..WAY_COUNT;
   RequestCount: 0..REQUEST_SLOTS;
   RequestSlot: 0..REQUEST_SLOTS-1;
   MemoryCount: 0..MEMORY_SLOTS;
@@ -35,6 +42,7 @@ type
     kind: Kind;
     line: Line;
     value: Value;
+    class: Class;
   end;
 
   MemoryPacket: record
@@ -56,16 +64,18 @@ type
     valid: boolean;
     dirty: boolean;
     line: Line;
+    owner: Class;
   end;
   TagWord: array [Way] of TagSlot;
 
-  EntryState: enum { FREE, SEND, WAIT, READY, PARKED, ISSUED };
+  EntryState: enum { FREE, SEND, WAIT, READY, PARKED, POISON, ISSUED };
   MissEntry: record
     state: EntryState;
     miss: boolean;
     kind: Kind;
     line: Line;
     way: Way;
+    class: Class;
   end;
 
   -- Stage 0 to stage 1
@@ -77,6 +87,7 @@ type
     entry: Entry;
     value: Value;
     uncorrectable: boolean;
+    class: Class;
     claim: boolean;
     word: TagWord;
   end;
@@ -99,6 +110,10 @@ type
     forward: boolean;
     tag_write: boolean;
     word: TagWord;
+    count_down: boolean;
+    down_class: Class;
+    count_up: boolean;
+    up_class: Class;
   end;
 
   ResponseBuffer: record
@@ -134,6 +149,10 @@ var
   data_uncorrectable: array [Way] of boolean;
   lru: Way;
 
+  -- class table
+  mask: array [Class] of array [Way] of boolean;
+  count: array [Class] of Count;
+
   -- miss queue
   entry: array [Entry] of MissEntry;
   older: array [Entry] of array [Entry] of boolean;
@@ -171,6 +190,7 @@ begin
   undefine s.entry;
   undefine s.value;
   undefine s.uncorrectable;
+  undefine s.class;
   undefine s.word;
 end;
 
@@ -181,6 +201,10 @@ begin
   s.release_scrub := false;
   s.forward := false;
   s.tag_write := false;
+  s.count_down := false;
+  s.count_up := false;
+  undefine s.down_class;
+  undefine s.up_class;
   undefine s.way;
   undefine s.buffer;
   undefine s.line;
@@ -217,10 +241,16 @@ begin
   end;
 end;
 
+-- A way is eligible for a class when its mask has it and no miss holds it
+function Eligible(c: Class; w: Way): boolean;
+begin
+  return mask[c][w] & !Pending(w);
+end;
+
 function LineBusy(line: Line; replay: boolean; self: Entry): boolean;
 begin
   return exists f: Entry do
-    entry[f].state != FREE & entry[f].line = line
+    entry[f].state != FREE & entry[f].state != POISON & entry[f].line = line
     & (!replay | (f != self & older[f][self]))
   end;
 end;
@@ -286,6 +316,7 @@ begin
   undefine entry[e].kind;
   undefine entry[e].line;
   undefine entry[e].way;
+  undefine entry[e].class;
   for f: Entry do
     undefine older[e][f];
     undefine older[f][e];
@@ -354,14 +385,16 @@ begin
     end;
   end;
 
-  -- victim over ways that are not pending
+  -- victim over the ways of the class mask that are not pending
   victim_found := false;
-  if !Pending(lru) then
-    victim := lru;
-    victim_found := true;
-  elsif !Pending(1 - lru) then
-    victim := 1 - lru;
-    victim_found := true;
+  if s.kind = READ then
+    if Eligible(s.class, lru) then
+      victim := lru;
+      victim_found := true;
+    elsif Eligible(s.class, 1 - lru) then
+      victim := 1 - lru;
+      victim_found := true;
+    end;
   end;
 
   if replay then
@@ -382,11 +415,32 @@ begin
     entry[slot].miss := false;
     entry[slot].kind := s.kind;
     entry[slot].line := s.line;
+    if s.kind = READ then
+      entry[slot].class := s.class;
+    else
+      undefine entry[slot].class;
+    end;
     undefine entry[slot].way;
     if s.kind = WRITEBACK then
       writeback_offered := false;
     end;
 
+  elsif hit & s.kind = WRITEBACK & writeback_value = POISONED then
+    -- a poisoned writeback invalidates the line and goes on to memory
+    next.tag_write := true;
+    next.word := word;
+    next.word[hit_way].valid := false;
+    next.word[hit_way].dirty := false;
+    undefine next.word[hit_way].line;
+    undefine next.word[hit_way].owner;
+    next.count_down := true;
+    next.down_class := word[hit_way].owner;
+    next.forward := true;
+    writeback_offered := false;
+    if replay then
+      FreeEntry(slot);
+    end;
+
   elsif hit then
     lru := 1 - hit_way;
     next.way := hit_way;
@@ -424,6 +478,7 @@ begin
     entry[slot].kind := READ;
     entry[slot].line := s.line;
     entry[slot].way := victim;
+    entry[slot].class := s.class;
     if word[victim].valid & word[victim].dirty then
       entry[slot].state := WAIT;
       next.data := READ_VICTIM;
@@ -443,11 +498,24 @@ procedure DecideRefill(s: Stage1; word: TagWord; var next: Stage2);
 begin
   alias target: entry[s.entry] do
     assert target.state = WAIT & target.miss & target.line = s.line "refill matches no miss";
+    if s.value = POISONED then
+      -- a poisoned refill writes nothing and retires its miss
+      target.state := POISON;
+      WakeParked();
+      return;
+    end;
     next.tag_write := true;
     next.word := word;
+    if word[target.way].valid then
+      next.count_down := true;
+      next.down_class := word[target.way].owner;
+    end;
+    next.count_up := true;
+    next.up_class := target.class;
     next.word[target.way].valid := true;
     next.word[target.way].dirty := false;
     next.word[target.way].line := s.line;
+    next.word[target.way].owner := target.class;
     next.data := WRITE_REFILL;
     next.way := target.way;
     next.value := s.value;
@@ -465,6 +533,12 @@ begin
   if stage2.tag_write then
     tag := stage2.word;
   end;
+  if stage2.count_down then
+    count[stage2.down_class] := count[stage2.down_class] - 1;
+  end;
+  if stage2.count_up then
+    count[stage2.up_class] := count[stage2.up_class] + 1;
+  end;
 
   switch stage2.data
   case READ_RESPONSE:
@@ -568,22 +642,25 @@ begin
   request_count := request_count - 1;
 end;
 
-ruleset l: Line do
-
+ruleset l: Line; c: Class do
   rule "core sends read"
     core[l] != MODIFIED & reading[l] < READS_PER_LINE
     & request_count < REQUEST_SLOTS & ReadsOutstanding() < READS_OUTSTANDING
   ==>
   begin
     PushRequest(READ, l);
+    request[request_count - 1].class := c;
     reading[l] := reading[l] + 1;
   end;
+end;
+
+ruleset l: Line do
 
   rule "core modifies line"
     core[l] = CLEAN & reading[l] = 0
   ==>
   begin
-    latest[l] := 1 - latest[l];
+    latest[l] := latest[l] = 1 ? 0 : 1;
     core[l] := MODIFIED;
   end;
 
@@ -602,6 +679,17 @@ ruleset l: Line do
     core[l] := IDLE;
   end;
 
+  -- A copy with an uncorrectable error goes back with the poison bit, and
+  -- memory keeps the flag until clean data replaces it.
+  rule "core writes back poisoned line"
+    POISON_WRITEBACKS = 1 & core[l] = MODIFIED & request_count < REQUEST_SLOTS
+  ==>
+  begin
+    latest[l] := POISONED;
+    PushRequest(WRITEBACK, l);
+    core[l] := IDLE;
+  end;
+
 end;
 
 -- Memory controller, in order
@@ -707,6 +795,31 @@ ruleset e: Entry do
     PushMemory(true, entry[e].line, 0, e);
     entry[e].state := WAIT;
   end;
+
+  rule "injector writes poisoned response"
+    !writeback_forward & entry[e].state = POISON
+  ==>
+  begin
+    assert reading[entry[e].line] > 0 "poisoned response nobody asked for";
+    assert latest[entry[e].line] = POISONED "poisoned response for a clean line";
+    reading[entry[e].line] := reading[entry[e].line] - 1;
+    core[entry[e].line] := CLEAN;
+    FreeEntry(e);
+  end;
+end;
+
+-- Register port
+
+-- A write changes the whole mask at the end of a cycle. Toggling one bit
+-- at a time between two clocks reaches every mask that a write can set.
+ruleset c: Class; w: Way do
+  rule "register port writes class mask"
+    MASK_WRITES = 1
+    & (ZERO_MASK_IGNORED = 0 | exists v: Way do v != w & mask[c][v] end)
+  ==>
+  begin
+    mask[c][w] := !mask[c][w];
+  end;
 end;
 
 ruleset w: Way do
@@ -802,6 +915,9 @@ begin
         next1.line := entry[candidate].line;
         next1.entry := candidate;
         next1.claim := entry[candidate].kind = READ;
+        if entry[candidate].kind = READ then
+          next1.class := entry[candidate].class;
+        end;
         entry[candidate].state := ISSUED;
         issued := true;
       end;
@@ -818,6 +934,7 @@ begin
         next1.op := LOOKUP;
         next1.kind := READ;
         next1.line := request[0].line;
+        next1.class := request[0].class;
         next1.claim := true;
         PopRequest();
         issued := true;
@@ -898,10 +1015,17 @@ begin
     tag[w].valid := false;
     tag[w].dirty := false;
     undefine tag[w].line;
+    undefine tag[w].owner;
     data[w] := 0;
     data_uncorrectable[w] := false;
   end;
   lru := 0;
+  for c: Class do
+    for w: Way do
+      mask[c][w] := true;
+    end;
+    count[c] := 0;
+  end;
 
   for e: Entry do
     entry[e].state := FREE;
@@ -909,6 +1033,7 @@ begin
     undefine entry[e].kind;
     undefine entry[e].line;
     undefine entry[e].way;
+    undefine entry[e].class;
   end;
   undefine older;
 
@@ -971,3 +1096,25 @@ invariant "a valid clean line matches memory"
 
 liveness "every read can be answered"
   forall l: Line do reading[l] = 0 end;
+
+function ValidLines(c: Class): Count;
+var
+  lines: Count;
+begin
+  lines := 0;
+  for w: Way do
+    if tag[w].valid & tag[w].owner = c then
+      lines := lines + 1;
+    end;
+  end;
+  return lines;
+end;
+
+invariant "each count equals the valid lines of its class"
+  forall c: Class do count[c] = ValidLines(c) end;
+
+invariant "the slice holds no poisoned data"
+  forall w: Way do tag[w].valid -> data[w] != POISONED end;
+
+invariant "a mask of 0 is never stored"
+  ZERO_MASK_IGNORED = 0 | forall c: Class do exists w: Way do mask[c][w] end end;
