-- CONSTANTS

const
  WAYS: 2;
  MQ_DEPTH: 2;
  STORES: 2;             -- stores issued in one run
  PORT0_IDS: 2;
  PORT1_IDS: 1;
  L2_DEPTH: 3;           -- requests the L2 has taken and not answered
  FILL_DEPTH: 2;         -- packets the cache has taken from the channel and not handled
  PACKETS: 1;            -- configuration packets in one run
  RESETS: 0;
  SHARED_DIR_SET: 0;     -- 1 puts P and Q in one directory set of one way
  LINE_Q: 1;             -- 0: no LSU request names B

  -- Rules that closed a counterexample; 0 checks the text from before the rule
  REMAP_AT_PACKET: 1;
  OLDER_NOT_HELD: 1;
  STALE_FOR_WAITERS: 1;
  NO_PACKET_IN_SYNC: 1;
  READY_AFTER_SYNC: 1;
  SHARED_FILL: 1;        -- replay-only fill while another read of its name is outstanding

  -- Proposed rules, 0 checks the current text
  OWN_READ: 1;           -- a held load reads for itself instead of waiting for the echo
  OWN_SLOT: 1;           -- a load woken by a fill compares only the slot it recorded

-- TYPES

type
  way_t: 0..WAYS-1;
  entry_t: 0..MQ_DEPTH-1;
  entry_count_t: 0..MQ_DEPTH;
  port_t: 0..1;
  id_t: 0..1;
  store_t: 1..STORES;
  store_count_t: 0..STORES;
  l2_index_t: 0..L2_DEPTH-1;
  l2_count_t: 0..L2_DEPTH;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;
  dir_set_t: 0..1-SHARED_DIR_SET;

  -- A1 and A2 name line P under ASID 0, B names line Q under ASID 1
  name_t: enum {A1, A2, B};
  line_t: enum {P, Q};

  store_set_t: array [store_t] of boolean;

  value_t: record
    line: line_t;
    stores: store_set_t;
  end;

  slot_t: record
    valid: boolean;
    name: name_t;
    value: value_t;
    stale: boolean;        -- installed by a stale fill, hit by its own replays only
  end;

  -- one way per directory set
  directory_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
  end;

  entry_kind_t: enum {Free, Read, Merged, Store, WaitEcho, Woken, Echoed};

  entry_rec_t: record
    kind: entry_kind_t;
    port: port_t;
    id: id_t;
    name: name_t;
    sent: boolean;         -- read or store has gone to the L2
    stale: boolean;        -- read covered by a configuration packet
    own: boolean;          -- read of a held load, which no load merges into
    link: entry_t;         -- merged load: its read; waiting load: the store
    store: store_t;
    updated: boolean;      -- store merged into the copy in way
    way: way_t;            -- store: the slot it updated; woken load: its pinned slot
    old: boolean;          -- unsent when the pending packet arrived
    pin: boolean;          -- woken by a fill that installed its line in way
  end;

  sync_t: enum {Running, SyncToSend, SyncSent};

  packet_kind_t: enum {Fill, Echo, Flush, InvalidateA, InvalidateB, SyncAnswer};

  packet_t: record
    kind: packet_kind_t;
    entry: entry_t;
    value: value_t;        -- fill data, or the echo's line
    remap: boolean;        -- sync answer that completes the remapping packet
    early: boolean;        -- sync answer that arrived while no accepted sync awaited it
  end;

  request_kind_t: enum {LineRead, StoreRequest, ConfigAck, Sync};

  request_t: record
    kind: request_kind_t;
    entry: entry_t;
    line: line_t;          -- translated when the L2 receives it
    store: store_t;
  end;

  lsu_t: record
    busy: boolean;
    store: boolean;
    name: name_t;
    index: store_t;
    acked: store_set_t;    -- stores acknowledged before the load was taken, on a line it can read
    issued: store_set_t;   -- stores taken before the load, kept for its own name only
    late: boolean;         -- B only: taken after the remapping packet was completed
    earlier: array [id_t] of boolean;   -- A1 and A2: loads of its port and name taken before it
    floor: store_set_t;    -- stores that a later-answered load taken before it returned
    ceiling: store_set_t;  -- stores that every answered load taken after it returned
  end;

  store_rec_t: record
    issued: boolean;
    acked: boolean;
    name: name_t;
    late: boolean;         -- B only: taken after the L2 sent the remapping packet
    performed: boolean;
    line: line_t;
    straddle: boolean;     -- B only: taken before the cache walked the remap
  end;

