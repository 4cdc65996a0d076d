Write age ECO, RTL changes.

Every write on its way to a bank gets a 4-bit age {port, count}. Each bank's
queue keeps an FP and an SFU count (fp_count, sfu_count), stores the age
beside each entry tag (entry_age) and registers the age of the write that
it may put on its bank bus (bus_age). The issue stage gives each waiting
slot the age of the newest matching write (allocate_age) and no longer holds
an operation in the issue register for two matching writes. Each collector
slot keeps the expected age (expected_age) and reads its bank's bus age
through its registered bank select. In the bank-bus cycle the slot_block
signal, waiting and the two ages unequal, gates the slot clock-gate enable
in every slice, and a slot that loads takes no further capture. Apply with
patch -p1 from the repository root.

diff --git a/rtl/malmesbury_oc.sv b/rtl/malmesbury_oc.sv
index cf4a978..dc4ba89 100644
--- a/rtl/malmesbury_oc.sv
+++ b/rtl/malmesbury_oc.sv
@@ -246,10 +246,15 @@ module malmesbury_oc
   // ==========================================================================
   logic [BANKS-1:0][ENTRIES-1:0][1:0]           entry_state;
   logic [BANKS-1:0][ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag;
+  logic [BANKS-1:0][ENTRIES-1:0][AGE_WIDTH-1:0] entry_age;
+  logic [BANKS-1:0]                             older_entry;
+  logic [BANKS-1:0][COUNT_WIDTH-1:0]            fp_count;
+  logic [BANKS-1:0][COUNT_WIDTH-1:0]            sfu_count;
   logic [BANKS-1:0]                             candidate_valid;
   logic [BANKS-1:0]                             candidate_entry;
   logic [BANKS-1:0]                             candidate_direct;
   logic [BANKS-1:0][TAG_WIDTH-1:0]              candidate_tag;
+  logic [BANKS-1:0][AGE_WIDTH-1:0]              bus_age;
   logic [BANKS-1:0][WAIT_WIDTH-1:0]             candidate_wait;
   logic [BANKS-1:0][1:0]                        present_count;
   logic [BANKS-1:0]                             write_forced;
@@ -283,10 +288,15 @@ module malmesbury_oc
       .write_grant       (write_grant[b]),
       .entry_state       (entry_state[b]),
       .entry_tag         (entry_tag[b]),
+      .entry_age         (entry_age[b]),
+      .older_entry       (older_entry[b]),
+      .fp_count          (fp_count[b]),
+      .sfu_count         (sfu_count[b]),
       .candidate_valid   (candidate_valid[b]),
       .candidate_entry   (candidate_entry[b]),
       .candidate_direct  (candidate_direct[b]),
       .candidate_tag     (candidate_tag[b]),
+      .bus_age           (bus_age[b]),
       .candidate_wait    (candidate_wait[b]),
       .present_count     (present_count[b]),
       .write_forced      (write_forced[b]),
@@ -348,6 +358,7 @@ module malmesbury_oc
   logic [SLOTS-1:0]                                allocate_used;
   logic [SLOTS-1:0]                                allocate_waiting;
   logic [SLOTS-1:0]                                allocate_capture;
+  logic [SLOTS-1:0][AGE_WIDTH-1:0]                 allocate_age;
   logic [COLLECTORS-1:0]                           releasing;
   logic [COLLECTORS-1:0]                           reusable;
   logic [COLLECTORS-1:0]                           busy;
@@ -363,6 +374,7 @@ module malmesbury_oc
   logic [COLLECTORS-1:0][SLOTS-1:0][TAG_WIDTH-1:0] slot_tag;
   logic [COLLECTORS-1:0][SLOTS-1:0]                slot_load_next;
   logic [COLLECTORS-1:0][SLOTS-1:0][BANKS-1:0]     slot_bank_next;
+  logic [COLLECTORS-1:0][SLOTS-1:0]                slot_block;
 
   oc_issue #(.COLLECTORS(COLLECTORS)) u_issue (
     .clk              (clk),
@@ -373,19 +385,25 @@ module malmesbury_oc
     .coll_en          (coll_en),
     .busy             (busy),
     .releasing        (reusable),
-    .port_valid       (|port_due),
+    .port_due         (port_due),
     .port_reg         (port_reg),
     .port_grant       (port_grant),
     .skid_valid       (skid_valid),
     .skid_reg         (skid_reg),
+    .skid_bank        (skid_bank),
     .entry_state      (entry_state),
     .entry_tag        (entry_tag),
+    .entry_age        (entry_age),
+    .older_entry      (older_entry),
+    .fp_count         (fp_count),
+    .sfu_count        (sfu_count),
     .capture_grant    (capture_grant),
     .allocate         (allocate),
     .allocate_op      (allocate_op),
     .allocate_used    (allocate_used),
     .allocate_waiting (allocate_waiting),
     .allocate_capture (allocate_capture),
+    .allocate_age     (allocate_age),
     .older            (older)
   );
 
