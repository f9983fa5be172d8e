# Purchasel-MSHR

Purchasel-MSHR is the miss-status holding register (MSHR) file and fill crossbar of one scratchpad slice of a
spatial accelerator, built in ASAP7 at 900 MHz. It takes read misses from 16 PE-cluster ports, keeps up to 32
outstanding 64-byte lines in each of four banks, merges later misses to a pending line as subentries, sends one
read per line to memory and returns each requested 32-bit word to its port when the line fills. The top level
`purchasel_mshr` holds four copies of the hardened partition `mshr_bank`, 16 response buffers and the
crossbars between them.

![The top of run 022, placed (left) and routed (right)](runs/022-top-closure.png)

**Status: release 1.0, both revisions signed off at both levels.** One `make -j 2 signoff SIGNOFF_RELEASE=1`
in a fresh clone of commit 2d0e0e6 built every level of both revisions from the RTL and gave SIGNOFF PASS
at all four with `--release`, and both sets of own checks passed (run 029, 4 h 54 min). The partition
`mshr_bank` passes 29 checks, the top `purchasel_mshr` 30 on the layout of its closure round, the ECO
partition 30 with 244 cells added and none moved against the 250 that the requirements allow, and the
ECO top 31. Every figure of the four reports equals that of runs 026 and 027, so the figures below, which
name those runs, are also run 029's. The own checks (RESET XCHECK, SCAN SHIFT, FLAT TIMING and CHECK
TARGETS) pass on both revisions' layouts. Figures name their run; runs/runs.rst has them all.

