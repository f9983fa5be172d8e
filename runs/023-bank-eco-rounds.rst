023: the ECO revision's partition, routed in two rounds
========================================================

The ECO revision's partition was built from the base partition's routed
database (run 013's layout) in a clone of commits 80ff30a to a7e2099, in two
routed ECO rounds (``flow/common/eco_route.tcl``), each in an ORFS variant of
its own. ``make layout-bank-eco`` runs both; here they were started by hand
with the same settings, at 4 threads.

Round 1: the edit, every net routed again
------------------------------------------

Round 1 sources the edit of run 021 (233 cells added, 47 removed, 433 nets
touched), legalizes its cells with every base cell locked, and routes every
signal net again from its guide (``ECO_REROUTE=all``), with no repair. In run
021 the same edit with an incremental route kept 532 violations through 60
passes, 226 of them between clock wires that the router had read in routed
and the supply rails (``Metal Spacing`` between ``clknet_0_u_lookup.g_tag[14].u_tag_gate.gated_clk``
and ``VDD``, for example), and 99 end-of-line keep-outs between the edit's
own nets. A route from the guides computes every pin's access afresh, as the
flow's own route does::

   ECO edit: 233 cells added, 47 removed, 287 pins moved, 433 nets touched
   ECO: every signal net is routed again, 23612 wires removed
   ECO: 24045 nets to route
   [INFO DRT-0199]   Number of violations = 8157.   (then 1059, 694, 18, ..., 0)
   ECO: 3599 s

The flow's own route of the base had 7,928 violations after its first pass
and 0 after its seventh. The routed partition has no violation, and its
netlist has no dont-use cell.

Its timing is far off. The views' session on the routed round (func, the
flow's extraction) read a worst setup slack of -1,300.97 ps at SS, against
-201.32 ps for the base in the same session (which times the ports without
a driving cell). The worst path::

   eco_cell_121/Y (NAND2x1_ASAP7_75t_R)       9.0 fF  147.2 ps slew   72.6 ps
   eco_cell_122/Y (NOR2x1_ASAP7_75t_R)  39 loads  37.2 fF  414.1 ps slew  251.1 ps
   eco_cell_123/Y (INVx1_ASAP7_75t_R)  102 loads 106.2 fF 1601.2 ps slew  851.6 ps
   ...
   u_fill_buffer_ram.u_ram/ce_in: slack -1307.3 ps

The edit copies the ECO netlist's cones as synthesized, and synthesis does
no buffering: the flow buffers a high-fanout net in placement. Eight of the
edit's cells drive more than eight loads (102, 39, 18, 16, 16, 16, 16 and
10). 143 pins are over the slew limit and 735 endpoints miss setup at SS.

Round 2: repair on round 1's extraction
----------------------------------------

Round 2 starts from round 1's routed result (``ECO_SOURCE_STAGE=6_1_fill``)
and reads sign-off's extraction of it. It repairs slew (``repair_design``,
10% margin), setup (``repair_timing``, 5 ps margin) and hold (to 3 ps), with
the clock tree left as it is, and routes the nets it changed.

A first try of round 2 was stopped in its route: the round's session had no
dont-use list, and its repairs used ``HB1xp67`` cells (see run 022). With the
list set::

   ECO before: worst setup slack -1307.3 ps, hold slack 17.2 ps at slow
   ECO before: setup endpoints missing at slow: 569, hold: 0
   [INFO RSZ-0038] Inserted 13 buffers in 5 nets.
   [INFO RSZ-0045] Inserted 50 buffers, 50 to split loads.
   [INFO RSZ-0051] Resized 539 instances: 164 up, 0 up match, 0 down, 375 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO repaired: worst setup slack -116.9 ps, hold slack 17.2 ps at slow
   ECO repaired: setup endpoints missing at slow: 226, hold: 0
   ECO: 5 hold buffers added
   ECO: 969 nets to route
   [INFO DRT-0199]   Number of violations = 2355.   (then 425, 375, 3, 0)
   ECO: 2755 s

The incremental route of the 969 nets ended clean, with no DRT-1231 stop.

Sign-off
--------

``signoff run signoff/mshr_bank_eco.toml -j 3 --record`` on round 2's
layout::

   FAIL  frozen       6 of 7 items passed
         fail placement: 41 changes: _22647_ (was 24.516 61.29 MX, is 24.516 60.75 MX), ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.23373 ns (at least 0), u_sequencer.u_ready.read_pointer_q[0]$_SDFFE_PN0P_/QN
              to u_lookup.hold_tag_q[52]$_DFF_P_/D; 240 of 8777 endpoints miss, by 47.39 ns in all
   FAIL  goals        1 of 2 items passed
         fail eco_cells_added_or_moved: 342 (at most 250)
   SIGNOFF FAIL mshr_bank-eco (not signed off): 26 passed; failed: frozen, slack, goals

DRC, LVS, routing, electrical, hold (+5.4 ps), clocks, IR drop, equivalence
with the synthesized ECO RTL, the bench (its twelve runs with ``+eco``),
gatesim (the same twelve runs on the synthesized and the final netlist),
coverage and mutants pass. Sign-off runs the extra ``late_merge`` bench for
coverage and mutants only; ``late_merge`` on the ECO netlist was not run. The figures:
``cells_added`` 301, ``cells_removed`` 47, ``cells_resized`` 281,
``cells_moved`` 41, ``nets_rerouted`` 13,025 (round 1 routed every net), power
19.34 mW.

The worst path shows why the repair could not close it. The base logic from
the sequencer's ready queue reaches ``_24724_`` (the retire entry's
reduction) at 978 ps, and the edit's cells come after it (``eco_cell_43``,
``eco_cell_81``, ``eco_cell_95``, 1,016 to 1,125 ps) on their way into the
lookup's hold registers, with 142 ps of setup and clock left. The ECO's
``retiring_onehot`` is meant to come from registers (eco/README.rst); in the
synthesized netlist it depends on ``retire_entry[1]``, which the sequencer
computes from its ready queue in the same cycle. The moved cells are base
cells whose size the repair changed; the round locks only cells that keep
their master.

Left open (signoff/pending): slack, frozen and goals of ``mshr_bank-eco``.
The next step is in the ECO's RTL patch, not the layout: register the
retiring entry (the requirements allow the ECO two flops), so that nothing
computed in the cycle feeds the qualifiers.

Round 2's partition, placed (left) and routed (right), is in
``runs/023-bank-eco.png`` (ORFS's final report pictures, put side by side as
``make pictures`` does).
