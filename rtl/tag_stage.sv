// Virtual tags of a bank: tag macros, slot valid bits, pseudo-LRU, hit compare and fill victim choice.
module tag_stage
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // REQUEST REGISTER (CYCLE 2)
  input  logic                     lookup_valid,
  input  logic                     lookup_replay,
  input  logic                     lookup_port,
  input  logic                     lookup_store,
  input  logic                     lookup_ack,
  input  logic [SET_W-1:0]         lookup_set,
  input  logic                     lookup_half,
  input  logic [TAG_W-1:0]         lookup_tag,
  input  logic [ASID_W-1:0]        lookup_asid,
  input  logic [ID_W-1:0]          lookup_id,
  input  logic                     lookup_buffer,
  input  logic                     own_pinned,
  input  logic [1:0]               own_pin_way,

  // COMPARE REGISTER (CYCLE 3)
  output logic                     compare_valid,
  output logic                     compare_replay,
  output logic                     compare_port,
  output logic                     compare_store,
  output logic                     compare_ack,
  output logic [SET_W-1:0]         compare_set,
  output logic                     compare_half,
  output logic [TAG_W-1:0]         compare_tag,
  output logic [ASID_W-1:0]        compare_asid,
  output logic [ID_W-1:0]          compare_id,
  output logic                     compare_buffer,
  output logic                     hit,
  output logic [1:0]               hit_way,

  // FILL
  input  logic                     fill_pending,
  input  logic [VA_LINE_W-1:0]     fill_line,
  input  logic [ASID_W-1:0]        fill_asid,
  input  logic                     fill_global,
  input  logic                     fill_stale,
  input  logic                     fill_shared,
  input  logic [3:0]               victim_pinned,
  input  logic                     fill_write,
  input  logic                     fill_install,
  output logic [SET_W-1:0]         fill_set,
  output logic [1:0]               fill_way,
  output logic                     victim_valid,
  output logic                     victim_blocked,

  // INVALIDATIONS
  input  logic                     dir_invalidate,
  input  logic [SET_W-1:0]         dir_invalidate_set,
  input  logic [1:0]               dir_invalidate_way,
  input  logic                     flush_go,
  input  logic                     walk_read,
  input  logic [SET_W-1:0]         walk_set,
  input  logic                     walk_compare,
  input  logic [SET_W-1:0]         walk_compare_set,
  input  logic [ASID_W-1:0]        walk_asid,
  output logic [3:0]               walk_match
);

  localparam int TAG_WORD_W = 1 + ASID_W + TAG_W;

  // SLOT VALID BITS
  logic [31:0][3:0] slot_valid;
  logic [31:0][3:0] valid_next;

  always_comb begin
    valid_next = slot_valid;
    if (fill_write && victim_valid) begin
      valid_next[fill_set][fill_way] = 1'b0;
    end
    if (dir_invalidate) begin
      valid_next[dir_invalidate_set][dir_invalidate_way] = 1'b0;
    end
    if (walk_compare) begin
      valid_next[walk_compare_set] = slot_valid[walk_compare_set] & ~walk_match;
    end
    if (flush_go) begin
      valid_next = '0;
    end
    if (fill_install) begin
      valid_next[fill_set][fill_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  // REPLAY-ONLY SLOTS
  // A stale fill, and one whose line another outstanding read also fetches,
  // installs its line for its own woken loads only. Every other lookup sees
  // the slot as invalid, which is what the invalidation after the last of
  // those replays would give.
  logic [31:0][3:0] replay_only;
  logic             fill_hidden;
  logic [3:0]       visible;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_only <= '0;
    end else if (fill_install) begin
      replay_only[fill_set][fill_way] <= fill_hidden | fill_shared;
    end
  end

  // A load woken by a fill sees only the slot that fill installed. Another
  // copy of its name in the set may hold a later page, and two hits would
  // encode to a way that neither names.
  assign visible = own_pinned ? (4'b0001 << own_pin_way) : ~replay_only[lookup_set];

  // COMPARE REGISTER
  // The valid bits of the looked-up set are taken from the next state, so a
  // lookup sees every invalidation that lands at the end of its cycle 2.
  logic       compare_clk;
  logic [3:0] compare_slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  l1d_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_replay     <= lookup_replay;
    compare_port       <= lookup_port;
    compare_store      <= lookup_store;
    compare_ack        <= lookup_ack;
    compare_set        <= lookup_set;
    compare_half       <= lookup_half;
    compare_tag        <= lookup_tag;
    compare_asid       <= lookup_asid;
    compare_id         <= lookup_id;
    compare_buffer     <= lookup_buffer;
    compare_slot_valid <= valid_next[lookup_set] & visible;
  end

  // TAG MACROS
  logic [TAG_WORD_W-1:0]        tag_word;
  logic [3:0][TAG_WORD_W-1:0]   tag_rdata;
  logic [SET_W-1:0]             tag_addr;
  logic                         tag_read;

  assign tag_read = walk_read | (lookup_valid & !lookup_ack);
  assign tag_addr = fill_install ? fill_set : (walk_read ? walk_set : lookup_set);

  for (genvar way = 0; way < 4; way++) begin : g_tag
    l1d_sram_tag u_tag (
      .clk    (clk),
      .enable (fill_install ? (fill_way == 2'(way)) : tag_read),
      .write  (fill_install),
      .addr   (tag_addr),
      .wdata  (tag_word),
      .rdata  (tag_rdata[way])
    );
  end

  // HIT COMPARE
  // Word layout: {global, ASID, VA[47:15]}.
  logic [3:0] hit_vector;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign hit_vector[way] = compare_slot_valid[way] &
                             (tag_rdata[way][TAG_W-1:0] == compare_tag) &
                             (tag_rdata[way][TAG_WORD_W-1] |
                              (tag_rdata[way][TAG_W +: ASID_W] == compare_asid));
  end

  assign hit        = |hit_vector;
  assign hit_way[1] = hit_vector[2] | hit_vector[3];
  assign hit_way[0] = hit_vector[1] | hit_vector[3];

  // WALK COMPARE
  for (genvar way = 0; way < 4; way++) begin : g_walk
    assign walk_match[way] = walk_compare & slot_valid[walk_compare_set][way] &
                             !tag_rdata[way][TAG_WORD_W-1] &
                             (tag_rdata[way][TAG_W +: ASID_W] == walk_asid);
  end

  // PSEUDO-LRU
  // Bit 0 points to the pair that holds the victim, bits 1 and 2 to the way
  // within the lower and the upper pair.
  logic [31:0][2:0] lru;

  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      lru <= '0;
    end else begin
      if (compare_valid && hit) begin
        lru[compare_set] <= lru_touch(lru[compare_set], hit_way);
      end
      if (fill_install) begin
        lru[fill_set] <= lru_touch(lru[fill_set], fill_way);
      end
    end
  end

  // FILL VICTIM
  // Invalid ways go first, lowest way first, then the pseudo-LRU way. The way
  // of the fill still in its install cycle is reserved, and pinned ways are
  // never taken; with all four excluded the fill waits.
  logic [SET_W-1:0] victim_set;
  logic [3:0]       victim_set_valid;
  logic [2:0]       victim_set_lru;
  logic [3:0]       excluded;
  logic [3:0]       free_ways;
  logic [1:0]       lru_way;
  logic [1:0]       victim_way;

  assign victim_set       = fill_line[SET_W-1:0];
  assign victim_set_valid = slot_valid[victim_set] &
                            ~((dir_invalidate && dir_invalidate_set == victim_set) ? (4'b0001 << dir_invalidate_way) : 4'b0000);
  assign victim_set_lru   = lru[victim_set];
  assign excluded         = victim_pinned |
                            ((fill_install && (fill_set == victim_set)) ? (4'b0001 << fill_way) : 4'b0000);
  assign free_ways        = ~victim_set_valid & ~excluded;
  assign victim_blocked   = &excluded;

  assign lru_way = victim_set_lru[0] ? {1'b1, victim_set_lru[2]} : {1'b0, victim_set_lru[1]};

  always_comb begin
    if (free_ways[0]) begin
      victim_way = 2'd0;
    end else if (free_ways[1]) begin
      victim_way = 2'd1;
    end else if (free_ways[2]) begin
      victim_way = 2'd2;
    end else if (free_ways[3]) begin
      victim_way = 2'd3;
    end else if (!excluded[lru_way]) begin
      victim_way = lru_way;
    end else if (!excluded[0]) begin
      victim_way = 2'd0;
    end else if (!excluded[1]) begin
      victim_way = 2'd1;
    end else if (!excluded[2]) begin
      victim_way = 2'd2;
    end else begin
      victim_way = 2'd3;
    end
  end

  // FILL SLOT AND TAG WORD
  // Loaded in every cycle that a fill waits, so the register holds the choice
  // of the cycle in which the fill started. A fill that arrives behind it is
  // first loaded at the end of this one's install cycle.
  logic fill_clk;

  l1d_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_pending),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_set     <= victim_set;
    fill_way     <= victim_way;
    victim_valid <= victim_set_valid[victim_way];
    fill_hidden  <= fill_stale;
    tag_word     <= {fill_global, fill_asid, fill_line[VA_LINE_W-1:SET_W]};
  end

endmodule
