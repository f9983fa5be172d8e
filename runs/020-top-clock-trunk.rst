020: a shorter top clock, repair after the hold buffers, and the closure round
=============================================================================

The top was built again from synthesis in a clone of commit 4965f7c (make
layout-top, ``FLOW_THREADS=10``). The partition's build folder of run 018
was carried into the clone with its dates set after the sources, since its
scripts have not changed (its content stamps matched and ORFS rebuilt none
of its stages). The partition's sign-off in the clone gave ``SIGNOFF PASS
mshr_bank: 29 passed``, now with the die-area goal (9,920.2 um2). The top's
stages took 4 min 33 s (tree), 8 min 45 s (global route) and 1 h 12 min
(detailed route, 27.7 GB).

Each class of run 018's misses is taken below at its cause, with sign-off's
lines before (run 018) and after (this run's routed layout, before the
closure round).

Clock tree depth and derate
---------------------------

``make derate-report`` on run 018's report gives the derate on the part of
the two clock paths that the launch and capture registers do not share::

   pe_req_line[492] -> g_port[14].u_buffer.entry0[50]$_DFF_P_: launch clock 764 ps, capture clock 671 ps, shared credit 0.0 ps, derate on the unshared clock 71.7 ps, slack -39.1 ps
   g_request[3].u_stage.blocked_q[14]$_SDFF_PN0_ -> g_port[8].u_buffer.u_entry0_gate.u_icg: launch clock 758 ps, capture clock 591 ps, shared credit 0.0 ps, derate on the unshared clock 67.2 ps, slack -19.2 ps
   g_request[1].u_stage.blocked_q[13]$_SDFF_PN0_ -> g_port[3].u_buffer.u_entry0_gate.u_icg: launch clock 752 ps, capture clock 598 ps, shared credit 0.0 ps, derate on the unshared clock 67.3 ps, slack -12.1 ps

The derate cost more than each miss, and no path shared any clock path
beyond the port. The tree builder had hung the partition clock pins on the
tree of the clock gates and RAMs, counted the partitions' 271.7 ps of
insertion as sink delay there, and added 114 delay buffers to balance that
tree and the register tree against it. Both roots hung straight on the
port, the gates' root 126 um away in the spine, where its input saw about
230 ps of slew. The balance after the tree then raised every branch to the
latest gated one (776 ps, 348 buffers), and the partition pins were delayed
back to 506 ps.

The fix, in the tree stage (``flow/purchasel_mshr/cts.tcl`` and
``post_cts.tcl``): the partition clock pins leave the clock net before the
tree is built, and get a trunk of their own after it, five BUFx12 along the
spine's centre line with the split between the west and east pairs. One
BUFx12 at the port drives the top's tree. The trunk's latest pin is then
compared with the top registers' median less the partition insertion, and
whole delay buffers go ahead of the root whose side is early (none here).
In the clone's tree log::

   [INFO CTS-0036]  inserted 54 delay buffers
   Clock balance: 229 delay buffers, branch arrivals 470.9 to 536.7 ps
   Clock tree: top registers at 490.6 ps, partition insertion 271.7 ps, trunk at 233.8 ps
   Clock tree: u_bank0/clk at 233.6 ps against 218.9 ps

The trunk is 15 ps later than the target, under half a delay buffer, so
the partitions launch into the top's registers that much late. After
routing, the same report reads::

   g_port[5].u_buffer.entry0[1]$_DFF_P_ -> g_port[14].u_buffer.u_entry0_gate.u_icg: launch clock 505 ps, capture clock 324 ps, shared credit 14.7 ps, derate on the unshared clock 26.4 ps, slack 5.3 ps
   g_request[3].u_stage.blocked_q[13]$_SDFF_PN0_ -> g_port[3].u_buffer.u_entry0_gate.u_icg: launch clock 472 ps, capture clock 343 ps, shared credit 7.2 ps, derate on the unshared clock 33.4 ps, slack 12.9 ps

