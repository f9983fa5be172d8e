Design review
=============

The plan was reviewed before design work by reading it against the
requirements. Each row gives a case that the plan as first written failed, how
serious it was, the fix now in the specification, and the test or run that
shows it. R1 to R9 come from the first review, P1 to P3 from a second
reading of the plan, and L1 and L2 from the first layouts of the top, which
changed the floorplan. Test names are runs of the top testbench (``+test=NAME``)
or make targets.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A two-entry drain skid with a registered boundary has a three- or
       four-cycle credit loop, so a drain lane carries at most 2/3 word per
       cycle and eight lanes about 5.3 words against 8. One line register
       leaves two idle cycles between lines.
     - High
     - Four-row skid per bank with four row credits. Two line registers in the
       sequencer, so the next line loads while one drains.
     - ``workload`` prints ``fill_words_per_cycle`` (goal 8).
   * - R2
     - A request buffered under the old bank hash is granted after a new hash
       is applied, and a top that rebuilds ``line[1:0]`` from the new hash
       reads the wrong line. A request granted in the last cycle before the
       stop can pass a registered ``idle``.
     - High
     - Entries keep all 34 line bits and ``rd_line`` carries them. A held
       packet drops ``pe_req_ready`` and applies only when port buffers and
       bank request registers are empty, every request credit is back and
       every bank has been idle for two cycles. Idle includes no valid entry,
       so no entry of the old hash is compared under the new one.
     - ``hash``: packets while all 16 ports issue misses; every
       ``mem_req_line`` and response word checked.
   * - R3
     - With sixteen ports on one line the ninth request hits a full entry and
       blocks the bank's input queue for a memory round trip, although 31
       entries are free.
     - High
     - Four-slot parking FIFO, registered ``port_blocked`` mask, the top holds
       only blocked ports; later requests of a blocked port park behind and
       replay in order after the entry retires.
     - ``storm``: nine or more ports on one line while another port streams
       misses to the same bank, accepted every cycle.
   * - R4
     - With port q stalled, lane 1 sends subentries s1 and s3 to port p ahead
       of s2 held in lane 0, so one port's responses leave out of order.
     - High
     - Rows move as a unit; only each bank's head row is offered; lane 0 goes
       first when both words are for one port.
     - ``drain_order``: port q's credits withheld, rows (q, p) then (p, p).
   * - R5
     - A merge made in the cycle a line fills is lost from the count at fill
       time, or the sequencer reads its row before the delayed subentry write
       lands.
     - High
     - The filled edge admits a merge made in that cycle, the count is read
       after it, and rows are read no earlier than two cycles after it.
     - ``fill_merge`` and ``make trace-match``.
   * - R6
     - After a mid-traffic reset, fills for reads issued before it carry tags
       that new entries own, and credits held by the top are lost, so a port
       can stop for good.
     - High
     - ``rst_n`` is the slice reset, asserted with the clusters' and the memory
       side's reset. Minimum length four cycles.
     - ``reset``: reset at the minimum length with traffic on every port, then
       a miss in the first cycle allowed.
   * - R7
     - In the ECO revision a late merge in the cycle of the final drain row is
       lost at the retire, or leaves after the response that carried ``last``.
     - High
     - The ECO hit check sees a retiring entry and stalls the request, which
       then misses and allocates.
     - ECO bench case across every drain cycle; pipeline model with the ECO
       option.
   * - R8
     - About 620 PE wires per side must pass the west partitions on M7 only,
       in a 5 um margin with 320 tracks.
     - High
     - An 18 um west routing column for wires, repeaters and grid.
     - Top global route with zero overflow in the column.
   * - R9
     - A 96 by 74 um partition cannot hold the logic at 56% once macros, scan
       flops, comparators, hold buffers and taps are counted.
     - High
     - First outline about 105 by 81 um, fixed at RTL freeze from the trial
       placement's growth.
     - First synthesis with scan, and the floorplan check on the placed
       partition.
   * - P1
     - ECO revision. A late merge made in the cycle the sequencer reads the
       entry's last, half-full row is written to the subentry RAM one cycle
       later, so the row already read lacks it. The live count marks lane 1
       valid and a stale subentry is sent, possibly to another port, while the
       new request is never answered.
     - High
     - The ECO marks an entry whose last row was read before a merge into
       that row, and reads the row again after the write has landed.
     - Planned ECO bench case and the pipeline model with the ECO option.
   * - P2
     - A cluster released from reset before the top may grant response
       credits while the top's counters are still held at zero. The credits
       are lost, the port's buffer fills and its words then block every other
       port behind the bank rows.
     - High
     - A cluster grants credits only after it has seen ``pe_req_ready`` high
       since reset; the top raises ready only once its counters run.
     - ``reset`` with clusters released early and late.
   * - P3
     - The bank knows only ``pe``. A port that sends another port's number
       there gets that other port blocked when an entry is full, while its own
       requests fill the parking FIFO and stall the bank.
     - Medium
     - ``pe`` must equal the port number; the top asserts it in simulation.
     - Assertion in the top; the bench's clusters keep the rule.
   * - L1
     - With a 50 um spine the top's global route ended with 12,630
       overflowed GCells, nearly all horizontal in the spine, where the four
       banks' fill data (1,024 wires), drain rows and requests run east and
       west on M2, M4 and M6 only. At 81 um about 5,500 edges still
       overflowed in the spine's west half, where the response RAM rows leave
       M2 and M4 only in the gaps between RAMs.
     - High
     - Spine of 100 um. The die grows from 228.96 to 278.96 um in height, and
       the partitions are unchanged. The placed top's global route then left
       2 overflowed edges after three congestion passes.
     - Top global route with zero overflow.
   * - L2
     - Repair buffers placed in the 5.4 um channel between two partitions
       drove PE response wires west across a partition, where the top has
       only M7, which is vertical (93 nets, about 3,000 overflowed edges).
     - High
     - The top has no rows in the channels or in the die margins around the
       partitions, so only the spine and the west column hold cells.
     - Top global route with zero overflow.
   * - L3
     - The routed partition is at 55.4% of its core (run 012), 0.6 points
       under the 56% that die cost asks for. Three fewer rows (318 of 320)
       would bring it to about 55.9%.
     - Medium
     - Not changed in this pass. The outline stays 113.4 by 87.48 um until a
       rebuilt partition shows the growth from placement to routing at the
       smaller core, since each SRAM still needs its hold-buffer band.
     - ``make check-targets`` on the routed partition.
   * - L4
     - The plan's 250 ps partition insertion delay differed from the routed
       partition's 258 ps, and the statistic was not named. An 8 ps error is
       the whole hold uncertainty at a partition boundary.
     - Medium
     - The partition views record the median register clock arrival per
       corner, and the top's delay buffers place each partition clock pin
       from that figure at SS, within one buffer.
     - Flat timing across both levels at SS and FF.
   * - L5
     - The IR-drop split gives the top 2% from the bumps to the partition
       pins, so the top's analysis must draw the partitions' current at their
       pins, or it understates the drop by up to 2.9 times.
     - Medium
     - The top's sign-off counts each partition copy with its own power. The
       partition's analysis is fed only where the top's M7 straps cross its
       M6 supply pins. Both columns see the same points, since they are
       118.8 um apart, 44 M7 strap pitches of 2.7 um.
     - Top and partition IR drop in sign-off, at most 1% and 2%.
   * - L6
     - The 5.4 um channel between the partitions of a row holds no cells
       since L2, and costs 2.1% of the die.
     - Low
     - Kept, within the 10 um limit, because 5.4 um is the least width that
       keeps the east partitions' M5 pins on the top's tracks with the present
       column. A narrower channel needs the column's width chosen with it.
     - ``make check-targets`` (channel width).
   * - L7
     - The tree builder balances the top's 69 clock gates as sinks, without
       their gated branches: in run 015 the gated registers spread from 433
       to 780 ps at SS, 839 of the 2,955 port registers were outside the
       port skew limit (128 ps against 55.6 ps) and hold repair added about
       8,300 buffers.
     - High
     - After the tree, delay buffers ahead of each gate's clock pin, each
       response RAM clock pin and the ungated tree's root bring every branch
       to the latest; the partition pins follow from the balanced median
       (``flow/purchasel_mshr/balance.tcl``).
     - Sign-off clocks check (port_skew) on the next routed top.
   * - L8
     - The 16 response RAMs draw 80 mW of the top's 184 mW in two rows of the
       spine's west half, each through one M5 strap a net: run 015 read 8.45%
       static drop at a RAM against 2%.
     - High
     - M7 straps at 2.7 um, M8 at 5.4 um and M9 at 10.8 um (M8 and M9 carry
       no signals, and M7 was 5.8% used), and M5 and M6 straps of the RAMs'
       own; the bump points are unchanged.
     - Sign-off ir check on the next routed top.
