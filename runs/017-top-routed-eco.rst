017: the routed ECO on run 016's top
====================================

``flow/common/eco_route.tcl`` (commit 8816257 and the one after it) was run
on copies of run 016's routed top (``5_route.odb``) in an ORFS variant of
its own, on 6 threads, through ``make ... eco-route``. It extracts the routed
wires with the flow's rules, reads them at both corners, repairs, legalizes
only new and resized cells, unroutes their nets and routes them again.

Extraction
----------

The flow's own extraction gave the figures that sign-off gave on run 016,
in the script's log::

   ECO before round 0: worst setup slack -18.5 ps, hold slack -20.1 ps at slow
   ECO before round 0: setup endpoints missing at slow: 6, hold: 49
   ECO before round 0: worst setup slack 191.3 ps, hold slack -26.4 ps at fast
   ECO before round 0: setup endpoints missing at fast: 0, hold: 192
   ECO before round 0: 14 register clock pins over 58.0 ps at the slow corner

against sign-off's setup -18.5 ps, hold -19.8 ps (SS, 48 endpoints) and
-26.4 ps (FF, 155 endpoints). The 13 slew misses were the same pins, worst
``output12031/A`` at 345.48 ps.

Repairs
-------

First trial: the two leaf buffers of the slow clock edge went from
BUFx12 to BUFx16f; ``repair_design`` inserted 13 buffers in 14 nets;
``repair_timing -setup`` resized 7 cells (estimate +3.9 ps); the hold pass
added 955 buffers in 7 passes (582 endpoints under its 6 ps target in the
first). Placement moved the 977 new and resized cells by at most 13.6 um,
and 594 nets lost their wires.

Detailed route
--------------

The router's first pass had 0 violations at 20% of the die and 1,069,451 at
30%, at 30.8 GB, and the run was stopped. A second trial with the hold pass
off (22 changed cells, 39 nets unrouted) gave 1,094,141 at 30% and was
stopped too. Two control runs on the same routed database, with no edit:

* ``detailed_route`` alone: 244 violations at 30%;
* ``remove_fillers`` and an incremental global route with nothing changed,
  then ``detailed_route``: 210 violations at 30%.

So the count comes with the edits, the placement of the changed cells or the
unrouting of their nets, and not from reading the routed top again nor from
the incremental global route. Which of these steps causes it was not found.

Decision
--------

The routed ECO leaves ``make signoff`` (mk/signoff.mk names it as not part of
the build). The hold repair moves to the global route instead, where the
stock repair had run without end: ``flow/purchasel_mshr/grt.tcl`` now plans
a number of delay buffers for each endpoint under 10 ps from one timing, as
far as the endpoint's setup slack pays, upsizes clock leaves with slow edges
and inserts the buffers inside an incremental global route (run 018). Its
first two forms stopped with EST-0104 (inconsistent parasitics state) when
cells were edited outside the resizer on the global route's estimate: once
at a second estimate, once at the insertion itself.

Power of run 016
----------------

Run 016's 107.8 mW left out the four partitions. Its macro power was
92.41 mW against run 015's 169.60 mW; the difference, 77.19 mW, is four
times the partition's own 19.30 mW. The tool counts a partition's power
only from a run of its own that passed on the same GDS, and the partition's
GDS had been streamed again before the top's run (the levels miss of run
016). With the partitions, run 016's power is about 185 mW at TT.

Later trials (same session as run 018)
--------------------------------------

* Extraction in the script's session, then ``detailed_route`` with no edit:
  the router's memory reached 27.3 GB at 20% of its first pass and the
  machine's memory limit ended it (the controls above stayed near 9 GB).
* The script with its extraction moved to a separate OpenROAD (the layout
  written to a copy, extracted there, the SPEF read back) and the first
  trial's edits (977 changed cells): 27.2 GB at 20%, stopped.

Neither the extraction alone nor the edits alone were shown to cause it;
the routed ECO stays out of the build.
