-- CONSTANTS

const
  WAYS: 2;
  DIR_WAYS: 2;
  DIR_SPLIT: 1;          -- 1: way 0 is P's directory set and way 1 is Q's; 0: one set
  MQ_DEPTH: 3;
  REQUESTS: 3;           -- LSU accesses in one run, replays not counted
  STORES: 2;
  FLUSHES: 0;            -- flush packets in one run
  LOAD_PORTS: 2;         -- 1: loads use port 1 only
  LOAD_HALVES: 2;        -- 1: loads use half 0 only
  LINE_Q: 1;             -- 0: no access names B

  -- Rules that closed a counterexample; 0 checks the text from before the rule
  PIN_FROM_DIRECTORY: 1;
  VALID_AT_COMPARE: 1;
  WOKEN_UNTIL_COMPARE: 1;
  LOST_IN_TAG_READ: 1;   -- a record lost at the end of the tag read no longer holds loads back
  SHARED_FILL: 1;        -- replay-only fill while another read of its name is outstanding

  -- Proposed rules, 0 checks the current text
  OWN_READ: 1;           -- a held load reads for itself instead of waiting for the echo
  OWN_SLOT: 1;           -- a load woken by a fill compares only the slot it recorded
  ECHO_WITH_INVALIDATE: 1;   -- an echo answers its store when its invalidation lands

-- TYPES

type
  set_t: 0..1;
  way_t: 0..WAYS-1;
  dir_way_t: 0..DIR_WAYS-1;
  half_t: 0..1;
  port_t: 0..1;
  entry_t: 0..MQ_DEPTH-1;
  entry_count_t: 0..MQ_DEPTH;
  store_t: 1..STORES;
  store_count_t: 0..STORES;
  request_count_t: 0..REQUESTS;
  load_number_t: 1..REQUESTS;
  packet_choice_t: 0..MQ_DEPTH+1;        -- an entry to answer, none, or a flush

  -- A1 and A2 name line P in sets 0 and 1, B names line Q in set 0
  name_t: enum {A1, A2, B};
  line_t: enum {P, Q};

  store_set_t: array [store_t] of boolean;

  value_t: record
    line: line_t;
    stores: store_set_t;
  end;

  line_value_t: array [half_t] of value_t;

  access_kind_t: enum {NoAccess, LoadAccess, StoreAccess, ReplayAccess, AckAccess};

  access_t: record
    kind: access_kind_t;
    port: port_t;
    name: name_t;
    half: half_t;
    store: store_t;
    entry: entry_t;        -- replay: the entry it came from
    pinned: boolean;       -- replay of a load woken by its fill
    own_way: way_t;        -- the slot that fill recorded
    candidate: array [way_t] of boolean;   -- valid and tag match, read with the tags
    hit: boolean;
    way: way_t;
    update: boolean;       -- store merges into the copy
    expected: value_t;
    data: value_t;
    before: store_count_t; -- stores taken before the load
    number: load_number_t; -- load: its place among the run's accesses
    kept: array [entry_t] of boolean;   -- store records as the tag read saw them
  end;

  entry_kind_t: enum {Free, Read, Merged, WaitEcho, Store, Woken, Echoed, Replaying};

  entry_rec_t: record
    kind: entry_kind_t;
    port: port_t;
    name: name_t;
    half: half_t;
    link: entry_t;         -- merged load: its read; waiting load: the store
    store: store_t;
    updated: boolean;      -- store: merged into the slot in way
    way: way_t;            -- store: that slot; woken load: its pinned slot
    pin: boolean;          -- woken by a fill that installed its line
    stale: boolean;        -- read covered by a flush
    own: boolean;          -- read of a held load, which no load merges into
    fill: line_value_t;    -- L2 data for a line read
    before: store_count_t;
    number: load_number_t;
  end;

  dir_entry_t: record
    line: line_t;
    set: set_t;
    way: way_t;
  end;

  fill_stage_t: record
    active: boolean;
    entry: entry_t;
    set: set_t;
    way: way_t;
    line: line_t;
    name: name_t;
    stale: boolean;
    shared: boolean;       -- another read of the name is outstanding in the write cycle
    value: line_value_t;
    dir: array [dir_way_t] of dir_entry_t;   -- directory read in the first cycle
  end;

  echo_stage_t: record
    active: boolean;
    entry: entry_t;
    line: line_t;
    dir: array [dir_way_t] of dir_entry_t;
  end;

  -- invalidation decided by a directory compare, applied one cycle later
  pending_t: record
    active: boolean;
    set: set_t;
    way: way_t;
  end;

  buffer_kind_t: enum {Empty, FillPacket, EchoPacket, FlushPacket};

  merge_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    half: half_t;
    value: value_t;
  end;

  router_kind_t: enum {Idle, NewLoad, NewStore, Grant};

  -- an outstanding load and the bounds that loads of its port, name and half answered so far set
  load_rec_t: record
    live: boolean;
    port: port_t;
    name: name_t;
    half: half_t;
    floor: store_set_t;    -- returned by a load taken before it
    ceiling: store_set_t;  -- returned by every load taken after it
  end;

