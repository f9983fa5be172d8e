014: the top with a 100 um spine, balanced partition clocks and no rows in the channels
=====================================================================================

This trial took ``purchasel_mshr`` from synthesis through global routing with
the committed scripts of commit 6548b01, around the partition views of run 012
(``make -f $FLOW_HOME/Makefile ... DESIGN_CONFIG=flow/purchasel_mshr/config.mk
finish`` in a work folder of its own, 3 to 6 threads). Its detailed route was
stopped by the machine's out-of-memory killer in the router's third pass, while
a second top was being routed beside it. The figures below are therefore from
global routing, and the partition's timing comes from its Liberty views, so
they are estimates.

Causes found in runs 007 and 010
--------------------------------

A global route of run 007's placed top (81 um spine) was read cell by cell.
About 3,000 of its 9,651 overflowed edges after three passes lay over the
south partitions, where the top has no horizontal layer. They belonged to 93
nets from repair buffers that placement had put into the 5.4 um channel
between the south partitions, each driving a PE response pin on the west
edge::

   net11885: output11892 (BUFx2, x 0.97 um) <- place5876 (BUFx2, x 132.5 um, in the channel)

The rest sat at x = 100 to 125 um, the east end of the response RAM rows,
where drain rows, fill lines and response words cross into the west half
while the RAMs leave M2 and M4 only in the 3.5 um gaps between them.

The top's tree also reached the partition clock pins 220 ps after the root
and its own registers at a median of 588 ps. The partition's registers sit
258 ps behind its pin, so the partitions launched about 110 ps early.

Fixes
-----

* The rows in the channels and die margins are removed before taps are
  placed (``cut_rows_in`` in ``flow/common/macros.tcl``), so only the spine
  and the west column hold cells.
* The spine is 100 um. With the same placement flow the global route of the
  placed top then left 2 overflowed edges after three passes, against 5,524
  at 81 um with the channel rows removed too.
* After the tree, delay buffers go ahead of each partition clock pin until it
  sits one partition insertion delay (258.1 ps, read from the views) before
  the median of the top's registers.
* In the flow mode ``scan_en`` gets nine cycles of setup. Held to one cycle,
  placement repair strung about 120 buffers in series on it (4.7 ns), and the
  setup repair after the tree started on its 6,914 pins.

Results
-------

.. table::

   ================================  ========================  ========================
   Item                              Run 007 (81 um spine)     Run 014 (100 um spine)
   ================================  ========================  ========================
   Die                               252.2 x 259.96 um         252.2 x 278.96 um
   Global route                      16,266 overflowed GCells  0 overflow
                                     at pass 5, stopped
   Top registers, median clock       588 ps                    670.1 ps
   Partition clock pins              219 to 259 ps             409.6 to 421.7 ps
                                                               (target 412.0 ps)
   Hold buffers after the tree       over 7,000                8,327 on 2,740 endpoints
   Cells (with taps)                 about 37,000 placed       47,152 at global route
   Utilization of the free area      72.8% placed              69.0% (cells and macros
                                                               over the core)
   SLVT share                        12.3%                     9.2%
   Setup, func, SS, global route     not reached               -52.6 ps, TNS -410.6 ps
   Hold, func, FF, global route      not reached               -5.0 ps, TNS -105.6 ps
   Detailed route                    not reached               19,410 then 3,743
                                                               violations, then stopped
   ================================  ========================  ========================

Global route usage was 31% on M2, 36% on M3, 31% on M4, 23% on M5, 31% on M6
and 7% on M7, with no overflow on any layer.

.. image:: 014-top-spine-100.png

What is open
------------

Every failing setup endpoint at global route is a PE request bit into a port
buffer entry, with five to seven hold buffers in its path::

   pe_req_line[266] (in) -> hold20059 -> hold14395 -> hold20060 -> hold12888 -> hold14396
     -> input10856 -> hold14397 -> hold12889 -> ... g_port[7].u_buffer.entry0[51]/D  -52.6 ps

The port budgets count from the mean register clock, while the top's
register clocks reach up to 740 ps (u_fill.g_bank[0].bank_data[247]) and
the port buffer entries sit behind their own clock gates. Hold at the ports
therefore takes buffers that setup then cannot afford. 2,864 of the hold buffers feed port buffers on
outputs and 1,727 feed flop data pins, mostly at the PE ports. The next
change is a tree that brings the port registers to the mean, rather than
more repair.

The top's size is 47,152 cells, over the 36,000 that the limits file calls a
ceiling, mostly from the 8,327 hold buffers. Detailed routing, the final
report, DRC, LVS and sign-off were not reached in this trial. The clean
rebuild of run 015 carries the same scripts to the end.
