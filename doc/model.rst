Protocol and pipeline models
============================

The ordering and replay rules of the cache are checked with two Murphi
models, written from the specification alongside the first RTL. Their
findings changed the specification and the RTL. The message model follows
the packets between the LSU, the cache and the L2, one packet at a time.
The pipeline model follows one bank cycle by cycle with all its tables.
Both now model the pinned slots, stale fills that serve only their own
loads, shared fills, level waits, replays that need no ``req_ready``, the
L2 obligations on translations and syncs, and the hit and pin timing of
Bank pipeline (section Rules). The pipeline model also holds the rule
that a lookup counts a store record lost at the end of its cycle 2 as
lost, but no configuration reaches the race that the rule closes, so the
testbench's directed cases remain its only check (see Results).

``make model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it on two threads
under a limit of five minutes. It fails when a property fails or a run
passes the limit. CI does not run the models.

Both models set every field that a state does not use to undefined, so
that idle entries, invalid slots and empty queue places do not multiply
the states. The message model also keeps the pseudo-LRU bit at 0 unless
both ways are valid, and keeps a load's record of older stores only for
stores under its own name. A packet that a state does not expect stops
the run with an error.

Message model
-------------

The model holds one bank with one set of two ways. Three virtual names
are used: A1 and A2 name line P under ASID 0, and B names line Q under
ASID 1. An invalidate of ASID 1 remaps B to P. P and Q lie in different
directory sets of one way each, so both can be cached and a pin on one
does not hold a packet for the other. Port 0 has two ids and takes loads
and stores, port 1 has one id and takes loads. The miss queue has two
entries. The L2 holds up to three requests it has received. Up to two
packets can be inside the cache, taken from the channel but not yet
handled. Each packet is handled in one step, and a fill carries both
beats.

The L2 translates a request when it receives it, performs requests to
one line in order, and may answer requests to different lines out of
order. No request passes a configuration acknowledgement or a sync. The
L2 sends one configuration packet per run (flush, invalidate of ASID 0
or of ASID 1), and applies the remap to every request it receives after
it has sent the invalidate. Stores write bytes of their own, so a load
value is the line and the set of stores it contains.

The three names are three VA lines and no page is global, so a fill is
shared when another line read of its own name is outstanding, own and
stale reads included. Its slot then serves only its woken loads and is
invalidated after the last of them has replayed, as for a stale fill.

====================  ==============================================================
configuration         differences
====================  ==============================================================
``messages``          two stores, no reset
``messages_reset``    one store, two resets at any point; the start states allow
                      zero, one or two resets, so reset-free runs are checked for
                      progress as well
``messages_victim``   P and Q share one directory way, so every fill of one takes
                      the other as directory victim
``messages_shared``   three miss-queue entries, one port 0 id and two port 1 ids,
                      no configuration packet and no request to B, so that two
                      port 1 loads of one name, an own read and a store can be
                      outstanding together
====================  ==============================================================

==========================  ================================================
property                    check
==========================  ================================================
ownership                   at most one valid slot holds a physical line,
                            the directory and the slots agree, and a pinned
                            slot stays valid under its name until its woken
                            load has replayed
data                        a load returns its own name's line; it contains
                            every store acknowledged before the load was
                            taken; a port 0 load contains no store taken
                            after it under the same name; a load taken after
                            an invalidate was acknowledged returns no data
                            of the old translation; a store is merged only
                            into a copy of the line it is performed on,
                            unless the remap reached its name in flight
load after load             of two loads of one port and one name of P that
                            are outstanding together, the later returns
                            every store that the earlier returns
order                       stores reach the L2 in order per line; a store
                            taken before an invalidate was sent reaches the
                            L2 before its acknowledgement; the L2 receives
                            no acknowledgement without a packet; the cache
                            receives no fill or echo that it does not expect
deadlock                    from every state a state is reachable in which
                            every LSU request has been answered (rumur
                            liveness), and no state is without a rule
==========================  ================================================

Left out: half lines, byte masks, global pages, bank conflicts, response
credits, more than one bank, and more than one configuration packet per
run.

Pipeline model
--------------

