019: the routed ECO round on the partition
==========================================

``flow/common/eco_route.tcl`` was rewritten and run through ``make
eco-round`` on copies of run 018's routed partition (``5_route.odb`` of
``mshr_bank``, 23,675 cells and 2 SRAMs), each round in an ORFS variant of
its own on 4 threads, timed with sign-off's parasitics of that layout
(``ECO_PARASITICS``, run 018's sign-off of the partition). ``FLOW_WORK``
named a work folder that held a copy of the routed partition as variant
``base``. Three rounds ran: a control with no edit (all four repairs set to
0), a round with the repairs on, which added hold buffers, and a round with
a test edit through the ``ECO_EDIT_TCL`` hook and no repair.

Cause
-----

Run 017's first two trials extracted the routed wires with
``extract_parasitics`` in the round's own session. Extraction rewrites the
wires of every net into its own ordered form. On the partition the 23,859
routed nets came back with one path each (506,801 paths before), joined at
37,506 junctions and 622 shorts, and all 39,112 of the router's patch
rectangles were gone, counted with odb's wire decoder before and after.
The router then reads a different layout from the one it wrote. The same
extraction, on the routed partition read afresh and followed by
``detailed_route`` with no edit at all, gave in the router's log::

   Completing 20% with 0 violations.
   Completing 30% with 348790 violations.
   Completing 100% with 877448 violations.
   Error: checkConnectivity break, net _00000_
   Segmentation fault

with 752 nets reported broken, at 11.9 GB. This is the partition's form of
run 017's 1.07 million violations at 30%. The round now reads sign-off's
SPEF at each corner (``read_spef -corner``) and extracts nothing.

Run 017's third trial, with the extraction in a separate OpenROAD, was
stopped at 20% of the first pass at 27 GB with no violation reported yet.
A round's first pass costs about as much as a full pass of the router,
because every routed wire is loaded from the start: on the partition the
rounds peaked at 11.0 GB on 4 threads, against 11.7 GB on 8 for the flow's
own route. Whether that trial would have routed the top was not shown.

The settings that differ between the old script and ORFS's
``detail_route.tcl`` were checked and were not the cause. The routed
database keeps the routing layers (M2 to M6, clock nets M4 to M6) and the
guides of every routed net, the platform sets no via-in-pin layers, and the
flow's own route ran with ``-droute_end_iter 64 -verbose 1
-drc_report_iter_step 5``, which the round now builds the same way
(``DETAILED_ROUTE_*`` and the other variables that ``detail_route.tcl``
reads), together with its antenna loop.

Re-read clock wires
-------------------

With no edit, the router's first pass still reports 237 violations, all
``Metal Spacing`` on M1 (73) and M2 (164). Each has a clock net on one side
(84 nets of the tree, its roots and the gated leaves), 191 of them against
a supply rail. The flow's own route ended with none on the same wires, and
sign-off's routing and DRC checks pass them. Passes 0 to 2 do not rip up
wires that were read in routed, so the count stands until pass 3, which
leaves 2, and pass 4 clears them. Run 017's controls on the top (244 and
210 at 30%) are of the same size. Sign-off's routing check notes that it holds nets
with a non-default rule to the LEF's spacing, not to that rule's. Why the
router flags these wires when it reads them back was not found.

The round
---------

The round reads ``5_route.odb``, the flow's constraints with the tree built
and sign-off's SPEF, removes the fill, opens an incremental global route,
sources the edit of ``ECO_EDIT_TCL`` if one is named, runs the repairs that
are switched on (``ECO_REPAIR_CLOCK``, ``ECO_REPAIR_DESIGN``,
``ECO_REPAIR_SETUP``, ``ECO_REPAIR_HOLD``, all on unless set to 0) and
legalizes with every unchanged cell locked. It then removes the wires of
the nets whose pins changed or moved, found against a record of every
cell's master, place, orientation and connections taken before the edits,
and of the nets that the edit lists in ``::eco_touched_nets``. It closes the
incremental global route, routes, stops on any violation or unrouted net
that is left, fills, connects the supplies and writes ``6_1_fill.odb`` and
``6_1_fill.sdc``. ``make eco-round`` then runs ORFS's final report and GDS
in the same variant.

