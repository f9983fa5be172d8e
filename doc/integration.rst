Purchasel-MSHR integration notes
================================

These notes are for you when you place one Purchasel-MSHR slice in the chip.
The chip carries eight slices. Each is one ``purchasel_mshr`` block with its
own clock, reset, PE-cluster ports and memory port, and the slices share
nothing. Inside it sit four copies of the hardened partition ``mshr_bank``,
which you never place yourself, since the slice's layout already holds them.

Both revisions are signed off at both levels. In the base revision the top
gives SIGNOFF PASS on the layout of its closure round (run 022) and the
partition on that of run 013, both built again from a clean clone in run 026,
and the project's own checks pass on them. The ECO revision is the base top
around the ECO partition, which is the scripted edit of the routed base
partition; both of its levels give SIGNOFF PASS (run 027). Every level of both
revisions passes sign-off's release bars (run 027), and one ``make signoff``
from a clean checkout of release 1.0 (commit 2d0e0e6) built all four again
and gave every figure below once more (run 029).

Outline and pins
----------------

============================ ==========================================================
Item                         Value
============================ ==========================================================
Top die                      252.2 by 278.96 um, with a 100 um spine between the rows
Partition die                113.4 by 87.48 um (core 112.32 by 86.4 um), four copies
Partition placement          banks 0 (NW) and 1 (NE) at R0, banks 2 (SW) and 3 (SE) at MX
West routing column          18 um between the die edge and the west partitions
Signal layers                M2 to M7 at the top, M2 to M6 inside a partition
Supply                       M8 and M9 mesh on the top, M9 straps 10.8 um apart per supply
============================ ==========================================================

The slice has 2,087 signal pins, every one on the west or the east edge. Its
abstract blocks every layer from M1 to M9 over the whole die, so no chip wire
crosses the slice.

================================ ==================================== ===========
Pins                             Place                                Layers
================================ ==================================== ===========
``pe_*``, 104 per port           west edge, port 0 northmost, ports 0 M4 and M6,
                                 to 7 above the spine's centre line   alternating
                                 and 8 to 15 below it
``clk``                          west edge, at the spine's centre     M4
``mem_*``, ``rst_n``, ``scan_*`` east edge, within the spine          M4 and M6,
                                                                      alternating
``VDD``, ``VSS``                 the M9 straps over the whole die     M9
================================ ==================================== ===========

Inside the slice, each partition has its 501 signal pins on M5 along the edge
that faces the spine, and its supply pins are its M6 straps, which the top's
M7 straps join. You need this only if you time or check the slice with the
partition's own views.

The PE-cluster edge abuts the west side, so the 445 ps budget of the PE ports
assumes a short wire. The memory port's 555 ps budget assumes the NoC router's
flops across the die. Both budgets count from the mean clock arrival at the
slice's port registers.

Clock
-----

``clk`` enters on the west edge at the spine's centre. It carries 900 MHz in
functional mode (``func``) and the 100 MHz shift clock (``scan_clk``) in scan
shift (``shift``). The slice has one clock domain and builds its own tree, so
you drive ``clk`` with a chip clock leaf and balance the chip to that pin. The
slice's Liberty views carry the latency of its tree in their arcs.

The partition clock pins hang on a trunk of their own from the port, five
buffers along the spine's centre line, and the top's own tree starts at one
root buffer beside the port. The trunk reaches each partition clock pin
early by about the partition's insertion delay, so that the partition's
registers line up with the top's. In run 020 the pins were reached at
233.8 ps at SS against a target of 218.9 ps, with the top's registers at
490.6 ps (the tree stage's estimate).

====================================== ======================== =========
Figure                                 Value                    Run
====================================== ======================== =========
Partition insertion delay at SS, mean  288.9 ps (planned 250)   018
Partition insertion delay, median      271.7 ps SS, 160.1 ps FF 013
Top clock latency at SS, mean          453.7 ps                 022
Top clock skew                         60.9 ps                  022
Port register skew                     40.2 ps (limit 55.6)     022
====================================== ======================== =========

The medians are the figures that the partition's views record. Run 018
rebuilt the partition bit for bit equal to run 013's layout. The ECO
partition keeps the base's clock tree, and its views put the clock path into
the partition at 276.5 ps at SS and 168.7 ps at FF, against 275.1 ps and
167.9 ps in the base's views written in the same tree (run 027).

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the top and again
in each partition. Assert it together with the PE clusters' reset and the
memory side's reset of the slice, for at least four cycles (the interface
document, section Reset). ``pe_req_ready`` and ``mem_fill_ready`` rise at the
edge after the first one that samples ``rst_n`` high. The top counts every
credit sampled at or after the first edge that samples ``pe_req_ready`` high
after reset. A credit sampled earlier can be lost in the top's reset.

