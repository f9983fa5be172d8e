026: make signoff from a clean clone
=====================================

A fresh clone of commit 0dcfde2 built the base revision with ``make
layout-top-closed FLOW_THREADS=8``: the partition from synthesis to its views
in 35 minutes, then the top from synthesis to its final report in 1 h 50 min.
Its closure round was stopped once and started again at commit a6a4994,
since that commit changed ``flow/common/eco_route.tcl``, which the round's
content stamp covers. At commit e9e5a68 the same tree then ran ``make -j 2
signoff FLOW_THREADS=6``. The stamps restarted no stage of the base revision
in between, and the commits in between changed no script of the base flow.

Reproduction
------------

The partition's final database is byte for byte that of run 013. The top's
routed database differs in its bytes from run 020's, with the same wire
length (697,675 um) and via count (575,227), and its closure round read the
same figures as run 022's::

   ECO before: worst setup slack -14.3 ps, hold slack 4.1 ps at slow
   ECO: 51 drivers upsized for slew
   [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
   ECO repaired: worst setup slack 21.5 ps, hold slack 4.1 ps at slow
   ECO: 16 hold buffers added
   [INFO DRT-0199]   Number of violations = 0.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS mshr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS purchasel_mshr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET XCHECK PASS (RTL, netlist, layout)
   SCAN SHIFT PASS
   FLAT TIMING PASS
   CHECK TARGETS PASS
   own-checks PASS

================================= ============= ============= ==========
Figure                            Run 022       Run 026       Limit
================================= ============= ============= ==========
Partition setup, hold             +13.4, +5.6   +13.4, +5.6   0
Top setup at SS                   +19.9 ps      +19.9 ps      0
Top hold (FF)                     +3.5 ps       +3.5 ps       0
Top worst slew                    317.1 ps      317.1 ps      320
Top IR drop                       1.42%         1.42%         2%
IR drop, bumps to partition cells 2.28%         2.28%         3%
Power at TT                       183.06 mW     183.06 mW
Flat timing, func setup and hold  +2.3, +3.5    +2.3, +3.5    0
================================= ============= ============= ==========

The two sign-offs of the base revision and the own checks took 39 minutes,
beside the ECO rounds (``make -j 2``). signoff/pending holds no row for either
base level.

What this run does not cover
----------------------------

The ECO chain of the same ``make -j 2 signoff`` stopped after the ECO
partition's first round had routed clean::

   ERROR: RuntimeError: Unable to open file: .../mshr_bank/eco_edit//6_final.def (errno=2) in Layout.read
   make[3]: *** [/opt/orfs/flow/Makefile:681: do-gds-merged] Error 1

Under ``make -j 2`` the round's finishing call ``do-6_final.sdc do-6_report
do-gds`` ran its ORFS goals side by side, and the GDS merge read the final DEF
before the report had written it. Every ORFS call now runs with ``-j 1``
(``FLOW_ORFS`` in mk/flow.mk). ``make signoff-eco`` then ran the ECO chain
again in the same tree at commit 516a489 (1 h 11 min, 8 threads). Its edit,
rounds and figures are those of run 025, and sign-off's record check finds
every figure equal to runs/signoff.csv::

   ECO repaired: worst setup slack 5.8 ps, hold slack 14.2 ps at slow
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN mshr_bank-eco (not signed off): 29 passed; open: goals
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN purchasel_mshr-eco (not signed off): 30 passed; open: levels

``signoff run`` exits 0 on OPEN as on PASS, and the first form of the
summary took that exit status for the verdict, so it would have counted both
ECO levels as passed. The summary now reads the verdict from each level's
report and passes only on SIGNOFF PASS; with these verdicts it gives
``SIGNOFF RUN FAIL: mshr_bank-eco purchasel_mshr-eco``.