The hold pass uses ``eco_hold_plan`` and ``eco_hold_apply`` of
``flow/common/repair.tcl`` unchanged, with a target of 10 ps. The plan takes
endpoints under the target at either corner. All 110 of this partition's
were at the fast corner, and none at the slow one.

``make eco-round ECO_ROUND_EDIT=FILE`` hands the edit to the round as
``ECO_EDIT_TCL``. The test edit (``tests/cases/eco_edit_buffer.tcl``) puts
a buffer ahead of one fill buffer data input with odb alone and lists its two
nets. The round's log::

   ECO test edit: eco_test_buffer between net1870 and u_fill_buffer_ram.u_ram/wd_in[91]
   ECO: 2 cells new, removed, resized, moved or reconnected
   ECO: 2 nets changed, 1 of them unrouted here
   ECO: 2 nets to route

In the hold round, the resizer's edits had the incremental global route
remove the wires of the hold buffers' nets before the round's own unroute,
which found none left to remove (``0 nets unrouted``, ``204 nets to
route``). The later log line counts both.

Results
-------

Sign-off's placement, routing and timing checks on the hold round
(``--only timing,routing,placement``) gave ``SIGNOFF PARTIAL mshr_bank (not
signed off): 10 passed``, with setup +12.953 ps at SS and hold +9.771 ps at
FF in both modes, 0 router violations and 55.25% utilization (55.17%
before). The plan counts 10 ps of fast-corner delay a buffer, so 14
endpoints came out between +9.2 and +10 ps.

Slack is from the flow's constraints (mode ``flow``) with sign-off's SPEF
of each layout, in ps, and sign-off's own figures are in the last row. A
round's time leaves out ORFS's final report and GDS, about 1.5 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018's partition
     - Control round
     - Hold round
     - Test edit round
   * - Setup, slow / fast
     - +13.4 / +148.6
     - n/a
     - +13.0 / +148.4
     - n/a
   * - Hold, slow / fast
     - +14.5 / -0.8 (3 endpoints)
     - n/a
     - +27.2 / +9.2
     - n/a
   * - Endpoints under 10 ps of hold, fast
     - 110
     - n/a
     - 14
     - n/a
   * - Cells added
     -
     - 0
     - 113 (BUFx2)
     - 1
   * - Nets routed by the round
     -
     - 0
     - 204
     - 2
   * - Nets whose wiring changed
     -
     - 189
     - 297, and 113 new
     - 193, and 1 new
   * - Violations after each pass
     - 0 (flow's route)
     - 237, 237, 237, 2, 0
     - 580, 255, 250, 12, 0
     - 243, 237, 237, 3, 0
   * - Round time, peak memory
     - 39 min, 11.7 GB (flow's route, 8 threads)
     - 35 min, 11.0 GB
     - 33 min, 11.0 GB
     - 31 min, 10.8 GB
   * - Sign-off setup SS / hold SS, FF (func)
     - +13.4 / +21.3, +5.6
     - not run
     - +13.0 / +27.2, +9.8
     - not run

Failed or unchecked
-------------------

* The first control round, a draft of the script run without the make
  target and with ``-drc_report_iter_step 1``, reached 0 violations and then
  stopped with ``invalid command name "k"``: its script had been edited while
  it ran, and OpenROAD reads a script as it goes. Its DRC reports of each
  pass gave the figures of the re-read clock wires above. The control was
  run again through ``make eco-round``.
* The top was not run. Its first pass will need more memory than its full
  route did at the same point.
* Sign-off ran only its placement, routing and timing checks on the hold
  round, and nothing on the control and test edit rounds.
* The round's stop on violations left after the route was not seen to
  fail, since no round ended with one. Its checks of the inputs were seen to
  fail on a missing edit, missing parasitics, a missing level and a round
  into its own source variant.
* The test edit (``tests/cases/eco_edit_buffer.tcl``) adds and reconnects
  cells but removes none, so the path for nets of removed cells ran on no
  input.
