Purchasel-MSHR interface
========================

Purchasel-MSHR takes read misses from 16 PE-cluster ports, merges misses to a
pending line, sends one 64-byte read per line to memory and returns each
requested 32-bit word to its port when the line fills. This document gives what
you see at the ports and in the visible registers, cycle by cycle where it
matters, and the outcome wherever two requests can meet on one address or
resource. It is the reference for the testbench and the reference model.

All signals are sampled at the rising edge of ``clk``. A transfer on a
valid/ready channel takes place at an edge where both are high. A source that
raises valid keeps valid and its fields stable until the transfer. Bus fields
of port ``p`` sit at bits ``[W*p+W-1 : W*p]`` of the packed port.

Top ports
---------

======================== ===== ======== ==============================================
Port                     Dir   Width    Meaning
======================== ===== ======== ==============================================
``clk``                  in    1        900 MHz in ``func``, 100 MHz in ``shift``
``rst_n``                in    1        slice reset, synchronous, active low
``pe_req_valid``         in    16       request valid, one bit per port
``pe_req_ready``         out   16       request ready, driven by a flop
``pe_req_line``          in    16 x 34  line address (64-byte line)
``pe_req_word``          in    16 x 4   32-bit word within the line
``pe_req_pe``            in    16 x 4   response port; must equal the port number
``pe_req_tag``           in    16 x 10  destination tag, returned with the response
``pe_req_op``            in    16 x 2   op[0] prefetch, op[1] urgent
``pe_resp_valid``        out   16       one response this cycle
``pe_resp_data``         out   16 x 32  the requested word
``pe_resp_tag``          out   16 x 10  the request's tag
``pe_resp_status``       out   16 x 4   {bank[1:0], merged, last}
``pe_resp_credit``       in    16       one response credit per cycle high
``mem_req_valid``        out   1        read request valid
``mem_req_ready``        in    1        read request ready
``mem_req_line``         out   34       line address of the read
``mem_req_tag``          out   13       {tag_base[5:0], bank[1:0], entry[4:0]}
``mem_req_prio``         out   1        op[1] of the request that allocated the entry
``mem_fill_valid``       in    1        fill beat valid
``mem_fill_ready``       out   1        low only in reset
``mem_fill_data``        in    256      eight 32-bit words, word 0 in bits [31:0]
``mem_fill_tag``         in    8        {0, bank[1:0], entry[4:0]}, or 8'hFF for configuration
``scan_en``              in    1        scan shift enable, 0 in functional operation
``scan_in``              in    N        scan chain inputs
``scan_out``             out   N        scan chain outputs
======================== ===== ======== ==============================================

``N`` is the parameter ``SCAN_CHAINS_TOTAL`` of the package ``mshr_pkg``. In
functional operation ``scan_en`` is held low and ``scan_in`` is ignored.

Request port
------------

Port ``p`` sends a request by raising ``pe_req_valid[p]``. ``pe_req_ready[p]``
comes from a flop. It is high when the port's two-entry request buffer can take
a request in that cycle, and low in reset, in the cycle after reset ends, and
while a configuration packet is held. ``pe_req_pe[p]`` must equal ``p``, since
the bank uses it both as the response port and as the port to hold back when an
entry is full. The design asserts this in simulation.

================= =============================================================
``pe_req_op``     Meaning
================= =============================================================
``2'b00``         demand read
``2'b10``         urgent demand read: the line's read request carries ``prio``
``2'b01``         prefetch: allocates on a miss with no subentry and gets no
                  response; accepted with no effect on a hit
``2'b11``         urgent prefetch
================= =============================================================

The bank of a request is

``bank = line[1:0] ^ {^(line[33:2] & hash1), ^(line[33:2] & hash0)}``

with the hash masks in force when the request is accepted on its port. Within
one bank and one hash setting ``line[33:2]`` decides the line, so a bank
compares only those bits. A bank keeps all 34 bits, and ``mem_req_line`` never
depends on the hash in force when the read is sent.

Each bank takes at most one request per cycle, so the block accepts at most four
requests per cycle. Among the ports whose head request targets one bank, the
bank's arbiter grants round-robin: after reset port 0 comes first, and after a
grant to port ``k`` port ``k+1`` comes first. A port that is blocked or has no
request is skipped and does not move the order. Every other round-robin
arbiter of the block (read requests among banks, words into a response
buffer among banks) follows the same rule. The bank request register passes
the port number to the bank as the request's ``pe``. A port's requests reach their banks in the
order the port sent them only per bank: requests to different banks may
overtake each other.