-- STATE

var
  slot: array [way_t] of slot_t;
  directory: array [dir_set_t] of directory_t;
  lru: way_t;            -- kept at 0 unless both ways are valid
  entry: array [entry_t] of entry_rec_t;
  send_order: array [entry_t] of entry_t;
  send_count: entry_count_t;
  sync_state: sync_t;
  cfg_pending: boolean;
  cfg_kind: packet_kind_t;

  lsu: array [port_t] of array [id_t] of lsu_t;

  l2_queue: array [l2_index_t] of request_t;
  l2_count: l2_count_t;
  fill_queue: array [fill_index_t] of packet_t;
  fill_count: fill_count_t;
  memory: array [line_t] of store_set_t;
  map_b: line_t;
  l2_packet_busy: boolean;
  l2_packet: packet_kind_t;
  last_store: array [line_t] of store_count_t;
  packets_left: 0..PACKETS;
  resets_left: 0..RESETS;

  store: array [store_t] of store_rec_t;
  stores_issued: store_count_t;
  remap_sent: boolean;
  remap_done: boolean;   -- the L2 took the remapping packet as completed
  remap_walked: boolean; -- the cache walked it, or took the sync answer that completed it
  remapped: boolean;     -- the cache acknowledged it or took the sync answer that completed it

-- HELPERS

function LineOf(n: name_t): line_t;
begin
  if n = B then
    return map_b;
  end;
  return P;
end;

function DirSet(l: line_t): dir_set_t;
begin
  if SHARED_DIR_SET = 1 | l = P then
    return 0;
  end;
  return 1 - SHARED_DIR_SET;
end;

function Covered(kind: packet_kind_t; n: name_t): boolean;
begin
  switch kind
  case Flush:
    return true;
  case InvalidateA:
    return n != B;
  case InvalidateB:
    return n = B;
  else
    return false;
  end;
end;

function IdLimit(p: port_t): id_t;
begin
  if p = 0 then
    return PORT0_IDS - 1;
  end;
  return PORT1_IDS - 1;
end;

function FreeEntries(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for e: entry_t do
    if entry[e].kind = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function Pinned(w: way_t): boolean;
begin
  return exists e: entry_t do entry[e].kind = Woken & entry[e].pin & entry[e].way = w end;
end;

function AnyPin(): boolean;
begin
  return exists e: entry_t do entry[e].kind = Woken & entry[e].pin end;
end;

-- The bank's pin check is coarse: any pinned slot in the directory set holds the packet.
function PinInDirSet(l: line_t): boolean;
begin
  return exists w: way_t do
    slot[w].valid & Pinned(w) & DirSet(slot[w].value.line) = DirSet(l)
  end;
end;

function FillWaits(e: entry_t; l: line_t): boolean;
begin
  if STALE_FOR_WAITERS = 0 & entry[e].stale then
    return false;
  end;
  return PinInDirSet(l) | forall w: way_t do Pinned(w) end;
end;

procedure FreeEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].kind := Free;
end;

procedure Allocate(var e: entry_t);
var found: boolean;
begin
  found := false;
  for k: entry_t do
    if !found & entry[k].kind = Free then
      e := k;
      found := true;
    end;
  end;
  assert found "access taken without a free miss-queue entry";
  undefine entry[e];
  entry[e].old := false;
  entry[e].pin := false;
end;

procedure Enqueue(e: entry_t);
begin
  entry[e].sent := false;
  send_order[send_count] := e;
  send_count := send_count + 1;
end;

procedure PushRequest(kind: request_kind_t; e: entry_t);
begin
  undefine l2_queue[l2_count];
  l2_queue[l2_count].kind := kind;
  if kind = LineRead | kind = StoreRequest then
    l2_queue[l2_count].entry := e;
    l2_queue[l2_count].line := LineOf(entry[e].name);
    if kind = StoreRequest then
      l2_queue[l2_count].store := entry[e].store;
    end;
  end;
  l2_count := l2_count + 1;