The model holds one bank with two sets of two ways. Names A1 (set 0) and
A2 (set 1) map to line P, and B (set 0) to line Q, so P can be filled
under two names back to back. P and Q each have a directory set of one
way, so a fill of Q can follow a fill of P two cycles later while the
first fill's slot is pinned. Pseudo-LRU is one bit per set. The miss
queue has three entries. A run takes three LSU accesses, at most two of
them stores (half 0). Replays are not counted. Loads use either half and
either port.

The model keeps the request register and the three stages behind it,
the two later cycles of a fill, the two cycles of an echo after its
directory read, the pending invalidation of a directory compare, the fill
buffer, the merge register, slot valid, the replay-only marks of stale
and shared fills, tags, back pointers, directory valid and contents, way
reservations and the data macros by half line. Every cycle the decisions
read the flops and macros as they are in that cycle, and the writes take
effect at the next edge.

A lookup searches the miss queue in its compare cycle, on the entries as
they stand there. For a store's record this equals a search in cycle 2
that counts the records lost at the end of cycle 2 as lost, as the rules
require. With LOST_IN_TAG_READ at 0 the model also counts the records
that the lookup's tag read saw, which is the earlier text. A fill is
shared when, in its directory compare cycle, another line read of its
name is outstanding. That cycle sees the read that the compare stage
allocated in the fill's start cycle, and the fill's tag write then marks
the slot for replays only.

The router follows Bank partition ports (section Request and response
timing). It uses registered copies of ``req_ready`` and
``req_replay_want``. New accesses need ``req_ready`` and grants need only
``req_replay_want``. It sends no access two cycles after a store and no
second grant for a port in the two cycles after one. The router may send
a new access on a port while a replay is wanted there, which covers every
arbitration outcome. ``req_ready`` is chosen freely in every cycle except
where the miss-queue rule, scaled to three entries, or a waiting fill
forces it low.

The bank lowers ``req_ready`` and ``req_replay_want`` at the edge at
which beat 0 arrives. A fill held by a pin leaves both high until the pin
clears, so that the pinned loads can replay. A fill starts under the conditions of Bank pipeline (section Fill
pipeline). The echo does not lower ``req_ready``. The coarse pin check
holds a fill or echo while a slot of its directory set is pinned, and a
flush while any slot is pinned. A fill of a second name of P therefore
waits until the loads of the first have replayed. The L2 answers with any
delay, in order per line.

Because of that check, fills install one line every two cycles only when
they fall in different directory sets (PA[14:10]). The
``fill_lines_per_clock`` measurement must use such lines, since every
fill answers a load and pins its slot.

====================  ==============================================================
configuration         differences
====================  ==============================================================
``pipeline``          as above
``pipeline_victim``   P and Q share one directory set of one way, so a fill of one
                      line takes the other as directory victim
``pipeline_flush``    one flush at any point, which marks the outstanding reads
                      stale; two accesses, at most one store
``pipeline_shared``   five accesses, at most two stores; loads on port 1 and half 0
                      only, and no access to B
====================  ==============================================================

================================  ==========================================
property                          check
================================  ==========================================
single copy                       at most one valid slot holds a line; every
                                  valid slot has its directory entry, or is
                                  the slot that a pending invalidation names
no lost store bytes               a load returns what its slot holds; the
                                  data macros hold every valid slot's
                                  content once pending write-backs are done;
                                  a store's record names a valid slot with
                                  its name; a write-back never lands in a
                                  reserved way; no load contains a store
                                  taken after it, and a port 0 load contains
                                  every older store of its name and half
load after load                   of two loads of one port, name and half
                                  that are outstanding together, the later
                                  returns every store that the earlier
                                  returns
macro slots                       tag, data and directory macros are used at
                                  most once per cycle
answered in its slot              a hit answers four cycles after the request
                                  register; a miss finds a free entry; a
                                  grant finds a replay; a load woken by its
                                  fill hits on its replay, and its slot stays
                                  valid until then; no fill or echo removes
                                  a pinned slot; a fill always finds a
                                  directory way
================================  ==========================================

