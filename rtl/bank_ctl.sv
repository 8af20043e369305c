// Slot scheduler of a bank: starts fills, echoes and walks, and drives the request and fill handshakes.
module bank_ctl
  import l1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // REQUEST SIDE
  input  logic                  req_valid,
  input  logic                  lookup_valid,
  input  logic                  lookup_store,
  input  logic                  compare_valid,
  output logic                  req_ready,
  output logic [1:0]            req_replay_want,

  // MISS QUEUE STATUS
  input  logic [ENTRY_W-1:0]    free_count,
  input  logic [1:0]            replay_pending,
  input  logic                  any_pin,
  input  logic                  pin_dir_match,
  input  logic                  victim_blocked,

  // FILL CHANNEL
  input  logic                  fill_valid,
  input  logic [2:0]            fill_kind,
  output logic                  fill_ready,
  output logic                  fill_walk_done,
  output logic                  take_packet,
  output logic                  take_beat0,
  output logic                  take_beat1,

  // PACKET STEPS
  output logic                  dir_read,
  output logic                  fill_pending,
  output logic                  fill_write,
  output logic                  fill_install,
  output logic                  echo_dir,
  output logic                  flush_go,
  output logic                  config_arrive,
  output logic                  config_flush,
  output logic                  walk_read,
  output logic [SET_W-1:0]      walk_set,
  output logic                  walk_compare,
  output logic [SET_W-1:0]      walk_compare_set
);

  // PACKET IN THE FILL BUFFER
  logic        packet_valid;
  logic [2:0]  packet_kind;
  logic        expect_beat1;
  logic        keep_kind;
  logic        packet_fill;
  logic        packet_echo;
  logic        packet_flush;
  logic        packet_walk;

  assign keep_kind = (fill_kind == FILL_BEAT0) | (fill_kind == FILL_ECHO) |
                     (fill_kind == FILL_FLUSH) | (fill_kind == FILL_INV_ASID);

  // Packets of other kinds (sync answers, reserved codes) are taken and dropped.
  assign take_packet = fill_valid & fill_ready & keep_kind;
  assign take_beat0  = take_packet & (fill_kind == FILL_BEAT0);
  assign take_beat1  = fill_valid & expect_beat1;

  assign packet_fill  = packet_valid & (packet_kind == FILL_BEAT0);
  assign packet_echo  = packet_valid & (packet_kind == FILL_ECHO);
  assign packet_flush = packet_valid & (packet_kind == FILL_FLUSH);
  assign packet_walk  = packet_valid & (packet_kind == FILL_INV_ASID);

  assign dir_read     = packet_fill | packet_echo;
  assign fill_pending = packet_fill;

  // START CONDITIONS
  logic store_cycle3;
  logic store_cycle4;
  logic store_cycle5;
  logic store_busy;
  logic slots_free;
  logic step_free;
  logic walk_active;
  logic fill_go;
  logic walk_go;
  logic echo_go;
  logic start;

  logic fill_pinned;
  logic walk_pinned;
  logic echo_pinned;

  // A fill or a walk needs the macros of cycles 2 to 4 free of lookups: the
  // register, the access on the bus now and, through the registered copies
  // of req_ready and req_replay_want, the one after.
  assign slots_free = !lookup_valid & !req_valid & !req_ready & !(|req_replay_want);
  assign store_busy = store_cycle3 | store_cycle4 | store_cycle5;
  assign step_free  = !fill_write & !echo_dir & !store_busy & !walk_active;

  // Packets that could remove a pinned slot wait for the pin to clear.
  assign fill_pinned = packet_fill & (pin_dir_match | victim_blocked);
  assign echo_pinned = packet_echo & pin_dir_match;
  assign walk_pinned = (packet_walk | packet_flush) & any_pin;

  assign fill_go  = packet_fill & !fill_pinned & slots_free & step_free;
  assign walk_go  = packet_walk & !walk_pinned & slots_free & step_free & !fill_install;
  assign echo_go  = packet_echo & !echo_pinned & !(lookup_valid & lookup_store) & step_free;
  assign flush_go = packet_flush & !walk_pinned & !(lookup_valid & lookup_store) & step_free & !fill_install;
  assign start    = fill_go | walk_go | echo_go | flush_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid  <= 1'b0;
      packet_kind   <= FILL_BEAT0;
      expect_beat1  <= 1'b0;
      config_arrive <= 1'b0;
      config_flush  <= 1'b0;
    end else begin
      packet_valid  <= (packet_valid & !start) | take_packet;
      expect_beat1  <= take_beat0;
      config_arrive <= take_packet & ((fill_kind == FILL_FLUSH) | (fill_kind == FILL_INV_ASID));
      config_flush  <= fill_kind == FILL_FLUSH;
      if (take_packet) begin
        packet_kind <= fill_kind;
      end
    end
  end

  // PIPELINE STEPS
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_write   <= 1'b0;
      fill_install <= 1'b0;
      echo_dir     <= 1'b0;
      store_cycle3 <= 1'b0;
      store_cycle4 <= 1'b0;
      store_cycle5 <= 1'b0;
    end else begin
      fill_write   <= fill_go;
      fill_install <= fill_write;
      echo_dir     <= echo_go;
      store_cycle3 <= lookup_valid & lookup_store;
      store_cycle4 <= store_cycle3;
      store_cycle5 <= store_cycle4;
    end
  end

  // INVALIDATE-BY-ASID WALK
  // Tags are read one set a cycle from the cycle after the start, and compared
  // one cycle later.
  logic walk_last;

  assign walk_read = walk_active;
  assign walk_last = walk_set == SET_W'(31);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active      <= 1'b0;
      walk_set         <= '0;
      walk_compare     <= 1'b0;
      walk_compare_set <= '0;
      fill_walk_done   <= 1'b0;
    end else begin
      if (walk_go) begin
        walk_active <= 1'b1;
      end else if (walk_last) begin
        walk_active <= 1'b0;
      end
      if (walk_active) begin
        walk_set <= walk_set + SET_W'(1);
      end
      walk_compare     <= walk_active;
      walk_compare_set <= walk_set;
      fill_walk_done   <= flush_go | (walk_compare & (walk_compare_set == SET_W'(31)));
    end
  end

  // REQUEST READY AND REPLAY WANT
  // ROOM_MIN counts the accesses that can allocate after room is decided in
  // cycle t and are not yet in free_count: the compares in t+1 and t+2, the
  // one in compare when the access granted in t+2 reads alloc_index in t+3,
  // and that access itself. The access in compare in t is counted as taken,
  // since it allocates at this edge. Replays reuse their own entry.
  localparam int ROOM_MIN = 4;

  logic [ENTRY_W:0]  free_after;
  logic              room;
  logic              slot_packet_pending;
  logic              slot_packet_incoming;
  logic              hold;

  assign free_after = {1'b0, free_count} - (ENTRY_W+1)'(compare_valid);
  assign room       = free_after >= (ENTRY_W+1)'(ROOM_MIN);

  assign slot_packet_pending  = (packet_fill & !fill_pinned & !fill_go) |
                                (packet_walk & !walk_pinned & !walk_go);
  assign slot_packet_incoming = take_packet & ((fill_kind == FILL_BEAT0) | (fill_kind == FILL_INV_ASID));

  // A packet held by a pin leaves both high, so the replays that clear the
  // pin can run. Replays stay out for one more cycle after a fill starts:
  // a fill that follows at once can then start two cycles later, where a
  // replay would push it back by two.
  assign hold = walk_go | walk_active | walk_compare | slot_packet_pending | slot_packet_incoming;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready       <= 1'b0;
      req_replay_want <= 2'b00;
    end else begin
      req_ready       <= room & !hold;
      req_replay_want <= replay_pending & {2{!hold & !fill_go}};
    end
  end

  // FILL READY
  // The buffer holds one packet. Beat 1 of a fill follows beat 0 in the next
  // cycle whatever fill_ready shows, so fill_ready is low in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !take_beat0 & !take_packet & !(packet_valid & !start) &
                    !walk_go & !walk_active & !walk_compare;
    end
  end

endmodule
