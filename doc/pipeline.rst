Bank pipeline
=============

A bank has one port on each macro, so lookups, fill writes, store
write-backs and maintenance walks share slots. The bank keeps the state
below in flip-flops, so that flushes, alias evictions and victim choice
never need a macro access.

==========================  =========  ===============================================
state                       size       meaning
==========================  =========  ===============================================
slot valid                  128        one bit per set and way
back pointer                128 x 5    the slot's directory entry {PA[14:12], way}
directory valid             128        one bit per directory set and way
pseudo-LRU                  32 x 3     tree bits per set
way reservation             per fill   the way a fill has chosen and not yet written
miss queue                  MQ_DEPTH   entries, see below
==========================  =========  ===============================================

Hit pipeline
------------

======  =====================================================================
cycle   action
======  =====================================================================
2       request register; tag macros read at VA[14:10]; valid bits read
3       four comparisons; hit way; data address {set, way, half} issued to
        the four data macros; pseudo-LRU updated on a hit. A hit also
        needs the slot's valid bit as it stands in cycle 3, so an
        invalidation in cycle 2 is seen
4       data read into the response register (128 bits from each macro)
5       response register drives ``rsp_*``
======  =====================================================================

In the top the response crosses the band in cycle 5 into the gather
register, reaches the response FIFO head at edge 7 and is offered to the
LSU in cycle 7 (Manacor-L1 specification, Latency).

A store that hits reads its half line in cycle 4, merges its bytes into
the merge register at edge 5 and writes the half line back in cycle 5.
The router keeps that data slot free: it sends a bank no access two
cycles after it has sent the bank a store. An access taken one cycle
after a store to the same half line reads the data macros in the store's
merge cycle and takes the merged half line instead of the macro's output.

Fill pipeline
-------------

======  =====================================================================
cycle   action
======  =====================================================================
2       beat 0 in the fill buffer; miss-queue entry read; directory read at
        PA[14:10]; victim chosen from the flip-flops, its valid cleared and
        its way reserved
3       directory compare; directory entry written; alias or directory
        victim slot invalidated; beat 0 written to the data macros
4       tag written; beat 1 written; slot valid set; reservation released
5       the line hits for a lookup that reads tags in this cycle
======  =====================================================================

The table is for a fill that meets no lookup. A fill that starts in
cycle f reads the directory in f, writes it in f+1, writes the data
macros in f+1 and f+2 and the tag macros in f+2. A lookup in the request
register in cycle k reads tags in k and data in k+1.

The bank lowers ``req_ready`` and ``req_replay_want`` at the edge at
which beat 0 reaches its fill buffer (from ``fill_valid`` at its port).
A fill starts in the first cycle f in which beat 0 is in the buffer,
``req_ready`` has been low since cycle f or earlier, the request register
is empty and ``req_valid`` is low at the port. The router's lag then
lets no later access arrive. With no lookup in flight this is cycle 2;
with lookups arriving in cycles 2 and 3 it is cycle 4, and the line is
visible in cycle 7, within the limit.

The next fill may start two cycles later, so back-to-back fills install
one line every two cycles; the second fill reads the directory in the
cycle after the first wrote it. ``req_replay_want`` stays low for one
cycle more than ``req_ready`` after a fill starts, so that a replay does
not land between two back-to-back fills.

While a fill waits to start, its directory read, miss-queue read and
victim choice are repeated every cycle and registered in the cycle it
starts. The invalidations that the directory compare decides (alias,
directory victim, echo) and the directory valid updates take effect one
cycle after the compare, and the next fill treats the pending slot as
taken. For fills and walks no lookup can see the difference. A lookup
under another name that reads its tags in an echo's compare cycle can
still hit the old copy: that lookup is older than the store's
acknowledgement, a same-name lookup there is held and sends its own read, and
a store there does not update the copy.

An echo uses only the directory and flip-flops, so it does not lower
``req_ready``.

Rules
-----

- Slot rule. Every access that the bank has taken into its request
  register completes in its fixed slot. Fills and invalidate-by-ASID
  walks wait for slots that the bank has kept free by lowering
  ``req_ready``, store write-backs use the data slot that the router
  keeps free, and echoes and flushes use no lookup slot. A waiting packet
  stays in the fill buffer and keeps ``fill_ready`` low.
- A fill, echo or walk does not start while a store is between its tag
  read and its write-back.
- A fill looks up the directory by PA. A hit names the alias slot, which
  is invalidated. Otherwise a free directory way is used, or a directory
  victim is taken (pseudo-LRU is not kept for the directory: the lowest
  valid way whose slot is not reserved) and its slot invalidated. The
  victim slot's own directory entry is freed through its back pointer.