Clock-pin slew
--------------

Before: ``slew/func/TT fail 61.232 ps (at most 60),
g_response[12].u_response.resp_data[12]$_DFF_P_/CLK; 4 of 7380 pins over``.
The leaf buffer of those registers, a BUFx12, drove nine registers spread
over 52 by 20 um: the tree builder clustered the gated sinks by the
buffers' load only. The tree now clusters at most 24 sinks within 40 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``). After: ``slew/func/TT
pass 57.958 ps (at most 60), g_response[12].u_response.resp_data[18]$_DFF_P_/CLK;
0 of 7380 pins over``. The clock leaves are no longer upsized at global
route: ``replace_cell`` there stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` in a trial on this tree, once a leaf was over the 58 ps
threshold.

PE input setup and slew
-----------------------

Before: ``setup/func/SS -0.039121 ns, pe_req_line[492] to
g_port[14].u_buffer.entry0[50]$_DFF_P_/D; 6 of 17089 endpoints miss`` and
``slew/func/SS: 17 pins over; worst _33497_/A2 0.4111 ns``. The input
buffer (BUFx2, placed at its pin) drove 36 fF at 243 ps, and the AND of the
hash mask behind it took 212 ps. Its far loads had gained hold buffers
after the global route's slew repair, and no repair followed them. The
global route hook now runs the slew repair and the setup repair again
after the hold buffers (``flow/purchasel_mshr/grt.tcl``)::

   Global route repair: setup 17.2 ps, hold -23.7 ps at slow
   Hold plan: 2178 endpoints under 15.0 ps, 2178 get buffers, 0 of them fewer than their deficit asks for want of setup slack
   Global route repair: 2374 hold buffers added
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 13 nets.
   Global route repair: after the hold buffers, setup 17.2 ps, hold 15.0 ps at slow

After routing every PE input path meets setup (``setup/func/SS pass
0.005325 ns``, on a clock gate enable). Twelve slew misses remain at SS on
other nets (worst ``_46036_/Y 0.3424 ns``), two at TT (``_35224_/B
0.322 ns``), none at FF. The RTL was not changed.

Hold at the fast corner
-----------------------

Before: ``hold/func/FF -0.002393 ns, scan_in[45] to
g_response[15].u_response.resp_data[0]$_DFF_P_/SI; 4 of 17089 endpoints
miss``. The global route's bounded plan now aims at 15 ps instead of 10.
After: hold passes in every mode and corner, worst ``hold/func/SS pass
0.005058 ns, pe_req_line[81] to g_port[2].u_buffer.entry1[13]$_DFF_P_/D``
and ``hold/func/FF pass 0.006082 ns``. The tree stage added 4,216 hold
buffers (run 018: 6,124).

Scan output in func
-------------------

Before: ``output_setup/func/SS -0.000955 ns, u_bank0/scan_out[0] to
scan_out[0]``. After routing: ``output_setup/func/SS -0.021719 ns,
u_bank2/scan_out[7] to scan_out[25]; 1 of 870 endpoints miss``. The wire
runs from the south-west partition to the east edge. The global route read
it above 0 ps in the flow's mode, and the routed wires made it slower. The
constraints were left as they are, since a change there would start the
top again from its floorplan. The closure round below was to repair it.

Figures
-------

=============================== ============ ===============
Figure                          Run 018      Run 020, routed
=============================== ============ ===============
Setup, SS                       -39.1 ps     -21.7 ps (scan output); +5.3 ps on registers
Hold, FF / SS                   -2.4 / +3.8  +6.1 / +5.1 ps
Slew misses SS / TT             17 / 0       12 / 2
Clock-pin slew, TT              61.2 ps      57.96 ps
Mean clock latency, SS          719 ps       453 ps
Clock skew, SS                  97.1 ps      60.9 ps
Port register skew, SS          50.6 ps      39.9 ps
Power, TT                       185.0 mW     183.05 mW
IR drop                         1.43%        1.42%
Wire length                     714 mm       698 mm
Placed cells                    45,904       44,553
Utilization of the core         68.9%        68.7%
=============================== ============ ===============

Sign-off of the routed layout: ``SIGNOFF FAIL purchasel_mshr (not signed
off): 26 passed; failed: clocks, record; open: slack, electrical``. The
clocks check failed only on its pending row, which no longer had a miss to
cover, and record on the changed cell area and wire length. With the
pending list brought to this run, ``signoff run --record`` on the same
layout gave ``SIGNOFF OPEN purchasel_mshr (not signed off): 27 passed;
open: slack, electrical`` and wrote runs/signoff.csv.

Closure round
-------------

``make layout-top-closed`` then ran the routed ECO round of run 019 on this
layout (sign-off's parasitics of the routed top, 12 threads). Its repairs
worked on the flow's mode::

   ECO before: worst setup slack -14.3 ps, hold slack 4.1 ps at slow
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 15 nets.
   final |       0 |       7 |        0 |      0 |     0 |    +0.0% |   15.948 |   -59901.4 |        0.0 |      0 | g_port\[1\].u_buffer.entry0\[53\]$_DFF_P_/D
   ECO: 23 hold buffers added
   ECO: 91 nets changed, 55 of them unrouted here

The detailed route, however, stopped four times with DRT-1231, each time
on a pin of a net that the round had not touched, and each stop started the
route again with that net unrouted::

   ECO route: g_drain\[2\].u_skid.lane_word\[72\]$_DFF_P_/SE has no access point, so net net4479 is routed again
   ECO route: g_response\[2\].u_response.u_ram.u_ram/wdata_in[12] has no access point, so net net7992 is routed again
   ECO route: g_response\[10\].u_response.u_ram.u_ram/wmask_in[41] has no access point, so net net97 is routed again
   ECO route: g_response\[2\].u_response.u_ram.u_ram/waddr_in[1] has no access point, so net net14472 is routed again
   Error: eco_route.tcl, 249 ECO route: pins without access points after 4 attempts

Three of the four are response RAM input pins, in the bands before the RAM
pins where the hold buffers stand. The round took 1 h 47 min and 30.7 GB.
The first stop had also found that the router's error carries only its
code, so the pin is now read from the round's log. ``make signoff`` goes
back to signing off the routed layout; the round stays as
``layout-top-closed``, outside the build. Unrouting the nets of every pin
in those bands before the route, as the first stops suggest, was not tried.

Own checks
----------

``make own-checks`` in the clone, on this routed layout::

   RESET XCHECK PASS          (RTL, netlist and layout)
   SCAN SHIFT PASS            balance: chains of 461 to 465 flops, 24100 in all
   func   slow  setup        -5.0         -7.6  FAIL
   func   fast  hold          6.0          0.0  PASS
   shift  fast  hold          6.0          0.0  PASS
   FLAT TIMING FAIL

The flat miss is ``g_port[14].u_buffer.entry0[53]$_DFF_P_/D``, a PE input
register, 5.0 ps short where sign-off with the partition views reads every
register path met. The first flat run took the flow's extraction instead of
sign-off's, since sign-off names its SPEF files by corner (SS, FF) and the
script looked for slow and fast; that was corrected and both gave the same
figures. The first ``check-targets`` ran before the record run of sign-off
had written its report and on the closure round's unfinished copy of the
routed top, and failed on the missing IR report; the script now takes the
closure round's top only once it has finished.

Run again after the record run, ``make check-targets`` gave ``CHECK TARGETS
PASS``: SLVT 10.4% of the chip, channels 5.4 um, partition insertion
288.9 ps, skew across the partition pins at most +52.7 ps (u_bank1, against
55.6; the trunk's 15 ps of lateness is part of it), IR drop 2.28% in all.