**Release 1.1, an ECO-ready base whose ECO stepping changes only metal and vias: all four levels give
SIGNOFF PASS and both revisions pass all four own checks (partitions from run 032, tops from run 034),
but it is not released.** Since commit ea2934a the ECO-ready base places its spare cells ahead of the
scan stitch, so that every spare flop joins the chain that passes it. Run 032 rebuilt both levels from
global placement, stage by stage, not by one `make signoff-1.1`; its tops missed FLAT TIMING by 4.0 and
5.1 ps at `scan_out[2]`. Run 033 added a third round to the top with buffers at the partition output
pins of slow setup paths, and all checks passed. Run 034 (commit 8629922) closes the top in two rounds
after its closure round instead of three: its second round counts the port budgets from sign-off's
register and buffers the slow partition outputs itself. FLAT TIMING, RESET XCHECK, SCAN SHIFT and CHECK
TARGETS pass on both revisions' layouts, and the base layers below M1 are equal at both levels. `make
signoff` still builds release 1.0.

- The ECO-ready partition (variant `ready`, `make layout-bank-ready`) holds the release-1.0 ECO's 244
  cells, those on paths with under 50 ps in the SLVT flavour, and 195 spare cells; its 9 chains take
  all 4,195 flops: SIGNOFF PASS, 29 checks, setup +19.0 ps, hold +8.1 ps, 55.80% utilization (run 032).
- Its metal-only ECO (`make layout-bank-ready-eco`) adds, removes, moves and resizes no cell and keeps
  every layer below M1 (GDS BASE LAYERS PASS): SIGNOFF PASS, 30 checks, setup +17.2 ps, hold +7.7 ps
  (run 032).
- The ECO-ready top (`make layout-top-ready`) holds 294 spare cells, its 42 spare flops in its 16
  chains, and is closed by the closure round and a second round (clock leaves split where slow,
  buffers at the four partition output pins under 60 ps, hold to 15 ps, with sign-off's parasitics and
  register): SIGNOFF PASS, 29 checks, setup +27.1 ps, hold +7.8 ps, clock-pin slew 58.6 ps against 60,
  68.91% utilization (run 034).
- The ECO top (`make layout-top-ready-eco`), the ECO-ready top around the metal-only partition with 0
  cells added, removed, moved or resized and no top wire changed: SIGNOFF PASS, 30 checks, setup
  +27.1 ps, hold +7.8 ps; GDS BASE LAYERS PASS against the ECO-ready top (run 034).
- Flat timing across both levels: func setup +18.0 ps (base) and +18.3 ps (ECO), hold +7.8 and
  +7.7 ps (run 034).

runs/034-two-rounds.rst, runs/033-output-buffers.rst, runs/032-spare-scan.rst and runs/031-release-1.1.rst
have the paths and figures, eco/README.rst both
levels' spare cells and the metal-only edit, and the integration notes the spare-cell rules.

## RTL freeze

The RTL is frozen at commit 1ed5d99, the last commit that changed rtl/. The routed runs of both levels
(runs 013 and 015) and their sign-off checks of function, equivalence and structure asked for no RTL
change. From here an RTL change needs a reason from a report, a review row or a failing test, named in
its commit. The ECO revision is kept apart as a patch in eco/ and does not touch the frozen RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.111 ns at SS 0.63 V, OCV 5% | setup +13.4 ps, hold +5.6 ps (sign-off, routed, all corners and modes) | 029, 013, 020, 026 |
| Clock, top | 1.111 ns at SS 0.63 V, OCV 5% | setup +19.9 ps, hold +4.6 ps SS, +3.5 ps FF, every path and mode (sign-off, routed); flat across both levels setup +2.3 ps, hold +3.5 ps (FLAT TIMING PASS). Run 020: output setup -21.7 ps | 029, 022, 026 |
| Port register skew, top | within 5% of the period (55.6 ps) of the mean | 40.2 ps, pass (50.6 ps in run 018) | 029, 022, 026 |
| Clock skew and latency, top | | 60.9 ps skew, 453.7 ps mean latency at SS (run 018: 97.1 and 719) | 029, 022 (latency also 026) |
| Clock-pin slew, top | 60 ps at TT | 58.94 ps, pass (61.2 ps in run 018) | 029, 022, 026 |
| Top routing | no overflow, no router violations | 0 violations, DRC and LVS pass (closure round, every net routed again) | 029, 022, 026 |
| Partition routing | as above | 0 violations, DRC and LVS pass | 029, 013, 026 |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.86% partition; top 1.42%; 2.28% from the bumps to the partition's cells | 029, 020, 022, 026 |
| Slew and capacitance | Liberty limits | pass at both levels; worst top slew 317.1 ps at SS (limit 320; run 020 had 12 pins over) | 029, 020, 022, 026 |
| Requests per cycle | 4 | 4 (`bench_requests_per_cycle`) | 029, sign-off bench, both levels |
| Fill lines per cycle | 0.5 | 0.5 | 029, sign-off bench |
| Fill words per cycle | 8 | 8 | 029, sign-off bench |
| Miss latency | at most 6 cycles | 5 edges from acceptance to `mem_req` | bench run `latency` |
| Trace match | restructured = base, cycle for cycle | all 12 runs identical | `make trace-match` |
| Partition cells | about 21,000 | 21,530 at synthesis (4,180 flops), 23,675 routed, 2 SRAMs | 029, 013, 026 |
| Top cells | about 18,000 | 32,372 at synthesis (7,380 flops, run 022), 16 SRAMs, 44,569 placed; 108,987 logic cells at both levels | 029, 022, 026 |
| Power | from the sustained workload | 183.06 mW at TT with the four partitions, each 19.3 mW of it | 029, 022, 026 |
| Partition utilization | 56%, at most 9,921 um2 die | 55.2% routed, 113.4 by 87.48 um die (9,920 um2), core 112.32 by 86.4 um (9,704 um2) | 029, 013, 020, 026 |
| Top outline | at most 70,354 um2 die | 252.2 by 278.96 um die (70,354 um2), core 251.10 by 277.83 um (69,763 um2), 68.7% of the core routed | 029, 022, 026 |
| SLVT share | at most 35% | 10.7% partition, 9.8% top, 10.4% of the chip (routed) | 029, 013, 022, 026 |
| Scan chains | at most 500 flops a chain, balanced | 52 chains of 461 to 465 flops (24,100 flops), all flushed: SCAN SHIFT PASS | 029, 022, `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% | pass at both levels | 029, 020, 022, 026 |
| Channel between partitions | at most 10 um | 5.4 um | 029, 022, `make check-targets` |
| ECO revision, partition | SIGNOFF PASS, at most 250 cells added or moved | SIGNOFF PASS; routed, 0 violations; setup +6.6 ps, hold +7.4 ps; 244 cells added, 0 moved, 2 resized, 26 removed (302 added in run 025) | 029, 027, 028 |
| ECO revision, top | SIGNOFF PASS | SIGNOFF PASS; the base top around the ECO partition, 0 cells changed; setup +19.9 ps, hold +3.5 ps, power 183.16 mW, IR drop 1.42% | 029, 027 |

