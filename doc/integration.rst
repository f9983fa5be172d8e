Purchasel-MSHR integration notes
================================

These notes are for you when you place one Purchasel-MSHR slice in the chip.
The chip carries eight slices. Each is one ``purchasel_mshr`` block with its
own clock, reset, PE-cluster ports and memory port, and the slices share
nothing.

Outline and pins
----------------

============================ ==========================================================
Item                         Value
============================ ==========================================================
Top die                      252.2 by 278.96 um, with a 100 um spine between the rows
Partition die                113.4 by 87.48 um (core 112.32 by 86.4 um), four copies
Partition placement          banks 0 (NW) and 1 (NE) at R0, banks 2 (SW) and 3 (SE) at MX
West routing column          18 um between the die edge and the west partitions
PE pins                      west edge, port 0 northmost, on M4 and M6
Memory port, reset, scan     east edge, within the spine
Clock                        west edge, at the spine centre
Signal layers                M2 to M7 at the top, M2 to M6 inside a partition
Supply                       M8 and M9 mesh on the top, M9 straps at a 21.6 um pitch
============================ ==========================================================

The PE-cluster edge abuts the west side, so the 445 ps budget of the PE ports
assumes a short wire. The memory port's 555 ps budget assumes the NoC router's
flops across the die. Both budgets count from the mean clock arrival at the
slice's port registers.

Power
-----

The top's grid is fed from a bump grid on M9, which is an assumption of these
notes: for each supply, one bump every 43.2 um along an M9 strap, on M9 straps
21.6 um apart. The grid's M9 straps are 10.8 um apart, so each supply's bumps
sit on every other strap of it, and a VDD and a VSS bump stand 2.2 um apart.
The points are generated from the grid by ``scripts/bump_sources.tcl`` and
given to the sign-off as the power sources. If your package has another bump
pitch, run the script with ``BUMP_PITCH_X`` and ``BUMP_PITCH_Y`` set and the
sign-off again. The static drop limit of 3% per
rail is shared as 1% inside a partition and 2% from the bumps to the partition
pins and top cells.

Clock and reset
---------------

``clk`` carries 900 MHz in functional mode and the 100 MHz shift clock in scan
shift. The slice has one clock domain. ``rst_n`` is synchronous and active
low, and must be asserted together with the PE clusters' reset and the memory
side's reset of the slice, for at least four cycles (the interface document,
section Reset). A cluster may grant response credits only after it has seen
``pe_req_ready`` high since reset ended.

Scan
----

Scan is mux-D with ``scan_en`` as the shift enable. The tester must hold
``scan_en`` for a whole shift period (10 ns) before the capture edge and
after it, because its buffer tree is built for that period and not for the
functional clock (1.35 ns at SS to the last flop of a partition in run 013). There are 52 chains:
nine per partition, on top ports ``scan_in[9*b+8 : 9*b]`` for bank ``b``, and
16 through the top's own flops. Chains hold at most 480 flops, so that a later
ECO can add flops under the 500 limit. The SDFH flops have only an inverted
output, so a chain with an odd number of flops inverts its data.

Views
-----

The Makefile builds the hand-off views of both levels: GDS, abstract LEF,
Liberty for the slow, typical and fast corners (each written in a session of
its own, since with several corners loaded the fast view gets the slow
clock-to-output), the netlist, SPEF and SDC. The SRAM views are typical only,
so paths through them are estimates with a 10% derate.
