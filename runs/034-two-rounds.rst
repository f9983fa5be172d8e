034: The ECO-ready top in two rounds, counting from sign-off's register
========================================================================

Run 033 closed the ECO-ready top with three rounds after its closure round, each a route of every net
(about 52 minutes at 15 threads). The third round existed for two reasons. Its hold buffers: the
second round met hold at PE inputs of port 15 with 30 ps to spare where sign-off missed it by a few
ps, since the two count the input budgets from different registers. Its output buffers: the second
round's own route made ``u_bank0``'s ``scan_out[2]`` the top's worst path. This run finds the cause of
the first and folds both into the second round, so that a clean ``make signoff-1.1`` routes the top
once less.

The cause
---------

The port budgets count from the register nearest the mean clock arrival (the specification's timing
section), which the constraints pick when they are read (``at_mean_arrival``). A routed round
(``flow/common/eco_route.tcl``) reads the constraints first and sign-off's parasitics after them, so
that the register is picked from the database's own wire estimate. A probe session in a scratch
folder (not committed) read run 032's second-round top with sign-off's parasitics first, then the
constraints, then the parasitics again: the output ``scan_out[2]`` then required 1046.49 ps, as
sign-off's report of that layout does (+3.5 ps there, +3.48 ps in the probe).

What changed (commits a5d45a2 and 8629922)
------------------------------------------

* ``flow/purchasel_mshr/round.sdc`` reads sign-off's parasitics at each corner and then the top's
  constraints. The second round reads it as its constraints file (``FLOW_SDC_FILE``), and the round
  then reads the parasitics again, as before. ``flow/common/eco_route.tcl`` is unchanged, so that no
  other round's content stamp changes.
* ``flow/common/output_buffers.tcl`` replaces run 033's edit: every partition output pin that starts
  a setup path under ``ECO_OUTPUT_BUFFER_TARGET`` ps at some corner, in the round's own timing, gets
  one BUFx6f_ASAP7_75t_L at the pin, which then drives the pin's top net. It stops if the round read
  its constraints before the parasitics. The target is 60 ps: run 032's ``scan_out[2]`` read +32.9 ps
  on the closure round (the probe above, on that layout) and +3.5 ps after the second round's route
  of every net.
* The second round (``ready_final``) runs ``flow/purchasel_mshr/split_round.tcl``: the clock split,
  then the output buffers, then its repairs as before (slew sizing, setup sizing with 20 ps margin,
  hold to 15 ps). The third round, ``flow/common/signoff_hold.tcl``, ``flow/common/signoff_setup.tcl``
  and ``flow/purchasel_mshr/final_round.tcl`` are gone.

The run
-------

A copy of run 033's tree at commit 8629922 (``make layout-top-ready FLOW_THREADS=15``). The stamps
kept the partition, the top's flow and its closure round; the second round ran from the closure
round's database::

   ECO before: worst setup slack 22.8 ps, hold slack 8.9 ps at slow
   ECO: 0 clock leaves split
   ECO output buffers: u_bank0/scan_out[0] at 22.8 ps drives eco_output_ready_final_0 (BUFx6f_ASAP7_75t_L) at 70.86 189.528
   ECO output buffers: u_bank0/scan_out[4] at 28.4 ps drives eco_output_ready_final_1 (BUFx6f_ASAP7_75t_L) at 72.156 189.528
   ECO output buffers: u_bank0/scan_out[2] at 33.4 ps drives eco_output_ready_final_2 (BUFx6f_ASAP7_75t_L) at 71.484 189.528
   ECO output buffers: u_bank2/scan_out[0] at 58.1 ps drives eco_output_ready_final_3 (BUFx6f_ASAP7_75t_L) at 70.86 89.432
   ECO: 11 drivers upsized for slew
   Hold plan: 756 endpoints under 15 ps, 756 get buffers, 0 of them fewer than their deficit asks for want of setup slack

Run 032's second round, which read the constraints first, had buffered 800 endpoints. Detailed
placement moved cells by 3.3 um at most; every net was routed again with 0 violations (76 min at 15
threads, beside a CI run). A first start of this round with a target of 30 ps buffered only
``scan_out[0]`` and ``[4]``; it was stopped in its detailed route and started again with 60 ps.

