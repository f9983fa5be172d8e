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
