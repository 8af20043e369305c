Design review
=============

The plan was reviewed three times by reviewers who had no part in it and
worked from the requirements and the plan alone. The first review (R1 to
R10) was of the architecture. The second (C1 to C6) read the plan for
ordering faults. The third (H, M and L rows) was of this project's own
specification, after it had settled the cases of the second. Every
finding below was fixed in the specification unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A load and beat 0 of a fill reach one bank at edge 2; with fills
       first, the load's response misses its fixed slot in the gather.
     - high
     - Slot rule: an accepted access completes in its slot; fills wait
       for slots that the bank keeps free by lowering ``req_ready``.
     - bench run ``test=fills`` (fills and full-rate loads to one bank on both ports)
   * - R2
     - A store hit plans its write-back two cycles after its read; a fill
       writes its beats in that data cycle and the store's bytes are lost.
     - high
     - The router keeps the write-back slot free; a fill chooses no victim
       in a set while a store to it is in flight; merge forward.
     - bench run ``test=hazards`` (store hit, fill to the same set, load of the same half line)
   * - R3
     - Two fills two cycles apart in one bank: the second misses the
       first's directory entry and takes its victim way again.
     - high
     - Directory written in the cycle after its read; victim way reserved
       until its valid is set.
     - bench run ``test=fills`` (back-to-back fills to one set, two names of one line back to back)
   * - R4
     - A store through one name misses while the line is cached under
       another; the two names return different data.
     - high
     - Every store is echoed with its PA; the echo invalidates other
       names' copies; the acknowledgement follows the echo.
     - bench run ``test=hazards`` (store through one name, load through the other after the acknowledgement)
   * - R5
     - A no-install fill lets its waiting load replay, miss and re-request
       without end.
     - high
     - Fills always install; loads younger than an unechoed same-name store
       wait for the echo.
     - bench run ``test=hazards`` (store stream to a line that loads read)
   * - R6
     - Reset in mid-traffic: a fill for a pre-reset miss is installed under
       an entry reused after reset.
     - high
     - Sync request after reset; packets dropped until the sync answer;
       two reset stages everywhere; minimum reset length.
     - bench runs ``test=reset`` (12 resets at the minimum length from random points, access in the first cycle after)
   * - R7
     - An invalidate by ASID is acknowledged while acknowledged stores of
       that ASID still wait behind a stalled L2 request port.
     - high
     - The acknowledgement waits for every entry queued before the
       packet to leave; the fill channel is released after the walk.
     - bench runs ``test=config`` (invalidate with ``l2_req_ready`` held low and stores queued)
   * - R8
     - About 3,250 nets cross the band's west end; a 110 um band cannot
       route them.
     - high
     - Two port buses with per-bank valids; band height from the net
       count at 55% of M4 and M6.
     - run top-groute-0: the band is nearly free; the west end overflowed and is open
   * - R9
     - The bank counts about 26,000 cells at ``MQ_DEPTH`` 16 and the top
       about 21,000 against 18,000.
     - medium
     - ``MQ_DEPTH`` set at the first synthesis; outlines sized from it.
     - first synthesis (runs bank-place-1 and top-groute-0); the top is over its plan, see the specification
   * - R10
     - No insertion delay was budgeted; far banks lose their latency
       difference on the response path, near ones can miss hold.
     - high
     - Clock latency targets, balanced bank clock pins, per-position
       budgets, hold fixed in the top.
     - closed: bank pins balanced within 8.6 ps at SS, the banks balanced by their mean register arrival, which lands within 8 ps of the top's (top-route-12); the gather took its spare register (hit latency 7); flat timing of both levels gives every position at least 32 ps of setup and 37 ps of hold at its ports (runs/top_route.rst)
   * - C1
     - Read R and store S of one line leave in that order; the L2 answers
       S's echo first and R's fill then installs data from before S.
     - high
     - The L2 performs and answers requests to one physical line in the
       order sent.
     - bench run ``test=hazards`` (read then store of one line); the L2 model keeps per-line order only
   * - C2
     - A read outstanding at an invalidate by ASID installs the old
       translation's data after the acknowledgement.
     - high
     - Outstanding reads are marked stale; a stale fill serves only its
       own waiting loads.
     - bench runs ``test=config`` (load miss outstanding across a remap and
       an invalidate; a read held across a flush, with and without a remap,
       and across an invalidate of another ASID, which must leave it alone)
   * - C3
     - Load L misses, store S to the line misses; the fill installs, the
       echo invalidates, and L's replay misses and returns S's data.
     - high
     - The filled slot is pinned until its waiting loads have replayed.
     - bench run ``test=hazards`` (load miss, then store miss, same name;
       store hit on the filled slot ahead of a waiting load's replay, in
       every bank)
   * - C4
     - A fill takes as victim the way that a store hit is about to write
       back, so the store's merged half overwrites the new line.
     - high
     - No victim in a set while a store to it is between tag read and
       write-back.
     - bench run ``test=hazards`` (store hit with a fill to the same set at 12 offsets)
   * - C5
     - After reset a new read is answered before the sync and dropped; a
       second reset lets the first sync's answer open the fill port.
     - high
     - No other L2 request before the sync answer; a sync answer is taken
       only after the own sync request was accepted.
     - bench runs ``test=reset`` (old read across a reset, second reset before the first sync answer)
   * - C6
     - A configuration packet meets a reset and is never acknowledged.
     - medium
     - A sync answer completes every configuration packet the L2 sent
       before it.
     - bench runs ``test=reset`` (configuration packet just before and during a reset)
   * - H1
     - Replay grants needed ``req_ready``, which a nearly full miss queue
       holds low; entries leave only through replays, so the bank stops.
     - high
     - Replays need no entry and no ``req_ready``; the bank lowers
       ``req_replay_want`` with ``req_ready`` when it needs its macros.
     - bench run ``test=fills`` (miss queue full) and the random runs
   * - H2
     - A bank-wide fill lock allowed 0.2 lines a clock; as worded it also
       let the next fill evict the line before its load replayed.
     - high
     - Pin on the filled slot instead of a lock.
     - bench run ``test=workload`` (0.5 lines a clock into one bank)
   * - H3
     - The echo wait covered only misses: a load after an unechoed store
       hit the fill's old data, or merged into the older read.
     - high
     - Younger loads neither hit nor merge while a same-name store awaits
       its echo; older loads are never held.
     - bench run ``test=hazards`` and the random runs
   * - H4
     - The acknowledgement could reach the L2 ahead of a pre-packet store
       still in the request chain.
     - high
     - No entry overtakes another in the chain; the top stops taking bank
       entries until the chain has emptied, then acknowledges.
     - bench runs ``test=config`` (acknowledgement behind queued stores)
   * - M1
     - The miss-queue threshold admitted three accesses more than the
       queue holds.
     - medium
     - ``req_ready`` high only with at least four free entries beyond the
       access in compare, which admits exactly as many accesses as the
       queue holds.
     - bench run ``test=fills`` (miss queue full)
   * - M2
     - A single east register capped fills at a third of a line a clock,
       and beat 1 could be missing when the bank needs it.
     - medium
     - East buffer of several entries; the L2 sends beat 1 right after
       beat 0.
     - bench run ``test=workload``; the L2 model sends beat 1 right after beat 0 and checks ``l2_fill_ready``
   * - M3
     - A stale fill made an older load re-read after a younger store and
       return its bytes.
     - medium
     - A stale fill installs its line for its own waiting loads only.
     - bench runs ``test=config``, through load data only
   * - M4
     - Replays could starve behind new requests or a blocked head request.
     - medium
     - Replays win over new requests, round-robin among banks.
     - every bench run (watchdog and no-progress stop)
   * - M5
     - A load that started to wait in the cycle of its fill was never
       woken.
     - medium
     - Waits are levels.
     - every bench run (watchdog and no-progress stop)
   * - M6
     - The fill start rule was unstated; a late start misses the fill
       latency limit.
     - medium
     - Start rule stated; worst case visible in cycle 7.
     - bench run ``test=workload`` (fill latency 5); the worst case of 7 has no directed case
   * - M7
     - East output registers clocked at the banks' latency miss the L2
       output budget.
     - medium
     - Superseded by row T1: a balanced tree, since the port budgets
       count from the mean clock arrival.
     - run top-cts-0 (the early branch failed); the balanced tree is not
       built yet
   * - M8
     - The load-after-load rule contradicted a store taken between two
       loads.
     - medium
     - Rule reworded to "a store taken between them".
     - specification text only
   * - M9
     - Ready outputs were still high in the first cycle of internal
       reset.
     - medium
     - Port handshake flops reset from the first reset stage.
     - bench runs ``test=reset`` and the four-state reset check
   * - L1
     - Lookups after reset read unwritten tag and directory words.
     - low
     - Macro outputs are used only behind valid flip-flops.
     - the four-state reset check
   * - L2
     - Handling of a sync answer that arrives when none is awaited was
       unstated.
     - low
     - Such an answer is dropped.
     - bench runs ``test=reset`` (the L2 model answers every sync)
   * - L3
     - Hold padding and band repeaters are not in the cell estimate.
     - low
     - Cells counted after placement as well as after synthesis.
     - open: cells after routing not counted yet
   * - T1
     - Early branches for the port registers (R10, M7) against budgets
       that count from the mean register arrival: an early LSU register
       loses on its inputs what it gains on its outputs; 1,416 LSU inputs
       failed after the first top clock tree.
     - high
     - Balanced tree; bank clock pins early by the bank's own insertion
       delay; port registers near the mean.
     - run top-cts-0 shows the fault; the balanced tree is open