`ENTRIES` is 32. The partition comes within 3% of its planned 21,000 cells at 32 entries. The top is about 80%
above its 18,000-cell estimate, mostly in the 16 port buffers (1,712 flops) and the four drain skids (1,700
flops), which the specification sizes by their credit loops.

## Release

Release 1.0 is commit 2d0e0e6. One `make -j 2 signoff SIGNOFF_RELEASE=1` in a fresh clone of that commit,
with an empty home folder and the Makefile's eight threads a flow, built both revisions of both levels
from the RTL to GDS, signed off every level with `--release` and ran both sets of own checks (run 029,
11:32 to 16:26 UTC). Every sign-off's record check found its figures within 2% of runs/signoff.csv, and
every figure equals that of runs 026 and 027:

| Level | Command | Verdict |
|---|---|---|
| `mshr_bank` | `signoff run signoff/mshr_bank.toml --release` | SIGNOFF PASS, 29 checks |
| `purchasel_mshr` | `signoff run signoff/purchasel_mshr.toml --release` | SIGNOFF PASS, 30 checks |
| `mshr_bank-eco` | `signoff run signoff/mshr_bank_eco.toml --release` | SIGNOFF PASS, 30 checks |
| `purchasel_mshr-eco` | `signoff run signoff/purchasel_mshr_eco.toml --release` | SIGNOFF PASS, 31 checks |
| own checks, base revision | `make own-checks-run` | own-checks PASS |
| own checks, ECO revision | `make own-checks-eco-run` | own-checks-eco PASS |

The commits after 2d0e0e6 add the bench's parking replays (7ef34f9), which catch two mutants of the ECO
partition that survived in run 029's sign-off, and the release-1.1 work beside the release-1.0 variants.
The first changes the bench of every sign-off; it was run with `--only lock,design,bench,coverage,mutants`
at all four levels, not with a whole sign-off. Release 1.0 is built from commit 2d0e0e6. `make handoff`
wrote both revisions from run 029's layouts in the same tree (HANDOFF PASS, 22 files each). signoff/pending
holds no row for release 1.0's levels.

## Open

- The ECO partition meets its size goal with 6 cells to spare: 244 added (237 by the edit, 7 hold buffers of
  its repair round) and none moved, against 250 (run 027). Counted as added or resized, it comes to 246.
  Its setup slack is +6.6 ps. Runs 023 and 025 missed the goal with 342 and 302 cells; runs/027-eco-size.rst
  has what changed.
- The ECO revision's bench runs on the ECO partition's routed netlist in all four banks (`make
  eco-netlist-test`, all thirteen runs with the RTL's figures, NETLIST BENCH PASS on run 027's partition),
  with seed 1 only and with delay-free cell models from the kit's Liberty.
- Flat timing passes with little room: its worst func setup path, a PE input register at +2.3 ps, reads
  +19.9 ps or better in sign-off. The cause, seen in a probe run of the flat session: the port budgets
  count from the register nearest the mean clock arrival, and flat timing takes that mean over the
  partitions' registers too. Its reference pin is `u_bank3/u_sequencer.g_slot[0].g_half[1].half_q[68]`
  at 510.0 ps at SS; sign-off's is the top register `g_drain[2].u_skid.g_slot[1].row[51]` at 489.0 ps, so
  every input arrives 21 ps later in flat timing. The check was left as it is. On the ECO revision the same
  register reads +1.4 ps (run 027).
- The partition trunk reaches the partition clock pins 15 ps after its target (run 020), and the skew
  across the partition pins is up to +52.1 ps against 55.6 (run 022).
- The router's first passes in an incremental route flag spacing violations between clock wires that the
  round did not touch and the supply rails. Later passes cleared them in some rounds; in run 021 they did
  not clear, nor on the ECO-ready partition (302 after 60 passes, run 030). A route of every net from its
  guide (`ECO_REROUTE=all`) avoids them and the DRT-1231 stops, at the cost of a full route, so the
  metal-only ECO changes every metal layer of the partition.
- The edit's generator converges in one round from its committed counterexamples
  (`eco/counterexamples.json`), on run 025's patch and on run 027's. From run 021's seed it took six rounds
  (run 025); from none it had not converged after seven rounds (run 021).