end;

procedure PushPacket(kind: packet_kind_t; e: entry_t; line: line_t; remap: boolean);
begin
  undefine fill_queue[fill_count];
  fill_queue[fill_count].kind := kind;
  if kind = Fill | kind = Echo then
    fill_queue[fill_count].entry := e;
    fill_queue[fill_count].value.line := line;
    fill_queue[fill_count].value.stores := memory[line];
  end;
  if kind = SyncAnswer then
    fill_queue[fill_count].remap := remap;
    fill_queue[fill_count].early := sync_state != SyncSent;
  end;
  fill_count := fill_count + 1;
end;

procedure Invalidate(w: way_t);
var d: dir_set_t;
begin
  d := DirSet(slot[w].value.line);
  undefine directory[d];
  directory[d].valid := false;
  undefine slot[w];
  slot[w].valid := false;
  lru := 0;
  for e: entry_t do
    if entry[e].kind = Store & entry[e].updated & entry[e].way = w then
      entry[e].updated := false;
      undefine entry[e].way;
    end;
  end;
end;

procedure ClearCache();
begin
  for w: way_t do
    undefine slot[w];
    slot[w].valid := false;
  end;
  for d: dir_set_t do
    undefine directory[d];
    directory[d].valid := false;
  end;
  lru := 0;
  for e: entry_t do
    FreeEntry(e);
  end;
  undefine send_order;
  send_count := 0;
  cfg_pending := false;
  undefine cfg_kind;
end;

procedure ClearLsu(p: port_t; i: id_t);
begin
  undefine lsu[p][i];
  lsu[p][i].busy := false;
end;

-- LSU RESPONSES

procedure AnswerLoad(p: port_t; i: id_t; value: value_t);
var n: name_t;
begin
  assert lsu[p][i].busy & !lsu[p][i].store "load response that no load awaits";
  n := lsu[p][i].name;
  assert n = B | value.line = P "load returned the data of another line";
  assert n != B | !lsu[p][i].late | value.line = P
    "load taken after the invalidate was acknowledged returned the old translation's data";
  for k: store_t do
    assert !(lsu[p][i].acked[k] & store[k].line = value.line) | value.stores[k]
      "load missed a store acknowledged before it was taken";
    assert !(p = 0 & store[k].issued & store[k].name = n & !lsu[p][i].issued[k]) | !value.stores[k]
      "load saw a younger store of its own port and name";
  end;

  -- load after load: loads of one port and name outstanding together, for the names of P
  if n != B then
    for k: store_t do
      assert (!lsu[p][i].floor[k] | value.stores[k]) & (lsu[p][i].ceiling[k] | !value.stores[k])
        "later load of a port and name returned older data than an earlier one";
    end;
    for j: id_t do
      if j != i & j <= IdLimit(p) & lsu[p][j].busy & !lsu[p][j].store & lsu[p][j].name = n then
        for k: store_t do
          if lsu[p][i].earlier[j] then
            lsu[p][j].ceiling[k] := lsu[p][j].ceiling[k] & value.stores[k];
          else
            lsu[p][j].floor[k] := lsu[p][j].floor[k] | value.stores[k];
          end;
        end;
        lsu[p][j].earlier[i] := false;
      end;
    end;
  end;
  ClearLsu(p, i);
end;

procedure AnswerStore(e: entry_t);
var i: id_t;
var k: store_t;
begin
  i := entry[e].id;
  k := entry[e].store;
  assert lsu[0][i].busy & lsu[0][i].store & lsu[0][i].index = k
    "store acknowledgement that no store awaits";
  assert store[k].performed "store acknowledged before the L2 performed it";
  store[k].acked := true;
  ClearLsu(0, i);
  FreeEntry(e);
end;

-- LOOKUP

