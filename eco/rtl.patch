diff -Naur a/rtl/bank/mshr_bank.sv b/rtl/bank/mshr_bank.sv
--- a/rtl/bank/mshr_bank.sv
+++ b/rtl/bank/mshr_bank.sv
@@ -96,6 +96,7 @@
   logic [1:0]                           retire;
   logic [1:0][ENTRY_BITS-1:0]           retire_entry;
   logic                                 sequencer_empty;
+  logic                                 final_row_waiting;
 
   // Register the reset and the subentry limit
   always_ff @(posedge clk) begin
@@ -149,6 +150,7 @@
     .fill_done_entry        (fill_done_entry),
     .retire                 (retire),
     .retire_entry           (retire_entry),
+    .final_row_waiting      (final_row_waiting),
     .entry_valid            (entry_valid),
     .entry_waiting          (entry_waiting),
     .entry_count            (entry_count),
@@ -260,6 +262,8 @@
     .subentry_read         (subentry_read),
     .subentry_read_address (subentry_read_address),
     .subentry_read_data    (subentry_read_data),
+    .subentry_write        (subentry_write),
+    .subentry_write_entry  (subentry_write_address[SUBENTRY_ROW_ADDRESS_BITS-1:ROW_BITS]),
     .drain_valid           (drain_valid),
     .drain_pe              (drain_pe),
     .drain_tag             (drain_tag),
@@ -269,6 +273,7 @@
     .drain_credit          (drain_credit),
     .retire                (retire),
     .retire_entry          (retire_entry),
+    .final_row_waiting     (final_row_waiting),
     .empty                 (sequencer_empty)
   );
 
diff -Naur a/rtl/bank/mshr_lookup.sv b/rtl/bank/mshr_lookup.sv
--- a/rtl/bank/mshr_lookup.sv
+++ b/rtl/bank/mshr_lookup.sv
@@ -32,6 +32,7 @@
   input  logic [ENTRY_BITS-1:0]                   fill_done_entry,
   input  logic [1:0]                              retire,
   input  logic [1:0][ENTRY_BITS-1:0]              retire_entry,
+  input  logic                                    final_row_waiting,
 
   output logic [ENTRIES-1:0]                      entry_valid,
   output logic [ENTRIES-1:0]                      entry_waiting,
@@ -111,6 +112,7 @@
   logic [ENTRIES-1:0]             allocate_onehot;
   logic [ENTRIES-1:0]             merge_onehot;
   logic [ENTRIES-1:0]             retire_onehot;
+  logic [ENTRIES-1:0]             retiring_onehot;
   logic [ENTRIES-1:0]             fill_onehot;
   logic [ENTRIES-1:0]             full_after_merge;
   logic                           full_after_allocate;
@@ -225,8 +227,10 @@
   assign miss_allocate = lookup_valid & ~port_parked & free_any;
   assign hit_drop = lookup_valid & ~port_parked & prefetch;
   assign hit_demand = lookup_valid & ~port_parked & ~prefetch;
-  assign merge_if_hit = {ENTRIES{hit_demand}} & ~filled_q & ~full_q;
-  assign park_if_hit = {ENTRIES{hit_demand & (lookup_from_park | ~park_full)}} & ~filled_q & full_q;
+  // A filled entry takes late merges and parks until it is retiring. A hit on a retiring entry
+  // stalls, because a merge into it would be lost at the retire, and misses once the entry is gone.
+  assign merge_if_hit = {ENTRIES{hit_demand}} & ~retiring_onehot & ~full_q;
+  assign park_if_hit = {ENTRIES{hit_demand & (lookup_from_park | ~park_full)}} & ~retiring_onehot & full_q;
   assign accept_if_hit = {ENTRIES{hit_drop}} | merge_if_hit | (park_if_hit & {ENTRIES{~lookup_from_park}});
 
   // Decide the outcome from reductions of the hit vector
