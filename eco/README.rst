ECO revision
============

The ECO revision lets a request that hits a line which has filled, and is
still draining, merge as a late subentry instead of waiting for the entry to
retire. The base RTL in ``rtl/`` stays as it is, so that make rebuilds the
frozen database. ``rtl.patch`` holds the change, and ``make eco-rtl`` applies
it with ``patch -p1`` to a copy of ``rtl/`` in ``build/eco/rtl``. What the
ports show is in the interface document (*Purchasel-MSHR interface*, section
"ECO revision"), and the rules come from the specification's ECO provisions
and the pipeline model.

Change
------

The patch touches three files of ``rtl/bank``. It adds no register and
renames none, so an ECO on the routed database can match every register of
the base by name.

================================ ==================================================================
Rule                             How the patch meets it
================================ ==================================================================
Late merge below the limit and   In ``mshr_lookup`` the per-entry qualifiers ``merge_if_hit`` and
not retiring, park at the        ``park_if_hit`` take ``~retiring_onehot`` where the base takes
limit, stall while retiring      ``~filled_q``. ``retiring_onehot`` marks every filled entry with no
                                 subentry, which retires once it reaches the head of the ready set,
                                 and the entry whose final row waits in the read stage (the
                                 sequencer's new ``final_row_waiting`` with ``retire_entry[1]``).
                                 Both come from registers, so nothing is added after the tag
                                 compare.
No row read of an entry while    In ``mshr_sequencer`` ``write_pending`` compares the entry of the
the subentry write register      subentry write register with the entry of each line register. A
holds a write for it             row read of the drain slot waits while its bit is set, for the
                                 entry being drained and for the next line's first row alike.
Reissue flag                     ``reissue`` is set while the final row waits in the read stage and
                                 a write for its entry is pending. Only a merge looked up in the
                                 cycle of that row read can leave such a write, because the
                                 interlock held the read until earlier writes had landed and a
                                 retiring entry takes no merge. The row is dropped before it moves
                                 (no drain row, credit or retire), and the drain slot and row go
                                 back to it. The write register holds the flag, so no flop is
                                 added for it.
Drain to the count read at each  ``slot_count_q`` is loaded with the live count at the line's start,
row read                         as before, and counts each late subentry when its write lands.
                                 With the interlock it equals the live count at every row read.
================================ ==================================================================

The patch also adds two assertions (no merge into an entry at its retire, and
no subentry write pending at a row retire) and checks the full flag of filled
entries as well as waiting ones.

The reference lookup in ``rtl/reference`` is not patched. ``make trace-match``
checks the restructuring of the base revision, and the ECO revision has no
literal form to match against.

Size
----

``make eco-size`` synthesizes the base and the ECO bank with Yosys at the slow
corner (LVT, SS), with the flow's dont-use list, and compares the units.
Generic gates are counted before mapping. Mapping with ABC restructures each
unit as a whole, so a changed unit's mapped count moves by more than the
change itself. In the sequencer ABC maps about 150 more inverters and trades
AND cells for OA cells, against 69 generic gates of change. The generic count
is therefore the better measure of what the ECO adds.

======================== ================ ================ =====
Unit                     Generic gates    Mapped cells     Flops
======================== ================ ================ =====
``u_lookup``             7,967 to 8,223   7,956 to 8,114   1,851
                         (+256)           (+158)           (+0)
``u_sequencer``          2,962 to 3,031   4,233 to 4,428   1,176
                         (+69)            (+195)           (+0)
Other units              unchanged        unchanged        +0
Bank                     +325             +353             +0
======================== ================ ================ =====

In the lookup the change is, for each of the 32 entries, a test that the
entry's count is zero and an AND-OR term with the decoded entry of the read
stage, all in the qualifiers that settle before the compare. In the sequencer
it is two 5-bit comparators, two 4-bit incrementers on the slot counts, and
the multiplexers of the reissue. No flop is added, so the ECO adds no scan
cell. The ECO's first form took the empty entry's retire from the ready
queue's head, which cost 35 mapped cells in the lookup but put the queue read
ahead of the qualifiers (run 023).

On the layout
-------------

The count that the requirements limit is the one in the routed partition,
which sign-off's ``frozen`` check takes against the base's final database
(``signoff/mshr_bank_eco.toml``). ``make layout-bank-eco`` builds the ECO
partition from the routed base in two rounds of the routed ECO round
(``flow/common/eco_route.tcl``): round 1 applies the edit of ``make
eco-edit`` (written by ``edit.py`` from the ECO netlist and the routed
netlist, and proven by ``make eco-edit-check``) with every base cell locked,
and routes every net again; round 2 repairs slew and setup by sizing, adds
hold buffers, keeps every base cell where it stands, and routes the nets it
changed. Run 027 gave:

=================== ========= ========= =========================================
Figure              Round 1   Final     Limit
=================== ========= ========= =========================================
``cells_added``     237       244       with ``cells_moved``, at most 250
``cells_moved``     0         0
``cells_resized``   0         2
``cells_removed``   26        26
``nets_rerouted``             12,890    (round 1 routes every net)
Setup at SS         -159.9 ps +6.6 ps   0
Hold at FF                    +7.4 ps   0
=================== ========= ========= =========================================

The partition's sign-off passes every check, the size goal among them. Of
the 237 cells of the edit, 117 come from the patch netlist, 48 are copies of
routed gates that read ``filled_q`` and must read ``retiring_onehot`` in the
merge and park qualifiers while keeping ``filled_q`` elsewhere, 32 are
inverters, and 40 are copies of the ECO netlist's cones for the sequencer's
slot counts and row registers. Round 2 added 7 hold buffers.

The ECO top is the base top's closed layout around the ECO partition, whose
pins and abstract are the base's. Its sign-off counts 0 cells added,
removed, resized or moved and 0 nets rerouted (run 027), and it gives SIGNOFF
PASS with the base top's timing.

Three changes to the edit brought it from 294 cells (run 025) to 237:

* The patch reads each register in the polarity of its flop, which has only
  a QN pin, and writes the complement of ``retiring_onehot``, which the
  qualifiers read. Each entry takes one AND-OR-invert cell over a decode of
  the final row's entry in two groups of bits and the entry's empty test.
  These two cells of each entry are instantiated in ``patch.v``, since ABC
  decoded each entry in a cell of its own.
* ``patch.tcl`` maps the rest of the patch with unit cell areas, so that ABC
  minimizes cells rather than area, and the patch qualifies the base's
  ``drain_issue`` (a ``base:`` port) instead of copying its ECO cone.
* A routed cell that the edit leaves without a load is reconnected in place
  of a new cell of the same master, where it stands (``eco_edit_reuse`` in
  the edit). Thirteen cells are reused, most of them the copied gates'
  originals.

Runs 023 and 025 missed the size goal with 342 and 302 cells. In run 023 the
first form of the patch took the empty entry's retire from the sequencer's
ready queue in the same cycle. The edit's cells then came after 978 ps of
base logic, and setup missed by 233.7 ps.

ECO-ready base
--------------

The ECO revision is meant for the next stepping, and a stepping that changes
only metal and via masks needs every cell of its change in the base already.
The ECO-ready base (release 1.1, ORFS variant ``ready`` of the partition,
``make layout-bank-ready``) is the base partition with two kinds of cells
added after global placement, both without a load and with every input on a
tie-low cell:

* The cells that the release-1.0 ECO adds (237 of the edit and 7 hold
  buffers), each of the master that its rounds gave it and at the place where
  they put it. ``ready_cells.tsv`` lists them; ``make eco-ready-cells`` writes
  it from the release-1.0 ECO partition (``ready_cells.tcl``). The two cells
  that the ECO resizes get their larger size after the tree, ahead of timing
  repair.
* Spare cells for fixes that are not yet known, in clusters over each unit of
  the partition: eight over the lookup array, three over the sequencer, two
  over the request queue, one over the fill path and one over the read port.
  The registers of a unit keep their RTL names, so a cluster's centre comes
  from a k-means split of the unit's registers after global placement.

Each cluster holds the same mix, chosen from the logic that a fix would
touch:

=============== ====== ============================================
Cell            Count  Use
=============== ====== ============================================
INVx1           2      polarity, and the select of a mux
BUFx2           2      hold and repeaters
NAND2x1         2      gating and decode
NOR2x1          2      gating and decode
AOI21x1         1      qualifiers, as in the release-1.0 patch
OAI21x1         1
XOR2x1          1      compares and parity
AO22x1          1      a mux, with an inverter (the library has none)
SDFHx1 (LVT)    1      a new state bit
=============== ====== ============================================

Every spare input, and every input of a pre-placed cell, is on a tie-low
cell (TIELOx1) placed among its loads. A tie takes at most eight pins within
10 um of the first, so that taking one cell leaves the others tied and the
tie nets stay short. A spare flop's clock pin is on the partition's clock
net before the tree is built, so it is a sink of the tree like every other
flop, and using it changes no clock wire. Its D pin is tied low and its SE
is on ``scan_en``, as every scan flop's. The placement hook places the spare
and pre-placed cells before it stitches the chains, so the stitch by
location takes each spare flop into the chain that passes it: the chains
hold every flop of the level, at most 480 each, under the specification's
500. The hook stops if a chain would end on a spare flop, since the scan
output would then be the spare's only load (``make spare-chain-case`` shows
that stop). An unused spare flop holds 0 in functional mode and shifts like
any other; a fix that uses it changes only its D net and its QN loads.