-- pinned: the replay of a load woken by a fill, whose slot is own_way
procedure Load(p: port_t; i: id_t; pinned: boolean; own_way: way_t);
var n: name_t;
var e: entry_t;
var hit: boolean;
var w: way_t;
var blocked: boolean;
var blocker: entry_t;
var merged: boolean;
begin
  n := lsu[p][i].name;

  -- echo wait: a same-name store older than the load awaits its echo and missed the copy
  blocked := false;
  for k: entry_t do
    if !blocked & entry[k].kind = Store & entry[k].name = n & !entry[k].updated
       & (OLDER_NOT_HELD = 0 | lsu[p][i].issued[entry[k].store]) then
      blocked := true;
      blocker := k;
    end;
  end;

  -- A load woken by its own fill is never held. Its read can pass an older store only
  -- when a remap sent them to different lines, and then either translation is legal.
  if OLDER_NOT_HELD = 1 & pinned then
    blocked := false;
  end;
  if blocked & OWN_READ = 0 then
    Allocate(e);
    entry[e].kind := WaitEcho;
    entry[e].link := blocker;
    entry[e].port := p;
    entry[e].id := i;
    entry[e].name := n;
    return;
  end;

  -- The held load's read goes to the L2 behind the older store and ahead of any younger one.
  if blocked then
    Allocate(e);
    entry[e].kind := Read;
    entry[e].stale := false;
    entry[e].own := true;
    Enqueue(e);
    entry[e].port := p;
    entry[e].id := i;
    entry[e].name := n;
    return;
  end;

  -- A stale slot and a newer copy under the same name can share a set.
  hit := false;
  for k: way_t do
    if slot[k].valid & slot[k].name = n & (!slot[k].stale | (pinned & own_way = k))
       & (OWN_SLOT = 0 | !pinned | own_way = k) then
      hit := true;
      w := k;
    end;
  end;
  if hit then
    if slot[1 - w].valid then
      lru := 1 - w;
    end;
    AnswerLoad(p, i, slot[w].value);
    return;
  end;
  assert !pinned "load woken by its fill missed on replay";

  merged := false;
  for k: entry_t do
    if !merged & entry[k].kind = Read & entry[k].name = n & !entry[k].own
       & !(STALE_FOR_WAITERS = 1 & entry[k].stale) then
      Allocate(e);
      entry[e].kind := Merged;
      entry[e].link := k;
      merged := true;
    end;
  end;
  if !merged then
    Allocate(e);
    entry[e].kind := Read;
    entry[e].stale := false;
    entry[e].own := false;
    Enqueue(e);
  end;
  entry[e].port := p;
  entry[e].id := i;
  entry[e].name := n;
end;

procedure StoreAccess(i: id_t);
var n: name_t;
var e: entry_t;
var k: store_t;
var older_missed: boolean;
begin
  n := lsu[0][i].name;
  k := lsu[0][i].index;
  older_missed := exists j: entry_t do
    entry[j].kind = Store & entry[j].name = n & !entry[j].updated
  end;
  Allocate(e);
  entry[e].kind := Store;
  entry[e].port := 0;
  entry[e].id := i;
  entry[e].name := n;
  entry[e].store := k;
  entry[e].updated := false;
  for w: way_t do
    if slot[w].valid & slot[w].name = n & !slot[w].stale & !Pinned(w) & !older_missed then
      slot[w].value.stores[k] := true;
      entry[e].updated := true;
      entry[e].way := w;
    end;
  end;
  Enqueue(e);
end;

-- FILL CHANNEL

procedure Wake(e: entry_t; pin: boolean; w: way_t);
begin
  for k: entry_t do
    if k = e | (entry[k].kind = Merged & entry[k].link = e) then
      entry[k].kind := Woken;
      entry[k].pin := pin;
      if pin then
        entry[k].way := w;
      end;
      undefine entry[k].link;
      undefine entry[k].stale;
      undefine entry[k].own;
      undefine entry[k].sent;
    end;
  end;
end;

procedure TakeFill(e: entry_t; value: value_t);
var w: way_t;
var d: dir_set_t;
var shared: boolean;
begin
  assert entry[e].kind = Read & entry[e].sent "fill for an entry that awaits none";
  if STALE_FOR_WAITERS = 0 & entry[e].stale then
    Wake(e, false, 0);
    return;
  end;

  -- Another read of the name can be performed after a store that this fill predates.
  shared := SHARED_FILL = 1
            & exists k: entry_t do k != e & entry[k].kind = Read & entry[k].name = entry[e].name end;

  -- victim from the flops, before the directory compare
  if !slot[0].valid then
    w := 0;
  elsif !slot[1].valid then
    w := 1;
  elsif Pinned(lru) then
    w := 1 - lru;
  else
    w := lru;
  end;
  assert !Pinned(w) "fill chose a pinned way";

  -- alias or directory victim
  d := DirSet(value.line);
  if directory[d].valid then
    assert !Pinned(directory[d].way) "fill removed a pinned slot";
    Invalidate(directory[d].way);
  end;
  if slot[w].valid then
    Invalidate(w);
  end;

  slot[w].valid := true;
  slot[w].name := entry[e].name;
  slot[w].value := value;
  slot[w].stale := entry[e].stale | shared;
  directory[d].valid := true;
  directory[d].line := value.line;
  directory[d].way := w;
  if slot[1 - w].valid then
    lru := 1 - w;
  end;
  Wake(e, true, w);
