Runs
====

Each row is a run that decided something. Slack is at the slow corner for
setup and the worst of both corners for hold, in ps. Utilization counts cells
with taps and macros, fill excluded, over the core. The record of each run is
in this folder under its number.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (utilization)
   * - 001
     - mshr_bank, 105 x 81 um
     - detailed placement
     - +37.5
     - 0
     - -7.7 (ideal clocks)
     - n/a
     - n/a
     - 59.9%
   * - 002
     - purchasel_mshr
     - detailed placement
     - -110.9, then -37.1
     - -704.7, then -105.9
     - -2.9
     - n/a
     - n/a
     - 82.6% (banks as macros)
   * - 003
     - mshr_bank, 105 x 81 um
     - clock tree and repair
     - +1.5
     - 0
     - +2.4
     - n/a
     - n/a
     - 63.9%
   * - 004
     - mshr_bank, 113.4 x 87.48 um
     - routed, filled, GDS
     - +20.6
     - 0
     - -3.5 (flow), +4.4 (sign-off)
     - 0
     - 0 router violations
     - 54.9%
   * - 005
     - mshr_bank, layout of run 004
     - sign-off, whole
     - +20.2
     - 0
     - +4.4
     - 0
     - DRC and LVS pass
     - 54.9%
   * - 006
     - mshr_bank, rebuilt
     - sign-off, whole
     - +17.2
     - 0
     - -0.95 (fast corner, one endpoint)
     - 0
     - DRC and LVS pass
     - 55.1%
   * - 007
     - purchasel_mshr, 50 then 81 um spine
     - clock tree (50 um), global route not converged (both)
     - -48.4 after the tree (50 um); +81.1 placed (81 um)
     - -317.2 (50 um)
     - -5.4 (50 um)
     - 12,630 GCells (50 um), 16,266 at iteration 5 (81 um)
     - n/a
     - 83.0% and 72.8% of the free area
   * - 008
     - mshr_bank, 105 x 81 um
     - routed
     - see record
     - see record
     - see record
     - 0
     - see record
     - 63.9%
   * - 009
     - mshr_bank 113.4 x 87.48 um, top around it
     - clock tree (bank), placement (top)
     - +9.1 (bank)
     - 0
     - +1.3 (bank)
     - 65% of GCells (top placer estimate)
     - n/a
     - 54.9% (bank)
   * - 010
     - purchasel_mshr, 70 um spine
     - global route, three iterations
     - +19.4 (ideal clocks)
     - n/a
     - +0.2
     - 62,212
     - n/a
     - 47.4% of the free area
   * - 011
     - mshr_bank, 113.4 x 87.48 um
     - routed
     - +27.4
     - 0
     - -3.9 (flow extraction)
     - 0
     - 0 router violations
     - 55.1%
   * - 012
     - mshr_bank, 10 ps hold margin
     - sign-off, whole
     - +22.4
     - 0
     - +3.0
     - 0
     - DRC and LVS pass; 9 slew pins over on the scan_en tree
     - 55.4%
   * - 013
     - mshr_bank, scan_en bound by the shift period, strap pair beside the subentry RAM
     - sign-off, whole (SIGNOFF PASS)
     - +13.4
     - 0
     - +5.6
     - 0
     - DRC and LVS pass; slew pass
     - 55.2%
   * - 014
     - purchasel_mshr, 100 um spine, partition views of run 012
     - global route (detailed route stopped, out of memory)
     - -52.6 (global route)
     - -410.6
     - -5.0
     - 0
     - n/a
     - 69.0% (cells and macros over the core), 47,152 cells
   * - 015
     - purchasel_mshr, clean rebuild of bf70a04 with its partition
     - routed, GDS, sign-off whole (SIGNOFF FAIL, 23 checks pass)
     - -34.1
     - -332.6 (27 endpoints)
     - -24.5 (SS), -18.5 (FF)
     - 0
     - DRC and LVS pass, 0 router violations
     - 70,354 um2 die; 108,987 cells over both levels
   * - 016
     - purchasel_mshr, balanced tree, denser grid, partition of run 013
     - routed, GDS, sign-off whole (SIGNOFF FAIL, 24 checks pass)
     - -18.5
     - -59.8 (6 endpoints)
     - -19.8 (SS), -26.4 (FF)
     - 0
     - DRC and LVS pass, 0 router violations; IR 1.36%
     - 69,763 um2 core; 67.7% placed
   * - 017
     - purchasel_mshr, routed ECO on copies of run 016's route
     - repairs made; detailed route stopped (over a million violations at 30% of its first pass)
     - -18.5 (flow extraction, before)
     - n/a
     - -20.1 (slow), -26.4 (fast), before
     - n/a
     - n/a
     - n/a
   * - 018
     - purchasel_mshr, make signoff from a clean clone, bounded hold repair at global route
     - routed, GDS, sign-off whole (SIGNOFF FAIL on record; slack, clocks and electrical open; 26 checks pass)
     - -39.1
     - -96.5 (6 endpoints)
     - -2.4 (FF), SS met
     - 0
     - DRC and LVS pass, 0 router violations; IR passes
     - 69,763 um2 core
   * - 019
     - mshr_bank, routed ECO rounds on run 018's layout (no edit, 113 hold buffers, a test edit)
     - routed again, GDS; sign-off of placement, routing and timing
     - +13.0
     - 0
     - +9.8 (FF)
     - 0
     - 0 router violations after each round
     - 55.25%
   * - 020
     - purchasel_mshr, partition trunk and one root at the port, repair after the hold buffers
     - routed, GDS, sign-off whole (SIGNOFF OPEN with --record, 27 checks pass; slack, electrical open); closure round stopped on DRT-1231
     - -21.7 (scan output); +5.3 on registers
     - -21.7 (1 endpoint)
     - +5.1 (SS), +6.1 (FF)
     - 0
     - DRC and LVS pass, 0 router violations; IR 1.42%
     - 68.7% of 69,763 um2 core
   * - 021
     - mshr_bank, the ECO revision's functional edit on run 018's layout
     - edit applied and proven, not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 233 cells added, 47 removed
   * - 022
     - purchasel_mshr, closure round on run 020's top: repairs by sizing, every net routed again
     - routed, GDS, sign-off whole: SIGNOFF PASS, 29 checks; own checks pass
     - +19.9
     - 0
     - +4.6 (SS), +3.5 (FF)
     - 0
     - DRC and LVS pass, 0 router violations; IR 1.42%
     - 68.7% of 69,763 um2 core
   * - 023
     - mshr_bank, ECO revision: the edit with every net routed again, then a repair round
     - routed, GDS, sign-off whole: SIGNOFF FAIL (26 pass; frozen, slack, goals fail)
     - -233.7
     - -47,390 (240 endpoints)
     - +5.4
     - 0
     - DRC and LVS pass, 0 router violations
     - 301 cells added, 41 moved, 281 resized, 47 removed
   * - 024
     - purchasel_mshr, ECO revision: the closed base top around the ECO partition
     - GDS, sign-off whole: SIGNOFF FAIL (29 pass; levels fails on the ECO partition)
     - +19.9
     - 0
     - +3.5 (FF)
     - 0
     - DRC and LVS pass
     - 0 cells added, moved or resized at the top
   * - 025
     - mshr_bank, ECO revision: the retiring qualifier from registers, the edit written again, two rounds
     - routed, GDS, sign-off whole: SIGNOFF FAIL (26 pass; frozen and slack fail only on their stale pending rows; goals open)
     - +4.6
     - 0
     - +6.3 (FF)
     - 0
     - DRC and LVS pass, 0 router violations; IR 0.86%
     - 302 cells added, 0 moved, 5 resized, 40 removed
   * - 025
     - purchasel_mshr, ECO revision: the closed base top around run 025's ECO partition
     - GDS, sign-off whole: SIGNOFF OPEN (29 pass; levels open on the ECO partition's size goal)
     - +19.9
     - 0
     - +3.5 (FF)
     - 0
     - DRC and LVS pass; IR 1.42%
     - 0 cells added, moved or resized at the top
   * - 026
     - both levels, base revision: make signoff from a clean clone (commits 0dcfde2 to e9e5a68)
     - GDS, sign-off whole: SIGNOFF PASS mshr_bank (29) and purchasel_mshr (30), own checks PASS
     - +19.9 (top), +13.4 (partition)
     - 0
     - +3.5 (FF)
     - 0
     - DRC and LVS pass; IR 1.42% top, 2.28% in all
     - the same figures as runs 013 and 022
   * - 027
     - mshr_bank, ECO revision: the third edit (polarity of the flops, instantiated entry cells, cells mapped by count, removed cells reused), two rounds
     - routed, GDS, sign-off whole: SIGNOFF PASS (29; 30 with --release)
     - +6.6
     - 0
     - +7.4 (FF)
     - 0
     - DRC and LVS pass, 0 router violations; IR 0.86%
     - 244 cells added, 0 moved, 2 resized, 26 removed, 13 reused
   * - 027
     - purchasel_mshr, ECO revision: the closed base top around run 027's ECO partition
     - GDS, sign-off whole: SIGNOFF PASS (30)
     - +19.9
     - 0
     - +3.5 (FF)
     - 0
     - DRC and LVS pass; IR 1.42%
     - 0 cells added, moved or resized at the top
   * - 028
     - mshr_bank, ECO revision, from a clean clone (commit 53654fe)
     - routed, GDS, sign-off whole: SIGNOFF PASS (30)
     - +6.6
     - 0
     - +7.4 (FF)
     - 0
     - DRC and LVS pass, 0 router violations; IR 0.86%
     - the same figures as run 027
   * - 029
     - both levels, both revisions: one make -j 2 signoff SIGNOFF_RELEASE=1 from a fresh clone of 2d0e0e6 (release 1.0)
     - GDS, sign-off whole with --release: SIGNOFF PASS mshr_bank (29), purchasel_mshr (30), mshr_bank-eco (30), purchasel_mshr-eco (31); both sets of own checks PASS
     - +19.9 (top), +13.4 (partition), +6.6 (ECO partition)
     - 0
     - +3.5 (FF)
     - 0
     - DRC and LVS pass; IR 1.42% top, 2.28% in all
     - every figure of the four reports equal to runs 026 and 027
   * - 030
     - mshr_bank, ECO-ready base: the release-1.0 ECO's 244 cells and 195 spare cells placed, 154 ties
     - routed, GDS, sign-off whole: 28 passed, record open (no row yet)
     - +12.3
     - 0
     - +5.8
     - 0
     - DRC and LVS pass, 0 router violations
     - 55.78% (base 55.17%)
   * - 030
     - mshr_bank, metal-only ECO on run 030's ECO-ready partition, second edit (pool cells by name)
     - routed (every net, both rounds), GDS, sign-off whole: 28 passed, slack and record failed
     - -10.4 (33 endpoints)
     - -0.098
     - +6.3
     - 0
     - DRC and LVS pass, 0 router violations; IR 0.86%; base layers equal to run 030's ECO-ready GDS
     - 0 cells added, removed, moved or resized
   * - 031
     - mshr_bank, ECO-ready base, run 030's plan with the 46 planned ECO cells under 50 ps in SLVT
     - routed, GDS, sign-off whole: SIGNOFF PASS, 29 checks (record against run 030's row)
     - +12.3
     - 0
     - +5.8
     - 0
     - DRC and LVS pass, 0 router violations; placement and wires equal to run 030's
     - 55.78%
   * - 031
     - mshr_bank, metal-only ECO on run 031's ECO-ready partition (third attempt)
     - routed (every net, both rounds), GDS, sign-off whole: SIGNOFF PASS, 29 checks, record written
     - +15.4
     - 0
     - +6.3
     - 0
     - DRC and LVS pass, 0 router violations; IR 0.86%; base layers equal to the ECO-ready GDS
     - 0 cells added, removed, moved or resized; 1 hold buffer from the pool
   * - 031
     - purchasel_mshr, ECO-ready top with 294 spare cells, closure round (ready_closure)
     - routed (closure round, every net), GDS, sign-off whole: 27 passed, slack (hold) and clocks failed
     - +12.8
     - 0
     - -3.8 (SS, 2 endpoints)
     - 0
     - DRC and LVS pass; clock-pin slew 78.2 ps at TT on 7 pins (limit 60)
     - 68.75%
   * - 031
     - purchasel_mshr, ECO-ready top, round 2 (ready_split: clock leaf split, hold to 15 ps)
     - routed (every net), sign-off stopped after 29 checks: slack (hold) failed, clocks passed
     - n/a
     - n/a
     - -5.1 (SS, 2 endpoints)
     - 0
     - 674 hold buffers and one clock buffer added
     - n/a
   * - 031
     - purchasel_mshr, ECO-ready top, round 3 (ready_final: hold buffers from sign-off's hold reports)
     - routed (every net), GDS, sign-off whole: SIGNOFF PASS, 29 checks, record written
     - +6.3
     - 0
     - +4.6
     - 0
     - DRC and LVS pass, 0 router violations; clock-pin slew 46.6 ps; IR 1.42%
     - 68.82%
   * - 031
     - purchasel_mshr, ECO top of release 1.1 (ready_final around the metal-only partition)
     - GDS, sign-off whole: SIGNOFF PASS, 30 checks, record written
     - +2.8
     - 0
     - +4.6
     - 0
     - DRC and LVS pass; frozen with base_layers; 0 cells added, removed, moved or resized
     - 68.82%
   * - 032
     - mshr_bank, ECO-ready base with the 15 spare flops stitched into the 9 scan chains (4,195 flops)
     - routed, GDS, sign-off whole: SIGNOFF PASS, 29 checks
     - +19.0
     - 0
     - +8.1
     - 0
     - DRC and LVS pass, 0 router violations; IR 0.86%
     - 55.80%
   * - 032
     - mshr_bank, metal-only ECO on run 032's ECO-ready partition (run 031's edit)
     - routed (every net, both rounds), GDS, sign-off whole: SIGNOFF PASS, 30 checks
     - +17.2
     - 0
     - +7.7
     - 0
     - DRC and LVS pass, 0 router violations; base layers equal to the ECO-ready GDS
     - 0 cells added, removed, moved or resized; 1 hold buffer from the pool
   * - 032
     - purchasel_mshr, ECO-ready top with its 42 spare flops in the 16 top chains, after three rounds (ready_final)
     - routed (every net, three rounds), GDS, sign-off whole: SIGNOFF PASS, 29 checks, record written
     - +5.6
     - 0
     - +12.0
     - 0
     - DRC and LVS pass, 0 router violations; clock-pin slew 54.9 ps; IR 1.42%; flat timing -4.0 ps at scan_out[2]
     - 68.91%
   * - 032
     - purchasel_mshr, ECO top of release 1.1 (ready_final around run 032's metal-only partition)
     - GDS, sign-off whole: SIGNOFF PASS, 30 checks, record written
     - +3.5
     - 0
     - +12.0
     - 0
     - DRC and LVS pass; frozen with base_layers; 0 cells added, removed, moved or resized; flat timing -5.1 ps
     - 68.91%
   * - 033
     - purchasel_mshr, ECO-ready top, third round again with buffers at u_bank0's scan_out[0], [2], [4] (ready_final)
     - routed (every net, third round), GDS, sign-off whole: SIGNOFF PASS, 29 checks, record written
     - +26.2
     - 0
     - +9.4
     - 0
     - DRC and LVS pass, 0 router violations; clock-pin slew 59.6 ps; IR 1.42%; flat timing +18.1 ps
     - 68.91%
   * - 033
     - purchasel_mshr, ECO top of release 1.1 (run 033's ready_final around run 032's metal-only partition)
     - GDS, sign-off whole: SIGNOFF PASS, 30 checks, record written
     - +26.2
     - 0
     - +9.4
     - 0
     - DRC and LVS pass; frozen with base_layers; 0 cells added, removed, moved or resized; flat timing +18.5 ps
     - 68.91%
   * - 034
     - purchasel_mshr, ECO-ready top in two rounds after the closure round (ready_final: sign-off's register, 4 output buffers, hold to 15 ps)
     - routed (every net, second round), GDS, sign-off whole: SIGNOFF PASS, 29 checks, record written
     - +27.1
     - 0
     - +7.8
     - 0
     - DRC and LVS pass, 0 router violations; clock-pin slew 58.6 ps; IR 1.42%; flat timing +18.0 ps
     - 68.91%
   * - 034
     - purchasel_mshr, ECO top of release 1.1 (run 034's ready_final around run 032's metal-only partition)
     - GDS, sign-off whole: SIGNOFF PASS, 30 checks, record written
     - +27.1
     - 0
     - +7.8
     - 0
     - DRC and LVS pass; frozen with base_layers; 0 cells added, removed, moved or resized; flat timing +18.3 ps
     - 68.91%
