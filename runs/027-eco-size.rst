027: the ECO partition within its size goal
============================================

Run 025 left the ECO partition's sign-off with one failed check, its size
goal: 302 cells added against the 250 that the requirements allow. This run
is the third attempt at that goal. It changes the edit, not the ECO's RTL
patch, and builds the ECO revision with ``make signoff-eco FLOW_THREADS=8``
in the clone of run 026 at commit 2af62e2, whose base revision stood (every
base stage reported its inputs unchanged).

Where the cells went
--------------------

Run 025's edit held 124 cells of the patch netlist, 57 copies of routed
gates for the substitution of ``retiring_onehot`` for ``filled_q``, 54
inverters and 59 copies of the ECO netlist's cones. Three causes stood out
in its netlist:

* Every flop of the partition has only a QN pin, and the merge and park
  qualifiers read ``filled_q`` there. The patch read eleven registers in
  their true polarity and wrote ``retiring_onehot`` true, so inverters stood
  on 30 flop outputs and on 25 of the patch's own outputs.
* ABC mapped the patch by area and decoded the final row's entry in one
  ``AND4`` per entry, beside the ``AND5`` and ``AO21`` of the entry's own
  test.
* The sweep removed 40 routed cells whose loads had all moved, most of them
  to copies of themselves, so the edit added a cell and removed one where it
  could have reconnected the one that stood.

The edit
--------

``eco/patch.v`` now reads every register through ``not:`` ports and writes
``not:u_lookup.retiring_onehot``. Each entry takes an instantiated
``AND5x1`` (filled and empty) and ``AOI21x1`` over a decode in two groups of
bits (4 and 8 terms). The patch qualifies the base function of
``drain_issue`` through a ``base:`` port instead of copying the ECO netlist's
cone of it. ``eco/patch.tcl`` maps the rest with unit cell areas, so that
ABC counts cells. ``eco/edit.py`` pairs each routed cell that the sweep
leaves without a load with a new cell of the same master that drives one of
its former loads, the copy of the cell itself first, and reconnects it where
it stands (``eco_edit_reuse``). The removed cells' former output nets are
removed once their last loads go.

::

   eco edit: round 1: ABC proves every sink of the edit against the ECO netlist
   eco edit: wrote build/eco/edit/mshr_bank_edit.tcl: 237 cells added, 26 removed, 13 routed cells reused, 161 pins moved, 583 nets touched
   ECO EQUIV PASS: 9039 points proved

Trial edits on run 026's partition, each proven by the generator's own ABC run, gave
these counts. Only the last was routed.

============================================================== =============
Edit                                                           Cells added
============================================================== =============
run 025's patch, mapped by area                                294
the same patch mapped by cell count                            271
complemented output and two-group decode, instantiated cells   270
the same, with routed cells reused                             258
registers read at their flops' polarity                        243
and the base ``drain_issue`` qualified in the patch            237
============================================================== =============

Three other trials were not taken. The base ``row_move`` qualified in the
patch gave 250 cells, since the drain credit counter's cones were then
copied, and the row register's next state written in the patch gave 244.
The slot counts' increment written in the patch gave 235, two cells fewer,
but it reads the ECO's ``start_line``, whose cone the generator then copies
from the ECO netlist, so that trial was left for the simpler patch.

Rounds
------

Round 1 routed every net again in 28 min, 0 violations. On sign-off's
extraction of it setup missed by 159.9 ps on 247 endpoints. Round 2
repaired by sizing and routed 40 nets in 16 min::

   ECO before: worst setup slack -159.9 ps, hold slack 15.4 ps at slow
   ECO: 3 drivers upsized for slew
   [INFO RSZ-0051] Resized 18 instances: 4 up, 0 up match, 0 down, 14 VT
   ECO repaired: worst setup slack 5.1 ps, hold slack 15.4 ps at slow
   ECO: 7 hold buffers added
   ECO kept: worst setup slack 148.0 ps, hold slack 3.2 ps at fast
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/mshr_bank_eco.toml`` with the pending row of the size
goal still in place::

   FAIL  goals        2 of 3 items passed, 0 s
         fail pending/*: nothing fails under the pending row mshr_bank-eco:goals: remove the row
   FAIL  record       18 of 21 items passed, 0 s
         fail eco_cells_added_or_moved: 244, recorded as 302 (within 6.04)

The row was removed and the figures recorded (``--record``).

========================= ======== ========
Figure                    Run 025  Run 027
========================= ======== ========
``cells_added``           302      244
``cells_moved``           0        0
``cells_resized``         5        2
``cells_removed``         40       26
``nets_rerouted``         12,986   12,890
Setup at SS               +4.6 ps  +6.6 ps
Hold at FF                +6.3 ps  +7.4 ps
IR drop                   0.86%    0.86%
Power at TT               19.32 mW 19.32 mW
========================= ======== ========

The requirements limit cells added or moved, and the goal counts those:
244. Counted with the resized cells instead, the edit comes to 246.

``signoff run signoff/mshr_bank_eco.toml --record`` then gave ``SIGNOFF PASS
mshr_bank-eco: 29 passed``, and ``--release`` 30 checks.

The ECO top
-----------

The ECO partition keeps the base's pins and LEF, so ``make layout-top-eco``
wrote the base top's closed layout again with the new partition's GDS and
views, with 0 cells changed at the top. ``signoff run
signoff/purchasel_mshr_eco.toml --record`` (with the size goal's pending row
gone)::

   PASS  frozen       7 of 7 items passed, 153 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS purchasel_mshr-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +19.9 ps at SS and hold +4.6 ps at SS and +3.5 ps at FF, as in the
base top. IR drop is 1.42% and power 183.16 mW at TT (183.13 mW in run 025).

Release runs
------------

In the same tree, ``signoff run --release`` gave SIGNOFF PASS for
``mshr_bank`` (29 checks, commit 2af62e2), ``purchasel_mshr`` (30 checks,
commit 5a086c2) and ``mshr_bank-eco`` (30 checks, commit 8614687). The base
levels' files were those of run 026.

``signoff run signoff/purchasel_mshr_eco.toml --release`` then gave SIGNOFF
PASS with 31 checks (commit 293b60f).

Own checks, netlist bench and hand-off
--------------------------------------

``make own-checks-eco`` ran the own checks that read layouts on the ECO
revision: RESET XCHECK PASS on the stitched netlists, SCAN SHIFT PASS (52
chains of 461 to 465 flops), CHECK TARGETS PASS (IR drop 2.28% in all, skew
across the partition pins at most +54.0 ps against 55.6) and FLAT TIMING
PASS::

   func   slow  setup         1.4          0.0  PASS
   func   fast  hold          3.5          0.0  PASS

The worst setup endpoint is the PE input register of the base revision's
flat timing (``g_port[1].u_buffer.entry0[53]``), 0.9 ps later than there.
``make eco-netlist-test`` passed all thirteen ECO runs on the new partition's
netlist with the RTL's figures, and ``make eco-netlist-test-case`` failed on
the base netlist, as it must. ``make handoff`` wrote both revisions at commit
293b60f on a clean tree (``HANDOFF PASS``, 22 files each).

Not run: ``make signoff`` from a new clone at the release commit. The base
revision's build is that of run 026's clean clone, whose stamps held.

The partition, placed (left) and routed (right), is in
``runs/027-bank-eco.png``.
