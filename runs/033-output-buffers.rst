033: Buffers at the partition's scan outputs, and flat timing of release 1.1
============================================================================

Run 032's layouts of release 1.1 gave SIGNOFF PASS at all four levels, but FLAT TIMING failed on
both revisions at one endpoint, the top's output ``scan_out[2]`` in functional mode: -4.0 ps at SS
on the ECO-ready base and -5.1 ps on the metal-only ECO. The same path was the top's worst in
sign-off, +5.6 ps and +3.5 ps.

The path, read in full
----------------------

A probe session of the flat check's timing step (its own script with ``report_checks -format
full_clock_expanded`` added, in a scratch folder, not committed) on run 032's sign-off extraction of
both levels, func at SS, next to sign-off's ``timing/func/SS/setup.rpt`` of the ECO-ready top:

============================== ===================================== =====================================
Point                          Sign-off (partition by its view)      Flat timing (partition's own cells)
============================== ===================================== =====================================
Launch                         ``u_bank0/clk`` at 226.4 ps            ``u_lookup.g_tag[3].line_entry_q[7]``
                                                                     CLK at 515.7 ps, QN 115.9 ps
                                                                     (133.6 ps slew, 3 loads), port
                                                                     buffer ``output2727`` (BUFx2) 84.7 ps
Partition pin                  ``u_bank0/scan_out[2]`` at 728.4 ps   (in the path above)
                               (502.0 ps arc, 28.0 fF on the pin)
Top buffers                    ``place10209`` (BUFx3), ``wire3719``   the same three, 62.6 ps of wire
                               (BUFx16f), ``output12326`` (BUFx2)    before the first, 254.8 ps slew
                                                                     at its input
Arrival at ``scan_out[2]``     1041.2 ps                             1039.2 ps
Reference register             ``g_port[6].u_buffer.entry1[10]``      ``u_bank3/u_lookup.previous_line_q[1]``
                               at 523.9 ps                           at 512.2 ps
Required (555 ps outside,      1046.9 ps                             1035.2 ps
33 ps uncertainty)
Slack                          +5.6 ps                               -4.0 ps
============================== ===================================== =====================================

Both read the path within 2 ps of each other, and flat timing reads it faster. The 9.6 ps between the
two verdicts are the output budget's reference register: the budgets count from the register nearest
the mean clock arrival (the specification's timing section), and the flat session takes that mean over
the partitions' registers too, 11.7 ps earlier at SS than the top's own. Run 032's record had put the
gap into the partition's cells and wires; that reading was wrong. This is the same cause as release
1.0's flat-timing room (README, Open), where the inputs lost the time instead.

The path itself is slow for a reason at the top: the partition's port buffer, a BUFx2, drives about
80 um of top wire from the pin at (71.5, 189.5) um on ``u_bank0``'s south edge to the top's first
buffer at (149.4, 184.7) um. In release 1.0 the pin carried 16.1 fF, the arc was 481.4 ps and the path
had +27.7 ps (run 029); here the pin carried 28.0 fF and the arc was 502.0 ps. ``scan_out[4]`` and
``scan_out[0]`` leave ``u_bank0`` beside it and take the same way east (+17.6 and +25.6 ps).

What changed (commit fe3ee1a)
-----------------------------

* ``flow/common/signoff_setup.tcl``, a routed-round edit: each path of sign-off's setup reports under
  ``ECO_SIGNOFF_SETUP_TARGET`` ps that leaves a partition by an output pin gets one buffer
  (BUFx6f_ASAP7_75t_L) at that pin, which then drives the pin's top net; a path that starts elsewhere
  is listed and left alone.
* The ECO-ready top's third round (``ready_final``) sources ``flow/purchasel_mshr/final_round.tcl``:
  that edit first, with sign-off's setup reports of the second round and a target of 30 ps, then the
  hold buffers from sign-off's hold reports as before. Its content stamp reads both edits and both
  targets.
* The flat check is as it was.

The run
-------

Run 032's tree at the commit above (``make layout-top-ready FLOW_THREADS=15``). The stamps kept the
partition, the top's flow, its closure round and its second round; sign-off's parasitics and slack on
the second round ran again (both pass), and the third round ran from the second round's database::

   ECO sign-off setup: the path from pe_req_line[63] at 26.1 ps leaves no partition, left alone
   ECO sign-off setup: u_bank0/scan_out[2] at 3.5 ps drives eco_signoff_setup_ready_final_0 (BUFx6f_ASAP7_75t_L) at 71.484 189.528
   ECO sign-off setup: u_bank0/scan_out[4] at 15.9 ps drives eco_signoff_setup_ready_final_1 (BUFx6f_ASAP7_75t_L) at 72.156 189.528
   ECO sign-off setup: u_bank0/scan_out[0] at 25.5 ps drives eco_signoff_setup_ready_final_2 (BUFx6f_ASAP7_75t_L) at 70.86 189.528
   ECO: 3 buffers added at partition output pins of sign-off's setup reports
   ECO: 3 hold buffers added at the endpoints of sign-off's hold reports

Detailed placement moved the new cells by 2.9 um at most. Every net was routed again, 0 violations,
52 min at 15 threads. Then, in the same tree: ``signoff run signoff/purchasel_mshr_ready.toml
--record``, ``make layout-top-ready-eco FLOW_THREADS=4`` and ``signoff run
signoff/purchasel_mshr_ready_eco.toml --record``, ``make gds-base-layers-1.1``, both revisions' own
checks, ``make spare-cells`` and ``make handoff`` for both revisions. The partitions were not built
again; their sign-offs are run 032's.

::

   SIGNOFF PASS purchasel_mshr-ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS purchasel_mshr-ready_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   GDS BASE LAYERS PASS: 16 layers equal

The path to ``scan_out[0]`` in sign-off now (func, SS)::

     1    1.5831    0.0203    0.4902    0.7171 ^ u_bank0/scan_out[0] (mshr_bank)
     1   13.0864    0.0330    0.0242    0.7413 ^ eco_signoff_setup_ready_final_221254/Y (BUFx6f_ASAP7_75t_L)
     1   25.4475    0.1177    0.0698    0.8111 ^ place10211/Y (BUFx3_ASAP7_75t_L)

======================== ============= ============= ============= ============
Figure                   Release 1.0   Ready (032)   Ready (033)   Limit
======================== ============= ============= ============= ============
Placed cells             44,569        46,454        46,457
Utilization of the core  68.69%        68.91%        68.91%
Setup at SS              +19.9 ps      +5.6 ps       +26.2 ps      0
Hold at FF               +3.5 ps       +12.0 ps      +9.4 ps       0
Hold at SS               +4.6 ps       +12.9 ps      +11.6 ps      0
Clock-pin slew at TT     58.9 ps       54.9 ps       59.6 ps       60 ps
Port register skew       40.2 ps       35.0 ps       36.9 ps       55.6 ps
Wire length              697,634 um    698,394 um    698,082 um
Power at TT              183.06 mW     183.42 mW     183.42 mW
IR drop                  1.42%         1.42%         1.42%         2%
======================== ============= ============= ============= ============

The ECO top of run 033: setup +26.2 ps at SS, hold +9.4 ps at FF, 183.51 mW, clock-pin slew 59.6 ps;
0 cells added, removed, moved or resized against the ECO-ready top.

The top's worst setup paths are now the PE inputs of ports 1 and 14 (``pe_req_line[62]`` to
``g_port[1].u_buffer.entry0[51]`` +26.2 ps, ``pe_req_line[509]`` to port 14's +33.5 ps); release
1.0's worst PE inputs, into port 1's buffer, had +23.3 and +26.0 ps (run 029). ``u_bank0``'s scan
outputs follow at +39.4 ps. The clock-pin slew is 0.4 ps
under its limit, at ``g_response[7].u_response.read_address[1]``: the third round routes every net
again, and the clock wires of that leaf came out slower than in run 032 (54.9 ps). The change did not
touch that leaf. The worst hold path at FF, +9.4 ps, is ``u_fill.east_data[221]``.

Own checks on run 033's layouts
-------------------------------

``make own-checks-ready-run`` and ``make own-checks-ready-eco-run``: own-checks PASS on both.

====== ====== ====== ================== ==================
Mode   Corner Check  ECO-ready base     Metal-only ECO
====== ====== ====== ================== ==================
func   slow   setup  +18.1 ps           +18.5 ps
func   slow   hold   +10.0 ps           +11.3 ps
func   fast   setup  +182.9 ps          +183.0 ps
func   fast   hold   +8.0 ps            +7.7 ps
shift  slow   hold   +28.5 ps           +28.1 ps
shift  fast   hold   +8.0 ps            +7.7 ps
====== ====== ====== ================== ==================

The worst func setup path of flat timing is now inside the partition,
``u_bank0/u_sequencer.drain_data[2]``'s SI at +18.1 ps (the partition's own sign-off: +19.0 ps).
RESET XCHECK PASS, SCAN SHIFT PASS (``purchasel_mshr has 52 chains through 24202 flops``, chains of
463 to 467) and CHECK TARGETS PASS (SLVT 10.8% partition, 9.4% top, 10.4% chip; channels 5.4 um) on
both. ``make spare-cells`` wrote ``doc/spare_cells.rst`` unchanged.

Hand-off
--------

``make handoff HANDOFF_REVISION=ready`` and ``HANDOFF_REVISION=ready_eco`` in the same tree at commit
85fb5c8 (tree clean), after the own checks::

   handoff: revision ready, commit 85fb5c8997714b9e6295146514a18e777bfbeb22, tree clean
   HANDOFF PASS: revision ready, 22 files
   handoff: revision ready_eco, commit 85fb5c8997714b9e6295146514a18e777bfbeb22, tree clean
   HANDOFF PASS: revision ready_eco, 22 files

.. image:: 033-bank0-outputs.png

Run 033's final ECO-ready top from x = 55 to 160 um and y = 176 to 194 um (``scripts/area_picture.tcl``
on ``ready_final/6_final.odb``, cells only, no metal): ``u_bank0``'s south edge along the top, the
first columns of response RAMs below it, and the highlighted cells in green. On the left, in the
column between the second and third RAM, the three new BUFx6f buffers at x = 70.6 um, under the
partition's pins of ``scan_out[0]``, ``[2]`` and ``[4]``; on the right, at x = 148 to 150 um, the
top's first buffers of the three nets (``place10207``, ``place10209``, ``place10211``), which each
new buffer now drives. The picture of the whole top from ``make spare-pictures`` is the same as run
032's (``032-top-spares.png``) and is not committed again.