Left out: invalidate-by-ASID walks, reset and sync, stores to half 1,
byte masks, the port-side response FIFOs, and progress. Rumur's liveness
pass does not end within five minutes at this size, so progress rests on
the message model and on the slot checks above. A flush with three
accesses also ran past the limit, so ``pipeline_flush`` takes two. The
counterexample of shared fills takes five accesses (a store and a load
of one name that make an own read, a store through the alias, then two
loads of the first name on one port), so ``pipeline_shared`` narrows the
loads instead of adding accesses to every configuration.

Results
-------

Runs on two threads of the project machine, with every rule below on.

=====================  ==========  ==========  ======
model                  states      rules       time
=====================  ==========  ==========  ======
messages               7,761,521   19,910,096  226 s
messages_reset         4,835,744   15,442,743  123 s
messages_victim        5,756,641   13,992,008  170 s
messages_shared          218,705      540,550    6 s
pipeline               2,677,628   10,030,078  228 s
pipeline_victim        2,018,100    7,900,558  174 s
pipeline_flush           251,516      919,664   19 s
pipeline_shared        1,647,006    6,573,924  141 s
=====================  ==========  ==========  ======

All properties hold. The message model with two stores and the pipeline
model are the nearest to the limit, and most of the message model's time
goes to the liveness pass. The first version of the models counted
5,453,836, 3,165,575 and 1,194,968 states for the message, reset and
pipeline runs. The message model grew with the second directory set and
the replay-only slots, and the pipeline model with back-to-back fills.
Before the shared fills and the load-after-load property the message and
pipeline runs counted 7,598,117 and 2,490,844 states.

``make -C model written`` turns each rule off in turn and checks that its
counterexample comes back. Every run ends in a counterexample:

====================================  =====================================================
switch set to 0                       first check that fails
====================================  =====================================================
messages REMAP_AT_PACKET              load taken after the invalidate was acknowledged
                                      returned the old translation's data
messages OLDER_NOT_HELD               load saw a younger store of its own port and name
messages STALE_FOR_WAITERS            load saw a younger store of its own port and name
messages_reset NO_PACKET_IN_SYNC      configuration acknowledgement without a packet
messages_reset READY_AFTER_SYNC       store taken before the invalidate was sent reached
                                      the L2 after its acknowledgement
messages OWN_READ                     load saw a younger store of its own port and name
messages OWN_SLOT                     load saw a younger store of its own port and name
pipeline PIN_FROM_DIRECTORY           fill removed a pinned alias
pipeline VALID_AT_COMPARE             hit on a slot invalidated after its tag read
pipeline WOKEN_UNTIL_COMPARE          load saw a store taken after it
pipeline OWN_READ                     load saw a store taken after it
pipeline ECHO_WITH_INVALIDATE         port 0 load missed an older store of its own name
                                      and half
messages_shared SHARED_FILL           later load of a port and name returned older data
                                      than an earlier one
pipeline_shared SHARED_FILL           later load of a port and name returned older data
                                      than an earlier one
====================================  =====================================================

LOST_IN_TAG_READ is not in the list. Set to 0, it gives no
counterexample in any pipeline configuration, and every run ends within
the limit:

=====================  ==========  ==========  ======
model                  states      rules       time
=====================  ==========  ==========  ======
pipeline               2,677,628   10,030,078  220 s
pipeline_victim        2,018,100    7,900,558  167 s
pipeline_flush           251,516      919,664   20 s
pipeline_shared        1,649,898    6,584,744  133 s
=====================  ==========  ==========  ======

The rule is therefore in the pipeline model but not shown by it. The race
needs a load that misses the lost copy to merge into a plain read of its
name that the L2 performed before the store, so a plain read of a name
must be outstanding while a copy of that name is visible. An invariant
that no such pair exists was run once outside the models. It held in
``pipeline`` (2,677,628 states, 229 s) and ``pipeline_shared``
(1,647,006 states, 142 s), and failed in ``pipeline_shared`` with
SHARED_FILL at 0 after 18,693 states. With shared fills the race is thus
out of reach in those two configurations. The models do not keep the
invariant, since it would end the SHARED_FILL run ahead of the
load-after-load check. The directed testbench case for the race takes six
accesses, three of them stores, which no configuration here allows.