Lookup outcomes
---------------

A bank looks up one request per cycle, taken from the head of its parking FIFO
when that request can replay, else from its four-entry input queue. The lookup
compares the request with every valid entry and with the entry allocated in the
cycle before, then does exactly one of the following.

============================================== ====================================================
Case                                           Outcome
============================================== ====================================================
The request's port has a parked request        Parks behind it, whatever its line. One port's
(and the request does not come from parking)   requests to one line therefore never pass each other.
Miss, a free entry exists                      Allocates the lowest-numbered free entry. A demand
                                               request becomes subentry 0; a prefetch leaves the
                                               entry with no subentry. One read request is queued.
Miss, no free entry                            Stalls the input queue until an entry retires.
Hit on a waiting entry with room               Merges: the request becomes the entry's next
(count below the subentry limit)               subentry. A prefetch hit is accepted with no effect.
Hit on a waiting entry that is full            Parks in the four-slot parking FIFO and sets
(count at the limit)                           ``port_blocked`` for its port. A prefetch hit is
                                               accepted with no effect.
Hit on a filled entry that is still draining   Stalls the input queue until the entry retires; the
                                               request then misses and allocates (base revision). A
                                               prefetch hit is accepted with no effect.
Request must park and the parking FIFO is full Stalls the input queue.
============================================== ====================================================

Back-to-back requests to one line in one bank never stall on each other: the
second one compares against the entry allocated in the cycle before and merges.
An entry waits from its allocation until beat 1 of its fill is accepted. The
count that the subentry limit applies to includes every merge made up to and
including the cycle of that edge.

The parking FIFO's head replays in the cycle that starts at the edge where the
entry it hit retires. A replayed request is looked up like any other, ahead of
the input queue. If it parks again (it hits a newly filled-up entry), it stays
at the head, and if it stalls (no free entry, or a filled entry) it keeps its
priority over the input queue every cycle. Requests behind the head replay
after it, in order, each in the cycle after the one before has left the FIFO.
A prefetch from a port with a parked request parks too. ``port_blocked[p]`` is high while any parked request comes from port
``p``; the top then grants port ``p`` nothing more, to any bank, until the
mask clears. A request of port ``p`` that was already past the top's arbiter
parks behind.

Memory port
-----------

Each allocated entry issues exactly one read: ``mem_req_line`` is the request's
full line, ``mem_req_tag`` is ``{tag_base, bank, entry}`` and ``mem_req_prio``
is ``op[1]`` of the allocating request. Reads of one bank leave in allocation
order; the four banks share the channel round-robin. ``mem_req_valid`` and the
fields stay stable until ``mem_req_ready`` takes them.

A miss accepted on ``pe_req`` at edge 0 in an otherwise idle block is presented
on ``mem_req`` from edge 4, and at most six cycles after acceptance whenever it
meets no other request at its bank, its read queue or the memory port.

