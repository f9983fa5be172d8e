# Purchasel-MSHR

Purchasel-MSHR is the miss-status holding register (MSHR) file and fill crossbar of one scratchpad slice of a
spatial accelerator, built in ASAP7 at 900 MHz. It takes read misses from 16 PE-cluster ports, keeps up to 32
outstanding 64-byte lines in each of four banks, merges later misses to a pending line as subentries, sends one
read per line to memory and returns each requested 32-bit word to its port when the line fills. The top level
`purchasel_mshr` holds four copies of the hardened partition `mshr_bank`, 16 response buffers and the
crossbars between them.

![Placed top of the clean rebuild, run 015](runs/015-top-first-signoff.png)

**Status: not signed off.** The partition `mshr_bank` passes its whole sign-off: SIGNOFF PASS, 28 checks,
on run 013's layout with the feed points of the present top grid (its layout was rebuilt bit for bit from a
clean clone of commit 53a5e92 with `make views-final`). The top `purchasel_mshr` was routed and streamed
with its four partitions in run 015 (a clean rebuild of commit bf70a04), and its first whole sign-off
passed 23 checks, among them DRC, LVS, routing, gatesim, equivalence, bench, coverage and mutants; structure,
IR drop, slack, clocks, electrical, levels and record failed, and those rows stand in signoff/pending. The
top's grid, clock-tree balance and repair have been reworked since (runs 015 and 016 give the diagnosis).
Run 016, the top with those changes, is in the flow: each register branch of its tree reaches the common
target within 8 ps at SS with placement parasitics and its global route has no overflow; its detailed route and
sign-off are open. Figures name their run; runs/runs.rst has them all.

## RTL freeze

The RTL is frozen at commit 1ed5d99, the last commit that changed rtl/. The routed runs of both levels
(runs 013 and 015) and their sign-off checks of function, equivalence and structure asked for no RTL
change. From here an RTL change needs a reason from a report, a review row or a failing test, named in
its commit. The ECO revision is kept apart as a patch in eco/ and does not touch the frozen RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.111 ns at SS 0.63 V, OCV 5% | setup +13.4 ps, hold +5.6 ps (sign-off, routed, all corners and modes) | 013 |
| Clock, top | 1.111 ns at SS 0.63 V, OCV 5% | setup -34.1 ps (27 endpoints), hold -24.5 ps SS, -18.5 ps FF (sign-off, routed); open | 015 |
| Port register skew, top | within 5% of the period (55.6 ps) of the mean | 128 ps, 839 of 2,955 port registers over; open | 015 |
| Clock-pin slew, top | 60 ps at TT | 61.3 ps on 5 of 7,380 pins; open | 015 |
| Top routing | no overflow, no router violations | 0 overflow, 0 violations, DRC and LVS pass | 015 |
| Partition routing | as above | 0 violations, DRC and LVS pass | 013 |
| Static IR drop | 1% partition, 2% top | 0.87% partition; top 8.45% at a response RAM, open | 013, 015 |
| Slew and capacitance | Liberty limits | partition pass; top 2 output buffers at 327.5 ps against 320 ps, open | 013, 015 |
| Requests per cycle | 4 | 4 (`bench_requests_per_cycle`) | sign-off bench, both levels |
| Fill lines per cycle | 0.5 | 0.5 | sign-off bench |
| Fill words per cycle | 8 | 8 | sign-off bench |
| Miss latency | at most 6 cycles | 5 edges from acceptance to `mem_req` | bench run `latency` |
| Trace match | restructured = base, cycle for cycle | all 12 runs identical | `make trace-match` |
| Partition cells | about 21,000 | 21,530 at synthesis (4,180 flops), 23,675 routed, 2 SRAMs | 013 |
| Top cells | about 18,000 | 32,372 at synthesis (7,316 flops), 16 SRAMs; 108,987 over both levels | 015 |
| Power | from the sustained workload | top 184.4 mW at TT (each partition 19.3 mW of it) | 015 |
| Partition utilization | 56% | 55.2% routed, 113.4 by 87.48 um die (9,920 um2), core 112.32 by 86.4 um (9,704 um2) | 013 |
| Top outline | | 252.2 by 278.96 um die (70,354 um2), core 251.10 by 277.83 um (69,763 um2) | 015 |
| SLVT share | at most 35% | 10.7% partition (routed) | 013 |
| Scan chains | at most 480 flops, balanced | 52 chains of 461 to 465 flops (24,100 flops), all flushed: SCAN SHIFT PASS | 015, `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% | pass at both levels | 013, 015 |
| Channel between partitions | at most 10 um | 5.412 um | `make check-targets` |

`ENTRIES` is 32. The partition comes within 3% of its planned 21,000 cells at 32 entries. The top is about 80%
above its 18,000-cell estimate, mostly in the 16 port buffers (1,712 flops) and the four drain skids (1,700
flops), which the specification sizes by their credit loops.

## Open

- The top's sign-off items of run 015 (signoff/pending): IR drop, setup and hold, port register skew and
  clock-pin slew, two output buffers' slew, and the levels and record checks. The fixes in the scripts since
  run 015 (M7 at 2.7 um, M8 at 5.4 um and M9 at 10.8 um with straps over each response RAM; every clock
  branch delayed to the latest after the tree; the unread `pe_req_pe` listed with its reason) have not yet
  been through a routed run and sign-off.
- Flat timing across both levels on the routed build of run 015 read setup -34.1 ps, hold -29.0 ps at SS
  and -15.7 ps at FF (func), and -14.2 ps hold at FF in shift. The own scan shift flushed all 52 chains of
  that build (rerun with the tracer's depth raised).
- `make signoff` did not run end to end in one invocation on the clean rebuild: the top's GDS merge stopped
  (fixed since in the top's configuration), and a rerun of the target wrote the partition views again and
  restarted the top from synthesis. Both sign-off runs of run 015 were started by hand on its layouts.
- The ECO revision: the RTL patch, its bench runs and interface section are in eco/; the ECO on the routed
  layouts and its equivalence proof are not built. The ECO bench has 13 runs.
- The scripted hold ECO on the routed layout (`flow/common/eco_hold.tcl`) was tried once and its
  incremental detailed route did not converge, so it is unproven.
- Mutant survivors that no port can reach are listed with their reasons in tb/README.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants at both levels, the partition flow through global placement with its checks, the floorplan check, top synthesis and the early sign-off of both levels |
| `make test` | every bench run on the RTL |
| `make trace-match` | the bench on the base and the restructured lookup, port traces compared cycle for cycle |
| `make model` | the Murphi models of the protocol and the lookup pipeline (about 8 minutes, outside CI) |
| `make place-bank`, `make place-top` | the flow of each level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make own-checks` | the project's own checks: reset X run, scan shift, flat timing, targets, floorplan |

The project needs these tools, all on the machine: `signoff` (the project's sign-off: only its SIGNOFF PASS
is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenSTA, Verilator, Icarus
Verilog, KLayout and rumur.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: structure, pipeline, sizes and margins, floorplan, clocking |
| `doc/interface.rst` | ports, registers, handshakes and orderings, enough to verify from |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | outline, pins, bump assumption, clock, reset, scan and views for chip integration |
| `tb/README.rst` | the testbench and its runs |
| `model/README.rst` | the Murphi models, their results and the rules they require |
| `runs/` | the table of runs and a record of each run that decided something |
