025: the ECO revision with the retiring qualifier taken from registers
=====================================================================

Run 023 left the ECO partition 233.7 ps short of setup. Its worst paths ran
from the sequencer's ready queue through ``retire[0]`` and
``retire_entry[0]``, the same-cycle retire of an entry with no subentry, into
``retiring_onehot`` and on to the lookup's hold registers. This run changes
the ECO's RTL patch at that cause, writes the edit again, and builds the ECO
partition with ``make layout-bank-eco`` in a clone at commit baa913a, with
the base partition of run 013 (``FLOW_THREADS=6``).

RTL patch
---------

A filled entry with no subentry now counts as retiring from the cycle after
its line has filled until it retires at the head of the sequencer, so
``retiring_onehot`` comes from ``filled_q``, ``count_q`` and the read stage's
registers only. A request to such an entry waits and allocates, as in the
base revision. The interface document (*Purchasel-MSHR interface*, section
"ECO revision") says so. ``make eco-test`` passes all thirteen runs, and
``make eco-faults`` fails on the base and on each of the four faults, among
them a new one, ``no_empty_retiring``, that lets a filled empty entry take a
merge::

   FAIL  no_empty_retiring, as it must: Aborting...
         [201000] %Error: mshr_lookup.sv:404: Assertion failed in purchasel_mshr_tb.dut.u_bank2.u_lookup
   the ECO run failed on the base revision and on every fault

The change costs the lookup 123 more mapped cells at synthesis than the first
form (``make eco-size``: +158 against +35), for a zero test of each entry's
count.

The edit
--------

The first run of the generator on the new patch did not get far. Twelve of
the count bits bound to routed gates that matched the count register on every
pattern (``u_lookup.count_q[102]`` to ``_16280_``, a two-input gate with 588
nets in its cone), and with those in ``retiring_onehot`` the substitution for
``filled_q`` could move only 99 pins without closing a loop; 248 sinks still
differed. Three fixes went into ``eco/edit.py`` and ``eco/patch.v``:

* The generator offers the shallowest net of a value first, and the patch
  reads the count registers through ``not:u_lookup.count_q``, their QN pins.
* A renamed signal's loads move from the root of its buffer tree. Before,
  the largest net went first, and 143 leaf pins of ``row_move`` moved off
  their buffers onto copied inverters (the 102-load inverter of run 023).
  Now 12 pins move and the tree stays.
* Round 2 keeps every base cell where it stands (``ECO_KEEP_PLACEMENT=1``)
  and repairs slew and setup by sizing alone. A resized cell without room is
  set back to its old master.

From the 75 counterexamples of the old seed the proof passed in six rounds,
and ``eco/counterexamples.json`` now holds its 185::

   eco edit: round 6: ABC proves every sink of the edit against the ECO netlist
   eco edit: wrote build/eco/edit/mshr_bank_edit.tcl: 294 cells added, 40 removed, 148 pins moved, 628 nets touched
   ECO EQUIV PASS: 9039 points proved

Of the 294 cells, 124 come from the patch netlist, 57 are copies of routed
gates for the substitutions, 54 are inverters and 59 are copies of ECO
netlist cones (the sequencer's slot counts and row registers).

Rounds
------

Round 1 routed every net again in 33 min, 0 violations. On sign-off's
extraction of it, setup missed by 107.2 ps on 201 endpoints; the worst path
runs from ``u_lookup.subentry_entry_q[2]`` through the edit's
``write_pending`` comparator and ``drain_issue`` (eco_cell_13 to
eco_cell_157, 548 ps in RVT cells) to the fill buffer RAM's ``ce_in``.
Round 2 then repaired by sizing and routed 41 nets in 20 min::

   ECO before: worst setup slack -107.2 ps, hold slack 14.2 ps at slow
   ECO: 4 drivers upsized for slew
   [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
   ECO repaired: worst setup slack 5.8 ps, hold slack 14.2 ps at slow
   ECO: 8 hold buffers added
   ECO: 0 resized cells set back to their old master for want of room
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/mshr_bank_eco.toml -j 3 --record``::

   FAIL  frozen       7 of 8 items passed
         fail pending/*: nothing fails under the pending row mshr_bank-eco:frozen: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row mshr_bank-eco:slack: remove the row
   OPEN  goals        1 of 2 items passed
         fail eco_cells_added_or_moved: 302 (at most 250)
   SIGNOFF FAIL mshr_bank-eco (not signed off): 26 passed; failed: frozen, slack; open: goals

Frozen and slack now pass in full; they fail only on their stale pending
rows, which this run removes. Only the size goal stays open.

=========================== ============ =========== =========
Figure                      Run 023      Run 025     Limit
=========================== ============ =========== =========
Setup at SS (func)          -233.7 ps    +4.6 ps     0
Hold (FF, func and shift)   +5.4 ps      +6.3 ps     0
``cells_added``             301          302
``cells_moved``             41           0           with added, at most 250
``cells_resized``           281          5
``cells_removed``           47           40
``nets_rerouted``           13,025       12,986
Frozen placement            41 moved     0 changes   0
IR drop                     0.86%        0.86%       1%
Power (TT)                  19.34 mW     19.32 mW
=========================== ============ =========== =========

Left open: ``eco_cells_added_or_moved``, 302 against 250, in
signoff/pending. This is the second edit that misses it. The qualifier
has to be decided in each of the 32 entries ahead of the tag compare, and the
routed netlist has no net for an entry's empty count, so the patch builds one
for every entry and the routed gates that read ``filled_q`` need copies and
inverters. ``make eco-netlist-test`` then ran ``late_merge`` on this
partition's routed netlist in all four banks: NETLIST BENCH PASS, with a log
line for line that of the RTL run, and the base netlist fails it as it must
(tb/README.rst).

The top
-------

The ECO partition keeps the base's LEF byte for byte, and its views' clock
insertion moved by under a picosecond (272.4 against 271.7 ps at SS). The
ECO top is therefore the base top's closed layout with the new partition's
GDS and views (``make layout-top-eco``, run here with the closure round's
prerequisites taken as built, since this clone's base top was built before a
change to ``flow/common/repair.tcl``, which a full make would have routed
again). ``signoff run signoff/purchasel_mshr_eco.toml -j 3 --record``::

   OPEN  levels       0 of 1 items passed
         fail mshr_bank: build/signoff/mshr_bank-eco/report.json says FAIL
   SIGNOFF OPEN purchasel_mshr-eco (not signed off): 29 passed; open: levels

Setup is +19.9 ps at SS and hold +3.5 ps at FF, as in the base top, IR drop
1.42%, and power 183.13 mW at TT. The sign-off took 67 minutes, an hour of it
in mutants.

The partition, placed (left) and routed (right), is in
``runs/025-bank-eco.png``.
