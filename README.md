# Purchasel-MSHR

Purchasel-MSHR is the miss-status holding register (MSHR) file and fill crossbar of one scratchpad slice of a
spatial accelerator, built in ASAP7 at 900 MHz. It takes read misses from 16 PE-cluster ports, keeps up to 32
outstanding 64-byte lines in each of four banks, merges later misses to a pending line as subentries, sends one
read per line to memory and returns each requested 32-bit word to its port when the line fills. The top level
`purchasel_mshr` holds four copies of the hardened partition `mshr_bank`, 16 response buffers and the
crossbars between them.

![Routed top, run 018](runs/018-top-clean-build.png)

**Status: not signed off** (the top's verdict in run 018 with `--record`: SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical). `make signoff` rebuilt both levels from a clean clone to GDS and ran both
sign-offs and the own checks (run 018, a clean clone of 8816257 started again in the same tree at e6d6da2
and ac07ca3 as those commits landed; runs/018-top-clean-build.rst). The partition `mshr_bank` passes its
whole sign-off there: SIGNOFF PASS, 28 checks, on a layout bit for bit equal to run 013's. The top `purchasel_mshr` is routed and streamed with its
four partitions; its whole sign-off passes 26 checks, among them DRC, LVS, routing, IR drop, levels,
port register skew, gatesim, equivalence, bench, coverage and mutants. Open and in signoff/pending are
slack (setup -39.1 ps on 6 endpoints, hold -2.4 ps at FF on 4), the clock-pin slew of one leaf
(61.2 ps against 60) and 17 slew misses. Figures name their run; runs/runs.rst has them all.

## RTL freeze

The RTL is frozen at commit 1ed5d99, the last commit that changed rtl/. The routed runs of both levels
(runs 013 and 015) and their sign-off checks of function, equivalence and structure asked for no RTL
change. From here an RTL change needs a reason from a report, a review row or a failing test, named in
its commit. The ECO revision is kept apart as a patch in eco/ and does not touch the frozen RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.111 ns at SS 0.63 V, OCV 5% | setup +13.4 ps, hold +5.6 ps (sign-off, routed, all corners and modes) | 013 |
| Clock, top | 1.111 ns at SS 0.63 V, OCV 5% | setup -39.1 ps (6 endpoints), hold +3.8 ps SS, -2.4 ps FF (4 endpoints) (sign-off, routed); open. Run 016: setup -18.5, hold -26.4 ps FF on 155 | 018 |
| Port register skew, top | within 5% of the period (55.6 ps) of the mean | 50.6 ps, pass (128 ps in run 015) | 018 |
| Clock skew and latency, top | | 97.1 ps skew, 719 ps mean latency at SS | 018 |
| Clock-pin slew, top | 60 ps at TT | 61.2 ps on 4 of 7,380 pins; open | 018 |
| Top routing | no overflow, no router violations | 0 overflow, 0 violations, DRC and LVS pass | 018 |
| Partition routing | as above | 0 violations, DRC and LVS pass | 013 |
| Static IR drop | 1% partition, 2% top | 0.87% partition; top 1.43% (8.45% in run 015) | 013, 018 |
| Slew and capacitance | Liberty limits | partition pass; top 17 pins over 320 ps at SS, worst 411.1 ps, open | 013, 018 |
| Requests per cycle | 4 | 4 (`bench_requests_per_cycle`) | sign-off bench, both levels |
| Fill lines per cycle | 0.5 | 0.5 | sign-off bench |
| Fill words per cycle | 8 | 8 | sign-off bench |
| Miss latency | at most 6 cycles | 5 edges from acceptance to `mem_req` | bench run `latency` |
| Trace match | restructured = base, cycle for cycle | all 12 runs identical | `make trace-match` |
| Partition cells | about 21,000 | 21,530 at synthesis (4,180 flops), 23,675 routed, 2 SRAMs | 013 |
| Top cells | about 18,000 | 32,372 at synthesis (7,316 flops), 16 SRAMs, 45,904 placed; 108,987 over both levels | 018 |
| Power | from the sustained workload | 185.0 mW at TT, each partition 19.3 mW of it (run 016's 107.8 mW left the partitions out, run 017's record) | 018 |
| Partition utilization | 56% | 55.2% routed, 113.4 by 87.48 um die (9,920 um2), core 112.32 by 86.4 um (9,704 um2) | 013 |
| Top outline | | 252.2 by 278.96 um die (70,354 um2), core 251.10 by 277.83 um (69,763 um2), 68.9% of the core routed | 018 |
| SLVT share | at most 35% | 10.7% partition (routed) | 013 |
| Scan chains | at most 480 flops, balanced | 52 chains of 461 to 465 flops (24,100 flops), all flushed: SCAN SHIFT PASS | 015, 016, 018, `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% | pass at both levels | 013, 018 |
| Channel between partitions | at most 10 um | 5.412 um | `make check-targets` |

`ENTRIES` is 32. The partition comes within 3% of its planned 21,000 cells at 32 entries. The top is about 80%
above its 18,000-cell estimate, mostly in the 16 port buffers (1,712 flops) and the four drain skids (1,700
flops), which the specification sizes by their credit loops.

## Open

- The top's sign-off misses of run 018 (signoff/pending): setup -39.1 ps at SS on 6 endpoints (two PE
  input registers behind a slow input net, four clock gate enables) and -1.0 ps on one partition scan
  output; hold -2.4 ps at FF on 4 scan inputs; the clock-pin slew of one gated leaf, 61.2 ps at TT; 17 slew
  misses at SS up to 411.1 ps on PE input nets whose far loads gained hold buffers after their slew
  repair. The bounded hold repair after global routing (`flow/purchasel_mshr/grt.tcl`) took hold from
  -26.4 ps on 155 endpoints (run 016) to these 4; slew and setup repair do not yet follow it.
- The scripted ECO on the routed database (`flow/common/eco_route.tcl`, target `eco-route`) is not part of
  the build: on run 016's routed top its repairs ran, but its detailed route reported over a million
  violations a third of the way through its first pass, for 977 and for 22 changed cells alike, where the
  same route with no edit reported 244 (run 017). A route after an extraction in the same session, with
  no edit, grew to 29 GB and was ended by the machine's memory limit; with the extraction in a separate
  OpenROAD and the edits, the route grew to 27 GB a fifth of the way through and was stopped. The cause
  was not found.
- Flat timing across both levels on run 018 (`make flat-timing` within `make signoff`): FLAT TIMING FAIL,
  func setup -40.8 ps at SS, hold -1.5 ps at FF, shift hold -1.3 ps at FF; SS hold (+6.3 ps) and shift
  setup pass. `make check-targets` on run 018: CHECK TARGETS PASS (SLVT 10.4% of the chip; channels 5.4
  um; partition insertion 288.9 ps; skew across the partition pins at most +33.1 ps against 55.6; IR 2.28%
  from the bumps to the partition's cells against 3%). Reset X runs and scan shift pass there too.
- Every `make layout-top` streams the partition's GDS again, which changes the file that the partition's
  sign-off judged; the partition's sign-off has to follow it, as it did for run 016.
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
