032: Release 1.1 with the spare flops in the scan chains
=========================================================

Run 031's layouts of release 1.1 gave SIGNOFF PASS at all four levels, but SCAN SHIFT failed on them:
the spare flops (15 a partition, 42 at the top) were sinks of the clock tree with D, SI and SE tied
low, in no scan chain. Issue 18 asks that a level's new flops join its clock leaves and scan chains.

What changed (commit ea2934a and those after it)
-----------------------------------------------

* Both levels' placement hooks of the ECO-ready base (``flow/mshr_bank/place_ready.tcl`` and
  ``flow/purchasel_mshr/place_ready.tcl``) now place the spare and pre-placed cells first and then run
  the base's hook, which stitches the chains by location and buffers the ports. The stitch takes every
  scan flop of the level, so each spare flop joins the chain that passes it.
* A spare flop's SE goes to ``scan_en`` and its clock to ``clk`` before the tree, as before; only D is
  tied low (``spare_flop`` in ``flow/common/spares.tcl``).
* ``spare_chain_ends`` stops the hook if a chain would end on a spare flop, through the port buffers:
  the scan output would then be the spare's only load. ``make spare-chain-case`` hands the last flop's
  net of chain 0 to a spare flop in the placed partition and sees it stop::

     Error: spare_chain_end.tcl, 32 spares: scan_out[0] is driven by spare flop spare_request1_sdfhx1_0
     CASE PASS: the chain-end test stops on a chain that ends on a spare flop

* The ECO generator's pool, the equivalence cut's ``--unused`` and ``make spare-cells`` count a cell as
  unused when its outputs drive nothing but scan inputs: the next flop's SI, directly or through the
  hold buffers of a scan path (``Circuit.functional_loads`` in ``eco/netlist.py``). The first form took
  only a direct SI for a scan input, and the generator stopped on the partition of this run::

     eco edit: the netlists' registers differ, e.g. ['spare_fill0_sdfhx1_0', 'spare_lookup1_sdfhx1_0', ...]

  since 7 of the 15 spare flops reach the next SI through hold buffers. The cut also leaves out every
  gate whose outputs reach only scan inputs, so that no gate of the cut reads a net without a driver;
  the cut compares the function with SE low and reads no SI.

The run
-------

A copy of run 031's tree (synthesis and floorplans kept, their scripts unchanged), at the commits
above, 14 threads for the partition, then 11 for the top beside 4 for the partition's ECO rounds. The
flow restarted each level from global placement, whose scripts changed.

The ECO-ready partition (``make layout-bank-ready``, 21 min at 14 threads)::

   spares: 1 clusters over u_read_port.*, 195 spare cells and 154 ties so far
   Scan: scan_in[0] to scan_out[0] through 466 flops
   ...
   Scan: scan_in[8] to scan_out[8] through 467 flops
   spares: no chain of 9 scan outputs ends on a spare flop