Decisions
---------

The specification left these points open, and the models take them as
follows.

- The L2 translates a request when it receives it. A request received
  before the invalidate was sent keeps the old translation even if it is
  performed later.
- A store taken under B while the invalidate is in flight can be merged
  into the old copy and performed on the new line. The walk removes that
  copy before the acknowledgement, so the models allow it.
- A line read counts as outstanding from its allocation, so reads still
  in the miss queue are marked stale too.
- The LSU is reset with the cache, and requests outstanding at a reset
  are abandoned. Packets that the cache has taken from the channel are
  lost at a reset. A packet that the L2 has not yet transferred stays
  with the L2. The cache judges a sync answer by its state when the
  answer is transferred.
- A fill wakes its loads in its second cycle, so that their pin holds
  when the next fill reads the directory. A load that merges into the
  read in that cycle is woken one cycle later by the level rule and pins
  the same slot.
- The invalidations that a directory compare decides land one cycle
  after the compare. A fill reuses the directory way of its alias or
  directory victim, and an echo frees the way of the slot it invalidates.
- A replay keeps its entry until it has compared, and a replay that
  misses reuses that entry. A store acknowledgement uses no macro and
  frees its entry when granted.
- After the last replay of a stale or shared fill's loads, the message
  model invalidates the slot, as Interface of the L1 data cache says, and
  the pipeline model keeps it hidden until it is refilled or invalidated,
  as Bank pipeline says. No lookup can tell the two apart.
- A store write-back into a slot that was invalidated meanwhile is
  dropped. It cannot hit a reserved way, which the model checks.

Counterexamples
---------------

Each finding below was reproduced from its trace. The first eight were
found by the first version of the models and are closed by the current
specification. The next three were found by this version and are closed
by proposed rules, which the models keep on. The last is closed by the
shared-fill rule of the current specification and was reproduced in both
models with that rule off. The testbench cases use X
and Y for two virtual names of one physical line in one bank (VA[14:12]
differing) and Z for a name whose page belongs to ASID 1.

====================  =================  =============================================
switch                model              rule
====================  =================  =============================================
REMAP_AT_PACKET       messages           the L2 applies a changed translation to every
                                         request it receives after it sent the packet
OLDER_NOT_HELD        messages           a load older than a store is never held for
                                         it, and a load woken by its own fill is never
                                         held
STALE_FOR_WAITERS     messages           a stale fill installs its line for its own
                                         waiting loads only
NO_PACKET_IN_SYNC     messages_reset     the L2 sends no configuration packet while it
                                         holds an unanswered sync
READY_AFTER_SYNC      messages_reset     no LSU request is accepted before the sync
                                         answer
PIN_FROM_DIRECTORY    pipeline           the pin holds from the cycle in which the
                                         next fill can see the directory entry
VALID_AT_COMPARE      pipeline           a hit needs the valid bit of cycle 3
WOKEN_UNTIL_COMPARE   pipeline           a woken load is pending until its replay has
                                         compared
OWN_READ              messages,          proposed: a held load sends a line read of
                      pipeline           its own
OWN_SLOT              messages           proposed: a load woken by a fill compares
                                         only its recorded slot
ECHO_WITH_INVALIDATE  pipeline           proposed: an echo answers its store when its
                                         invalidation lands
SHARED_FILL           messages_shared,   a fill installs its slot for replays only
                      pipeline_shared    while another line read of its VA line is
                                         outstanding
LOST_IN_TAG_READ      pipeline           a lookup counts a store record lost at the
                                         end of its cycle 2 as lost (no counterexample,
                                         see Results)
====================  =================  =============================================

**Invalidate acknowledged behind a newer read** (REMAP_AT_PACKET). An
invalidate of ASID 1 is taken. A load of Z taken after it misses, and its
line read reaches the L2 ahead of the acknowledgement. An L2 that remaps
only on the acknowledgement answers with the old translation, the fill is
not stale and installs, and a load of Z taken after the acknowledgement
hits the old data.

- Testbench: the L2 model applies the new translation of Z to every
  request it receives after it has sent the invalidate. Send the
  invalidate, then issue a load of Z on port 0 in each of the first eight
  cycles after the packet is taken. Expected: every load of Z issued
  after the acknowledgement returns the new page's data.