end;

procedure TakeEcho(e: entry_t; line: line_t);
var w: way_t;
var d: dir_set_t;
begin
  assert entry[e].kind = Store & entry[e].sent "echo for an entry that awaits none";
  d := DirSet(line);
  if directory[d].valid & directory[d].line = line then
    w := directory[d].way;
    assert !Pinned(w) "echo removed a pinned slot";
    if !(entry[e].updated & entry[e].way = w) then
      Invalidate(w);
    end;
  end;
  entry[e].kind := Echoed;
  undefine entry[e].sent;
  undefine entry[e].updated;
  undefine entry[e].way;
  for k: entry_t do
    if entry[k].kind = WaitEcho & entry[k].link = e then
      entry[k].kind := Woken;
      undefine entry[k].link;
    end;
  end;
end;

procedure TakeConfig(kind: packet_kind_t);
begin
  assert !cfg_pending "configuration packet before the previous one was acknowledged";
  for w: way_t do
    if slot[w].valid & Covered(kind, slot[w].name) then
      Invalidate(w);
    end;
  end;
  for e: entry_t do
    if entry[e].kind = Read & Covered(kind, entry[e].name) then
      entry[e].stale := true;
    end;
    if (entry[e].kind = Read | entry[e].kind = Store) & !entry[e].sent then
      entry[e].old := true;
    end;
  end;
  cfg_pending := true;
  cfg_kind := kind;
end;

procedure CompletePacket();
begin
  if l2_packet = InvalidateB then
    if REMAP_AT_PACKET = 0 then
      map_b := P;
    end;
    remap_done := true;
  end;
  l2_packet_busy := false;
  undefine l2_packet;
end;

-- START

ruleset resets: 0..RESETS do
  startstate "reset"
  begin
    ClearCache();
    sync_state := Running;
    for p: port_t do
      for i: id_t do
        ClearLsu(p, i);
      end;
    end;
    undefine l2_queue;
    l2_count := 0;
    undefine fill_queue;
    fill_count := 0;
    for l: line_t do
      for k: store_t do
        memory[l][k] := false;
      end;
      last_store[l] := 0;
    end;
    map_b := Q;
    l2_packet_busy := false;
    undefine l2_packet;
    packets_left := PACKETS;
    resets_left := resets;
    for k: store_t do
      undefine store[k];
      store[k].issued := false;
      store[k].acked := false;
      store[k].performed := false;
    end;
    stores_issued := 0;
    remap_sent := false;
    remap_done := false;
    remap_walked := false;
    remapped := false;
  end;
end;

-- LSU

ruleset p: port_t; i: id_t; n: name_t; is_store: boolean do
  rule "lsu request"
    i <= IdLimit(p) & !lsu[p][i].busy & FreeEntries() > 0
    & (READY_AFTER_SYNC = 0 | sync_state = Running)
    & (!is_store | (p = 0 & stores_issued < STORES))
    & (LINE_Q = 1 | n != B)
  ==>
  var k: store_t;
  begin
    lsu[p][i].busy := true;
    lsu[p][i].store := is_store;
    lsu[p][i].name := n;
    if is_store then
      stores_issued := stores_issued + 1;
      k := stores_issued;
      lsu[p][i].index := k;
      store[k].issued := true;
      store[k].name := n;
      if n = B then
        store[k].late := remap_sent;
        store[k].straddle := !remap_walked;
      end;
      StoreAccess(i);
    else
      for s: store_t do
        lsu[p][i].acked[s] := store[s].acked & (n = B | store[s].line = P);
        if !store[s].issued | store[s].name = n then
          lsu[p][i].issued[s] := store[s].issued;
        end;
      end;
      if n = B then
        lsu[p][i].late := remapped;
      else
        for j: id_t do
          lsu[p][i].earlier[j] := j != i & j <= IdLimit(p) & lsu[p][j].busy & !lsu[p][j].store
                                  & lsu[p][j].name = n;
        end;
        for k: store_t do
          lsu[p][i].floor[k] := false;
          lsu[p][i].ceiling[k] := true;
        end;
      end;
      Load(p, i, false, 0);
    end;
  end;