Top-level spare cells
---------------------

The release-1.0 ECO changes no cell of the top, so the ECO-ready top (variant
``ready`` of ``purchasel_mshr``, ``make layout-top-ready``) holds spare cells
only. Its placement hook (``flow/purchasel_mshr/place_ready.tcl``) runs the
base's hook, then ``flow/purchasel_mshr/spares.tcl``, which places 21 clusters
with the same procedures as the partition, each at a k-means centre of one
unit's registers (the response buffers' RAMs are left out):

=============================== ======== ===================================
Unit                            Clusters Where
=============================== ======== ===================================
Port buffers (``g_port``)       4        the spine's west end, by the PE pins
Bank request stages             2        the request crossbar
Fan-out crossbar                2        between the response rows
Drain skids                     3        along the spine
Response buffers                4        the spine's west half, both rows
Fill router                     3        the spine's east half
Memory port                     2        the east end
Configuration                   1        the east end
=============================== ======== ===================================

The top's logic is port and skid registers, round-robin arbiters and the
crossbars' multiplexers, so its cluster differs from the partition's:

=============== ====== ============================================
Cell            Count  Use
=============== ====== ============================================
INVx1           2      polarity, and the select of a mux
BUFx2           2      hold and repeaters
NAND2x1         2      gating and decode
NOR2x1          1      gating and decode
AND2x2          1      an arbiter's grant term
AOI21x1         1      qualifiers
OAI22x1         1      a mux bit, the top's most common mux form
AO22x1          1      a mux bit
XNOR2x1         1      compares
SDFHx1 (LVT)    2      new state bits
=============== ====== ============================================