``layout-top-ready-eco`` in the copied tree first started the partition's metal-only rounds again:
their stamp reads the edit file, whose header comment names the tree's folder, and only that line
differed from run 032's (``diff`` of the two files). Those rounds were stopped, their results put back
from run 033's tree, and the stamp rewritten with the hash of the new file; the metal-only partition is
run 032's. A clean clone has no such stamp.

::

   SIGNOFF PASS purchasel_mshr-ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================== ============= ============= ============= ============
Figure                   Release 1.0   Ready (033)   Ready (034)   Limit
======================== ============= ============= ============= ============
Rounds after closure     0             3             2
Placed cells             44,569        46,457        46,411
Utilization of the core  68.69%        68.91%        68.91%
Setup at SS              +19.9 ps      +26.2 ps      +27.1 ps      0
Hold at FF               +3.5 ps       +9.4 ps       +7.8 ps       0
Hold at SS               +4.6 ps       +11.6 ps      +14.9 ps      0
Clock-pin slew at TT     58.9 ps       59.6 ps       58.6 ps       60 ps
Port register skew       40.2 ps       36.9 ps       37.0 ps       55.6 ps
Wire length              697,634 um    698,082 um    698,192 um
Power at TT              183.06 mW     183.42 mW     183.42 mW
IR drop                  1.42%         1.42%         1.42%         2%
======================== ============= ============= ============= ============

The worst setup paths at SS are PE inputs (``pe_req_line[62]`` +27.1 ps, ``pe_req_line[504]`` +28.8
ps), then ``u_bank0``'s scan output at +35.1 ps. The worst hold paths at SS are PE inputs at +14.9 ps
(``pe_req_line[41]``), the paths that the third round had been for; at FF it is
``u_fill.east_data[207]`` at +7.8 ps.

The ECO top (``make layout-top-ready-eco FLOW_THREADS=8``: run 034's final top around run 032's
metal-only partition) and ``signoff run signoff/purchasel_mshr_ready_eco.toml --record``::

   SIGNOFF PASS purchasel_mshr-ready_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +27.1 ps at SS, hold +7.8 ps at FF, 183.51 mW; 0 cells added, removed, moved or resized against
the ECO-ready top. ``make gds-base-layers-1.1``: ``GDS BASE LAYERS PASS: 16 layers equal`` at both
levels.

Own checks on run 034's layouts
-------------------------------

``make own-checks-ready-run`` and ``make own-checks-ready-eco-run``: own-checks PASS on both.

====== ====== ====== ================== ==================
Mode   Corner Check  ECO-ready base     Metal-only ECO
====== ====== ====== ================== ==================
func   slow   setup  +18.0 ps           +18.3 ps
func   slow   hold   +12.8 ps           +14.0 ps
func   fast   setup  +182.8 ps          +184.9 ps
func   fast   hold   +7.8 ps            +7.7 ps
shift  slow   hold   +28.5 ps           +28.1 ps
shift  fast   hold   +8.1 ps            +7.7 ps
====== ====== ====== ================== ==================

The worst func setup path of flat timing is inside the partition, ``u_bank0/u_sequencer.drain_data[2]``'s
SI at +18.0 ps, as in run 033. RESET XCHECK PASS, SCAN SHIFT PASS (``purchasel_mshr has 52 chains
through 24202 flops``, chains of 463 to 467) and CHECK TARGETS PASS on both. ``make spare-cells`` wrote
``doc/spare_cells.rst`` unchanged.

.. image:: 034-partition-outputs.png

Run 034's final ECO-ready top from x = 55 to 160 um and y = 80 to 194 um (``scripts/area_picture.tcl``
on ``ready_final/6_final.odb``, cells only): ``u_bank0``'s south edge at the top, ``u_bank2``'s north
edge at the bottom, the two rows of response RAMs along them and the top's logic between. The four
new buffers are the green cells in the column between the second and third RAM of each row: three
under ``u_bank0``'s ``scan_out[0]``, ``[2]`` and ``[4]``, one over ``u_bank2``'s ``scan_out[0]``.

Hand-off
--------

``make handoff HANDOFF_REVISION=ready`` and ``HANDOFF_REVISION=ready_eco`` in the same tree at commit
b400d2a (tree clean), after the sign-offs::

   handoff: revision ready, commit b400d2aca01c169ade52a28fafe23ad78861a43b, tree clean
   HANDOFF PASS: revision ready, 22 files
   handoff: revision ready_eco, commit b400d2aca01c169ade52a28fafe23ad78861a43b, tree clean
   HANDOFF PASS: revision ready_eco, 22 files