end;

-- REPLAYS

ruleset e: entry_t do
  rule "replay"
    entry[e].kind = Woken | entry[e].kind = Echoed
  ==>
  var p: port_t;
  var i: id_t;
  var pinned: boolean;
  var w: way_t;
  begin
    if entry[e].kind = Echoed then
      AnswerStore(e);
    else
      p := entry[e].port;
      i := entry[e].id;
      pinned := entry[e].pin;
      if pinned then
        w := entry[e].way;
      else
        w := 0;
      end;
      FreeEntry(e);
      Load(p, i, pinned, w);

      -- a stale fill's slot goes once its last woken load has replayed
      if pinned & !Pinned(w) & slot[w].valid & slot[w].stale then
        Invalidate(w);
      end;
    end;
  end;
end;

-- CACHE TO L2

rule "send miss or store"
  sync_state = Running & send_count > 0 & l2_count < L2_DEPTH
==>
var e: entry_t;
begin
  e := send_order[0];
  if entry[e].kind = Read then
    PushRequest(LineRead, e);
  else
    PushRequest(StoreRequest, e);
  end;
  entry[e].sent := true;
  entry[e].old := false;
  for k: entry_t do
    if k < send_count - 1 then
      send_order[k] := send_order[k + 1];
    end;
  end;
  send_count := send_count - 1;
  undefine send_order[send_count];
end;

rule "send configuration ack"
  sync_state = Running & cfg_pending & l2_count < L2_DEPTH
  & !(exists e: entry_t do
        (entry[e].kind = Read | entry[e].kind = Store) & !entry[e].sent & entry[e].old end)
==>
begin
  PushRequest(ConfigAck, 0);
  if cfg_kind = InvalidateB then
    remapped := true;
  end;
  cfg_pending := false;
  undefine cfg_kind;
end;

rule "send sync"
  sync_state = SyncToSend & l2_count < L2_DEPTH
==>
begin
  PushRequest(Sync, 0);
  sync_state := SyncSent;
end;

-- L2

ruleset j: l2_index_t do
  rule "l2 answers"
    j < l2_count & fill_count < FILL_DEPTH
    & (j = 0
       | ((l2_queue[j].kind = LineRead | l2_queue[j].kind = StoreRequest)
          & forall k: l2_index_t do
              k >= j
              | ((l2_queue[k].kind = LineRead | l2_queue[k].kind = StoreRequest)
                 & l2_queue[k].line != l2_queue[j].line)
            end))
  ==>
  var request: request_t;
  var line: line_t;
  var k: store_t;
  var remap: boolean;
  begin
    request := l2_queue[j];
    for m: l2_index_t do
      if m >= j & m < l2_count - 1 then
        l2_queue[m] := l2_queue[m + 1];
      end;
    end;
    l2_count := l2_count - 1;
    undefine l2_queue[l2_count];

    switch request.kind
    case LineRead:
      PushPacket(Fill, request.entry, request.line, false);
    case StoreRequest:
      line := request.line;
      k := request.store;
      assert k > last_store[line] "stores to one line reached the L2 out of order";
      assert store[k].name != B | store[k].late | !remap_done
        "store taken before the invalidate was sent reached the L2 after its acknowledgement";
      last_store[line] := k;
      memory[line][k] := true;
      store[k].performed := true;
      store[k].line := line;
      -- a store that straddled the remap may sit in the old copy, which the walk removes
      for w: way_t do
        assert !(slot[w].valid & slot[w].value.stores[k]) | slot[w].value.line = line
               | (store[k].name = B & store[k].straddle)
          "store merged into the copy of another line";
      end;
      PushPacket(Echo, request.entry, line, false);
    case ConfigAck:
      assert l2_packet_busy "configuration acknowledgement without a packet";
      CompletePacket();
    case Sync:
      remap := false;
      if l2_packet_busy then
        remap := l2_packet = InvalidateB;
        CompletePacket();
      end;
      PushPacket(SyncAnswer, 0, P, remap);
    end;
  end;