Nine chains of 466 or 467 flops take all 4,195 (run 031: 464 or 465, 4,180). Routed with 0
violations. ``signoff run signoff/mshr_bank_ready.toml``::

   SIGNOFF PASS mshr_bank-ready: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The metal-only ECO partition (``make layout-bank-ready-eco``, 1 h 35 min at four threads beside the
top's flow) wrote run 031's edit and proved it::

   ECO edit: 0 cells added, 0 removed, 13 reused, 237 pool cells taken, 26 retired, 91 tie nets changed, 161 pins moved, 674 nets touched
   ECO EQUIV PASS: 9039 points proved
   cut: build/eco/edit_ready/mshr_bank_edited.v: 341 unused cells left out, and 296 gates that drive only scan inputs

Round 2 took one hold buffer from the pool (``ready_eco_eco_63838`` at
``u_sequencer.drain_credit_q``), as in run 031. Both rounds routed every net with 0 violations.
``signoff run signoff/mshr_bank_ready_eco.toml``::

   SIGNOFF PASS mshr_bank-ready_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make gds-base-layers`` on the two partitions' GDS: ``GDS BASE LAYERS PASS: 16 layers equal``.

============================ ======================== ========================
Figure                       ECO-ready partition      Metal-only ECO partition
============================ ======================== ========================
Setup at SS                  +19.0 ps (031: +12.3)    +17.2 ps (031: +15.4)
Hold at FF                   +8.1 ps (031: +5.8)      +7.7 ps (031: +6.3)
Hold at SS                   +21.0 ps                 +21.8 ps
Utilization                  55.80%                   55.80%
Wire length                  163,888 um               167,171 um
Vias                         263,417                  265,636
Power at TT                  19.329 mW                19.351 mW
Leakage at TT                0.3033 mW                0.3032 mW
Clock-pin slew at TT         30.0 ps                  30.5 ps
Cells added, removed, moved  n/a                      0, 0, 0, 0
and resized
Pre-placed cells used        n/a                      237 by the edit, 1 as a hold buffer
Spare cells used             n/a                      0 of 195
============================ ======================== ========================

Scan at the partition, from ``make scan-shift`` on the placed partition in a scratch folder (the top
it read was run 031's, which fails on its own spare flops)::

   scan-shift: mshr_bank has 9 chains through 4195 flops (4195 own, 0 in partitions)

The top's 42 spare flops joined its 16 chains in the same way (463 or 464 flops each, 7,422 in all)::

   spares: no chain of 52 scan outputs ends on a spare flop

.. image:: 032-bank-spares.png

Run 032's final ECO-ready partition (``make spare-pictures``): the spare cells and their ties in
green (15 clusters), the planned ECO's cells in yellow, the two RAMs on the right.

The base-layer comparison of the tops
-------------------------------------

Layer 31/0, on which run 031's comparison of the two tops stopped, holds one box in each top GDS,
(0.54, 0.54) to (18.0, 278.37) um. That is the top's one soft placement blockage in the final DEF
(``PLACEMENT + SOFT RECT ( 540 540 ) ( 18000 278370 )``, DEF units of 1/1000 um): the kit's .lyt has
the DEF reader produce placement blockages on a layer named ``PLACEMENT_BLK``, which the layer
properties do not number. ``scripts/gds_base_layers.py`` now lists it and compares nothing on it.
On run 031's two tops::

   GDS BASE LAYERS PASS: 16 layers equal
   note  31/0    PLACEMENT_BLK in A and B: drawn by the stream step, no mask, not compared

The ECO-ready top
-----------------

``make layout-top-ready`` started the top again from synthesis, since the partition's views changed
(clock insertion of ``views_ready`` 271.8 ps median at SS and 160.5 ps at FF). Synthesis to routing
took 1 h 45 min at 11 threads (detailed route 1 h 6 min, 0 violations), and the closure round 1 h 1
min (61 hold buffers, 52 drivers upsized for slew, every net routed again with 0 violations). The make
was then stopped at the second round's first step and started again at 15 threads; the content stamps
kept the closure round. The second round split no clock leaf this time and repaired hold to 15 ps::

   ECO: 0 clock leaves split
   ECO: 11 drivers upsized for slew
   Hold plan: 800 endpoints under 15 ps, 800 get buffers, 0 of them fewer than their deficit asks for want of setup slack

Sign-off's slack check on the second round's layout passed (``PASS  slack  36 of 36 items``), and the
third round buffered the three endpoints that its hold reports name under 10 ps (7.8 to 9.9 ps). Both
rounds routed every net with 0 violations, 52 min each at 15 threads. ``signoff run
signoff/purchasel_mshr_ready.toml --record`` on the final layout (``ready_final``)::

   SIGNOFF PASS purchasel_mshr-ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO top (``make layout-top-ready-eco``: the final top's database with the metal-only partition's
views and GDS; no top cell or wire changes) and ``signoff run signoff/purchasel_mshr_ready_eco.toml
--record``::

   SIGNOFF PASS purchasel_mshr-ready_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

======================== ============= ============= ============= ============
Figure                   Release 1.0   Ready (031)   Ready (032)   Limit
======================== ============= ============= ============= ============
Placed cells             44,569        45,575        46,454
Cell area                6,433.7 um2   6,524.4 um2   6,587.6 um2
Utilization of the core  68.69%        68.82%        68.91%
Setup at SS              +19.9 ps      +6.3 ps       +5.6 ps       0
Hold (worst corner)      +3.5 ps FF    +4.6 ps FF    +12.0 ps FF   0
Clock-pin slew at TT     58.9 ps       46.6 ps       54.9 ps       60 ps
Port register skew       40.2 ps       40.3 ps       35.0 ps       55.6 ps
Wire length              697,634 um    701,669 um    698,394 um
Power at TT              183.06 mW     183.54 mW     183.42 mW
Leakage at TT            2.1547 mW     2.1552 mW     2.1548 mW
IR drop                  1.42%         1.42%         1.42%         2%
======================== ============= ============= ============= ============

The ECO top: setup +3.5 ps at SS, hold +12.0 ps, 0 cells added, removed, moved or resized. The
setup room of both tops stays far below release 1.0's, and the worst paths were not compared with
release 1.0's in this run either.

.. image:: 032-top-spares.png

Run 032's final ECO-ready top (``ready_final``, ``make spare-pictures``): the four partitions (blue),
the 16 response RAMs in two rows, and the 21 spare clusters in green along the spine.

``make gds-base-layers-1.1`` compares both levels' GDS of the two revisions::

   GDS BASE LAYERS PASS: 16 layers equal
   GDS BASE LAYERS PASS: 16 layers equal

the second with ``note  31/0 PLACEMENT_BLK in A and B: drawn by the stream step, no mask, not
compared``.

Own checks on run 032's layouts
-------------------------------

``make own-checks-ready-run`` and ``make own-checks-ready-eco-run``, after the four sign-offs. Both
fail on one check, FLAT TIMING; the other three pass:

* RESET XCHECK PASS on the stitched netlists of both revisions.
* SCAN SHIFT PASS: ``mshr_bank has 9 chains through 4195 flops``, ``purchasel_mshr has 52 chains
  through 24202 flops (7422 own, 16780 in partitions)``, ``balance: chains of 463 to 467 flops``.
* CHECK TARGETS PASS (SLVT 10.8% partition, 9.4% top, 10.4% chip; channels 5.4 um; IR drop 2.28%).
* FLAT TIMING FAIL (listed miss):

  ====== ====== ====== ================== ==================
  Mode   Corner Check  ECO-ready base     Metal-only ECO
  ====== ====== ====== ================== ==================
  func   slow   setup  -4.0 ps (FAIL)     -5.1 ps (FAIL)
  func   slow   hold   +11.1 ps           +12.8 ps
  func   fast   setup  +181.0 ps          +182.9 ps
  func   fast   hold   +8.1 ps            +7.7 ps
  shift  slow   hold   +28.5 ps           +28.1 ps
  shift  fast   hold   +8.1 ps            +7.7 ps
  ====== ====== ====== ================== ==================

  The one failing endpoint is ``scan_out[2]``, an output of the top, in functional mode. It is also the
  top's worst setup path in sign-off, +5.6 ps at SS: ``u_bank0``'s clock to ``scan_out[2]`` arc of the
  partition's slow view (502.0 ps), three buffers of the top (312.8 ps) and the output's external
  delay of 555 ps against a port register's clock. Flat timing, which reads the partition's own cells
  and wires instead of its view, reads the path 9.6 ps slower (10.7 ps on the ECO revision). That path
  in the partition runs from the last flop of chain 2 to its scan output. The chains' order changed
  when the spare flops joined them, so the last flop may not be run 031's; which flop ends chain 2 and
  where its 502 ps go was not read in this run. Run 031's flat timing passed at +12.3 ps.

  Correction (run 033): the reading above is wrong. Run 033 read the path in full in both analyses:
  flat timing reads it 2.0 ps faster than sign-off, and the gap between the verdicts is the output
  budget's reference register, which flat timing picks 11.7 ps earlier (runs/033-output-buffers.rst).

``make spare-cells`` on run 032's layouts (after the fix below) wrote ``doc/spare_cells.rst``::

   spare-cells mshr_bank ready_eco: 195 spare cells (0 used), 244 planned ECO cells (238 used), 154 ties holding 448 inputs
   spare-cells purchasel_mshr ready_eco: 294 spare cells (0 used), 0 planned ECO cells (0 used), 84 ties holding 567 inputs

Its first run counted 7 partition and 38 top spare flops as used: ``scripts/spare_cells.tcl`` then
skipped only a direct SI, not the hold buffers of a scan path. It now follows such buffers, as the ECO
generator does.

Hand-off
--------

``make handoff HANDOFF_REVISION=ready`` and ``HANDOFF_REVISION=ready_eco`` in the same tree at commit
4166128 (tree clean), after the own checks::

   handoff: revision ready, commit 416612863e60b6ce1eac967db0082f3756a951b2, tree clean
   HANDOFF PASS: revision ready, 22 files
   handoff: revision ready_eco, commit 416612863e60b6ce1eac967db0082f3756a951b2, tree clean
   HANDOFF PASS: revision ready_eco, 22 files

The two took 21 min together at eight threads, beside a CI run.

