013: the bank's scan enable tree
================================

The bank was rebuilt from synthesis with a new bound on ``scan_en`` in the
flow's constraints, then again from its power grid stage with one strap pair
added, and sign-off was run whole on the result::

   signoff run signoff/mshr_bank.toml -D flow=build/flow_bank013 -j 6 --record
   SIGNOFF PASS mshr_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record

The electrical row of run 012 is therefore gone from signoff/pending, and the
figures of this run are in runs/signoff.csv.

Cause of the slew miss
----------------------

Run 012 failed on nine pins of one net of the scan enable's buffer tree::

   fail slew/func/SS: 9 pins over; worst u_lookup.g_tag[30].line_entry_q[4]$_DFF_P_/SE
     0.3303 ns (at most 0.32), load_slew880/A 0.3298 ns (at most 0.32)

All nine are loads of ``net897``, which ``load_slew898`` (BUFx24, SLVT) drives
to 96 pins over 18 by 17 um. Its driver switches in 55 ps, and the wire adds the
rest: up to 2.9 kOhm lies between the driver and the far pins in sign-off's
extraction. The flow's own extraction gives the same 330 ps.

The tree is not the one that placement built. Timing-driven global placement
buffers ``scan_en`` for slew as a chain 32 buffers deep (386 buffers in all),
and ``net897`` then had 13 loads. In the flow's mode the constraints held
``scan_en`` to one 1.111 ns cycle, and that chain takes 1.25 ns. Run 012's
placed database had 433 setup misses with ideal clocks, every one from
``scan_en``, and the repair after the clock tree began with::

   [INFO RSZ-0094] Found 513 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -271.574 |     -304.3 |   -65338.4 |    513 | u_sequencer.u_ready.slot_q\[1\]$_DFFE_PP_/SE
   [INFO RSZ-0059] Removed 15 buffers.

Each removed buffer moved its loads onto its driver's net, so ``net897`` grew
from 13 to 96 loads and its driver was sized up. The repair after global
routing was again led by ``scan_en`` endpoints (68 misses, the worst on a
clock gate's SE pin) and removed five more buffers. The flow repairs slew only
ahead of that second timing repair. When global routing was repeated on the
run's database, ``net897`` read 221 ps (134 ps on placement estimates), under
the 256 ps that the 20% margin aims for. The record of run 012 put the miss
down to hold repair, but hold repair never touched the tree, since the flow
sets no hold check from ``scan_en``.

Fix
---

Both sign-off modes hold ``scan_en`` still, and it changes only between shift
sequences. The flow's constraints now give its paths nine cycles (9.999 ns),
which stands for the 10 ns scan clock. The hold exception stays as it was.
Sign-off reads neither line, because both sit in the flow's mode only.
With that change the repair after the tree found one setup miss (the fill
gate's enable) and removed no buffer. The tree reached sign-off as placement
built it, with 386 buffers and at most 16 loads a net. Its worst load slew at
SS is 60 ps, and ``scan_en`` reaches the last scan flop 1.35 ns after it
changes at the pin.

Second fix, static drop
-----------------------

The first build with the new constraints passed electrical. By the time of its
sign-off run, the partition's configuration fed the drop analysis at the
points where the top's M7 straps cross the partition's M6 pins, in place of
the whole pins, and the build failed::

   fail drop/VDD: 1.066 % (at most 1), 7.46 mV at delaybuf_0_clk (66.528, 81.27)

The worst points lie in the rows just east of the subentry RAM, where three
BUFx8 clock delay buffers and the hold buffers of the RAM's pins sit. The
RAM's edge and its 1 um row halo end 0.26 um past an M5 strap, so those rows
were fed only from the next strap, 5 um further east. Run 012's layout reads
0.87% under the new feed points (``--only ir``), with two delay buffers there
instead of three. The power grid now adds one M5 strap pair 0.4 um east of
the RAM's row halo. Before the second build, the grid of the first one was
rebuilt in a scratch session and its drop read again with sign-off's own
script and powers: 1.07% with the old grid, 0.87% with the new one. The flow
was then restarted from its power grid stage.

Results
-------

.. table::

   ===========================  ===================  ===================
   Item                         Run 012              Run 013
   ===========================  ===================  ===================
   Verdict                      FAIL, 26 passed      PASS, 27 passed
   electrical                   9 slew pins over     pass
   Worst slew at SS             330 ps (scan_en)     289 ps (other net)
   scan_en tree                 373 buffers, 96      386 buffers, 16
                                loads at most        loads at most
   Setup slack, SS              +22.4 ps             +13.4 ps
   Setup slack, TT and FF       +102.6, +147.7 ps    +98.9, +145.0 ps
   Hold slack, SS and TT        +17.7, +12.8 ps      +21.3, +14.3 ps
   Hold slack, FF               +3.0 ps              +5.6 ps
   Hold buffers after the tree  1,431                1,016
   Static IR drop, VDD          0.81% (M6 pins)      0.87% (M7 crossings)
   Placed cells                 24,067               23,675
   Utilization                  55.4%                55.2%
   SLVT share                   not measured         10.7%
   Wire length                  166,580 um           162,398 um
   Power                        19.3 mW              19.3 mW
   Router and DRC violations    0                    0
   ===========================  ===================  ===================

Slack is in mode ``func``. Mode ``shift`` has the same hold and at least
2.68 ns of setup. Setup now binds at ``u_lookup.hold_select_q[1]`` to
``hold_tag_q[27]`` (+13.4 ps), and hold at ``drain_credit`` (+5.6 ps, FF).

.. image:: 013-bank-scan-enable.png

What was not checked
--------------------

The partition's views for the top were not written again from this layout,
and flat timing, the scan shift run and the floorplan check were not run on
it. The top's own constraints and its share of the scan enable's delay were
not looked at here. Paths through the SRAMs rest on their typical-only views
and are estimates.
