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