-- STATE

var
  valid: array [set_t] of array [way_t] of boolean;
  hidden: array [set_t] of array [way_t] of boolean;   -- stale fill, own replays only
  tag: array [set_t] of array [way_t] of name_t;
  back: array [set_t] of array [way_t] of dir_way_t;
  dir_valid: array [dir_way_t] of boolean;
  dir: array [dir_way_t] of dir_entry_t;
  lru: array [set_t] of way_t;
  reserved: array [set_t] of array [way_t] of boolean;
  data: array [set_t] of array [way_t] of line_value_t;
  merge: merge_t;
  entry: array [entry_t] of entry_rec_t;

  stage: array [0..3] of access_t;       -- request register and the three after
  fill1: fill_stage_t;                   -- fill in its second cycle
  fill2: fill_stage_t;                   -- fill in its third cycle
  echo1: echo_stage_t;                   -- echo in its compare cycle
  echo2: echo_stage_t;                   -- echo one cycle after its compare
  pending: pending_t;
  pending_free: boolean;                 -- an echo frees the slot's directory way
  pending_dir: dir_way_t;
  install_dir: pending_t;                -- directory way that the fill in fill2 takes
  buffer: buffer_kind_t;
  buffer_entry: entry_t;

  ready: boolean;                        -- req_ready
  ready_d1: boolean;                     -- the router's copy
  fill_ready: boolean;
  want: array [port_t] of boolean;       -- req_replay_want
  want_d1: array [port_t] of boolean;
  grant_d1: array [port_t] of boolean;
  grant_d2: array [port_t] of boolean;

  content: array [set_t] of array [way_t] of line_value_t;   -- what each slot must hold
  memory: array [line_t] of array [half_t] of store_set_t;  -- L2 after every queued store
  order: array [entry_t] of entry_t;     -- entries awaiting the L2, oldest first
  order_count: entry_count_t;
  requests: request_count_t;
  stores_issued: store_count_t;
  store_name: array [store_t] of name_t;
  store_half: array [store_t] of half_t;
  outstanding: request_count_t;
  flushes_left: 0..FLUSHES;
  load: array [load_number_t] of load_rec_t;

-- HELPERS

function SetOf(n: name_t): set_t;
begin
  if n = A2 then
    return 1;
  end;
  return 0;
end;

function LineOf(n: name_t): line_t;
begin
  if n = B then
    return Q;
  end;
  return P;
end;

function InDirSet(d: dir_way_t; l: line_t): boolean;
begin
  return DIR_SPLIT = 0 | (d = 0 & l = P) | (d != 0 & l = Q);
end;

function SameDirSet(l: line_t; m: line_t): boolean;
begin
  return DIR_SPLIT = 0 | l = m;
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

function MayAllocate(a: access_t): boolean;
begin
  return a.kind = LoadAccess | a.kind = StoreAccess;
end;

-- A woken load pins its slot until its replay has compared.
function Pinned(s: set_t; w: way_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].kind = Woken | (WOKEN_UNTIL_COMPARE = 1 & entry[e].kind = Replaying))
    & entry[e].pin & SetOf(entry[e].name) = s & entry[e].way = w
  end;
end;

function AnyPin(): boolean;
begin
  return exists s: set_t do exists w: way_t do Pinned(s, w) end end;
end;

-- The bank's pin check is coarse: any pinned slot in the directory set holds the packet.
function PinInDirSet(l: line_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].kind = Woken | (WOKEN_UNTIL_COMPARE = 1 & entry[e].kind = Replaying))
    & entry[e].pin & SameDirSet(LineOf(entry[e].name), l)
  end;
end;

-- A store's record as a lookup sees it, with the records its tag read saw when the
-- rule is off.
function Recorded(r: entry_rec_t; a: access_t; j: entry_t): boolean;
begin
  return r.updated | (LOST_IN_TAG_READ = 0 & a.kept[j]);
end;

function Replayable(r: entry_rec_t; p: port_t): boolean;
begin
  return (r.kind = Woken | r.kind = Echoed) & r.port = p;
end;

function StoreInFlight(): boolean;
begin
  return exists s: 0..3 do stage[s].kind = StoreAccess end;
end;

function FillWaits(): boolean;
begin
  return buffer = FillPacket & PinInDirSet(LineOf(entry[buffer_entry].name));
end;

procedure ClearAccess(var a: access_t);
begin
  undefine a;
  a.kind := NoAccess;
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
  assert found "accepted access found no miss-queue entry";
  undefine entry[e];