@@ -245,6 +249,11 @@
       fill_onehot[i] = fill_done & (fill_done_entry == ENTRY_BITS'(i));
       retire_onehot[i] = (retire[0] & (retire_entry[0] == ENTRY_BITS'(i)))
                        | (retire[1] & (retire_entry[1] == ENTRY_BITS'(i)));
+      // Treat a filled entry with no subentry as retiring until it retires at the sequencer's head.
+      // Taking its retire from the ready queue's head instead would put that read ahead of the
+      // qualifiers, which settle from registers before the tag compare.
+      retiring_onehot[i] = (filled_q[i] & (count_q[i] == COUNT_BITS'(0)))
+                         | (final_row_waiting & (retire_entry[1] == ENTRY_BITS'(i)));
     end
   end
 
@@ -393,10 +402,12 @@
     (retire_onehot & ~(valid_q & filled_q)) == '0);
   assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     (fill_onehot & ~(valid_q & ~filled_q)) == '0);
+  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    (merge_onehot & retire_onehot) == '0);
 
   for (genvar i = 0; i < ENTRIES; i++) begin : g_full_check
     assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
-      !valid_q[i] || filled_q[i] || full_q[i] == (count_q[i] >= subentry_limit));
+      !valid_q[i] || full_q[i] == (count_q[i] >= subentry_limit));
   end
 
 endmodule
diff -Naur a/rtl/bank/mshr_sequencer.sv b/rtl/bank/mshr_sequencer.sv
--- a/rtl/bank/mshr_sequencer.sv
+++ b/rtl/bank/mshr_sequencer.sv
@@ -20,6 +20,8 @@
   output logic                                 subentry_read,
   output logic [SUBENTRY_ROW_ADDRESS_BITS-1:0] subentry_read_address,
   input  logic [2*SUBENTRY_BITS-1:0]           subentry_read_data,
+  input  logic                                 subentry_write,
+  input  logic [ENTRY_BITS-1:0]                subentry_write_entry,
 
   output logic [1:0]                           drain_valid,
   output logic [2*PE_BITS-1:0]                 drain_pe,
@@ -31,6 +33,7 @@
 
   output logic [1:0]                           retire,
   output logic [1:0][ENTRY_BITS-1:0]           retire_entry,
+  output logic                                 final_row_waiting,
   output logic                                 empty
 );
 
@@ -70,6 +73,7 @@
   logic [1:0][1:0][BEAT_BITS-1:0]      line_q;
   logic [1:0][1:0]                     line_clock;
   logic [1:0][1:0]                     line_capture;
+  logic [1:0]                          write_pending;
 
   // Row drainer
   logic                                drain_slot_q;
@@ -84,6 +88,8 @@
   logic [COUNT_BITS-1:0]               drain_count;
   logic [COUNT_BITS-1:0]               drain_index;
   logic [1:0]                          drain_last_row;
+  logic                                reissue;
+  logic [1:0]                          reissue_row;
 
   // Row in the subentry RAM read stage
   logic                                row_valid_q;
@@ -125,7 +131,7 @@
   assign drain_ready = (slot_state_q[drain_slot_q] == SLOT_READY)
                      | ((slot_state_q[drain_slot_q] == SLOT_LOADING)
                         & buffer_read_q & buffer_read_beat_q & (buffer_read_slot_q == drain_slot_q));
-  assign drain_issue = drain_ready & (~row_valid_q | row_move);
+  assign drain_issue = drain_ready & (~row_valid_q | row_move) & ~write_pending[drain_slot_q];
   assign drain_count = slot_count_q[drain_slot_q];
   assign drain_index = {1'b0, drain_row_q, 1'b0};
   assign drain_last_row = 2'((drain_count - COUNT_BITS'(1)) >> 1);
@@ -217,11 +223,17 @@
       end
     end
 
+    // Count a late subentry when its write lands. No row of the entry is read while the write is
+    // in flight, so every row read sees the live count.
+    assign write_pending[s] = subentry_write & (subentry_write_entry == slot_entry_q[s]);
+
     always_ff @(posedge clk) begin
       if (start_line && load_slot_q == 1'(s)) begin
         slot_entry_q[s] <= ready_head;
         slot_count_q[s] <= head_count;
         slot_prefetch_q[s] <= head_prefetch;
+      end else if (write_pending[s]) begin
+        slot_count_q[s] <= slot_count_q[s] + COUNT_BITS'(1);
       end
     end
   end
@@ -247,6 +259,9 @@
     if (!rst_n) begin
       drain_slot_q <= 1'b0;
       drain_row_q <= 2'd0;
+    end else if (reissue) begin
+      drain_slot_q <= row_slot_q;
+      drain_row_q <= reissue_row;
     end else if (drain_finish) begin
       drain_slot_q <= ~drain_slot_q;
       drain_row_q <= 2'd0;
@@ -255,8 +270,14 @@
     end
   end
 
+  // A late merge looked up in the cycle that read the entry's final row is still in the write
+  // register. Drop that row before it moves and read it again once the write has landed, so that
+  // last goes on the late subentry.
+  assign reissue = row_valid_q & row_retire_q & write_pending[row_slot_q];
+  assign reissue_row = 2'((slot_count_q[row_slot_q] - COUNT_BITS'(1)) >> 1);
+
   // A row waits in the read stage for a drain credit; the RAM output holds meanwhile.
-  assign row_move = row_valid_q & ((drain_credits_q != 3'd0) | drain_credit_q);
+  assign row_move = row_valid_q & ~reissue & ((drain_credits_q != 3'd0) | drain_credit_q);
   assign row_done = row_move & row_retire_q;
 
   assign subentry_read = drain_issue;
@@ -266,7 +287,7 @@
     if (!rst_n) begin
       row_valid_q <= 1'b0;
     end else begin
-      row_valid_q <= drain_issue | (row_valid_q & ~row_move);
+      row_valid_q <= drain_issue | (row_valid_q & ~row_move & ~reissue);
     end
   end
 
@@ -326,6 +347,7 @@
   assign retire_entry[0] = ready_head;
   assign retire[1] = row_done;
   assign retire_entry[1] = row_entry_q;
+  assign final_row_waiting = row_valid_q & row_retire_q;
 
   assign empty = ready_empty & ~load_active_q
                & (slot_state_q[0] == SLOT_FREE) & (slot_state_q[1] == SLOT_FREE)
@@ -351,5 +373,7 @@
     drain_credits_q <= 3'(DRAIN_CREDITS));
   assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     !(retire[0] && retire[1] && retire_entry[0] == retire_entry[1]));
+  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    !retire[1] || !subentry_write || subentry_write_entry != row_entry_q);
 
 endmodule