- A reserved way is never chosen as a victim.
- Pinned slots. A slot that a fill has installed is pinned while any
  load woken by that fill has not replayed (each woken entry records its
  slot). A woken load counts as pending until its replay has compared
  (cycle 3), and the pin holds from the cycle in which the fill's
  directory entry can first be seen by the next fill. A pinned way is never chosen as a victim and its directory entry
  never as a directory victim, and a store that hits a pinned slot does
  not update it. A fill that would invalidate a pinned slot as an alias,
  an echo that names a pinned slot, and a walk wait in the fill buffer
  (with ``req_ready`` high, so the replays can run) until the pin clears.
  A fill whose set has every way pinned or reserved waits likewise.
- A store that hits an unpinned slot updates the copy, and its miss-queue
  entry records the slot it updated. Any invalidation or refill of that
  slot clears the record. A lookup in cycle 2 already counts the record
  as cleared by an invalidation that lands at the end of that cycle, since
  its hit sees that invalidation too. A store does not update the copy when an older
  store of the same name still awaits its echo without having updated
  it (a reader would otherwise see the younger bytes without the older),
  or when the slot is being invalidated in the same cycle.
- The pin check is kept simple: a fill or echo waits while any pinned
  slot lies in its directory set, and a flush or walk waits while any pin
  exists.
- Store echo: the directory is read at the echo's PA. On a hit the slot is
  invalidated unless it is the slot that the store updated. The store's
  entry then waits for a replay slot on port 0 and sends the
  acknowledgement.
- Own read. A new load, or a replayed load that is younger than a store
  to the same line under the same name that awaits its echo and did not
  update the cached copy, neither hits nor merges: it sends a line read
  of its own, queued behind that store, into which no other load merges.
  The L2 performs it after the older store and before any younger one,
  and its fill answers the load. A load woken by its own fill is never
  held this way, and a load older than the store is never held for it.
- A store counts as awaiting its echo until the echo's invalidation has
  taken effect, one cycle after the echo's directory compare.
- A load woken by a fill compares, in its replay, only the slot that its
  entry recorded, so a second copy of its name in the set (a fresh fill
  beside a slot kept for replays only) cannot answer it.
- A load that misses allocates an entry. If a line read of the same line
  under the same name and ASID is outstanding, the entry waits for it and
  sends nothing to the L2.
- Waits are levels, not events. A waiting entry is woken in any cycle in
  which the read or store it waits for is no longer outstanding, so an
  entry that starts to wait in the cycle of the fill or echo is still
  woken.
- A configuration packet marks stale every outstanding line read it
  covers. A stale read's fill installs the line with its slot marked for
  replays only: the woken loads of that read hit it, no other lookup
  does, and the slot is hidden from every lookup when its pin clears.
  A load never merges into a stale read.
- Shared fills. A fill installs its slot for replays only, as a stale
  fill does, when the bank has another line read of the same VA line
  outstanding under the fill's ASID, or under any ASID for a global line.
  The other read can be performed after a store that the fill predates,
  and a later load that hit the fill's copy would return older data than
  a load waiting for that read. A read under another ASID needs no such
  fill, since a non-global copy hits only under its own ASID and a load
  waits only for a read of its own name. The check
  is made in the fill's write cycle, so it counts the read that the
  compare stage allocates in the fill's start cycle; no other read can
  allocate before the line is visible, because the fill starts with the
  request register empty and no access on the way.
- Walks. A flush clears all 128 slot valid bits and all directory valid
  bits in one cycle. An invalidate by ASID reads the four tag macros at
  each of the 32 sets (32 cycles with ``req_ready`` low) and invalidates
  the slots that match, freeing their directory entries through the back
  pointers.
- ``req_ready`` is registered from ``room``, which needs at least
  ``ROOM_MIN`` = 4 free miss-queue entries beyond one for an access in the
  compare stage. The router grants from its own copy of ``req_ready``, so
  ``room`` decided in cycle t admits an access granted in t+2, which reads
  its entry (``alloc_index``) in t+3 and allocates it at the end of its
  compare in t+4. Four accesses can take an entry after cycle t without
  being counted in it: those in compare in t+1 and t+2, the one in compare
  in t+3 (whose entry ``alloc_index`` skips), and the granted access
  itself. With ``MQ_DEPTH`` = 8 the last of them takes entry 7 when the
  other seven are taken, so every entry can be allocated and none is
  allocated twice. A replay reuses its own entry.

Miss queue
----------

Each entry holds a kind (line read, merged load, store), the request's
port, id, ASID, VA[47:10] and half, for a store the 64-byte payload and
mask, and its state. Entries go to the L2 in allocation order. A line
read lives until its fill, a store until its echo, a merged load until
the fill of the read it merged into. Woken loads and echoed stores then
wait for a replay slot, and leave the queue when their replay is taken.