That is 294 spare cells and 84 tie cells, 1.0% of the top's 29,543 logic cells
(1.3% with the ties). Ties, the flops' clock and scan pins, and the chains
follow the partition's rules above: every input on a TIELOx1 that takes at
most eight pins within 10 um, spare flops on the top's clock net before the
tree so that they are its sinks, D tied low, SE on ``scan_en``, and each
stitched into the top chain that passes it (480 flops a chain at most).
``make spare-cells`` lists every spare cell of both levels with its place and
use, and writes the cluster table of the integration notes
(``doc/spare_cells.rst``).

Metal-only edit
---------------

``make eco-edit-ready`` writes an edit for the routed ``ready`` database that adds,
removes and moves no cell. It runs ``edit.py --pool``, which finds the edit
as above and then maps it onto cells that stand in the layout already: the
``ready_<name>`` cells, the spare cells ``spare_<cluster><k>_<kind>_<copy>`` and
the ties ``spare_tie_<n>`` (pin ``L``, net ``spare_tie_<n>_lo``).

The pool is every ``ready_*`` and ``spare_*`` cell whose outputs drive
nothing but scan inputs (a spare flop drives the next flop's SI in its
chain), the ``spare_tie_*`` cells excepted. A new cell of the edit is mapped
onto a pool cell by this rule:

* The pool cell has the same logic function and the same pins. The function
  is the master's name without its drive strength and threshold voltage, so
  ``NAND2x1_ASAP7_75t_R`` and ``NAND2x2_ASAP7_75t_SL`` are both NAND2.
* A new cell first takes the pre-placed cell of its own name
  (``ready_eco_cell_<n>`` for ``eco_cell_<n>``), which the release-1.0 rounds
  placed and sized for the same copy, where its function fits. The generator
  numbers its cells in the same order on any routed base of the same
  synthesis, so a name stands for the same logic.
* Every other new cell takes the free cell of its function nearest to the
  centre of the placed cells that share its nets, by Manhattan distance
  between cell centres. The pairs of every new cell with every free pool cell
  are taken shortest first. At equal distance the new cell's own master goes
  first, then the lower cell number, then the pool cell's name. New cells that
  meet only other new cells are mapped in a second pass, from the pool cells
  chosen for their partners.

The edit takes a pool cell off its ties (``eco_edit_take``) and connects it as
the new cell. If the pool holds fewer cells of a function than the edit needs,
the generator stops with a list of each short function, its need and the
pool's count, and writes no edit. It never adds a cell in this mode.

A routed cell that the edit leaves without a load is still reconnected in
place of a new cell of its master, where it stands, as in release 1.0. The
others are retired where they stand (``eco_edit_retire``). Their output nets
are destroyed, and each of their signal inputs goes to the nearest tie net
that has fewer than 8 loads once the taken pool cells have left their ties.
The edit places no cell, so it has no ``eco_edit_place``, and its list of
touched nets includes every tie net whose loads changed. The places come from
``placement.tsv``, which ``write_netlist.tcl`` writes beside the routed
netlist when ``ECO_PLACEMENT`` names a file.

