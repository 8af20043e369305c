Interface of the L1 data cache
==============================

The cache (``l1d``) serves two LSU request ports and answers on two LSU
response ports. Misses and write-through stores leave on one L2 request
port, and fills, store echoes and configuration packets come back on one
L2 fill channel. All links use valid/ready: a transfer happens in a cycle
in which both ``valid`` and ``ready`` are high at the rising edge of
``clk``. A sender that raises ``valid`` must hold it and its payload
unchanged until the transfer. ``ready`` never depends combinationally on
``valid`` at any port, and every ``ready`` and ``valid`` output is driven
straight from a flip-flop. Reset is the one exception to the sender
rule: a ``valid`` output falls when reset reaches it, without a transfer.

We count cycles from the cycle in which a transfer is on a top-level port
(cycle 0). Edge n ends cycle n-1.

Addresses
---------

A request names one 64-byte half line by its virtual address VA[47:6]
and a 12-bit address-space ID. Lines are 128 bytes.

=============  ==================================
field          bits
=============  ==================================
half           VA[6]
bank           VA[9:7]
set            VA[14:10]
tag            VA[47:15]
=============  ==================================

Pages are 4 KB, so VA[11:0] equals PA[11:0]. Physical addresses are 56
bits, and the fill channel names a line by PA[55:7]. Two virtual names of
one physical line always fall in the same bank, and their sets agree in
bits 11:10.

Ports
-----

======================  ===  =====  ==============================================
port                    dir  width  meaning
======================  ===  =====  ==============================================
``clk``                 in   1      the one clock, 1.0 GHz in mission mode
``rst_n``               in   1      synchronous reset, active low
``lsu0_req_valid``      in   1      port 0 request
``lsu0_req_ready``      out  1
``lsu0_req_store``      in   1      1 for a store, 0 for a load
``lsu0_req_addr``       in   42     VA[47:6]
``lsu0_req_asid``       in   12     address-space ID
``lsu0_req_id``         in   8      tag returned with the response
``lsu0_req_wdata``      in   512    store data, byte i in bits 8i+7:8i
``lsu0_req_wmask``      in   64     store byte enables
``lsu1_req_valid``      in   1      port 1 request, loads only
``lsu1_req_ready``      out  1
``lsu1_req_addr``       in   42
``lsu1_req_asid``       in   12
``lsu1_req_id``         in   8
``lsu0_rsp_valid``      out  1      port 0 response
``lsu0_rsp_ready``      in   1
``lsu0_rsp_id``         out  8      the request's id
``lsu0_rsp_store``      out  1      1 for a store acknowledgement (no data)
``lsu0_rsp_data``       out  512    the half line read
``lsu1_rsp_valid``      out  1      port 1 response
``lsu1_rsp_ready``      in   1
``lsu1_rsp_id``         out  8
``lsu1_rsp_data``       out  512
``l2_req_valid``        out  1      request to the L2
``l2_req_ready``        in   1
``l2_req_kind``         out  2      see the table of request kinds
``l2_req_id``           out  8      {bank, miss-queue entry}
``l2_req_asid``         out  12
``l2_req_addr``         out  42     VA[47:6]
``l2_req_wdata``        out  512    store data
``l2_req_wmask``        out  64     store byte enables
``l2_fill_valid``       in   1      packet from the L2
``l2_fill_ready``       out  1
``l2_fill_kind``        in   3      see the table of fill-channel kinds
``l2_fill_id``          in   8      {bank, miss-queue entry} of the answered request
``l2_fill_pa``          in   49     PA[55:7]
``l2_fill_global``      in   1      the page is global (fills only)
``l2_fill_data``        in   512    a beat of the line, or the ASID in bits 11:0
``scan_en``             in   1      scan shift enable, held at 0 in mission mode
``scan_in``             in   16     scan chain inputs
``scan_out``            out  16     scan chain outputs
======================  ===  =====  ==============================================

L2 request kinds
~~~~~~~~~~~~~~~~

====  ===================  ==============================================
code  kind                 fields used
====  ===================  ==============================================
0     line read            id, asid, addr (VA[6] is 0)
1     store                id, asid, addr, wdata, wmask; wdata bytes
                           outside wmask have no meaning
2     configuration ack    none; acknowledges the oldest configuration packet
3     sync                 none; sent once after every reset
====  ===================  ==============================================

Fields that a kind does not use are driven to 0.

Fill-channel kinds
~~~~~~~~~~~~~~~~~~

