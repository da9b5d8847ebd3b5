diff -ruN a/rtl/cfg_registers.sv b/rtl/cfg_registers.sv
--- a/rtl/cfg_registers.sv
+++ b/rtl/cfg_registers.sv
@@ -20,6 +20,7 @@
   output logic [15:0] miss_timeout,
   output logic [5:0] memory_select,
   output logic [63:0] memory_node,
+  output logic [CLASSES-1:0][WAYS-1:0] class_mask,
 
   // Segment checker events
   input  logic array_error_valid,
@@ -52,7 +53,13 @@
   input  logic [31:0] head_error_address,
   input  logic timeout_valid,
   input  logic [31:0] timeout_address,
-  input  logic [LINKS-1:0] link_error
+  input  logic [LINKS-1:0] link_error,
+
+  // Class occupancy steps
+  input  logic count_up,
+  input  logic [CLASS_WIDTH-1:0] count_up_class,
+  input  logic count_down,
+  input  logic [CLASS_WIDTH-1:0] count_down_class
 );
 
   typedef enum logic [1:0] {
@@ -75,6 +82,9 @@
   logic [31:0] error_address;
   logic [31:0] error_syndrome;
   logic [4:0] link_status;
+  logic mask_write;
+  logic [CLASSES-1:0][OCCUPANCY_WIDTH-1:0] class_count;
+  logic [31:0] class_data;
 
   // Synchronize the request
   sync_cell u_request_sync (
@@ -157,8 +167,42 @@
     end
   end
 
-  // Select the read data. The class-of-service range reads 0 in this
-  // revision, with every other unused address.
+  // Write the class masks
+  // A write of 0 is ignored, because a read of a class with no way would
+  // park with nothing pending in its set to wake it.
+  assign mask_write = writing && access_address[7:4] == REG_CLASS_MASK_BASE[7:4] && |access_data[WAYS-1:0];
+
+  always_ff @(posedge clk) begin
+    for (int index = 0; index < CLASSES; index++) begin
+      if (!reset_n) begin
+        class_mask[index] <= '1;
+      end else if (mask_write && access_address[3:0] == 4'(index)) begin
+        class_mask[index] <= access_data[WAYS-1:0];
+      end
+    end
+  end
+
+  class_counters u_class_counters (
+    .clk(clk),
+    .reset_n(reset_n),
+    .count_up(count_up),
+    .count_up_class(count_up_class),
+    .count_down(count_down),
+    .count_down_class(count_down_class),
+    .count(class_count)
+  );
+
+  // Select the read data, the class ranges by the upper address bits
+  always_comb begin
+    if (access_address[7:4] == REG_CLASS_MASK_BASE[7:4]) begin
+      class_data = 32'(class_mask[access_address[3:0]]);
+    end else if (access_address[7:4] == REG_CLASS_COUNT_BASE[7:4]) begin
+      class_data = 32'(class_count[access_address[3:0]]);
+    end else begin
+      class_data = '0;
+    end
+  end
+
   always_comb begin
     case (access_address)
       REG_ID: read_data = TILE_ID;
@@ -173,7 +217,7 @@
       REG_ERROR_SYNDROME: read_data = error_syndrome;
       REG_SCRUB_DROPS: read_data = {24'd0, scrub_drop_count};
       REG_LINK_STATUS: read_data = {27'd0, link_status};
-      default: read_data = '0;
+      default: read_data = class_data;
     endcase
   end
 
diff -ruN a/rtl/class_counters.sv b/rtl/class_counters.sv
--- a/rtl/class_counters.sv
+++ b/rtl/class_counters.sv
@@ -0,0 +1,42 @@
+// Class occupancy counters
+
+module class_counters
+  import llc_pkg::*;
+(
+  input  logic clk,
+  input  logic reset_n,
+
+  // Tag writes from stage 2 of the tag pipeline
+  input  logic count_up,
+  input  logic [CLASS_WIDTH-1:0] count_up_class,
+  input  logic count_down,
+  input  logic [CLASS_WIDTH-1:0] count_down_class,
+
+  output logic [CLASSES-1:0][OCCUPANCY_WIDTH-1:0] count
+);
+
+  logic [CLASSES-1:0] up;
+  logic [CLASSES-1:0] down;
+
+  // Decode the classes of the two steps
+  // A refill that replaces a line of its own class steps one count both
+  // ways, which then keeps its value even at either end.
+  for (genvar index = 0; index < CLASSES; index++) begin : g_step
+    assign up[index] = count_up && count_up_class == CLASS_WIDTH'(index);
+    assign down[index] = count_down && count_down_class == CLASS_WIDTH'(index);
+  end
+
+  // Step each count, stopping at 0 and at the top
+  always_ff @(posedge clk) begin
+    for (int index = 0; index < CLASSES; index++) begin
+      if (!reset_n) begin
+        count[index] <= '0;
+      end else if (up[index] && !down[index] && count[index] != '1) begin
+        count[index] <= count[index] + 1'b1;
+      end else if (down[index] && !up[index] && count[index] != '0) begin
+        count[index] <= count[index] - 1'b1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/llc_pkg.sv b/rtl/llc_pkg.sv
--- a/rtl/llc_pkg.sv
+++ b/rtl/llc_pkg.sv
@@ -44,6 +44,7 @@
   localparam int NODE_WIDTH = 8;
   localparam int TXN_WIDTH = 8;
   localparam int CLASS_WIDTH = 4;
+  localparam int OCCUPANCY_WIDTH = 12;
 
   // Head flit fields, bit positions in the 144-bit flit
   localparam int HEAD_DEST0_LSB = 0;
diff -ruN a/rtl/llc_tile.sv b/rtl/llc_tile.sv
--- a/rtl/llc_tile.sv
+++ b/rtl/llc_tile.sv
@@ -239,6 +239,7 @@
   logic [15:0] miss_timeout;
   logic [5:0] memory_select;
   logic [63:0] memory_node;
+  logic [CLASSES-1:0][WAYS-1:0] class_mask;
 
   // Network interface to tag pipeline
   logic request_valid;
@@ -405,16 +406,19 @@
     .head_error_syndrome(head_error_syndrome)
   );
 
-  // Tag pipeline
-  logic [CLASS_WIDTH-1:0] lookup_class;
+  // Class occupancy steps
+  logic count_up;
+  logic [CLASS_WIDTH-1:0] count_up_class;
+  logic count_down;
+  logic [CLASS_WIDTH-1:0] count_down_class;
 
+  // Tag pipeline
   tag_pipeline u_tag_pipeline (
     .clk(clk),
     .reset_n(reset_n),
     .timeout_enable(timeout_enable),
     .miss_timeout(miss_timeout),
-    .way_mask({WAYS{1'b1}}),
-    .lookup_class(lookup_class),
+    .class_mask(class_mask),
     .request_valid(request_valid),
     .request_writeback(request_writeback),
     .request_address(request_address),
@@ -474,7 +478,11 @@
     .tag_error_hard(tag_error_hard),
     .tag_error_way(tag_error_way),
     .tag_error_set(tag_error_set),
-    .tag_error_syndrome(tag_error_syndrome)
+    .tag_error_syndrome(tag_error_syndrome),
+    .count_up(count_up),
+    .count_up_class(count_up_class),
+    .count_down(count_down),
+    .count_down_class(count_down_class)
   );
 
   // Data bank
@@ -567,6 +575,7 @@
     .miss_timeout(miss_timeout),
     .memory_select(memory_select),
     .memory_node(memory_node),
+    .class_mask(class_mask),
     .array_error_valid(array_error_valid),
     .array_error_kind(array_error_kind),
     .array_error_segment(array_error_segment),
@@ -595,7 +604,11 @@
     .head_error_address(head_error_address),
     .timeout_valid(timeout_valid),
     .timeout_address(timeout_address),
-    .link_error(link_error)
+    .link_error(link_error),
+    .count_up(count_up),
+    .count_up_class(count_up_class),
+    .count_down(count_down),
+    .count_down_class(count_down_class)
   );
 
   // Scan outputs stay low until the chains are stitched
diff -ruN a/rtl/miss_queue.sv b/rtl/miss_queue.sv
--- a/rtl/miss_queue.sv
+++ b/rtl/miss_queue.sv
@@ -28,6 +28,7 @@
   output logic [SET_WIDTH-1:0] read_set,
   output logic [TAG_WIDTH-1:0] read_tag,
   output logic [2:0] read_way,
+  output logic [CLASS_WIDTH-1:0] read_class,
 
   // Entry write port (end of stage 1)
   input  logic write_valid,
@@ -312,6 +313,7 @@
   assign read_set = set[read_index];
   assign read_tag = tag[read_index];
   assign read_way = way[read_index];
+  assign read_class = class_of_service[read_index];
 
   // Pick the oldest refilled miss, else the oldest ready entry
   always_comb begin
diff -ruN a/rtl/tag_pipeline.sv b/rtl/tag_pipeline.sv
--- a/rtl/tag_pipeline.sv
+++ b/rtl/tag_pipeline.sv
@@ -9,8 +9,7 @@
   // Configuration
   input  logic timeout_enable,
   input  logic [15:0] miss_timeout,
-  input  logic [WAYS-1:0] way_mask,
-  output logic [CLASS_WIDTH-1:0] lookup_class,
+  input  logic [CLASSES-1:0][WAYS-1:0] class_mask,
 
   // Requests from the network interface
   input  logic request_valid,
@@ -90,7 +89,13 @@
   output logic tag_error_hard,
   output logic [2:0] tag_error_way,
   output logic [SET_WIDTH-1:0] tag_error_set,
-  output logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome
+  output logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome,
+
+  // Class occupancy steps, with the tag write of stage 2
+  output logic count_up,
+  output logic [CLASS_WIDTH-1:0] count_up_class,
+  output logic count_down,
+  output logic [CLASS_WIDTH-1:0] count_down_class
 );
 
   localparam int MACROS = WAYS / 2;
@@ -154,11 +159,9 @@
   logic [LA_WIDTH-1:0] s1_kept_address;
   logic [NODE_WIDTH-1:0] s1_kept_source;
   logic [TXN_WIDTH-1:0] s1_kept_txn;
-  logic [CLASS_WIDTH-1:0] s1_kept_class;
   logic [LA_WIDTH-1:0] last_address;
   logic [NODE_WIDTH-1:0] last_source;
   logic [TXN_WIDTH-1:0] last_txn;
-  logic [CLASS_WIDTH-1:0] last_class;
   logic s1_claim;
   logic s1_held;
 
@@ -196,6 +199,11 @@
   logic [TXN_WIDTH-1:0] s2_job_txn;
   logic [LA_WIDTH-1:0] s2_job_read_address;
   logic [TXN_WIDTH-1:0] s2_job_read_txn;
+  logic s2_count_up;
+  logic [CLASS_WIDTH-1:0] s2_up_class;
+  logic s2_count_down;
+  logic [CLASS_WIDTH-1:0] s2_replaced_owner;
+  logic [CLASS_WIDTH-1:0] cleared_owner;
 
   // Stage 3 registers
   logic s3_read;
@@ -232,6 +240,7 @@
   logic [SET_WIDTH-1:0] read_set;
   logic [TAG_WIDTH-1:0] read_tag;
   logic [2:0] read_way;
+  logic [CLASS_WIDTH-1:0] read_class;
   logic write_valid;
   logic [2:0] write_state;
   logic write_new;
@@ -253,6 +262,7 @@
   logic victim_found;
   logic touch;
   logic [2:0] touch_way;
+  logic [WAYS-1:0] lookup_mask;
 
   // Stage 0 issue
   logic tag_port_busy;
@@ -315,6 +325,11 @@
   logic [1:0] buffer_open;
   logic buffer_choice;
   logic [2:0] entry_index;
+  logic [WAYS-1:0] refill_ways;
+  logic [CLASS_WIDTH-1:0] replaced_owner;
+  logic replaced_valid;
+  logic refill_write;
+  logic poison_clear;
 
   // Stage 1 decision
   logic [CODEWORD_WIDTH-1:0] refill_codeword;
@@ -466,13 +481,11 @@
     s1_kept_address <= last_address;
     s1_kept_source <= last_source;
     s1_kept_txn <= last_txn;
-    s1_kept_class <= last_class;
   end
 
   assign last_address = s1_address_loaded ? s1_address : s1_kept_address;
   assign last_source = s1_fields_loaded ? s1_source : s1_kept_source;
   assign last_txn = s1_fields_loaded ? s1_txn : s1_kept_txn;
-  assign last_class = s1_fields_loaded ? s1_class : s1_kept_class;
 
   // Read the set in stage 1
   // A stage 1 lookup read its macros before the stage 2 write of the same
@@ -550,6 +563,7 @@
   assign hit_first = hit_ways & ~(hit_ways - WAYS'(1));
   assign hit_macro = MACROS'(1) << hit_way[2:1];
   assign refill_macro = MACROS'(1) << read_way[2:1];
+  assign refill_ways = WAYS'(1) << read_way;
 
   always_comb begin
     hit_dirty = 1'b0;
@@ -564,6 +578,18 @@
     end
   end
 
+  // Take the owner of the slot that a refill replaces, as corrected
+  always_comb begin
+    replaced_owner = '0;
+    replaced_valid = 1'b0;
+    for (int way = 0; way < WAYS; way++) begin
+      if (refill_ways[way]) begin
+        replaced_owner = replaced_owner | slot_corrected[way][TAG_SPARE_LSB +: CLASS_WIDTH];
+        replaced_valid = replaced_valid | (slot_corrected[way][TAG_VALID_BIT] && !slot_fatal[way]);
+      end
+    end
+  end
+
   assign victim_dirty = victim_slot[TAG_VALID_BIT] && victim_slot[TAG_DIRTY_BIT];
   assign victim_address = {victim_slot[TAG_WIDTH-1:SET_LSB], s1_set, victim_slot[SET_LSB-1:0]};
 
@@ -580,7 +606,6 @@
   assign park = line_busy || |(hit_ways & pending_ways) || (!hit && !s1_writeback && !victim_found);
   assign refill_match = read_state == MISS_WAIT && read_generation == s1_generation
                         && read_set == s1_set && read_tag == s1_tag;
-  assign lookup_class = last_class;
 
   // Cancel the scrub's rewrite and verify after a newer write to its line,
   // or when its reread could not be corrected
@@ -592,8 +617,13 @@
   assign buffer_open = buffer_free & ~(s2_load ? (2'b01 << s2_buffer) : 2'b00);
   assign buffer_choice = !buffer_open[0];
 
-  // Encode the refill's slot
-  assign refill_codeword = {tag_check({4'b0000, 1'b0, 1'b1, s1_tag}), 4'b0000, 1'b0, 1'b1, s1_tag};
+  // Encode the refill's slot, owned by the class of its miss
+  assign refill_codeword = {tag_check({read_class, 1'b0, 1'b1, s1_tag}), read_class, 1'b0, 1'b1, s1_tag};
+
+  // Select the class mask in stage 1
+  // The class register and the masks are flops, so the select settles
+  // beside the miss queue search and meets the pending ways ahead of the walk.
+  assign lookup_mask = class_mask[s1_class];
 
   // Decide the operation in stage 1 as if no slot had a tag error
   always_comb begin
@@ -748,6 +778,10 @@
   assign touch = normal_touch && !tag_error;
   assign touch_way = normal_touch_way;
 
+  // Step the counts at the refill's write and the poisoned writeback's clear
+  assign refill_write = s1_op == OP_REFILL && refill_match && !s1_poison;
+  assign poison_clear = lookup && !park && hit && poisoned_writeback && !tag_error;
+
   miss_queue u_miss_queue (
     .clk(clk),
     .reset_n(reset_n),
@@ -768,6 +802,7 @@
     .read_set(read_set),
     .read_tag(read_tag),
     .read_way(read_way),
+    .read_class(read_class),
     .write_valid(write_valid),
     .write_repair(tag_error),
     .write_refill(s1_op == OP_REFILL && refill_match),
@@ -820,7 +855,7 @@
     .read_request(!refill_issue && !replay_issue),
     .set(s1_set),
     .clear_set(sweep_set),
-    .eligible(~pending_ways & way_mask),
+    .eligible(~pending_ways & lookup_mask),
     .victim(victim),
     .victim_select(victim_select),
     .victim_found(victim_found),
@@ -842,6 +877,8 @@
       s2_tag_write <= 1'b0;
       s2_job_valid <= 1'b0;
       s2_repair <= 1'b0;
+      s2_count_up <= 1'b0;
+      s2_count_down <= 1'b0;
       tag_error_valid <= 1'b0;
     end else begin
       s2_read <= n_read;
@@ -854,6 +891,8 @@
       s2_tag_write <= |n_tag_enable;
       s2_job_valid <= n_job_valid;
       s2_repair <= repair;
+      s2_count_up <= refill_write;
+      s2_count_down <= refill_write ? replaced_valid : poison_clear;
       tag_error_valid <= n_tag_error || |slot_hard;
     end
   end
@@ -887,6 +926,8 @@
     end
     s2_held <= s1_held;
     s2_entry <= entry_index;
+    s2_up_class <= read_class;
+    s2_replaced_owner <= replaced_owner;
   end
 
   // Finish the tag words in stage 2
@@ -967,6 +1008,22 @@
   assign job_txn = s2_job_txn;
   assign job_read_address = s2_job_read_address;
   assign job_read_txn = s2_job_read_txn;
+  // Take the owner of a poisoned writeback's hit from its registered slot
+  // The hit way settles late in stage 1, so its owner is selected here from
+  // the flip select, the lowest way first as for the dirty bit.
+  always_comb begin
+    cleared_owner = '0;
+    for (int way = WAYS - 1; way >= 0; way--) begin
+      if (s2_slot_flip[way]) begin
+        cleared_owner = s2_slot_word[way][TAG_SPARE_LSB +: CLASS_WIDTH];
+      end
+    end
+  end
+
+  assign count_up = s2_count_up;
+  assign count_up_class = s2_up_class;
+  assign count_down = s2_count_down;
+  assign count_down_class = s2_count_up ? s2_replaced_owner : cleared_owner;
 
   // Load stage 3 with the read data
   always_ff @(posedge clk) begin
