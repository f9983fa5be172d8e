016: the top with a balanced tree and the reworked grid
=======================================================

The top was built with ``make layout-top FLOW_THREADS=8`` from commits
81d6a42 to the commit that repairs only setup after global routing, around the partition of run 013, whose layout a clean
clone of commit 53a5e92 rebuilt bit for bit (``make views-final``, 6 threads:
the same SHA-256 of ``6_final.odb``, and the same netlist and DEF). The global
route was started four times (below), each from the tree's database.

Grid
----

With M7 at 2.7 um, M8 at 5.4 um, M9 at 10.8 um and straps of their own over
each response RAM, pdngen reported no warning, and the top's global route
used 10.2% of M7 (5.8% in run 015) with 0 overflow on every layer.

Clock tree
----------

The tree builder made the same 71 clock nets as in run 015. The balancing after it, in the
flow's log::

   Clock slew: 2 clock buffers drive registers over 45.0 ps at the slow corner (worst 56.0 ps), 2 upsized
   Clock balance: one BUFx2_ASAP7_75t_R adds 31.8 ps
   Clock balance pass 0: target 776.4 ps, 101 branches delayed
   Clock balance: 348 delay buffers, branch arrivals 754.7 to 832.0 ps
   Clock tree: top registers at 778.1 ps, partition insertion 271.7 ps
   Clock tree: u_bank0/clk at 499.5 ps against 506.4 ps

Eight RAM clock pins ended 17 to 56 ps past the target: a delay buffer in
front of a RAM pin slowed it by more than the pass before had measured. The
registers' branches all met the target within the tolerance. Hold repair
after the tree found 2,469 endpoints under 10 ps and inserted 6,124 buffers
(8,327 in run 014). Of the endpoints under 10 ps on run 015's placement with
this tree, 1,302 were registers fed from input ports, whose minimum input
delay is 0 from the mean clock arrival, and about 200 were scan links.

Global route
------------

The hold repair after global routing did not end. It started from -27.6 ps
worst and -1,007 ps total hold slack (757 endpoints under 10 ps); from pass
220 on, one PE input register stayed at -5.357 ps
(``g_port[14].u_buffer.entry1[7]$_DFF_P_/D``) while the repair added a buffer
a pass. It ran past 240 passes three times, with a 10 ps margin, with a 4 ps
margin, and with ``-max_passes 220``, on the same slacks, and was stopped each
time (about 35 minutes a start). The fourth start repairs only setup there
(``flow/purchasel_mshr/grt.tcl``); hold stands as repaired after the tree.

Detailed route and sign-off
---------------------------

Detailed route: 0 violations after the 6th pass, 1 h 59 min on 8 threads, at
a peak of 28.2 GB. The GDS merge ran in the flow with the partition's GDS.

``signoff run signoff/purchasel_mshr.toml -j 10 --record``: 24 checks pass,
among them structure, grid, routing, drc, lvs, gatesim, equiv, bench,
coverage, mutants, sdc, constrained and exceptions. The IR drop now passes,
and so do the record figures; both failed only on their pending rows, which
are removed. In the tool's words:

* ir: ``drop/VDD 1.3433 % (at most 2), 9.4 mV at
  g_response[4].u_response.u_ram.u_ram``; VSS 1.3577% (8.45% in run 015).
* clocks: port skew passes at every corner (0.0515 ns against 0.0556 ns;
  128 ps in run 015); clock skew 96.9 ps (205 ps); latency 717 ps at SS.
  ``slew/func/TT 61.295 ps (at most 60),
  g_response[12].u_response.resp_data[12]$_DFF_P_/CLK; 4 of 7380 pins over``:
  the same gated leaf as in run 015, which the upsizing did not reach.
* slack: ``setup/func/SS -0.018503 ns, g_request[1].u_stage.blocked_q[13] to
  g_port[3].u_buffer.u_entry0_gate.u_icg/ENA; 6 of 17089 endpoints miss``;
  ``hold/func/SS -0.019757 ns, pe_req_line[413] to
  g_port[12].u_buffer.entry1[5]$_DFF_P_/D; 48 miss``; ``hold/func/FF
  -0.026355 ns, g_response[13].u_response.read_address[3] to
  g_response[13].u_response.u_ram.u_ram/raddr_in[3]; 155 miss``. These are
  the endpoints that the repair after global routing would have taken.
* electrical: ``slew/func/SS 13 pins over; worst output12031/A 0.3455 ns (at
  most 0.32)``.
* levels: ``no run of its own has judged this GDS``: the top's make run
  streamed the partition's GDS again after the partition's sign-off.

Figures: power 107.8 mW at TT, signal wire 713 mm, 32,372 cells at synthesis,
6,515 um2 of top cell area.

Next
----

The hold and slew misses are for an ECO on the routed database (the scripted
``eco-hold`` stage, whose placement now locks the routed cells, has not yet
run on this layout), and the leaf with the slow clock edge for an upsized
driver. The setup misses are clock gate enables, whose clock pins sit about
100 ps before their registers by construction of the balance.
