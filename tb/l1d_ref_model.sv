package l1d_ref_model;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // RANDOM SOURCE
  // A private generator keeps every simulator on the same sequence for one +seed.
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    endfunction

    function longint unsigned next64();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int n);
      longint unsigned r;
      if (n <= 1) return 0;
      r = (next64() >> 33) % longint'(n);
      return int'(r);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int w = 0; w < 8; w++) value[w*64 +: 64] = next64();
      return value;
    endfunction
  endclass

  // BACKGROUND CONTENT OF PHYSICAL MEMORY
  function automatic logic [511:0] base_data(longint unsigned half);
    logic [511:0]    value;
    longint unsigned z;
    z = half ^ 64'h5DEE_CE66_D1CE_4E5B;
    for (int w = 0; w < 8; w++) begin
      z = z + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      value[w*64 +: 64] = z ^ (z >> 31);
    end
    return value;
  endfunction

  // ONE LSU REQUEST
  class lsu_op;
    int              port;
    bit              store;
    logic [11:0]     asid;
    logic [47:0]     va;                // bits 5:0 are zero
    logic [7:0]      id;
    logic [511:0]    wdata;
    logic [63:0]     wmask;
    string           label;
    longint          t_accept = -1;
    longint          t_done   = -1;
    longint          t_echo   = -1;
    logic [511:0]    rsp_data;
    bit              accepted;
    bit              done;
    bit              dropped;
    bit              received;          // store seen on the L2 request port
    bit              in_bank;           // load known to be queued in its bank before later stores
    int              epoch;
    longint unsigned pa_half;           // store: PA[55:6] that the L2 translated it to
  endclass

  // PAGE TABLE ENTRY
  // t_end is the cycle of the acknowledgement that retired the mapping; a load
  // taken up to that cycle may still see the old page.
  class mapping;
    logic [11:0] asid;
    logic [35:0] vpn;                   // VA[47:12]
    logic [43:0] ppn;                   // PA[55:12]
    bit          global_page;
    bit          load_only;
    longint      t_start = 0;
    longint      t_end   = NEVER;
  endclass

  class mapping_history;
    mapping list[$];
  endclass

  // STORE HISTORY OF ONE PHYSICAL HALF LINE
  class version;
    lsu_op        op;
    logic [511:0] data;
  endclass

  class half_history;
    version list[$];
  endclass

  // VERSIONS THAT ONE ANSWERED LOAD RETURNED
  // Per byte, the first and last version of the half line that hold the
  // byte's value, 0 being memory before any store.
  class load_span;
    longint      t_accept;
    logic [7:0]  id;
    logic [43:0] ppn;
    int          first[64];
    int          last[64];
  endclass

  class span_list;
    load_span list[$];
  endclass

  // SCOREBOARD
  class scoreboard;
    longint          cycle;
    int              errors;
    int              error_limit = 64;
    int              epoch;
    int              verbose;

    // address map
    mapping_history  names[logic [47:0]];        // {asid, vpn}
    mapping_history  globals[logic [35:0]];      // vpn
    mapping          all_maps[$];
    logic [11:0]     asids[$];
    bit              ppn_used[logic [43:0]];
    bit              vpn_used[logic [35:0]];

    // memory as the L2 performs it
    half_history     memory[longint unsigned];

    // LSU side
    lsu_op           outstanding[2][256];
    lsu_op           unresolved_stores[$];
    lsu_op           to_check[$];
    span_list        spans[logic [79:0]];        // {epoch, port, asid, VA[47:6]}
    longint          cfg_cycles[$];
    int              open_ops;

    // L2 side, sync protocol: 0 running, 1 sync not yet sent, 2 sync sent
    int              sync_state;
    longint          sync_sent_cycle = -1;
    longint          sync_done_cycle = -1;

    // counters
    int              loads_checked;
    int              loads_done;
    int              stores_acked;
    int              l2_reads;
    int              l2_stores;
    int              fills_taken;
    int              echoes_taken;
    int              cfg_acks;
    int              resets;
    int              dropped_ops;
    int              ordered_pairs;

    function void error(string msg);
      errors++;
      if (errors <= error_limit) $display("CHECK FAIL cycle %0d: %s", cycle, msg);
    endfunction

    function void note(string msg);
      if (verbose > 0) $display("cycle %0d: %s", cycle, msg);
    endfunction

    // ADDRESS MAP
    function bit vpn_free(logic [35:0] vpn);
      return !vpn_used.exists(vpn);
    endfunction

    function void use_asid(logic [11:0] asid);
      foreach (asids[i]) if (asids[i] == asid) return;
      asids.push_back(asid);
    endfunction

    function mapping add_page(logic [11:0] asid, logic [35:0] vpn, logic [43:0] ppn,
                              bit global_page, bit load_only);
      mapping         m = new();
      mapping_history h;
      m.asid        = asid;
      m.vpn         = vpn;
      m.ppn         = ppn;
      m.global_page = global_page;
      m.load_only   = load_only;
      m.t_start     = cycle;
      vpn_used[vpn] = 1;
      ppn_used[ppn] = 1;
      use_asid(asid);
      if (global_page) begin
        if (!globals.exists(vpn)) globals[vpn] = new();
        h = globals[vpn];
      end else begin
        if (!names.exists({asid, vpn})) names[{asid, vpn}] = new();
        h = names[{asid, vpn}];
      end
      h.list.push_back(m);
      all_maps.push_back(m);
      return m;
    endfunction

    // The translation that the L2 applies now: the newest mapping already announced.
    function mapping current(logic [11:0] asid, logic [35:0] vpn);
      mapping_history h = history(asid, vpn);
      if (h == null) return null;
      for (int i = h.list.size() - 1; i >= 0; i--)
        if (h.list[i].t_start <= cycle) return h.list[i];
      return h.list[0];
    endfunction

    function mapping_history history(logic [11:0] asid, logic [35:0] vpn);
      if (globals.exists(vpn)) return globals[vpn];
      if (names.exists({asid, vpn})) return names[{asid, vpn}];
      return null;
    endfunction

    // Map a page to a new physical page. The new mapping starts when the L2
    // sends the invalidate that announces it, and the old one stays legal until
    // retire().
    function mapping remap(mapping old, logic [43:0] ppn);
      mapping         m = new();
      mapping_history h;
      m.asid        = old.asid;
      m.vpn         = old.vpn;
      m.ppn         = ppn;
      m.global_page = old.global_page;
      m.load_only   = old.load_only;
      m.t_start     = NEVER;
      ppn_used[ppn] = 1;
      h = history(old.asid, old.vpn);
      h.list.push_back(m);
      all_maps.push_back(m);
      return m;
    endfunction

    function void announce(mapping m);
      if (m != null) begin
        if (m.t_start == NEVER) m.t_start = cycle;
      end
    endfunction

    function void retire(mapping old);
      if (old != null) begin
        if (old.t_end == NEVER) old.t_end = cycle;
      end
    endfunction

    // PHYSICAL DATA
    function int version_count(longint unsigned half);
      if (!memory.exists(half)) return 0;
      return memory[half].list.size();
    endfunction

    function logic [511:0] half_data(longint unsigned half, int count);
      if (count == 0) return base_data(half);
      return memory[half].list[count-1].data;
    endfunction

    function void perform_store(lsu_op op, longint unsigned half);
      version       v = new();
      half_history  hh;
      logic [511:0] old;
      old = half_data(half, version_count(half));
      v.op = op;
      for (int b = 0; b < 64; b++) v.data[b*8 +: 8] = op.wmask[b] ? op.wdata[b*8 +: 8] : old[b*8 +: 8];
      if (!memory.exists(half)) memory[half] = new();
      hh = memory[half];
      hh.list.push_back(v);
    endfunction

    // LSU REQUESTS AND RESPONSES
    function void accept(lsu_op op);
      op.t_accept = cycle;
      op.accepted = 1;
      op.epoch    = epoch;
      if (outstanding[op.port][op.id] != null)
        error($sformatf("port %0d id %0d sent again before its response", op.port, op.id));
      outstanding[op.port][op.id] = op;
      open_ops++;
      if (op.store) unresolved_stores.push_back(op);
      note($sformatf("accept p%0d id %0d %s va %h asid %h %s", op.port, op.id,
                     op.store ? "store" : "load", op.va, op.asid, op.label));
    endfunction

    function lsu_op response(int port, logic [7:0] id, bit store, logic [511:0] data);
      lsu_op op = outstanding[port][id];
      if (op == null) begin
        error($sformatf("port %0d response with id %0d, which has no request outstanding", port, id));
        return null;
      end
      outstanding[port][id] = null;
      open_ops--;
      op.done     = 1;
      op.t_done   = cycle;
      op.rsp_data = data;
      if (store != op.store)
        error($sformatf("port %0d id %0d: rsp_store is %0d for a %s", port, id, store,
                        op.store ? "store" : "load"));
      if (op.store) begin
        stores_acked++;
        if (data != '0) error($sformatf("store acknowledgement id %0d carries data", id));
        if (op.t_echo < 0 || op.t_echo >= cycle)
          error($sformatf("store id %0d va %h acknowledged before its echo", id, op.va));
      end else begin
        loads_done++;
        to_check.push_back(op);
      end
      note($sformatf("response p%0d id %0d %s va %h %s", port, id, op.store ? "ack" : "data", op.va, op.label));
      return op;
    endfunction

    // Internal reset reached the flops: every open request is lost.
    function void reset_reached();
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 256; i++) begin
          if (outstanding[p][i] != null) begin
            outstanding[p][i].dropped = 1;
            outstanding[p][i] = null;
            dropped_ops++;
          end
        end
      end
      open_ops = 0;
      foreach (unresolved_stores[i]) if (!unresolved_stores[i].received) unresolved_stores[i].dropped = 1;
      epoch++;
      resets++;
      sync_state = 1;
    endfunction

    // LOAD DATA RULES
    // A byte may come from any store version of its physical half line that was
    // taken no later than the load, but not from before the newest version that
    // the load is bound to see: a store acknowledged before the load was taken,
    // or on port 0 a store to the same half line under the same name.
    function bit binds(version v, lsu_op load, int b);
      lsu_op s = v.op;
      if (!s.wmask[b]) return 0;
      if (s.done && s.t_done < load.t_accept) return 1;
      if (load.port == 0 && s.asid == load.asid && s.va == load.va &&
          s.t_accept < load.t_accept && s.epoch == load.epoch) return 1;
      return 0;
    endfunction

    function bit legal_under(lsu_op load, logic [43:0] ppn, longint newest, output int bad_byte);
      longint unsigned half;
      half_history     h;
      logic [511:0]    base;
      int              n;
      half = {ppn, load.va[11:6]};
      base = base_data(half);
      h    = memory.exists(half) ? memory[half] : null;
      n    = (h == null) ? 0 : h.list.size();
      bad_byte = -1;
      for (int b = 0; b < 64; b++) begin
        logic [7:0] got;
        bit         ok;
        bit         bound;
        got   = load.rsp_data[b*8 +: 8];
        ok    = 0;
        bound = 0;
        for (int k = n; k >= 1 && !ok && !bound; k--) begin
          version v = h.list[k-1];
          if (v.op.t_accept <= newest) begin
            if (v.data[b*8 +: 8] == got) ok = 1;
            else if (binds(v, load, b)) bound = 1;
          end
        end
        if (!ok && !bound && base[b*8 +: 8] == got) ok = 1;
        if (!ok) begin
          bad_byte = b;
          return 0;
        end
      end
      return 1;
    endfunction

    // The values that a byte took, newest first, for a failure report.
    function string byte_story(longint unsigned half, int b, lsu_op load);
      string          text;
      logic [511:0]   base;
      half_history    h;
      int             shown;
      base  = base_data(half);
      text  = "";
      shown = 0;
      h     = memory.exists(half) ? memory[half] : null;
      if (h != null) begin
        for (int k = h.list.size(); k >= 1 && shown < 6; k--) begin
          version v = h.list[k-1];
          if (v.op.wmask[b]) begin
            text = {text, $sformatf(" store id %0d %h taken %0d acked %0d%s%s;", v.op.id, v.data[b*8 +: 8],
                    v.op.t_accept, v.op.done ? v.op.t_done : -1,
                    v.op.t_accept > load.t_accept ? " (younger)" : "",
                    binds(v, load, b) ? " (bound)" : "")};
            shown++;
          end
        end
      end
      if (h != null) begin
        for (int k = h.list.size(); k >= 1; k--) begin
          version v = h.list[k-1];
          if (v.op.wmask[b] && v.data[b*8 +: 8] == load.rsp_data[b*8 +: 8]) begin
            text = {text, $sformatf(" value written by store id %0d taken %0d acked %0d, version %0d of %0d;",
                    v.op.id, v.op.t_accept, v.op.done ? v.op.t_done : -1, k, h.list.size())};
            break;
          end
        end
      end
      return {text, $sformatf(" memory %h", base[b*8 +: 8])};
    endfunction

    // The newest store that the load may see was taken no later than this cycle.
    // Port 1 loads are ordered against port 0 stores only from the point where
    // the bench knows that the load is queued in its bank. A load held by an
    // older store of its name reads the line after that store and before any
    // younger one, so it gets no wider bound.
    function longint newest_store(lsu_op load);
      if (load.port == 1 && !load.in_bank) return load.t_done;
      return load.t_accept;
    endfunction

    function void check_load(lsu_op load);
      mapping_history mh;
      int             tried;
      int             bad;
      string          detail;
      longint         newest;
      mh = history(load.asid, load.va[47:12]);
      newest = newest_store(load);
      loads_checked++;
      if (mh == null) begin
        error($sformatf("load va %h asid %h has no mapping", load.va, load.asid));
        return;
      end
      tried = 0;
      detail = "";
      foreach (mh.list[i]) begin
        mapping m = mh.list[i];
        if (m.t_start <= load.t_done && m.t_end >= load.t_accept) begin
          tried++;
          if (legal_under(load, m.ppn, newest, bad)) begin
            check_order(load, m.ppn);
            return;
          end
          detail = {detail, $sformatf(" [ppn %h byte %0d is %h;%s]", m.ppn, bad, load.rsp_data[bad*8 +: 8],
                    byte_story({m.ppn, load.va[11:6]}, bad, load))};
        end
      end
      error($sformatf("port %0d id %0d load va %h asid %h (taken %0d, answered %0d) returned data that no legal order explains:%s %s",
                      load.port, load.id, load.va, load.asid, load.t_accept, load.t_done, detail, load.label));
    endfunction

    // Load after load on one port under one name: no byte of the later load
    // comes from an older version of the half line than the earlier load's.
    // A value can stand in several versions, so only spans that cannot
    // overlap fail. Loads under different pages of a remapped name are not
    // compared.
    function void check_order(lsu_op load, logic [43:0] ppn);
      longint unsigned half;
      half_history     h;
      logic [511:0]    base;
      load_span        now;
      span_list        same;
      logic [79:0]     key;
      int              n;
      half = {ppn, load.va[11:6]};
      base = base_data(half);
      h    = memory.exists(half) ? memory[half] : null;
      n    = (h == null) ? 0 : h.list.size();
      now  = new();
      now.t_accept = load.t_accept;
      now.id       = load.id;
      now.ppn      = ppn;
      for (int b = 0; b < 64; b++) begin
        logic [7:0] got;
        got = load.rsp_data[b*8 +: 8];
        now.first[b] = -1;
        now.last[b]  = -1;
        if (base[b*8 +: 8] == got) begin
          now.first[b] = 0;
          now.last[b]  = 0;
        end
        for (int k = 1; k <= n; k++) begin
          if (h.list[k-1].data[b*8 +: 8] == got) begin
            if (now.first[b] < 0) now.first[b] = k;
            now.last[b] = k;
          end
        end
      end

      key = {16'(load.epoch), 8'(load.port), load.asid, load.va[47:6]};
      if (!spans.exists(key)) spans[key] = new();
      same = spans[key];
      foreach (same.list[i]) begin
        load_span earlier;
        load_span later;
        if (same.list[i].ppn != ppn) continue;
        earlier = same.list[i].t_accept < now.t_accept ? same.list[i] : now;
        later   = same.list[i].t_accept < now.t_accept ? now : same.list[i];
        ordered_pairs++;
        for (int b = 0; b < 64; b++) begin
          if (later.last[b] < earlier.first[b]) begin
            error($sformatf("port %0d load va %h asid %h taken %0d (id %0d) returned byte %0d from version %0d of %0d, older than version %0d that the load taken %0d (id %0d) returned",
                            load.port, load.va, load.asid, later.t_accept, later.id, b, later.last[b], n,
                            earlier.first[b], earlier.t_accept, earlier.id));
            break;
          end
        end
      end
      same.list.push_back(now);
    endfunction

    // Check a load once every store that it may see has reached the L2 or was lost.
    function void end_of_cycle();
      longint limit;
      lsu_op  waiting[$];
      while (unresolved_stores.size() > 0 &&
             (unresolved_stores[0].received || unresolved_stores[0].dropped))
        void'(unresolved_stores.pop_front());
      limit = unresolved_stores.size() > 0 ? unresolved_stores[0].t_accept : NEVER;
      foreach (to_check[i]) begin
        if (newest_store(to_check[i]) < limit) check_load(to_check[i]);
        else waiting.push_back(to_check[i]);
      end
      to_check = waiting;
    endfunction

    // L2 REQUEST STREAM
    // Called for every request that the L2 takes; enforces the sync protocol.
    function void l2_request_order(int kind);
      case (sync_state)
        1: begin
          if (kind != 3) error($sformatf("L2 request of kind %0d before the sync after reset", kind));
          else begin
            sync_state      = 2;
            sync_sent_cycle = cycle;
          end
        end
        2: error($sformatf("L2 request of kind %0d before the sync answer", kind));
        default: if (kind == 3) error("sync request without a reset");
      endcase
    endfunction

    // A sync answer completes the sync only once the L2 has taken the request.
    function void sync_answer_taken();
      if (sync_state == 2 && sync_sent_cycle < cycle) begin
        sync_state      = 0;
        sync_done_cycle = cycle;
        note("sync complete");
      end
    endfunction

    function bit fill_channel_live();
      return sync_state == 0;
    endfunction

    // Returns the cycle in which the oldest outstanding load of the line was taken.
    function longint read_request(logic [11:0] asid, logic [41:0] addr);
      longint oldest = -1;
      l2_reads++;
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 256; i++)
          if (outstanding[p][i] != null) begin
            lsu_op op = outstanding[p][i];
            if (!op.store && op.asid == asid && op.va[47:7] == addr[41:1])
              if (oldest < 0 || op.t_accept < oldest) oldest = op.t_accept;
          end
      if (oldest < 0) error($sformatf("line read va %h asid %h with no load of that line outstanding", {addr, 6'b0}, asid));
      return oldest;
    endfunction

    // Match a store on the L2 port to the oldest LSU store with the same contents,
    // and check that no older store to the same physical line is still behind it.
    function lsu_op store_request(logic [11:0] asid, logic [41:0] addr, logic [511:0] wdata,
                                  logic [63:0] wmask, longint unsigned half);
      lsu_op match = null;
      l2_stores++;
      foreach (unresolved_stores[i]) begin
        lsu_op s = unresolved_stores[i];
        if (match == null && !s.received && !s.dropped && s.asid == asid && s.va[47:6] == addr &&
            s.wdata == wdata && s.wmask == wmask)
          match = s;
      end
      if (match == null) begin
        error($sformatf("L2 store va %h asid %h matches no store taken from the LSU", {addr, 6'b0}, asid));
        return null;
      end
      foreach (unresolved_stores[i]) begin
        lsu_op s = unresolved_stores[i];
        mapping m;
        if (s == match) break;
        if (!s.received && !s.dropped) begin
          m = current(s.asid, s.va[47:12]);
          if (m != null) if ({m.ppn, s.va[11:7]} == half[49:1])
            error($sformatf("store va %h sent to the L2 ahead of an older store va %h to the same line",
                            match.va, s.va));
        end
      end
      match.received = 1;
      match.pa_half  = half;
      perform_store(match, half);
      return match;
    endfunction

    function void final_report();
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 256; i++)
          if (outstanding[p][i] != null)
            error($sformatf("port %0d id %0d %s va %h taken at %0d never answered", p, i,
                            outstanding[p][i].store ? "store" : "load", outstanding[p][i].va,
                            outstanding[p][i].t_accept));
      end_of_cycle();
      if (to_check.size() > 0) error($sformatf("%0d loads could not be checked", to_check.size()));
      $display("loads checked %0d, stores acknowledged %0d, L2 reads %0d, L2 stores %0d, fills %0d, echoes %0d, configuration acks %0d, resets %0d, lost requests %0d",
               loads_checked, stores_acked, l2_reads, l2_stores, fills_taken, echoes_taken, cfg_acks, resets, dropped_ops);
      $display("load pairs of one port and name checked for order %0d", ordered_pairs);
    endfunction
  endclass

endpackage