``make eco-edit-ready-check`` applies the edit alone and proves it against the
ECO netlist as ``make eco-edit-check`` does. The cut of the edited netlist
leaves out the ``ready_*`` and ``spare_*`` cells that drive nothing but
scan inputs (``cut.py --unused``). Without that the 15 spare flops would add
registers that the ECO netlist lacks, and ABC compares only networks with the
same inputs. These cells' inputs are tied, and their outputs float or reach
only the next flop's SI, which the cut does not read (it compares the
function with SE low), so no proved point depends on them. ``make eco-edit-ready-fault`` leaves the NAND2 cells
out of the pool (``--pool-exclude 'NAND2x*'``) and passes when the generator
stops on that shortfall. On the ECO-ready partition of run 030 the edit gives:

===================== ============ ============
Figure                Release 1.0  Metal-only
===================== ============ ============
``cells_added``       237          0
``cells_removed``     26           0
Routed cells reused   13           13
Pool cells taken                   237
Cells retired                      26
Tie nets changed                   91
Pins moved            161          161
Nets touched          583          674
===================== ============ ============

Every one of the 237 pool cells taken is the ``ready_`` cell of its name,
1.7 um on average from the centre of the placed cells that it connects to,
and 21.2 um at most. The proof gives ECO EQUIV PASS on 9,039 points. The check
takes about a minute, of which ABC's proof takes 5 s.

The first form of the rule went by distance alone. It gave 115 of the copies
their own ``ready_`` cell and the rest a cell of the same function up to
25.8 um away, which lengthened the wires of the merge qualifier. After round
1, setup missed by 30.0 ps on 147 endpoints, on a path from
``u_sequencer.row_entry_q[2]`` to ``u_lookup.hold_request_q[0]`` whose
``ready_eco_cell_37`` drove 12.2 fF at 191.6 ps of slew, where the release-1.0
ECO's cell of that name drove 6.7 fF at 109.0 ps (run 030).

``make layout-bank-ready-eco`` applies the edit in round 1 and takes hold buffers from the pool in
round 2 (``ECO_METAL_ONLY=1``: no cell is added, moved or resized, and the fill stays). Both rounds
route every net again, since routing only the touched nets kept spacing violations between untouched
clock wires and the supply rails.

On run 030's partition the ECO partition routed with 0 violations and missed setup by 10.4 ps at SS
on 33 endpoints. The worst path was release 1.0's worst path with the same cells in the same places,
and it lost 16 ps to the ECO-ready partition's own clock tree and wires (runs/030-eco-ready-bank.rst).
A metal-only round cannot resize, so the third attempt gives such paths their room in the base:
``make eco-ready-cells`` reads each added cell's worst setup slack at SS in the release-1.0 ECO
partition, on sign-off's extraction, and a cell under 50 ps (``READY_FAST_SLACK``) is pre-placed in
the SLVT flavour of its master (46 of 244; 17 were SLVT already). The flavours share one footprint
and the base leaves the cells without a load, so the ECO-ready partition's placement, routing and
sign-off figures are run 030's, its leakage aside (+0.5 uW). On that base (run 031) the worst path of
run 030 gains 69 ps in its three ECO cells and reads +58.4 ps (an OpenROAD session on sign-off's SS
extraction); the metal-only ECO partition gives SIGNOFF
PASS with setup +15.4 ps at SS on a base path and hold +6.3 ps at FF, one hold buffer taken from the
pool, 0 cells added, removed, moved and resized, and every layer below M1 equal
(runs/031-release-1.1.rst).

Running
-------

=================== ==========================================================================
Command             What it does
=================== ==========================================================================
``make eco-rtl``    copies ``rtl/`` to ``build/eco/rtl`` and applies ``rtl.patch``; an offset,
                    fuzz or rejected hunk fails
``make eco-test``   every bench run with ``+eco`` on the copy, and the ECO run
                    ``+test=late_merge +eco``
``make eco-faults`` the ECO run on the base revision and on each patch in ``faults/`` (applied
                    after ``rtl.patch``), each of which must fail
``make eco-size``   the size comparison above
``make eco-patch``  writes ``rtl.patch`` again from an edited ``build/eco/rtl``
=================== ==========================================================================

The bench runs are described in the testbench notes (*Purchasel-MSHR
testbench*, section "ECO revision"). The
ECO revision's bench has thirteen runs: the twelve of the base with ``+eco``,
and ``late_merge``.
