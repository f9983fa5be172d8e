031: Release 1.1, ECO-ready base and metal-only ECO at both levels
===================================================================

Built in a fresh clone of commit d19db32 under /var/cache, carried to later commits as they landed
(none of them changed a script that a finished stage had read), eight threads for the flows of both
levels and four for the ECO rounds. Every stage ran from the RTL: synthesis, the ECO-ready partition,
its metal-only ECO, the ECO-ready top and its closure round, and the ECO top. The commands were
``make layout-bank-ready``, ``make signoff-bank-ready``, ``make layout-bank-ready-eco``, ``make
layout-top-ready``, ``make layout-top-ready-eco`` and the sign-offs of the two tops with ``--record``.
It was not one ``make signoff-1.1``, and ``make signoff`` does not yet include release 1.1.

Third attempt at the metal-only ECO partition's setup
-----------------------------------------------------

Run 030's metal-only ECO partition missed setup by 10.4 ps. Its worst path, from
``u_sequencer.row_entry_q[1]`` through ``ready_eco_cell_35`` to ``u_lookup.hold_request_q[0]``, had
+6.6 ps in release 1.0 with the same cells in the same places, and lost 16 ps to the ECO-ready
partition's own clock tree and wires. A metal-only round cannot resize a cell, so the room has to be
in the base. ``make eco-ready-cells`` now reads each added cell's worst setup slack at SS in the
release-1.0 ECO partition, on sign-off's extraction, and gives a cell under 50 ps the SLVT flavour of
its master in the table (eco/ready_cells.tsv, which keeps the ECO's master beside it)::

   eco-ready-cells: 244 cells added (46 of them in SLVT) and 2 resized by the ECO, written to eco/ready_cells.tsv

Of the 63 cells under 50 ps, 17 were SLVT already. The places and the ECO's masters are those of the
earlier table, row for row.

The ECO-ready partition
-----------------------

The flavours share one footprint, and the base leaves the cells without a load and their inputs on
ties. The partition came out as run 030's: after global placement, after the tree and in the final
layout every cell has the same master size, place and orientation, and the final DEF differs only in
the 46 masters' names (182 lines). Its sign-off::

   SIGNOFF PASS mshr_bank-ready: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against run 030's row. Setup +12.3 ps at SS, hold +5.8 ps, utilization
55.78%, power 19.368 mW at TT (19.368 in run 030), leakage 0.3032 mW (0.3027).

.. image:: 031-bank-spares.png

The final partition with the spare cells and their ties (green, 15 clusters) and the planned ECO's
cells (yellow, over the sequencer and the lookup rows it feeds) highlighted (``make spare-pictures``).

The metal-only ECO partition
----------------------------

``make layout-bank-ready-eco`` wrote the same edit as in run 030 (ECO EQUIV PASS on 9,039 points)::

   ECO edit: 0 cells added, 0 removed, 13 reused, 237 pool cells taken, 26 retired, 91 tie nets changed, 161 pins moved, 674 nets touched

Round 1 applied it and routed every net with 0 violations; on sign-off's extraction of round 1 the
worst setup at SS was +19.6 ps (run 030: -9.6 ps) and hold at FF +1.4 ps. Round 2 took one hold
buffer from the pool, ``ECO: 1 hold buffers taken from the spare pool``, and routed every net again
with 0 violations. ``make layout-bank-ready-eco`` took 1 h 42 min at four threads beside the top's
flow (ECO synthesis, the edit and its proof, and both rounds). On run 030's
worst path the three ECO cells now take 103.9 ps instead of 173.3 ps (``ready_eco_cell_35``
AND3x1 67.5 ps, ``ready_eco_cell_52`` AOI21x1 15.3 ps, ``ready_eco_cell_141`` INVx1 21.1 ps, all
SLVT), and the path reads +58.4 ps in an OpenROAD session on sign-off's SS extraction.

``signoff run signoff/mshr_bank_ready_eco.toml`` first failed only on signoff/pending, whose slack row
no longer had a failure under it. With the two pending rows removed, run again with ``--record``::

   SIGNOFF PASS mshr_bank-ready_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make gds-base-layers`` on the two partitions' GDS::

   GDS BASE LAYERS PASS: 16 layers equal

The record of the partition's metal-only ECO:

============================ =========================================================
Figure                       mshr_bank, ECO-ready base to metal-only ECO (run 031)
============================ =========================================================
Cells added                  0
Cells removed                0
Cells moved                  0
Cells resized                0
Pre-placed cells used        237 of 244 by the edit, 1 as a hold buffer
Spare cells used             0 of 195
Routed cells reused          13 (reconnected where they stand)
Cells retired                26 (inputs on spare ties, outputs without a load)
Nets rerouted                13,084 (every net routed again from its guide)
Layers changed               the routing layers M2 to M6 and their vias; none below M1
                             (GDS BASE LAYERS PASS)
Wire length                  163,382 um to 166,758 um (M2 -292, M3 +544, M4 +1,370,
                             M5 +1,014, M6 +741 um)
Vias                         262,663 to 265,486
Setup at SS                  +12.3 ps to +15.4 ps (``fill_valid`` to the fill gate's ICG)
Hold at FF                   +5.8 ps to +6.3 ps
Power at TT                  19.368 mW to 19.388 mW
============================ =========================================================

The ECO-ready top
-----------------

``make layout-top-ready`` built the top from synthesis around the ECO-ready partition's views
(``views_ready``; clock insertion 269.7 ps median at SS, 159.0 at FF), with the spare clusters placed
after global placement::

   spares: 4 clusters over g_port*$_*, 56 spare cells and 16 ties so far
   spares: 2 clusters over g_request*$_*, 84 spare cells and 24 ties so far
   spares: 2 clusters over u_crossbar*$_*, 112 spare cells and 32 ties so far
   spares: 3 clusters over g_drain*$_*, 154 spare cells and 44 ties so far
   spares: 4 clusters over g_response*$_*, 210 spare cells and 60 ties so far
   spares: 3 clusters over u_fill*$_*, 252 spare cells and 72 ties so far
   spares: 2 clusters over u_memory*$_*, 280 spare cells and 80 ties so far
   spares: 1 clusters over u_config*$_*, 294 spare cells and 84 ties so far

A trial of the hook through detailed placement in a scratch tree (base partition views) legalized
them with the base's maximum displacement (58 um, the same cell as the base's) and 375 um more total
displacement. The flow ran synthesis to routing in 1 h 54 min at eight threads (detailed route
1 h 19 min, 0 violations), and the closure round, as in the base, repaired on sign-off's extraction
(9 hold buffers, setup +20.8 ps and hold +30.4 ps at SS before its route) and routed every net again
in 1 h 11 min with 0 violations.

``signoff run signoff/purchasel_mshr_ready.toml`` on that layout (variant ``ready_closure``) passed
27 checks and failed two::

   FAIL  slack        34 of 36 items passed, 100 s
         fail hold/func/SS: -0.003836 ns (at least 0), pe_req_line[535] to g_port[15].u_buffer.entry1[25]$_DFF_P_/D; 2 of 17089 endpoints miss, by 0.004155 ns in all
   FAIL  clocks       8 of 10 items passed, 1002 s
         fail slew/func/TT: 78.179 ps (at most 60), g_response[7].u_response.read_address[0]$_SDFF_PN0_/CLK; 7 of 7422 pins over

The ECO top on it (``make layout-top-ready-eco``) inherited the same two failures and passed the other
28 checks, ``frozen`` with ``base_layers`` and the four cell-count goals at 0 among them.

What the paths and the tree show, read in an OpenROAD session on sign-off's TT and SS extraction:

* The seven slow clock pins are the read-address registers of response buffers 5 and 7, on leaf
  ``clknet_leaf_36_clk_regs``. Its BUFx12 stands at (101.8, 169.0) um, and its 24 sinks run from
  x = 79 to 130 um. The seven at (124 to 130, 178 to 181) um read 77 to 78 ps at TT and 84 to 85 ps
  at SS; the leaf's other sinks read 31 to 43 ps at TT, and no other register clock pin of the top
  reads over 54 ps at SS. Release 1.0's worst clock pin read 58.9 ps at TT, so the limit had little
  room. The ECO-ready top's tree also has its 42 spare flops as sinks, so its leaves are not release
  1.0's; which change made this leaf long was not traced. A larger driver would not shorten the wire
  to the far end.
* The hold misses are two PE input paths of port 15 into its buffer's entry registers, 3.8 ps short
  at SS. The closure round had left them with room on its own extraction; its route of every net
  changed their wires.

The second round (variant ``ready_final``, ``flow/common/clock_split.tcl`` as its edit) puts the
register clock pins slower than 65 ps at SS behind a BUFx4 of their own at their centre, repairs setup
by sizing, repairs hold to 15 ps, and routes every net again.

The second round (variant ``ready_split``, ``flow/common/clock_split.tcl``, 51 min at 14 threads)::

   ECO clock split: eco_clock_split_0 (BUFx4_ASAP7_75t_L) at 126.896 179.873 takes 7 sinks of clknet_leaf_36_clk_regs onto eco_clock_split_019689
   ECO: 5 drivers upsized for slew
   ECO repaired: worst setup slack 20.6 ps, hold slack 30.4 ps at slow
   ECO repaired: worst setup slack 214.3 ps, hold slack 9.8 ps at fast
   Hold plan: 676 endpoints under 15 ps, 674 get buffers, 2 of them fewer than their deficit asks for want of setup slack
   ECO: 674 hold buffers added

It routed every net with 0 violations. Sign-off on it (stopped after 29 of its checks had run, to
start the next round) passed ``clocks`` and every other check that ran but ``slack``::

   FAIL  slack        34 of 36 items passed, 97 s
         fail hold/func/SS: -0.005129 ns (at least 0), pe_req_line[535] to g_port[15].u_buffer.entry1[25]$_DFF_P_/D; 2 of 17089 endpoints miss, by 0.005225 ns in all

The round read this path at +30.4 ps or more at slow, where sign-off reads -5.1 ps: sign-off counts the
input's budget from ``g_drain[0].u_skid.g_slot[2].row[64]``, whose clock arrives at 437.8 ps at SS,
and the capture register's at 517.7 ps. Which register the round's session counts from was not traced;
the README gives the same kind of difference as the cause of flat timing's small room on PE inputs. So the round's
hold repair, at 15 ps at both corners, did not take these endpoints. The third round (variant
``ready_final``, ``flow/common/signoff_hold.tcl``) reads sign-off's own hold reports of the second
round's layout and buffers every endpoint that they name under 10 ps, then routes every net again.

The third round read sign-off's hold reports of the second round's layout (``signoff run
signoff/purchasel_mshr_ready.toml --only parasitics,slack -D layout=ready_split``, which failed on the
same two endpoints, as expected) and buffered the 13 endpoints that they name under 10 ps::

   ECO sign-off hold: g_port[15].u_buffer.entry1[25]$_DFF_P_/D at -5.1 ps gets 2 buffers
   ECO sign-off hold: u_fill.g_bank[2].bank_data[132]$_DFF_P_/SI at -0.1 ps gets 2 buffers
   ...
   ECO: 15 hold buffers added at the endpoints of sign-off's hold reports

It routed every net again with 0 violations (51 min at 14 threads, beside a CI run). Sign-off of the
final layout (variant ``ready_final``), with ``--record``::

   SIGNOFF PASS purchasel_mshr-ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What the spare cells and the two rounds cost the top, against release 1.0's (run 029):

======================== ============= ============= ============
Figure                   Release 1.0   Ready (031)   Limit
======================== ============= ============= ============
Placed cells             44,569        45,575
Cell area                6,433.7 um2   6,524.4 um2
Utilization of the core  68.69%        68.82%
Setup at SS              +19.9 ps      +6.3 ps       0
Hold (worst corner)      +3.5 ps FF    +4.6 ps FF    0
Clock-pin slew at TT     58.9 ps       46.6 ps       60 ps
Port register skew       40.2 ps       40.3 ps       55.6 ps
Wire length              697,634 um    701,669 um
Power at TT              183.06 mW     183.54 mW
Leakage at TT            2.1547 mW     2.1552 mW
IR drop                  1.42%         1.42%         2%
======================== ============= ============= ============

The top has 1,006 placed cells more. The spare and tie cells are 378, the second round added 674 hold
buffers and one clock buffer and the third 15, together 1,068; where the other 62 went was not traced.
Setup has less room than in release 1.0; the worst path was not compared with release 1.0's in this
run.

Own checks on release 1.1's layouts
-----------------------------------

``make own-checks-ready-run`` and ``make own-checks-ready-eco-run`` were started after the four
sign-offs. Both fail, at the same first step::

   scan-shift: mshr_bank has 9 chains through 4180 flops (4195 own, 0 in partitions)
   FAIL  mshr_bank: the chains reach 4180 flops of 4195
   SCAN SHIFT FAIL

The 15 spare flops of the partition are in no chain: the ECO-ready base ties their D, SI and SE low
and leaves them for a fix to stitch into a chain by metal. The scan writer stops there, so the scan
shift and the reset X run on the stitched netlists both fail. Flat timing passed on both revisions:

=========== ================ ===============
Flat timing ECO-ready base   Metal-only ECO
=========== ================ ===============
func SS     setup +12.3 ps,  setup +9.9 ps,
            hold +2.1 ps     hold +3.7 ps
func FF     setup +186.9 ps, setup +186.5 ps,
            hold +4.7 ps     hold +5.3 ps
=========== ================ ===============

The targets check failed before judging, on ``no partition timing view
.../mshr_bank/views/mshr_bank_slow.lib``: it read the base revision's partition views and sign-off
reports. With ``CHECK_TARGETS_BANK_VIEWS`` and ``CHECK_TARGETS_SIGNOFF_DIR`` (commits 4be945a and the
next, which the own-check targets now pass), ``make check-targets`` on each revision of release 1.1::

   PASS  SLVT share mshr_bank         2599 of 24112 cells, 10.8% (at most 35%, 6_final)
   PASS  SLVT share purchasel_mshr    4326 of 44755 cells, 9.7% (at most 35%, 6_final)
   PASS  SLVT share chip              14722 of 141203 cells, 10.4% (at most 35%)
   PASS  IR drop total                2.28% from the bumps to the partition's cells (at most 3%)
   CHECK TARGETS PASS

(the same lines for the ECO revision). The own-check targets themselves were not run again.

``make gds-base-layers`` on the two top GDS files (``ready_final`` against ``ready_eco``) found every
one of the 16 layers that the partition's comparison judges equal, and failed on layer 31/0, which
both files hold and the script's table of the kit's layers lacks::

   FAIL  31/0    unknown layer in A and B, not in the kit's layer table
   GDS BASE LAYERS FAIL: 31/0 unknown

.. image:: 031-top-spares.png

The final ECO-ready top (``ready_final``) with its 21 spare clusters highlighted in green
(``make spare-pictures``): the four partitions (blue), the 16 response RAMs in two rows of the
spine's west half, and the clusters along the spine from the port buffers at the west end to the
memory port and configuration at the east end.

Hand-off
--------

``make handoff HANDOFF_REVISION=ready`` and ``HANDOFF_REVISION=ready_eco`` in the same tree, at commit
29973c5 with the tree clean, each built or confirmed its revision's layouts and wrote its views::

   HANDOFF PASS: revision ready, 22 files
   HANDOFF PASS: revision ready_eco, 22 files