- `duplicates` lists three pairs in older new code: two inside `eco/edit.py` and `eco/netlist.py`, and
  the bank and top sessions of `mk/handoff.mk`. The release-1.1 work adds three pairs of the same shape:
  the Tcl procedures that take a pool cell and reuse a routed cell in `eco/edit.py`, the hold buffers from
  the pool and the new ones in `flow/common/repair.tcl`, and the content stamps of `mk/eco_ready.mk` and
  `mk/revision.mk`. The top's spare cells add two: the head of the two levels' spare files
  (`flow/*/spares.tcl`, which name each level's mix) and the release-1.1 sign-off targets, which have the
  shape of release 1.0's (`mk/ready.mk` and `mk/signoff.mk`). The loop that collects the
  drivers of slow clock pins in `flow/purchasel_mshr/balance.tcl` is also in `flow/common/repair.tcl`
  (listed by `duplicates` at commit 85fb5c8).
- Mutant survivors that no port can reach are listed with their reasons in tb/README.rst.
- Release 1.1 is open. `make handoff` wrote both revisions from run 034's layouts at commit b400d2a
  (HANDOFF PASS, 22 files each, tree clean). Not done: one `make signoff-1.1` from a fresh clone and the
  README's release section for 1.1. With two top rounds after the closure round it is estimated at
  five and a half to six hours at the Makefile's eight threads (from the stage times of runs 029 and
  032 to 034, not measured as one run). `make signoff` becomes release 1.1's once that clean run passes.
- Run 032's tops failed FLAT TIMING at the top's output `scan_out[2]` (func setup at SS -4.0 ps on the
  base, -5.1 ps on the ECO revision), where sign-off read +5.6 and +3.5 ps. Run 033 read the path in
  full: flat timing reads it 2.0 ps faster than sign-off, and the 9.6 ps between the verdicts are the
  output budget's reference register, which flat timing picks 11.7 ps earlier because it takes the mean
  clock arrival over the partitions' registers too (as in release 1.0, above). Run 032's record had put
  the gap in the partition's cells; that was wrong. The path was slow because `u_bank0`'s port buffer,
  a BUFx2, drove about 80 um of top wire (28.0 fF); the buffers of runs 033 and 034 took `u_bank0`'s scan
  outputs to +35.1 ps or more. The flat check is unchanged.
- The ECO-ready top's clock-pin slew is 58.6 ps at TT against the limit of 60 (run 034; 59.6 ps in run
  033, 54.9 ps in run 032), at `g_response[7].u_response.read_address[1]` in runs 033 and 034, a leaf
  that no round edits: each round routes every net again, and the clock wires of that leaf come out a
  few ps apart. A rebuild at another thread count routes them again too.
- The content stamps of the partition's metal-only rounds read the edit file, whose header comment
  names the tree's folder. In a copy of a tree those rounds start again (1 h 35 min at four threads)
  though the edit is the same; run 034 met this and put the stamp right by hand (runs/034-two-rounds.rst).
  A clean clone is not affected.
- Run 031's own checks failed on SCAN SHIFT, `mshr_bank: the chains reach 4180 flops of 4195`, since
  its spare flops were in no chain. Run 032's layouts pass it (24,202 flops in 52 chains).
- `make gds-base-layers` on run 031's two top GDS files first failed on layer 31/0. It is the top's soft
  placement blockage, which the stream step draws from the DEF on a layer that the kit's layer table
  does not number; the script now lists it without comparing it. `make gds-base-layers-1.1` gives GDS
  BASE LAYERS PASS on 16 layers at both levels of run 032.
