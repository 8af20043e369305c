Bank partition ports
====================

Every bank instance (``u_bank0`` to ``u_bank7``) is the same netlist and
does not know its own number. Instance ``b`` serves VA[9:7] = ``b``. The
top strips the bank bits from everything it sends to a bank and adds
them back on what a bank sends to the L2.

Cycles are counted as in the interface: cycle 0 is the cycle of the
transfer on the top-level port.

Ports
-----

=======================  ===  =====  =================================================
port                     dir  width  meaning
=======================  ===  =====  =================================================
``clk``                  in   1
``rst_n``                in   1      reset from the top's first reset stage; the bank
                                     registers it once more
``req_valid``            in   1      an access for this bank in this cycle
``req_port``             in   1      which port bus (0 or 1) carries it
``req_replay``           in   1      the access is a grant of this bank's own replay
                                     on port ``req_port``; the bus is then ignored
``req_p0_store``         in   1      port 0 bus: store
``req_p0_line``          in   38     port 0 bus: VA[47:10]
``req_p0_half``          in   1      port 0 bus: VA[6]
``req_p0_asid``          in   12     port 0 bus
``req_p0_id``            in   8      port 0 bus
``req_p0_wdata``         in   512    port 0 bus: store data
``req_p0_wmask``         in   64     port 0 bus: store byte enables
``req_p1_line``          in   38     port 1 bus
``req_p1_half``          in   1
``req_p1_asid``          in   12
``req_p1_id``            in   8
``req_ready``            out  1      flop; the bank can take new accesses
``req_replay_want``      out  2      flop; bit p: the bank has a replay for port p
``rsp_valid``            out  1      flop; a response in this bank's slot
``rsp_store``            out  1      flop; store acknowledgement
``rsp_id``               out  8      flop
``rsp_data``             out  512    flop
``fill_valid``           in   1      a fill-channel packet for this bank
``fill_kind``            in   3      as on the top-level fill channel
``fill_entry``           in   5      miss-queue entry from the packet's id
``fill_pa``              in   46     PA[55:10]
``fill_global``          in   1
``fill_data``            in   512
``fill_ready``           out  1      flop; the bank can take one packet (both beats of
                                     a fill)
``fill_walk_done``       out  1      flop; one-cycle pulse when a flush or invalidate
                                     walk has finished
``mreq_valid``           out  1      flop; miss or store request
``mreq_ready``           in   1      the top's request chain takes it
``mreq_store``           out  1      0 line read, 1 store
``mreq_entry``           out  5      miss-queue entry
``mreq_asid``            out  12
``mreq_addr``            out  39     {VA[47:10], VA[6]}
``mreq_wdata``           out  512
``mreq_wmask``           out  64
``mreq_drained``         out  1      flop; every entry that was queued when the last
                                     configuration packet arrived has been sent; high
                                     from reset until the first packet
``scan_en``              in   1
``scan_in``              in   2      two scan chains
``scan_out``             out  2
=======================  ===  =====  =================================================

Request and response timing
---------------------------

The router decides in cycle 1 and drives ``req_valid``, ``req_port``,
``req_replay`` and the port buses, which the bank registers at edge 2.
The bank reads its tags in cycle 2, compares and issues the data address
in cycle 3, reads the data in cycle 4 and holds ``rsp_*`` in its response
register during cycle 5. Every access that the bank registers produces
``rsp_valid`` exactly four cycles later, in cycle 5, or no response at
all (a miss, or a store, whose acknowledgement comes later through a
replay). The router keeps a delay line of its grants, three stages long;
each column of the gather registers its own copy of the last stage's
selects, so in cycle 5 the select is already local to the column and only
the response data crosses the band, westward.

The router uses registered copies of ``req_ready`` and
``req_replay_want``. A bank must therefore take up to two accesses after
it lowers either. ``req_ready`` gates new accesses only. The router sends
a replay grant to a bank that shows ``req_replay_want[p]``, whatever
``req_ready`` shows, and sends that bank no second replay grant for port
p in the two cycles after one; new accesses may follow. A replay never needs a new miss-queue entry,
so a full queue never blocks the replays that empty it. A bank keeps
``req_replay_want[p]`` high until a grant has taken its replay, so a
grant always finds a replay waiting. When the bank needs its macros for
a fill or an invalidate-by-ASID walk it lowers ``req_ready`` and
``req_replay_want`` together.

Arbitration for a port: a replay wins over a new request, replays rotate
round-robin among the banks, and a new request that cannot go (its bank
is busy or not ready) never holds back a replay.

After it has sent a bank a store, the router sends that bank no access
in the second cycle after, which keeps the data slot of the store's
write-back free.

A store acknowledgement is a replay on port 0: its response has
``rsp_store`` at 1 and no data.

The router also holds a credit count for each west response FIFO and
grants a port (request or replay) only with a credit in hand, so a
response always has room when it arrives. A credit returns when the LSU
takes a response, or when a slot passes with no response. A credit that
the LSU returns at an edge can be granted again in the cycle after that
edge. With the gather register at the west end the round trip is seven
cycles, so seven credits cover it at two hits a clock, and
``RSP_FIFO_DEPTH`` is 7.

Fill-channel timing
-------------------

The fill port decodes the packet in its east register in cycle 1 and
drives ``fill_valid`` and the fill bus, which the bank registers at edge
2 into its two-beat fill buffer. A bank takes a packet in a cycle in
which both ``fill_valid`` and its own ``fill_ready`` are high: a
single-beat packet, or beat 0 of a fill, whose beat 1 the bank then takes
in the next cycle whatever ``fill_ready`` shows. The fill port moves a
packet out of its east register only in a cycle in which the target
bank's ``fill_ready`` is high, so both ends decide from the same flop and
no signal makes the round trip in one cycle. Beat 1 is always in the
east buffer by then, because the L2 sends it right after beat 0. A bank
raises ``fill_ready`` as soon as its buffer will have room for the next
packet at the next edge, so fills to one bank can follow each other
every two cycles. Flush and invalidate-by-ASID packets go to all eight
banks at once, when all eight show ``fill_ready``; each bank pulses
``fill_walk_done`` when its walk is over, and the fill port takes no
further packet until all eight have done so.

Miss-request timing
-------------------

``mreq_valid`` and the payload stay unchanged until ``mreq_ready``. The
top adds the bank number to ``mreq_addr`` to form VA[47:6] and to
``mreq_entry`` to form the L2 id.

The request chain never lets an entry overtake another that is ahead of
it. Once every bank has finished its walk and shows ``mreq_drained``
after the packet, the top takes no further bank entry into the chain
until the chain has emptied, and then sends the configuration
acknowledgement. So it reaches the L2 behind every entry that was queued
before the packet.

Reset
-----

The top registers ``rst_n`` at the west edge and drives that register to
every bank's ``rst_n``. The top's port handshake flops are reset from
that first register; all other flops of the top and the banks from the
second. The bank registers it once and resets its
control flip-flops from that register, so its flip-flops see the reset
two edges after the top-level port, as the top's own do.
