015: the first whole sign-off of the top, on a clean rebuild
============================================================

A clean clone of commit bf70a04 was built with ``make signoff
FLOW_THREADS=8`` in a folder of its own, outside CI. Both levels were routed
and streamed: the partition in about 40 minutes, the top in about 2.5 hours
(global route with repair 36 minutes, detailed route 94 minutes, 0 router
violations). The top's GDS merge then stopped, since the flow had no path to
the partition's GDS; commit 56bbc90 adds it (``ADDITIONAL_GDS``), and here it
was given by hand to ORFS's merge step. A rerun of ``make signoff`` then wrote
the partition views again and restarted the top from synthesis, so both
sign-off runs were started by hand on the finished layouts::

   signoff run signoff/mshr_bank.toml -j 6
   signoff run signoff/purchasel_mshr.toml -j 8

The top's run took 26 minutes, 25 of them in drc. The partition of this build
predates the strap pair of commit 405810b; run 013 is the partition's record.

![Placed top of the clean rebuild](015-top-first-signoff.png)

Verdicts
--------

``mshr_bank``: SIGNOFF FAIL, 27 checks pass. It fails ir (1.066%, the rows
before the subentry RAM, fixed in 405810b and passed in run 013), electrical
(a pending row for the scan enable's slew that had been closed) and record
(wire length against the recorded figure).

``purchasel_mshr``: SIGNOFF FAIL. 23 checks pass, among them lock, design,
bench, coverage, mutants, gatesim, size, equiv, crossings, placement, macros,
grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and goals. These fail, in the tool's words:

* structure: ``64 unread inputs not listed under [[allow]] what =
  "unread_input": pe_req_pe[0], ...``. The interface fixes ``pe_req_pe[p]``
  to ``p``; the top answers from the port index and only the bench's
  assertion reads the field.
* ir: ``drop/VDD 8.448 % (at most 2), 59.1 mV at
  g_response[5].u_response.u_ram.u_ram (94.54, 179.232)``; VSS 8.132%.
* slack: ``setup/func/SS -0.034106 ns, g_port[15].u_buffer.entry0[1]$_DFF_P_/QN
  to g_port[6].u_buffer.u_entry0_gate.u_icg/ENA; 27 of 17089 endpoints
  miss``; ``hold/func/SS -0.02451 ns, u_fill.east_data[78] to
  u_fill.g_bank[2].bank_data[78]``; ``hold/func/FF -0.018538 ns, scan_in[44]
  to g_drain[2].u_skid.g_slot[1].row[19]$_DFF_P_/SI; 240 of 17089 endpoints
  miss``.
* clocks: ``port_skew/func/SS/clk 0.1282 ns (at most 0.05555),
  g_response[11].u_response.resp_tag[4]$_DFF_P_/CLK at 0.7348, mean 0.6066;
  839 of 2955 port registers over``; ``slew/func/TT 61.343 ps (at most 60),
  g_response[12].u_response.resp_data[5]$_DFF_P_/CLK; 5 of 7380 pins over``.
* electrical: ``slew/func/SS 2 pins over; worst output12239/A 0.3275 ns (at
  most 0.32)``.
* levels: the partition's report says FAIL. record: no row for the top in
  runs/signoff.csv.

Figures: 32,372 cells at synthesis (29,543 logic cells), 108,987 cells over
both levels, power 184.4 mW (each partition 19.3 mW of it), signal wire
693 mm, clock latency 607 ps at SS, clock skew 205 ps.

Diagnosis
---------

Clock arrivals read from the routed top (slow corner, its SPEF) split by
branch:

==========================  =========  ================
Branch                      Registers  Arrival, ps
==========================  =========  ================
ungated registers            1,948     591 to 620
behind the 69 clock gates    5,432     433 to 780
response RAM clock pins         32     604 to 776
partition clock pins             4     350 to 373
==========================  =========  ================

Within one gate's branch the spread is at most 13 ps; between gates it is
up to 190 ps. The tree builder hangs the gates, the RAMs and the partitions
on one tree and balances each gate as a sink, without the 90 to 145 ps of
the gated branch behind it. That is the port skew and most of the hold
repair.

The drop map of the IR run, in 20 um squares, has its 40 to 59 mV in two
bands at y = 80 to 120 um and 160 to 200 um, x = 40 to 120 um: the two rows
of eight response RAMs. The power report gives each RAM 5.0 mW (80 mW for
the 16), in 6.08 by 16.8 um each; the core's M5 straps at 5.4 um crossed each
RAM once a net, and M7 (10.8 um), M8 and M9 (21.6 um) spread the current
thinly.

Fixes (in the next top run)
---------------------------

* Clock: after the tree, delay buffers ahead of each gate's clock pin, each
  RAM clock pin and the ungated tree's root bring every branch to the latest
  (``flow/purchasel_mshr/balance.tcl``); then the partition pins are set from
  the balanced median, and the ports are timed again. On this placement with
  placement parasitics, the registers then sat at 745 to 787 ps (mean 761).
  Clock buffers whose registers see over 55 ps of slew at SS are upsized.
* Grid: M7 straps at 2.7 um, M8 at 5.4 um and M9 at 10.8 um (1.8 um wide),
  with M5 and M6 straps of their own over each response RAM. A drop
  estimate with OpenROAD's solver on this routed layout, the same power map
  and the same bump points gave 7.37% with the old grid and 1.15% with the
  new one.
* The unread ``pe_req_pe`` is listed under ``[[allow]]`` with its reason.
