Purchasel-MSHR specification
============================

Purchasel-MSHR is the miss-status holding register (MSHR) file and fill
crossbar of one scratchpad slice of a spatial accelerator. It takes read misses
from 16 PE-cluster ports, keeps up to 32 outstanding lines in each of four
banks, merges later misses to a pending line as subentries, sends one 64-byte
read per line to memory and returns each requested 32-bit word to its port when
the line fills. The chip carries eight slices. The design is built in ASAP7 at
900 MHz as one top level, ``purchasel_mshr``, with four copies of one hardened
partition, ``mshr_bank``.

The ports, handshakes and ordering rules are in the interface document
(*Purchasel-MSHR interface*). This document gives the structure, the pipeline,
the sizes and margins derived from the targets, the floorplan and the clocking.

Targets
-------

=============================== ===============================================
Item                            Target
=============================== ===============================================
Clock                           900 MHz (1.111 ns), setup at SS 0.63 V 100 C with
                                5% OCV, hold at SS and FF
Uncertainty                     33 ps setup, 8 ps hold
PE ports                        445 ps input and output delay, BUFx2 driver, 5 fF
Memory port                     555 ps each way, BUFx2 driver, 10 fF
Requests                        four per cycle, sustained
Fill words                      eight per cycle to the response buffers
Fills                           one 64-byte line every two cycles
Miss latency                    at most six cycles from acceptance to ``mem_req``
Partition utilization           56%, aspect about 1.3:1
Channel between partitions      at most 10 um
SLVT cells                      at most 35% of cells
Static IR drop                  3% per rail: 1% in the partition, 2% at the top
Scan                            full scan, balanced chains of at most 500 flops
Layers                          M1 to M6 in partitions, M7 at top, M8 and M9 power
=============================== ===============================================

Structure
---------

=================== =========== ======================================================
Level               Copies      Contents
=================== =========== ======================================================
``mshr_bank``       4           input queue, lookup, allocate and merge, parking FIFO,
                                entry state, read queue, fill path into the 64x256 fill
                                buffer, sequencer, drain rows, 128x64 subentry RAM
``purchasel_mshr``  1           port request buffers with the bank hash, request
                                crossbar, memory port, configuration, fan-out
                                crossbar, 16 response buffers (32x46) with credits
=================== =========== ======================================================

``ENTRIES`` (package ``mshr_pkg``) is 32. It was fixed at the first synthesis
and is never overridden at instantiation, because the partition is hardened.

Request path
------------

============ ================================================ ====================
Edge         Register loaded                                  Place
============ ================================================ ====================
0            port request buffer (two entries), bank hash as   top, spine west end
             two group parities per bank bit, finished at the
             head ahead of the bank arbiters
1            bank request register, after the bank's           top, beside the
             round-robin among the 16 ports                    bank's pins
2            partition input queue (four entries)              partition
3            lookup, allocate or merge; entry state written;   partition
             on a miss the read request register, or the read
             queue when older reads wait
4            memory request register, after round-robin        top, spine east end
             among the four banks
============ ================================================ ====================

A miss accepted at edge 0 is therefore on ``mem_req`` from edge 4 and can be
taken at edge 5, one cycle inside the six-cycle limit. That spare cycle may be
spent on one wire stage.

The lookup loop is the critical structure. In one cycle the request is compared
with the 32 entry tags (``line[33:2]``, 1,024 compare bits) and with the entry
allocated in the cycle before, the hit is reduced, the subentry-full check is
applied and the entry state is written back. Back-to-back requests to one line
must merge, so no stage can be added. The restructured lookup keeps the loop
cycle-exact with the literal one by using one-hot hit and free vectors (no
encoder inside the loop), per-entry full flags computed a cycle ahead, copies of
the request register to split the address fan-out, and a subentry RAM write
taken one cycle later from a register. The literal lookup stays in the
repository as the reference for ``make trace-match`` and is never synthesized.

Credit depths
-------------

Each channel between the levels is credited, with every credit loop sized so
that the channel runs at its full rate.

============== ===== =================================================================
Channel        Depth Loop
============== ===== =================================================================
Request        4     credit taken at edge t (bank request register), queue written at
                     t+1, popped into the lookup at t+2 with the ``req_credit`` flop set,
                     counter back at t+3, next request loaded at t+4: four edges, so
                     four credits carry one request per cycle.
Read request   2     read register loaded at t, taken by the top at t+1 with the
                     ``rd_credit`` flop set, counter back at t+2, next read at t+3: three
                     edges, so two credits give 2/3 read per cycle per bank, above the
                     memory channel's share of 1/4.
Drain row      4     row flop at t, skid at t+1, written to the response buffers at t+2
                     with the ``drain_credit`` flop set, counter back at t+3, next row at
                     t+4: four edges, so four row credits carry one row per cycle.
Response       63    counted at the top; the cluster grants one credit per cycle
============== ===== =================================================================

