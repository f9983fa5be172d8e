022: the top's closure round, routed from the guides
=====================================================

Run 020's routed top (commit 4965f7c) missed sign-off by one scan output
path (-21.7 ps in func) and 12 slew pins at SS (worst 342.4 ps). Its closure
round (``make layout-top-closed``) repaired both on sign-off's extraction,
and then its incremental route stopped four times in a row on pins without
an access point (DRT-1231), each on a net that the round had not touched
(run 020). This run routes the round's result again from its guides, and
finds two faults in the round's repairs on the way. All three tries ran in a
clone of run 020's build with ``FLOW_THREADS`` 10 or 11, from the same
routed top and the same sign-off extraction of it.

Try 2: every net routed again (commit 80ff30a)
----------------------------------------------

``ECO_REROUTE=all`` destroys every signal net's wire after the repairs and
the incremental global route, and routes all of them from their guides, so
that the router computes every pin's access afresh, as the flow's own route
does. Every net had a guide (checked in the round). The repairs were
``repair_design`` (10% slew margin), ``repair_timing -setup`` to a 20 ps
margin, and hold buffers to 10 ps::

   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 32 nets.
   [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
   ECO: 28 hold buffers added
   ECO: every signal net is routed again, 46694 wires removed
   [INFO DRT-0199]   Number of violations = 19979.   (then 3964, 3049, 78, 10, 6, 6, 0)
   Elapsed time: 1:28:38[h:]min:sec. ... Peak memory: 30619864KB.

The route ended with no violation and no DRT-1231 stop, in about the time
of the flow's own route of run 020 (1 h 12 min, 20,175 violations after the
first pass). Sign-off of the result (stopped after LVS) read it worse than
run 020::

   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 41 pins over; worst _35162_/B 0.5722 ns (at most 0.32)
         fail capacitance/func/SS: 2 pins over; worst wire19801/Y 32.9 fF (at most 23.04)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.050724 ns (at least 0), pe_req_line[6] to g_port[0].u_buffer.entry0[52]$_DFF_P_/D; 10 of 17089 endpoints miss

The worst path shows the cause::

   pe_req_line[6] (in)
   wire7453/Y (BUFx12f_ASAP7_75t_R)    2.2 fF    9.7 ps slew
   wire19801/Y (HB1xp67_ASAP7_75t_SL)  4 loads 32.9 fF  547.6 ps slew  201.4 ps

``wire19801`` is a buffer that the round's ``repair_design`` inserted, and
``HB1xp67`` is a delay cell of the flow's dont-use list. The flow's own
steps each call ``set_dont_use`` with that list; the round did not, and its
repairs put 24 ``HB1xp67`` cells into the layout (none in run 020's). Their
nets, being new, had no parasitics in the SPEF that the round timed with, so
the round read each new buffer's load as its pins alone (``[WARNING
EST-0027] no estimated parasitics``).

Fix (commit a7e2099): the round sets the flow's dont-use list. For the top's
closure round, the repairs add no net, so that sign-off's SPEF describes
every net that the round times: slew is repaired by upsizing drivers, a size
a pass, until no input pin is over the limit less the margin
(``ECO_REPAIR_DESIGN=size``, ``eco_slew_upsize`` in ``flow/common/repair.tcl``),
and setup by sizes, threshold swaps and pin swaps only (``ECO_SETUP_SIZING=1``,
``repair_timing -skip_buffering -skip_buffer_removal``). Hold buffers stay:
they sit beside their endpoints, on nets of a few microns.

Try 3 (commit a7e2099)
----------------------

::

   ECO slew: pass 0, 40 drivers over 288 ps, 40 upsized
   ECO slew: pass 1, 8 drivers over 288 ps, 8 upsized
   ECO slew: wire7453 (BUFx24_ASAP7_75t_R) has no larger size
   ECO slew: pass 3, 5 drivers over 288 ps, 1 upsized
   ECO: 51 drivers upsized for slew
   [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
   ECO repaired: worst setup slack 21.5 ps, hold slack 4.1 ps at slow
   ECO repaired: worst setup slack 222.7 ps, hold slack 6.1 ps at fast
   ECO: 16 hold buffers added
   ECO: 84 cells new, removed, resized, moved or reconnected
   ECO: every signal net is routed again, 46650 wires removed
   [INFO DRT-0199]   Number of violations = 20161.   (then 4002, 2991, 105, 8, 1, 1, 0)
   Elapsed time: 1:09:12[h:]min:sec. ... Peak memory: 30121924KB.

The four drivers left over 288 ps are BUFx24 input buffers whose slow pins
lie at the far end of a long net; they were under the 320 ps limit. The
result has no dont-use cell. Its sign-off (``signoff run
signoff/purchasel_mshr.toml -j 8 --record``, with the top's two rows taken
out of signoff/pending)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS purchasel_mshr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ==================== ====================
Figure                           Run 020              Run 022 (closure)
================================ ==================== ====================
Setup at SS, func                -21.7 ps (scan out)  +19.9 ps
Hold, worst corner               +5.1 ps (SS)         +3.5 ps (FF), +4.6 ps (SS)
Slew pins over 320 ps at SS      12 (worst 342.4)     0 (worst 317.1)
Clock latency, skew, port skew   453 / 60.9 / 39.9 ps 453.7 / 60.9 / 40.2 ps
Clock-pin slew at TT             57.96 ps             58.94 ps
Power at TT                      183.05 mW            183.06 mW
IR drop                          1.42%                1.42%
Placed cells                     44,553               44,569
Wire                             697.7 mm             697.6 mm
================================ ==================== ====================

The worst setup path is now a clock-gate enable inside the top
(``g_request[3].u_stage.blocked_q[13]`` to ``g_port[14].u_buffer.u_entry0_gate``),
and the worst hold path is a fill data register at FF
(``u_fill.east_data[204]`` to ``u_fill.g_bank[3].bank_data[204]``). The own
checks on this layout (``make own-checks``, run while the sign-off was still
going, so that ``check-targets`` first stopped on the missing sign-off report
and passed when run again after it, with IR 2.28% in all): RESET XCHECK PASS
(RTL, netlist, layout), SCAN SHIFT PASS (52 chains of 461 to 465 flops),
FLAT TIMING PASS (func setup +2.3 ps
at SS, hold +3.5 ps at FF; shift hold +7.0 ps at FF); run 020's flat miss
of -5.0 ps on port 14's input registers is gone, since the round repaired
setup to a 20 ps margin on sign-off's extraction. The margin in
flat timing is thin. Its worst func setup path is a PE input register,
``g_port[1].u_buffer.entry0[53]`` at +2.3 ps, which sign-off reads at +19.9
ps or better. The cause, seen in a probe run of the flat
session (a copy of ``scripts/flat_timing.tcl`` that printed the reference pin
and this path, not committed): the port budgets count from the register
nearest the mean clock arrival (``at_mean_arrival`` in the constraints). In
sign-off the top's registers are its own 7,380, and the reference is
``g_drain[2].u_skid.g_slot[1].row[51]`` at 489.0 ps at SS; flat, the 16,720
partition registers join them, and the reference is
``u_bank3/u_sequencer.g_slot[0].g_half[1].half_q[68]`` at 510.0 ps, so every
input arrives 21 ps later::

   sign-off:  0.4450    0.9340 ^ input external delay
   flat:       445.0     955.0 ^ input external delay
                           2.3   slack (MET)
