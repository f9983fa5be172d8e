021: the ECO edit on the routed partition, proven
=================================================

The scripted edit of the ECO revision (``eco/edit.py``, driven by
``mk/eco.mk``) was generated from the ECO netlist of ``make eco-synth`` and
the routed base partition of run 018 (``6_final.odb``, 58,280 cells), applied
alone in OpenROAD and proven against the ECO netlist::

   make eco-edit-check FLOW_WORK=... ECO_BASE_RESULTS=.../mshr_bank/base
   ECO apply: cells_added 233, cells_removed 47, cells_resized 0
   cut: build/eco/edit/mshr_bank_edited.v: 19644 gates, 4872 inputs, 9039 outputs
   Networks are equivalent.  Time =     3.21 sec
   ECO EQUIV PASS: 9039 points proved

The edit was not routed. The routed ECO round of run 019 is where it goes
next.

Cause of the earlier failure
----------------------------

The first form of the generator matched nets by their values on 8,192
random patterns and took equal values for equal functions. Those patterns
almost never make a filled entry hit while it is not retiring, so most of the
32 entries showed no error, and the edit fixed three of them. ABC had also
folded the per-entry qualifiers into larger cells, so no routed net carried
``merge_if_hit`` or ``park_if_hit``, and the generator copied whole ECO cones
instead (162 cells for one of them). The result had 295 cells added and 67
removed, and Yosys's ``equiv_simple`` left 106 of the first 1,165 of 9,039
points unproven before it was stopped, more than 30 minutes in.

Fix
---

The proof now runs on ABC's ``cec`` over and-inverter graphs of the two
register-cut netlists, which takes about 4 s for all 9,039 points. An
undecided result is a failure. The generator proves each of its rounds the
same way on netlists that it writes itself, and takes every counterexample
into its patterns for the next round.

The new logic is written as RTL in ``eco/patch.v`` and mapped by Yosys and
ABC (``eco/patch.tcl``). It holds ``retiring_onehot``, the two
``write_pending`` comparators, ``reissue``, the row register held back from a
reissue, and the reissue's restart of ``drain_slot_q`` and ``drain_row_q``.
Its ports are bound to routed nets by the RTL names that they carry. Each
substitution of ``ECO_SUBSTITUTES`` then moves load pins from the old signal
to the new one, or to a copy of a routed gate within two levels of it that
reads the new signal, wherever that makes more sinks agree. For
``filled_q`` to ``retiring_onehot`` this leaves the entries' own next state
and ``entry_waiting`` on ``filled_q``, as the RTL patch does.

Started from no counterexamples, the loop had not converged in 7 rounds and
was stopped in the eighth, with 177 counterexamples and about 2 minutes a
round. Each round failed on the lookup's hold register and the parking
reductions of the request queue. ``eco/counterexamples.json``
holds 75 counterexamples that earlier runs of the generator had found, and
``make eco-edit`` starts from them. With them the first round's proof
passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells added
     - 295
     - 233 (limit 250)
   * - Cells removed
     - 67
     - 47
   * - Cells resized
     - 0
     - 0
   * - Pins of routed cells moved
     - 57
     - 287
   * - Nets touched
     - 508
     - 433
   * - Proof
     - FAIL, 106 unproven of 1,165 tried
     - PASS, 9,039 of 9,039
   * - Proof time
     - over 30 min, not finished
     - 3.2 s (ABC), about 1 min with the cuts

Of the 233 added cells, the patch netlist gives 93, copies of routed gates
for the substitutions 47 and inverters 37. The other 56 are copies of ECO
netlist cells: 19 for the new ``row_move`` and ``drain_issue``, and 37 for
the next state of ``slot_count_q`` (27 cells), ``row_entry_q``,
``row_slot_q`` and ``row_valid_q``, whose routed gates read those signals
inside larger cells. No cell is resized, and every flop's clock, scan input
and scan enable pin keeps its net.

``make eco-edit-fault`` swaps pins A1 and B1 of one copied cell and fails the
proof, as it must::

   Verification failed for at least 1 outputs:  d:u_sequencer.drain_credits_q[1]
   ECO EQUIV FAIL: the edited netlist differs from the ECO netlist
   CASE PASS: the proof fails on eco_cell_6 pins A1 and B1 swapped

Failed or unchecked
-------------------

* The edit is not routed, timed or legalized. Its new cells sit at the
  centre of the cells that they connect to, and the routed round has to
  legalize them. The limit of 250 counts the round's repair cells too, so
  17 cells are left for its hold buffers (run 019 added 113 of them).
* The edit was made for ``6_final.odb``. Run 019's round reads
  ``5_route.odb`` and was not run with this edit.
* The loop does not converge from no counterexamples within the rounds
  that were run, so a new ECO netlist may need more rounds than the seed
  saves. The seed was gathered by earlier versions of the generator.
* The proof is combinational across the matched registers. It says nothing of
  scan, which the check of the flops' pins above covers only by net name,
  with a one-off script, not by a target of make.
* The signoff command was not run on the ECO revision.

Routed round
------------

The edit then ran inside the routed ECO round of run 019 on run 018's
partition layout, in the clone of run 020 (``make eco-round
ECO_LEVEL=mshr_bank ECO_VARIANT=eco ECO_ROUND_EDIT=build/eco/edit/mshr_bank_edit.tcl``
with every repair off, 3 threads), after ``make eco-edit-check`` had given
``ECO EQUIV PASS: 9039 points proved`` in that clone::

   ECO edit: 233 cells added, 47 removed, 287 pins moved, 433 nets touched
   ECO: 562 cells new, removed, resized, moved or reconnected
   ECO: 433 nets changed, 200 of them unrouted here

The router's third pass stopped with DRT-1231 on
``u_sequencer.g_slot[1].g_half[1].half_q[66]$_DFF_P_/SI``, a pin that the
edit did not touch; the round unrouted its net and routed again. That route
fell to 532 violations by its sixth pass and stayed there to the end::

   [INFO DRT-0199]   Number of violations = 532.
   Error: eco_route.tcl, 261 ECO: 532 detailed-route violations remain

Metal spacing (263), end-of-line keep-out (141) and shorts (86, between
old nets and the edit's new ones) make up most of them, on M2 and M3, and
half of them lie within 10 um of (30, 60) um, in the lookup array, where
the edit's cells were legalized among locked neighbours. The round took
1 h 34 min at 10.2 GB. So the ECO revision has no routed layout yet; the
next attempt needs room for the new cells there (moving unchanged
neighbours, or spreading the edit), which is not done.
