// Miss queue of a bank: load misses and write-through stores until the L2 answers them and they replay.
module miss_queue
  import l1d_pkg::*;
#(
  parameter int MQ_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // REQUEST REGISTER (CYCLE 2)
  input  logic                     lookup_valid,
  input  logic                     lookup_replay,
  input  logic [ENTRY_W-1:0]       lookup_entry,
  input  logic [SET_W-1:0]         lookup_set,
  input  logic [TAG_W-1:0]         lookup_tag,
  input  logic [ASID_W-1:0]        lookup_asid,
  output logic [TAG_W-1:0]         replay_tag,
  output logic [ASID_W-1:0]        replay_asid,
  output logic [ID_W-1:0]          replay_id,

  // REPLAY CANDIDATES
  output logic [1:0][ENTRY_W-1:0]  candidate_entry,
  output logic [1:0][SET_W-1:0]    candidate_set,
  output logic [1:0]               candidate_half,
  output logic [1:0]               candidate_ack,
  output logic [1:0]               replay_pending,

  // COMPARE STAGE (CYCLE 3)
  input  logic                     compare_valid,
  input  logic                     compare_replay,
  input  logic                     compare_port,
  input  logic                     compare_store,
  input  logic                     compare_ack,
  input  logic [SET_W-1:0]         compare_set,
  input  logic                     compare_half,
  input  logic [TAG_W-1:0]         compare_tag,
  input  logic [ASID_W-1:0]        compare_asid,
  input  logic [ID_W-1:0]          compare_id,
  input  logic                     hit,
  input  logic [1:0]               hit_way,
  output logic                     respond,
  output logic                     update,

  // STORE DATA (CYCLE 4)
  input  logic [DATA_W-1:0]        store_wdata,
  input  logic [MASK_W-1:0]        store_wmask,

  // FILLS AND ECHOES
  input  logic [ENTRY_W-1:0]       packet_entry,
  input  logic [SET_W-1:0]         packet_dir_set,
  output logic [VA_LINE_W-1:0]     fill_line,
  output logic [ASID_W-1:0]        fill_asid,
  input  logic                     fill_global,
  output logic                     fill_stale,
  output logic                     fill_shared,
  input  logic                     echo_dir,
  output logic                     echo_keep,
  output logic [SET_W-1:0]         echo_keep_set,
  output logic [1:0]               echo_keep_way,

  // CONFIGURATION PACKETS
  input  logic                     config_arrive,
  input  logic                     config_flush,
  input  logic [ASID_W-1:0]        config_asid,

  // SLOT INVALIDATIONS
  input  logic                     fill_write,
  input  logic [SET_W-1:0]         fill_set,
  input  logic [1:0]               fill_way,
  input  logic                     dir_invalidate,
  input  logic [SET_W-1:0]         dir_invalidate_set,
  input  logic [1:0]               dir_invalidate_way,
  input  logic                     walk_compare,
  input  logic [SET_W-1:0]         walk_compare_set,
  input  logic [3:0]               walk_match,
  input  logic                     flush_go,

  // PINNED SLOTS
  output logic                     any_pin,
  output logic                     pin_dir_match,
  output logic [3:0]               victim_pinned,
  output logic                     own_pinned,
  output logic [1:0]               own_pin_way,

  // STATUS
  output logic [ENTRY_W-1:0]       free_count,

  // L2 REQUESTS
  output logic                     mreq_valid,
  input  logic                     mreq_ready,
  output logic                     mreq_store,
  output logic [ENTRY_W-1:0]       mreq_entry,
  output logic [ASID_W-1:0]        mreq_asid,
  output logic [VA_LINE_W:0]       mreq_addr,
  output logic [DATA_W-1:0]        mreq_wdata,
  output logic [MASK_W-1:0]        mreq_wmask,
  output logic                     mreq_drained
);

  localparam int INDEX_W = $clog2(MQ_DEPTH);

  function automatic logic [ENTRY_W-1:0] lowest(input logic [MQ_DEPTH-1:0] vector);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int entry = MQ_DEPTH - 1; entry >= 0; entry--) begin
      if (vector[entry]) begin
        index = ENTRY_W'(entry);
      end
    end
    return index;
  endfunction

  // NARROW INDEXES
  logic [INDEX_W-1:0] lookup_index;
  logic [INDEX_W-1:0] packet_index;

  assign lookup_index = lookup_entry[INDEX_W-1:0];
  assign packet_index = packet_entry[INDEX_W-1:0];

  // ENTRY STATE
  // Kinds: a line read (sends, load), a load merged into another entry's
  // read, a store (sends). A store's slot is the copy it updated; a load's
  // slot is the one its fill installed, pinned while the load is woken by
  // that fill.
  logic [MQ_DEPTH-1:0]      valid;
  logic [MQ_DEPTH-1:0]      answered;         // fill or echo arrived
  logic [MQ_DEPTH-1:0]      woken;            // replay wanted
  logic [MQ_DEPTH-1:0]      waiting;          // still waiting on its target
  logic [MQ_DEPTH-1:0]      fill_woken;       // woken by a fill, pins its slot
  logic [MQ_DEPTH-1:0]      stale;            // read covered by a configuration packet
  logic [MQ_DEPTH-1:0]      updated;          // store updated the cached copy in its slot
  logic [MQ_DEPTH-1:0]      own;              // read of a held load, never merged into
  logic [MQ_DEPTH-1:0]      queued;           // in the send order
  logic [MQ_DEPTH-1:0]      before_config;    // queued when the last configuration packet arrived
  logic [MQ_DEPTH-1:0]      slot_lost;        // slot invalidated or refilled at this edge

  logic [MQ_DEPTH-1:0]      is_store;
  logic [MQ_DEPTH-1:0]      sends;
  logic [MQ_DEPTH-1:0]      port;
  logic [MQ_DEPTH-1:0]      half;
  logic [ENTRY_W-1:0]       target     [MQ_DEPTH];
  logic [SET_W-1:0]         slot_set   [MQ_DEPTH];
  logic [1:0]               slot_way   [MQ_DEPTH];
  logic [SET_W-1:0]         pin_dir    [MQ_DEPTH];   // directory set of the pinned line
  logic [MQ_DEPTH-1:0]      older      [MQ_DEPTH];   // stores allocated before this load
  logic [VA_LINE_W-1:0]     line       [MQ_DEPTH];
  logic [ASID_W-1:0]        asid       [MQ_DEPTH];
  logic [ID_W-1:0]          id         [MQ_DEPTH];
  logic [DATA_W-1:0]        wdata      [MQ_DEPTH];
  logic [MASK_W-1:0]        wmask      [MQ_DEPTH];

  // LOOKUP AGAINST THE QUEUE (CYCLE 2)
  logic [VA_LINE_W-1:0]  lookup_line;
  logic [MQ_DEPTH-1:0]   same_name;
  logic [MQ_DEPTH-1:0]   read_match;
  logic [MQ_DEPTH-1:0]   store_match;
  logic [MQ_DEPTH-1:0]   block_match;
  logic [MQ_DEPTH-1:0]   replay_match;
  logic [MQ_DEPTH-1:0]   pinned_in_set;
  logic [MQ_DEPTH-1:0]   free_entries;
  logic                  same_as_compare;

  assign lookup_line = {lookup_tag, lookup_set};

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_match
    assign same_name[entry]     = (line[entry] == lookup_line) & (asid[entry] == lookup_asid);
    assign pinned_in_set[entry] = fill_woken[entry] & (slot_set[entry] == lookup_set);
  end

  assign read_match   = valid & sends & ~is_store & ~answered & ~stale & ~own & same_name;

  // A store is still unanswered here in its echo's compare cycle, so a load
  // that compares while the echo's invalidation lands is held. The hit sees
  // the invalidations that land at the end of this cycle, so a store whose
  // slot is lost at that edge no longer counts as having updated it.
  assign store_match  = valid & is_store & ~answered & same_name;
  assign block_match  = store_match & ~(updated & ~slot_lost);
  assign replay_match = block_match & older[lookup_index];

  assign same_as_compare = (lookup_line == {compare_tag, compare_set}) & (lookup_asid == compare_asid);

  // A replay keeps its own entry. A new access takes a free one, other than
  // the entry that the access in cycle 3 may still take.
  logic [ENTRY_W-1:0] alloc_index;
  logic [INDEX_W-1:0] alloc_slot;

  assign alloc_slot = alloc_index[INDEX_W-1:0];

  always_comb begin
    free_entries = ~valid;
    if (compare_valid) begin
      free_entries[alloc_slot] = 1'b0;
    end
  end

  // COMPARE STAGE REGISTERS
  logic                  merge_found;
  logic [ENTRY_W-1:0]    merge_target;
  logic                  block_found;
  logic                  replay_block;
  logic                  replay_pinned;
  logic [MQ_DEPTH-1:0]   older_stores;
  logic [MQ_DEPTH-1:0]   pinned_ways_entry;
  logic                  same_as_previous;

  always_ff @(posedge clk) begin
    merge_found       <= |read_match;
    merge_target      <= lowest(read_match);
    block_found       <= |block_match;
    replay_block      <= |replay_match;
    replay_pinned     <= own_pinned;
    older_stores      <= store_match;
    pinned_ways_entry <= pinned_in_set;
    same_as_previous  <= same_as_compare;
    alloc_index       <= lookup_replay ? lookup_entry : lowest(free_entries);
  end

  // ALLOCATION (CYCLE 3)
  // The access one cycle ahead allocated at the end of this access's cycle 2,
  // after the queue was searched, so it is matched here from its registers.
  logic                  previous_read;
  logic                  previous_own;
  logic                  previous_store;
  logic                  previous_updated;
  logic [ENTRY_W-1:0]    previous_index;
  logic                  load;
  logic                  previous_store_match;
  logic                  previous_read_match;
  logic                  pinned_hit;
  logic                  older_unechoed;
  logic                  hit_invalidated;
  logic                  block;
  logic                  merge;
  logic                  alloc_store;
  logic                  alloc_merge;
  logic                  alloc_read;
  logic                  allocate;
  logic                  renew;
  logic [ENTRY_W-1:0]    alloc_target;
  logic [MQ_DEPTH-1:0]   answering;
  logic [MQ_DEPTH-1:0]   answered_now;
  logic                  target_answered;
  logic [MQ_DEPTH-1:0]   pinned_way_match;
  logic [INDEX_W-1:0]    target_index;

  assign load                 = compare_valid & !compare_store & !compare_ack;
  assign previous_store_match = same_as_previous & previous_store;
  assign previous_read_match  = same_as_previous & previous_read & !previous_own;

  // A held load sends a read of its own. It enters the send order after
  // the store that holds it, so the L2 answers it with that store's bytes
  // and without those of any later store. A replayed load is held only by
  // the stores older than it, which the access one cycle ahead never is,
  // and never when its own fill woke it.
  assign older_unechoed = block_found | (previous_store_match & !previous_updated);
  assign block          = load & (compare_replay ? (replay_block & !replay_pinned) : older_unechoed);
  assign merge          = merge_found | previous_read_match;

  assign alloc_store = compare_valid & compare_store;
  assign alloc_merge = load & !block & !hit & merge;
  assign alloc_read  = block | (load & !hit & !merge);
  assign allocate    = alloc_store | alloc_merge | alloc_read;
  assign renew       = allocate & !compare_replay;

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_pinned
    assign pinned_way_match[entry] = pinned_ways_entry[entry] & (slot_way[entry] == hit_way);
  end

  assign pinned_hit = |pinned_way_match;

  // The slot hit may be invalidated at this very edge.
  assign hit_invalidated = dir_invalidate & (dir_invalidate_set == compare_set) & (dir_invalidate_way == hit_way);

  assign respond = compare_valid & (compare_ack | (load & hit & !block));

  // A copy that an older store has not updated will be invalidated by that
  // store's echo, so a younger store leaves it alone rather than give it
  // bytes of the younger store without those of the older.
  assign update  = alloc_store & hit & !pinned_hit & !older_unechoed & !hit_invalidated;

  assign alloc_target = previous_read_match ? previous_index : merge_target;

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_answer
    assign answering[entry] = (fill_write | echo_dir) & (packet_entry == ENTRY_W'(entry));
  end

  // Waits are levels: the entry waited on may be answered in this very cycle.
  assign answered_now    = answered | answering;
  assign target_index    = alloc_target[INDEX_W-1:0];
  assign target_answered = answered_now[target_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_read    <= 1'b0;
      previous_own     <= 1'b0;
      previous_store   <= 1'b0;
      previous_updated <= 1'b0;
    end else begin
      previous_read    <= alloc_read;
      previous_own     <= block;
      previous_store   <= alloc_store;
      previous_updated <= update;
    end
  end

  always_ff @(posedge clk) begin
    previous_index <= alloc_index;
  end

  // SEND ORDER
  // Reads and stores enter the order in cycle 4, when a store's payload is
  // written, and leave it for the L2 request register. The pointers carry a
  // lap bit, so that mreq_ready only selects the next head.
  logic [ENTRY_W-1:0]  order [MQ_DEPTH];
  logic [ENTRY_W-1:0]  head;
  logic [ENTRY_W-1:0]  tail;
  logic                head_lap;
  logic                tail_lap;
  logic                push;
  logic                send;
  logic [ENTRY_W-1:0]  head_index;
  logic [INDEX_W-1:0]  head_slot;
  logic [INDEX_W-1:0]  tail_slot;
  logic [INDEX_W-1:0]  send_index;
  logic                head_wraps;
  logic                tail_wraps;

  assign push       = previous_read | previous_store;
  assign send       = ((head != tail) | (head_lap != tail_lap)) & (!mreq_valid | mreq_ready);
  assign head_wraps = head == ENTRY_W'(MQ_DEPTH - 1);
  assign tail_wraps = tail == ENTRY_W'(MQ_DEPTH - 1);
  assign head_slot  = head[INDEX_W-1:0];
  assign tail_slot  = tail[INDEX_W-1:0];
  assign head_index = order[head_slot];
  assign send_index = head_index[INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      head     <= '0;
      tail     <= '0;
      head_lap <= 1'b0;
      tail_lap <= 1'b0;
    end else begin
      if (push) begin
        tail     <= tail_wraps ? '0 : tail + ENTRY_W'(1);
        tail_lap <= tail_lap ^ tail_wraps;
      end
      if (send) begin
        head     <= head_wraps ? '0 : head + ENTRY_W'(1);
        head_lap <= head_lap ^ head_wraps;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order[tail_slot] <= previous_index;
    end
  end

  // DIRECTORY SET OF THE LAST FILL
  // A load that merges into a read answered one cycle earlier pins that
  // fill's line, while the buffer may already hold the next packet.
  logic [SET_W-1:0] last_fill_dir_set;
  logic [SET_W-1:0] fill_dir_set;

  always_ff @(posedge clk) begin
    if (fill_write) begin
      last_fill_dir_set <= packet_dir_set;
    end
  end

  assign fill_dir_set = fill_write ? packet_dir_set : last_fill_dir_set;

  // ENTRY UPDATE
  // A replay gives up its wake-up at the end of cycle 2, so the want it
  // shows is right for the router's next grant. It keeps its pin through
  // cycle 3, so that a store one cycle behind the replay still sees the
  // slot as pinned, and gives up its entry at the end of cycle 3 unless it
  // allocates it again.
  logic [MQ_DEPTH-1:0] replaying;
  logic [MQ_DEPTH-1:0] compared;
  logic [MQ_DEPTH-1:0] allocating;
  logic [MQ_DEPTH-1:0] releasing;
  logic [MQ_DEPTH-1:0] waking;
  logic [MQ_DEPTH-1:0] fill_waking;
  logic [MQ_DEPTH-1:0] covered;
  logic [MQ_DEPTH-1:0] pushing;
  logic [MQ_DEPTH-1:0] sending;
  logic [MQ_DEPTH-1:0] woken_next;
  logic [MQ_DEPTH-1:0] queued_next;
  logic [MQ_DEPTH-1:0] before_config_next;
  logic [MQ_DEPTH-1:0] port_next;
  logic [MQ_DEPTH-1:0] renewing;
  logic [MQ_DEPTH-1:0] new_older;

  assign new_older = older_stores | (previous_store_match ? (MQ_DEPTH'(1) << previous_index) : '0);

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_entry
    localparam logic [ENTRY_W-1:0] INDEX = ENTRY_W'(entry);

    assign replaying[entry]  = lookup_valid & lookup_replay & (lookup_entry == INDEX);
    assign compared[entry]   = compare_valid & compare_replay & (alloc_index == INDEX);
    assign allocating[entry] = allocate & (alloc_index == INDEX);
    assign releasing[entry]  = compare_valid & compare_replay & !allocate & (alloc_index == INDEX);
    assign renewing[entry]   = renew & (alloc_index == INDEX);
    assign pushing[entry]    = push & (previous_index == INDEX);
    assign sending[entry]    = send & (head_index == INDEX);

    // A wait ends with its first wake-up, because the entry waited on may
    // leave and be taken again before this one has replayed.
    assign waking[entry] = valid[entry] &
                           ((answering[entry] & sends[entry] & !answered[entry]) |
                            (fill_write & waiting[entry] & (target[entry] == packet_entry)));
    assign fill_waking[entry] = waking[entry] & fill_write & !is_store[entry];

    // A store's record of its updated copy is lost with any invalidation or
    // refill of that slot.
    assign slot_lost[entry] = flush_go |
                              (fill_write & (slot_set[entry] == fill_set) & (slot_way[entry] == fill_way)) |
                              (dir_invalidate & (slot_set[entry] == dir_invalidate_set) &
                               (slot_way[entry] == dir_invalidate_way)) |
                              (walk_compare & (slot_set[entry] == walk_compare_set) & walk_match[slot_way[entry]]);

    assign covered[entry] = config_arrive & sends[entry] & !is_store[entry] & !answered[entry] &
                            (config_flush | (asid[entry] == config_asid));

    assign woken_next[entry] = allocating[entry] ? (alloc_merge & target_answered)
                                                 : (woken[entry] | waking[entry]) & !replaying[entry];

    assign queued_next[entry]        = (queued[entry] | pushing[entry]) & !sending[entry];
    assign before_config_next[entry] = (before_config[entry] | config_arrive) & queued_next[entry];
    assign port_next[entry]          = allocating[entry] ? compare_port : port[entry];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry]         <= 1'b0;
        answered[entry]      <= 1'b0;
        woken[entry]         <= 1'b0;
        waiting[entry]       <= 1'b0;
        fill_woken[entry]    <= 1'b0;
        stale[entry]         <= 1'b0;
        updated[entry]       <= 1'b0;
        own[entry]           <= 1'b0;
        queued[entry]        <= 1'b0;
        before_config[entry] <= 1'b0;
      end else begin
        woken[entry]         <= woken_next[entry];
        queued[entry]        <= queued_next[entry];
        before_config[entry] <= before_config_next[entry];
        if (allocating[entry]) begin
          valid[entry]      <= 1'b1;
          answered[entry]   <= 1'b0;
          waiting[entry]    <= alloc_merge & !target_answered;
          fill_woken[entry] <= alloc_merge & target_answered;
          stale[entry]      <= 1'b0;
          updated[entry]    <= update;
          own[entry]        <= block;
        end else begin
          valid[entry]      <= valid[entry] & !releasing[entry];
          answered[entry]   <= answered_now[entry];
          waiting[entry]    <= waiting[entry] & !waking[entry];
          fill_woken[entry] <= (fill_woken[entry] | fill_waking[entry]) & !compared[entry];
          stale[entry]      <= stale[entry] | (valid[entry] & covered[entry]);
          updated[entry]    <= updated[entry] & !slot_lost[entry];
        end
      end
    end

    // Slot of a store's update, or of the fill that wakes a load.
    always_ff @(posedge clk) begin
      if (allocating[entry] || fill_waking[entry]) begin
        slot_set[entry] <= alloc_store ? compare_set : fill_set;
        slot_way[entry] <= alloc_store ? hit_way : fill_way;
        pin_dir[entry]  <= fill_dir_set;
      end
    end

    // A new entry's older stores are those that matched it in cycle 2, and
    // an entry allocated anew is taken out of every other entry's list.
    always_ff @(posedge clk) begin
      for (int other = 0; other < MQ_DEPTH; other++) begin
        if (renewing[other] && other != entry) begin
          older[entry][other] <= 1'b0;
        end
      end
      if (renewing[entry]) begin
        older[entry] <= new_older;
      end
    end

    // Fields written at allocation.
    logic                  header_clk;
    logic                  entry_store;
    logic                  entry_sends;
    logic                  entry_port;
    logic                  entry_half;
    logic [ENTRY_W-1:0]    entry_target;
    logic [VA_LINE_W-1:0]  entry_line;
    logic [ASID_W-1:0]     entry_asid;
    logic [ID_W-1:0]       entry_id;

    l1d_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (allocating[entry]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      entry_store  <= alloc_store;
      entry_sends  <= alloc_store | alloc_read;
      entry_port   <= compare_port;
      entry_half   <= compare_half;
      entry_target <= alloc_target;
      entry_line   <= {compare_tag, compare_set};
      entry_asid   <= compare_asid;
      entry_id     <= compare_id;
    end

    assign is_store[entry] = entry_store;
    assign sends[entry]    = entry_sends;
    assign port[entry]     = entry_port;
    assign half[entry]     = entry_half;
    assign target[entry]   = entry_target;
    assign line[entry]     = entry_line;
    assign asid[entry]     = entry_asid;
    assign id[entry]       = entry_id;

    // Store payload, written in cycle 4.
    logic               payload_clk;
    logic [DATA_W-1:0]  entry_wdata;
    logic [MASK_W-1:0]  entry_wmask;

    l1d_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (previous_store & (previous_index == INDEX)),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      entry_wdata <= store_wdata;
      entry_wmask <= store_wmask;
    end

    assign wdata[entry] = entry_wdata;
    assign wmask[entry] = entry_wmask;
  end

  // FIELDS READ BY INDEX
  assign replay_tag  = line[lookup_index][VA_LINE_W-1:SET_W];
  assign replay_asid = asid[lookup_index];
  assign replay_id   = id[lookup_index];
  assign own_pinned  = lookup_replay & fill_woken[lookup_index];
  assign own_pin_way = slot_way[lookup_index];

  assign fill_line  = line[packet_index];
  assign fill_asid  = asid[packet_index];
  assign fill_stale = stale[packet_index];

  // READS OF THE FILLED LINE
  // Another read of the same VA line may be performed after a store that
  // this fill predates, and a load waiting for it must not be overtaken by
  // a later one that hits this fill's copy. A non-global copy hits only
  // under the fill's ASID, and a load waits only for a read of its own
  // name, so only reads under the fill's ASID count, or reads under any
  // ASID when the fill is global. Such a fill installs for its own woken
  // loads only. Reads can allocate until the compare in the fill's start
  // cycle, so the check is made in its write cycle.
  logic [MQ_DEPTH-1:0] line_reads;
  logic                line_read_allocating;

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_line_read
    assign line_reads[entry] = valid[entry] & sends[entry] & !is_store[entry] & !answered_now[entry] &
                               (line[entry] == fill_line) & (fill_global | (asid[entry] == fill_asid));
  end

  assign line_read_allocating = alloc_read & ({compare_tag, compare_set} == fill_line) &
                                (fill_global | (compare_asid == fill_asid));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_shared <= 1'b0;
    end else if (fill_write) begin
      fill_shared <= (|line_reads) | line_read_allocating;
    end
  end

  assign echo_keep     = updated[packet_index];
  assign echo_keep_set = slot_set[packet_index];
  assign echo_keep_way = slot_way[packet_index];

  // PINNED SLOTS
  // A packet waits while any pinned line lies in its directory set; that
  // covers an alias or an echo naming a pinned slot and a pinned directory
  // victim.
  logic [MQ_DEPTH-1:0] pin_dir_vector;
  logic [SET_W-1:0]    victim_set;

  assign victim_set = fill_line[SET_W-1:0];

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_pin
    assign pin_dir_vector[entry] = fill_woken[entry] & (pin_dir[entry] == packet_dir_set);
  end

  always_comb begin
    victim_pinned = 4'b0000;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      if (fill_woken[entry] && slot_set[entry] == victim_set) begin
        victim_pinned[slot_way[entry]] = 1'b1;
      end
    end
  end

  assign any_pin       = |fill_woken;
  assign pin_dir_match = |pin_dir_vector;

  // REPLAY CANDIDATES
  // Stores are taken on port 0 only, so an echoed store is a port 0 replay.
  for (genvar bus = 0; bus < 2; bus++) begin : g_candidate
    logic [MQ_DEPTH-1:0] wanting;
    logic [ENTRY_W-1:0]  index;
    logic [INDEX_W-1:0]  pick;

    assign wanting = woken & (bus == 0 ? ~port : port);
    assign index   = lowest(wanting);
    assign pick    = index[INDEX_W-1:0];

    assign candidate_entry[bus] = index;
    assign candidate_set[bus]   = line[pick][SET_W-1:0];
    assign candidate_half[bus]  = half[pick];
    assign candidate_ack[bus]   = is_store[pick];
    assign replay_pending[bus]  = |(woken_next & (bus == 0 ? ~port_next : port_next));
  end

  // FREE ENTRIES
  always_comb begin
    free_count = ENTRY_W'(MQ_DEPTH);
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      free_count = free_count - ENTRY_W'(valid[entry]);
    end
  end

  // L2 REQUEST REGISTER
  logic mreq_clk;
  logic mreq_valid_next;
  logic mreq_before;
  logic mreq_before_next;

  logic [MQ_DEPTH-1:0] marks_kept;
  logic                marks_left_sent;
  logic                marks_left_kept;
  logic                head_marked;

  assign mreq_valid_next  = send | (mreq_valid & !mreq_ready);
  assign head_marked      = before_config[send_index] | config_arrive;
  assign mreq_before_next = send ? head_marked : ((mreq_before | config_arrive) & mreq_valid & !mreq_ready);

  // Marks left in the queue if the head entry leaves, and if it stays.
  assign marks_kept      = (before_config | {MQ_DEPTH{config_arrive}}) & (queued | pushing);
  assign marks_left_kept = |marks_kept;
  assign marks_left_sent = |(marks_kept & ~(MQ_DEPTH'(1) << send_index));

  always_ff @(posedge clk) begin
    if (reset) begin
      mreq_valid   <= 1'b0;
      mreq_store   <= 1'b0;
      mreq_before  <= 1'b0;
      mreq_drained <= 1'b1;
    end else begin
      mreq_valid   <= mreq_valid_next;
      mreq_before  <= mreq_before_next;
      mreq_drained <= send ? (!marks_left_sent & !head_marked) : (!marks_left_kept & !mreq_before_next);
      if (send) begin
        mreq_store <= is_store[send_index];
      end
    end
  end

  l1d_clock_gate u_mreq_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (mreq_clk)
  );

  // Fields that a line read does not use go out as 0.
  always_ff @(posedge mreq_clk) begin
    mreq_entry <= head_index;
    mreq_asid  <= asid[send_index];
    mreq_addr  <= {line[send_index], half[send_index] & is_store[send_index]};
    mreq_wdata <= wdata[send_index] & {DATA_W{is_store[send_index]}};
    mreq_wmask <= wmask[send_index] & {MASK_W{is_store[send_index]}};
  end

endmodule
