diff -Naur a/rtl/bank/mshr_lookup.sv b/rtl/bank/mshr_lookup.sv
--- a/rtl/bank/mshr_lookup.sv
+++ b/rtl/bank/mshr_lookup.sv
@@ -249,8 +249,7 @@
       fill_onehot[i] = fill_done & (fill_done_entry == ENTRY_BITS'(i));
       retire_onehot[i] = (retire[0] & (retire_entry[0] == ENTRY_BITS'(i)))
                        | (retire[1] & (retire_entry[1] == ENTRY_BITS'(i)));
-      retiring_onehot[i] = (retire[0] & (retire_entry[0] == ENTRY_BITS'(i)))
-                         | (final_row_waiting & (retire_entry[1] == ENTRY_BITS'(i)));
+      retiring_onehot[i] = 1'b0;
     end
   end
 