Scan
----

Scan is mux-D with ``scan_en`` as the shift enable. The tester must hold
``scan_en`` for a whole shift period (10 ns) before the capture edge and
after it, because its buffer tree is built for that period and not for the
functional clock (1.35 ns at SS to the last flop of a partition in run 013).
Chains hold at most 480 flops, so that a later ECO can add flops under the 500
limit. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

=============== ========================== ======= ======================= ==============
Chains          Ports                      Count   Flops per chain         Through
=============== ========================== ======= ======================= ==============
0 to 35         ``[9*b+8 : 9*b]`` for bank 36      464 or 465              partition
                ``b``                                                      ``b``
36 to 51        ``[51:36]``                16      461 or 462              the top's
                                                                           own flops
=============== ========================== ======= ======================= ==============

The 52 chains hold 24,100 flops. Each partition chain runs straight from the
top's ports through the partition and back. Within each level (a partition in
its own master's coordinates) the flops are cut into strips of equal count,
west to east, one strip per chain in port order. Each chain runs north through
the west half of its strip and back south through the east half, and keeps the
flops of one clock gate together. The
stitched order is in the hand-off netlists (each flop's ``SI`` is driven by
the previous flop's ``QN``). ``make scan-shift-write`` traces every chain into
a chain map, and ``make scan-shift`` shifts through all of them (SCAN SHIFT
PASS in run 018). The SDFH flops have only an inverted output, so a chain with
an odd number of flops (465 or 461) inverts its data.

Power and IR drop
-----------------

The top's grid is fed from a bump grid on M9, which is an assumption of these
notes: for each supply, one bump every 43.2 um along an M9 strap, on M9 straps
21.6 um apart. The grid's M9 straps are 10.8 um apart, so each supply's bumps
sit on every other strap of it, and a VDD and a VSS bump stand 2.2 um apart.
That gives 72 bumps for each supply. The points are generated from the grid by
``scripts/bump_sources.tcl`` and given to the sign-off as the power sources.
If your package has another bump pitch, run the script with ``BUMP_PITCH_X``
and ``BUMP_PITCH_Y`` set and the sign-off again. The static drop limit of 3%
per rail is shared as 1% inside a partition and 2% from the bumps to the
partition pins and top cells.

============================================ ============================= =============================
Figure                                       Base revision                 ECO revision
============================================ ============================= =============================
Power at TT, sustained workload              183.06 mW, of which 19.3 mW   183.16 mW, of which 19.32 mW
                                             in each partition (run 022)   in each partition (run 027)
Static IR drop, partition (limit 1%)         0.86% (run 020)               0.86% (run 027)
Static IR drop, top (limit 2%)               1.42% (run 022)               1.42% (run 027)
IR drop, bumps to partition cells (limit 3%) 2.28% (run 022)               2.28% (run 027)
============================================ ============================= =============================

Hand-off files
--------------

``make handoff`` writes the views of one revision of both levels into
``build/handoff/REVISION/LEVEL/``. ``HANDOFF_REVISION`` selects ``base`` (the
default) or ``eco``, whose routed results are the ORFS variants of the same
names. ``FLOW_WORK`` names the flow's work folder that it reads and
``HANDOFF_DIR`` the folder that it writes. The target first builds or
confirms the revision's layouts and views, as ``make signoff`` does, and then
only reads ``FLOW_WORK``. It stops with ``HANDOFF FAIL`` while a level's final
results are missing. The base
revision's top is the closure round's variant (``closure``); the ECO
revision's partition views are read from ``mshr_bank/views_eco`` in
``FLOW_WORK`` (``HANDOFF_BANK_VIEWS``). The logs go to
``build/handoff/work/REVISION/``. In run 022 the target wrote both revisions
(``HANDOFF PASS``, 22 files each) in about 10 minutes each on 4 threads, and
in run 027 it wrote both again, the ECO revision from its new layout
(commit 293b60f, ``HANDOFF PASS``, 22 files each, tree clean). The hand-off of
release 1.0 is the one written from run 029's layouts in the clean clone of
commit 2d0e0e6 (``HANDOFF PASS``, 22 files each).

===================== =====================================================================
File                  Contents
===================== =====================================================================
``LEVEL.gds``         the final layout (the top's holds its four partitions)
``LEVEL.lef``         the abstract, with every layer that the level uses blocked
``LEVEL_CORNER.lib``  the timing model in mode ``func`` at ``slow`` (SS), ``typical``
                      (TT) or ``fast`` (FF), each written in an OpenROAD session of its
                      own, since with several corners loaded the fast view gets the
                      slow clock-to-output
``LEVEL.v``           the final netlist, without fill, tap and other physical-only cells
``LEVEL_CORNER.spef`` the parasitics of the final layout for each corner
``LEVEL_MODE.sdc``    the constraints of ``func`` or ``shift``, as read on the final layout
``manifest.toml``     one per revision, beside the two level folders
===================== =====================================================================

The partition's GDS, LEF and Liberty are those that the partition's own build
wrote from its final layout, and that the top was built around. The hand-off
copies them and stops unless the stamp beside the views names the final
database that the partition's folder holds. It writes the top's LEF and Liberty itself, with the partition's
Liberty of the same corner loaded, and never writes the partition's build
outputs again.

The SPEF files are extracted from each level's final database with the
platform's rules. ASAP7 ships one rules file with one model for every corner,
so the three files carry the same parasitics, as in sign-off, which also
extracts once for all corners. On run 018 they equal the flow's own
extraction of the final layout, apart from the date line. The hand-off extracts them itself rather than
take sign-off's, because sign-off empties its folder on every run. The top's
SPEF covers the top's nets only, and the partition's covers the inside of one
partition.

The constraints (``constraints/LEVEL.sdc``) pick their mode from ``MODE``. The
hand-off reads them in ``func`` and in ``shift`` on the final layout with the
clocks propagated and all three corners loaded, and writes them out as plain
SDC. Every port delay counts from the clock pin of the register nearest the
mean clock arrival at every corner (``-reference_pin``), so the files hold only
on this layout. Times are in ps and capacitances in fF, as in the ASAP7
Liberty. The top's constraints set a ``BUFx2_ASAP7_75t_R`` driver on every
input for sign-off, and the hand-off SDC keeps it. The Liberty views of both
levels are written without a driver, so their input arcs hold the slice's own
delay, and your chip run must supply the driver.

The SRAM views of the kit are typical only, so every path through an SRAM is
an estimate with a 10% derate. The kit's SRAMs are abstracts, so their cells in
the GDS are empty.

Manifest
--------

``scripts/handoff_manifest.py`` writes ``manifest.toml`` at the end of
``make handoff``. It names every file with its revision, level, view, corner or
mode, source, size and SHA-256, together with the commit of the checkout that
ran the hand-off (``git rev-parse HEAD``) and whether its tree was clean, and
the run that the file came from (the ORFS variant and the SHA-256 of the
level's ``6_final.odb``). A file that is missing or empty, or one in a level
folder that the manifest does not name, fails the target. Because the commit
is the one that runs the hand-off, run it in the checkout that built
``FLOW_WORK``. Two runs of the target on the results of run 018 wrote the
same files bit for bit, except for the date line at the head of each SPEF
file, so the SPEF checksums change from run to run. ``make handoff-case``
empties one SPEF in a linked copy of the hand-off and expects the manifest to
fail on it.

Release 1.1: spare cells and the metal-only ECO
-----------------------------------------------

Release 1.1 has the same two revisions as release 1.0 and the same pins, outline, clock, reset, scan
and supply, so everything above holds for it. Its base revision is ECO-ready, so that the ECO
revision's stepping changes only metal and via masks: ``make handoff`` writes its revisions as
``ready`` (the ECO-ready base) and ``ready_eco`` (its metal-only ECO). Their tops are the ORFS
variants ``ready_final`` and ``ready_eco``, and the partition views are read from
``mshr_bank/views_ready`` and ``mshr_bank/views_ready_eco``.

* Each partition copy holds the 244 cells that the ECO adds, where the release-1.0 ECO put them,
  with no load and every input tied low, and 15 clusters of 13 spare cells (195) with 154 tie cells.
  The metal-only ECO rewires 237 of the pre-placed cells and one more as a hold buffer, and retires
  26 routed cells where they stand, inputs on spare ties.
* The top holds 21 clusters of 14 spare cells (294) with 84 tie cells, and no pre-placed cell, since
  the ECO changes no top cell.
* Every spare input sits on a ``TIELOx1`` of its cluster, at most eight inputs a tie within 10 um.
  A spare flop (``SDFHx1``, LVT) is a sink of its level's clock tree with D tied low and SE on
  ``scan_en``, and stands in the scan chain that passes it (chains hold at most 480 flops), so it
  holds 0 in functional mode and shifts like any other flop; a fix that uses it changes only its D net
  and its QN loads. (In run 031's layouts the spare flops' SI and SE were tied and they were in no
  chain; the flow stitches them since run 032.)
* The table *Spare cells of release 1.1* lists each cluster with its centre, cells and mix, and
  ``make spare-cells`` writes every cell with its place and use into ``build/spares``.

The cells cost little: the partition goes from 55.17% to 55.80% utilization (limit 56%) and from
19.30 to 19.33 mW, and the top, with the hold buffers of its extra rounds, from 68.69% to 68.91% of
its core and from 183.06 to 183.42 mW with the four partitions (runs 032 and 034).

All four levels of release 1.1 give SIGNOFF PASS, with the spare flops in the scan chains: the
ECO-ready partition (setup +19.0 ps, hold +8.1 ps) and its metal-only ECO (+17.2 ps, +7.7 ps) in run
032, the ECO-ready top (+27.1 ps, +7.8 ps, clock-pin slew 58.6 ps at TT against 60) and the ECO top
(+27.1 ps, +7.8 ps; 0 cells added, removed, moved or resized and no top wire changed) in run
034. The layers below M1 are equal between the revisions at both levels, and flat timing across both
levels passes on both revisions (func setup +18.0 and +18.3 ps at SS, hold +7.8 and +7.7 ps). The
top buffers four partition outputs right at the partition's pins: ``u_bank0``'s
``scan_out[0]``, ``scan_out[2]`` and ``scan_out[4]`` and ``u_bank2``'s ``scan_out[0]``. The
partition's port buffers are BUFx2, and a long top wire on one of them slows its path
(``scan_out[2]`` read +5.6 ps in run 032 with 28.0 fF on the pin). ``make handoff`` wrote both
revisions of release 1.1 from run 034's layouts (commit b400d2a, ``HANDOFF PASS``, 22 files each,
tree clean). Release 1.1 has not been rebuilt by one ``make signoff``, so release 1.0 is the one to
integrate until it is released.

Misses that stand
-----------------

Neither revision has a miss: every level gives SIGNOFF PASS, and signoff/pending
is empty. In the base revision flat timing across both levels passes (func
setup +2.3 ps at SS, hold +3.5 ps at FF, run 026). The ECO partition adds 244
cells and moves none, within the 250 that the requirements allow (run 027), and
its setup slack is +6.6 ps at SS and its hold slack +7.4 ps at FF. The ECO
top's timing is the base top's: setup +19.9 ps at SS and hold +3.5 ps at FF.
The project's own checks that read layouts (reset X on the stitched netlists,
scan shift, flat timing, targets) pass on both revisions. Flat timing leaves
little room on a PE input register of port 1: func setup +2.3 ps at SS in the
base revision (run 026) and +1.4 ps in the ECO revision (run 027).