- The ECO-ready top's setup room is +27.1 ps (release 1.0: +19.9 ps), on PE inputs into port 1's buffer,
  which release 1.0 had at +23.3 ps (run 034). In run 032 it was +5.6 ps on `u_bank0`'s `scan_out[2]`,
  whose pin carried 28.0 fF against release 1.0's 16.1 fF. The top takes one round after its closure
  round, which routes every net again (76 minutes at 15 threads in run 034): in run 031 the closure
  round's route left one clock leaf's far sinks at 78 ps at TT. Runs 031 to 033 took a third round,
  since the rounds counted the port budgets from another register than sign-off (they read the
  constraints before sign-off's parasitics) and read PE input hold paths with 30 ps to spare where
  sign-off read them 5 ps short. Run 034's second round reads the parasitics first; it split no leaf,
  buffered four partition outputs and 756 hold endpoints, and sign-off reads hold at those PE inputs at
  +14.9 ps at SS. The partition's own rounds and the base top's closure round still read the
  constraints first (`flow/common/eco_route.tcl`); changing that would change their stamps and results,
  and was not tried.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants at both levels, the partition flow through global placement with its checks, the floorplan check, top synthesis and the early sign-off of both levels |
| `make test` | every bench run on the RTL |
| `make trace-match` | the bench on the base and the restructured lookup, port traces compared cycle for cycle |
| `make model` | the Murphi models of the protocol and the lookup pipeline (about 8 minutes, outside CI) |
| `make place-bank`, `make place-top` | the flow of each level through detailed placement |
| `make signoff` | both revisions of every level from a clean checkout to GDS (the top's closure round and the ECO rounds included), then sign-off of all four and the own checks of both revisions (hours); every sign-off and check names the layouts and reports that it reads as prerequisites, so `make -j 2 signoff` runs in the order of a serial make, with the partition's sign-off and the ECO rounds beside the top's flow; `SIGNOFF_RELEASE=1` adds `--release` |
| `make layout-top-closed` | the top's closure round on its routed layout (variant closure, the base top) |
| `make layout-bank-eco`, `make layout-top-eco` | the ECO revision's partition from the routed base partition in two rounds, and the base top around it |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode of both levels of one revision (`HANDOFF_REVISION`: base or eco for release 1.0, ready or ready_eco for release 1.1) in build/handoff/REVISION with a manifest; it builds or confirms the revision's layouts first |
| `make eco-round` | a routed ECO round on a level's routed layout into an ORFS variant of its own (`ECO_LEVEL`, `ECO_VARIANT`, `ECO_ROUND_EDIT`) |
| `make eco-netlist-test` | every ECO bench run on the ECO partition's routed netlist, with the RTL's figures; `make eco-netlist-test-case` must fail on the base netlist |
| `make eco-edit-check` | the ECO revision's edit on the routed partition and its equivalence proof; `make eco-edit-fault` must fail |
| `make layout-bank-ready`, `make layout-bank-ready-eco` | release 1.1: the ECO-ready partition with the release-1.0 ECO's cells and spare cells (variant ready), and the metal-only ECO on it in two rounds (variants ready_eco_edit, ready_eco) |
| `make layout-top-ready`, `make layout-top-ready-eco` | release 1.1: the ECO-ready top with spare cells around the ECO-ready partition, closed by the closure round and a second round (variants ready, ready_closure, ready_final), and that layout around the metal-only ECO partition (variant ready_eco) |
| `make signoff-1.1` | release 1.1's four layouts, their sign-offs and both revisions' own checks, with a summary as `make signoff` writes it |
| `make spare-chain-case` | the ECO-ready partition's placement hook, seen to stop on a scan chain that ends on a spare flop |
| `make spare-cells`, `make spare-pictures` | every spare and ECO-ready cell of release 1.1's layouts with its place and use (build/spares, and the table of doc/spare_cells.rst); pictures of the final layouts with them highlighted |
| `make eco-edit-ready-check` | the metal-only edit on the ECO-ready partition and its equivalence proof; `make eco-edit-ready-fault` must fail on a pool without NAND2 |
| `make gds-base-layers` | every layer below M1 of two GDS files (`GDS_BASE_A`, `GDS_BASE_B`) compared with KLayout; `make gds-base-layers-case` must fail on a moved cell; `make gds-base-layers-1.1` compares release 1.1's two revisions at both levels |
| `make derate-report` | the derate on the unshared clock paths of the top's worst setup paths |
| `make pictures` | each level's final placement and routing side by side |
| `make own-checks` | the project's own checks: reset X run, scan shift, flat timing, targets, floorplan; it builds or confirms the base layouts first, `make own-checks-run` checks what is built |
| `make own-checks-eco` | the own checks that read layouts, on the ECO revision: reset X on the stitched netlists, scan shift, flat timing, targets; `make own-checks-ready-run` and `make own-checks-ready-eco-run` run them on release 1.1's built layouts |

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