**Older load made to wait for a younger store** (OLDER_NOT_HELD). Port 0
takes a load of X that misses, then a store to X that misses. The fill
installs the line without the store and wakes the load. The replayed load
finds the store awaiting its echo and not in the copy, so it waits, the
echo removes the copy, and the load reads the line again with the store's
bytes. With the remap, a load's own read can also be answered before an
older store to the old line, so a load woken by its own fill is never
held.

- Testbench: on port 0, a load of X (miss), then a store to X with new
  bytes in the next accepted cycle. The L2 answers the read before the
  store. Expected: the load returns the old bytes, the store is
  acknowledged after its echo, and a later load of X returns the new
  bytes.

**Stale fill makes a load see a younger store** (STALE_FOR_WAITERS). Port
0 takes a load of X that misses, then a store to X. A flush arrives
before the fill, the fill is stale, and under the earlier text it
installed nothing. The woken load misses again and its new read, sent
after the store, returns the store's bytes.

- Testbench: on port 0, a load of X (miss) and then a store to X. The L2
  sends a flush after it has received the read and before it answers it.
  Expected: the load returns the data from before the store, and a load
  of X on port 1 issued after the flush's acknowledgement sends a line
  read instead of hitting the stale copy.

**Late sync answer after two resets** (NO_PACKET_IN_SYNC). Two resets
fall within one sync round trip and the L2 holds both syncs. The cache
takes the first answer, which arrives after its second sync was accepted,
as its own. An invalidate that the L2 sends between the two answers is
then processed and acknowledged, although the L2 takes the second answer
as completing it, and the L2 receives an acknowledgement without a
packet. The cache drops the second answer, since none is awaited.

- Testbench: reset, let the cache send its sync, hold the answer, reset
  again for the minimum length, and let the L2 model try to send an
  invalidate before it answers the second sync. Expected: the L2 model
  sends no packet while it holds a sync, and the cache sends no request
  other than its sync before the answer to its second sync.

**Store taken after reset reaches the L2 after an invalidate completed**
(READY_AFTER_SYNC). After a reset a store to Z is taken and waits for the
sync answer. The L2 sends an invalidate of ASID 1, which the cache drops,
and completes it with the sync answer. The store then reaches the L2
after the invalidate has completed.

- Testbench: reset, delay the sync answer by 20 cycles, and offer a store
  on port 0 from the first cycle after reset. Expected: the store is not
  taken before the sync answer has been taken.

**Fill taken before the pin evicts the previous fill's line**
(PIN_FROM_DIRECTORY). Loads of X (port 1) and Y (port 0) miss. The fill
of X starts, and the fill of Y starts two cycles later, before the fill
of X has woken its load. The fill of Y removes X as its alias, and the
replay of the X load misses.

- Testbench: loads of X on port 1 and of Y on port 0 miss, and the L2
  sends both fills back to back. Expected: both loads return the line,
  and the cache sends no third line read for it.

**Hit on a slot that an echo has just invalidated** (VALID_AT_COMPARE).
A slot is invalidated in the cycle in which a port 0 load of the same
name reads its tags. Without the valid bit of cycle 3 the load hits the
old copy in its compare cycle and misses an older store's bytes.

- Testbench: on port 0, a load of X (miss and fill), then a store to X
  while the woken load has not replayed (the store does not update the
  copy). Issue a port 0 load of X in every cycle from the echo's transfer
  to ten cycles after, one run per cycle. Expected: every such load
  returns the store's bytes.

**Store updates the copy ahead of an older replay**
(WOKEN_UNTIL_COMPARE). A woken load's replay is granted in the cycle
after a store to the same half line. The store compares after the replay
took the miss-queue entry, finds no pin and updates the copy, and the
replay takes the merged half line from the merge register.

- Testbench: a load of X misses on port 0. After the fill, offer a store
  to the same half line on port 0 in each cycle from beat 1 to twelve
  cycles after, one run per cycle. Expected: the load returns the data
  without the store's bytes in every run.