Throughput
----------

The four banks each take one request per cycle, so the block takes four
requests per cycle when the traffic spreads over the banks. The fill channel
carries one 256-bit beat per cycle, so it brings one 64-byte line every two
cycles. A drain row holds at most two subentries, all of one entry. With lines
of eight subentries a line drains in four cycles while the sequencer's second
line register loads the next line in two fill-buffer reads, so drains run back
to back and four banks return eight words per cycle. A bank drains one row per
cycle and needs at least two cycles per line, so a line of n subentries takes
max(2, ceil(n/2)) cycles. That is two subentries per bank and cycle for lines
of four, six or eight subentries.

The fill buffer is single-ported. A fill beat writes row ``{entry, beat}`` and
has priority over the sequencer's reads. The channel gives each bank a quarter
of its beats on average, so the buffer port is busy at most half of the cycles
in steady state.

Fill path and sequencer
-----------------------

A fill beat is registered at the east edge of the top, again beside each bank,
and again at the partition input, then written into the fill buffer. A
per-entry beat flag gives the row. The entry is marked filled at the edge that
writes beat 1. A request in lookup in that same cycle saw the entry waiting and
still merges, so the sequencer reads the count after that edge. Filled entries
join the ready set, which is served oldest fill first. The sequencer reads the
entry's subentry rows no earlier than two cycles after the filled edge, so the
restructured lookup's delayed subentry write has landed. It drains one row
(at most two subentries) per cycle and retires the entry after its last row
has been drained. No allocation may write a row of the entry before then. The base
revision drains to the count at fill time.

Lookup and sequencer rules
--------------------------

The Murphi models of the protocol and of the lookup pipeline (``make model``,
described in the model notes) pass with the rules below, and each rule that
has a fault run fails without it.

1. The entry allocated in cycle *n* is compared in cycle *n* + 1 against the
   allocation register only. Its tag register is written at the end of cycle
   *n* + 1, and its own tag compare is masked for that cycle.
2. The sequencer reads an entry's subentry count in a cycle after the filled
   edge, never in the beat-1 cycle, so that a merge looked up in the beat-1
   cycle is counted. In the base revision no merge follows the filled edge.
3. A subentry looked up in cycle *n* is visible to a row read from cycle
   *n* + 2 on. With beat 1 written in cycle F, the entry joins the ready set at
   the end of F and its line loads in two fill-buffer reads, so its first row
   read is in cycle F + 3 at the earliest, one cycle later than needed.
4. The parking FIFO's head becomes ready at the retire edge of the entry it
   hit. Requests behind it replay in order as they reach the head, and replays
   go ahead of the input queue.
5. While a port has a parked request, every request of that port that reaches
   the lookup parks behind, whatever its line and op.
6. A prefetch that hits an entry in any state is accepted with no effect. The
   parked-port rule is checked before the hit.
7. An entry with no subentry retires when it reaches the head of the ready
   set, with no drain row. Any other entry retires at the edge that moves its
   final row to the drain output.
8. A bank is idle only with no valid entry, because a hash change applied
   while an entry is valid would let a line with the same ``line[33:2]`` and
   another ``line[1:0]`` merge into it.

Subentry rows hold pe in bits [3:0], word in [7:4] and tag in [17:8] of each
32-bit half, the rest zero. A subentry's row is ``{entry, count[2:1]}`` and its
half is ``count[0]``.

Fan-out crossbar
----------------

Each bank's drain rows enter a four-row skid at the top. Only the head row of
each bank is offered to the crossbar. Per response port, a round-robin arbiter
grants one word per cycle into that port's 32x46 buffer while the buffer has
room. The two words of a row go in the same cycle when they are for different
ports, and lane 0 first when they are for the same port. The row leaves the
skid when both words are written. Rows move as a unit, so one port's responses
from one bank leave in drain order.

Clocks, reset and modes
-----------------------

======= =============== ========== ===============
Mode    Clock           Period     Case analysis
======= =============== ========== ===============
func    ``clk``         1.111 ns   ``scan_en`` = 0
shift   ``scan_clk``    10 ns      ``scan_en`` = 1
======= =============== ========== ===============

Both clocks are defined on port ``clk``. There is one clock domain and one
reset, ``rst_n``, synchronous and active low. It is registered at the top and
again in each partition. Every flop uses a synchronous reset or none, because
the ASAP7 scan flops have no asynchronous reset. The interface document gives
the minimum reset length and what the reset clears.

Scan is mux-D. The flow swaps the flops for SDFH cells after the floorplan and
stitches chains by location after global placement. Chains hold at most 480
flops, so that the flops of a later ECO still fit under 500, and are balanced
across the chip. Each partition chain runs straight to its own pair of top
ports. Clock gates are instances of one wrapper around the kit's ICG cell, with
the test enable on ``scan_en``.

Timing budgets
--------------

