# Purchasel-MSHR

Purchasel-MSHR is the miss-status holding register (MSHR) file and fill crossbar of one scratchpad slice of a
spatial accelerator, built in ASAP7 at 900 MHz. It takes read misses from 16 PE-cluster ports, keeps up to 32
outstanding 64-byte lines in each of four banks, merges later misses to a pending line as subentries, sends one
read per line to memory and returns each requested 32-bit word to its port when the line fills. The top level
`purchasel_mshr` holds four copies of the hardened partition `mshr_bank`, 16 response buffers and the
crossbars between them.

![Routed top, run 016](runs/016-top-balanced-tree.png)

**Status: not signed off.** The partition `mshr_bank` passes its whole sign-off: SIGNOFF PASS, 28 checks,
on run 013's layout with the feed points of the present top grid (its layout was rebuilt bit for bit from a
clean clone of commit 53a5e92 with `make views-final`). The top `purchasel_mshr` is routed and streamed with
its four partitions (run 016: balanced clock tree, denser grid). Its whole sign-off passes 24 checks, among
them DRC, LVS, routing, IR drop (1.36%), port register skew, gatesim, equivalence, bench, coverage and
mutants; open and in signoff/pending are slack (setup -18.5 ps, hold -26.4 ps), the clock-pin slew of one
leaf (61.3 ps against 60) and 13 slew misses. Its levels check, which failed in the whole run because the
partition's GDS had been streamed again, passed in a levels-only run after the partition's sign-off
judged that file (SIGNOFF PASS, 28 checks). Figures name their run; runs/runs.rst has
them all.

## RTL freeze

The RTL is frozen at commit 1ed5d99, the last commit that changed rtl/. The routed runs of both levels
(runs 013 and 015) and their sign-off checks of function, equivalence and structure asked for no RTL
change. From here an RTL change needs a reason from a report, a review row or a failing test, named in
its commit. The ECO revision is kept apart as a patch in eco/ and does not touch the frozen RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.111 ns at SS 0.63 V, OCV 5% | setup +13.4 ps, hold +5.6 ps (sign-off, routed, all corners and modes) | 013 |
| Clock, top | 1.111 ns at SS 0.63 V, OCV 5% | setup -18.5 ps (6 endpoints), hold -19.8 ps SS, -26.4 ps FF (sign-off, routed); open | 016 |
| Port register skew, top | within 5% of the period (55.6 ps) of the mean | 51.5 ps, pass (128 ps in run 015) | 016 |
| Clock skew and latency, top | | 96.9 ps skew, 717 ps mean latency at SS | 016 |
| Clock-pin slew, top | 60 ps at TT | 61.3 ps on 4 of 7,380 pins; open | 016 |
| Top routing | no overflow, no router violations | 0 overflow, 0 violations, DRC and LVS pass | 016 |
| Partition routing | as above | 0 violations, DRC and LVS pass | 013 |
| Static IR drop | 1% partition, 2% top | 0.87% partition; top 1.36% (8.45% in run 015) | 013, 016 |
| Slew and capacitance | Liberty limits | partition pass; top 13 pins over 320 ps at SS, worst 345.5 ps, open | 013, 016 |
| Requests per cycle | 4 | 4 (`bench_requests_per_cycle`) | sign-off bench, both levels |
| Fill lines per cycle | 0.5 | 0.5 | sign-off bench |
| Fill words per cycle | 8 | 8 | sign-off bench |
| Miss latency | at most 6 cycles | 5 edges from acceptance to `mem_req` | bench run `latency` |
| Trace match | restructured = base, cycle for cycle | all 12 runs identical | `make trace-match` |
| Partition cells | about 21,000 | 21,530 at synthesis (4,180 flops), 23,675 routed, 2 SRAMs | 013 |
| Top cells | about 18,000 | 32,372 at synthesis (7,316 flops), 16 SRAMs; 108,987 over both levels | 015 |
| Power | from the sustained workload | 184.4 mW at TT in run 015, each partition 19.3 mW of it; run 016's 107.8 mW leaves the partitions out (Open) | 015, 016 |
| Partition utilization | 56% | 55.2% routed, 113.4 by 87.48 um die (9,920 um2), core 112.32 by 86.4 um (9,704 um2) | 013 |
| Top outline | | 252.2 by 278.96 um die (70,354 um2), core 251.10 by 277.83 um (69,763 um2) | 015 |
| SLVT share | at most 35% | 10.7% partition (routed) | 013 |
| Scan chains | at most 480 flops, balanced | 52 chains of 461 to 465 flops (24,100 flops), all flushed: SCAN SHIFT PASS | 015, 016, `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% | pass at both levels | 013, 015 |
| Channel between partitions | at most 10 um | 5.412 um | `make check-targets` |

`ENTRIES` is 32. The partition comes within 3% of its planned 21,000 cells at 32 entries. The top is about 80%
above its 18,000-cell estimate, mostly in the 16 port buffers (1,712 flops) and the four drain skids (1,700
flops), which the specification sizes by their credit loops.

## Open

- The top's sign-off misses of run 016 (signoff/pending): setup -18.5 ps on 6 clock gate enables, hold
  -26.4 ps at FF on 155 endpoints (PE inputs and response RAM inputs), one gated leaf's clock-pin slew, 13
  data slew misses. The stock hold repair after global routing did not end on this layout (run 016); the
  flow now repairs hold there with a bounded pass of its own (`flow/purchasel_mshr/grt.tcl`, run 018).
- The scripted ECO on the routed database (`flow/common/eco_route.tcl`, target `eco-route`) is not part of
  the build: on run 016's routed top its repairs ran, but its detailed route reported over a million
  violations a third of the way through its first pass, for 977 and for 22 changed cells alike, where the
  same route with no edit reported 244 (run 017). The cause was not found.
- Run 016's power, 107.8 mW at TT, leaves out the four partitions: the tool counts a partition's power only
  from its own passing run on the same GDS, which had been streamed again. Run 015 counted them (19.3 mW
  each); run 016 with them is about 185 mW (run 017's record).
- Flat timing across both levels on run 016 (`make flat-timing`, the flow's SPEF of each level): FLAT
  TIMING FAIL, func setup -18.5 ps and hold -18.6 ps at SS, hold -26.4 ps at FF, shift hold -26.4 ps at FF;
  shift setup and SS hold pass. `make check-targets` on run 016: CHECK TARGETS PASS (SLVT 9.8% top, 10.4%
  chip; channels 5.4 um; partition insertion 288.9 ps; skew across the partition pins at most +35.4 ps
  against 55.6; IR 2.21% from the bumps to the partition's cells against 3%).
- Every `make layout-top` streams the partition's GDS again, which changes the file that the partition's
  sign-off judged; the partition's sign-off has to follow it, as it did for run 016.
- `make signoff` end to end from a clean checkout: its partition half was rebuilt bit for bit from a clean
  clone (53a5e92); the top half was not rebuilt from a clean clone after run 015.
- The ECO revision: the RTL patch, its bench runs and interface section are in eco/; the ECO on the routed
  layouts and its equivalence proof are not built. The ECO bench has 13 runs.
- Eight response RAM clock pins end 17 to 56 ps after the balance target (run 016): a delay buffer ahead
  of a RAM pin slows it by more than the balance measured.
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
