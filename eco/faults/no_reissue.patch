diff -Naur a/rtl/bank/mshr_sequencer.sv b/rtl/bank/mshr_sequencer.sv
--- a/rtl/bank/mshr_sequencer.sv
+++ b/rtl/bank/mshr_sequencer.sv
@@ -273,7 +273,7 @@
   // A late merge looked up in the cycle that read the entry's final row is still in the write
   // register. Drop that row before it moves and read it again once the write has landed, so that
   // last goes on the late subentry.
-  assign reissue = row_valid_q & row_retire_q & write_pending[row_slot_q];
+  assign reissue = 1'b0;
   assign reissue_row = 2'((slot_count_q[row_slot_q] - COUNT_BITS'(1)) >> 1);
 
   // A row waits in the read stage for a drain credit; the RAM output holds meanwhile.