**Held load sees a younger store** (OWN_READ, new). Port 0 takes a store
to X that misses, a load of X, which the echo wait holds, and a second
store to X. Both stores reach the L2 before the first echo returns. The
echo wakes the load, its replay misses and reads the line again, and the
fill, performed after the second store, gives the load the second
store's bytes. The message model also finds a path in which a fill for
another load installs X between the echo and the replay, and the second
store updates that copy before the held load hits it.

- Proposed rule for Bank pipeline (section Rules), replacing the echo
  wait: "A load that is younger than a store to the same line under the
  same name that awaits its echo and did not update the cached copy
  neither hits nor merges. It sends a line read of its own, which no
  other load merges into, and replays on its fill like any other miss.
  The L2 performs that read after the store and before any later store.
  A load woken by its own fill is never held." In Interface of the L1
  data cache (section Requests to one address or resource) the outcome
  becomes "the load neither hits nor merges unless the store updated the
  cached copy, and sends its own line read, which the L2 answers after
  the store".
- Testbench: on port 0, with X not cached, a store to X, a load of X and
  a second store to X in consecutive accepted cycles, with different
  bytes. The L2 model holds the first echo until both stores have
  arrived. Expected: the load returns the first store's bytes and not
  the second's.

**Replay hits the wrong copy of its name** (OWN_SLOT, new). A load of Z
misses and its read is outstanding when the invalidate of ASID 1 arrives,
so the read is stale. A second load of Z may not merge into a stale read
and sends its own, which the L2 translates to the new page. Both fills
install under the name Z in one set, on different physical lines, so the
directory sees no alias. The replay of the first load matches both ways,
and the way it takes holds the new page with a store taken after that
load. In the RTL the compare encodes the hit vector with OR gates, so two
hits also give a way that neither names.

- Proposed rule for Bank pipeline (section Rules), added to the pinned
  slots: "The replay of a load woken by a fill compares only the slot
  that its entry recorded."
- Testbench: the L2 model delays the fill of a load of Z on port 0 until
  it has sent an invalidate of ASID 1 and the cache has walked. Then a
  port 1 load of Z misses and its fill (new page) arrives before the
  stale fill, and a port 0 store to Z hits the new copy. Expected: the
  port 0 load returns the old page's data, without the store's bytes.

**Load hits the copy that an echo is about to invalidate**
(ECHO_WITH_INVALIDATE, new). A load of X misses and is woken. A port 0
store to X hits the pinned copy and does not update it. The store's echo
reads the directory in cycle e and compares in e+1, where its entry is
answered, but the slot is invalidated only at the end of e+2. A port 0
load of X taken after the store compares in e+2. It is no longer held,
since the store has its echo, and the slot is still valid, so it hits
the old copy without the store's bytes.

- Proposed rule for Bank pipeline (section Rules), added to the store
  echo: "The store's entry counts as awaiting its echo until the echo's
  invalidation has taken effect, one cycle after the directory compare."
- Testbench: on port 0, a load of X (miss), then a store to X while the
  woken load has not replayed. Issue a port 0 load of X in each cycle
  from the echo's transfer to eight cycles after, one run per cycle.
  Expected: every such load returns the store's bytes.

**Later load hits an older fill's copy** (SHARED_FILL). A port 0 store
to X misses, and a port 1 load of X, held by it, sends a read of its own.
A store through the alias Y follows. Once the first store has its echo, a
second port 1 load of X sends a plain read, since no load merges into an
own read. The L2 performs the own read, the store to Y and the plain read
in that order. The own read's fill installs X while the plain read is
outstanding, and a third port 1 load of X, taken after the second, hits
that copy without the bytes of the store to Y. The second load returns
them from the plain read's fill, and the echo of the store to Y removes
the copy. With the rule the own read's fill serves only the held load, so
the third load cannot hit it.

- Testbench: a port 0 store to X that misses, a port 1 load of X and a
  full port 0 store to Y. After the first echo, a port 1 load of X. The L2
  model answers the own read and holds the store to Y and the plain read.
  Issue another port 1 load of X 3 to 10 cycles after the fill's beat 0,
  one run per cycle. Expected: no load returns older data than the port 1
  load of X taken before it.
