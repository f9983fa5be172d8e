# Purchasel-MSHR

Purchasel-MSHR is the miss-status holding register (MSHR) file and fill crossbar of one scratchpad slice of a
spatial accelerator, built in ASAP7 at 900 MHz. It takes read misses from 16 PE-cluster ports, keeps up to 32
outstanding 64-byte lines in each of four banks, merges later misses to a pending line as subentries, sends one
read per line to memory and returns each requested 32-bit word to its port when the line fills. The top level
`purchasel_mshr` holds four copies of the hardened partition `mshr_bank`, 16 response buffers and the
crossbars between them.

![The top of run 020, placed (left) and routed (right)](runs/020-top-clock-trunk.png)

**Status: not signed off.** The partition `mshr_bank` passes its whole sign-off: SIGNOFF PASS, 29
checks with its die-area goal, on the layout of run 013, which runs 018 and 020 reused unchanged. The
top `purchasel_mshr` was built again in run 020 (commit 4965f7c) with a shorter clock tree and repair
after its hold buffers. Its sign-off with `--record` gives SIGNOFF OPEN, 27 passed, among them DRC, LVS,
routing, IR drop, clocks, levels, goals, gatesim, equivalence, bench, coverage and mutants, and it meets
setup and hold on every register path. Two items stay open there (signoff/pending): one scan output path at -21.7 ps in
func, and 12 slew pins at SS (2 at TT). A routed ECO round on the top to close them stopped in its
router (run 020). Figures name their run; runs/runs.rst has them all.

## RTL freeze