@@ -408,12 +426,14 @@ module malmesbury_oc
       .allocate_used     (allocate_used),
       .allocate_waiting  (allocate_waiting),
       .allocate_capture  (allocate_capture),
+      .allocate_age      (allocate_age),
       .release_now       (releasing[c]),
       .read_grant        (collector_grant),
       .write_grant_entry (capture_grant),
       .entry_tag         (entry_tag),
       .port_grant        (port_grant),
       .port_reg          (port_reg),
+      .bus_age           (bus_age),
       .busy              (busy[c]),
       .ready             (ready[c]),
       .unit              (unit[c]),
@@ -428,7 +448,8 @@ module malmesbury_oc
       .pending           (pending[c]),
       .slot_tag          (slot_tag[c]),
       .slot_load_next    (slot_load_next[c]),
-      .slot_bank_next    (slot_bank_next[c])
+      .slot_bank_next    (slot_bank_next[c]),
+      .slot_block        (slot_block[c])
     );
   end
 
@@ -545,6 +566,7 @@ module malmesbury_oc
       .bus_entry_next  (candidate_entry),
       .slot_load_next  (slot_load_next),
       .slot_bank_next  (slot_bank_next),
+      .slot_block      (slot_block),
       .fp_load         (fp_load),
       .fp_select       (fp_select),
       .sfu_load        (sfu_load),
diff --git a/rtl/oc_collector.sv b/rtl/oc_collector.sv
index 53cca7a..a28df3f 100644
--- a/rtl/oc_collector.sv
+++ b/rtl/oc_collector.sv
@@ -13,6 +13,7 @@ module oc_collector
   input  logic [SLOTS-1:0]                           allocate_used,
   input  logic [SLOTS-1:0]                           allocate_waiting,
   input  logic [SLOTS-1:0]                           allocate_capture,
+  input  logic [SLOTS-1:0][AGE_WIDTH-1:0]            allocate_age,
   input  logic                                       release_now,
 
   input  logic [BANKS-1:0]                           read_grant,
@@ -20,6 +21,7 @@ module oc_collector
   input  logic [BANKS-1:0][ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag,
   input  logic                                       port_grant,
   input  logic [TAG_WIDTH-1:0]                       port_reg,
+  input  logic [BANKS-1:0][AGE_WIDTH-1:0]            bus_age,
 
   output logic                                       busy,
   output logic                                       ready,
@@ -37,7 +39,8 @@ module oc_collector
   output logic [SLOTS-1:0]                           pending,
   output logic [SLOTS-1:0][TAG_WIDTH-1:0]            slot_tag,
   output logic [SLOTS-1:0]                           slot_load_next,
-  output logic [SLOTS-1:0][BANKS-1:0]                slot_bank_next
+  output logic [SLOTS-1:0][BANKS-1:0]                slot_bank_next,
+  output logic [SLOTS-1:0]                           slot_block
 );
 
   logic [SLOTS-1:0]                 loaded;
@@ -46,6 +49,7 @@ module oc_collector
   logic [SLOTS-1:0][REG_WIDTH-1:0]  source;
   logic [SLOTS-1:0][BANKS-1:0]      slot_bank;
   logic [SLOTS-1:0][SLOTS-1:0]      same_register;
+  logic [SLOTS-1:0][AGE_WIDTH-1:0]  expected_age;
 
   // --------------------------------------------------------------------------
   // Sources of the new operation
@@ -105,6 +109,28 @@ module oc_collector
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Age compare in the bank-bus cycle
+  // --------------------------------------------------------------------------
+  // A waiting slot loads only the write that carries its expected age. The
+  // compare reads registers alone and ends at the slot clock gates, so the
+  // read path from the macro gets no cell. A slot that loads in this cycle
+  // is no longer waiting for the capture decision, so a later write of its
+  // register cannot overwrite it.
+  logic [SLOTS-1:0]                 still_waiting;
+  logic [SLOTS-1:0][AGE_WIDTH-1:0]  slot_bus_age;
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_bus_age[s] = '0;
+      for (int b = 0; b < BANKS; b++) begin
+        slot_bus_age[s] |= slot_bank[s][b] ? bus_age[b] : '0;
+      end
+      slot_block[s]    = waiting[s] && expected_age[s] != slot_bus_age[s];
+      still_waiting[s] = waiting[s] && !(loading[s] && !slot_block[s]);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Slot loads of the next cycle
   // --------------------------------------------------------------------------