Memory returns each line as two 256-bit beats on the fill channel, beat 0
(words 0 to 7) first, with ``mem_fill_tag = {1'b0, bank, entry}`` from the read's
tag. Beats of different lines may interleave and lines may return in any
order. Memory sends fills only for reads that it has accepted and sends each
beat once. ``mem_fill_ready`` is high whenever the block is out of reset, so
the block takes one beat every cycle, and one 64-byte line every two cycles.

A beat is discarded when its tag has bit 7 set and is not ``8'hFF``, or when it
names an entry that is not waiting. A beat with tag ``8'hFF`` is a
configuration packet.

Responses
---------

When beat 1 of a line has been written, the entry is filled and joins its
bank's sequencer, which serves filled entries oldest fill first and drains at
most two subentries per cycle. Each demand request gets exactly one response on the
port ``pe`` that it named:

================== ==============================================================
Field              Value
================== ==============================================================
``pe_resp_data``   word ``word`` of the filled line
``pe_resp_tag``    the request's ``tag``
``status[3:2]``    the bank that served it
``status[1]``      merged: 0 for the demand request that allocated the entry, 1 for
                   every other one
``status[0]``      last: 1 on the response of the entry's final subentry, so
                   exactly once per entry that held a subentry
================== ==============================================================

A prefetch gets no response. An entry with no subentry retires without one as
soon as it reaches the head of the sequencer's ready set.

Each port has a 32-entry response buffer and a credit count that is zero after
reset. A cycle with ``pe_resp_credit[p]`` high adds one credit, and each
response (``pe_resp_valid[p]`` high for one cycle) uses one. The credit is
taken when the buffer is read. With a credit sampled at edge t,
``pe_resp_valid`` rises at edge t+2 at the earliest, and the cluster takes
the response at edge t+3. A port with credits and words sends one response
every cycle. A cluster must not hold more than 63 credits that have not been
used. The top counts every credit sampled at or after the first edge that
samples ``pe_req_ready`` high on its port after reset. A credit sampled earlier
can be lost in the top's reset.

Order. For one port, the responses that come from one bank leave in the bank's
drain order: entries in the order their fills completed, and within an entry in
the order its subentries merged. Responses from different banks may leave in
any order. Requests of one port to one line under one hash setting go to one
bank and are answered in the order the port sent them.

Configuration
-------------

A configuration packet is a fill beat with tag ``8'hFF``:

============= ========= =======================================================
Field         Bits      Meaning (reset value)
============= ========= =======================================================
``hash0``     [31:0]    mask for bank bit 0 (zero)
``hash1``     [63:32]   mask for bank bit 1 (zero)
``limit``     [67:64]   subentries per entry, 1 to 8; any other value reads as 8 (8)
``tag_base``  [77:72]   top six bits of ``mem_req_tag`` (zero)
============= ========= =======================================================

Other bits are ignored. The top takes the packet into a holding register (the
fill channel is never stopped) and lowers ``pe_req_ready`` on every port from the
next edge. It waits until every port's request buffer and every bank request
register is empty, every request credit has returned, no read is queued at the
top, and every bank has reported ``idle`` for two cycles. A bank is idle when it
holds no valid entry and nothing in its input queue, parking FIFO, read queue,
sequencer or drain path. Idle for two cycles means two successive registered
samples of ``idle``, and no read queued includes the per-bank read buffers and
both registers of the memory port. The top then applies the packet and raises
``pe_req_ready`` again at the same edge. A request accepted after that uses the
new values. A request accepted at the edge that takes the packet, or at the
next edge, still uses the old values. A packet taken before the edge at which
``pe_req_ready`` rises again replaces the held one, which is then never
applied. A packet taken at that edge is held and applied after it. Fills and
responses continue during the wait, so outstanding lines always complete, and
a cluster that withholds response credits delays the new setting.

Reset
-----

``rst_n`` is the slice reset. It must be asserted together with the PE
clusters' reset and the memory side's reset of the slice, because the block
cannot tell a fill for a read issued before the reset from a new one. At an
edge where ``rst_n`` is sampled low no transfer takes place on any port.

``rst_n`` is registered at the top and again in each partition. Every ready
and valid output goes low at the first edge after the one that samples
``rst_n`` low. Until then it may still be high, and no transfer takes place.
At that edge the top also zeroes every response credit count and empties its
queues and buffers; the partitions empty their entries, queues and buffers one
edge later.
Memory contents are not cleared, and no valid bit depends on them. The minimum
length is four cycles (``rst_n`` sampled low at four successive edges): two for
the reset registers of the two levels, and two more so that a handshake or
credit pulse that a partition started just before its reset reaches the top
while the top is still in reset. ``pe_req_ready`` and ``mem_fill_ready`` rise at
the edge after the first one that samples ``rst_n`` high, and a request or fill
may be sent from then on.

Partition ports
---------------

Every partition port is registered at the partition edge: an input feeds a
flop through buffers only and an output is driven by a flop.

======================== ===== ======== ==============================================
Port                     Dir   Width    Meaning
======================== ===== ======== ==============================================
``clk``                  in    1        clock
``rst_n``                in    1        the top's registered reset, registered again
``scan_en``              in    1        scan shift enable
``scan_in``, ``scan_out`` in, out ``SCAN_CHAINS_BANK`` one pair per partition chain
``req_valid``            in    1        a request in this cycle (the top holds a credit)
``req_line`` ...         in    34, 4, 4, 10, 2 line, word, pe, tag, op
``req_credit``           out   1        one input-queue slot freed (pulse)
``port_blocked``         out   16       ports with a parked request
``cfg_subentry_limit``   in    4        1 to 8, static between quiescent points
``idle``                 out   1        the bank is idle, as defined above
``rd_valid``             out   1        a read request in this cycle (the bank holds a credit)
``rd_line``              out   34       line address
``rd_entry``             out   5        entry number
``rd_prio``              out   1        urgency
``rd_credit``            in    1        one read slot freed at the top (pulse)
``fill_valid``           in    1        a fill beat in this cycle, accepted always
``fill_entry``           in    5        entry number
``fill_data``            in    256      beat data
``drain_valid``          out   2        lanes of one drain row
``drain_pe``             out   2 x 4    response port per lane
``drain_tag``            out   2 x 10   tag per lane
``drain_data``           out   2 x 32   word per lane
``drain_merged``         out   2        merged flag per lane
``drain_last``           out   2        last flag per lane
``drain_credit``         in    1        one skid row freed at the top (pulse)
======================== ===== ======== ==============================================

The top holds four request credits per bank (the input queue's depth) and two
read credits per bank (the depth of its read buffer per bank); the bank holds
four drain-row credits (the depth of the top's skid per bank). Every credit
count is at its full value after reset. A drain row carries lane 0 and
optionally lane 1; lane 1 is valid only when lane 0 is, and lane 0 is the
earlier subentry. The beat order of the fill channel holds on ``fill_*``, and
the top discards configuration and malformed beats before they reach a bank.

Fan-out and response buffers
----------------------------

The top keeps a four-row skid per bank and offers only the head row of each
bank to the fan-out crossbar. Each response port's round-robin arbiter grants
one word per cycle into its buffer while the buffer has room. The two words of
a row go in the same cycle when they are for different ports, and lane 0
first when they are for the same port. A row leaves the skid when both of its
words are written. A buffered word is sent on ``pe_resp`` when the port holds
a credit.

ECO revision
------------

The ECO revision belongs to the next stepping, and both revisions ship. Its
RTL is the base RTL with the patch in ``eco/`` applied (``make eco-rtl``). It
changes one lookup outcome: a request that hits a line which has filled but is
still draining no longer waits for the entry to retire. Everything else in this
document holds for both revisions, and the ports are the same.

In the ECO revision the row "Hit on a filled entry that is still draining" of
the lookup outcomes is replaced by these three. A prefetch hit is still
accepted with no effect.

============================================== ====================================================
Case                                           Outcome (ECO revision)
============================================== ====================================================
Hit on a filled entry with room that is not    Merges as a late subentry. The entry drains it after
retiring                                       the subentries that merged before it.
Hit on a filled entry that is full and not     Parks and sets ``port_blocked``, as for a full
retiring                                       waiting entry. It replays after the retire, then
                                               misses and allocates.
Hit on a retiring entry                        Stalls the input queue until the entry retires. The
                                               request then misses and allocates.
============================================== ====================================================

An entry is retiring from the cycle after the bank has read its final row of
subentries until the edge at which that row leaves for the top. An entry with
no subentry is retiring from the cycle after its line has filled until it
reaches the head of the sequencer and retires, so a request to it waits and
allocates, as in the base revision. A row waits for a drain-row credit, so while the top withholds them
an entry can stay retiring for many cycles. The subentry limit counts late
merges too.

At the ports this gives a fixed window when nothing else holds the bank. Let
beat 1 of a line be taken on ``mem_fill`` at edge *f*, and let its entry hold
*n* subentries. With drain credits at hand, a demand request for the line that
is accepted on ``pe_req`` up to edge *f* + ceil(*n*/2) + 2 merges late (up to
edge *f* for *n* = 0, as in the base revision). One accepted an edge later
waits and allocates a new read. A request that is looked up in the same cycle
as the final row read still merges: the bank reads that row again two cycles
later with the late subentry in it, so the row's responses come two cycles
later than they otherwise would.

Responses differ from the base revision as follows.

* A late subentry is answered from the read that has already filled, with
  ``merged`` set. No new read is sent for it.
* ``last`` goes on the final subentry by the count at the time its row is
  read, so a late merge moves ``last`` from the response that would have
  carried it to the late one. It is still on exactly one response per entry
  that held a subentry.
* The order rule stands: for one port, responses from one bank follow entries
  in fill order and subentries in merge order. A late request takes the place
  of its line's entry in that order, so it can be answered before requests
  that its port sent earlier to lines of the same bank that fill later. The
  base revision answers it from a new read, in that read's place.
* A request behind a late merge in the bank's input queue is looked up without
  waiting for the draining entry, so its read can leave earlier.