The top's port budgets are the targets above, counted from the mean clock
arrival at the registers. Every partition port gets 70% of the period outside
(778 ps), which leaves 333 ps for the path between the pin and its flop. Every
partition port is registered at the edge, so that budget holds only buffers.
The partition's clock insertion delay was planned at 250 ps at SS. The
partition's views record the measured figure, the median clock arrival at its
registers (271.7 ps at SS and 160.1 ps at FF for run 013's partition). After
the top's tree is built, its branches are balanced first: the tree builder
times each of the top's 69 clock gates as a sink, without the 90 to 145 ps of
its gated branch, which spread the top's registers over 350 ps in run 015.
Delay buffers go ahead of each gate's clock pin, each response RAM clock pin
and the root of the ungated registers' tree until each branch reaches the
latest one. Then delay buffers go ahead of each partition clock pin until the
pin sits one partition insertion delay before the median arrival at the top's
own registers at SS, and the constraints are read again. The partition's port
budgets count from the clock at its own registers, as the top's do.

The SRAM views are typical only, so they are derated by 10%. Their 218 ps
clock-to-output becomes 240 ps, which is why every SRAM output is registered
near the macro. Each SRAM input needs about 50 ps of hold delay, so a
placement-free band in front of each macro's pins holds the hold buffers.

Floorplan
---------

The die has two partitions in the north row at R0 and two in the south row at
MX, with the spine between the rows. Banks 0 (NW) and 1 (NE) sit north, banks
2 (SW) and 3 (SE) south. The channel between the two partitions of a row is at
most 10 um. The partition outline is set for 56% utilization at an aspect of
about 1.3:1, its long side on the spine. The first outline of 105 by 81 um was
at 59.9% when placed and 63.8% after the clock tree. The outline is now 113.4
by 87.48 um, with a core of 112.32 by 86.4 um (2,080 sites by 320 rows), which
gave 52.6% placed and 54.9% routed (run 004). Utilization counts standard cells
(taps, scan, tree and repair cells included, fill excluded) and macros over the
core of the routed partition.

In the partition master the request and drain pins are in the west half of the
spine edge and the fill and read pins in the east half. The lookup array sits
in the west half near the request pins. The fill buffer is flush with the north
and east core edges, its pin edge facing the sequencer and line registers. The
subentry RAM is flush with the north edge between the lookup array and the
sequencer.

The top die is 252.2 by 278.96 um. Across, it holds the 18 um west column, two
partitions with a 5.4 um channel between them and a 2 um margin. Up, it holds
a 2 um margin, a partition, the 100 um spine, a partition and a 2 um margin.
The spine is 100 um high, because the plan's 50 um and a first 81 um did not
route (design review, row L1). It holds the port buffers and the request
crossbar at the west end, the 16 response buffers in two rows of eight in the
west half (ports 0 to 7 north, 8 to 15 south), the fan-out crossbar between
them, and the memory port and configuration at the east end. PE pins run down
the west edge in port order, port 0 northmost, on M4 and M6. Over a partition
the top routes only on M7, which runs north and south, so a west routing column
of about 18 um runs the full height between the die edge and the west
partitions. It carries about 530 wires each way to the spine. The memory port,
``scan_*`` and ``rst_n`` sit on the east edge within the spine, and ``clk``
enters on the west edge at the spine centre. Only the spine and the west
column have rows. The channels between partitions and the die margins around
them hold wires only (design review, row L2).

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 straps, and an M8 and M9 mesh fed from a bump grid
on M9. The static drop limit of 3% per rail is shared as 1% inside the
partition and 2% from the bumps to the partition pins and top cells. The SRAM
powers used in the analysis are 4 mW per 64x256, 2 mW per 128x64 and 0.8 mW per
32x46.

ECO provisions
--------------

The ECO adds late merges inside the loop, about 60 gates and 2 flops. The base
layout leaves free placement area around the lookup array and the sequencer,
and room in the chains. The ECO works on the routed base database of the
partition, adds or moves at most 250 cells, hooks new flops to existing clock
leaf nets and chains, and leaves the clock tree, outline, pins and top
untouched. The pipeline model with the ECO option fixes its rules:

* A hit on a filled entry merges as a late subentry when the entry is below
  the limit and not retiring, parks at the limit, and stalls while the entry
  is retiring, then misses and allocates.
* An entry is retiring while its final row, by the live count, waits in the
  read stage, and in the cycle it is at the head of the ready set with no
  subentry.
* The sequencer does not read a row of an entry in a cycle in which the
  subentry write register holds a write for that entry.
* A late merge looked up in the cycle in which the entry's final row is read
  sets a reissue flag. The row in the read stage is then dropped before it
  moves, and the sequencer reads it again with the new count once the write
  has landed, so ``last`` goes on the late subentry.
* The sequencer drains to the count it reads at each row read.

The plan's first ECO rule (a late merge whenever the entry is not in its final
drain row, with the live count read as it is) loses a late merge at the
retire, or drains a row before its write has landed.