end;

procedure Await(e: entry_t);
begin
  order[order_count] := e;
  order_count := order_count + 1;
end;

procedure ClearRecords(s: set_t; w: way_t);
begin
  for e: entry_t do
    if entry[e].kind = Store & entry[e].updated & entry[e].way = w & SetOf(entry[e].name) = s then
      entry[e].updated := false;
      undefine entry[e].way;
    end;
  end;
end;

procedure Invalidate(s: set_t; w: way_t; free_dir: boolean);
begin
  if valid[s][w] & free_dir then
    dir_valid[back[s][w]] := false;
    undefine dir[back[s][w]];
  end;
  valid[s][w] := false;
  hidden[s][w] := false;
  undefine tag[s][w];
  undefine back[s][w];
  undefine data[s][w];
  undefine content[s][w];
  ClearRecords(s, w);
end;

procedure Respond();
begin
  assert outstanding > 0 "response that no request awaits";
  outstanding := outstanding - 1;
end;

procedure AnswerLoad(a: access_t);
var n: load_number_t;
begin
  n := a.number;
  assert load[n].live "load answered twice";
  for k: store_t do
    assert (!load[n].floor[k] | a.data.stores[k]) & (load[n].ceiling[k] | !a.data.stores[k])
      "later load of a port and name returned older data than an earlier one";
  end;
  for m: load_number_t do
    if m != n & load[m].live & load[m].port = a.port & load[m].name = a.name & load[m].half = a.half then
      for k: store_t do
        if m < n then
          load[m].ceiling[k] := load[m].ceiling[k] & a.data.stores[k];
        else
          load[m].floor[k] := load[m].floor[k] | a.data.stores[k];
        end;
      end;
    end;
  end;
  undefine load[n];
  load[n].live := false;
end;

-- START

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
      hidden[s][w] := false;
      reserved[s][w] := false;
    end;
    lru[s] := 0;
  end;
  undefine tag;
  undefine back;
  undefine data;
  undefine content;
  for d: dir_way_t do
    dir_valid[d] := false;
  end;
  undefine dir;
  undefine merge;
  merge.valid := false;
  for e: entry_t do
    FreeEntry(e);
  end;
  for s: 0..3 do
    ClearAccess(stage[s]);
  end;
  undefine fill1;
  fill1.active := false;
  undefine fill2;
  fill2.active := false;
  undefine echo1;
  echo1.active := false;
  undefine echo2;
  echo2.active := false;
  undefine pending;
  pending.active := false;
  undefine pending_free;
  undefine pending_dir;
  undefine install_dir;
  install_dir.active := false;
  buffer := Empty;
  undefine buffer_entry;
  ready := true;
  ready_d1 := false;
  fill_ready := true;
  for p: port_t do
    want[p] := false;
    want_d1[p] := false;
    grant_d1[p] := false;
    grant_d2[p] := false;
  end;
  for l: line_t do
    for h: half_t do
      for k: store_t do
        memory[l][h][k] := false;
      end;
    end;
  end;
  undefine order;
  order_count := 0;
  requests := 0;
  stores_issued := 0;
  undefine store_name;
  undefine store_half;
  outstanding := 0;
  flushes_left := FLUSHES;
  for n: load_number_t do
    undefine load[n];
    load[n].live := false;
  end;
end;

-- CLOCK