@@ -129,7 +155,7 @@ module oc_collector
           end
         end
       end
-      capture[s] = capture[s] && waiting[s];
+      capture[s] = capture[s] && still_waiting[s];
     end
   end
 
@@ -143,7 +169,7 @@ module oc_collector
   logic [SLOTS-1:0] loaded_next;
 
   assign used_next   = allocate ? allocate_used : (release_now ? '0 : used);
-  assign loaded_next = allocate ? '0 : (loaded | loading);
+  assign loaded_next = allocate ? '0 : (loaded | (loading & ~slot_block));
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -158,7 +184,7 @@ module oc_collector
       ready   <= (allocate || (busy && !release_now)) && &(~used_next | loaded_next);
       used    <= used_next;
       loaded  <= loaded_next;
-      waiting <= allocate ? (allocate_waiting & ~allocate_capture) : (waiting & ~capture);
+      waiting <= allocate ? allocate_waiting : still_waiting;
       loading <= slot_load_next;
     end
   end
@@ -174,6 +200,7 @@ module oc_collector
       source        <= allocate_source;
       slot_bank     <= allocate_bank;
       same_register <= allocate_same;
+      expected_age  <= allocate_age;
     end
   end
 
diff --git a/rtl/oc_issue.sv b/rtl/oc_issue.sv
index 268f2f3..191493e 100644
--- a/rtl/oc_issue.sv
+++ b/rtl/oc_issue.sv
@@ -18,13 +18,18 @@ module oc_issue
   input  logic [COLLECTORS-1:0]                        busy,
   input  logic [COLLECTORS-1:0]                        releasing,
 
-  input  logic                                         port_valid,
+  input  logic [BANKS-1:0]                             port_due,
   input  logic [TAG_WIDTH-1:0]                         port_reg,
   input  logic                                         port_grant,
   input  logic                                         skid_valid,
   input  logic [TAG_WIDTH-1:0]                         skid_reg,
+  input  logic [BANKS-1:0]                             skid_bank,
   input  logic [BANKS-1:0][ENTRIES-1:0][1:0]           entry_state,
   input  logic [BANKS-1:0][ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag,
+  input  logic [BANKS-1:0][ENTRIES-1:0][AGE_WIDTH-1:0] entry_age,
+  input  logic [BANKS-1:0]                             older_entry,
+  input  logic [BANKS-1:0][COUNT_WIDTH-1:0]            fp_count,
+  input  logic [BANKS-1:0][COUNT_WIDTH-1:0]            sfu_count,
   input  logic [BANKS-1:0][ENTRIES-1:0]                capture_grant,
 
   output logic [COLLECTORS-1:0]                        allocate,
@@ -32,6 +37,7 @@ module oc_issue
   output logic [SLOTS-1:0]                             allocate_used,
   output logic [SLOTS-1:0]                             allocate_waiting,
   output logic [SLOTS-1:0]                             allocate_capture,
+  output logic [SLOTS-1:0][AGE_WIDTH-1:0]              allocate_age,
 
   output logic [COLLECTORS-1:0][COLLECTORS-1:0]        older
 );
@@ -107,38 +113,69 @@ module oc_issue
   // register, the skid buffer and filled entries. The entry that the port
   // register takes is not filled yet, and entries in their bus cycle are
   // already written.
-  logic [SLOTS-1:0] match_any;
-  logic [SLOTS-1:0] match_several;
-  logic [SLOTS-1:0] match_granted;
+  logic [SLOTS-1:0]                         port_hit;
+  logic [SLOTS-1:0]                         skid_hit;
+  logic [SLOTS-1:0][BANKS-1:0][ENTRIES-1:0] entry_hit;
+  logic [SLOTS-1:0]                         match_any;
+  logic [SLOTS-1:0]                         match_granted;
 
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
       logic [TAG_WIDTH-1:0] tag;
-      logic                 seen;
-      logic                 seen_twice;
-      logic                 hit;
 
-      tag        = {warp, source[s]};
-      hit        = port_valid && port_reg == tag;
-      seen       = hit;
-      seen_twice = 1'b0;
-      match_granted[s] = hit && port_grant;
-
-      hit        = skid_valid && skid_reg == tag;
-      seen_twice = seen_twice || (seen && hit);
-      seen       = seen || hit;
+      tag              = {warp, source[s]};
+      port_hit[s]      = |port_due && port_reg == tag;
+      skid_hit[s]      = skid_valid && skid_reg == tag;
+      match_any[s]     = port_hit[s] || skid_hit[s];
+      match_granted[s] = port_hit[s] && port_grant;
 
       for (int b = 0; b < BANKS; b++) begin
         for (int e = 0; e < ENTRIES; e++) begin
-          hit        = entry_state[b][e] == ENTRY_FILLED && entry_tag[b][e] == tag;
-          seen_twice = seen_twice || (seen && hit);
-          seen       = seen || hit;
-          match_granted[s] = match_granted[s] || (hit && capture_grant[b][e]);
+          entry_hit[s][b][e] = entry_state[b][e] == ENTRY_FILLED && entry_tag[b][e] == tag;
+          match_any[s]       = match_any[s] || entry_hit[s][b][e];
+          match_granted[s]   = match_granted[s] || (entry_hit[s][b][e] && capture_grant[b][e]);
         end
       end
 
-      match_any[s]     = seen && used[s];
-      match_several[s] = seen_twice && used[s];
+      match_any[s] = match_any[s] && used[s];
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Age of the newest matching write
+  // --------------------------------------------------------------------------
+  // The skid buffer's write comes first, then the FP port register's, then
+  // the later of two matching entries. The skid buffer takes its entry after
+  // the port register's, also when both hold one register after an FP
+  // result that arrived under another register.
+  logic [AGE_WIDTH-1:0] port_age;
+  logic [AGE_WIDTH-1:0] skid_age;
+
+  always_comb begin
+    port_age = '0;
+    skid_age = '0;
+    for (int b = 0; b < BANKS; b++) begin
+      port_age |= port_due[b] ? {1'b0, fp_count[b]} : '0;
+      skid_age |= skid_bank[b] ? {1'b1, sfu_count[b]} : '0;
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      allocate_age[s] = '0;
+      for (int b = 0; b < BANKS; b++) begin
+        for (int e = 0; e < ENTRIES; e++) begin
+          if (entry_hit[s][b][e] && (!entry_hit[s][b][1-e] || older_entry[b] != 1'(e))) begin
+            allocate_age[s] = entry_age[b][e];
+          end
+        end
+      end
+      if (port_hit[s]) begin
+        allocate_age[s] = port_age;
+      end
+      if (skid_hit[s]) begin
+        allocate_age[s] = skid_age;
+      end
     end
   end
 
@@ -161,7 +198,7 @@ module oc_issue
     end
   end
 
-  assign go  = head_valid && |free && !(|match_several);
+  assign go  = head_valid && |free;
   assign pop = go;
 
   assign allocate         = go ? chosen : '0;
diff --git a/rtl/oc_pkg.sv b/rtl/oc_pkg.sv
index 1823324..a991504 100644
--- a/rtl/oc_pkg.sv
+++ b/rtl/oc_pkg.sv
@@ -22,6 +22,8 @@ package oc_pkg;
   localparam int OPCODE_WIDTH = 8;
   localparam int MODIFIER_WIDTH = 14;
   localparam int WAIT_WIDTH   = 4;
+  localparam int AGE_WIDTH    = 4;
+  localparam int COUNT_WIDTH  = 3;
 
   // ------------------------------------------------------------------------
   // FP pipe
diff --git a/rtl/oc_slice.sv b/rtl/oc_slice.sv
index 59ac3a1..e62c175 100644
--- a/rtl/oc_slice.sv
+++ b/rtl/oc_slice.sv
@@ -32,6 +32,7 @@ module oc_slice
   // Collector slots
   input  logic [COLLECTORS-1:0][SLOTS-1:0]              slot_load_next,
   input  logic [COLLECTORS-1:0][SLOTS-1:0][BANKS-1:0]   slot_bank_next,
+  input  logic [COLLECTORS-1:0][SLOTS-1:0]              slot_block,
 
   // Dispatch
   input  logic                                          fp_load,
@@ -132,6 +133,7 @@ module oc_slice
   for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
     for (genvar s = 0; s < SLOTS; s++) begin : g_slot
       logic                   slot_load;
+      logic                   slot_enable;
       logic [BANKS-1:0]       slot_bank;
       logic                   slot_clk;
       logic [SLICE_WIDTH-1:0] slot_in;
@@ -147,9 +149,12 @@ module oc_slice
         end
       end
 
+      // A waiting slot does not load a write of another age
+      assign slot_enable = slot_load && !slot_block[c][s];
+
       oc_clock_gate u_slot_gate (
         .clk         (clk),
-        .enable      (slot_load),
+        .enable      (slot_enable),
         .test_enable (scan_en),
         .gated_clk   (slot_clk)
       );
diff --git a/rtl/oc_wb_queue.sv b/rtl/oc_wb_queue.sv
index 29f4be5..ee00d21 100644
--- a/rtl/oc_wb_queue.sv
+++ b/rtl/oc_wb_queue.sv
@@ -19,11 +19,16 @@ module oc_wb_queue
 
   output logic [ENTRIES-1:0][1:0]            entry_state,
   output logic [ENTRIES-1:0][TAG_WIDTH-1:0]  entry_tag,
+  output logic [ENTRIES-1:0][AGE_WIDTH-1:0]  entry_age,
+  output logic                               older_entry,
+  output logic [COUNT_WIDTH-1:0]             fp_count,
+  output logic [COUNT_WIDTH-1:0]             sfu_count,
 
   output logic                               candidate_valid,
   output logic                               candidate_entry,
   output logic                               candidate_direct,
   output logic [TAG_WIDTH-1:0]               candidate_tag,
+  output logic [AGE_WIDTH-1:0]               bus_age,
   output logic [WAIT_WIDTH-1:0]              candidate_wait,
   output logic [1:0]                         present_count,
   output logic                               write_forced,
@@ -36,7 +41,7 @@ module oc_wb_queue
 );
 
   logic [ENTRIES-1:0][WAIT_WIDTH-1:0] entry_wait;
-  logic                               older_entry;
+  logic [AGE_WIDTH-1:0]               candidate_age;
 
   // --------------------------------------------------------------------------
   // Allocator, FP port register first
@@ -82,6 +87,18 @@ module oc_wb_queue
   assign entry_load      = fill | skid_fill;
   assign entry_from_skid = skid_fill;
 
+  // --------------------------------------------------------------------------
+  // Write ages
+  // --------------------------------------------------------------------------
+  // A result takes the count of its port when it takes its entry. The SFU
+  // count cannot move while the skid buffer holds a result of this bank,
+  // so that result keeps one age while it waits.
+  logic [AGE_WIDTH-1:0] port_age;
+  logic [AGE_WIDTH-1:0] skid_age;
+
+  assign port_age = {1'b0, fp_count};
+  assign skid_age = {1'b1, sfu_count};
+
   // --------------------------------------------------------------------------
   // Write candidate
   // --------------------------------------------------------------------------
@@ -93,6 +110,7 @@ module oc_wb_queue
   assign candidate_direct = port_due && !(|filled);
   assign candidate_valid  = |filled || port_due;
   assign candidate_tag    = candidate_direct ? port_reg : entry_tag[candidate_entry];
+  assign candidate_age    = candidate_direct ? port_age : entry_age[candidate_entry];
   assign candidate_wait   = candidate_direct ? '0 : entry_wait[candidate_entry];
   assign present_count    = 2'(filled[0]) + 2'(filled[1]) + 2'(port_due);
 
@@ -137,8 +155,16 @@ module oc_wb_queue
       entry_state <= '0;
       entry_wait  <= '0;
       older_entry <= 1'b0;
+      fp_count    <= '0;
+      sfu_count   <= '0;
     end else begin
       entry_state <= state_next;
+      if (port_due) begin
+        fp_count <= fp_count + 1'b1;
+      end
+      if (skid_take) begin
+        sfu_count <= sfu_count + 1'b1;
+      end
       for (int e = 0; e < ENTRIES; e++) begin
         if (skid_fill[e]) begin
           entry_wait[e] <= '0;
@@ -162,10 +188,20 @@ module oc_wb_queue
     for (int e = 0; e < ENTRIES; e++) begin
       if (skid_fill[e]) begin
         entry_tag[e] <= skid_reg;
+        entry_age[e] <= skid_age;
       end else if (fill[e]) begin
         entry_tag[e] <= port_reg;
+        entry_age[e] <= port_age;
       end
     end
   end
 
+  // Age of the write on the bank bus: the candidate's age, registered in
+  // the cycle in which the bank may grant it. The slots compare it in the
+  // bank-bus cycle through their registered bank selects, so no age is
+  // loaded into a slot at allocation.
+  always_ff @(posedge clk) begin
+    bus_age <= candidate_age;
+  end
+
 endmodule
