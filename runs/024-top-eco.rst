024: the ECO revision's top
===========================

The requirements freeze the top for the ECO. The ECO partition keeps the
base's pins and outline, and its abstract (``views_eco/mshr_bank.lef``,
written from run 023's layout) is the same as the base's, line for line
outside its header. The ECO top is therefore the base top's closed layout
(run 022's ``closure`` variant) as it is: ``make layout-top-eco`` copies its
``6_1_fill.odb`` into the variant ``eco`` and writes the final report and GDS
again with the ECO partition's views and GDS (``BANK_VIEWS`` and
``ADDITIONAL_GDS`` on the ORFS command line). Here those steps were run by
hand with the same settings, in the clone of runs 022 and 023 (commit a7e2099).

Sign-off (``signoff run signoff/purchasel_mshr_eco.toml -j 4 --record``). The
configuration freezes ports, netlist, pins, pin order, outline, placement and
the clock tree against the base's final top. Sign-off refuses a start that is
the final database itself (``error run: frozen.start is the final layout
itself``, since the two ``6_final.odb`` files are the same), so the start is
the base's final layout as DEF::

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  levels       0 of 1 items passed
         fail mshr_bank: build/signoff/mshr_bank-eco/report.json says FAIL
   SIGNOFF FAIL purchasel_mshr-eco (not signed off): 29 passed; failed: levels

``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and
``nets_rerouted`` are all 0 at the top. Setup (+19.9 ps), hold (+3.5 ps) and
the clock figures equal the base top's, since the ECO partition's Liberty
views give the same boundary timing; power is 183.21 mW at TT (base 183.06)
and IR drop 1.42%. The bench, gatesim, coverage and mutants ran with
``+eco`` on the patched RTL of both levels.

The only miss is the ECO partition's own sign-off (run 023), which the check
``levels`` reads. It stands in signoff/pending.

``make handoff HANDOFF_REVISION=eco`` then wrote the ECO revision's 22 files
(``HANDOFF PASS``), as ``make handoff`` did for the base.