ruleset kind: router_kind_t; port: port_t; name: name_t; half: half_t;
        packet: packet_choice_t; ready_next: boolean do
  rule "clock"
    -- canonical encodings of the choices
    (kind != Idle | (port = 0 & name = A1 & half = 0))
    & (kind != Grant | (name = A1 & half = 0))
    & (kind != NewStore | (port = 0 & half = 0))
    & (kind != NewLoad | ((LOAD_PORTS = 2 | port = 1) & (LOAD_HALVES = 2 | half = 0)))
    & (kind != NewLoad & kind != NewStore | LINE_Q = 1 | name != B)

    -- router: registered ready and want, no access two cycles after a store, replay spacing
    & (kind = Idle | stage[1].kind != StoreAccess)
    & (kind != NewLoad & kind != NewStore | (ready_d1 & requests < REQUESTS))
    & (kind != NewStore | stores_issued < STORES)
    & (kind != Grant | (want_d1[port] & !grant_d1[port] & !grant_d2[port]))

    -- fill port: one packet while fill_ready, in L2 order per line
    & (packet = MQ_DEPTH
       | (packet = MQ_DEPTH + 1 & fill_ready & flushes_left > 0)
       | (packet < MQ_DEPTH & fill_ready & packet < order_count
          & forall j: entry_t do
              j >= packet | LineOf(entry[order[j]].name) != LineOf(entry[order[packet]].name)
            end))
  ==>
  var old_valid: array [set_t] of array [way_t] of boolean;
  var old_hidden: array [set_t] of array [way_t] of boolean;
  var old_tag: array [set_t] of array [way_t] of name_t;
  var old_reserved: array [set_t] of array [way_t] of boolean;
  var old_lru: array [set_t] of way_t;
  var old_entry: array [entry_t] of entry_rec_t;
  var old_dir_valid: array [dir_way_t] of boolean;
  var old_dir: array [dir_way_t] of dir_entry_t;
  var old_data: array [set_t] of array [way_t] of line_value_t;
  var old_merge: merge_t;
  var old_pinned: array [set_t] of array [way_t] of boolean;
  var old_any_pin: boolean;
  var old_pin_in_set: array [line_t] of boolean;
  var tag_uses: 0..4;
  var data_uses: 0..4;
  var dir_uses: 0..4;
  var next: array [0..3] of access_t;
  var a: access_t;
  var e: entry_t;
  var k: entry_t;
  var s: set_t;
  var w: way_t;
  var d: dir_way_t;
  var found: boolean;
  var blocked: boolean;
  var older_missed: boolean;
  var start_fill: boolean;
  var start_echo: boolean;
  var start_flush: boolean;
  var fill_set: set_t;
  var fill_way: way_t;
  var new_fill1: fill_stage_t;
  var new_echo1: echo_stage_t;
  var new_merge: merge_t;
  var new_pending: pending_t;
  var new_pending_free: boolean;
  var new_pending_dir: dir_way_t;
  var aliased: boolean;
  var sent_packet: boolean;
  var claims: 0..4;
  begin
    -- SNAPSHOT: every decision reads the flops and macros as they are in this cycle
    old_valid := valid;
    old_hidden := hidden;
    old_tag := tag;
    old_reserved := reserved;
    old_lru := lru;
    old_entry := entry;
    old_dir_valid := dir_valid;
    old_dir := dir;
    old_data := data;
    old_merge := merge;
    for t: set_t do
      for v: way_t do
        old_pinned[t][v] := Pinned(t, v);
      end;
    end;
    old_any_pin := AnyPin();
    for l: line_t do
      old_pin_in_set[l] := PinInDirSet(l);
    end;
    tag_uses := 0;
    data_uses := 0;
    dir_uses := 0;
    undefine new_merge;
    new_merge.valid := false;
    undefine new_pending;
    new_pending.active := false;
    undefine new_pending_free;
    undefine new_pending_dir;

    -- LEVEL WAITS
    -- an entry is woken in any cycle in which what it waits for is no longer outstanding
    for j: entry_t do
      if old_entry[j].kind = Merged & old_entry[old_entry[j].link].kind != Read then
        k := old_entry[j].link;
        assert (old_entry[k].kind = Woken | old_entry[k].kind = Replaying) & old_entry[k].pin
          "merged load outlived the fill of its read";
        entry[j].kind := Woken;
        entry[j].pin := true;
        entry[j].way := old_entry[k].way;
        undefine entry[j].link;
        undefine entry[j].stale;
      elsif old_entry[j].kind = WaitEcho & old_entry[old_entry[j].link].kind != Store then
        entry[j].kind := Woken;
        entry[j].pin := false;
        undefine entry[j].link;
      end;
    end;

    -- STAGE 3: RESPONSE AND STORE WRITE-BACK
    a := stage[3];
    if a.kind = LoadAccess | a.kind = ReplayAccess then
      if a.hit then
        assert a.data.line = a.expected.line & a.data.stores = a.expected.stores
          "load returned other data than its slot holds";
        for j: store_t do
          assert j <= a.before | !a.data.stores[j] "load saw a store taken after it";
          assert j > a.before | a.port != 0 | store_name[j] != a.name | store_half[j] != a.half
                 | a.data.stores[j]
            "port 0 load missed an older store of its own name and half";
        end;
        AnswerLoad(a);
        Respond();
      end;
    elsif a.kind = AckAccess then
      Respond();
    elsif a.kind = StoreAccess & a.update then
      data_uses := data_uses + 1;
      s := SetOf(a.name);
      assert !old_reserved[s][a.way] "store write-back into a way reserved by a fill";
      assert old_merge.valid & old_merge.set = s & old_merge.way = a.way & old_merge.half = a.half
        "store write-back without its merged half line";
      if valid[s][a.way] then
        data[s][a.way][a.half] := old_merge.value;
      end;
    end;

    -- STAGE 2: DATA OUT, MERGE REGISTER
    a := stage[2];
    if (a.kind = LoadAccess | a.kind = ReplayAccess | a.kind = StoreAccess) & a.hit then
      s := SetOf(a.name);
      if old_merge.valid & old_merge.set = s & old_merge.way = a.way & old_merge.half = a.half then
        a.data := old_merge.value;
      end;
      if a.kind = StoreAccess & a.update then
        a.data.stores[a.store] := true;
        new_merge.valid := true;
        new_merge.set := s;
        new_merge.way := a.way;
        new_merge.half := a.half;
        new_merge.value := a.data;
      end;
    end;
    next[3] := a;

    -- STAGE 1: COMPARE, DATA ADDRESS, MISS QUEUE
    a := stage[1];
    if a.kind = LoadAccess | a.kind = ReplayAccess | a.kind = StoreAccess then
      s := SetOf(a.name);
      a.hit := false;
      for v: way_t do
        if a.candidate[v] & (VALID_AT_COMPARE = 0 | old_valid[s][v]) then
          a.hit := true;
          a.way := v;
        end;
      end;

      -- echo wait: an older same-name store awaits its echo and missed the copy
      blocked := false;
      if a.kind != StoreAccess & !a.pinned then
        for j: entry_t do
          if old_entry[j].kind = Store & old_entry[j].name = a.name & !Recorded(old_entry[j], a, j)
             & old_entry[j].store <= a.before then
            blocked := true;
            k := j;
          end;
        end;
      end;
      if blocked then
        a.hit := false;
      end;
      assert !a.pinned | a.hit "load woken by its fill missed on replay";

      if a.hit then
        assert old_valid[s][a.way] "hit on a slot invalidated after its tag read";
        data_uses := data_uses + 1;
        a.data := old_data[s][a.way][a.half];
        lru[s] := 1 - a.way;
      end;

      if a.kind = ReplayAccess then
        e := a.entry;
        if a.hit then
          FreeEntry(e);
        end;
      end;

      if a.kind = StoreAccess then
        older_missed := exists j: entry_t do
          old_entry[j].kind = Store & old_entry[j].name = a.name & !Recorded(old_entry[j], a, j)
        end;
        a.update := a.hit & !old_pinned[s][a.way] & !older_missed
                    & !(pending.active & pending.set = s & pending.way = a.way);
        Allocate(e);
        entry[e].kind := Store;
        entry[e].port := 0;
        entry[e].name := a.name;
        entry[e].half := a.half;
        entry[e].store := a.store;
        entry[e].updated := a.update;
        entry[e].pin := false;
        if a.update then
          entry[e].way := a.way;
          content[s][a.way][a.half].stores[a.store] := true;
        end;
        memory[LineOf(a.name)][a.half][a.store] := true;
        Await(e);
      elsif !a.hit then
        if a.kind = LoadAccess then
          Allocate(e);
        end;
        undefine entry[e];
        entry[e].port := a.port;
        entry[e].name := a.name;
        entry[e].half := a.half;
        entry[e].before := a.before;
        entry[e].number := a.number;
        entry[e].pin := false;
        if blocked & OWN_READ = 0 then
          entry[e].kind := WaitEcho;
          entry[e].link := k;
        else
          found := false;
          if !blocked then
            for j: entry_t do
              if !found & old_entry[j].kind = Read & old_entry[j].name = a.name
                 & !old_entry[j].stale & !old_entry[j].own then
                found := true;
                k := j;
              end;
            end;
          end;
          if found then
            entry[e].kind := Merged;
            entry[e].link := k;
          else
            entry[e].kind := Read;
            entry[e].stale := false;
            entry[e].own := blocked;
            for h: half_t do
              entry[e].fill[h].line := LineOf(a.name);
              entry[e].fill[h].stores := memory[LineOf(a.name)][h];
            end;
            Await(e);
          end;
        end;
      end;
    end;
    undefine a.kept;
    next[2] := a;

    -- STAGE 0: TAG AND VALID READ
    a := stage[0];
    if a.kind = LoadAccess | a.kind = ReplayAccess | a.kind = StoreAccess then
      tag_uses := tag_uses + 1;
      s := SetOf(a.name);
      for v: way_t do
        a.candidate[v] := old_valid[s][v] & old_tag[s][v] = a.name
                          & (!old_hidden[s][v] | (a.pinned & a.own_way = v))
                          & (OWN_SLOT = 0 | !a.pinned | a.own_way = v);
        if a.candidate[v] & a.kind != StoreAccess then
          a.expected := content[s][v][a.half];
        end;
      end;
      if LOST_IN_TAG_READ = 0 then
        for j: entry_t do
          a.kept[j] := old_entry[j].kind = Store & old_entry[j].updated;
        end;
      end;
    end;
    next[1] := a;

    -- PENDING INVALIDATION, one cycle after its directory compare
    -- A fill reuses the directory way of its alias or directory victim.
    if pending.active then
      if valid[pending.set][pending.way] then
        Invalidate(pending.set, pending.way, false);
      end;
      if pending_free then
        dir_valid[pending_dir] := false;
        undefine dir[pending_dir];
      end;
    end;
    if install_dir.active then
      dir_valid[install_dir.way] := true;
    end;
    undefine install_dir;
    install_dir.active := false;

    -- PACKET START, DECIDED ON THIS CYCLE'S FLOPS
    start_fill := buffer = FillPacket & !ready & stage[0].kind = NoAccess & kind = Idle
                  & !StoreInFlight() & !fill1.active;
    start_echo := buffer = EchoPacket & !StoreInFlight() & !fill1.active;
    if buffer = FillPacket | buffer = EchoPacket then
      start_fill := start_fill & !old_pin_in_set[LineOf(old_entry[buffer_entry].name)];
      start_echo := start_echo & !old_pin_in_set[LineOf(old_entry[buffer_entry].name)];
    end;
    start_flush := buffer = FlushPacket & !StoreInFlight() & !fill1.active & !fill2.active
                   & !echo1.active & !echo2.active & !pending.active & !old_any_pin;
    if start_fill then
      e := buffer_entry;
      assert old_entry[e].kind = Read "fill for an entry that awaits none";
      fill_set := SetOf(old_entry[e].name);
      found := false;
      for v: way_t do
        if !found & !old_valid[fill_set][v] & !old_reserved[fill_set][v] then
          found := true;
          fill_way := v;
        end;
      end;
      for v: way_t do
        w := (old_lru[fill_set] + v) % WAYS;
        if !found & !old_reserved[fill_set][w] & !old_pinned[fill_set][w] then
          found := true;
          fill_way := w;
        end;
      end;
      start_fill := found;
    end;

    -- FILL, THIRD CYCLE: TAG, BEAT 1, VALID
    if fill2.active then
      s := fill2.set;
      w := fill2.way;
      tag_uses := tag_uses + 1;
      data_uses := data_uses + 1;
      tag[s][w] := fill2.name;
      data[s][w][1] := fill2.value[1];
      valid[s][w] := true;
      hidden[s][w] := fill2.stale | fill2.shared;
      reserved[s][w] := false;
      content[s][w] := fill2.value;
      lru[s] := 1 - w;
      if PIN_FROM_DIRECTORY = 0 then
        e := fill2.entry;
        for j: entry_t do
          if j = e | (old_entry[j].kind = Merged & old_entry[j].link = e) then
            entry[j].kind := Woken;
            entry[j].pin := true;
            entry[j].way := w;
            undefine entry[j].link;
            undefine entry[j].fill;
            undefine entry[j].stale;
            undefine entry[j].own;
          end;
        end;
      end;
    end;

    -- FILL, SECOND CYCLE: DIRECTORY COMPARE AND WRITE, BEAT 0
    if fill1.active then
      s := fill1.set;
      w := fill1.way;
      dir_uses := dir_uses + 1;
      data_uses := data_uses + 1;
      aliased := false;
      for v: dir_way_t do
        if !aliased & InDirSet(v, fill1.line) & old_dir_valid[v] & fill1.dir[v].line = fill1.line then
          aliased := true;
          d := v;
        end;
      end;

      -- shared fill, counting the read that the compare stage allocated in the start cycle
      fill1.shared := SHARED_FILL = 1
                      & exists j: entry_t do
                          j != fill1.entry & old_entry[j].kind = Read & old_entry[j].name = fill1.name
                        end;

      if aliased then
        assert !old_pinned[fill1.dir[d].set][fill1.dir[d].way] "fill removed a pinned alias";
        new_pending.active := true;
        new_pending.set := fill1.dir[d].set;
        new_pending.way := fill1.dir[d].way;
        new_pending_free := false;
      else
        found := false;
        for v: dir_way_t do
          if !found & InDirSet(v, fill1.line) & !old_dir_valid[v] then
            found := true;
            d := v;
          end;
        end;
        if !found then
          for v: dir_way_t do
            if !found & InDirSet(v, fill1.line) & !old_reserved[fill1.dir[v].set][fill1.dir[v].way]
               & !old_pinned[fill1.dir[v].set][fill1.dir[v].way] then
              found := true;
              d := v;
            end;
          end;
          assert found "no directory way can be taken";
          new_pending.active := true;
          new_pending.set := fill1.dir[d].set;
          new_pending.way := fill1.dir[d].way;
          new_pending_free := false;
        end;
      end;
      dir[d].line := fill1.line;
      dir[d].set := s;
      dir[d].way := w;
      back[s][w] := d;
      data[s][w][0] := fill1.value[0];

      -- the directory valid bit follows one cycle after the compare
      install_dir.active := true;
      install_dir.way := d;

      -- the fill's loads are woken so that their pin holds when the next fill reads the directory
      if PIN_FROM_DIRECTORY = 1 then
        e := fill1.entry;
        for j: entry_t do
          if j = e | (old_entry[j].kind = Merged & old_entry[j].link = e) then
            entry[j].kind := Woken;
            entry[j].pin := true;
            entry[j].way := w;
            undefine entry[j].link;
            undefine entry[j].fill;
            undefine entry[j].stale;
            undefine entry[j].own;
          end;
        end;
      end;
    end;

    -- ECHO, COMPARE CYCLE
    if echo1.active then
      e := echo1.entry;
      for v: dir_way_t do
        if old_dir_valid[v] & echo1.dir[v].line = echo1.line then
          s := echo1.dir[v].set;
          w := echo1.dir[v].way;
          assert !old_pinned[s][w] "echo removed a pinned slot";
          if !(old_entry[e].updated & old_entry[e].way = w & SetOf(old_entry[e].name) = s) then
            new_pending.active := true;
            new_pending.set := s;
            new_pending.way := w;
            new_pending_free := true;
            new_pending_dir := v;
          end;
        end;
      end;
      if ECHO_WITH_INVALIDATE = 0 then
        entry[e].kind := Echoed;
        undefine entry[e].updated;
        undefine entry[e].way;
      end;
    end;

    -- ECHO, ONE CYCLE AFTER THE COMPARE
    if echo2.active then
      e := echo2.entry;
      entry[e].kind := Echoed;
      undefine entry[e].updated;
      undefine entry[e].way;
    end;

    -- PACKET START
    undefine new_fill1;
    new_fill1.active := false;
    undefine new_echo1;
    new_echo1.active := false;
    if start_fill then
      dir_uses := dir_uses + 1;
      if valid[fill_set][fill_way] then
        Invalidate(fill_set, fill_way, true);
      end;
      reserved[fill_set][fill_way] := true;
      new_fill1.active := true;
      new_fill1.entry := buffer_entry;
      new_fill1.set := fill_set;
      new_fill1.way := fill_way;
      new_fill1.line := LineOf(old_entry[buffer_entry].name);
      new_fill1.name := old_entry[buffer_entry].name;
      new_fill1.stale := old_entry[buffer_entry].stale;
      new_fill1.value := old_entry[buffer_entry].fill;
      new_fill1.dir := old_dir;
      buffer := Empty;
      undefine buffer_entry;
    elsif start_echo then
      e := buffer_entry;
      assert old_entry[e].kind = Store "echo for an entry that awaits none";
      dir_uses := dir_uses + 1;
      new_echo1.active := true;
      new_echo1.entry := e;
      new_echo1.line := LineOf(old_entry[e].name);
      new_echo1.dir := old_dir;
      buffer := Empty;
      undefine buffer_entry;
    elsif start_flush then
      for t: set_t do
        for v: way_t do
          if valid[t][v] then
            Invalidate(t, v, true);
          end;
        end;
      end;
      for v: dir_way_t do
        dir_valid[v] := false;
      end;
      undefine dir;
      buffer := Empty;
    end;

    -- MACRO SLOTS
    assert tag_uses <= 1 "two uses of the tag macros in one cycle";
    assert data_uses <= 1 "two uses of the data macros in one cycle";
    assert dir_uses <= 1 "two uses of the directory macros in one cycle";

    -- NEW ACCESS FROM THE ROUTER
    ClearAccess(a);
    switch kind
    case NewLoad:
      a.kind := LoadAccess;
      a.port := port;
      a.name := name;
      a.half := half;
      a.pinned := false;
      a.before := stores_issued;
      requests := requests + 1;
      outstanding := outstanding + 1;
      a.number := requests;
      load[requests].live := true;
      load[requests].port := port;
      load[requests].name := name;
      load[requests].half := half;
      for k: store_t do
        load[requests].floor[k] := false;
        load[requests].ceiling[k] := true;
      end;
    case NewStore:
      a.kind := StoreAccess;
      a.port := 0;
      a.name := name;
      a.half := half;
      a.pinned := false;
      stores_issued := stores_issued + 1;
      a.store := stores_issued;
      store_name[stores_issued] := name;
      store_half[stores_issued] := half;
      requests := requests + 1;
      outstanding := outstanding + 1;
    case Grant:
      found := false;
      for j: entry_t do
        if !found & Replayable(old_entry[j], port) then
          found := true;
          k := j;
        end;
      end;
      assert found "replay grant found no replay waiting";
      a.port := port;
      if old_entry[k].kind = Echoed then
        a.kind := AckAccess;
        a.store := old_entry[k].store;
        FreeEntry(k);
      else
        -- the entry stays until the replay has compared
        a.kind := ReplayAccess;
        a.entry := k;
        a.name := old_entry[k].name;
        a.half := old_entry[k].half;
        a.pinned := old_entry[k].pin;
        if a.pinned then
          a.own_way := old_entry[k].way;
        end;
        a.before := old_entry[k].before;
        a.number := old_entry[k].number;
        entry[k].kind := Replaying;
      end;
    end;
    next[0] := a;

    -- FILL PORT
    sent_packet := false;
    if packet < MQ_DEPTH then
      e := order[packet];
      for j: entry_t do
        if j >= packet & j < order_count - 1 then
          order[j] := order[j + 1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
      assert buffer = Empty "fill-channel packet while the fill buffer is full";
      if entry[e].kind = Read then
        buffer := FillPacket;
      else
        buffer := EchoPacket;
      end;
      buffer_entry := e;
      sent_packet := true;
    elsif packet = MQ_DEPTH + 1 then
      assert buffer = Empty "fill-channel packet while the fill buffer is full";
      buffer := FlushPacket;
      flushes_left := flushes_left - 1;
      sent_packet := true;

      -- every outstanding read is stale, its fill serves only its own loads
      for j: entry_t do
        if entry[j].kind = Read then
          entry[j].stale := true;
        end;
      end;
    end;

    -- PIPELINE ADVANCE
    for j: 0..3 do
      stage[j] := next[j];
    end;
    merge := new_merge;
    if fill1.active then
      fill2 := fill1;
    else
      undefine fill2;
      fill2.active := false;
    end;
    fill1 := new_fill1;
    if echo1.active & ECHO_WITH_INVALIDATE = 1 then
      echo2 := echo1;
      undefine echo2.line;
      undefine echo2.dir;
    else
      undefine echo2;
      echo2.active := false;
    end;
    echo1 := new_echo1;
    pending := new_pending;
    undefine pending_free;
    undefine pending_dir;
    if pending.active then
      pending_free := new_pending_free;
      if pending_free then
        pending_dir := new_pending_dir;
      end;
    end;

    -- FLOPS
    -- Ready and want fall when beat 0 arrives and stay low until the fill starts; want
    -- rises one cycle after ready. A fill held by a pin keeps both high.
    ready_d1 := ready;
    claims := 0;
    for j: 0..1 do
      if MayAllocate(stage[j]) then
        claims := claims + 1;
      end;
    end;
    if ready then
      claims := claims + 1;
    end;
    if ready_next then
      claims := claims + 1;
    end;
    ready := ready_next & FreeEntries() >= claims & !(buffer = FillPacket & !FillWaits());

    for p: port_t do
      grant_d2[p] := grant_d1[p];
      grant_d1[p] := kind = Grant & port = p;
      want_d1[p] := want[p];
      want[p] := (exists j: entry_t do Replayable(entry[j], p) end)
                 & !(buffer = FillPacket & !FillWaits()) & !start_fill;
    end;

    fill_ready := buffer = Empty & !sent_packet;
  end;
end;

-- PROPERTIES

invariant "single copy"
  forall s: set_t do forall w: way_t do forall t: set_t do forall v: way_t do
    (s = t & w = v) | !valid[s][w] | !valid[t][v] | LineOf(tag[s][w]) != LineOf(tag[t][v])
  end end end end;

invariant "directory matches slots"
  forall s: set_t do forall w: way_t do
    !valid[s][w]
    | (pending.active & pending.set = s & pending.way = w)
    | (dir[back[s][w]].set = s & dir[back[s][w]].way = w
       & dir[back[s][w]].line = LineOf(tag[s][w])
       & (dir_valid[back[s][w]] | (install_dir.active & install_dir.way = back[s][w])))
  end end;

invariant "macros hold the slot's content"
  forall s: set_t do forall w: way_t do forall h: half_t do
    !valid[s][w]
    | (data[s][w][h].line = content[s][w][h].line & data[s][w][h].stores = content[s][w][h].stores)
    | exists j: 2..3 do
        stage[j].kind = StoreAccess & stage[j].update & SetOf(stage[j].name) = s
        & stage[j].way = w & stage[j].half = h
      end
  end end end;

invariant "store records name the slot they updated"
  forall e: entry_t do
    !(entry[e].kind = Store & entry[e].updated)
    | (valid[SetOf(entry[e].name)][entry[e].way] & tag[SetOf(entry[e].name)][entry[e].way] = entry[e].name)
    | exists j: 1..3 do stage[j].kind = StoreAccess & stage[j].store = entry[e].store end
  end;

invariant "pinned slots stay"
  forall e: entry_t do
    !((entry[e].kind = Woken | entry[e].kind = Replaying) & entry[e].pin)
    | (fill2.active & SetOf(entry[e].name) = fill2.set & entry[e].way = fill2.way)
    | (valid[SetOf(entry[e].name)][entry[e].way] & tag[SetOf(entry[e].name)][entry[e].way] = entry[e].name)
  end;
