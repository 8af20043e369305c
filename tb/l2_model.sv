package l2_model;

  import l1d_ref_model::*;

  localparam int READ  = 0;
  localparam int STORE = 1;
  localparam int ACK   = 2;
  localparam int SYNC  = 3;

  localparam logic [2:0] BEAT0     = 3'd0;
  localparam logic [2:0] BEAT1     = 3'd1;
  localparam logic [2:0] ECHO      = 3'd2;
  localparam logic [2:0] FLUSH     = 3'd3;
  localparam logic [2:0] INV_ASID  = 3'd4;
  localparam logic [2:0] SYNC_ANS  = 3'd5;

  // ONE REQUEST TAKEN FROM THE CACHE
  class l2_request;
    int              kind;
    logic [7:0]      id;
    logic [11:0]     asid;
    logic [41:0]     addr;
    longint unsigned line;              // PA[55:7]
    bit              global_page;
    int              versions[2];       // store versions of each half when taken
    lsu_op           store_op;
    longint          t_taken;
    longint          t_asked;           // the LSU request behind it was taken
    longint          t_due;
    longint          t_answer = -1;     // beat 0 or echo on the fill channel
    bit              answered;
  endclass

  class line_queue;
    l2_request list[$];
  endclass

  // CONFIGURATION PACKET
  class cfg_packet;
    logic [2:0]  kind;
    logic [11:0] asid;
    mapping      retiring;              // page remapped ahead of this packet
    mapping      announcing;            // its new mapping, applied from the send
    lsu_op       sent_first[$];         // stores that must reach the L2 before the ack
    longint      t_sent = -1;
    longint      t_done = -1;
    bit          completed_by_sync;
  endclass

  // L2 RESPONDER
  class l2_responder;
    scoreboard       sb;
    prng             rng;

    // knobs
    int              req_ready_pct = 100;
    bit              req_ready_low;          // hold l2_req_ready low
    int              delay_min     = 2;
    int              delay_max     = 12;
    int              junk_pct      = 0;      // packets with random unused fields
    int              reserved_per_mille = 0; // packets of the reserved kinds
    int              cfg_per_mille = 0;      // random flush or invalidate per cycle
    bit              hold_all;               // answer nothing but the sync
    bit              hold_sync;              // keep the sync answer back too
    bit              stray_sync;             // send one sync answer that answers no request
    bit              held[longint unsigned]; // lines whose answers wait
    int              passes[longint unsigned]; // answers that a held line may still send
    longint          release_at[longint unsigned];

    // request state
    line_queue       lines[longint unsigned];
    l2_request       taken[$];
    l2_request       last_taken;
    l2_request       by_id[256];
    int              sync_marks[$];          // requests taken before each sync still to answer
    int              taken_total;
    int              answered_prefix;

    // configuration state
    cfg_packet       cfg_queue[$];
    cfg_packet       cfg_open;
    cfg_packet       cfg_log[$];

    // fill channel drive
    bit              fill_valid;
    logic [2:0]      fill_kind;
    logic [7:0]      fill_id;
    logic [48:0]     fill_pa;
    logic            fill_global;
    logic [511:0]    fill_data;
    l2_request       fill_req;
    bit              fill_stray;
    bit              beat1_next;
    logic [511:0]    beat1_data;
    cfg_packet       fill_cfg;
    bit              req_ready;

    // figures
    longint          beat0_cycles[$];
    longint          beat1_cycles[$];
    longint          last_read_cycle = -1;
    longint          last_other_cycle = -1;  // last request other than a sync
    longint          sync_answer_cycles[$];

    function new(scoreboard sb, prng rng);
      this.sb  = sb;
      this.rng = rng;
    endfunction

    function int pending();
      int n = 0;
      foreach (lines[k]) n += lines[k].list.size();
      return n;
    endfunction

    function bit idle();
      return pending() == 0 && !fill_valid && sync_marks.size() == 0 && cfg_queue.size() == 0 && cfg_open == null;
    endfunction

    function void hold_line(longint unsigned line);
      held[line] = 1;
    endfunction

    function void release_line(longint unsigned line);
      if (held.exists(line)) held.delete(line);
    endfunction

    function void release_line_at(longint unsigned line, longint when);
      release_at[line] = when;
    endfunction

    // A held line sends its next count answers, the first chosen no earlier
    // than cycle when, and stays held after them.
    function void pass_line(longint unsigned line, int count, longint when = -1);
      passes[line] = count;
      if (when >= 0) release_at[line] = when;
    endfunction

    function cfg_packet send_flush();
      cfg_packet p = new();
      p.kind = FLUSH;
      cfg_queue.push_back(p);
      return p;
    endfunction

    function cfg_packet send_invalidate(logic [11:0] asid);
      cfg_packet p = new();
      p.kind = INV_ASID;
      p.asid = asid;
      cfg_queue.push_back(p);
      return p;
    endfunction

    // Move a page to another physical page and announce it with an invalidate of its ASID.
    function cfg_packet send_remap(mapping old, logic [43:0] ppn);
      cfg_packet p;
      p = send_invalidate(old.asid);
      p.announcing = sb.remap(old, ppn);
      p.retiring   = old;
      return p;
    endfunction

    // The same with a flush, which removes every line and so may announce any remap.
    function cfg_packet send_flush_remap(mapping old, logic [43:0] ppn);
      cfg_packet p;
      p = send_flush();
      p.announcing = sb.remap(old, ppn);
      p.retiring   = old;
      return p;
    endfunction

    // REQUESTS FROM THE CACHE
    function void take(int kind, logic [7:0] id, logic [11:0] asid, logic [41:0] addr,
                       logic [511:0] wdata, logic [63:0] wmask);
      l2_request r;
      mapping    m;
      line_queue queue_of;
      last_taken = null;
      sb.l2_request_order(kind);
      if (kind != SYNC) last_other_cycle = sb.cycle;
      if (kind == ACK || kind == SYNC) begin
        if (id != 0 || asid != 0 || addr != 0 || wdata != 0 || wmask != 0)
          sb.error($sformatf("L2 request kind %0d with unused fields not 0", kind));
      end
      case (kind)
        SYNC: begin
          sync_marks.push_back(taken_total);
          return;
        end
        ACK: begin
          take_ack();
          return;
        end
        default: ;
      endcase

      if (id[7:5] != addr[3:1])
        sb.error($sformatf("L2 id %h names bank %0d for va %h", id, id[7:5], {addr, 6'b0}));
      if (by_id[id] != null)
        sb.error($sformatf("L2 id %h reused before its answer", id));
      m = sb.current(asid, addr[41:6]);
      if (m == null) begin
        sb.error($sformatf("L2 request va %h asid %h has no translation", {addr, 6'b0}, asid));
        return;
      end

      r = new();
      r.kind        = kind;
      r.id          = id;
      r.asid        = asid;
      r.addr        = addr;
      r.line        = {m.ppn, addr[5:1]};
      r.global_page = m.global_page;
      r.t_taken     = sb.cycle;
      r.t_due       = sb.cycle + rng.range(delay_min, delay_max);
      if (kind == READ) begin
        if (addr[0] != 0 || wdata != 0 || wmask != 0)
          sb.error($sformatf("line read va %h with VA[6] or store fields not 0", {addr, 6'b0}));
        r.t_asked = sb.read_request(asid, addr);
        r.versions[0] = sb.version_count({r.line, 1'b0});
        r.versions[1] = sb.version_count({r.line, 1'b1});
        last_read_cycle = sb.cycle;
      end else begin
        r.store_op = sb.store_request(asid, addr, wdata, wmask, {r.line, addr[0]});
        r.t_asked  = r.store_op != null ? r.store_op.t_accept : -1;
      end
      sb.note($sformatf("L2 takes %s id %h va %h asid %h line %h", kind == READ ? "read" : "store", id, {addr, 6'b0}, asid, r.line));
      by_id[id] = r;
      last_taken = r;
      if (!lines.exists(r.line)) lines[r.line] = new();
      queue_of = lines[r.line];
      queue_of.list.push_back(r);
      taken.push_back(r);
      taken_total++;
    endfunction

    function void take_ack();
      sb.cfg_acks++;
      if (cfg_open == null) begin
        sb.error("configuration acknowledgement with no packet outstanding");
        return;
      end
      foreach (cfg_open.sent_first[i])
        if (!cfg_open.sent_first[i].received && !cfg_open.sent_first[i].dropped)
          sb.error($sformatf("configuration acknowledged before the queued store va %h was sent",
                             cfg_open.sent_first[i].va));
      cfg_open.t_done = sb.cycle;
      sb.retire(cfg_open.retiring);
      sb.note($sformatf("configuration kind %0d acknowledged", cfg_open.kind));
      cfg_open = null;
    endfunction

    // FILL CHANNEL
    function void transferred();
      sb.note($sformatf("fill channel kind %0d id %h pa %h", fill_kind, fill_id, fill_pa));
      case (fill_kind)
        BEAT0: begin
          beat0_cycles.push_back(sb.cycle);
          fill_req.t_answer = sb.cycle;
          if (sb.fill_channel_live()) sb.fills_taken++;
        end
        BEAT1: begin
          beat1_cycles.push_back(sb.cycle);
          fill_req.answered = 1;
          by_id[fill_req.id] = null;
        end
        ECHO: begin
          fill_req.t_answer = sb.cycle;
          fill_req.answered = 1;
          by_id[fill_req.id] = null;
          if (sb.fill_channel_live()) begin
            sb.echoes_taken++;
            if (fill_req.store_op != null) begin
              if (!fill_req.store_op.dropped) fill_req.store_op.t_echo = sb.cycle;
            end
          end
        end
        FLUSH, INV_ASID: begin
          sb.cfg_cycles.push_back(sb.cycle);
          if (fill_cfg != null) begin
            fill_cfg.t_sent = sb.cycle;
            sb.announce(fill_cfg.announcing);
            cfg_open = fill_cfg;
            cfg_log.push_back(fill_cfg);
          end
        end
        SYNC_ANS: begin
          // The sync answer completes every configuration packet sent before it.
          // A stray answer must be dropped by the cache, so it completes nothing.
          if (fill_stray) begin
            fill_stray = 0;
            sb.note("stray sync answer taken");
          end else begin
            sync_answer_cycles.push_back(sb.cycle);
            if (cfg_open != null) begin
              cfg_open.completed_by_sync = 1;
              cfg_open.t_done = sb.cycle;
              sb.retire(cfg_open.retiring);
              cfg_open = null;
            end
            void'(sync_marks.pop_front());
            sb.sync_answer_taken();
          end
        end
        default: ;
      endcase
      fill_cfg = null;
    endfunction

    function bit sync_ready();
      while (answered_prefix < taken.size() && taken[answered_prefix].answered) answered_prefix++;
      if (sync_marks.size() == 0 || hold_sync) return 0;
      return answered_prefix >= sync_marks[0];
    endfunction

    function void drive_packet(logic [2:0] kind, logic [7:0] id, logic [48:0] pa, logic g, logic [511:0] data);
      fill_valid  = 1;
      fill_kind   = kind;
      fill_id     = id;
      fill_pa     = pa;
      fill_global = g;
      fill_data   = data;
    endfunction

    function void drive_junk(logic [2:0] kind);
      logic [7:0]   id;
      logic [48:0]  pa;
      logic         g;
      logic [511:0] data;
      if (rng.percent(junk_pct)) begin
        id   = rng.next64();
        pa   = rng.next64();
        g    = rng.below(2);
        data = rng.bits512();
        drive_packet(kind, id, pa, g, data);
      end else begin
        drive_packet(kind, 0, 0, 0, 0);
      end
    endfunction

    function void choose_packet();
      longint unsigned ready_lines[$];
      longint unsigned line;
      l2_request       r;
      line_queue       queue_of;
      int              pick;

      if (beat1_next) begin
        drive_packet(BEAT1, fill_req.id, fill_req.line, fill_req.global_page, beat1_data);
        beat1_next = 0;
        return;
      end

      if (sync_ready()) begin
        drive_junk(SYNC_ANS);
        return;
      end

      if (stray_sync) begin
        stray_sync = 0;
        fill_stray = 1;
        drive_junk(SYNC_ANS);
        return;
      end

      // No configuration packet starts while a sync waits for its answer.
      if (cfg_open == null && fill_cfg == null && sync_marks.size() == 0) begin
        if (cfg_queue.size() > 0) begin
          fill_cfg = cfg_queue.pop_front();
        end else if (cfg_per_mille > 0 && sb.fill_channel_live()) begin
          if (rng.below(1000) < cfg_per_mille) begin
            fill_cfg = new();
            if (rng.percent(50)) fill_cfg.kind = FLUSH;
            else begin
              fill_cfg.kind = INV_ASID;
              fill_cfg.asid = sb.asids[rng.below(sb.asids.size())];
            end
          end
        end
        if (fill_cfg != null) begin
          if (fill_cfg.kind == INV_ASID) begin
            drive_junk(INV_ASID);
            fill_data[11:0] = fill_cfg.asid;
          end else begin
            drive_junk(FLUSH);
          end
          return;
        end
      end

      if (reserved_per_mille > 0) begin
        if (rng.below(1000) < reserved_per_mille) begin
          drive_junk(rng.range(6, 7));
          return;
        end
      end

      if (hold_all) return;
      foreach (lines[k]) begin
        if (lines[k].list.size() == 0) continue;
        if (held.exists(k) && !passes.exists(k)) continue;
        if (release_at.exists(k) && release_at[k] > sb.cycle) continue;
        if (lines[k].list[0].t_due > sb.cycle) continue;
        ready_lines.push_back(k);
      end
      if (ready_lines.size() == 0) return;
      pick = rng.below(ready_lines.size());
      line = ready_lines[pick];
      queue_of = lines[line];
      r        = queue_of.list.pop_front();
      if (passes.exists(line)) begin
        passes[line]--;
        if (passes[line] <= 0) passes.delete(line);
      end
      if (queue_of.list.size() == 0) begin
        lines.delete(line);
        if (release_at.exists(line)) release_at.delete(line);
      end
      fill_req = r;
      if (r.kind == READ) begin
        drive_packet(BEAT0, r.id, r.line, r.global_page, sb.half_data({r.line, 1'b0}, r.versions[0]));
        beat1_data = sb.half_data({r.line, 1'b1}, r.versions[1]);
        beat1_next = 1;
      end else begin
        drive_junk(ECHO);
        fill_id = r.id;
        fill_pa = r.line;
      end
    endfunction

    // One clock edge: fill_ready and the request port as sampled, then the next drive.
    function void step(bit fill_ready, bit l2_req_valid, logic [1:0] kind, logic [7:0] id,
                       logic [11:0] asid, logic [41:0] addr, logic [511:0] wdata, logic [63:0] wmask);
      bit ready_draw;
      if (fill_valid && fill_ready) begin
        transferred();
        fill_valid = 0;
      end
      if (l2_req_valid && req_ready) take(kind, id, asid, addr, wdata, wmask);
      if (!fill_valid) choose_packet();
      ready_draw = rng.percent(req_ready_pct);
      req_ready  = !req_ready_low && ready_draw;
    endfunction
  endclass

endpackage