end;

ruleset kind: packet_kind_t do
  rule "l2 sends configuration packet"
    (kind = Flush | kind = InvalidateA | kind = InvalidateB)
    & !l2_packet_busy & packets_left > 0 & fill_count < FILL_DEPTH
    & (NO_PACKET_IN_SYNC = 0 | !exists m: l2_index_t do m < l2_count & l2_queue[m].kind = Sync end)
  ==>
  begin
    PushPacket(kind, 0, P, false);
    if kind = InvalidateB then
      remap_sent := true;
      if REMAP_AT_PACKET = 1 then
        map_b := P;
      end;
    end;
    l2_packet_busy := true;
    l2_packet := kind;
    packets_left := packets_left - 1;
  end;
end;

-- L2 TO CACHE

-- A packet that must wait for a pin stays in the fill buffer and holds the channel.
rule "cache takes fill-channel packet"
  fill_count > 0
  & (sync_state != Running
     | (fill_queue[0].kind = Fill
        & !FillWaits(fill_queue[0].entry, fill_queue[0].value.line))
     | (fill_queue[0].kind = Echo & !PinInDirSet(fill_queue[0].value.line))
     | ((fill_queue[0].kind = Flush | fill_queue[0].kind = InvalidateA
         | fill_queue[0].kind = InvalidateB) & !AnyPin())
     | fill_queue[0].kind = SyncAnswer)
==>
var packet: packet_t;
begin
  packet := fill_queue[0];
  for m: fill_index_t do
    if m < fill_count - 1 then
      fill_queue[m] := fill_queue[m + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];

  if sync_state != Running then
    if packet.kind = SyncAnswer & !packet.early & sync_state = SyncSent then
      sync_state := Running;
      if packet.remap then
        remapped := true;
        remap_walked := true;
      end;
    end;
  else
    switch packet.kind
    case Fill:
      TakeFill(packet.entry, packet.value);
    case Echo:
      TakeEcho(packet.entry, packet.value.line);
    case Flush, InvalidateA, InvalidateB:
      TakeConfig(packet.kind);
      if packet.kind = InvalidateB then
        remap_walked := true;
      end;
    case SyncAnswer:
      -- dropped, no sync awaited
    end;
  end;
end;

-- RESET

-- Packets that the cache has taken from the channel die with its port registers.
rule "reset"
  resets_left > 0
==>
begin
  ClearCache();
  for p: port_t do
    for i: id_t do
      ClearLsu(p, i);
    end;
  end;
  undefine fill_queue;
  fill_count := 0;
  sync_state := SyncToSend;
  resets_left := resets_left - 1;
end;

-- PROPERTIES

invariant "single copy"
  forall v: way_t do forall w: way_t do
    v = w | !slot[v].valid | !slot[w].valid | slot[v].value.line != slot[w].value.line
  end end;

invariant "directory matches slots"
  (forall d: dir_set_t do
     !directory[d].valid
     | (slot[directory[d].way].valid & slot[directory[d].way].value.line = directory[d].line
        & DirSet(directory[d].line) = d)
   end)
  & (forall w: way_t do
       !slot[w].valid
       | (directory[DirSet(slot[w].value.line)].valid
          & directory[DirSet(slot[w].value.line)].line = slot[w].value.line
          & directory[DirSet(slot[w].value.line)].way = w)
     end);

invariant "pinned slots stay"
  forall e: entry_t do
    !(entry[e].kind = Woken & entry[e].pin)
    | (slot[entry[e].way].valid & slot[entry[e].way].name = entry[e].name)
  end;

invariant "store records name a valid slot"
  forall e: entry_t do
    !(entry[e].kind = Store & entry[e].updated)
    | (slot[entry[e].way].valid & slot[entry[e].way].name = entry[e].name)
  end;

liveness "every request answered"
  forall p: port_t do forall i: id_t do !lsu[p][i].busy end end;
