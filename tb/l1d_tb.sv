module l1d_tb;

  import l1d_pkg::*;
  import l1d_ref_model::*;
  import l2_model::*;
  import lsu_agent::*;

  localparam int RESET_MIN  = 4;   // shortest reset that the cache accepts
  localparam int MQ_DEPTH   = 8;   // miss-queue entries per bank
  localparam int HIT_CYCLES = 7;   // request to response of a hit, nothing contending

  // CLOCK AND RESET
  real  period_ns;
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // DUT PORTS
  logic               lsu0_req_valid = 1'b0;
  logic               lsu0_req_ready;
  logic               lsu0_req_store = 1'b0;
  logic [41:0]        lsu0_req_addr  = '0;
  logic [ASID_W-1:0]  lsu0_req_asid  = '0;
  logic [ID_W-1:0]    lsu0_req_id    = '0;
  logic [DATA_W-1:0]  lsu0_req_wdata = '0;
  logic [MASK_W-1:0]  lsu0_req_wmask = '0;
  logic               lsu1_req_valid = 1'b0;
  logic               lsu1_req_ready;
  logic [41:0]        lsu1_req_addr  = '0;
  logic [ASID_W-1:0]  lsu1_req_asid  = '0;
  logic [ID_W-1:0]    lsu1_req_id    = '0;
  logic               lsu0_rsp_valid;
  logic               lsu0_rsp_ready = 1'b0;
  logic [ID_W-1:0]    lsu0_rsp_id;
  logic               lsu0_rsp_store;
  logic [DATA_W-1:0]  lsu0_rsp_data;
  logic               lsu1_rsp_valid;
  logic               lsu1_rsp_ready = 1'b0;
  logic [ID_W-1:0]    lsu1_rsp_id;
  logic [DATA_W-1:0]  lsu1_rsp_data;
  logic               l2_fill_valid  = 1'b0;
  logic               l2_fill_ready;
  logic [2:0]         l2_fill_kind   = '0;
  logic [ID_W-1:0]    l2_fill_id     = '0;
  logic [48:0]        l2_fill_pa     = '0;
  logic               l2_fill_global = 1'b0;
  logic [DATA_W-1:0]  l2_fill_data   = '0;
  logic               l2_req_valid;
  logic               l2_req_ready   = 1'b0;
  logic [1:0]         l2_req_kind;
  logic [ID_W-1:0]    l2_req_id;
  logic [ASID_W-1:0]  l2_req_asid;
  logic [41:0]        l2_req_addr;
  logic [DATA_W-1:0]  l2_req_wdata;
  logic [MASK_W-1:0]  l2_req_wmask;
  logic [15:0]        scan_out;

  l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lsu0_req_valid (lsu0_req_valid),
    .lsu0_req_ready (lsu0_req_ready),
    .lsu0_req_store (lsu0_req_store),
    .lsu0_req_addr  (lsu0_req_addr),
    .lsu0_req_asid  (lsu0_req_asid),
    .lsu0_req_id    (lsu0_req_id),
    .lsu0_req_wdata (lsu0_req_wdata),
    .lsu0_req_wmask (lsu0_req_wmask),
    .lsu1_req_valid (lsu1_req_valid),
    .lsu1_req_ready (lsu1_req_ready),
    .lsu1_req_addr  (lsu1_req_addr),
    .lsu1_req_asid  (lsu1_req_asid),
    .lsu1_req_id    (lsu1_req_id),
    .lsu0_rsp_valid (lsu0_rsp_valid),
    .lsu0_rsp_ready (lsu0_rsp_ready),
    .lsu0_rsp_id    (lsu0_rsp_id),
    .lsu0_rsp_store (lsu0_rsp_store),
    .lsu0_rsp_data  (lsu0_rsp_data),
    .lsu1_rsp_valid (lsu1_rsp_valid),
    .lsu1_rsp_ready (lsu1_rsp_ready),
    .lsu1_rsp_id    (lsu1_rsp_id),
    .lsu1_rsp_data  (lsu1_rsp_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_kind   (l2_fill_kind),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_pa     (l2_fill_pa),
    .l2_fill_global (l2_fill_global),
    .l2_fill_data   (l2_fill_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_kind    (l2_req_kind),
    .l2_req_id      (l2_req_id),
    .l2_req_asid    (l2_req_asid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_wdata   (l2_req_wdata),
    .l2_req_wmask   (l2_req_wmask),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  scoreboard   sb;
  prng         rng;
  l2_responder l2;
  lsu_driver   lsu[2];
  traffic      gen;
  string       test_name;
  int          seed;
  longint      max_cycles;
  longint      cycle;
  bit          in_reset;
  bit          powered;      // the first reset has reached the logic
  longint      reset_low  = -1;
  longint      reset_high = -1;
  bit          random_on;
  int          random_left;
  int          queue_depth = 2;
  int          ops;
  mapping      remap_pool[$];
  int          remap_per_mille;
  logic [11:0] asid_a = 12'h0A1;
  logic [11:0] asid_b = 12'h7C2;
  logic [11:0] asid_c = 12'hFFE;
  logic [11:0] asid_d = 12'hF5E;

  // CYCLE ENGINE
  // Sample every transfer of the cycle that this edge ends, then drive the next cycle.
  function automatic void check_quiet();
    if (lsu0_req_ready !== 1'b0 || lsu1_req_ready !== 1'b0 || lsu0_rsp_valid !== 1'b0 ||
        lsu1_rsp_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_fill_ready !== 1'b0)
      sb.error("a ready or valid output is not 0 while the port is in reset");
  endfunction

  // A valid output holds with its payload until the transfer, except when reset
  // reaches it; the fill port takes beat 1 in the cycle after beat 0.
  logic         hold_rsp0;
  logic         hold_rsp1;
  logic         hold_req;
  logic [520:0] last_rsp0;
  logic [519:0] last_rsp1;
  logic [639:0] last_req;
  bit           beat0_taken;

  function automatic void check_senders();
    logic [520:0] rsp0;
    logic [519:0] rsp1;
    logic [639:0] req;
    bit           resetting;
    rsp0 = {lsu0_rsp_store, lsu0_rsp_id, lsu0_rsp_data};
    rsp1 = {lsu1_rsp_id, lsu1_rsp_data};
    req  = {l2_req_kind, l2_req_id, l2_req_asid, l2_req_addr, l2_req_wdata, l2_req_wmask};
    resetting = in_reset || (reset_high >= 0 && cycle <= reset_high + 1);
    if (!resetting) begin
      if (hold_rsp0 && (lsu0_rsp_valid !== 1'b1 || rsp0 !== last_rsp0))
        sb.error("lsu0_rsp_valid or its payload changed before the transfer");
      if (hold_rsp1 && (lsu1_rsp_valid !== 1'b1 || rsp1 !== last_rsp1))
        sb.error("lsu1_rsp_valid or its payload changed before the transfer");
      if (hold_req && (l2_req_valid !== 1'b1 || req !== last_req))
        sb.error("l2_req_valid or its payload changed before the transfer");
      if (beat0_taken && l2_fill_ready !== 1'b1)
        sb.error("l2_fill_ready is low in the cycle after beat 0");
    end
    hold_rsp0   = lsu0_rsp_valid === 1'b1 && lsu0_rsp_ready !== 1'b1;
    hold_rsp1   = lsu1_rsp_valid === 1'b1 && lsu1_rsp_ready !== 1'b1;
    hold_req    = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
    beat0_taken = l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1 && l2_fill_kind == 3'd0;
    last_rsp0   = rsp0;
    last_rsp1   = rsp1;
    last_req    = req;
  endfunction

  // CONFIGURATION ACKNOWLEDGEMENT LATENCY
  // The bound holds where nothing contends (Interface of the L1 data cache,
  // Configuration packets). A packet is judged when l2_req_ready stays high
  // from its transfer to the acknowledgement, no fill, echo or response stall
  // came in the 64 cycles before it, no store was taken from 8 cycles before
  // it to 4 after, and every L2 request in between names one bank. The walk
  // limit includes the two cycles that lookups already taken can add.
  localparam int ACK_FLUSH_CYCLES = 7;
  localparam int ACK_WALK_CYCLES  = 42;
  localparam int ACK_OWED_CYCLES  = 3;

  cfg_packet ack_packet;
  bit        ack_quiet;
  int        ack_bank;
  longint    ack_owed_last;
  int        ack_checks;
  longint    last_fill_moved  = -1000;
  longint    last_rsp_stall   = -1000;
  longint    last_store_taken = -1000;

  function automatic void watch_acknowledgement();
    bit     req_moved;
    longint limit;

    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1 && l2_fill_kind <= 3'd2) last_fill_moved = cycle;
    if (lsu0_rsp_ready !== 1'b1 || lsu1_rsp_ready !== 1'b1) last_rsp_stall = cycle;
    if (lsu0_req_valid === 1'b1 && lsu0_req_ready === 1'b1 && lsu0_req_store === 1'b1) last_store_taken = cycle;

    if (in_reset || !powered) begin
      ack_packet = null;
      return;
    end
    if (l2.cfg_open != null && l2.cfg_open.t_sent == cycle) begin
      ack_packet    = l2.cfg_open;
      ack_quiet     = cycle - last_fill_moved > 64 && cycle - last_rsp_stall > 64 && cycle - last_store_taken > 8;
      ack_bank      = -1;
      ack_owed_last = -1;
    end
    if (ack_packet == null) return;
    if (ack_packet.completed_by_sync) begin
      ack_packet = null;
      return;
    end

    if (l2_req_ready !== 1'b1) ack_quiet = 0;
    if (last_store_taken == cycle && cycle <= ack_packet.t_sent + 4) ack_quiet = 0;
    req_moved = l2_req_valid === 1'b1 && l2_req_ready === 1'b1 && l2_req_kind <= 2'd1;
    if (req_moved) begin
      if (ack_bank >= 0 && ack_bank != int'(l2_req_id[7:5])) ack_quiet = 0;
      ack_bank = l2_req_id[7:5];
      if (l2.last_taken != null && l2.last_taken.t_asked >= 0 && l2.last_taken.t_asked <= ack_packet.t_sent)
        ack_owed_last = cycle;
    end

    if (l2_req_valid === 1'b1 && l2_req_kind == 2'd2) begin
      limit = ack_packet.t_sent + (ack_packet.kind == FLUSH ? ACK_FLUSH_CYCLES : ACK_WALK_CYCLES);
      if (ack_owed_last >= 0 && ack_owed_last + ACK_OWED_CYCLES > limit) limit = ack_owed_last + ACK_OWED_CYCLES;
      if (ack_quiet) begin
        ack_checks++;
        if (cycle > limit)
          sb.error($sformatf("%s acknowledgement offered %0d cycles after the packet, limit %0d",
                             ack_packet.kind == FLUSH ? "flush" : "invalidate", cycle - ack_packet.t_sent,
                             limit - ack_packet.t_sent));
      end
      ack_packet = null;
    end
  endfunction

  // MISS-QUEUE ENTRIES AT THE L2 PORT
  // The L2 id of a read or store is {bank, entry}. An entry stays valid from
  // its allocation until after its answer, so a request that finds all
  // MQ_DEPTH entries of its bank outstanding at the L2 was allocated while
  // every entry was valid.
  int last_entry_sent[8];   // requests naming entry MQ_DEPTH-1, per bank

  function automatic void watch_entries();
    int bank;
    int entry;
    int open;
    if (!powered || l2_req_valid !== 1'b1 || l2_req_ready !== 1'b1 || l2_req_kind > 2'd1) return;
    bank  = l2_req_id[7:5];
    entry = l2_req_id[4:0];
    if (entry >= MQ_DEPTH) sb.error($sformatf("L2 request names entry %0d of bank %0d, beyond the %0d entries", entry, bank, MQ_DEPTH));
    if (entry == MQ_DEPTH - 1) last_entry_sent[bank]++;
    open = 0;
    for (int e = 0; e < MQ_DEPTH; e++) if (l2.by_id[{3'(bank), 5'(e)}] != null) open++;
    if (open >= MQ_DEPTH)
      sb.error($sformatf("L2 request id %h allocated while all %0d entries of bank %0d were outstanding", l2_req_id, MQ_DEPTH, bank));
  endfunction

  function automatic void engine();
    sb.cycle = cycle;

    if (!rst_n && !in_reset) begin
      in_reset  = 1;
      reset_low = cycle;
    end else if (rst_n && in_reset) begin
      in_reset   = 0;
      reset_high = cycle;
    end
    if (reset_low >= 0 && cycle >= reset_low + 2 && (in_reset || cycle <= reset_high + 1)) check_quiet();
    if (in_reset && cycle == reset_low + 2) begin
      powered = 1;
      sb.reset_reached();
      lsu[0].reset_reached();
      lsu[1].reset_reached();
    end

    check_senders();

    // no LSU request is taken from reset until the sync answer
    if (powered && sb.sync_state != 0 && (lsu0_req_ready === 1'b1 || lsu1_req_ready === 1'b1))
      sb.error("lsu_req_ready is high before the sync answer after reset");

    // Outputs are not judged before the first reset has reached the logic: from
    // a random power-up state they hold anything until then.
    lsu[0].step(lsu0_req_ready & powered, lsu0_rsp_valid & powered, lsu0_rsp_id, lsu0_rsp_store, lsu0_rsp_data);
    lsu[1].step(lsu1_req_ready & powered, lsu1_rsp_valid & powered, lsu1_rsp_id, 1'b0, lsu1_rsp_data);
    watch_entries();
    l2.step(l2_fill_ready & powered, l2_req_valid & powered, l2_req_kind, l2_req_id, l2_req_asid, l2_req_addr,
            l2_req_wdata, l2_req_wmask);
    watch_acknowledgement();
    sb.end_of_cycle();

    if (random_on) top_up();
    if (remap_per_mille > 0 && !in_reset) begin
      if (rng.below(1000) < remap_per_mille) random_remap();
    end
    if (cycle > max_cycles) begin
      sb.error($sformatf("watchdog: test still running after %0d cycles", max_cycles));
      finish_test();
    end
    cycle++;
  endfunction

  always @(posedge clk) begin
    if (sb != null) begin
      engine();
      lsu0_req_valid <= lsu[0].current != null;
      if (lsu[0].current != null) begin
        lsu0_req_store <= lsu[0].current.store;
        lsu0_req_addr  <= lsu[0].current.va[47:6];
        lsu0_req_asid  <= lsu[0].current.asid;
        lsu0_req_id    <= lsu[0].current.id;
        lsu0_req_wdata <= lsu[0].current.wdata;
        lsu0_req_wmask <= lsu[0].current.wmask;
      end
      lsu1_req_valid <= lsu[1].current != null;
      if (lsu[1].current != null) begin
        lsu1_req_addr <= lsu[1].current.va[47:6];
        lsu1_req_asid <= lsu[1].current.asid;
        lsu1_req_id   <= lsu[1].current.id;
      end
      lsu0_rsp_ready <= lsu[0].rsp_ready;
      lsu1_rsp_ready <= lsu[1].rsp_ready;
      l2_req_ready   <= l2.req_ready;
      l2_fill_valid  <= l2.fill_valid;
      l2_fill_kind   <= l2.fill_kind;
      l2_fill_id     <= l2.fill_id;
      l2_fill_pa     <= l2.fill_pa;
      l2_fill_global <= l2.fill_global;
      l2_fill_data   <= l2.fill_data;
    end
  end

  // ADDRESS SPACE
  // PA[14:12] picks the directory set among those of one VA set, so a
  // directed case sets it to keep its lines out of each other's way.
  function automatic logic [43:0] fresh_ppn(int low3 = -1);
    logic [43:0] ppn;
    do begin
      ppn = rng.next64();
      if (low3 >= 0) ppn[2:0] = low3;
    end while (sb.ppn_used.exists(ppn));
    return ppn;
  endfunction

  function automatic mapping new_page(logic [11:0] asid, int low3 = -1, bit global_page = 0, bit load_only = 0,
                                      int ppn_low3 = -1);
    logic [35:0] vpn;
    do begin
      vpn = rng.next64();
      if (low3 >= 0) vpn[2:0] = low3;
    end while (!sb.vpn_free(vpn));
    return sb.add_page(asid, vpn, fresh_ppn(ppn_low3), global_page, load_only);
  endfunction

  // A page at a chosen VPN, or at a random one with the same low bits if that is taken.
  function automatic mapping page_at(logic [11:0] asid, logic [35:0] vpn, int ppn_low3 = -1);
    if (!sb.vpn_free(vpn)) return new_page(asid, vpn[2:0], 0, 0, ppn_low3);
    return sb.add_page(asid, vpn, fresh_ppn(ppn_low3), 0, 0);
  endfunction

  // Another name of the same physical page; its set bits 14:12 differ.
  function automatic mapping new_alias(mapping of, logic [11:0] asid, int low3 = -1);
    logic [35:0] vpn;
    if (low3 < 0 || low3 == of.vpn[2:0]) low3 = (of.vpn[2:0] + 1 + rng.below(7)) % 8;
    do begin
      vpn      = rng.next64();
      vpn[2:0] = low3;
    end while (!sb.vpn_free(vpn));
    return sb.add_page(asid, vpn, of.ppn, 0, of.load_only);
  endfunction

  // The same virtual page in another address space, on its own physical page.
  function automatic mapping new_homonym(mapping of, logic [11:0] asid);
    return sb.add_page(asid, of.vpn, fresh_ppn(), 0, of.load_only);
  endfunction

  function automatic logic [47:0] va_of(mapping m, int setlow, int bank, int half = 0);
    return {m.vpn, 2'(setlow), 3'(bank), 1'(half), 6'b0};
  endfunction

  function automatic longint unsigned line_of(mapping m, logic [47:0] va);
    return {m.ppn, va[11:7]};
  endfunction

  // Load-only pages of the test's own address spaces; the L2 may remap them.
  function automatic void random_remap();
    mapping    old;
    if (remap_pool.size() == 0 || l2.cfg_queue.size() > 0 || l2.cfg_open != null || l2.fill_cfg != null) return;
    old = remap_pool[rng.below(remap_pool.size())];
    old = sb.current(old.asid, old.vpn);
    void'(l2.send_remap(old, fresh_ppn()));
  endfunction

  // RANDOM TRAFFIC
  function automatic void top_up();
    for (int p = 0; p < 2; p++) begin
      while (random_left > 0 && lsu[p].queue.size() < queue_depth) begin
        void'(lsu[p].push(gen.make(p)));
        random_left--;
      end
    end
    if (random_left == 0) random_on = 0;
  endfunction

  function automatic void set_backpressure(int level);
    case (level)
      0: begin
        lsu[0].valid_pct = 100; lsu[1].valid_pct = 100;
        lsu[0].rsp_ready_pct = 100; lsu[1].rsp_ready_pct = 100;
        l2.req_ready_pct = 100;
      end
      1: begin
        lsu[0].valid_pct = 85; lsu[1].valid_pct = 85;
        lsu[0].rsp_ready_pct = 80; lsu[1].rsp_ready_pct = 80;
        l2.req_ready_pct = 75;
      end
      default: begin
        lsu[0].valid_pct = 60; lsu[1].valid_pct = 60;
        lsu[0].rsp_ready_pct = 40; lsu[1].rsp_ready_pct = 50;
        l2.req_ready_pct = 40;
      end
    endcase
  endfunction

  // SCRIPT HELPERS
  function automatic lsu_op random_store(logic [11:0] asid, logic [47:0] va, string label);
    logic [511:0] data;
    logic [63:0]  bytes;
    data  = rng.bits512();
    bytes = gen.mask();
    return new_store(asid, va, data, bytes, label);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit all_quiet();
    return lsu[0].idle() && lsu[1].idle() && sb.open_ops == 0 && l2.pending() == 0 &&
           !l2.fill_valid && l2.cfg_open == null && l2.cfg_queue.size() == 0 && !random_on;
  endfunction

  function automatic longint progress();
    return sb.loads_done + sb.stores_acked + sb.l2_reads + sb.l2_stores + sb.cfg_acks + l2.beat0_cycles.size();
  endfunction

  // Wait for every request to finish; stop the test when nothing moves for a while.
  task automatic drain(string what, int limit = 200000);
    int     n     = 0;
    int     still = 0;
    longint seen  = progress();
    while (!all_quiet()) begin
      @(negedge clk);
      n++;
      if (progress() != seen) begin
        seen  = progress();
        still = 0;
      end else begin
        still++;
      end
      if (n > limit || still > 5000) begin
        sb.error($sformatf("%s: traffic stopped (open requests %0d, L2 pending %0d, queued %0d and %0d)",
                           what, sb.open_ops, l2.pending(), lsu[0].queue.size(), lsu[1].queue.size()));
        finish_test();
      end
    end
  endtask

  task automatic wait_reads(int target, string what, int limit = 2000);
    int n = 0;
    while (sb.l2_reads < target) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        sb.error($sformatf("%s: expected line reads did not reach the L2", what));
        finish_test();
      end
    end
  endtask

  task automatic wait_done(lsu_op op, string what, int limit = 5000);
    int n = 0;
    while (!op.done) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        sb.error($sformatf("%s: request va %h not answered in %0d cycles", what, op.va, limit));
        finish_test();
      end
    end
  endtask

  task automatic wait_received(lsu_op op, string what, int limit = 2000);
    int n = 0;
    while (!op.received) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        sb.error($sformatf("%s: store va %h did not reach the L2", what, op.va));
        finish_test();
      end
    end
  endtask

  task automatic flush_cache(string what);
    cfg_packet packet;
    int        n;
    packet = l2.send_flush();
    n = 0;
    while (packet.t_done < 0) begin
      @(negedge clk);
      n++;
      if (n > 2000) begin
        sb.error($sformatf("%s: flush not acknowledged", what));
        finish_test();
      end
    end
  endtask

  // Return in the cycle at whose end the packet transfers on the fill channel.
  task automatic wait_send(cfg_packet packet, string what, int limit = 2000);
    int n = 0;
    while (!(l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1 && l2.fill_cfg == packet)) begin
      if (packet.t_sent >= 0 || n > limit) begin
        sb.error($sformatf("%s: configuration packet not sent", what));
        finish_test();
      end
      @(negedge clk);
      n++;
    end
  endtask

  // Return in the cycle at whose end the acknowledgement reaches the L2, or
  // at once if it already has.
  task automatic wait_ack(cfg_packet packet, string what, int limit = 2000);
    int n = 0;
    while (!(l2_req_valid === 1'b1 && l2_req_ready === 1'b1 && l2_req_kind == 2'd2) && packet.t_done < 0) begin
      if (n > limit) begin
        sb.error($sformatf("%s: configuration packet not acknowledged", what));
        finish_test();
      end
      @(negedge clk);
      n++;
    end
  endtask

  task automatic wait_beat0(int count, string what, int limit = 2000);
    int n = 0;
    while (l2.beat0_cycles.size() < count) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        sb.error($sformatf("%s: fill not sent", what));
        finish_test();
      end
    end
  endtask

  function automatic void expect_reads(int start, int count, string what);
    if (sb.l2_reads != start + count)
      sb.error($sformatf("%s: %0d line reads reached the L2, expected %0d", what, sb.l2_reads - start, count));
  endfunction

  // A load of a resident line with nothing contending.
  task automatic expect_hit(int port, logic [11:0] asid, logic [47:0] va, string what);
    lsu_op load;
    int    reads_before;
    reads_before = sb.l2_reads;
    load = lsu[port].push(new_load(port, asid, va, "resident line"));
    wait_done(load, what);
    if (load.t_done - load.t_accept != HIT_CYCLES || sb.l2_reads != reads_before)
      sb.error($sformatf("%s: port %0d load va %h answered after %0d cycles with %0d line reads, expected a hit in %0d cycles with none",
                         what, port, va, load.t_done - load.t_accept, sb.l2_reads - reads_before, HIT_CYCLES));
  endtask

  // The half line as the L2 left it after this store.
  function automatic bit stored_half(lsu_op store, output logic [511:0] data);
    half_history h;
    data = '0;
    if (!store.received || !sb.memory.exists(store.pa_half)) return 0;
    h = sb.memory[store.pa_half];
    foreach (h.list[k]) begin
      if (h.list[k].op == store) begin
        data = h.list[k].data;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit has_bytes(logic [511:0] data, lsu_op store);
    for (int b = 0; b < 64; b++)
      if (store.wmask[b] && data[b*8 +: 8] !== store.wdata[b*8 +: 8]) return 0;
    return 1;
  endfunction

  // The L2's record of a store, or null before the store reaches it.
  function automatic l2_request request_of(lsu_op store);
    for (int i = l2.taken.size() - 1; i >= 0; i--)
      if (l2.taken[i].store_op == store) return l2.taken[i];
    return null;
  endfunction

  task automatic wait_answer(l2_request request, string what, int limit = 2000);
    int n = 0;
    while (request.t_answer < 0) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        sb.error($sformatf("%s: L2 request va %h not answered", what, {request.addr, 6'b0}));
        finish_test();
      end
    end
  endtask

  // Another name of the same physical page in the same VA sets.
  function automatic mapping same_set_alias(mapping of, logic [11:0] asid);
    logic [35:0] vpn;
    do begin
      vpn      = rng.next64();
      vpn[2:0] = of.vpn[2:0];
    end while (!sb.vpn_free(vpn));
    return sb.add_page(asid, vpn, of.ppn, 0, of.load_only);
  endfunction

  // Six lines of a page in the banks other than this one, for port 1 hits.
  function automatic void filler_lines(mapping page, int bank, output logic [47:0] lines[6]);
    for (int k = 0; k < 6; k++) lines[k] = va_of(page, k % 4, (bank + 1 + k) % 8, k / 4);
  endfunction

  // Pin a freshly filled slot: its load waits on port 1, whose response FIFO
  // the filler hits keep full while rsp_ready is low, so it cannot replay.
  // Eight fillers are more than the FIFO holds, and the last ones wait at
  // the port. Loads pushed just before on port 1 take the miss-queue entries
  // below it.
  task automatic pin_slot(mapping page, logic [47:0] va, mapping filler, logic [47:0] lines[6], string what,
                          lsu_op ahead[$] = {});
    longint unsigned line;
    int              reads_before;
    line = line_of(page, va);
    reads_before = sb.l2_reads;
    l2.hold_line(line);
    void'(lsu[1].push(new_load(1, page.asid, va, what)));
    wait_reads(reads_before + ahead.size() + 1, what);
    foreach (ahead[i]) wait_done(ahead[i], what);
    lsu[1].rsp_ready_low = 1;
    for (int k = 0; k < 8; k++) void'(lsu[1].push(new_load(1, filler.asid, lines[k % 6], "port 1 responses held")));
    cycles(30);
    l2.release_line(line);
    cycles(30);
  endtask

  task automatic pulse_reset(int length);
    for (int p = 0; p < 2; p++)
      if (lsu[p].idle()) void'(lsu[p].push(gen.make(p)));
    rst_n = 1'b0;
    cycles(length - 1);
    for (int p = 0; p < 2; p++)
      if (lsu[p].idle()) void'(lsu[p].push(gen.make(p)));
    cycles(1);
    rst_n = 1'b1;
  endtask

  function automatic void finish_test();
    sb.final_report();
    $display("configuration acknowledgements checked for latency %0d", ack_checks);
    $display("miss-queue entry %0d named at the L2 in banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", MQ_DEPTH - 1,
             last_entry_sent[0], last_entry_sent[1], last_entry_sent[2], last_entry_sent[3],
             last_entry_sent[4], last_entry_sent[5], last_entry_sent[6], last_entry_sent[7]);
    $display("test %s seed %0d cycles %0d", test_name, seed, cycle);
    if (sb.errors > 0) begin
      $display("BENCH FAIL %0d check failures", sb.errors);
      $fatal(1, "l1d_tb: %0d check failures", sb.errors);
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // ADDRESS SPACE FOR RANDOM TRAFFIC
  // Plain pages, alias pairs, a global page, a homonym pair and load-only pages
  // that the L2 may remap; the page count sets the hit rate.
  function automatic void random_space(int plain, int aliases, int load_only);
    mapping m;
    for (int i = 0; i < plain; i++) begin
      m = new_page(i % 3 == 0 ? asid_a : (i % 3 == 1 ? asid_b : asid_c));
      gen.names.push_back(m);
    end
    for (int i = 0; i < aliases; i++) begin
      m = new_page(i % 2 ? asid_a : asid_b);
      gen.names.push_back(m);
      gen.names.push_back(new_alias(m, i % 2 ? asid_a : asid_c));
    end
    m = new_page(asid_a, -1, 1);
    gen.names.push_back(m);
    m = new_page(asid_b);
    gen.names.push_back(m);
    gen.names.push_back(new_homonym(m, asid_c));
    for (int i = 0; i < load_only; i++) begin
      m = new_page(i % 2 ? asid_a : asid_c, -1, 0, 1);
      gen.names.push_back(m);
      remap_pool.push_back(m);
    end
  endfunction

  task automatic run_random(int count);
    random_left = count;
    random_on   = 1;
    drain("random traffic");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    int level;
    int pages;
    int aliases;
    int load_only;
    pages     = rng.range(6, 40);
    aliases   = rng.range(1, 4);
    load_only = rng.range(0, 3);
    random_space(pages, aliases, load_only);
    gen.store_pct = rng.range(10, 50);
    gen.set_span  = rng.range(1, 4);
    gen.bank_mask = 8'hFF;
    if (rng.percent(25)) begin
      gen.bank_mask = 8'h1 << rng.below(8);
      gen.bank_mask |= 8'h1 << rng.below(8);
    end
    level = rng.below(3);
    set_backpressure(level);
    l2.delay_min          = rng.range(0, 4);
    l2.delay_max          = l2.delay_min + rng.range(0, 40);
    l2.cfg_per_mille      = 0;
    l2.junk_pct           = 50;
    l2.reserved_per_mille = rng.percent(50) ? 5 : 0;
    if (rng.percent(50)) l2.cfg_per_mille = rng.range(1, 4);
    remap_per_mille       = remap_pool.size() > 0 ? 2 : 0;
    queue_depth           = rng.range(1, 4);
    $display("random: pages %0d stores %0d%% set span %0d banks %h back-pressure %0d L2 delay %0d..%0d configuration %0d per mille",
             pages, gen.store_pct, gen.set_span, gen.bank_mask, level, l2.delay_min, l2.delay_max,
             l2.cfg_per_mille);
    run_random(ops);
    l2.cfg_per_mille = 0;
    remap_per_mille  = 0;
    drain("random end");
  endtask

  // TEST: WORKLOAD
  // Hit rate at full speed on both ports, fill rate into one bank, and the two
  // latencies without contention.
  task automatic test_workload();
    mapping       page;
    mapping       fill_pages[$];
    lsu_op        ops[$];
    lsu_op        op;
    int           reads_before;
    int           hit_count;
    longint       first;
    longint       last;
    int           hit_latency;
    real          hits_per_clock;
    int           lines;
    int           first_beat;
    longint       span;
    int           installed;
    real          fill_rate;
    int           fill_latency;

    set_backpressure(0);
    l2.delay_min = 2;
    l2.delay_max = 6;
    page = new_page(asid_a, 0);
    gen.names.push_back(page);

    // warm every line of one page
    for (int i = 0; i < 64; i++) void'(lsu[i % 2].push(new_load(i % 2, asid_a, va_of(page, (i / 16) % 4, (i / 2) % 8, i % 2), "warm")));
    drain("workload warm-up");

    // hits on both ports, different banks every cycle
    reads_before = sb.l2_reads;
    lsu[0].log_rsp = 1;
    lsu[1].log_rsp = 1;
    lsu[0].rsp_cycles.delete();
    lsu[1].rsp_cycles.delete();
    for (int i = 0; i < 3000; i++) begin
      ops.push_back(lsu[0].push(new_load(0, asid_a, va_of(page, (i / 8) % 4, i % 8, (i / 32) % 2), "hit")));
      ops.push_back(lsu[1].push(new_load(1, asid_a, va_of(page, (i / 8 + 1) % 4, (i + 4) % 8, (i / 64) % 2), "hit")));
    end
    drain("workload hits");
    lsu[0].log_rsp = 0;
    lsu[1].log_rsp = 0;
    if (sb.l2_reads != reads_before) sb.error("workload: resident lines missed during the hit phase");
    first = ops[0].t_done + 100;
    last  = first + 2000;
    hit_count = 0;
    foreach (lsu[0].rsp_cycles[i]) if (lsu[0].rsp_cycles[i] >= first && lsu[0].rsp_cycles[i] < last) hit_count++;
    foreach (lsu[1].rsp_cycles[i]) if (lsu[1].rsp_cycles[i] >= first && lsu[1].rsp_cycles[i] < last) hit_count++;
    hits_per_clock = real'(hit_count) / real'(last - first);
    hit_latency = 0;
    foreach (ops[i]) if (ops[i].t_done - ops[i].t_accept > hit_latency) hit_latency = ops[i].t_done - ops[i].t_accept;

    // back-to-back fills into bank 5, in distinct sets
    for (int i = 0; i < 2; i++) fill_pages.push_back(new_page(asid_a, 1 + i));
    l2.hold_all  = 1;
    l2.delay_min = 0;
    l2.delay_max = 0;
    reads_before = sb.l2_reads;
    lines = 6;
    for (int i = 0; i < lines; i++) void'(lsu[1].push(new_load(1, asid_a, va_of(fill_pages[i / 4], i % 4, 5), "fill rate")));
    wait_reads(reads_before + lines, "workload fill phase");
    cycles(20);
    first_beat = l2.beat0_cycles.size();
    l2.hold_all = 0;
    drain("workload fills");
    span = l2.beat1_cycles[first_beat + lines - 1] - l2.beat0_cycles[first_beat] + 1;
    installed = 0;
    ops.delete();
    reads_before = sb.l2_reads;
    for (int i = 0; i < lines; i++) ops.push_back(lsu[1].push(new_load(1, asid_a, va_of(fill_pages[i / 4], i % 4, 5), "installed")));
    drain("workload fill check");
    foreach (ops[i]) if (ops[i].t_done - ops[i].t_accept == hit_latency) installed++;
    if (sb.l2_reads != reads_before) sb.error("workload: a filled line was not installed");
    fill_rate = real'(installed) / real'(span);

    // Fill latency: probes timed against beat 0 of a held fill. A response
    // leaves hit_latency - 2 cycles after its lookup read the tags, so every
    // answer of the line dates a lookup that hit it.
    fill_latency = 99;
    for (int k = 2; k <= 10; k++) begin
      mapping      probe_page;
      logic [47:0] va;
      lsu_op       miss;
      lsu_op       probe;
      int          beats;
      longint      beat0;
      longint      seen;
      probe_page = new_page(asid_a, 4 + (k % 4));
      va = va_of(probe_page, k % 4, 2);
      l2.hold_all = 1;
      reads_before = sb.l2_reads;
      miss = lsu[1].push(new_load(1, asid_a, va, "fill latency miss"));
      wait_reads(reads_before + 1, "workload fill latency");
      cycles(10);
      beats = l2.beat0_cycles.size();
      l2.hold_all = 0;
      // beat 0 is driven in the next cycle; the probe transfers k - 2 cycles later
      cycles(k - 2);
      probe = lsu[0].push(new_load(0, asid_a, va, "fill latency probe"));
      drain("workload fill latency");
      beat0 = l2.beat0_cycles[beats];
      seen  = probe.t_done < miss.t_done ? probe.t_done : miss.t_done;
      seen  = seen - (hit_latency - 2) - beat0;
      if (probe.t_done - probe.t_accept == hit_latency && probe.t_accept + 2 - beat0 < seen)
        seen = probe.t_accept + 2 - beat0;
      $display("workload: probe %0d cycles after beat 0, latency %0d; line first seen %0d cycles after beat 0",
               probe.t_accept - beat0, probe.t_done - probe.t_accept, seen);
      if (seen < fill_latency) fill_latency = int'(seen);
    end

    // mixed traffic for activity
    random_space(10, 2, 0);
    gen.store_pct = 20;
    l2.delay_min = 2;
    l2.delay_max = 20;
    run_random(3000);

    $display("FIGURE hits_per_clock %0.3f", hits_per_clock);
    $display("FIGURE fill_lines_per_clock %0.3f", fill_rate);
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE fill_latency_cycles %0d", fill_latency);
    $display("workload: %0d hits in %0d cycles, %0d of %0d lines installed in %0d cycles",
             hit_count, last - first, installed, lines, span);
    if (hits_per_clock < 2.0) sb.error($sformatf("hits_per_clock %0.3f is below 2.0", hits_per_clock));
    if (fill_rate < 0.5) sb.error($sformatf("fill_lines_per_clock %0.3f is below 0.5", fill_rate));
    if (hit_latency > 8) sb.error($sformatf("hit_latency_cycles %0d is over 8", hit_latency));
    if (fill_latency > 7) sb.error($sformatf("fill_latency_cycles %0d is over 7", fill_latency));
  endtask

  // TEST: HAZARDS
  task automatic test_hazards();
    set_backpressure(0);
    l2.delay_min = 1;
    l2.delay_max = 4;

    // Store hit to one way while a fill for another line of the set arrives,
    // at offsets from the store's transfer to beat 0.
    for (int t = 0; t < 12; t++) begin
      mapping          pages[5];
      logic [47:0]     va[5];
      int              setlow;
      int              half;
      int              offset;
      longint unsigned fill_line;
      lsu_op           store;
      int              beats;
      setlow = t % 4;
      half   = t % 2;
      offset = t - 4;
      for (int j = 0; j < 5; j++) begin
        pages[j] = new_page(asid_a, t / 4);
        va[j]    = va_of(pages[j], setlow, 6, half);
      end
      for (int j = 0; j < 4; j++) void'(lsu[0].push(new_load(0, asid_a, va[j], "set warm")));
      drain("store and fill warm-up");
      for (int j = 1; j < 4; j++) void'(lsu[1].push(new_load(1, asid_a, va[j], "set touch")));
      drain("store and fill touch");
      fill_line = line_of(pages[4], va[4]);
      beats = l2.beat0_cycles.size();
      l2.hold_line(fill_line);
      void'(lsu[1].push(new_load(1, asid_a, va[4], "fill of the set")));
      wait_reads(sb.l2_reads + 1, "store and fill");
      cycles(6);
      l2.release_at[fill_line] = cycle + 4 + offset;
      l2.release_line(fill_line);
      cycles(4);
      store = lsu[0].push(random_store(asid_a, va[0], "store hit in the fill window"));
      void'(lsu[0].push(new_load(0, asid_a, va[0], "same half after the store")));
      cycles(1);
      void'(lsu[1].push(new_load(1, asid_a, va[0], "port 1 after the store")));
      drain("store and fill");
      if (l2.beat0_cycles.size() > beats)
        $display("hazards: store at %0d, beat 0 at %0d", store.t_accept, l2.beat0_cycles[beats]);
      for (int j = 0; j < 5; j++) void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[j], "set read back")));
      void'(lsu[0].push(new_load(0, asid_a, {va[0][47:7], ~va[0][6], 6'b0}, "other half")));
      drain("store and fill read back");
    end

    // A load misses, then a store to the line; the L2 answers in line order.
    for (int t = 0; t < 6; t++) begin
      mapping          page;
      mapping          other;
      logic [47:0]     va;
      logic [47:0]     store_va;
      lsu_op           load;
      lsu_op           store;
      longint unsigned line;
      page  = new_page(asid_b, t);
      other = new_alias(page, t % 2 ? asid_b : asid_c);
      va    = va_of(page, t % 4, 1, t % 2);
      store_va = t < 3 ? va : va_of(other, t % 4, 1, t % 2);
      line  = line_of(page, va);
      l2.hold_line(line);
      load = lsu[t % 2].push(new_load(t % 2, asid_b, va, "load before the store"));
      wait_reads(sb.l2_reads + 1, "read then store");
      load.in_bank = 1;
      store = lsu[0].push(random_store(t < 3 ? asid_b : other.asid, store_va, "store after the read"));
      cycles(30);
      l2.release_line(line);
      wait_done(store, "read then store");
      void'(lsu[0].push(new_load(0, asid_b, va, "after the acknowledgement")));
      void'(lsu[1].push(new_load(1, asid_b, va, "after the acknowledgement")));
      void'(lsu[1].push(new_load(1, other.asid, va_of(other, t % 4, 1, t % 2), "other name after the acknowledgement")));
      drain("read then store");
    end

    // A port 0 load misses and a store to its half line follows in the next
    // cycle. The L2 answers the read first and holds the echo for 0 to 7
    // cycles, so the woken load replays while the store awaits its echo.
    for (int t = 0; t < 8; t++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      lsu_op           load;
      lsu_op           store;
      int              reads_before;
      int              beats;
      page = new_page(t % 2 ? asid_a : asid_c, t);
      va   = va_of(page, t % 4, (t + 3) % 8, t % 2);
      line = line_of(page, va);
      l2.hold_line(line);
      reads_before = sb.l2_reads;
      beats = l2.beat0_cycles.size();
      load  = lsu[0].push(new_load(0, page.asid, va, "load miss before the store"));
      store = lsu[0].push(random_store(page.asid, va, "store right after the load miss"));
      wait_reads(reads_before + 1, "read answered before the store");
      wait_received(store, "read answered before the store");
      l2.release_line(line);
      wait_beat0(beats + 1, "read answered before the store");
      l2.hold_line(line);
      cycles(t);
      l2.release_line(line);
      wait_done(store, "read answered before the store");
      void'(lsu[0].push(new_load(0, page.asid, va, "after the acknowledgement")));
      void'(lsu[1].push(new_load(1, page.asid, va, "after the acknowledgement")));
      drain("read answered before the store");
      if (t == 0) $display("hazards: load taken %0d, store %0d, beat 0 %0d, echo %0d, load answered %0d",
                           load.t_accept, store.t_accept, l2.beat0_cycles[beats], store.t_echo, load.t_done);
    end

    // A port 0 load misses. After its fill, a store to the same half line is
    // taken at offsets from one cycle before beat 1 to 13 cycles after, so it
    // meets the woken load's replay grant and compare in every order.
    begin
      bit covered[int];
      for (int t = 0; t < 15; t++) begin
        mapping          page;
        logic [47:0]     va;
        longint unsigned line;
        lsu_op           store;
        int              beats;
        page = new_page(t % 2 ? asid_b : asid_a, t % 8);
        va   = va_of(page, t % 4, (t + 5) % 8, (t / 4) % 2);
        line = line_of(page, va);
        l2.hold_line(line);
        beats = l2.beat0_cycles.size();
        void'(lsu[0].push(new_load(0, page.asid, va, "load miss before the swept store")));
        wait_reads(sb.l2_reads + 1, "swept store");
        cycles(4);
        l2.release_line(line);
        cycles(t);
        store = lsu[0].push(random_store(page.asid, va, "store swept after the fill"));
        drain("swept store");
        covered[int'(store.t_accept - l2.beat1_cycles[beats])] = 1;
        void'(lsu[0].push(new_load(0, page.asid, va, "after the swept store")));
        drain("swept store read back");
      end
      for (int d = 0; d <= 12; d++)
        if (!covered.exists(d)) sb.error($sformatf("swept store: no store taken %0d cycles after beat 1", d));
    end

    // A store hits a slot whose woken load still waits on port 1, so it does
    // not update the copy and its echo must invalidate the slot. Port 0 loads
    // of the half line are taken in every cycle from the echo's transfer to ten
    // cycles after, in streams that start 0, 2, 4 or 6 cycles after it, since
    // the loads that wait for the echo soon fill the miss queue. In odd cases
    // the load is still pending when the echo arrives, so the echo waits for
    // its replay.
    begin
      bit covered[int];
      for (int t = 0; t < 8; t++) begin
        mapping          page;
        mapping          filler;
        logic [47:0]     fillers[6];
        logic [47:0]     va;
        longint unsigned line;
        lsu_op           store;
        lsu_op           loads[$];
        int              bank;
        bank   = (t + 2) % 8;
        page   = new_page(asid_b, t, 0, 0, t);
        filler = new_page(asid_c, (t + 4) % 8);
        va     = va_of(page, t % 4, bank, t % 2);
        line   = line_of(page, va);
        filler_lines(filler, bank, fillers);
        foreach (fillers[k]) void'(lsu[1].push(new_load(1, asid_c, fillers[k], "filler warm")));
        drain("echo after a woken load warm-up");
        pin_slot(page, va, filler, fillers, "woken load pending");
        l2.hold_line(line);
        store = lsu[0].push(random_store(asid_b, va, "store beside a woken load"));
        wait_received(store, "echo after a woken load");
        if (t % 2 == 0) begin
          lsu[1].rsp_ready_low = 0;
          cycles(30);
        end
        l2.release_line(line);
        cycles(2 * (t / 2));
        for (int i = 0; i < 12; i++) loads.push_back(lsu[0].push(new_load(0, asid_b, va, "load from the echo on")));
        if (t % 2 == 1) begin
          cycles(4);
          lsu[1].rsp_ready_low = 0;
        end
        drain("echo after a woken load");
        foreach (loads[i]) covered[int'(loads[i].t_accept - store.t_echo)] = 1;
        void'(lsu[1].push(new_load(1, asid_b, va, "after the echo")));
        drain("echo after a woken load read back");
      end
      for (int d = 0; d <= 10; d++)
        if (!covered.exists(d)) sb.error($sformatf("echo after a woken load: no port 0 load taken %0d cycles after the echo", d));
    end

    // Own read. With X not cached, port 0 takes a store to X, a load of X and
    // a second store to X. The L2 holds the first echo until both stores have
    // arrived and 0 to 8 cycles more. The load must read the line after the
    // first store and before the second.
    for (int t = 0; t <= 8; t++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      lsu_op           first;
      lsu_op           load;
      lsu_op           second;
      lsu_op           after;
      logic [511:0]    expected;
      page = new_page(t % 2 ? asid_a : asid_b, t % 8);
      va   = va_of(page, t % 4, t % 8, (t / 2) % 2);
      line = line_of(page, va);
      l2.hold_line(line);
      first  = lsu[0].push(random_store(page.asid, va, "first store, line not cached"));
      load   = lsu[0].push(new_load(0, page.asid, va, "load between two stores"));
      second = lsu[0].push(random_store(page.asid, va, "second store"));
      wait_received(first, "own read");
      wait_received(second, "own read");
      cycles(t);
      l2.release_line(line);
      wait_done(load, "own read");
      wait_done(second, "own read");
      after = lsu[0].push(new_load(0, page.asid, va, "after both acknowledgements"));
      void'(lsu[1].push(new_load(1, page.asid, va, "after both acknowledgements")));
      drain("own read");
      if (!stored_half(first, expected) || load.rsp_data !== expected)
        sb.error($sformatf("own read: hold %0d in bank %0d, load taken %0d and answered %0d does not return the first store's half line%s",
                           t, t % 8, load.t_accept, load.t_done,
                           has_bytes(load.rsp_data, second) ? " (it has the second store's bytes)" : ""));
      if (!stored_half(second, expected) || after.rsp_data !== expected)
        sb.error($sformatf("own read: hold %0d in bank %0d, load taken %0d after both acknowledgements lacks the second store",
                           t, t % 8, after.t_accept));
      if (t == 0) $display("hazards: own read, stores taken %0d and %0d, load %0d, echoes %0d and %0d, load answered %0d",
                           first.t_accept, second.t_accept, load.t_accept, first.t_echo, second.t_echo, load.t_done);
    end

    // Echo timing. A port 1 load of X misses and a port 0 store to X misses
    // behind its read, so the fill installs X under the store's name without
    // the store. The echo must remove that copy before a port 0 load of X taken
    // after the echo can hit it. One load per case, d cycles after the echo.
    begin
      bit covered[int];
      for (int d = 0; d <= 8; d++) begin
        mapping          page;
        logic [47:0]     va;
        longint unsigned line;
        lsu_op           ahead;
        lsu_op           store;
        lsu_op           load;
        longint          echo_due;
        int              bank;
        int              beats;
        bank  = (d + 5) % 8;
        page  = new_page(d % 2 ? asid_c : asid_a, d % 8);
        va    = va_of(page, (d + 1) % 4, bank, d % 2);
        line  = line_of(page, va);
        beats = l2.beat0_cycles.size();
        l2.hold_line(line);
        ahead = lsu[1].push(new_load(1, page.asid, va, "port 1 miss ahead of the store"));
        wait_reads(sb.l2_reads + 1, "echo timing");
        ahead.in_bank = 1;
        store = lsu[0].push(random_store(page.asid, va, "store behind the read"));
        wait_received(store, "echo timing");
        l2.release_line(line);
        wait_beat0(beats + 1, "echo timing");
        l2.hold_line(line);
        wait_done(ahead, "echo timing");
        cycles(10);

        // The echo is driven in the cycle after the release cycle, and a load
        // pushed at a falling edge transfers in the next cycle.
        echo_due = cycle + 4;
        l2.release_line_at(line, echo_due);
        l2.release_line(line);
        while (cycle < echo_due + d) cycles(1);
        load = lsu[0].push(new_load(0, page.asid, va, "load after the echo"));
        wait_done(load, "echo timing");
        drain("echo timing");
        if (store.t_echo >= 0) covered[int'(load.t_accept - store.t_echo)] = 1;
        if (!has_bytes(load.rsp_data, store))
          sb.error($sformatf("echo timing: port 0 load taken %0d cycles after the echo (echo %0d, load taken %0d) in bank %0d lacks the store's bytes",
                             load.t_accept - store.t_echo, store.t_echo, load.t_accept, bank));
      end
      for (int d = 0; d <= 8; d++)
        if (!covered.exists(d)) sb.error($sformatf("echo timing: no port 0 load taken %0d cycles after the echo", d));
    end

    // Store through one name while the other name holds the line.
    for (int t = 0; t < 8; t++) begin
      mapping      page;
      mapping      other;
      logic [47:0] va_one;
      logic [47:0] va_two;
      lsu_op       store;
      page   = new_page(asid_a, t);
      other  = new_alias(page, t % 2 ? asid_a : asid_b);
      va_one = va_of(page, t % 4, 3, t % 2);
      va_two = va_of(other, t % 4, 3, t % 2);
      void'(lsu[1].push(new_load(1, other.asid, va_two, "other name cached")));
      if (t % 4 == 1) void'(lsu[0].push(new_load(0, asid_a, va_one, "first name cached")));
      drain("alias warm-up");
      store = lsu[0].push(random_store(asid_a, va_one, "store through one name"));
      if (t % 4 == 2) void'(lsu[1].push(new_load(1, other.asid, va_two, "other name during the store")));
      wait_done(store, "alias store");
      void'(lsu[1].push(new_load(1, other.asid, va_two, "other name after the acknowledgement")));
      void'(lsu[0].push(new_load(0, other.asid, va_two, "other name after the acknowledgement")));
      drain("alias store");
    end

    // A store stream to one line that loads on both ports read.
    begin
      mapping page;
      page = new_page(asid_c, 6);
      l2.delay_min = 1;
      l2.delay_max = 10;
      for (int i = 0; i < 400; i++) begin
        logic [47:0] va;
        va = va_of(page, 2, 4, rng.below(2));
        if (rng.percent(70)) void'(lsu[0].push(random_store(asid_c, va, "store stream")));
        else void'(lsu[0].push(new_load(0, asid_c, va, "port 0 load in the stream")));
        va = va_of(page, 2, 4, rng.below(2));
        void'(lsu[1].push(new_load(1, asid_c, va, "port 1 load in the stream")));
      end
      drain("store stream");
    end

    // The cases below run in bank 0, the instance that the bank partition's
    // own checks simulate in place. A store updates its copy in way 0 or 2
    // of a set, and before its echo a fill takes the next way of the same
    // set. The store keeps its record, so the echo leaves the copy and a load
    // after the acknowledgement hits. Held reads taken just before the store
    // put it in each of the first seven miss-queue entries in turn.
    for (int t = 0; t < 7; t++) begin
      mapping          pages[4];
      logic [47:0]     va[4];
      longint unsigned line;
      longint unsigned held[$];
      lsu_op           ahead[$];
      lsu_op           store;
      lsu_op           fill;
      int              way;
      int              reads_before;
      way = 2 * (t % 2);
      flush_cache("store record beside a fill");
      for (int j = 0; j <= way + 1; j++) begin
        pages[j] = new_page(asid_a, 4 + t % 4, 0, 0, j);
        va[j]    = va_of(pages[j], t % 4, 0, t % 2);
      end
      for (int j = 0; j <= way; j++) begin
        void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[j], "set warm")));
        drain("store record beside a fill warm-up");
      end
      line = line_of(pages[way], va[way]);
      l2.hold_line(line);
      for (int i = 0; i < t; i++) begin
        mapping      page;
        logic [47:0] ahead_va;
        page     = new_page(asid_d);
        ahead_va = va_of(page, (t + 1) % 4, 0, i % 2);
        held.push_back(line_of(page, ahead_va));
        l2.hold_line(held[i]);
        ahead.push_back(lsu[0].push(new_load(0, asid_d, ahead_va, "entry ahead of the store")));
      end
      store = lsu[0].push(random_store(asid_a, va[way], "store hit before a fill of the next way"));
      wait_received(store, "store record beside a fill");
      foreach (held[i]) l2.release_line(held[i]);
      foreach (ahead[i]) wait_done(ahead[i], "store record beside a fill");
      fill = lsu[1].push(new_load(1, asid_a, va[way + 1], "fill of the next way"));
      wait_done(fill, "store record beside a fill");
      l2.release_line(line);
      wait_done(store, "store record beside a fill");
      reads_before = sb.l2_reads;
      void'(lsu[0].push(new_load(0, asid_a, va[way], "updated copy after the acknowledgement")));
      drain("store record beside a fill");
      expect_reads(reads_before, 0, $sformatf("store record in way %0d beside a fill of way %0d, %0d entries ahead",
                                              way, way + 1, t));
    end

    // Store A goes through a name that is not cached, so its echo invalidates
    // the copy under the other name, in way 0 of its set. Store B hits way 0
    // of another set and is taken 0 to 5 cycles after A's echo, so one case
    // compares while that invalidation lands. B still updates its copy, and a
    // load after B's acknowledgement hits.
    begin
      bit covered[int];
      for (int d = 0; d <= 5; d++) begin
        mapping          page_x;
        mapping          other_x;
        mapping          page_y;
        logic [47:0]     va_x;
        logic [47:0]     va_other;
        logic [47:0]     va_y;
        longint unsigned line_x;
        lsu_op           store_a;
        lsu_op           store_b;
        longint          echo_due;
        int              reads_before;
        flush_cache("store beside an echo");
        page_x   = new_page(asid_b, d % 4, 0, 0, d % 8);
        other_x  = new_alias(page_x, asid_c, 4 + d % 4);
        page_y   = new_page(asid_b, (d + 2) % 4);
        va_x     = va_of(page_x, d % 4, 0, d % 2);
        va_other = va_of(other_x, d % 4, 0, d % 2);
        va_y     = va_of(page_y, (d + 1) % 4, 0, (d / 2) % 2);
        line_x   = line_of(page_x, va_x);
        void'(lsu[1].push(new_load(1, asid_c, va_other, "other name cached")));
        void'(lsu[0].push(new_load(0, asid_b, va_y, "store target cached")));
        drain("store beside an echo warm-up");
        l2.hold_line(line_x);
        store_a = lsu[0].push(random_store(asid_b, va_x, "store through the uncached name"));
        wait_received(store_a, "store beside an echo");
        cycles(10);
        echo_due = cycle + 4;
        l2.release_line_at(line_x, echo_due);
        l2.release_line(line_x);
        while (cycle < echo_due + d) cycles(1);
        store_b = lsu[0].push(random_store(asid_b, va_y, "store hit beside the echo"));
        wait_done(store_a, "store beside an echo");
        wait_done(store_b, "store beside an echo");
        if (store_a.t_echo >= 0) covered[int'(store_b.t_accept - store_a.t_echo)] = 1;
        reads_before = sb.l2_reads;
        void'(lsu[0].push(new_load(0, asid_b, va_y, "updated copy after the acknowledgement")));
        drain("store beside an echo");
        expect_reads(reads_before, 0, $sformatf("store taken %0d cycles after another store's echo",
                                                store_b.t_accept - store_a.t_echo));
        void'(lsu[1].push(new_load(1, asid_c, va_other, "other name after the echo")));
        drain("store beside an echo read back");
      end
      for (int d = 0; d <= 5; d++)
        if (!covered.exists(d)) sb.error($sformatf("store beside an echo: no store taken %0d cycles after the echo", d));
    end

    // An echo needs no macro slot, so the bank keeps taking accesses while it
    // arrives: port 1 loads to bank 0 are taken in every cycle across the
    // echo. Port 0 has no credit meanwhile, so the store's acknowledgement
    // cannot take the bank's slot; as in pin_slot, eight fillers are more
    // than its response FIFO holds.
    begin
      mapping          page;
      mapping          filler;
      logic [47:0]     fillers[6];
      logic [47:0]     va;
      longint unsigned line;
      lsu_op           store;
      lsu_op           stream[$];
      page   = new_page(asid_a, 3);
      filler = new_page(asid_c, 5);
      filler_lines(filler, 0, fillers);
      for (int j = 0; j < 8; j++) void'(lsu[j % 2].push(new_load(j % 2, asid_a, va_of(page, j % 4, 0, j / 4), "bank 0 warm")));
      foreach (fillers[k]) void'(lsu[0].push(new_load(0, asid_c, fillers[k], "filler warm")));
      drain("echo beside a stream warm-up");
      va   = va_of(page, 1, 0, 0);
      line = line_of(page, va);
      l2.hold_line(line);
      store = lsu[0].push(random_store(asid_a, va, "store whose echo meets a stream"));
      wait_received(store, "echo beside a stream");
      lsu[0].rsp_ready_low = 1;
      for (int k = 0; k < 8; k++) void'(lsu[0].push(new_load(0, asid_c, fillers[k % 6], "port 0 responses held")));
      cycles(30);
      for (int i = 0; i < 40; i++)
        stream.push_back(lsu[1].push(new_load(1, asid_a, va_of(page, i % 4, 0, (i / 4) % 2), "hit stream beside an echo")));
      cycles(16);
      l2.release_line(line);
      foreach (stream[i]) wait_done(stream[i], "echo beside a stream");
      lsu[0].rsp_ready_low = 0;
      drain("echo beside a stream");
      if (store.t_echo < stream[0].t_accept + 2 || store.t_echo > stream[stream.size() - 1].t_accept - 8)
        sb.error($sformatf("echo beside a stream: echo at %0d, outside the stream from %0d to %0d",
                           store.t_echo, stream[0].t_accept, stream[stream.size() - 1].t_accept));
      for (int i = 1; i < stream.size(); i++)
        if (stream[i].t_accept != stream[i - 1].t_accept + 1)
          sb.error($sformatf("echo beside a stream: port 1 load taken %0d cycles after the one before (echo at %0d, load at %0d)",
                             stream[i].t_accept - stream[i - 1].t_accept, store.t_echo, stream[i].t_accept));
    end

    // Store S of N, full mask, hits N's copy and updates it, while a plain
    // read of N sent before S is held at the L2. The echo of an older store
    // through the alias A, in N's set, arrives e cycles after S and removes
    // that copy, and a port 0 load L of S's half line follows S by d cycles.
    // L must return S's bytes. Which pairs (e, d) put the echo's invalidation
    // in L's tag read depends on the pipeline, so the sweep covers e = 0 to 5
    // with d = 6 and 7.
    begin
      bit covered[int];
      int lost;
      l2.delay_min = 1;
      l2.delay_max = 4;
      lost = 0;
      for (int c = 0; c < 12; c++) begin
        mapping          page;
        mapping          other;
        logic [47:0]     va;
        logic [47:0]     va_other;
        longint unsigned line;
        lsu_op           first;
        lsu_op           ahead;
        lsu_op           alias_store;
        lsu_op           plain;
        lsu_op           store;
        lsu_op           load;
        l2_request       own_read;
        l2_request       plain_read;
        l2_request       alias_request;
        int              e;
        int              d;
        longint          start;
        e = c / 2;
        d = 6 + c % 2;
        flush_cache("store lost to an alias echo");
        page     = new_page(asid_b, c / 4, 0, 0, c % 8);
        other    = same_set_alias(page, asid_b);
        va       = va_of(page, c % 4, c % 8, 0);
        va_other = va_of(other, c % 4, c % 8, 1);
        line     = line_of(page, va);
        l2.hold_line(line);

        // own read of N, store through A
        first = lsu[0].push(random_store(asid_b, {va[47:7], 1'b1, 6'b0}, "store of N, not cached"));
        wait_received(first, "store lost to an alias echo");
        ahead = lsu[0].push(new_load(0, asid_b, va, "load held behind the store of N"));
        wait_reads(sb.l2_reads + 1, "store lost to an alias echo");
        own_read = l2.taken[l2.taken.size() - 1];
        alias_store = lsu[0].push(random_store(asid_b, va_other, "store through the alias"));
        wait_received(alias_store, "store lost to an alias echo");
        l2.pass_line(line, 1);
        wait_done(first, "store lost to an alias echo");
        cycles(10);

        // plain read of N, own read's fill
        plain = lsu[0].push(new_load(0, asid_b, va, "plain read of N"));
        wait_reads(sb.l2_reads + 1, "store lost to an alias echo");
        plain_read = l2.taken[l2.taken.size() - 1];
        l2.pass_line(line, 1);
        wait_done(ahead, "store lost to an alias echo");
        cycles(10);

        // S, the alias echo and L
        start = cycle;
        store = lsu[0].push(new_store(asid_b, va, rng.bits512(), '1, "store hit on N"));
        l2.pass_line(line, 1, start + e);
        while (cycle < start + d) cycles(1);
        load = lsu[0].push(new_load(0, asid_b, va, "load of N after the store"));
        cycles(30);
        l2.release_line(line);
        wait_done(load, "store lost to an alias echo");
        drain("store lost to an alias echo");

        alias_request = request_of(alias_store);
        if (alias_request != null && alias_request.t_answer == store.t_accept + e &&
            load.t_accept == store.t_accept + d && own_read.t_answer >= 0 &&
            own_read.t_answer < store.t_accept && ahead.t_done < store.t_accept &&
            plain_read.t_answer > load.t_accept)
          covered[c] = 1;
        if (!has_bytes(load.rsp_data, store)) begin
          lost++;
          sb.error($sformatf("store lost to an alias echo: port 0 load in bank %0d taken %0d cycles after the store lacks its bytes (store %0d, alias echo %0d, load answered %0d)",
                             c % 8, load.t_accept - store.t_accept, store.t_accept,
                             alias_request != null ? alias_request.t_answer : -1, load.t_done));
        end
      end
      $display("hazards: store lost to an alias echo, %0d of 12 alignments set up, %0d loads without the store's bytes",
               covered.num(), lost);
      for (int c = 0; c < 12; c++)
        if (!covered.exists(c))
          sb.error($sformatf("store lost to an alias echo: echo %0d and load %0d cycles after the store not set up",
                             c / 2, 6 + c % 2));
    end

    // Two port 1 loads of one name, the second taken after the first. The
    // first load's read goes to the L2 behind a full store S, while an older
    // read of the line, performed before S, installs a copy before S's echo.
    // The second load, taken 3 to 10 cycles after that fill's beat 0 and 10
    // cycles before S's echo, must not return older data than the first. In the alias group both reads
    // are reads of their own behind an unechoed store of N and S goes through
    // the alias B. In the global group S and the older read use the name
    // under ASID B and both loads the name under ASID A, so the first load
    // cannot merge into the older read.
    begin
      int set_up[2];
      int older_data[2];
      set_up     = '{0, 0};
      older_data = '{0, 0};
      for (int c = 0; c < 16; c++) begin
        bit              global_case;
        string           what;
        int              offset;
        mapping          page;
        mapping          other;
        logic [47:0]     va;
        logic [47:0]     va_store;
        logic [11:0]     asid_store;
        logic [11:0]     asid_ahead;
        longint unsigned line;
        lsu_op           first;
        lsu_op           ahead;
        lsu_op           store;
        lsu_op           earlier;
        lsu_op           later;
        l2_request       ahead_read;
        l2_request       earlier_read;
        l2_request       store_request;
        longint          start;
        global_case = c >= 8;
        what        = global_case ? "load after load, global page" : "load after load, alias store";
        offset      = 3 + c % 8;
        flush_cache(what);
        if (global_case) begin
          page       = new_page(asid_a, c % 8, 1);
          va         = va_of(page, c % 4, c % 8, 0);
          va_store   = va;
          asid_store = asid_b;
          asid_ahead = asid_b;
        end else begin
          page       = new_page(asid_a, c % 8);
          other      = new_alias(page, asid_c);
          va         = va_of(page, c % 4, c % 8, 0);
          va_store   = va_of(other, c % 4, c % 8, 0);
          asid_store = asid_c;
          asid_ahead = asid_a;
        end
        line = line_of(page, va);
        l2.hold_line(line);

        // older read, S and the first load
        first = null;
        if (!global_case) begin
          first = lsu[0].push(random_store(asid_a, {va[47:7], 1'b1, 6'b0}, "store of N, not cached"));
          wait_received(first, what);
        end
        ahead = lsu[1].push(new_load(1, asid_ahead, va, "port 1 load with the older read"));
        wait_reads(sb.l2_reads + 1, what);
        ahead_read = l2.taken[l2.taken.size() - 1];
        ahead.in_bank = 1;
        store = lsu[0].push(new_store(asid_store, va_store, rng.bits512(), '1, "full store between the reads"));
        wait_received(store, what);
        store_request = request_of(store);
        earlier = lsu[1].push(new_load(1, asid_a, va, "first of two port 1 loads"));
        wait_reads(sb.l2_reads + 1, what);
        earlier_read = l2.taken[l2.taken.size() - 1];
        cycles(10);

        // older fill, second load, S's echo
        l2.pass_line(line, global_case ? 1 : 2);
        wait_answer(ahead_read, what);
        while (cycle < ahead_read.t_answer + offset - 1) cycles(1);
        start = cycle;
        later = lsu[1].push(new_load(1, asid_a, va, "second of two port 1 loads"));
        l2.release_line_at(line, start + 10);
        l2.release_line(line);
        wait_done(earlier, what);
        wait_done(later, what);
        drain(what);

        if (store_request != null && earlier_read.t_taken > store_request.t_taken &&
            ahead_read.t_answer < store.t_echo && later.t_accept == ahead_read.t_answer + offset &&
            later.t_accept < store.t_echo && has_bytes(earlier.rsp_data, store) &&
            (first == null || first.t_echo < ahead_read.t_answer))
          set_up[global_case]++;
        if (has_bytes(earlier.rsp_data, store) && !has_bytes(later.rsp_data, store)) begin
          older_data[global_case]++;
          sb.error($sformatf("%s: port 1 load taken %0d lacks the store's bytes that the port 1 load taken %0d returned (older fill %0d, store echo %0d, loads answered %0d and %0d)",
                             what, later.t_accept, earlier.t_accept, ahead_read.t_answer, store.t_echo,
                             later.t_done, earlier.t_done));
        end
      end
      $display("hazards: load after load, %0d of 8 alias cases and %0d of 8 global cases set up, %0d and %0d returned older data",
               set_up[0], set_up[1], older_data[0], older_data[1]);
      if (set_up[0] == 0) sb.error("load after load, alias store: no case set up");
      if (set_up[1] == 0) sb.error("load after load, global page: no case set up");
    end

    // Homonym fills. VA line V is mapped under ASIDs A and B on non-global
    // pages, to two physical lines of one set. Load LA of (A, V) and load LB
    // of (B, V) miss on opposite ports, in both orders, and A's fill arrives
    // while B's read is held at the L2. A read of another name must not keep
    // A's fill from installing for every lookup, so a later port 0 load of
    // A's other half must hit in HIT_CYCLES with no line read. It is taken 5
    // to 13 cycles after A's beat 0 (5 is the first offset whose tag read the
    // fill latency rule covers), after both fills, or after an invalidate of
    // B that follows them.
    begin
      string what;
      int    set_up;
      int    missed;
      what   = "homonym fills";
      set_up = 0;
      missed = 0;
      for (int c = 0; c < 26; c++) begin
        string           variant;
        mapping          page_a;
        mapping          page_b;
        logic [47:0]     va;
        longint unsigned line_a;
        longint unsigned line_b;
        lsu_op           load_a;
        lsu_op           load_b;
        lsu_op           later;
        l2_request       read_a;
        l2_request       read_b;
        cfg_packet       packet;
        longint          release_cycle;
        int              port_a;
        int              offset;
        int              reads_before;
        int              reads_later;
        int              later_reads;
        bit              ready;
        bit              hit;
        port_a  = c % 2;
        offset  = 5 + c / 2;
        variant = c < 18 ? $sformatf("taken %0d cycles after A's beat 0", offset) :
                  c < 22 ? "taken after both fills" : "taken after an invalidate of B";
        flush_cache(what);
        page_a = new_page(asid_a, c % 8);
        page_b = new_homonym(page_a, asid_b);
        va     = va_of(page_a, c % 4, (c + 3) % 8, 0);
        line_a = line_of(page_a, va);
        line_b = line_of(page_b, va);
        l2.hold_line(line_a);
        l2.hold_line(line_b);

        // LA and LB miss
        reads_before = sb.l2_reads;
        load_a = lsu[port_a].push(new_load(port_a, asid_a, va, "load of V under A"));
        wait_reads(reads_before + 1, what);
        read_a = l2.taken[l2.taken.size() - 1];
        load_b = lsu[1 - port_a].push(new_load(1 - port_a, asid_b, va, "load of V under B"));
        wait_reads(reads_before + 2, what);
        read_b = l2.taken[l2.taken.size() - 1];
        cycles(6);

        // A's fill, B's read held
        // Beat 0 goes out in the cycle after release_cycle.
        release_cycle = cycle + 4;
        l2.release_line_at(line_a, release_cycle);
        l2.release_line(line_a);
        packet = null;
        if (c < 18) begin
          while (cycle < release_cycle + offset) cycles(1);
        end else begin
          cycles(16);
          l2.release_line(line_b);
          wait_done(load_a, what);
          wait_done(load_b, what);
          cycles(2 + 4 * ((c / 2) % 2));
          if (c >= 22) begin
            packet = l2.send_invalidate(asid_b);
            for (int n = 0; packet.t_done < 0; n++) begin
              if (n > 2000) begin
                sb.error($sformatf("%s: invalidate of B not acknowledged", what));
                finish_test();
              end
              cycles(1);
            end
          end
        end

        // later load of A's other half
        reads_later = sb.l2_reads;
        later = lsu[0].push(new_load(0, asid_a, {va[47:7], 1'b1, 6'b0}, "later load of V under A"));
        wait_done(later, what);
        later_reads = sb.l2_reads - reads_later;
        hit = later.t_done - later.t_accept == HIT_CYCLES && later_reads == 0;
        l2.release_line(line_b);
        wait_done(load_a, what);
        wait_done(load_b, what);
        drain(what);

        ready = read_a.asid == asid_a && read_b.asid == asid_b && reads_later == reads_before + 2 &&
                read_a.t_answer >= 0 && read_b.t_taken < read_a.t_answer && read_b.t_answer > read_a.t_answer + 1;
        if (c < 18) ready &= later.t_accept == read_a.t_answer + offset && later.t_accept < read_b.t_answer;
        else ready &= later.t_accept > load_a.t_done && later.t_accept > load_b.t_done;
        if (packet != null) ready &= packet.t_done >= 0 && !packet.completed_by_sync && packet.t_done < later.t_accept;
        if (!ready) continue;
        set_up++;
        if (!hit) begin
          missed++;
          sb.error($sformatf("%s: port 0 load of V under A %s (taken %0d) answered after %0d cycles with %0d line reads (A's beat 0 %0d, LA on port %0d answered %0d, B's beat 0 %0d)",
                             what, variant, later.t_accept, later.t_done - later.t_accept, later_reads,
                             read_a.t_answer, port_a, load_a.t_done, read_b.t_answer));
        end
      end
      $display("hazards: homonym fills, %0d of 26 cases set up, %0d later loads missed", set_up, missed);
      if (set_up == 0) sb.error("homonym fills: no case set up");
    end

    // A port 0 store of the complement of a line's half, full mask, is taken
    // 0 to 7 cycles after beat 0 of the fill that one or two port 0 loads of
    // that half wait for. After a fill the bank takes new accesses one cycle
    // before replays, and a second replay follows the first only after two
    // cycles, so some offsets put the store in the bank ahead of a woken
    // load's replay while the slot is pinned. Every load must return the
    // fill's half line. A case reaches the pin when the store is taken after
    // beat 1 and 8 or more cycles before a woken load's response (one hit
    // latency and a cycle), and the load after its acknowledgement misses, so
    // the store left the copy alone.
    begin
      string what;
      int    reached[8];
      int    newer;
      what    = "store beside woken loads";
      reached = '{default: 0};
      newer   = 0;
      for (int c = 0; c < 128; c++) begin
        mapping          page;
        logic [47:0]     va;
        longint unsigned line;
        longint unsigned half;
        logic [511:0]    filled;
        lsu_op           loads[$];
        lsu_op           store;
        lsu_op           after;
        longint          release_cycle;
        longint          beat0;
        bit              early;
        bit              missed;
        int              bank;
        int              count;
        int              offset;
        int              beats;
        int              reads_before;
        bank   = c / 16;
        count  = 1 + (c / 8) % 2;
        offset = c % 8;
        page   = new_page(c % 2 ? asid_b : asid_a, c % 8);
        va     = va_of(page, c % 4, bank, (c / 4) % 2);
        line   = line_of(page, va);
        half   = {page.ppn, va[11:6]};
        filled = sb.half_data(half, sb.version_count(half));
        beats  = l2.beat0_cycles.size();

        // loads of one half, one read
        reads_before = sb.l2_reads;
        l2.hold_line(line);
        for (int i = 0; i < count; i++) loads.push_back(lsu[0].push(new_load(0, page.asid, va, "load woken by the fill")));
        wait_reads(reads_before + 1, what);
        cycles(6);
        expect_reads(reads_before, 1, $sformatf("%s, %0d loads of one half", what, count));

        // fill and store; beat 0 goes out in the cycle after release_cycle
        release_cycle = cycle + 4;
        l2.release_line_at(line, release_cycle);
        l2.release_line(line);
        while (cycle < release_cycle + offset) cycles(1);
        store = lsu[0].push(new_store(page.asid, va, ~filled, '1, "store to the line of woken loads"));
        foreach (loads[i]) wait_done(loads[i], what);
        wait_done(store, what);

        // read back
        reads_before = sb.l2_reads;
        after = lsu[0].push(new_load(0, page.asid, va, "load after the acknowledgement"));
        wait_done(after, what);
        drain(what);
        missed = sb.l2_reads > reads_before;

        // data and reach
        beat0 = l2.beat0_cycles.size() > beats ? l2.beat0_cycles[beats] : -1;
        early = 0;
        foreach (loads[i]) begin
          if (store.t_accept + 8 <= loads[i].t_done) early = 1;
          if (loads[i].rsp_data !== filled) begin
            newer++;
            sb.error($sformatf("%s: port 0 load %0d of %0d in bank %0d (taken %0d, answered %0d) does not return the fill's half line%s (beat 0 %0d, store taken %0d)",
                               what, i + 1, count, bank, loads[i].t_accept, loads[i].t_done,
                               has_bytes(loads[i].rsp_data, store) ? ", it has the store's bytes" : "",
                               beat0, store.t_accept));
          end
        end
        if (beat0 >= 0 && store.t_accept > l2.beat1_cycles[beats] && early && missed) reached[bank]++;
      end
      $display("hazards: store beside woken loads, pin reached in banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d, %0d loads with newer data",
               reached[0], reached[1], reached[2], reached[3], reached[4], reached[5], reached[6], reached[7], newer);
      for (int b = 0; b < 8; b++)
        if (reached[b] == 0) sb.error($sformatf("%s: no store in bank %0d taken ahead of a woken load's replay that left the copy alone", what, b));
    end
  endtask

  // TEST: FILLS
  task automatic test_fills();
    set_backpressure(0);

    // back-to-back fills to one set and to one bank
    for (int t = 0; t < 4; t++) begin
      mapping      pages[8];
      logic [47:0] va[8];
      int          count;
      count = 6 + t % 3;
      for (int j = 0; j < count; j++) begin
        pages[j] = new_page(asid_a, t < 2 ? 2 : j);
        va[j]    = t < 2 ? va_of(pages[j], 1, t * 3) : va_of(pages[j], j % 4, 0, j % 2);
      end
      l2.hold_all  = 1;
      l2.delay_min = 0;
      l2.delay_max = 0;
      for (int j = 0; j < count; j++) void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[j], "back-to-back fill")));
      cycles(40);
      l2.hold_all = 0;
      drain("back-to-back fills");
      for (int j = 0; j < count; j++) void'(lsu[(j + 1) % 2].push(new_load((j + 1) % 2, asid_a, va[j], "fill read back")));
      drain("back-to-back read back");
    end

    // two names of one line filled back to back, then a store through one of them
    for (int t = 0; t < 6; t++) begin
      mapping      page;
      mapping      other;
      logic [47:0] va_one;
      logic [47:0] va_two;
      lsu_op       store;
      page   = new_page(asid_b, t);
      other  = new_alias(page, t % 2 ? asid_b : asid_c);
      va_one = va_of(page, t % 4, 5, t % 2);
      va_two = va_of(other, t % 4, 5, t % 2);
      l2.hold_all = 1;
      void'(lsu[0].push(new_load(0, asid_b, va_one, "alias fill one")));
      void'(lsu[1].push(new_load(1, other.asid, va_two, "alias fill two")));
      cycles(30);
      l2.hold_all = 0;
      drain("alias fills");
      store = lsu[0].push(random_store(t % 2 ? other.asid : asid_b, t % 2 ? va_two : va_one, "store after alias fills"));
      wait_done(store, "alias fill store");
      void'(lsu[0].push(new_load(0, asid_b, va_one, "alias read back")));
      void'(lsu[1].push(new_load(1, other.asid, va_two, "alias read back")));
      drain("alias fill read back");
    end

    // Two names of one line miss on opposite ports and the L2 sends both
    // fills back to back. The second fill must wait until the first one's
    // load has replayed, so both loads hit and no third read goes out.
    for (int t = 0; t < 8; t++) begin
      mapping      page;
      mapping      other;
      logic [47:0] va_x;
      logic [47:0] va_y;
      int          bank;
      int          reads_before;
      int          beats;
      bank  = (t + 1) % 8;
      page  = new_page(asid_a, t);
      other = new_alias(page, t % 2 ? asid_a : asid_b);
      va_x  = va_of(page, t % 4, bank, t % 2);
      va_y  = va_of(other, t % 4, bank, (t / 2) % 2);
      reads_before = sb.l2_reads;
      beats        = l2.beat0_cycles.size();
      l2.hold_all  = 1;
      l2.delay_min = 0;
      l2.delay_max = 0;
      void'(lsu[1 - t % 2].push(new_load(1 - t % 2, page.asid, va_x, "name X")));
      if (t >= 4) cycles(1);
      void'(lsu[t % 2].push(new_load(t % 2, other.asid, va_y, "name Y")));
      wait_reads(reads_before + 2, "two names back to back");
      cycles(10);
      l2.hold_all = 0;
      drain("two names back to back");
      expect_reads(reads_before, 2, $sformatf("two names back to back in bank %0d", bank));
      if (t == 0) $display("fills: two names, beat 0 at %0d and %0d", l2.beat0_cycles[beats], l2.beat0_cycles[beats + 1]);
    end

    // fills and loads to one bank on both ports at full rate
    begin
      mapping      resident[4];
      logic [47:0] va;
      int          which;
      int          setlow;
      int          half;
      for (int j = 0; j < 4; j++) resident[j] = new_page(asid_c, j);
      for (int j = 0; j < 16; j++) void'(lsu[j % 2].push(new_load(j % 2, asid_c, va_of(resident[j % 4], j / 4, 7), "bank 7 warm")));
      drain("one bank warm-up");
      l2.delay_min = 0;
      l2.delay_max = 2;
      for (int i = 0; i < 600; i++) begin
        for (int p = 0; p < 2; p++) begin
          which  = rng.below(4);
          setlow = rng.below(4);
          half   = rng.below(2);
          if (rng.percent(15)) va = va_of(new_page(asid_c, rng.below(8)), setlow, 7, half);
          else va = va_of(resident[which], setlow, 7, half);
          void'(lsu[p].push(new_load(p, asid_c, va, "one bank full rate")));
        end
        which  = rng.below(4);
        setlow = rng.below(4);
        half   = rng.below(2);
        if (i % 7 == 3) void'(lsu[0].push(random_store(asid_c, va_of(resident[which], setlow, 7, half), "one bank store")));
      end
      drain("one bank full rate");
    end

    // miss queue full in every bank: the L2 request port stalls, then the L2 holds its answers
    for (int t = 0; t < 16; t++) begin
      mapping page;
      int     bank;
      int     low_cycles;
      bank = (2 + t / 2) % 8;
      page = new_page(asid_a, (3 + t) % 8);
      if (t % 2 == 0) l2.req_ready_low = 1;
      else l2.hold_all = 1;
      for (int i = 0; i < 48; i++) begin
        void'(lsu[i % 2].push(new_load(i % 2, asid_a, va_of(i < 32 ? page : new_page(asid_a, i % 8), (i / 8) % 4, bank, i % 2),
                                       "miss queue full")));
        if (i % 6 == 5) void'(lsu[0].push(random_store(asid_a, va_of(page, i % 4, bank, 1), "store to a full queue")));
      end
      low_cycles = 0;
      for (int i = 0; i < 200; i++) begin
        @(negedge clk);
        if (!lsu0_req_ready && !lsu1_req_ready) low_cycles++;
      end
      $display("fills: miss queue test %0d in bank %0d, both request ports not ready for %0d of 200 cycles",
               t % 2, bank, low_cycles);
      if (low_cycles == 0) sb.error($sformatf("miss queue full: the request ports never stopped in bank %0d", bank));
      l2.req_ready_low = 0;
      l2.hold_all      = 0;
      l2.delay_min     = 0;
      l2.delay_max     = 6;
      drain("miss queue full");
    end

    // Four lines fill one set in every bank and all stay resident, under
    // two tags and address spaces of opposite bits. A fifth line then evicts
    // a way of the lower pair, and stores through the other names of the
    // first four must still reach the copies that remain.
    l2.delay_min = 0;
    l2.delay_max = 4;
    for (int b = 0; b < 8; b++) begin
      mapping      pages[2][4];
      mapping      aliases[4];
      mapping      extra;
      logic [47:0] va[2][4];
      lsu_op       stores[$];
      int          setlow;
      int          reads_before;
      setlow = b % 4;
      flush_cache("set residency");
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < 4; j++) begin
          if (r == 0) pages[r][j] = new_page(asid_a, b, 0, 0, j);
          else pages[r][j] = page_at(asid_d, ~pages[0][j].vpn, 4 + j);
          va[r][j] = va_of(pages[r][j], setlow, b, j % 2);
          void'(lsu[j % 2].push(new_load(j % 2, pages[r][j].asid, va[r][j], "set fill")));
          drain("set fill");
        end
        reads_before = sb.l2_reads;
        for (int j = 0; j < 4; j++) begin
          void'(lsu[0].push(new_load(0, pages[r][j].asid, va[r][j], "set read back")));
          void'(lsu[1].push(new_load(1, pages[r][j].asid, {va[r][j][47:7], ~va[r][j][6], 6'b0}, "set read back")));
        end
        drain("set read back");
        expect_reads(reads_before, 0, $sformatf("set residency in bank %0d", b));
      end

      // way 3 touched last, so the victim is way 0 or 1
      void'(lsu[0].push(new_load(0, asid_a, va[0][3], "set touch")));
      drain("set touch");
      extra = new_page(asid_a, b);
      void'(lsu[1].push(new_load(1, asid_a, va_of(extra, setlow, b), "set eviction")));
      drain("set eviction");
      for (int j = 0; j < 4; j++) begin
        aliases[j] = new_alias(pages[0][j], j % 2 ? asid_a : asid_b);
        stores.push_back(lsu[0].push(random_store(aliases[j].asid, va_of(aliases[j], setlow, b, j % 2),
                                                  "store through the other name")));
      end
      foreach (stores[i]) wait_done(stores[i], "store through the other name");
      for (int j = 0; j < 4; j++) void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[0][j], "first name after the store")));
      drain("first name after the store");
    end

    // A line read goes out for every new name while the L2 holds all answers:
    // the same VA under another ASID right behind, and other lines of either
    // ASID. A second load of the same name waits for the first read. Every
    // other case starts one miss-queue entry further on.
    for (int t = 0; t < 16; t++) begin
      mapping      page;
      mapping      homonym;
      mapping      other;
      logic [47:0] va;
      int          bank;
      int          p;
      int          reads_before;
      int          expected;
      bank = t / 2;
      p    = t % 2;
      page    = new_page(asid_b, t % 8);
      homonym = new_homonym(page, asid_c);
      other   = new_page(asid_b, (t + 3) % 8);
      va      = va_of(page, t % 4, bank, 0);
      l2.hold_all  = 1;
      reads_before = sb.l2_reads;
      expected     = 4;
      if (p == 1) begin
        void'(lsu[p].push(new_load(p, asid_d, va_of(new_page(asid_d), (t + 2) % 4, bank), "entry ahead")));
        expected++;
      end
      void'(lsu[p].push(new_load(p, asid_b, va, "first name")));
      void'(lsu[p].push(new_load(p, asid_c, va, "same VA, other ASID")));
      void'(lsu[p].push(new_load(p, asid_b, {va[47:7], 1'b1, 6'b0}, "same name, other half")));
      void'(lsu[p].push(new_load(p, asid_b, va_of(other, (t + 1) % 4, bank, 1), "other line, same ASID")));
      void'(lsu[p].push(new_load(p, asid_c, va_of(homonym, (t + 1) % 4, bank, 0), "other line, other ASID")));
      cycles(60);
      expect_reads(reads_before, expected, $sformatf("independent misses in bank %0d", bank));
      l2.hold_all = 0;
      drain("independent misses");
    end

    // A read held in each of the first six miss-queue entries in turn, then
    // misses of another line in the same ASID and of the same VA in another
    // ASID, which both send their own reads. The held line is resident after
    // its fill.
    l2.delay_min = 8;
    l2.delay_max = 12;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 6; k++) begin
        mapping          page;
        mapping          homonym;
        mapping          other;
        logic [47:0]     va;
        longint unsigned line;
        lsu_op           ahead[$];
        int              reads_before;
        page    = new_page(asid_b, (b + k) % 8);
        homonym = new_homonym(page, asid_c);
        other   = new_page(asid_b, (b + k + 5) % 8);
        va      = va_of(page, k % 4, b, k % 2);
        line    = line_of(page, va);
        l2.hold_line(line);
        reads_before = sb.l2_reads;
        for (int i = 0; i < k; i++)
          ahead.push_back(lsu[1].push(new_load(1, asid_d, va_of(new_page(asid_d), (k + 1) % 4, b, i % 2), "entry ahead")));
        void'(lsu[1].push(new_load(1, asid_b, va, "held read")));
        wait_reads(reads_before + k + 1, "held read");
        foreach (ahead[i]) wait_done(ahead[i], "entry ahead");
        reads_before = sb.l2_reads;
        void'(lsu[0].push(new_load(0, asid_b, va_of(other, (k + 2) % 4, b, 1), "other line, same ASID")));
        void'(lsu[0].push(new_load(0, asid_c, va, "same VA, other ASID")));
        cycles(40);
        expect_reads(reads_before, 2, $sformatf("misses beside a held read in bank %0d", b));
        l2.release_line(line);
        drain("misses beside a held read");

        // the held read's fill installed its line for every later lookup
        reads_before = sb.l2_reads;
        void'(lsu[0].push(new_load(0, asid_b, va, "held line read back")));
        void'(lsu[1].push(new_load(1, asid_b, {va[47:7], ~va[6], 6'b0}, "held line read back")));
        drain("held line read back");
        expect_reads(reads_before, 0, $sformatf("held line read back in bank %0d", b));
      end
    end

    // A store that hits keeps its copy through its echo, also while another
    // way of the set is pinned by a load that cannot replay. The pinning load
    // is placed in each of the first six miss-queue entries in turn.
    l2.delay_min = 8;
    l2.delay_max = 12;
    for (int b = 0; b < 8; b++) begin
      mapping      page;
      mapping      filler;
      logic [47:0] fillers[6];
      logic [47:0] va;
      lsu_op       store;
      int          reads_before;
      flush_cache("echo keep");
      page   = new_page(asid_a, b, 0, 0, 1);
      filler = new_page(asid_c, (b + 4) % 8);
      va     = va_of(page, (b + 1) % 4, b, b % 2);
      filler_lines(filler, b, fillers);
      void'(lsu[0].push(new_load(0, asid_a, va, "store target warm")));
      foreach (fillers[k]) void'(lsu[1].push(new_load(1, asid_c, fillers[k], "filler warm")));
      drain("echo keep warm-up");
      reads_before = sb.l2_reads;
      store = lsu[0].push(random_store(asid_a, va, "store hit"));
      wait_done(store, "echo keep");
      void'(lsu[0].push(new_load(0, asid_a, va, "after the kept echo")));
      void'(lsu[1].push(new_load(1, asid_a, va, "after the kept echo")));
      drain("echo keep");
      expect_reads(reads_before, 0, $sformatf("echo keep in bank %0d", b));

      for (int k = 0; k < 6; k++) begin
        mapping neighbour;
        lsu_op  ahead[$];
        if (k > 0) begin
          flush_cache("echo keep beside a pin");
          void'(lsu[0].push(new_load(0, asid_a, va, "store target warm")));
          foreach (fillers[i]) void'(lsu[1].push(new_load(1, asid_c, fillers[i], "filler warm")));
          drain("echo keep beside a pin warm-up");
        end

        // k misses ahead of the pinning load fill the lower entries
        neighbour = new_page(asid_a, b, 0, 0, 2);
        for (int i = 0; i < k; i++)
          ahead.push_back(lsu[1].push(new_load(1, asid_c, va_of(new_page(asid_c, (b + 1 + i) % 8), (b + 3) % 4, b, i % 2),
                                               "entry ahead of the pin")));
        pin_slot(neighbour, va_of(neighbour, (b + 1) % 4, b), filler, fillers, "pinned neighbour", ahead);

        // The acknowledgement is a port 0 replay of the bank that holds the
        // port 1 replay, and it must come while port 1 stays without credits.
        reads_before = sb.l2_reads;
        store = lsu[0].push(random_store(asid_a, va, "store hit beside a pin"));
        wait_done(store, "acknowledgement beside a held port 1 replay", 200);
        lsu[1].rsp_ready_low = 0;
        void'(lsu[0].push(new_load(0, asid_a, va, "after the kept echo beside a pin")));
        drain("echo keep beside a pin");
        expect_reads(reads_before, 0, $sformatf("echo keep beside a pin in bank %0d", b));
      end
    end

    // The cases below use bank 0. A slot pinned by a load that cannot replay
    // is never a victim, also when the pseudo-LRU bits point at it: the four
    // ways of a set are filled, the pinning load in way p, and two hits leave
    // the pseudo-LRU way at p. A fill of another directory set then takes
    // another way, so the pinning load still hits in its replay and only the
    // new line is read. The pinning load takes miss-queue entry 0 or 1.
    for (int t = 0; t < 8; t++) begin
      mapping      pages[4];
      mapping      filler;
      mapping      extra;
      logic [47:0] fillers[6];
      logic [47:0] va[4];
      lsu_op       op;
      lsu_op       ahead[$];
      int          p;
      int          reads_before;
      p = t % 4;
      flush_cache("pinned way");
      filler = new_page(asid_c, (p + 4) % 8);
      filler_lines(filler, 0, fillers);
      foreach (fillers[k]) void'(lsu[1].push(new_load(1, asid_c, fillers[k], "filler warm")));
      drain("pinned way warm-up");
      for (int j = 0; j < 4; j++) begin
        pages[j] = new_page(asid_a, 2 + p % 2, 0, 0, j);
        va[j]    = va_of(pages[j], p, 0, j % 2);
      end
      for (int j = 0; j < 4; j++) begin
        if (j == p) begin
          for (int i = 0; i < t / 4; i++)
            ahead.push_back(lsu[1].push(new_load(1, asid_d, va_of(new_page(asid_d), (p + 1) % 4, 0), "entry ahead of the pin")));
          pin_slot(pages[j], va[j], filler, fillers, "pinned way", ahead);
        end else begin
          op = lsu[0].push(new_load(0, asid_a, va[j], "set fill"));
          wait_done(op, "pinned way");
        end
      end
      op = lsu[0].push(new_load(0, asid_a, va[p ^ 1], "pseudo-LRU touch"));
      wait_done(op, "pinned way");
      op = lsu[0].push(new_load(0, asid_a, va[p ^ 2], "pseudo-LRU touch"));
      wait_done(op, "pinned way");
      reads_before = sb.l2_reads;
      extra = new_page(asid_a, 2 + p % 2, 0, 0, 6);
      op = lsu[0].push(new_load(0, asid_a, va_of(extra, p, 0), "fill beside the pinned way"));
      wait_done(op, "pinned way");
      lsu[1].rsp_ready_low = 0;
      drain("pinned way");
      expect_reads(reads_before, 1, $sformatf("fill beside a pinned way %0d, pinning load in entry %0d", p, t / 4));
    end

    // A burst of eight misses that the L2 holds takes every entry of bank 0.
    // Afterwards a bank with three reads outstanding still has five entries
    // free, so it takes a fourth miss at once.
    begin
      l2.hold_all = 1;
      for (int i = 0; i < 8; i++)
        void'(lsu[0].push(new_load(0, asid_b, va_of(new_page(asid_b), i % 4, 0, i % 2), "burst into every entry")));
      cycles(40);
      l2.hold_all = 0;
      drain("entry burst");
      l2.hold_all = 1;
      for (int i = 0; i < 4; i++) begin
        int reads_before;
        reads_before = sb.l2_reads;
        void'(lsu[i % 2].push(new_load(i % 2, asid_b, va_of(new_page(asid_b), i % 4, 0, i % 2), "held read")));
        wait_reads(reads_before + 1, $sformatf("miss taken with %0d reads outstanding in bank 0", i), 40);
      end
      l2.hold_all = 0;
      drain("held reads");
    end

    // Every entry of bank 0 outstanding. The L2 holds its answers, and at
    // first its request port too, so all MQ_DEPTH entries are taken before
    // any is sent. Ten misses on each port are more than the queue holds, so
    // both request ports must stop until answers free entries. Each line is
    // new and in its own set. The first round sends stores in port 0's
    // first, fourth and ninth places, so two of them wait in the full queue.
    // The second sends only loads until the queue is full, the densest
    // stream, in which a ninth allocation would show. The router keeps the
    // second cycle after a store empty, and a store third on port 0 puts
    // that gap where room is decided, so the queue would stop at seven
    // entries. The third sends port 0's stream alone, six loads and then
    // stores in its seventh, eighth and ninth places, and port 1's misses
    // once port 0's eighth access has left its port. The store that takes
    // entry 7 is taken right behind another store, and the L2 must receive
    // each store's own data and mask.
    for (int round = 0; round < 3; round++) begin
      lsu_op       ops[2][$];
      lsu_op       order[$];
      int          next[2];
      int          responses[2];
      longint      ready_again[2];
      int          entry_count[MQ_DEPTH];
      int          first_taken;
      int          last_before;
      int          taken_held;
      int          accepted_held;
      int          stopped;
      int          total;
      longint      released;
      string       what;
      string       entries;
      l2_request   last_request;
      string       named;

      what = $sformatf("full queue, round %0d", round);
      ops[0].delete();
      ops[1].delete();
      order.delete();
      foreach (entry_count[e]) entry_count[e] = 0;
      last_before = last_entry_sent[0];
      first_taken = l2.taken.size();
      for (int p = 0; p < 2; p++) responses[p] = lsu[p].rsp_count;

      // misses with the L2 port stalled
      l2.hold_all      = 1;
      l2.req_ready_low = 1;
      for (int i = 0; i < 10; i++) begin
        for (int p = 0; p < 2; p++) begin
          mapping      page;
          logic [47:0] va;
          bit          store;
          page  = new_page(asid_d, (2 * i + p) % 8);
          va    = va_of(page, (2 * i + p) / 8, 0, (i + round) % 2);
          store = p == 0 && (round == 0 ? (i == 0 || i == 3 || i == 8) : round == 1 ? (i == 5 || i == 8)
                                                                          : (i >= 6 && i <= 8));
          if (store) ops[p].push_back(lsu[0].push(random_store(asid_d, va, "store into a full queue")));
          else if (round == 2 && p == 1) ops[p].push_back(new_load(p, asid_d, va, "load into a full queue"));
          else ops[p].push_back(lsu[p].push(new_load(p, asid_d, va, "load into a full queue")));
        end
      end
      // port 1 waits until port 0 takes its tenth access
      if (round == 2) begin
        for (int n = 0; n < 100 && !ops[0][9].accepted; n++) @(negedge clk);
        foreach (ops[1][i]) void'(lsu[1].push(ops[1][i]));
      end
      cycles(40);

      // queue sends with the answers still held
      l2.req_ready_low = 0;
      stopped = 0;
      for (int n = 0; n < 40; n++) begin
        @(negedge clk);
        if (n >= 20 && lsu0_req_ready !== 1'b1 && lsu1_req_ready !== 1'b1) stopped++;
      end
      taken_held = 0;
      for (int k = first_taken; k < l2.taken.size(); k++) begin
        if (l2.taken[k].id[7:5] == 3'd0) begin
          taken_held++;
          if (l2.taken[k].id[4:0] < MQ_DEPTH) entry_count[l2.taken[k].id[4:0]]++;
        end
      end
      accepted_held = 0;
      foreach (ops[p, i]) if (ops[p][i].accepted) accepted_held++;
      entries = "";
      for (int e = 0; e < MQ_DEPTH; e++) begin
        entries = {entries, $sformatf(" %0d", entry_count[e])};
        if (entry_count[e] != 1)
          sb.error($sformatf("%s: entry %0d of bank 0 named %0d times at the L2 with every answer held", what, e, entry_count[e]));
      end
      if (taken_held != MQ_DEPTH)
        sb.error($sformatf("%s: %0d requests of bank 0 reached the L2 with every answer held, expected %0d", what, taken_held,
                           MQ_DEPTH));
      if (stopped != 20)
        sb.error($sformatf("%s: a request port was ready in %0d of 20 cycles with all %0d entries outstanding", what,
                           20 - stopped, MQ_DEPTH));

      // answers released
      released = cycle;
      ready_again = '{-1, -1};
      l2.hold_all = 0;
      for (int n = 0; n < 3000; n++) begin
        bit all_done;
        @(negedge clk);
        if (lsu0_req_ready === 1'b1 && ready_again[0] < 0) ready_again[0] = cycle;
        if (lsu1_req_ready === 1'b1 && ready_again[1] < 0) ready_again[1] = cycle;
        all_done = 1;
        foreach (ops[p, i]) if (!ops[p][i].done) all_done = 0;
        if (all_done) break;
      end
      foreach (ops[p, i]) wait_done(ops[p][i], what, 1);
      drain(what);
      for (int p = 0; p < 2; p++) begin
        if (ready_again[p] < 0) sb.error($sformatf("%s: lsu%0d_req_ready did not rise after the answers", what, p));
        if (lsu[p].rsp_count - responses[p] != ops[p].size())
          sb.error($sformatf("%s: %0d responses on port %0d for %0d requests", what, lsu[p].rsp_count - responses[p], p,
                             ops[p].size()));
      end

      // L2 request order
      // The order between the two ports is free at the bank, so the requests
      // are checked against the order in which each port's accesses were taken.
      for (int k = first_taken; k < l2.taken.size(); k++) begin
        l2_request r;
        lsu_op     op;
        bit        again;
        r  = l2.taken[k];
        op = r.store_op;
        if (r.kind == READ)
          foreach (ops[p, i])
            if (!ops[p][i].store && ops[p][i].asid == r.asid && ops[p][i].va[47:7] == r.addr[41:1]) op = ops[p][i];
        if (op == null) begin
          sb.error($sformatf("%s: L2 request id %h va %h belongs to no access of the case", what, r.id, {r.addr, 6'b0}));
          continue;
        end
        again = 0;
        foreach (order[j]) if (order[j] == op) again = 1;
        if (again) begin
          sb.error($sformatf("%s: second L2 request, id %h in cycle %0d, for port %0d's access taken in cycle %0d", what, r.id,
                             r.t_taken, op.port, op.t_accept));
          continue;
        end
        order.push_back(op);
        if (k - first_taken == MQ_DEPTH && r.t_taken <= released)
          sb.error($sformatf("%s: request %0d reached the L2 in cycle %0d, before the answers were released in cycle %0d",
                             what, MQ_DEPTH + 1, r.t_taken, released));
      end
      total = ops[0].size() + ops[1].size();
      if (order.size() != total) sb.error($sformatf("%s: L2 requests for %0d of %0d accesses", what, order.size(), total));
      next = '{0, 0};
      foreach (order[k]) begin
        int p;
        p = order[k].port;
        if (next[p] < ops[p].size() && order[k] != ops[p][next[p]])
          sb.error($sformatf("%s: L2 request %0d is port %0d's access taken in cycle %0d, before its access taken in cycle %0d",
                             what, k, p, order[k].t_accept, ops[p][next[p]].t_accept));
        next[p]++;
      end

      $display("fills: %s: bank 0 took %0d of %0d accesses and sent %0d requests with the answers held (entries%s), request ports ready again %0d and %0d cycles after the release",
               what, accepted_held, total, taken_held, entries, ready_again[0] - released, ready_again[1] - released);
      $display("fills: %s: entry %0d of bank 0 named at the L2 %0d times, %0d in the test so far",
               what, MQ_DEPTH - 1, last_entry_sent[0] - last_before, last_entry_sent[0]);
      if (last_entry_sent[0] == last_before)
        sb.error($sformatf("%s: entry %0d of bank 0 was never allocated (never named at the L2)", what, MQ_DEPTH - 1));

      // store in entry 7
      // Port 0's eighth access finds the other seven entries outstanding.
      if (round == 2) begin
        last_request = null;
        for (int k = first_taken; k < l2.taken.size() && last_request == null; k++)
          if (l2.taken[k].id == {3'd0, 5'(MQ_DEPTH - 1)}) last_request = l2.taken[k];
        if (last_request == null) named = "no request";
        else if (last_request.kind != STORE) named = "a read";
        else if (last_request.store_op == null) named = "a store of no access";
        else named = $sformatf("the store taken in cycle %0d", last_request.store_op.t_accept);
        if (last_request == null || last_request.kind != STORE || last_request.store_op != ops[0][7])
          sb.error($sformatf("%s: entry %0d of bank 0 first named by %s, not by port 0's store taken in cycle %0d", what,
                             MQ_DEPTH - 1, named, ops[0][7].t_accept));
        else
          $display("fills: %s: entry %0d of bank 0 first named by port 0's store taken in cycle %0d, its store before taken in cycle %0d",
                   what, MQ_DEPTH - 1, ops[0][7].t_accept, ops[0][6].t_accept);
      end
    end

    // An evicted line's directory entry is freed through its back pointer.
    // Line w of four in a set is evicted, with the pseudo-LRU bits set to it,
    // and its physical line is then filled under another name. That fill finds
    // no copy, so the line that took the evicted slot stays resident. PA[14]
    // of the four lines, the top bit of the directory set in their back
    // pointers, is 1 in the first set and 0 in the second.
    for (int t = 0; t < 8; t++) begin
      mapping      pages[4];
      mapping      extra;
      mapping      other;
      logic [47:0] va[4];
      logic [47:0] extra_va;
      int          way;
      int          setlow;
      int          reads_before;
      way    = t % 4;
      setlow = t < 4 ? 0 : 3;
      flush_cache("evicted directory entry");
      for (int j = 0; j < 4; j++) begin
        pages[j] = new_page(asid_a, t < 4 ? 5 : 2, 0, 0, t < 4 ? 4 + j : j);
        va[j]    = va_of(pages[j], setlow, 0, j % 2);
        void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[j], "set fill")));
        drain("evicted directory entry warm-up");
      end
      void'(lsu[0].push(new_load(0, asid_a, va[way ^ 1], "pseudo-LRU touch")));
      drain("evicted directory entry touch");
      void'(lsu[0].push(new_load(0, asid_a, va[way ^ 2], "pseudo-LRU touch")));
      drain("evicted directory entry touch");
      extra    = new_page(asid_a, t < 4 ? 5 : 2);
      extra_va = va_of(extra, setlow, 0);
      void'(lsu[1].push(new_load(1, asid_a, extra_va, "eviction")));
      drain("evicted directory entry eviction");
      other = new_alias(pages[way], asid_b);
      void'(lsu[1].push(new_load(1, asid_b, va_of(other, setlow, 0, way % 2), "evicted line under another name")));
      drain("evicted line under another name");
      reads_before = sb.l2_reads;
      void'(lsu[0].push(new_load(0, asid_a, extra_va, "line in the evicted slot")));
      drain("line in the evicted slot");
      expect_reads(reads_before, 0, $sformatf("line in way %0d of set %0d after the evicted line's second name",
                                              way, {t < 4 ? 3'd5 : 3'd2, 2'(setlow)}));
    end

    // Four lines fill set 1 of bank 0. A load of the one in way 2 under
    // another name removes that copy and leaves the other three resident, and
    // a store through the new name reaches a later load through the old one.
    begin
      mapping      pages[4];
      mapping      other;
      logic [47:0] va[4];
      logic [47:0] other_va;
      lsu_op       store;
      int          reads_before;
      flush_cache("alias of way 2");
      for (int j = 0; j < 4; j++) begin
        pages[j] = new_page(asid_a, 0, 0, 0, j);
        va[j]    = va_of(pages[j], 1, 0, j % 2);
        void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[j], "set fill")));
        drain("alias of way 2 warm-up");
      end
      other    = new_alias(pages[2], asid_b, 5);
      other_va = va_of(other, 1, 0);
      void'(lsu[1].push(new_load(1, asid_b, other_va, "other name of way 2")));
      drain("alias of way 2");
      store = lsu[0].push(random_store(asid_b, other_va, "store through the other name"));
      wait_done(store, "alias of way 2");
      reads_before = sb.l2_reads;
      void'(lsu[0].push(new_load(0, asid_a, va[2], "old name after the store")));
      for (int j = 0; j < 4; j++) if (j != 2) void'(lsu[1].push(new_load(1, asid_a, va[j], "set read back")));
      drain("alias of way 2 read back");
      expect_reads(reads_before, 1, "set 1 of bank 0 after an alias fill removed its way 2");
    end
  endtask

  // TEST: CONFIGURATION PACKETS
  task automatic test_config();
    set_backpressure(1);
    random_space(12, 2, 4);
    gen.store_pct = 30;

    // flushes, invalidates and remaps in mid-traffic
    l2.delay_min     = 1;
    l2.delay_max     = 20;
    l2.junk_pct      = 50;
    l2.cfg_per_mille = 8;
    remap_per_mille  = 6;
    run_random(ops / 2);
    l2.cfg_per_mille = 0;
    remap_per_mille  = 0;
    drain("configuration traffic");

    // invalidate with l2_req_ready held low and stores of that ASID queued
    set_backpressure(0);
    for (int t = 0; t < 3; t++) begin
      lsu_op     stores[$];
      cfg_packet packet;
      mapping    page;
      page = new_page(asid_b, t);
      void'(lsu[1].push(new_load(1, asid_b, va_of(page, 0, 1), "cached before the invalidate")));
      drain("invalidate warm-up");
      l2.req_ready_low = 1;
      for (int i = 0; i < 4; i++)
        stores.push_back(lsu[0].push(random_store(asid_b, va_of(page, i % 4, i % 2 ? 1 : 6, i / 2), "queued before the invalidate")));
      cycles(30);
      foreach (stores[i]) if (!stores[i].accepted) sb.error("invalidate: a store was not taken with the L2 port stalled");
      packet = t == 2 ? l2.send_flush() : l2.send_invalidate(asid_b);
      foreach (stores[i]) packet.sent_first.push_back(stores[i]);
      cycles(120);
      if (packet.t_sent < 0) sb.error("invalidate: the packet was not taken while the L2 port stalled");
      l2.req_ready_low = 0;
      drain("invalidate with a stalled L2 port");
      void'(lsu[1].push(new_load(1, asid_b, va_of(page, 0, 1), "after the invalidate")));
      drain("after the invalidate");
    end

    // a load miss outstanding when the page is remapped and invalidated
    for (int t = 0; t < 4; t++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      cfg_packet       packet;
      lsu_op           waiting;
      lsu_op           later;
      page = new_page(t % 2 ? asid_a : asid_c, t, 0, 1);
      va   = va_of(page, t % 4, 4, t % 2);
      line = line_of(page, va);
      if (t >= 2) begin
        void'(lsu[0].push(new_load(0, page.asid, va_of(page, (t + 1) % 4, 4), "other line of the page")));
        drain("remap warm-up");
      end
      l2.hold_line(line);
      waiting = lsu[1].push(new_load(1, page.asid, va, "miss outstanding across the remap"));
      wait_reads(sb.l2_reads + 1, "remap");
      packet = l2.send_remap(page, fresh_ppn());
      while (packet.t_done < 0) cycles(1);
      later = lsu[0].push(new_load(0, page.asid, va, "after the acknowledgement"));
      cycles(20);
      l2.release_line(line);
      drain("remap");
      void'(lsu[1].push(new_load(1, page.asid, va, "after the stale fill")));
      void'(lsu[0].push(new_load(0, page.asid, va_of(page, (t + 1) % 4, 4), "other line after the remap")));
      drain("remap read back");
    end

    // An invalidate that announces a remap, with a port 0 load of the page
    // taken k cycles after the packet (k = 1 to 8), and in the last case loads
    // on both ports from the first cycle on. In odd cases the old line is
    // cached. Loads taken after the acknowledgement must return the new page.
    set_backpressure(0);
    for (int k = 1; k <= 9; k++) begin
      mapping      page;
      logic [47:0] va;
      cfg_packet   packet;
      lsu_op       during[$];
      int          bank;
      bank = k % 8;
      page = new_page(k % 2 ? asid_a : asid_c, k % 8, 0, 1);
      va   = va_of(page, k % 4, bank, k % 2);
      if (k % 2) begin
        void'(lsu[1].push(new_load(1, page.asid, va, "old page cached")));
        drain("remap with loads warm-up");
      end
      packet = l2.send_remap(page, fresh_ppn());
      wait_send(packet, "remap with loads");
      if (k <= 8) begin
        cycles(k - 1);
        during.push_back(lsu[0].push(new_load(0, page.asid, va, "load after the packet")));
      end else begin
        for (int i = 0; i < 8; i++) during.push_back(lsu[i % 2].push(new_load(i % 2, page.asid, va, "loads after the packet")));
      end
      wait_ack(packet, "remap with loads");
      void'(lsu[0].push(new_load(0, page.asid, va, "first cycle after the acknowledgement")));
      void'(lsu[1].push(new_load(1, page.asid, va, "first cycle after the acknowledgement")));
      drain("remap with loads");
      if (k <= 8 && during[0].t_accept != packet.t_sent + k)
        sb.error($sformatf("remap with loads: load taken %0d cycles after the packet, expected %0d",
                           during[0].t_accept - packet.t_sent, k));
    end

    // Misses into bank 0 on both sides of a flush, or of an invalidate by
    // ASID in the last four cases: one or two taken one or two cycles before
    // the packet, and a stream from the packet's cycle to three cycles after.
    // The earlier misses reach the L2 ahead of the acknowledgement and the
    // stream waits behind it, so the acknowledgement meets its latency bound.
    set_backpressure(0);
    l2.delay_min = 0;
    l2.delay_max = 2;
    for (int t = 0; t < 20; t++) begin
      cfg_packet packet;
      int        checks;
      drain("misses around a packet");
      cycles(70);
      checks = ack_checks;
      for (int i = 0; i <= (t / 8) % 2; i++)
        void'(lsu[i].push(new_load(i, asid_a, va_of(new_page(asid_a), i, 0), "miss before the packet")));
      cycles(1 + (t / 4) % 2);
      packet = t < 16 ? l2.send_flush() : l2.send_invalidate(asid_c);
      cycles(t % 4);
      for (int i = 0; i < 12; i++)
        void'(lsu[i % 2].push(new_load(i % 2, asid_a, va_of(new_page(asid_a), i % 4, 0, (i / 4) % 2), "miss after the packet")));
      drain("misses around a packet");
      if (ack_checks == checks)
        sb.error($sformatf("misses around a packet, case %0d: the acknowledgement's latency was not checked", t));
    end

    // A port 0 load misses and a store to its half line follows. The L2 sends
    // a flush after it has taken both and before it answers the read, so the
    // fill is stale. Its load must still return the data from before the store.
    for (int t = 0; t < 4; t++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      lsu_op           store;
      cfg_packet       packet;
      int              beats;
      int              n;
      page = new_page(asid_b, t + 2);
      va   = va_of(page, t % 4, (t + 6) % 8, t % 2);
      line = line_of(page, va);
      l2.hold_line(line);
      beats = l2.beat0_cycles.size();
      void'(lsu[0].push(new_load(0, asid_b, va, "load miss before the store and flush")));
      store = lsu[0].push(random_store(asid_b, va, "store before the flush"));
      wait_reads(sb.l2_reads + 1, "stale fill and store");
      wait_received(store, "stale fill and store");
      packet = l2.send_flush();
      if (t % 2 == 0) begin
        n = 0;
        while (packet.t_done < 0 && n < 2000) begin
          cycles(1);
          n++;
        end
        if (packet.t_done < 0) sb.error("stale fill and store: flush not acknowledged");
      end else begin
        wait_send(packet, "stale fill and store");
        cycles(2);
      end
      l2.release_line(line);
      if (t >= 2) begin
        wait_beat0(beats + 1, "stale fill and store");
        l2.hold_line(line);
        cycles(6);
        l2.release_line(line);
      end
      wait_done(store, "stale fill and store");
      void'(lsu[0].push(new_load(0, asid_b, va, "after the acknowledgement")));
      void'(lsu[1].push(new_load(1, asid_b, va, "after the acknowledgement")));
      drain("stale fill and store");
      if (packet.t_done < 0) sb.error("stale fill and store: flush never acknowledged");
    end

    // Own slot. The fill of a port 0 load of Z is held until an invalidate of
    // Z's ASID that remaps its page has been acknowledged, so the fill is
    // stale. A port 1 load of Z then misses on the new page and a port 0 store
    // updates that copy, before its stale neighbour lands in the same set (first
    // two cases) or while the store awaits its echo. The first load must return
    // the old page's data without the store's bytes. Lines of another ASID take
    // one to three ways of the set first, and in odd cases an invalidate of that
    // ASID frees them again before the stale fill, so the two copies of Z sit in
    // different pairs of ways.
    set_backpressure(0);
    for (int t = 0; t < 4; t++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned old_line;
      logic [511:0]    old_data;
      cfg_packet       packet;
      cfg_packet       clear;
      lsu_op           first;
      lsu_op           fresh;
      lsu_op           lower;
      lsu_op           store;
      lsu_op           after;
      int              bank;
      int              reads_before;
      int              n;
      bank = (2 * t + seed) % 8;
      flush_cache("own slot");
      page     = new_page(asid_b, t + 4);
      va       = va_of(page, t % 4, bank, t % 2);
      old_line = line_of(page, va);
      old_data = sb.half_data({page.ppn, va[11:6]}, sb.version_count({page.ppn, va[11:6]}));
      l2.hold_line(old_line);
      first = lsu[0].push(new_load(0, asid_b, va, "Z before the remap"));
      wait_reads(sb.l2_reads + 1, "own slot");
      packet = l2.send_remap(page, fresh_ppn());
      n = 0;
      while (packet.t_done < 0 && n < 2000) begin
        cycles(1);
        n++;
      end
      if (packet.t_done < 0) begin
        sb.error("own slot: invalidate not acknowledged");
        finish_test();
      end
      for (int k = 0; k <= (t + seed) % 3; k++) begin
        lower = lsu[1].push(new_load(1, asid_c, va_of(new_page(asid_c, page.vpn[2:0]), t % 4, bank), "lower way of the set"));
        wait_done(lower, "own slot");
      end
      reads_before = sb.l2_reads;
      fresh = lsu[1].push(new_load(1, asid_b, va, "Z on the new page"));
      wait_done(fresh, "own slot");
      expect_reads(reads_before, 1, $sformatf("own slot: port 1 miss of Z after the remap in bank %0d", bank));
      store = lsu[0].push(random_store(asid_b, va, "store to the new copy of Z"));
      if (t < 2) wait_done(store, "own slot");
      else wait_received(store, "own slot");
      if (t % 2 == 1) begin
        clear = l2.send_invalidate(asid_c);
        n = 0;
        while (clear.t_done < 0 && n < 2000) begin
          cycles(1);
          n++;
        end
        if (clear.t_done < 0) sb.error("own slot: invalidate of the lower ways not acknowledged");
      end
      l2.release_line(old_line);
      wait_done(first, "own slot");
      wait_done(store, "own slot");
      after = lsu[0].push(new_load(0, asid_b, va, "Z after the stale fill"));
      void'(lsu[1].push(new_load(1, asid_b, va, "Z after the stale fill")));
      drain("own slot");
      if (first.rsp_data !== old_data)
        sb.error($sformatf("own slot: port 0 load of Z in bank %0d (taken %0d, answered %0d) does not return the old page's data%s",
                           bank, first.t_accept, first.t_done,
                           has_bytes(first.rsp_data, store) ? " (it has the store's bytes)" : ""));
      if (!has_bytes(after.rsp_data, store))
        sb.error($sformatf("own slot: load of Z taken %0d after the store's acknowledgement lacks its bytes", after.t_accept));
    end

    // An invalidate while one bank holds a pinned slot: that bank's walk
    // waits, so the acknowledgement must wait too, and a load of the remapped
    // page in that bank is taken before it.
    set_backpressure(0);
    for (int b = 0; b < 8; b++) begin
      mapping      page;
      mapping      pinned;
      mapping      filler;
      logic [47:0] fillers[6];
      logic [47:0] va;
      cfg_packet   packet;
      page   = new_page(asid_a, b, 0, 1);
      pinned = new_page(asid_c, (b + 2) % 8, 0, 1);
      filler = new_page(asid_c, (b + 4) % 8, 0, 1);
      va     = va_of(page, b % 4, b, b % 2);
      filler_lines(filler, b, fillers);
      void'(lsu[0].push(new_load(0, asid_a, va, "cached before the invalidate")));
      foreach (fillers[k]) void'(lsu[1].push(new_load(1, asid_c, fillers[k], "filler warm")));
      drain("pinned walk warm-up");
      pin_slot(pinned, va_of(pinned, (b + 1) % 4, b), filler, fillers, "pin across the walk");
      packet = l2.send_remap(page, fresh_ppn());
      cycles(120);
      void'(lsu[0].push(new_load(0, asid_a, va, "while the pinned bank waits")));
      cycles(20);
      lsu[1].rsp_ready_low = 0;
      drain("pinned walk");
      if (packet.t_done < 0) sb.error("pinned walk: the invalidate was never acknowledged");
      void'(lsu[0].push(new_load(0, asid_a, va, "after the pinned walk")));
      void'(lsu[1].push(new_load(1, asid_a, va, "after the pinned walk")));
      drain("pinned walk read back");
    end

    // The cases below use bank 0. A read held in each of its first seven
    // miss-queue entries in turn is made stale by a remap of its page. A load
    // of the same name taken after the acknowledgement must send a read of
    // its own rather than wait for the stale one.
    set_backpressure(0);
    for (int k = 0; k < 7; k++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      longint unsigned held[$];
      cfg_packet       packet;
      lsu_op           ahead[$];
      lsu_op           waiting;
      int              reads_before;
      int              n;
      page = new_page(k % 2 ? asid_a : asid_c, k, 0, 1);
      va   = va_of(page, k % 4, 0, k % 2);
      line = line_of(page, va);
      l2.hold_line(line);
      reads_before = sb.l2_reads;
      for (int i = 0; i < k; i++) begin
        mapping      other;
        logic [47:0] ahead_va;
        other    = new_page(asid_d);
        ahead_va = va_of(other, (k + 1) % 4, 0, i % 2);
        held.push_back(line_of(other, ahead_va));
        l2.hold_line(held[i]);
        ahead.push_back(lsu[1].push(new_load(1, asid_d, ahead_va, "entry ahead")));
      end
      waiting = lsu[1].push(new_load(1, page.asid, va, "read made stale"));
      wait_reads(reads_before + k + 1, "stale read in each entry");
      foreach (held[i]) l2.release_line(held[i]);
      foreach (ahead[i]) wait_done(ahead[i], "stale read in each entry");
      packet = l2.send_remap(page, fresh_ppn());
      n = 0;
      while (packet.t_done < 0 && n < 2000) begin
        cycles(1);
        n++;
      end
      if (packet.t_done < 0) begin
        sb.error("stale read in each entry: remap not acknowledged");
        finish_test();
      end
      reads_before = sb.l2_reads;
      void'(lsu[0].push(new_load(0, page.asid, va, "same name after the acknowledgement")));
      cycles(30);
      expect_reads(reads_before, 1, $sformatf("load beside a stale read %0d entries up", k));
      l2.release_line(line);
      drain("stale read in each entry");
    end

    // A stale fill in every set of bank 0, each into the free way 0. The line
    // answers the load that waited for it, and a load of the same name taken
    // afterwards misses and returns the new page.
    flush_cache("stale fill in every set");
    for (int s = 0; s < 32; s++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      cfg_packet       packet;
      lsu_op           waiting;
      int              reads_before;
      int              n;
      page = new_page(s % 2 ? asid_a : asid_c, s / 4, 0, 1);
      va   = va_of(page, s % 4, 0, (s / 2) % 2);
      line = line_of(page, va);
      l2.hold_line(line);
      waiting = lsu[s % 2].push(new_load(s % 2, page.asid, va, "read made stale"));
      wait_reads(sb.l2_reads + 1, "stale fill in every set");
      packet = l2.send_remap(page, fresh_ppn());
      n = 0;
      while (packet.t_done < 0 && n < 2000) begin
        cycles(1);
        n++;
      end
      if (packet.t_done < 0) begin
        sb.error("stale fill in every set: remap not acknowledged");
        finish_test();
      end
      l2.release_line(line);
      wait_done(waiting, "stale fill in every set");
      reads_before = sb.l2_reads;
      void'(lsu[1 - s % 2].push(new_load(1 - s % 2, page.asid, va, "same name after the stale fill")));
      drain("stale fill in every set");
      expect_reads(reads_before, 1, $sformatf("load after a stale fill in set %0d of bank 0", s));
    end

    // Three lines share one directory set of bank 0 and take its ways 0 to 2.
    // An invalidate of another ASID then removes lines of bank 0 from all four
    // ways of another set, which must leave those three entries alone: each
    // line filled under a second name removes its first copy, so a store
    // through the second name reaches a later load through the first.
    for (int t = 0; t < 2; t++) begin
      mapping    pages[3];
      mapping    others[4];
      mapping    aliases[3];
      logic [47:0] va[3];
      logic [47:0] alias_va[3];
      lsu_op     stores[$];
      cfg_packet packet;
      int        setlow;
      int        n;
      setlow = 2 * t;
      flush_cache("directory entries across a walk");
      for (int j = 0; j < 3; j++) begin
        pages[j] = new_page(asid_a, j, 0, 0, 4 - t);
        va[j]    = va_of(pages[j], setlow, 0, j % 2);
        void'(lsu[0].push(new_load(0, asid_a, va[j], "directory set warm")));
        drain("directory entries across a walk warm-up");
      end
      for (int j = 0; j < 4; j++) begin
        others[j] = new_page(asid_c, 6, 0, 0, j);
        void'(lsu[1].push(new_load(1, asid_c, va_of(others[j], setlow + 1, 0), "line of the invalidated ASID")));
        drain("directory entries across a walk warm-up");
      end
      packet = l2.send_invalidate(asid_c);
      n = 0;
      while (packet.t_done < 0 && n < 2000) begin
        cycles(1);
        n++;
      end
      if (packet.t_done < 0) sb.error("directory entries across a walk: invalidate not acknowledged");
      for (int j = 0; j < 3; j++) begin
        aliases[j]  = new_alias(pages[j], asid_b, 5 + j);
        alias_va[j] = va_of(aliases[j], setlow, 0, j % 2);
        void'(lsu[1].push(new_load(1, asid_b, alias_va[j], "second name")));
        drain("directory entries across a walk");
        stores.push_back(lsu[0].push(random_store(asid_b, alias_va[j], "store through the second name")));
      end
      foreach (stores[i]) wait_done(stores[i], "directory entries across a walk");
      for (int j = 0; j < 3; j++) void'(lsu[j % 2].push(new_load(j % 2, asid_a, va[j], "first name after the store")));
      drain("directory entries across a walk read back");
    end

    // A load of a nonzero ASID misses and its read is held at the L2 across a
    // flush, which announces a remap of the page in some cases. The flush makes
    // the read stale, so its fill serves that load only. In the first shape a
    // load of the same name taken after the acknowledgement must send a read of
    // its own, and a load taken once the stale fill has answered must wait for
    // that newer read. In the second shape nothing else is taken before the
    // stale fill, and the next load must miss. The line then hits in both.
    // Packets carry no random unused fields from here on, so a flush carries
    // 0 in the ASID field, which no read of these cases uses.
    set_backpressure(0);
    l2.junk_pct = 0;
    for (int t = 0; t < 16; t++) begin
      string           what;
      mapping          page;
      logic [11:0]     asid;
      logic [47:0]     va;
      logic [47:0]     other_va;
      logic [43:0]     new_ppn;
      longint unsigned line;
      longint unsigned fresh_line;
      cfg_packet       packet;
      lsu_op           first;
      lsu_op           second;
      lsu_op           third;
      int              port;
      int              bank;
      int              half;
      int              reads_before;
      bit              before_fill;
      bit              remap;
      bit              global_page;
      port        = t % 2;
      before_fill = (t / 2) % 2 == 0;
      half        = (t / 4) % 2;
      remap       = t % 3 == 1;
      global_page = t % 8 == 5 || t % 8 == 6;
      bank        = (3 * t + seed) % 8;
      asid        = (t / 2) % 3 == 0 ? asid_a : ((t / 2) % 3 == 1 ? asid_b : asid_c);
      what = $sformatf("flush with a read outstanding, case %0d (bank %0d, port %0d", t, bank, port);
      if (remap) what = {what, ", remapping flush"};
      if (global_page) what = {what, ", global page"};
      if (before_fill) what = {what, ", load before the stale fill)"};
      else what = {what, ", load after the stale fill)"};
      page     = new_page(asid, t % 8, global_page, 1);
      va       = va_of(page, t % 4, bank, half);
      other_va = va_of(page, t % 4, bank, 1 - half);
      line     = line_of(page, va);

      // first load's read held across the flush
      l2.hold_line(line);
      reads_before = sb.l2_reads;
      first = lsu[port].push(new_load(port, asid, va, "miss held across the flush"));
      wait_reads(reads_before + 1, what);
      if (remap) begin
        new_ppn    = fresh_ppn();
        fresh_line = {new_ppn, va[11:7]};
        if (before_fill) l2.hold_line(fresh_line);
        packet = l2.send_flush_remap(page, new_ppn);
      end else begin
        fresh_line = line;
        packet = l2.send_flush();
      end
      wait_ack(packet, what);

      if (before_fill) begin
        // load before the stale fill
        reads_before = sb.l2_reads;
        second = lsu[1 - port].push(new_load(1 - port, asid, other_va, "same name after the flush"));
        cycles(30);
        expect_reads(reads_before, 1, $sformatf("%s: load taken after the acknowledgement", what));

        // The plain flush leaves both reads on one physical line, so only the
        // stale one is let through.
        if (remap) l2.release_line(line);
        else l2.pass_line(line, 1);
        wait_done(first, what);
        reads_before = sb.l2_reads;
        third = lsu[port].push(new_load(port, asid, va, "same name after the stale fill"));
        cycles(30);
        expect_reads(reads_before, 0, $sformatf("%s: load taken after the stale fill, newer read outstanding", what));
        if (third.done)
          sb.error($sformatf("%s: load taken %0d after the stale fill answered in %0d cycles while the newer read was held, expected it to wait for that read",
                             what, third.t_accept, third.t_done - third.t_accept));
        l2.release_line(fresh_line);
        wait_done(second, what);
        wait_done(third, what);
      end else begin
        // load after the stale fill
        l2.release_line(line);
        wait_done(first, what);
        reads_before = sb.l2_reads;
        third = lsu[1 - port].push(new_load(1 - port, asid, other_va, "same name after the stale fill"));
        wait_done(third, what);
        expect_reads(reads_before, 1, $sformatf("%s: load taken after the stale fill", what));
      end
      drain(what);
      expect_hit(port, asid, va, what);
    end

    // A load of ASID A misses and its read is held at the L2 across an
    // invalidate of another ASID. The read is not stale, so a load of the same
    // name taken after the acknowledgement must wait for it, and its fill
    // must serve later lookups.
    for (int t = 0; t < 8; t++) begin
      string           what;
      mapping          page;
      logic [11:0]     asid;
      logic [11:0]     other_asid;
      logic [47:0]     va;
      logic [47:0]     later_va;
      longint unsigned line;
      cfg_packet       packet;
      lsu_op           first;
      lsu_op           second;
      int              port;
      int              later_port;
      int              bank;
      int              half;
      int              reads_before;
      port       = t % 2;
      later_port = (t / 2) % 2;
      half       = (t / 4) % 2;
      bank       = (3 * t + seed + 1) % 8;
      asid       = t % 3 == 0 ? asid_b : asid_a;
      case (t % 3)
        0:       other_asid = asid_c;
        1:       other_asid = asid_d;
        default: other_asid = asid == asid_a ? asid_b : asid_a;
      endcase
      what = $sformatf("invalidate of another ASID with a read outstanding, case %0d (ASID %h, invalidate %h, bank %0d, ports %0d and %0d)",
                       t, asid, other_asid, bank, port, later_port);
      page     = new_page(asid, t % 8, 0, 1);
      va       = va_of(page, (t + 1) % 4, bank, half);
      later_va = va_of(page, (t + 1) % 4, bank, half ^ (t % 2));
      line     = line_of(page, va);

      // read held across the invalidate
      l2.hold_line(line);
      reads_before = sb.l2_reads;
      first = lsu[port].push(new_load(port, asid, va, "miss held across the invalidate"));
      wait_reads(reads_before + 1, what);
      packet = l2.send_invalidate(other_asid);
      wait_ack(packet, what);

      // load of the same name waits
      reads_before = sb.l2_reads;
      second = lsu[later_port].push(new_load(later_port, asid, later_va, "same name after the invalidate"));
      cycles(30);
      expect_reads(reads_before, 0, $sformatf("%s: load taken after the acknowledgement", what));
      if (second.done)
        sb.error($sformatf("%s: load taken %0d answered in %0d cycles while the read was held, expected it to wait for that read",
                           what, second.t_accept, second.t_done - second.t_accept));
      l2.release_line(line);
      wait_done(first, what);
      wait_done(second, what);
      drain(what);
      expect_hit(1 - port, asid, va, what);
    end
  endtask

  // TEST: RESET
  task automatic test_reset();
    set_backpressure(1);
    random_space(16, 2, 0);
    gen.store_pct = 30;
    l2.delay_min  = 2;
    l2.delay_max  = 30;
    l2.junk_pct   = 50;

    // resets of the minimum length from random points of the traffic
    for (int r = 0; r < 12; r++) begin
      random_left = 100000;
      random_on   = 1;
      l2.cfg_per_mille = r % 2 ? 10 : 0;
      cycles(rng.range(150, 600));
      pulse_reset(r % 3 == 2 ? RESET_MIN + rng.below(4) : RESET_MIN);
      cycles(rng.range(0, 3));
    end
    random_on   = 0;
    random_left = 0;
    l2.cfg_per_mille = 0;
    drain("reset traffic");

    set_backpressure(0);
    l2.junk_pct = 0;

    // an old read outstanding across a reset, then a new read in the same bank
    for (int t = 0; t < 3; t++) begin
      mapping          page;
      logic [47:0]     old_va;
      logic [47:0]     new_va;
      longint unsigned old_line;
      lsu_op           fresh;
      page     = new_page(asid_a, t + 2);
      old_va   = va_of(page, 0, 3);
      new_va   = va_of(page, 1, 3);
      old_line = line_of(page, old_va);
      l2.hold_line(old_line);
      void'(lsu[0].push(new_load(0, asid_a, old_va, "old read")));
      wait_reads(sb.l2_reads + 1, "old read");
      cycles(5);
      rst_n = 1'b0;
      cycles(RESET_MIN - 1);
      fresh = lsu[1].push(new_load(1, asid_a, new_va, "first cycle after reset"));
      if (t == 1) void'(lsu[0].push(random_store(asid_a, old_va, "store after reset")));
      cycles(1);
      rst_n = 1'b1;
      cycles(20 + 10 * t);
      l2.release_line(old_line);
      drain("old read across reset");
      void'(lsu[0].push(new_load(0, asid_a, old_va, "old line after reset")));
      void'(lsu[1].push(new_load(1, asid_a, new_va, "new line after reset")));
      drain("old read read back");
    end

    // a second reset before the first sync is answered
    for (int t = 0; t < 2; t++) begin
      mapping          page;
      logic [47:0]     va;
      longint unsigned line;
      page = new_page(asid_b, t + 4);
      va   = va_of(page, 2, 6);
      line = line_of(page, va);
      l2.hold_line(line);
      void'(lsu[0].push(new_load(0, asid_b, va, "held across two resets")));
      wait_reads(sb.l2_reads + 1, "second reset");
      pulse_reset(RESET_MIN);
      for (int i = 0; i < 200 && sb.sync_state != 2; i++) cycles(1);
      if (sb.sync_state != 2) sb.error("second reset: the sync request did not reach the L2");
      l2.req_ready_low = t == 0;
      pulse_reset(RESET_MIN);
      cycles(3);
      l2.release_line(line);
      cycles(30);
      l2.req_ready_low = 0;
      drain("second reset");
    end

    // a configuration packet just before and during a reset
    for (int t = 0; t < 6; t++) begin
      cfg_packet packet;
      random_left = 100000;
      random_on   = 1;
      cycles(100);
      packet = t % 2 ? l2.send_flush() : l2.send_invalidate(asid_a);
      while (packet.t_sent < 0 && l2.fill_cfg == null) cycles(1);
      cycles(t / 2);
      pulse_reset(RESET_MIN);
      random_on   = 0;
      random_left = 0;
      drain("configuration and reset");
      if (!packet.completed_by_sync && packet.t_done < 0) sb.error("configuration packet never completed");
    end

    // A reset of the minimum length that cuts off granted accesses. Each
    // response FIFO then holds six responses while its LSU stops taking them.
    random_on   = 0;
    random_left = 0;
    for (int t = 0; t < 4; t++) begin
      mapping page;
      page = new_page(asid_b, t);
      for (int i = 0; i < 16; i++) void'(lsu[i % 2].push(new_load(i % 2, asid_b, va_of(page, t % 4, i / 2, i % 2), "credit warm")));
      drain("credit warm-up");
      for (int i = 0; i < 48; i++)
        for (int p = 0; p < 2; p++)
          void'(lsu[p].push(new_load(p, asid_b, va_of(page, t % 4, (i + 4 * p) % 8, (i / 8) % 2), "cut by reset")));
      cycles(6 + t);
      rst_n = 1'b0;
      cycles(RESET_MIN);
      rst_n = 1'b1;
      lsu[0].rsp_ready_low = 1;
      lsu[1].rsp_ready_low = 1;
      cycles(300);
      lsu[0].rsp_ready_low = 0;
      lsu[1].rsp_ready_low = 0;
      drain("credits after reset");
    end

    // A sync answer that arrives before the sync request has been taken is
    // dropped, and misses wait until the real answer, held here for a while.
    for (int t = 0; t < 2; t++) begin
      mapping page;
      page = new_page(asid_c, t + 6);
      l2.req_ready_low = 1;
      pulse_reset(RESET_MIN);
      cycles(10);
      l2.stray_sync = 1;
      cycles(10 + 5 * t);
      void'(lsu[0].push(new_load(0, asid_c, va_of(page, t, 2 * t), "miss before the sync answer")));
      void'(lsu[1].push(new_load(1, asid_c, va_of(page, t, 2 * t + 1), "miss before the sync answer")));
      cycles(10);
      l2.hold_sync     = 1;
      l2.req_ready_low = 0;
      cycles(60);
      if (sb.sync_state != 2) sb.error("stray sync answer: the sync request did not reach the L2");
      l2.hold_sync = 0;
      drain("stray sync answer");
    end

    // Two resets within one sync round trip, while the L2 holds the first sync
    // and wants to send an invalidate. The L2 sends no configuration packet
    // while it holds an unanswered sync. In the first case it takes both syncs
    // and answers them back to back, and the invalidate follows and is
    // acknowledged. In the second it answers the first sync before it takes
    // the second, the cache drops that answer and the invalidate, and the
    // answer to the second sync completes the invalidate.
    for (int t = 0; t < 2; t++) begin
      mapping    page;
      cfg_packet packet;
      longint    second_reset;
      longint    second_answer;
      int        answers;
      int        n;
      page    = new_page(asid_a, t + 2);
      answers = l2.sync_answer_cycles.size();
      l2.hold_sync = 1;
      pulse_reset(RESET_MIN);
      for (int i = 0; i < 200 && sb.sync_state != 2; i++) cycles(1);
      if (sb.sync_state != 2) sb.error("two resets: the first sync did not reach the L2");
      packet = l2.send_invalidate(asid_a);
      cycles(10);
      l2.req_ready_low = t == 1;
      second_reset = cycle;
      pulse_reset(RESET_MIN);
      for (int i = 0; i < 8; i++)
        void'(lsu[i % 2].push(new_load(i % 2, asid_a, va_of(page, i % 4, i), "offered after the second reset")));
      if (t == 0) begin
        for (int i = 0; i < 200 && l2.sync_marks.size() < 2; i++) cycles(1);
        if (l2.sync_marks.size() < 2) sb.error("two resets: the second sync did not reach the L2");
        l2.hold_sync = 0;
      end else begin
        l2.hold_sync = 0;
        for (int i = 0; i < 200 && l2.sync_answer_cycles.size() < answers + 1; i++) cycles(1);
        cycles(10);
        l2.req_ready_low = 0;
      end
      n = 0;
      while (l2.sync_answer_cycles.size() < answers + 2 && n < 500) begin
        cycles(1);
        n++;
      end
      if (l2.sync_answer_cycles.size() < answers + 2) begin
        sb.error("two resets: the L2 did not answer both syncs");
        finish_test();
      end
      second_answer = l2.sync_answer_cycles[answers + 1];
      if (t == 0 && packet.t_sent >= 0 && packet.t_sent <= second_answer)
        sb.error("two resets: the L2 model sent the invalidate while it held a sync");
      if (l2.last_other_cycle >= second_reset + 2 && l2.last_other_cycle <= second_answer)
        sb.error($sformatf("two resets: an L2 request other than the sync in cycle %0d, before the second sync answer in cycle %0d",
                           l2.last_other_cycle, second_answer));
      drain("two resets");
      if (packet.t_done < 0) sb.error("two resets: the invalidate never completed");
      if (t == 0 && packet.completed_by_sync) sb.error("two resets: the invalidate was completed by a sync answer");
      if (t == 1 && !packet.completed_by_sync) sb.error("two resets: the invalidate sent before the sync answer was not completed by it");
    end

    // The L2 holds the sync answer for 20 cycles after it takes the sync,
    // while a store and a load are offered from the first cycle after reset.
    // In the second case the L2 also wants to send an invalidate meanwhile.
    for (int t = 0; t < 2; t++) begin
      mapping    page;
      lsu_op     store;
      lsu_op     load;
      cfg_packet packet;
      longint    answer;
      page = new_page(asid_b, t + 6);
      l2.hold_sync = 1;
      rst_n = 1'b0;
      cycles(RESET_MIN - 1);
      store = lsu[0].push(random_store(asid_b, va_of(page, t, 3), "store offered from the first cycle"));
      load  = lsu[1].push(new_load(1, asid_b, va_of(page, t, 4), "load offered from the first cycle"));
      cycles(1);
      rst_n = 1'b1;
      for (int i = 0; i < 200 && sb.sync_state != 2; i++) cycles(1);
      if (sb.sync_state != 2) sb.error("held sync answer: the sync did not reach the L2");
      if (t == 1) packet = l2.send_invalidate(asid_b);
      cycles(20);
      l2.hold_sync = 0;
      wait_done(store, "held sync answer");
      wait_done(load, "held sync answer");
      answer = l2.sync_answer_cycles[l2.sync_answer_cycles.size() - 1];
      if (store.t_accept <= answer || load.t_accept <= answer)
        sb.error($sformatf("held sync answer: requests taken in cycles %0d and %0d, the sync answer came in cycle %0d",
                           store.t_accept, load.t_accept, answer));
      drain("held sync answer");
      if (t == 1 && (packet.t_done < 0 || packet.completed_by_sync))
        sb.error("held sync answer: the invalidate sent after the answer was not acknowledged");
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
    if (!$value$plusargs("ops=%d", ops)) ops = 12000;
    rng    = new(seed);
    sb     = new();
    l2     = new(sb, rng);
    lsu[0] = new(0, sb, rng);
    lsu[1] = new(1, sb, rng);
    gen    = new(sb, rng);
    if ($test$plusargs("verbose")) sb.verbose = 1;
    $display("l1d_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    cycles(4);

    case (test_name)
      "workload": test_workload();
      "hazards":  test_hazards();
      "fills":    test_fills();
      "config":   test_config();
      "reset":    test_reset();
      "random":   test_random();
      default: sb.error($sformatf("unknown test %s", test_name));
    endcase
    drain("end of test");
    finish_test();
  end

endmodule
