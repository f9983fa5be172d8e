018: make signoff from a clean clone, with the bounded hold repair
==================================================================

``make signoff`` ran in a fresh clone of commit 8816257 (``FLOW_THREADS=8``)
and was started again twice in the same tree as commits landed during the
run:

* after the partition's detailed route, at commit e6d6da2 (the partition's
  finish and views, the top's synthesis, floorplan, placement and tree);
* after the top's global route had stopped with EST-0104, at commit ac07ca3
  with ``FLOW_THREADS=14`` (the top's global route on, sign-off of both
  levels and the own checks). This last invocation took 2 h 35 min.

The make targets' content stamps restarted no stage that an earlier
invocation had built: the commits in between changed only the top's global
route hook, ``flow/common/repair.tcl``, the routed ECO and mk/signoff.mk's
``layout-top``, which no longer runs that ECO. The clock tree's log
matches run 016's line for line (348 delay buffers, branch arrivals 754.7
to 832.0 ps, partition pins at 494.8 to 508.1 ps against 506.4).

Global route
------------

The bounded hold repair of ``flow/purchasel_mshr/grt.tcl``, in the flow's
log::

   Global route repair: setup 0.6 ps, hold -27.6 ps at slow
   Global route repair: setup 195.3 ps, hold -23.1 ps at fast
   Hold plan: 757 endpoints under 10 ps, 757 get buffers, 0 of them fewer than their deficit asks for want of setup slack
   Global route repair: 0 clock buffers upsized, 975 hold buffers added
   Global route repair: after the hold buffers, setup 0.6 ps, hold 10.0 ps at slow
   Global route repair: after the hold buffers, setup 195.3 ps, hold 2.1 ps at fast

The global route stage took 15 min. No clock leaf was over the 58 ps that
upsizes it on the global route's estimate.

Detailed route: 0 violations, 1 h 21 min on 14 threads, 29.6 GB peak.

Sign-off
--------

Partition: ``SIGNOFF PASS mshr_bank: 28 passed`` on the GDS that the top's
build streamed. Its ``6_final.odb`` has the same SHA-256 (a460fb1ba722...)
as run 013's layout.

Top: ``SIGNOFF FAIL purchasel_mshr (not signed off): 26 passed; failed:
record; open: slack, clocks, electrical``. DRC, LVS, routing, IR drop,
levels, gatesim, equivalence, bench, coverage and mutants pass. In the
tool's words:

* slack: ``setup/func/SS -0.039121 ns, pe_req_line[492] to
  g_port[14].u_buffer.entry0[50]$_DFF_P_/D; 6 of 17089 endpoints miss``;
  ``output_setup/func/SS -0.000955 ns, u_bank0/scan_out[0] to scan_out[0]``;
  ``hold/func/FF -0.002393 ns, scan_in[45] to
  g_response[15].u_response.resp_data[0]$_DFF_P_/SI; 4 of 17089 endpoints
  miss`` (run 016: hold -26.4 ps at FF on 155 endpoints, -19.8 ps at SS on
  48; now none at SS).
* electrical: ``slew/func/SS: 17 pins over; worst _33497_/A2 0.4111 ns``;
  the worst four are the loads of PE input nets (the input buffer
  ``input11120``, BUFx2, drives 36 fF at 243 ps slew), whose far loads
  gained hold buffers after the global route's slew repair. The same nets
  make the worst setup path: the AND gate behind that input buffer takes
  212 ps.
* clocks: ``slew/func/TT 61.232 ps (at most 60),
  g_response[12].u_response.resp_data[12]$_DFF_P_/CLK; 4 of 7380 pins
  over``: the same leaf as in runs 015 and 016, which the global route's
  estimate shows under the upsizing threshold.
* record: hold and power differ from the recorded run 016 figures (power
  now 185 mW with the four partitions counted); a run with ``--record``
  followed (below).

Own checks (``make own-checks`` within ``make signoff``): RESET XCHECK PASS
at RTL, netlist and layout; SCAN SHIFT PASS (52 chains of 461 to 465
flops); CHECK TARGETS PASS (partition insertion 288.9 ps, skew across the
partition pins at most +33.1 ps against 55.6, IR drop from the bumps to the
partition's cells 2.28% against 3%, SLVT 10.4% of the chip); FLAT TIMING
FAIL::

   func   slow  setup       -40.8        -99.9  FAIL
   func   slow  hold          6.3          0.0  PASS
   func   fast  hold         -1.5         -3.9  FAIL
   shift  fast  hold         -1.3         -1.8  FAIL

Next
----

Repair slew and setup again after the hold buffers at the global route
(``repair_design`` and ``repair_timing -setup`` inside the resizer, after
the incremental route of the buffers' nets), and give the input buffers of
the PE ports that drive far loads a larger size. The slow clock leaf needs
an upsizing threshold that the global route's estimate reaches, or the
routed ECO.

Recorded run
------------

``signoff run signoff/purchasel_mshr.toml -j 8 --record`` followed in the
same tree, with run 018's pending rows: ``SIGNOFF OPEN purchasel_mshr (not
signed off): 26 passed; open: slack, clocks, electrical``, the verdict that
this pass expects. Its figures are in runs/signoff.csv: power 185.0 mW at
TT (four partitions of 19.3 mW each included), IR drop 1.43% (10.0 mV),
port register skew 50.6 ps, clock skew 97.1 ps, mean latency 719 ps at SS,
45,904 placed cells, 68.9% utilization, 714 mm of signal wire.
