diff -Naur a/rtl/bank/mshr_sequencer.sv b/rtl/bank/mshr_sequencer.sv
--- a/rtl/bank/mshr_sequencer.sv
+++ b/rtl/bank/mshr_sequencer.sv
@@ -131,7 +131,7 @@
   assign drain_ready = (slot_state_q[drain_slot_q] == SLOT_READY)
                      | ((slot_state_q[drain_slot_q] == SLOT_LOADING)
                         & buffer_read_q & buffer_read_beat_q & (buffer_read_slot_q == drain_slot_q));
-  assign drain_issue = drain_ready & (~row_valid_q | row_move) & ~write_pending[drain_slot_q];
+  assign drain_issue = drain_ready & (~row_valid_q | row_move);
   assign drain_count = slot_count_q[drain_slot_q];
   assign drain_index = {1'b0, drain_row_q, 1'b0};
   assign drain_last_row = 2'((drain_count - COUNT_BITS'(1)) >> 1);