====  ====================  ===============================================
code  kind                  fields used
====  ====================  ===============================================
0     fill, beat 0          id, pa, global, data (bytes 0 to 63 of the line)
1     fill, beat 1          id, pa, global, data (bytes 64 to 127)
2     store echo            id, pa (the store's physical line)
3     flush                 none
4     invalidate by ASID    data[11:0]
5     sync answer           none
6, 7  reserved              dropped
====  ====================  ===============================================

The two beats of one fill are consecutive transfers on the channel, beat
0 first, with equal id, pa and global.

Loads
-----

A load returns the 64 bytes of its half line on the response port of the
port that took it, with its id. A load that hits answers in cycle 7 when
nothing contends. A load that misses sends a line read to the L2, unless a
read of the same line under the same name is already outstanding in its
bank, in which case it waits for that read. It does not wait for a stale
read (see Configuration packets) or for a read that a held load sent of
its own (see Requests to one address or resource). When the fill has installed
the line, every load that waited for it looks the line up again through a
replay slot and answers from the cache. The filled slot is pinned until
those loads have replayed: nothing removes or updates it meanwhile. Responses on one port can
therefore come in another order than their requests. The LSU must not
reuse an id on a port until its response has come back. The LSU must take
responses on each port without waiting for the other port or for a
request to be taken.

A hit needs a valid line whose tag equals VA[47:15] and whose ASID equals
the request's, or whose global bit is set.

Stores
------

Stores use port 0 only. The cache is write-through and does not allocate
on a store miss. A store that hits merges its bytes into the cached half
line and is sent to the L2 as well. A store that misses is only sent to
the L2. The L2 answers every store with a store echo carrying its
physical line. The echo invalidates the copy of that line held under any
other name, and under the store's own name unless the store updated that
copy. After the echo the store is acknowledged on ``lsu0_rsp`` with
``lsu0_rsp_store`` at 1, its id and data 0. Once a store is acknowledged,
every load taken after the acknowledgement, under any name and on either
port, returns its bytes.

A store counts as having updated a copy only while that copy stays in
its slot. If the slot is invalidated or refilled before the echo, the
echo treats the store as not having updated the line.

Fills and the reverse directory
-------------------------------

A fill always installs its line, in the set and way that its bank chose
when its first beat arrived. A fill of a read that was outstanding when a
configuration packet arrived installs its line for its waiting loads only
(see below), and so does a fill while its bank has another line read of
the same VA line outstanding under the fill's ASID, or under any ASID for
a global line. The reverse directory
keeps each physical line in at most one slot of the cache. A fill whose
physical line is already cached under another name first invalidates that
copy. Where the directory set of the line is full, a directory victim is
taken and its slot invalidated.

Victims are chosen by tree pseudo-LRU among the four ways of the set,
with invalid ways first. Every hit and every fill updates the pseudo-LRU
bits (a store acknowledgement may as well). The lowest free way goes
first, and where the pseudo-LRU way is pinned or reserved, the lowest
other way. A way that a fill has chosen and not yet written is never
chosen by another fill.

Configuration packets
---------------------

A flush invalidates every line of every bank. An invalidate by ASID
invalidates every line whose ASID equals data[11:0] and whose global bit
is clear. Packets that the fill channel takes meanwhile (at most three
beats) wait in the cache until every bank has finished its walk. Every
line read that a bank has allocated by the end of the cycle in which it
takes the packet (cycle 1 without contention) is marked stale (for a
flush every read, for an invalidate by ASID the reads of that ASID); a
later load does not wait for a stale read but sends its own. A stale fill ends the read and installs the
line for the loads that waited for it only: they hit it in their
replays, and the slot is invalidated once they have all replayed. No
other lookup hits it. The acknowledgement (L2 request kind 2) goes out
after every bank has finished its walk and has sent every miss-queue
entry that was queued when the packet arrived, and it reaches the L2
behind all of those entries. Packets are acknowledged in the order they
arrive. A load taken after the acknowledgement returns no data of the old
translation; one taken before it may return either.

Acknowledgement latency
~~~~~~~~~~~~~~~~~~~~~~~

Counted from the packet's transfer on the fill channel (cycle 0), the
acknowledgement is offered on ``l2_req`` (``l2_req_valid`` high with
kind 2) by cycle 7 for a flush and by cycle 40 for an invalidate by ASID.
Where requests queued before the packet go ahead of it, it is offered at
most 3 cycles after the L2 takes the last request that the cache made for
an LSU request taken in cycle 0 or earlier, if that is later. The bound
holds when nothing contends:

- ``l2_req_ready`` stays high from cycle 0 to the acknowledgement;
- no fill, store echo or pinned slot is in progress in any bank when the
  packet arrives, and no store passes a bank's pipeline between cycle 0
  and the start of its walk;
- the requests that the L2 takes from cycle 0 on come from one bank.

The figures follow from the pipeline below.

=======================================  =====  ==================
step                                     flush  invalidate by ASID
=======================================  =====  ==================
every bank takes the packet              1      1
walk starts                              2      2
tags read, one set a cycle                      3 to 34
walk done in every bank                  3      36
all walks seen done                      4      37
acknowledgement waits                    5      38
banks held, acknowledgement loaded       6      39
offered on ``l2_req``                    7      40
=======================================  =====  ==================

Lookups delay only an invalidate-by-ASID walk (cycle 42); a flush is
acknowledged by cycle 7 with them. An invalidate-by-ASID walk starts once
the bank's request register and compare stage are empty, so the lookups
that a bank takes before its ``req_ready`` falls in cycle 2 delay it by up
to 2 cycles. A queued entry holds
the acknowledgement until it has left its bank. The bank's drained flag
rises one cycle later and the configuration control's copy of it one
cycle after that, so the banks are held from the third cycle. Meanwhile
the bank sends at most two more requests, one a cycle, right behind the
queued entry. LSU requests taken after cycle 0 therefore add nothing
beyond those two. The testbench checks the rule on every packet that meets
these conditions. Its config runs send 20 such packets each, flushes and
invalidates with misses just before and after them.

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the
west edge and once more in front of every unit, so all flip-flops of the
top and the banks see it two edges after the port. It must be held low
for at least 4 cycles. Reset clears every flip-flop that holds control
state: valid bits, pointers, credits, pseudo-LRU bits, the miss queues and
every port register. SRAM contents are not cleared. A macro's output is
used only where a valid flip-flop says that the word was written.

The handshake flip-flops of the top-level ports (every ``ready`` and
``valid`` output) are reset from the first reset register, one edge
earlier than the rest of the logic. If ``rst_n`` is low in cycle 0, those
outputs are 0 from cycle 2 until the cycle after ``rst_n`` is high
again, and transfers taken in cycles 0 and 1 are lost without an answer.
So no port accepts or sends a transfer while the logic behind it is in
reset. If ``rst_n`` is high again in cycle R, ``l2_fill_ready`` can be
high from cycle R+2, and ``lsu*_req_ready`` rises only after the sync
answer (see below).

After reset the cache first sends a sync request (kind 3). It sends no
other L2 request, and drops every fill-channel packet it receives other
than a sync answer, until the sync answer has arrived. A sync answer
transferred before the cycle in which the L2 takes the sync request is
dropped; one in that cycle or later ends the wait. A sync answer that
arrives when none is awaited is dropped as well. No
LSU request is accepted until the sync answer has arrived; a
miss waits in its miss queue until the sync answer has arrived.

Obligations of the L2
---------------------

The cache relies on the L2 to:

- answer every line read with exactly one fill (two beats) and every
  store with exactly one echo;
- perform and answer requests to one physical line in the order they were
  sent, whatever their virtual names;
- answer a sync after it has answered every request sent before the sync;
- take a sync answer as completing every configuration packet that the L2
  sent before that answer, with no acknowledgement for those packets;
- apply a changed translation to every request that it receives after it
  has sent the configuration packet that announces the change;
- send no configuration packet while it holds a sync that it has not
  answered;
- send a new configuration packet only after the previous one has been
  acknowledged, and keep taking requests while an acknowledgement is
  pending;
- send beat 1 of a fill in the cycle right after beat 0. The cache keeps
  ``l2_fill_ready`` high in the cycle after it has taken a beat 0.

Requests to one address or resource
-----------------------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
both LSU ports to one bank in one cycle     one goes on, the other waits one or more cycles;
                                            the port that lost the last conflict wins. Both
                                            complete. The order between ports is free.
load after load, one port, one name         the later load returns no older data than the
                                            earlier
store, then load of the same half line,     the load returns the store's bytes
same name, port 0
store, then load of the same line on        order free until the store is acknowledged, or,
port 1, or under another name               for a load of the same name, until the store has
                                            reached the L2
load on port 1, then store to the same      order free: the two ports are independent
line on port 0                              streams, and a load waiting at its port can see
                                            a store taken later on the other port
load miss, then store to the same line      the load returns the data from before the store;
                                            the fill's waiting loads replay before anything
                                            can remove or update the line
store awaiting its echo, then load of the   the load neither hits nor merges unless the store
same line under the same name               updated the cached copy; it reads the line anew,
                                            after the store and before any younger store.
                                            A load older than the store is never held
two names of one physical line              at most one is cached; filling one evicts the
                                            other
fill and lookup in one bank                 accepted lookups keep their slots; the fill waits
                                            for slots that the bank keeps free
fill and store write-back to one set        a fill chooses no victim in a set while a store
                                            to that set is between its tag read and its
                                            write-back
two fills to one bank, back to back         both install; the second sees the first's
                                            directory entry
configuration packet and outstanding reads  the reads are marked stale; their fills serve
                                            only the loads that waited for them
configuration packet and queued stores      acknowledged after they have been sent
reset with transfers in flight              all are dropped; the sync protocol discards late
                                            answers
==========================================  ==================================================

Throughput and latency
----------------------

The figures below are measured by the testbench's workload run.

=============================  ======  ==================================================
figure                         limit   measurement
=============================  ======  ==================================================
``hits_per_clock``             >= 2    hit responses over cycles, both ports loading
                                       resident lines in different banks every cycle
``fill_lines_per_clock``       >= 0.5  lines installed in one bank over cycles, with fills
                                       to that bank back to back on the fill channel
``hit_latency_cycles``         <= 8    cycles from the request transfer (cycle 0) to the
                                       response transfer, with ``rsp_ready`` high
``fill_latency_cycles``        <= 7    cycles from the transfer of beat 0 to the cycle in
                                       which a load of the line reads its tags and hits;
                                       that load's request transfer is two cycles earlier
=============================  ======  ==================================================
