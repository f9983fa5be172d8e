diff -Naur a/rtl/bank/mshr_lookup.sv b/rtl/bank/mshr_lookup.sv
--- a/rtl/bank/mshr_lookup.sv
+++ b/rtl/bank/mshr_lookup.sv
@@ -252,8 +252,7 @@
       // Treat a filled entry with no subentry as retiring until it retires at the sequencer's head.
       // Taking its retire from the ready queue's head instead would put that read ahead of the
       // qualifiers, which settle from registers before the tag compare.
-      retiring_onehot[i] = (filled_q[i] & (count_q[i] == COUNT_BITS'(0)))
-                         | (final_row_waiting & (retire_entry[1] == ENTRY_BITS'(i)));
+      retiring_onehot[i] = final_row_waiting & (retire_entry[1] == ENTRY_BITS'(i));
     end
   end
 
