028: the ECO partition from a clean clone
==========================================

A fresh clone of commit 53654fe ran ``make layout-bank-eco FLOW_THREADS=8``
and then ``signoff run signoff/mshr_bank_eco.toml``: the base partition
from synthesis to its final layout, the ECO synthesis, the edit and its
proof, and both ECO rounds, in 1 h 22 min, and the sign-off in 6 min.

The base partition's final database is byte for byte that of runs 013, 026
and 027. The edit is run 027's::

   eco edit: wrote build/eco/edit/mshr_bank_edit.tcl: 237 cells added, 26 removed, 13 routed cells reused, 161 pins moved, 583 nets touched
   ECO EQUIV PASS: 9039 points proved
   ECO repaired: worst setup slack 5.1 ps, hold slack 15.4 ps at slow
   ECO: 7 hold buffers added
   SIGNOFF PASS mshr_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the report equals run 027's: 244 cells added, 0 moved,
2 resized, 26 removed, 12,890 nets rerouted, setup +6.6 ps at SS, hold
+7.4 ps at FF, 165,926 um of wire on 264,084 vias, 19.32 mW and 0.86% IR
drop. The record check passed against runs/signoff.csv. The final database's
bytes differ from run 027's. The ECO top and the base top were not built in
this clone.