The RTL is frozen at commit 1ed5d99, the last commit that changed rtl/. The routed runs of both levels
(runs 013 and 015) and their sign-off checks of function, equivalence and structure asked for no RTL
change. From here an RTL change needs a reason from a report, a review row or a failing test, named in
its commit. The ECO revision is kept apart as a patch in eco/ and does not touch the frozen RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.111 ns at SS 0.63 V, OCV 5% | setup +13.4 ps, hold +5.6 ps (sign-off, routed, all corners and modes) | 013, 020 |
| Clock, top | 1.111 ns at SS 0.63 V, OCV 5% | every register path meets: setup +5.3 ps, hold +5.1 ps SS, +6.1 ps FF; output setup -21.7 ps on one scan output path in func, open (sign-off, routed). Run 018: setup -39.1, hold -2.4 ps FF | 020 |
| Port register skew, top | within 5% of the period (55.6 ps) of the mean | 39.9 ps, pass (50.6 ps in run 018) | 020 |
| Clock skew and latency, top | | 60.9 ps skew, 453 ps mean latency at SS (run 018: 97.1 and 719) | 020 |
| Clock-pin slew, top | 60 ps at TT | 57.96 ps, pass (61.2 ps in run 018) | 020 |
| Top routing | no overflow, no router violations | 0 overflow, 0 violations, DRC and LVS pass | 020 |
| Partition routing | as above | 0 violations, DRC and LVS pass | 013 |
| Static IR drop | 1% partition, 2% top | 0.87% partition; top 1.42% | 013, 020 |
| Slew and capacitance | Liberty limits | partition pass; top 12 pins over 320 ps at SS (worst 342.4 ps), 2 at TT (322.0 ps), open | 013, 020 |
| Requests per cycle | 4 | 4 (`bench_requests_per_cycle`) | sign-off bench, both levels |
| Fill lines per cycle | 0.5 | 0.5 | sign-off bench |
| Fill words per cycle | 8 | 8 | sign-off bench |
| Miss latency | at most 6 cycles | 5 edges from acceptance to `mem_req` | bench run `latency` |
| Trace match | restructured = base, cycle for cycle | all 12 runs identical | `make trace-match` |
| Partition cells | about 21,000 | 21,530 at synthesis (4,180 flops), 23,675 routed, 2 SRAMs | 013 |
| Top cells | about 18,000 | 32,372 at synthesis (7,316 flops), 16 SRAMs, 44,553 placed | 020 |
| Power | from the sustained workload | 183.05 mW at TT with the four partitions, each 19.3 mW of it | 020 |
| Partition utilization | 56%, at most 9,921 um2 die | 55.2% routed, 113.4 by 87.48 um die (9,920 um2), core 112.32 by 86.4 um (9,704 um2) | 013, 020 |
| Top outline | at most 70,354 um2 die | 252.2 by 278.96 um die (70,354 um2), core 251.10 by 277.83 um (69,763 um2), 68.7% of the core routed | 020 |
| SLVT share | at most 35% | 10.7% partition (routed) | 013 |
| Scan chains | at most 500 flops a chain, balanced | 52 chains of 461 to 465 flops (24,100 flops), all flushed: SCAN SHIFT PASS | 015, 016, 018, 020, `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% | pass at both levels | 013, 018, 020 |
| Channel between partitions | at most 10 um | 5.412 um | `make check-targets` |

`ENTRIES` is 32. The partition comes within 3% of its planned 21,000 cells at 32 entries. The top is about 80%
above its 18,000-cell estimate, mostly in the 16 port buffers (1,712 flops) and the four drain skids (1,700
flops), which the specification sizes by their credit loops.

## Open

- The top's two open items of run 020 (signoff/pending): output setup -21.7 ps at SS in func on the
  path from `u_bank2/scan_out[7]` to `scan_out[25]`, a wire from the south-west partition to the east
  edge that the global route read above 0 ps; and 12 slew pins at SS up to 342.4 ps (2 at TT, 322.0 ps).
  The routed ECO round meant to close them (`make layout-top-closed`) repaired both on its timing, but its
  router stopped four times on pins without access points (DRT-1231), three of them response RAM inputs
  among the hold buffers, each on a net the round had not touched (run 020). It is outside `make signoff`.
- Own checks on run 020: RESET XCHECK PASS (RTL, netlist, layout), SCAN SHIFT PASS (52 chains of 461
  to 465 flops) and CHECK TARGETS PASS (SLVT 10.4% of the chip, channels 5.4 um, partition insertion
  288.9 ps, skew across the partition pins at most +52.7 ps against 55.6, IR 2.28% in all). FLAT TIMING FAIL: func setup -5.0 ps at SS on two PE input registers of port 14
  (`g_port[14].u_buffer.entry0[53]`, TNS -7.6 ps), where sign-off with the partition views reads every
  register path met; func hold +6.0 ps at FF and every shift check pass (run 018: setup -40.8, hold
  -1.5 ps). Why flat timing reads that input path 10 ps worse than sign-off was not found.
- The partition's build folder of runs 018 and 020 is run 013's, carried over with its scripts
  unchanged; `make signoff` from a clean checkout was last run end to end in run 018.
- The ECO revision: the functional edit on the routed partition is proven equivalent to the synthesized
  ECO RTL (ABC cec over 9,039 cut points) and adds 233 cells, removes 47 (run 021). Its routed round,
  its sign-off (`signoff/mshr_bank_eco.toml`), the top's ECO revision, the hand-off of both revisions
  and release 1.0 are not done. The edit's generator converges in one round from its committed
  counterexamples (`eco/counterexamples.json`); from none it had not converged after seven rounds.
- The routed ECO round (run 019) routes the partition clean with no edit and with 113 hold buffers. Its
  first three router passes report about 240 spacing violations at clock wires that the round did not
  touch, which the fourth clears; why the router flags them when it reads them back was not found. A
  pin without an access point (DRT-1231) on a net the round did not touch restarts the router.
- `duplicates` lists three pairs in new code: two inside `eco/edit.py` and `eco/netlist.py`, and the
  bank and top sessions of `mk/handoff.mk`.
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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode of both levels of one revision (`HANDOFF_REVISION`, base or eco) in build/handoff/REVISION with a manifest, from finished results only |
| `make eco-round` | a routed ECO round on a level's routed layout into an ORFS variant of its own (`ECO_LEVEL`, `ECO_VARIANT`, `ECO_ROUND_EDIT`) |
| `make eco-edit-check` | the ECO revision's edit on the routed partition and its equivalence proof; `make eco-edit-fault` must fail |
| `make derate-report` | the derate on the unshared clock paths of the top's worst setup paths |
| `make pictures` | each level's final placement and routing side by side |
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
