  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_percent = 0;

  task automatic traffic();
    forever begin
      tick();
      if (traffic_on) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 3 && rng.chance(traffic_percent)) void'(lookup(p, mixed_key()));
        end
      end
    end
  endtask

  // One route set in its own PREFIX packet, waiting for the acknowledgement
  task automatic add_route_now(input int v, input bit [31:0] prefix, input int len);
    CfgPacket p;
    p = begin_packet("new route", OP_PREFIX);
    model.change(v, prefix, len, 1'b0, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    build(p, v, prefix & mask_of(len), len);
    send_wait(p);
  endtask

  function automatic CfgPacket new_nexthop_packet(input int v, input bit [31:0] prefix, input int len);
    CfgPacket p;
    Route     r;
    p = begin_packet("new next hop", OP_PREFIX);
    r = model.newest().vrf[v].routes[model.newest().vrf[v].find(prefix, len)];
    model.change(v, prefix, len, 1'b0, r.nexthop + 20'd1 + 20'(rng.below(1000)), r.leaf);
    build(p, v, prefix & mask_of(len), len);
    return p;
  endfunction

  // A new key under prefix/len of VRF v (len 22 or less), steered into one bank and set
  function automatic bit [39:0] key_under(input int v, input bit [31:0] prefix, input int bank, input int set,
                                          input int len = 20);
    bit [39:0] k;
    int tries;
    tries = 0;
    do begin
      k = steer({v[7:0], prefix | (rng.next32() & ~mask_of(len))}, bank, set);
      tries++;
    end while (used_key.exists(k) && tries < 200);
    if (used_key.exists(k)) fail($sformatf("bench: no new key left under %08h/%0d in bank %0d set %0d", prefix, len, bank, set));
    used_key[k] = 1'b1;
    return k;
  endfunction

  // A prefix with no route of its length or longer inside it, so that a route on it answers every key under it
  function automatic bit [31:0] spare_prefix(input int v, input int len = 20);
    bit [31:0] prefix;
    bit        taken;
    RouteSet   rs;
    rs = model.newest().vrf[v];
    do begin
      prefix = rng.next32() & mask_of(len);
      taken = 1'b0;
      foreach (rs.routes[i]) begin
        if (rs.routes[i].len >= len && covers(prefix, len, rs.routes[i].prefix)) taken = 1'b1;
      end
    end while (taken);
    return prefix;
  endfunction

  // BUNCHED HITS
  // Port b's hits of banks 0 and 1 queue behind port a's at those banks, so that two of them reach
  // the lanes together with H, port b's lone hit of bank 3, and two more in the next cycle. A bank
  // order that rotates every cycle can then pass over H in both cycles. Each schedule gives the
  // bank of every edge of the round, -1 for an idle edge, and H is port b's lookup at edge 5.
  int schedule_a[7] = '{0, 0, 0, -1, 1, -1, -1};
  int schedule_b[7] = '{0, 0, 0, 0, 1, 3, 2};
  int on_time_count = 0;
  int on_time_most = 0;
  int lone_hit_most = 0;

  // A round starts at an edge whose number is shift modulo 4. Swapping banks 1 and 3 gives the
  // same case for a precedence that falls instead of rising.
  task automatic bunched_round(input int port_a, input bit swap_banks, input int shift);
    LookupRec recs[$];
    int       offsets[$];
    string    label;
    longint   first_edge;
    label = $sformatf("port a %0d, banks 1 and 3 as written, shift %0d", port_a, shift);
    if (swap_banks) label = $sformatf("port a %0d, banks 1 and 3 swapped, shift %0d", port_a, shift);
    tick(4);
    while ((cycle + 1) % 4 != shift) tick();
    first_edge = cycle + 1;
    for (int t = 0; t < 7; t++) begin
      for (int p = 0; p < 2; p++) begin
        int bank;
        bank = (p == port_a) ? schedule_a[t] : schedule_b[t];
        if (bank < 0) continue;
        if (swap_banks) bank = (4 - bank) % 4;
        recs.push_back(lookup(p, warm[bank][t % warm[bank].size()], STATUS_HIT));
        offsets.push_back(t);
      end
      tick();
    end
    drain();

    foreach (recs[i]) begin
      int latency;
      bit lone;
      lone = (recs[i].port != port_a && offsets[i] == 5);
      if (recs[i].accept_edge != first_edge + offsets[i]) begin
        fail($sformatf("bench: bunched hits (%s): lookup of edge %0d accepted at %0d, not %0d", label, offsets[i],
                       recs[i].accept_edge, first_edge + offsets[i]));
      end
      if (lone && recs[i].queue_wait != 0) fail($sformatf("bench: bunched hits (%s): H met another lookup at its bank", label));
      if (!recs[i].answered || recs[i].status != STATUS_HIT || recs[i].queue_wait != 0) continue;
      latency = int'(recs[i].result_edge - recs[i].accept_edge) + 1;
      on_time_count++;
      if (latency > on_time_most) on_time_most = latency;
      if (lone && latency > lone_hit_most) lone_hit_most = latency;
      if (latency > HIT_BOUND) begin
        fail($sformatf("bunched hits (%s): on-time hit%s of port %0d, bank %0d, accepted at %0d took %0d cycles, bound %0d",
                       label, lone ? " H" : "", recs[i].port, bank_of(recs[i].key), recs[i].accept_edge, latency, HIT_BOUND));
      end
    end
  endtask

  // every phase, both bank orders, either port as a
  task automatic bunched_hits();
    for (int port_a = 0; port_a < 2; port_a++) begin
      for (int swap_banks = 0; swap_banks < 2; swap_banks++) begin
        for (int shift = 0; shift < 4; shift++) bunched_round(port_a, swap_banks[0], shift);
      end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int     n_disjoint;
    int     n_random;
    longint start;
    int     taken;
    real    rate_disjoint;
    real    rate_random;
    Stats   s;
    cycle_limit = 80000;
    setup_tables(8, 4, 1'b1);
    setup_scratch();
    phase = 1;
    warm_up(32);

    // bank-disjoint hits on both ports
    phase = 2;
    n_disjoint = 1000;
    for (int i = 0; i < n_disjoint + 100; i++) begin
      void'(lookup(0, warm[i % 4][(i / 4) % 32], STATUS_HIT, 1'b1));
      void'(lookup(1, warm[(i + 2) % 4][(i / 4) % 32], STATUS_HIT, 1'b1));
    end
    start = cycle + 21;
    drain();
    taken = board.stats[2].accepted_between(start, start + n_disjoint);
    rate_disjoint = real'(taken) / real'(n_disjoint);
    $display("FIGURE lookups_per_cycle %.4f", rate_disjoint);
    $display("FIGURE hit_latency_max %0d", board.stats[2].most);
    report_phase("bank-disjoint hits", 2);
    if (taken < 2 * n_disjoint) fail($sformatf("bank-disjoint hits: %0d lookups in %0d cycles, below 2.0 per cycle", taken, n_disjoint));
    if (board.stats[2].most > HIT_BOUND) fail($sformatf("bank-disjoint hits: latency up to %0d cycles", board.stats[2].most));

    // random warm keys on both ports
    phase = 3;
    n_random = 2000;
    for (int i = 0; i < n_random + 200; i++) begin
      for (int p = 0; p < 2; p++) begin
        int b;
        b = rng.below(4);
        void'(lookup(p, warm[b][rng.below(32)], STATUS_HIT));
      end
    end
    start = cycle + 21;
    drain();
    taken = board.stats[3].accepted_between(start, start + n_random);
    rate_random = real'(taken) / real'(n_random);
    $display("FIGURE lookups_per_cycle_random %.4f", rate_random);
    report_phase("random warm hits", 3);
    if (taken * 100 < 199 * n_random) fail($sformatf("random warm hits: %0d lookups in %0d cycles, below 1.99 per cycle", taken, n_random));

    // both ports on bank 0
    phase = 4;
    for (int i = 0; i < 300; i++) begin
      void'(lookup(0, warm[0][i % 32], STATUS_HIT));
      void'(lookup(1, warm[0][(i + 16) % 32], STATUS_HIT));
    end
    drain();
    report_phase("contended hits on one bank", 4);

    // distinct misses, mixed VRFs and prefix lengths
    phase = 5;
    for (int i = 0; i < 300; i++) begin
      for (int p = 0; p < 2; p++) begin
        void'(lookup(p, (rng.below(20) == 0) ? fresh_key(no_route_key()) : fresh_key(route_key())));
      end
    end
    drain();
    s = board.stats[5];
    $display("FIGURE walks_per_cycle %.4f", s.walk_rate());
    report_phase("distinct misses", 5);
    $display("distinct misses: %0d walks completed between cycles %0d and %0d", s.walks, s.first_walk, s.last_walk);
    if (s.walks < 500 || 2 * (s.walks - 1) < s.last_walk - s.first_walk) begin
      fail($sformatf("distinct misses: %0d walks in %0d cycles, below 0.5 per cycle", s.walks, s.last_walk - s.first_walk));
    end

    // everything at once
    phase = 7;
    out_ready_percent = 70;
    cfg_gap_percent = 20;
    for (int t = 0; t < 4000; t++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 4 && rng.chance(85)) void'(lookup(p, mixed_key()));
      end
      if (cfg_queue.size() == 0 && ack_queue.size() == 0 && rng.chance(4)) send(random_packet());
      tick();
    end
    drain();
    settle();
    report_phase("mixed traffic", 7);
    check_model();

    // on-time hits beside bunched hits, on keys cached again after the route changes above
    phase = 1;
    warm_up(4);
    phase = 16;
    bunched_hits();
    report_phase("bunched hits", 16);
    $display("bunched hits: %0d on-time hits, latency max %0d, lone hit H max %0d", on_time_count, on_time_most, lone_hit_most);
    $display("FIGURE on_time_hit_latency_max %0d", on_time_most);
  endtask

  // EIGHT-LEVEL WALKS ALONE
  // The bound is one walk every two cycles between the first and the last completion. The
  // results of those two walks can each leave up to two cycles late, so the window may be
  // four cycles longer than twice the walks; that allowance does not grow with the run.
  task automatic test_walks();
    Stats s;
    cycle_limit = 40000;
    setup_tables(8, 4, 1'b0);
    phase = 6;
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < 2; p++) void'(lookup(p, deep_key(), STATUS_WALKED));
    end
    drain();
    s = board.stats[6];
    $display("FIGURE walks_per_cycle_deep %.4f", s.walk_rate());
    report_phase("eight-level walks", 6);
    $display("eight-level walks: %0d completed between cycles %0d and %0d", s.walks, s.first_walk, s.last_walk);
    if (s.walks < 400 || s.last_walk - s.first_walk > 2 * (s.walks - 1) + 4) begin
      fail($sformatf("eight-level walks: %0d walks in %0d cycles, below one every two cycles", s.walks, s.last_walk - s.first_walk));
    end
  endtask

  // WAITER POOL
  // Trie writes slow the walker while 16 new keys of bank 0 and then one more key, 120 times
  // on one port, arrive at the bank
  task automatic fill_waiter_pool(input int port);
    CfgPacket  p;
    bit [39:0] k;
    p = begin_packet("walker stall", OP_WRITE);
    for (int i = 0; i < 150; i++) model.put(scratch(i % 2, i % 16));
    build(p);
    send(p);
    tick(6);
    for (int i = 0; i < 17; i++) begin
      int tries;
      tries = 0;
      do begin
        k = deep_key();
        tries++;
      end while (bank_of(k) != 0 && tries < 400);
      if (bank_of(k) != 0) k = key_at(0, rng.below(256));
      if (i < 16) void'(lookup(i % 2, k));
    end
    for (int i = 0; i < 120; i++) void'(lookup(port, k));
    drain();
    settle();
  endtask

  // ONE KEY, MANY LOOKUPS
  task automatic test_hotkey();
    bit [39:0] k;
    bit [39:0] k1;
    bit [39:0] b;
    bit [39:0] a;
    CfgPacket  p;
    int        sent_b;
    cycle_limit = 50000;
    setup_tables(6, 2, 1'b0);
    setup_scratch();
    phase = 1;
    warm_up(8);

    // one new key at line rate on both ports for the whole walk
    phase = 20;
    k = deep_key();
    for (int i = 0; i < 80; i++) begin
      void'(lookup(0, k));
      void'(lookup(1, k));
    end
    drain();
    report_phase("one new key at line rate", 20);
    if (board.stats[20].count != 160 || board.stats[20].by_status[STATUS_WALKED] == 0) fail("one new key at line rate: no walked result");

    // a key without a route is never cached
    phase = 21;
    k = no_route_key();
    for (int i = 0; i < 40; i++) begin
      void'(lookup(0, k, STATUS_NO_ROUTE));
      void'(lookup(1, k, STATUS_NO_ROUTE));
    end
    drain();
    report_phase("one key without a route", 21);

    // two new keys in two banks, one per port
    phase = 22;
    k = deep_key();
    do k1 = deep_key(); while (bank_of(k1) == bank_of(k));
    for (int i = 0; i < 60; i++) begin
      void'(lookup(0, k));
      void'(lookup(1, k1));
    end
    drain();
    report_phase("two new keys", 22);

    // a walk that answers many waiters while the other banks hit on both ports; trie writes
    // to the scratch node stall the walker so that the waiters pile up
    do b = deep_key(); while (bank_of(b) != 0);
    p = begin_packet("walker stall", OP_WRITE);
    for (int i = 0; i < 150; i++) model.put(scratch(i % 2, i % 16));
    build(p);
    send(p);
    tick(10);
    for (int t = 0; t < 48; t++) begin
      phase = 23;
      void'(lookup(t % 2, b));
      phase = 24;
      void'(lookup(1 - t % 2, warm[1 + (t / 2) % 3][t % 8], STATUS_HIT, 1'b1));
    end
    phase = 24;
    for (int t = 0; t < 150; t++) begin
      void'(lookup(0, warm[1 + t % 3][t % 8], STATUS_HIT, 1'b1));
      void'(lookup(1, warm[1 + (t + 1) % 3][(t + 3) % 8], STATUS_HIT, 1'b1));
    end
    drain();
    settle();
    report_phase("waiters on one walk", 23);
    report_phase("hits beside the waiters", 24);
    if (board.stats[23].by_status[STATUS_WALKED] < 30) begin
      fail($sformatf("only %0d lookups were answered by the walk; the case needs 30 or more", board.stats[23].by_status[STATUS_WALKED]));
    end

    // every bank's miss entries and waiter slots taken while trie writes hold up the walks
    for (int bank = 0; bank < 4; bank++) begin
      bit [39:0] many[$];
      phase = 27;
      for (int i = 0; i < 24; i++) many.push_back(key_at(bank, rng.below(256)));
      p = begin_packet("walker stall", OP_WRITE);
      for (int i = 0; i < 150; i++) model.put(scratch(i % 2, i % 16));
      build(p);
      send(p);
      tick(6);
      for (int t = 0; t < 144; t++) begin
        bit [39:0] other;
        void'(lookup(0, many[t % 24]));
        do other = fresh_key(route_key()); while (bank_of(other) == bank);
        void'(lookup(1, other));
      end
      drain();
      settle();
    end
    report_phase("full miss entries and waiter slots", 27);

    // one new key of bank 0 on each port in turn while its walk waits behind 16 others, so
    // that its waiters take every slot that the hold leaves, once for each port
    phase = 28;
    fill_waiter_pool(0);
    fill_waiter_pool(1);
    report_phase("waiter pool of one bank", 28);
    if (board.stats[28].count != 272) fail("waiter pool of one bank: not every lookup was answered");

    // both ports hammer a cached key while a new key of the same bank waits
    a = warm[0][0];
    b = key_at(0, rng.below(256));
    sent_b = 0;
    for (int t = 0; t < 400; t++) begin
      phase = 25;
      void'(lookup(1, a, STATUS_HIT));
      if (t % 15 == 7 && sent_b < 20) begin
        phase = 26;
        void'(lookup(0, b, -1, 1'b0, 200));
        sent_b++;
      end else begin
        void'(lookup(0, a, STATUS_HIT));
      end
    end
    drain();
    report_phase("hammered key", 25);
    report_phase("new key beside the hammered one", 26);
    if (board.stats[26].count != 20) fail("new key beside the hammered one: not every lookup was answered");
  endtask

  // FILLS AND SCANS
  // Two walks of one key on either side of a WRITE that changes its route, while hits of the
  // same bank keep the first fill waiting. A WRITE invalidates nothing and the later fill
  // overwrites the key's way, so the key then hits with the route of its last walk. Each key
  // is alone in its set and bit 31 is clear, so the copy sits in way 0.
  task automatic walks_across_write();
    int        v;
    int        b;
    bit [31:0] prefix;
    bit [39:0] h;
    bit        set_used[256];
    int        straddled;
    phase = 8;
    v = active_vrfs[0];
    b = 2;
    do prefix = spare_prefix(v); while (prefix[31]);
    add_route_now(v, prefix, 20);
    set_used = '{default: 0};
    h = key_at(b, rng.below(256));
    set_used[set_of(h)] = 1'b1;
    void'(lookup(1, h, STATUS_WALKED));
    drain();
    straddled = 0;
    for (int round = 0; round < 10; round++) begin
      bit [39:0] k;
      int        s;
      Route      r;
      bit [19:0] old_hop;
      bit [19:0] new_hop;
      CfgPacket  p;
      LookupRec  recs[$];
      LookupRec  last;
      LookupRec  again;
      bit        seen_old;
      bit        seen_new;
      do s = rng.below(256); while (set_used[s]);
      set_used[s] = 1'b1;
      k = key_under(v, prefix, b, s);
      r = model.newest().vrf[v].routes[model.newest().vrf[v].find(prefix, 20)];
      old_hop = r.nexthop;
      new_hop = (old_hop == 20'hFFFFF) ? 20'h00001 : ~old_hop;
      p = begin_packet("route write", OP_WRITE);
      model.change(v, prefix, 20, 1'b0, new_hop, r.leaf);
      build(p);
      for (int t = 0; t < 64; t++) begin
        LookupRec rec;
        rec = lookup(0, k);
        rec.allowed = '{old_hop, new_hop};
        recs.push_back(rec);
        void'(lookup(1, h, STATUS_HIT));
      end
      tick(4 * round);
      send(p);
      drain();
      settle();
      last = null;
      seen_old = 1'b0;
      seen_new = 1'b0;
      foreach (recs[i]) begin
        if (recs[i].status == STATUS_WALKED) begin
          seen_old |= (recs[i].nexthop == old_hop);
          seen_new |= (recs[i].nexthop == new_hop);
          if (last == null || recs[i].result_edge > last.result_edge) last = recs[i];
        end
      end
      if (seen_old && seen_new) straddled++;
      if (last == null) begin
        fail($sformatf("bench: key %010h was never walked", k));
        continue;
      end
      again = lookup(0, k, STATUS_HIT);
      again.allowed = '{last.nexthop};
      drain();
    end
    note($sformatf("%0d of 10 keys walked on both sides of a route write", straddled));
    if (straddled == 0) fail("bench: no key was walked on both sides of a route write");
  endtask

  // OLD FILL IN THE FIRST SET OF THE SCAN
  // Port 0 sends bank 1 runs of 14 hits with one idle cycle between them. Set 0 of the bank holds
  // four cached keys of other VRFs, and a fifth key under the update's prefix goes there from the
  // stream. The update's last word waits for the fifth key's result, so its walk is older than
  // the update and its fill wants a slot before the banks latch the update. The fill read and
  // write take the idle cycles ahead of the scan. Only the scan can wait 16 cycles here, counted
  // from the latch, so the cycle after the fill read is never free and the fill is written before
  // the scan reads set 0. It takes the place of one of the four, and the scan then clears it.
  task automatic old_fill_first_set();
    int        v;
    bit [31:0] prefix;
    bit [39:0] hot[8];
    bit [39:0] near[4];
    CfgPacket  p;
    phase = 29;
    v = active_vrfs[2];
    prefix = spare_prefix(v, 16);
    add_route_now(v, prefix, 16);
    p = begin_packet("flush", OP_FLUSH);
    build(p);
    send_wait(p);
    for (int i = 0; i < 8; i++) hot[i] = key_at(1, 1 + 32 * i + rng.below(31));
    for (int w = 0; w < 4; w++) begin
      do near[w] = key_at(1, 0); while (near[w][39:32] == v[7:0]);
    end
    for (int i = 0; i < 8; i++) void'(lookup(i % 2, hot[i], STATUS_WALKED));
    for (int w = 0; w < 4; w++) void'(lookup(w % 2, near[w], STATUS_WALKED));
    drain();
    // results can leave before their fills are written
    tick(40);
    for (int round = 0; round < 5; round++) begin
      LookupRec  fifth;
      LookupRec  kept[4];
      longint    stop;
      int        hits;
      p = new_nexthop_packet(v, prefix, 16);
      p.hold_at = p.words.size() - 1;
      send(p);
      fifth = null;
      stop = 0;
      for (int t = 0; stop == 0 || cycle < stop; t++) begin
        if (t % 15 != 14) begin
          if (t == 30 + 3 * round) fifth = lookup(0, key_under(v, prefix, 1, 0, 16), STATUS_WALKED);
          else void'(lookup(0, hot[t % 8], STATUS_HIT));
        end
        if (fifth != null && fifth.answered && p.hold_at >= 0) p.hold_at = -1;
        if (stop == 0 && p.last_edge != 0) stop = cycle + 60;
        tick();
      end
      wait_acked(p);
      drain();
      settle();
      for (int w = 0; w < 4; w++) kept[w] = lookup(w % 2, near[w]);
      drain();
      hits = 0;
      for (int w = 0; w < 4; w++) hits += (kept[w].status == STATUS_HIT);
      if (hits != 3) fail($sformatf("old fill in set 0 of bank 1, round %0d: %0d of the four keys beside it still hit, expected 3", round, hits));
    end
    report_phase("old fill in the first set of the scan", 29);
  endtask

  task automatic test_fill_scan();
    bit [39:0] k[6];
    bit [39:0] far[4][4];
    int        far_set[4];
    bit [39:0] neighbours[$];
    LookupRec  rec[4];
    int        hits;
    int        v;
    int        b;
    int        s;
    bit [31:0] prefix;
    CfgPacket  p;
    cycle_limit = 80000;
    setup_tables(6, 0, 1'b0);
    walks_across_write();

    // a fill over a valid way, then a scan that clears it
    phase = 30;
    b = 1;
    s = rng.range(20, 200);
    for (int i = 0; i < 5; i++) k[i] = key_at(b, s);
    for (int i = 0; i < 4; i++) begin
      void'(lookup(i % 2, k[i], STATUS_WALKED));
      drain();
    end
    for (int i = 0; i < 4; i++) void'(lookup(i % 2, k[i], STATUS_HIT));
    drain();
    void'(lookup(0, k[4], STATUS_WALKED));
    drain();
    void'(lookup(1, k[4], STATUS_HIT));
    drain();
    for (int i = 0; i < 4; i++) rec[i] = lookup(i % 2, k[i]);
    drain();
    hits = 0;
    for (int i = 0; i < 4; i++) hits += (rec[i].status == STATUS_HIT);
    if (hits != 3) fail($sformatf("a fifth key in a full set: %0d of the four older keys still hit, expected 3", hits));
    add_route_now(int'(k[4][39:32]), k[4][31:0], 32);
    void'(lookup(0, k[4], STATUS_WALKED));
    drain();
    void'(lookup(1, k[4], STATUS_HIT));
    drain();
    note("fill over a valid way and scan clear done");

    // an update started at every offset around a miss, the same offset in all four banks. Set 0
    // is scanned first, so a walk that read the old leaf can still be filling when the scan has
    // passed its set.
    //
    // Each bank also has a set far from the start of the scan that holds four cached keys of
    // other VRFs, and a fifth key under the prefix goes there with the others. Its fill is written
    // long before the scan reaches that set, whatever walk it comes from, so it takes the place of
    // exactly one of the four. The scan then clears it, and the lookups after the acknowledgement
    // bring the displaced key back into its way.
    phase = 31;
    v = active_vrfs[0];
    prefix = spare_prefix(v, 16);
    add_route_now(v, prefix, 16);
    for (int i = 0; i < 4; i++) begin
      far_set[i] = rng.range(128, 255);
      for (int w = 0; w < 4; w++) begin
        do far[i][w] = key_at(i, far_set[i]); while (far[i][w][39:32] == v[7:0]);
        void'(lookup(w % 2, far[i][w], STATUS_WALKED));
      end
    end
    drain();
    for (int offset = -10; offset < 22; offset++) begin
      bit [39:0] miss[4];
      bit [39:0] fifth[4];
      LookupRec  kept[4][4];
      for (int i = 0; i < 4; i++) miss[i] = key_under(v, prefix, i, (offset + 20 + i) % 2, 16);
      for (int i = 0; i < 4; i++) fifth[i] = key_under(v, prefix, i, far_set[i], 16);
      p = new_nexthop_packet(v, prefix, 16);
      if (offset < 0) begin
        send(p);
        tick(-offset);
      end
      for (int i = 0; i < 4; i++) begin
        void'(lookup(i % 2, miss[i]));
        void'(lookup(1 - i % 2, fifth[i], STATUS_WALKED));
      end
      if (offset >= 0) begin
        tick(offset);
        send(p);
      end
      wait_acked(p);
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, miss[i]));
      drain();
      settle();
      for (int i = 0; i < 4; i++) begin
        for (int w = 0; w < 4; w++) kept[i][w] = lookup(w % 2, far[i][w]);
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        hits = 0;
        for (int w = 0; w < 4; w++) hits += (kept[i][w].status == STATUS_HIT);
        if (hits != 3) begin
          fail($sformatf("update offset %0d: %0d of the four keys beside the fifth in set %0d of bank %0d still hit, expected 3",
                         offset, hits, far_set[i], i));
        end
      end
    end
    note("update offsets around a miss done");

    old_fill_first_set();

    // a lookup of set 255 in the first cycle after the acknowledgement
    phase = 32;
    v = active_vrfs[1];
    prefix = spare_prefix(v);
    add_route_now(v, prefix, 20);
    for (int i = 0; i < 4; i++) k[i] = key_under(v, prefix, i, 255);
    for (int i = 0; i < 4; i++) void'(lookup(i % 2, k[i], STATUS_WALKED));
    drain();
    for (int i = 0; i < 4; i++) void'(lookup(i % 2, k[i], STATUS_HIT));
    drain();
    for (int round = 0; round < 3; round++) begin
      p = new_nexthop_packet(v, prefix, 20);
      send(p);
      wait_acked(p);
      rec[0] = lookup(0, k[0], STATUS_WALKED);
      rec[1] = lookup(1, k[1], STATUS_WALKED);
      rec[2] = lookup(0, k[2], STATUS_WALKED);
      rec[3] = lookup(1, k[3], STATUS_WALKED);
      drain();
      if (rec[0].accept_edge != p.ack_edge + 1 || rec[1].accept_edge != p.ack_edge + 1) begin
        fail($sformatf("set 255: lookups accepted at %0d and %0d, not in the first cycle after the acknowledgement at %0d",
                       rec[0].accept_edge, rec[1].accept_edge, p.ack_edge));
      end
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, k[i], STATUS_HIT));
      drain();
    end
    note("set 255 after the acknowledgement done");

    // two fills to one full set back to back
    phase = 33;
    for (int off = 0; off < 6; off++) begin
      b = off % 4;
      s = rng.range(30, 220);
      for (int i = 0; i < 4; i++) begin
        void'(lookup(i % 2, key_at(b, s)));
        drain();
      end
      k[4] = key_at(b, s);
      k[5] = key_at(b, s);
      void'(lookup(0, k[4], STATUS_WALKED));
      tick(off);
      void'(lookup(1, k[5], STATUS_WALKED));
      drain();
      void'(lookup(0, k[4], STATUS_HIT));
      void'(lookup(1, k[5], STATUS_HIT));
      drain();
    end
    note("back-to-back fills done");

    // two walks of one key must leave one way
    phase = 34;
    p = begin_packet("flush", OP_FLUSH);
    build(p);
    send_wait(p);

    // two neighbouring sets of bank 0 filled, each holding its own four keys
    s = 2 * rng.below(128);
    for (int set = s; set <= s + 1; set++) begin
      for (int i = 0; i < 4; i++) begin
        neighbours.push_back(key_at(0, set));
        void'(lookup(i % 2, neighbours[neighbours.size() - 1], STATUS_WALKED));
        drain();
      end
    end
    foreach (neighbours[i]) void'(lookup(i % 2, neighbours[i], STATUS_HIT));
    drain();

    // key bit 31 is clear in the first four rounds and set in the last four
    for (int round = 0; round < 8; round++) begin
      int tries;
      b = round % 4;
      s = rng.range(0, 255);
      tries = 0;
      do begin
        k[0] = key_at(b, s);
        tries++;
      end while (k[0][31] != (round >= 4) && tries < 40);
      for (int i = 0; i < 40; i++) begin
        void'(lookup(0, k[0]));
        void'(lookup(1, k[0]));
      end
      drain();
      for (int i = 1; i < 4; i++) begin
        k[i] = key_at(b, s);
        void'(lookup(i % 2, k[i], STATUS_WALKED));
        drain();
      end
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, k[i], STATUS_HIT));
      drain();
    end
    report_phase("fills and scans", 34);
  endtask

  // STALE WALKS
  // Keys of the first two sets, looked up long after an update's last word, walk under the new
  // generation, and the scan has passed their sets before their fills write. No such fill may be
  // refused, so each key hits once the update is acknowledged. Eight updates in a row give the
  // generation's low bits every value.
  task automatic fills_behind_scan();
    int        v;
    bit [31:0] prefix;
    CfgPacket  p;
    phase = 9;
    v = active_vrfs[2];
    prefix = spare_prefix(v);
    add_route_now(v, prefix, 20);
    for (int round = 0; round < 8; round++) begin
      bit [39:0] k[4];
      p = new_nexthop_packet(v, prefix, 20);
      send(p);
      while (p.last_edge == 0) tick();
      tick(60);
      for (int i = 0; i < 4; i++) begin
        k[i] = key_under(v, prefix, i, round % 2);
        void'(lookup(i % 2, k[i], STATUS_WALKED));
      end
      drain();
      if (p.acked) fail($sformatf("bench: update %0d was acknowledged before its new keys were answered", round));
      wait_acked(p);
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, k[i], STATUS_HIT));
      drain();
      settle();
    end
    note($sformatf("fills behind the scan done, generation %0d", model.gen));
  endtask

  task automatic test_stale();
    int        pairs;
    int        v;
    bit [31:0] prefix;
    bit [39:0] a;
    bit [39:0] miss[12];
    CfgPacket  p;
    Route      r;
    cycle_limit = 80000;
    setup_tables(6, 2, 1'b0);

    // fills that wait behind a hammered key while the update scans past their sets
    phase = 35;
    v = active_vrfs[0];
    prefix = spare_prefix(v);
    add_route_now(v, prefix, 20);
    for (int it = 0; it < 8; it++) begin
      a = key_at(it % 4, rng.below(256));
      void'(lookup(0, a));
      drain();
      for (int i = 0; i < 12; i++) miss[i] = key_under(v, prefix, it % 4, rng.below(256));
      p = new_nexthop_packet(v, prefix, 20);
      for (int i = 0; i < 12; i++) void'(lookup(0, miss[i]));
      for (int t = 0; t < 300; t++) begin
        void'(lookup(0, a));
        void'(lookup(1, a));
      end
      tick(20 + 8 * it);
      send(p);
      wait_acked(p);
      for (int i = 0; i < 12; i++) void'(lookup(1, miss[i]));
      drain();
      settle();
    end
    note("fills behind a hammered key done");

    // eight-level walks queued behind other walks while the update scans
    phase = 36;
    for (int it = 0; it < 12; it++) begin
      bit [39:0] k;
      bit [39:0] others[$];
      do begin
        k = deep_key();
        r = model.newest().vrf[k[39:32]].lpm(k[31:0]);
      end while (set_of(k) > 40 || r == null);
      p = new_nexthop_packet(int'(k[39:32]), r.prefix, r.len);
      for (int i = 0; i < 24; i++) others.push_back(deep_key());
      for (int i = 0; i < 24; i++) void'(lookup(i % 2, others[i]));
      void'(lookup(0, k));
      tick(3 * it);
      send(p);
      wait_acked(p);
      void'(lookup(1, k));
      drain();
      settle();
    end
    note("deep walks around updates done");

    // a bank whose scan is slowed by hits still holds back the acknowledgement
    phase = 37;
    v = active_vrfs[1];
    prefix = spare_prefix(v);
    add_route_now(v, prefix, 20);
    for (int slow = 0; slow < 4; slow++) begin
      bit [39:0] last_set[4];
      for (int i = 0; i < 4; i++) last_set[i] = key_under(v, prefix, i, 255);
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, last_set[i], STATUS_WALKED));
      do a = key_at(slow, rng.below(255)); while (a[39:32] == v[7:0] && covers(a[31:0], 20, prefix));
      void'(lookup(0, a));
      drain();
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, last_set[i], STATUS_HIT));
      drain();
      p = new_nexthop_packet(v, prefix, 20);
      send(p);
      while (!p.acked) begin
        if (port_queue[0].size() < 2 && cycle % 3 != 0) void'(lookup(0, a, STATUS_HIT));
        tick();
      end
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, last_set[i], STATUS_WALKED));
      drain();
      settle();
    end
    note("slow scan against the acknowledgement done");

    // keys one bit apart, both missing at once, each get their own walk; the key with the bit set
    // goes first in one round and second in the other
    phase = 38;
    pairs = 0;
    for (int round = 0; round < 16; round++) begin
      bit [39:0] first_keys[$];
      bit [39:0] second_keys[$];
      for (int flip = 0; flip < 40; flip++) begin
        bit [39:0] k2;
        bit [39:0] k1;
        bit        found;
        int        b;
        b = round % 4;
        if (flip % 10 < 2) continue;
        found = 1'b0;
        for (int tries = 0; tries < 400 && !found; tries++) begin
          int vrf;
          vrf = active_vrfs[rng.below(active_vrfs.size())];
          r = any_route(vrf);
          if (r == null || (flip < 32 && r.len <= 31 - flip)) continue;
          k2 = key_in(vrf, r);
          if (bank_of(k2) != b) continue;
          k1 = k2 ^ (40'h1 << flip);
          if (used_key.exists(k1) || used_key.exists(k2)) continue;
          if (model.answer(model.newest_index(), k1) == model.answer(model.newest_index(), k2)) continue;
          found = 1'b1;
        end
        if (!found) continue;
        used_key[k1] = 1'b1;
        used_key[k2] = 1'b1;
        if (k2[flip] != (round % 8 < 4)) begin
          bit [39:0] swap;
          swap = k1;
          k1 = k2;
          k2 = swap;
        end
        pairs++;
        first_keys.push_back(k2);
        second_keys.push_back(k1);
      end

      // in the first eight rounds the two keys of a pair arrive together, in the last eight
      // the second ones follow a batch of first ones by several cycles
      // In the last eight rounds, new keys of the same bank walk ahead of each batch, three
      // more for every batch, so that the pairs meet in the higher miss entries too.
      for (int batch_index = 0; first_keys.size() > 0; batch_index++) begin
        int batch;
        batch = (first_keys.size() < 8) ? first_keys.size() : 8;
        if (round < 8) begin
          for (int i = 0; i < batch; i++) begin
            void'(lookup(0, first_keys.pop_front()));
            void'(lookup(1, second_keys.pop_front()));
          end
        end else begin
          for (int i = 0; i < 3 * batch_index; i++) void'(lookup(0, key_at(round % 4, rng.below(256))));
          for (int i = 0; i < batch; i++) void'(lookup(0, first_keys.pop_front()));
          tick(3);
          for (int i = 0; i < batch; i++) void'(lookup(1, second_keys.pop_front()));
        end
        drain();
      end
    end
    note($sformatf("%0d pairs of keys one bit apart", pairs));
    if (pairs < 400) fail($sformatf("bench: only %0d pairs of keys one bit apart were found", pairs));
    fills_behind_scan();
  endtask

  // CONFIGURATION PACKETS
  // Every known scratch word, read back to catch a write that a discarded word made
  task automatic read_scratch();
    for (int i = 0; i < 2; i++) begin
      for (int w = 0; w < 16; w++) read_back(trie_write(scratch_macro[i], scratch_node[i], w, 0));
    end
  endtask

  task automatic test_config();
    CfgPacket  p;
    write_t    w1;
    write_t    w2;
    write_t    w3;
    int        v1;
    int        v3;
    Route      r1;
    Route      r3;
    bit [39:0] c1;
    bit [39:0] c2;
    bit [39:0] c3;
    bit [3:0]  bad_ops[3];
    bit [38:0] earlier[16];
    bit [31:0] bases[33];
    bit [39:0] k_routed[8];
    int        cut_at;
    cycle_limit = 80000;
    setup_tables(5, 0, 1'b1);
    setup_scratch();
    out_ready_percent = 60;
    cfg_gap_percent = 25;
    phase = 40;

    // keys cached under known routes
    v1 = active_vrfs[0];
    do r1 = any_route(v1); while (r1.len < 4);
    c1 = fresh_key(key_in(v1, r1));
    c2 = fresh_key(key_in(active_vrfs[2], any_route(active_vrfs[2])));
    void'(lookup(0, c1));
    void'(lookup(1, c2));
    drain();
    void'(lookup(0, c1, STATUS_HIT));
    void'(lookup(1, c2, STATUS_HIT));
    drain();

    // reads and NOP
    send_wait(nop_packet());
    read_back(root_write(v1, 0));
    for (int i = 0; i < 4; i++) read_back(trie_write(v1 % 4, int'(model.root[v1][7:1]), rng.below(16), 0));
    read_back(root_write(raw_vrf, 0));
    read_back(trie_write(raw_vrf % 4, int'(model.raw_root[raw_vrf][7:1]), rng.below(16), 0));
    read_back(trie_write(scratch_macro[0], scratch_node[0], 5, 0));

    // bad marker: every word through the last is dropped
    w1 = scratch(0, 0);
    p = begin_packet("bad marker", OP_NONE);
    p.words = '{{8'hC6, 4'hF, 4'h0, 16'd4}, address_word(w1), w1.data[31:0], address_word(w1), w1.data[31:0]};
    seal(p, OP_NONE, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    read_back(w1);

    read_scratch();

    // bad opcodes
    bad_ops = '{4'h6, 4'h9, 4'hF};
    foreach (bad_ops[i]) begin
      w1 = scratch(0, 1 + i);
      p = begin_packet("bad opcode", bad_ops[i]);
      p.words = '{header_word(bad_ops[i], 2), address_word(w1), w1.data[31:0]};
      seal(p, bad_ops[i], ACK_BAD_HEADER, 1'b0);
      send_wait(p);
      read_back(w1);
    end

    // counts that no body of the opcode can have
    w1 = scratch(0, 9);
    p = begin_packet("odd write count", OP_WRITE);
    p.words = '{header_word(OP_WRITE, 3), address_word(w1), w1.data[31:0], 32'h0};
    seal(p, OP_WRITE, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    p = begin_packet("even group count", OP_GROUP);
    p.words = '{header_word(OP_GROUP, 2), 32'h0, address_word(w1)};
    seal(p, OP_GROUP, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    p = begin_packet("short prefix count", OP_PREFIX);
    p.words = '{header_word(OP_PREFIX, 1), {v1[7:0], 18'b0, 6'd0}};
    seal(p, OP_PREFIX, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    p = begin_packet("long read count", OP_READ);
    p.words = '{header_word(OP_READ, 2), address_word(w1), address_word(w1)};
    seal(p, OP_READ, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    p = begin_packet("nop with a count", OP_NOP);
    p.words = '{header_word(OP_NOP, 1), address_word(w1)};
    seal(p, OP_NOP, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    read_back(w1);

    // one-word packets: a bad header with its last word, and a good one cut at the header
    p = begin_packet("one-word bad marker", OP_NONE);
    p.words = '{{8'h7C, OP_NOP, 4'h0, 16'd0}};
    seal(p, OP_NONE, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    p = begin_packet("one-word bad count", OP_READ);
    p.words = '{header_word(OP_READ, 0)};
    seal(p, OP_READ, ACK_BAD_HEADER, 1'b0);
    send_wait(p);
    p = begin_packet("write cut at its header", OP_WRITE);
    p.words = '{header_word(OP_WRITE, 2)};
    seal(p, OP_WRITE, ACK_TRUNCATED, 1'b0);
    send_wait(p);
    p = begin_packet("prefix cut at its header", OP_PREFIX);
    p.words = '{header_word(OP_PREFIX, 2)};
    seal(p, OP_PREFIX, ACK_TRUNCATED, 1'b0);
    send_wait(p);
    void'(lookup(0, c1, STATUS_HIT));
    drain();
    void'(lookup(0, c1, STATUS_HIT));
    drain();

    // reserved targets write nothing and read as zero
    w1 = scratch(0, 10);
    p = begin_packet("reserved targets", OP_WRITE);
    p.words = '{header_word(OP_WRITE, 4), address_word(w1) | 32'h8000_0000, w1.data[31:0],
                address_word(w1) | 32'hC000_0000, w1.data[31:0]};
    seal(p, OP_WRITE, ACK_OK, 1'b0);
    send_wait(p);
    read_back(w1);
    p = begin_packet("reserved read", OP_READ);
    p.words = '{header_word(OP_READ, 1), address_word(w1) | 32'hC000_0000};
    seal(p, OP_READ, ACK_OK, 1'b0);
    p.ack.push_back(32'h0);
    p.ack.push_back(32'h0);
    send_wait(p);

    // header bits shown as zero are not checked
    p = begin_packet("nop with stray bits", OP_NOP);
    p.words = '{header_word(OP_NOP, 0) | 32'h000A_0000};
    seal(p, OP_NOP, ACK_OK, 1'b0);
    send_wait(p);

    read_scratch();

    // truncated WRITE keeps its finished pairs
    w1 = scratch(0, 4);
    w2 = scratch(0, 5);
    w3 = scratch(0, 6);
    p = begin_packet("truncated write", OP_WRITE);
    p.words = '{header_word(OP_WRITE, 6), address_word(w1), w1.data[31:0], address_word(w2), w2.data[31:0]};
    model.put(w1);
    model.put(w2);
    seal(p, OP_WRITE, ACK_TRUNCATED, 1'b0);
    send_wait(p);
    read_back(w1);
    read_back(w2);
    read_back(w3);
    w1 = scratch(0, 7);
    w2 = scratch(0, 8);
    p = begin_packet("write cut inside a pair", OP_WRITE);
    p.words = '{header_word(OP_WRITE, 4), address_word(w1), w1.data[31:0], address_word(w2)};
    model.put(w1);
    seal(p, OP_WRITE, ACK_TRUNCATED, 1'b0);
    send_wait(p);
    read_back(w1);
    read_back(w2);

    read_scratch();

    // truncated PREFIX before its fields: no scan
    p = begin_packet("prefix cut before its fields", OP_PREFIX);
    p.words = '{header_word(OP_PREFIX, 4), {v1[7:0], 18'b0, 6'(r1.len)}};
    seal(p, OP_PREFIX, ACK_TRUNCATED, 1'b0);
    send_wait(p);
    void'(lookup(0, c1, STATUS_HIT));
    drain();

    // truncated PREFIX after its first trie write: scans
    w1 = scratch(1, 0);
    w2 = scratch(1, 1);
    p = begin_packet("prefix cut after a write", OP_PREFIX);
    p.words = '{header_word(OP_PREFIX, 8), {v1[7:0], 18'b0, 6'(r1.len)}, r1.prefix, address_word(w1), w1.data[31:0],
                address_word(w2)};
    model.put(w1);
    seal(p, OP_PREFIX, ACK_TRUNCATED, 1'b1);
    send_wait(p);
    read_back(w1);
    read_back(w2);
    void'(lookup(0, c1, STATUS_WALKED));
    drain();
    void'(lookup(0, c1, STATUS_HIT));
    drain();

    // truncated FLUSH before any write: no scan
    w1 = scratch(1, 2);
    p = begin_packet("flush cut before a write", OP_FLUSH);
    p.words = '{header_word(OP_FLUSH, 4), address_word(w1)};
    seal(p, OP_FLUSH, ACK_TRUNCATED, 1'b0);
    send_wait(p);
    read_back(w1);
    void'(lookup(1, c2, STATUS_HIT));
    drain();

    read_scratch();

    // long packets: the words past the count are dropped
    p = begin_packet("long nop", OP_NOP);
    p.words = '{header_word(OP_NOP, 0), header_word(OP_NOP, 0), 32'h1234_5678};
    seal(p, OP_NOP, ACK_LONG, 1'b0);
    send_wait(p);
    w1 = scratch(1, 3);
    w2 = scratch(1, 4);
    p = begin_packet("long write", OP_WRITE);
    p.words = '{header_word(OP_WRITE, 2), address_word(w1), w1.data[31:0], address_word(w2), w2.data[31:0]};
    model.put(w1);
    seal(p, OP_WRITE, ACK_LONG, 1'b0);
    send_wait(p);
    read_back(w1);
    read_back(w2);
    w1 = scratch(1, 5);
    p = begin_packet("long prefix", OP_PREFIX);
    p.words = '{header_word(OP_PREFIX, 2), {v1[7:0], 18'b0, 6'(r1.len)}, r1.prefix, address_word(w1), w1.data[31:0]};
    seal(p, OP_PREFIX, ACK_LONG, 1'b1);
    send_wait(p);
    read_back(w1);
    void'(lookup(0, c1, STATUS_WALKED));
    void'(lookup(1, c2, STATUS_HIT));
    drain();

    // a PREFIX at every length from 8 to 32 over keys cached under it, two of them in bank 0
    // when the length leaves the set bits free
    p = begin_packet("routes of every length", OP_FLUSH);
    if (model.newest().vrf[v1].find(32'h0, 0) < 0) model.change(v1, 32'h0, 0, 1'b0, 20'(rng.range(1, 20'hFFFFF)), 12'h0);
    for (int len = 8; len <= 32; len++) begin
      bases[len] = spare_prefix(v1, len);
      model.change(v1, bases[len], len, 1'b0, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    end
    build(p);
    send_wait(p);
    for (int len = 8; len <= 32; len++) begin
      bit [39:0] under[4];
      bit [39:0] beside[2];
      for (int i = 0; i < 4; i++) begin
        if (len <= 22) under[i] = key_under(v1, bases[len], (i < 2) ? 0 : i, rng.below(256), len);
        else under[i] = {v1[7:0], bases[len] | (rng.next32() & ~mask_of(len))};
      end
      // keys outside the prefix by one of its two lowest bits stay cached
      for (int i = 0; i < 2; i++) begin
        beside[i] = {v1[7:0], (bases[len] ^ (32'h1 << (32 - len + i))) | (rng.next32() & ~mask_of(len))};
        if (len <= 22) beside[i] = steer(beside[i], 0, rng.below(256));
      end
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, under[i], STATUS_WALKED));
      for (int i = 0; i < 2; i++) void'(lookup(i, beside[i]));
      drain();
      p = new_nexthop_packet(v1, bases[len], len);
      send_wait(p);
      for (int i = 0; i < 4; i++) void'(lookup(i % 2, under[i], STATUS_WALKED));
      for (int i = 0; i < 2; i++) void'(lookup(i, beside[i], STATUS_HIT));
      drain();
    end

    // a PREFIX length above 32 is taken as 32
    p = begin_packet("prefix length 40", OP_PREFIX);
    model.change(v1, c1[31:0], 32, 1'b0, 20'h0F00D, 12'h000);
    build(p, v1, c1[31:0], 32);
    p.words[1] = {v1[7:0], 18'b0, 6'd40};
    send_wait(p);
    void'(lookup(0, c1, STATUS_WALKED));
    drain();

    read_scratch();

    // an empty FLUSH clears every cached key
    p = begin_packet("empty flush", OP_FLUSH);
    build(p);
    send_wait(p);
    void'(lookup(0, c1, STATUS_WALKED));
    void'(lookup(1, c2, STATUS_WALKED));
    drain();

    // group invalidate is accepted and covers nothing in the base revision
    v3 = active_vrfs[1];
    r3 = any_route(v3);
    p = begin_packet("group leaf", OP_PREFIX);
    model.change(v3, r3.prefix, r3.len, 1'b0, 20'h5A5A5, 12'h00F);
    build(p, v3, r3.prefix, r3.len);
    send_wait(p);
    for (int tries = 0; tries < 100; tries++) begin
      c3 = fresh_key(key_in(v3, r3));
      if (model.newest().vrf[v3].lpm(c3[31:0]).len == r3.len) break;
    end
    void'(lookup(0, c3, STATUS_WALKED));
    drain();
    void'(lookup(0, c3, STATUS_HIT));
    drain();
    p = begin_packet("group invalidate", OP_GROUP);
    model.put(scratch(1, 6));
    model.put(scratch(1, 7));
    build(p, 0, 0, 0, 20'h5A5A5);
    send_wait(p);
    void'(lookup(0, c3, STATUS_HIT));
    drain();
    read_back(trie_write(scratch_macro[1], scratch_node[1], 6, 0));
    p = begin_packet("group invalidate", OP_GROUP);
    build(p, 0, 0, 0, 20'h00001);
    send_wait(p);
    void'(lookup(1, c3, STATUS_HIT));
    drain();

    // core reset in mid-packet: the rest of the packet must not be taken for a header. Every
    // data word reads as a WRITE header of one pair.
    for (int i = 0; i < 16; i++) earlier[i] = model.trie[scratch_macro[1]][{scratch_node[1][6:0], i[3:0]}];
    p = begin_packet("cut update", OP_PREFIX);
    for (int i = 0; i < 6; i++) begin
      model.put(trie_write(scratch_macro[1], scratch_node[1], 8 + i, {7'(rng.next32()), header_word(OP_WRITE, 2)}));
    end
    build(p, v1, r1.prefix, r1.len);
    cfg_gap_percent = 0;
    for (int i = 0; i < 20; i++) begin
      void'(lookup(0, mixed_key()));
      void'(lookup(1, mixed_key()));
    end
    send(p);
    while (p.sent < 5) tick();
    core_reset_pulse(4);
    cut_at = p.sent;
    note($sformatf("configuration packet cut by reset after %0d of %0d words", cut_at, p.words.size()));
    for (int i = 0; i < 6; i++) begin
      if (4 + 2 * i >= cut_at) begin
        model.trie[scratch_macro[1]][{scratch_node[1][6:0], 4'(8 + i)}] = earlier[8 + i];
        model.known[scratch_macro[1]][{scratch_node[1][6:0], 4'(8 + i)}] = 1'b1;
      end
    end
    wait_ready(1000);
    settle();
    cfg_gap_percent = 25;
    read_back(root_write(v1, 0));
    for (int i = 0; i < 6; i++) read_back(trie_write(scratch_macro[1], scratch_node[1], 8 + i, 0));
    read_scratch();
    restore_tables();
    drain();
    void'(lookup(0, c1, STATUS_WALKED));
    void'(lookup(1, c3, STATUS_WALKED));
    drain();

    // a core reset straight after a READ, the last table access before it: the sweep must still
    // clear the root table, so keys that had a route walk to NO_ROUTE until the tables are restored
    for (int i = 0; i < 8; i++) k_routed[i] = route_key();
    read_back(root_write(v1, 0));
    core_reset_pulse(4);
    wait_ready(1000);
    settle();
    for (int i = 0; i < 8; i++) void'(lookup(i % 2, k_routed[i], STATUS_NO_ROUTE));
    void'(lookup(0, c1, STATUS_NO_ROUTE));
    drain();
    restore_tables();
    void'(lookup(0, c1, STATUS_WALKED));
    drain();
    send_wait(nop_packet());
  endtask

  // CORE RESETS
  task automatic test_reset();
    int rounds;
    int both_taken;
    cycle_limit = 80000;
    setup_tables(5, 1, 1'b1);
    phase = 1;
    warm_up(8);
    rounds = 6;
    both_taken = 0;
    for (int it = 0; it < rounds; it++) begin
      phase = 50 + it;
      for (int i = 0; i < 400; i++) begin
        void'(lookup(0, mixed_key()));
        void'(lookup(1, mixed_key()));
      end
      if (it % 2 == 0) send(route_change_packet());
      tick(rng.range(30, 250));
      if (it % 2 == 1) begin
        while (lu_ready !== 2'b11) tick();
        rise_next = 1'b1;
      end
      if (it == 3) begin
        fork
          core_reset_pulse(4);
          pb_reset_pulse(4 + rng.below(3));
        join
      end else if (it == 5) begin
        core_reset_pulse(4.5);
      end else if (it == 1) begin
        // Test mode takes the synchronizers out of the reset path. It drops again only once
        // they have released too, so the reset seen by the logic does not move.
        scan_mode = 1'b1;
        core_reset_pulse(4);
        tick(4);
        scan_mode = 1'b0;
      end else begin
        core_reset_pulse(4);
      end
      if (valid_at_reset != 2'b11) fail($sformatf("bench: valid was %b at the asserting edge", valid_at_reset));
      if (taken_at_reset == 2'b11) both_taken++;
      restore_tables();
      drain(40000);
      for (int i = 0; i < 100; i++) begin
        void'(lookup(0, mixed_key()));
        void'(lookup(1, mixed_key()));
      end
      drain();
      check_model();
    end
    if (both_taken == 0) fail("bench: no reset was asserted with both ports taking a lookup at the asserting edge");
  endtask

  // PASS-THROUGH AND RESETS OF EACH DOMAIN
  task automatic test_passthru();
    cycle_limit = 60000;
    setup_tables(3, 0, 1'b0);
    phase = 1;
    warm_up(8);
    phase = 60;
    traffic_percent = 60;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none

    // pb reset alone, lookups running
    for (int i = 0; i < 8; i++) begin
      tick(rng.range(10, 60));
      pb_edge_word[1] = 0;
      pb_edge_word[3] = 0;
      pb_reset_pulse((i % 3 == 2) ? 5.5 : 4.0);
      tick(12);
      note($sformatf("pb reset %0d: word at the first edge after release %s, at the third %s", pb_resets,
                     (pb_edge_word[1] == 1) ? "dropped" : (pb_edge_word[1] == 2) ? "passed" : "absent",
                     (pb_edge_word[3] == 1) ? "dropped" : (pb_edge_word[3] == 2) ? "passed" : "absent"));
      if (pb_edge_word[1] == 0 || pb_edge_word[3] == 0) fail("bench: no pass-through word at the first or third edge after release");
    end

    // core reset alone, pass-through running
    for (int i = 0; i < 2; i++) begin
      tick(rng.range(20, 100));
      core_reset_pulse(4);
      restore_tables();
    end

    // both together from random points
    for (int i = 0; i < 3; i++) begin
      tick(rng.range(20, 100));
      fork
        core_reset_pulse(4);
        begin
          #(0.001 * $itor(rng.below(4000)));
          pb_reset_pulse(4);
        end
      join
      restore_tables();
    end
    tick(100);
    traffic_on = 1'b0;
    drain();
    if (pb_words_out < 1000) fail($sformatf("only %0d pass-through words checked", pb_words_out));
  endtask

  // RANDOM MIX
  task automatic test_random();
    cycle_limit = 80000;
    setup_tables(6, 1, 1'b1);
    setup_scratch();
    phase = 1;
    warm_up(16);
    phase = 70;
    out_ready_percent = (seed % 2 == 1) ? 55 : 90;
    cfg_gap_percent = (seed % 2 == 1) ? 30 : 5;
    gap_percent[0] = 10;
    gap_percent[1] = 25;
    traffic_percent = 85;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    for (int t = 0; t < 12000; t++) begin
      if (cfg_queue.size() == 0 && rng.chance(3)) begin
        if (rng.chance(10)) begin
          CfgPacket p;
          p = begin_packet("scratch writes", OP_WRITE);
          for (int i = rng.range(1, 6); i > 0; i--) model.put(scratch(rng.below(2), rng.below(16)));
          build(p);
          send(p);
        end else begin
          send(random_packet());
        end
      end
      tick();
    end
    traffic_on = 1'b0;
    drain();
    settle();
    report_phase("random mix", 70);
    check_model();
  endtask

  // WAITER POOL AND COMPLETIONS
  // Deep walks of the other banks fill the walker while trie writes stall it
  task automatic stall_walker(input int others);
    CfgPacket p;
    p = begin_packet("walker stall", OP_WRITE);
    for (int i = 0; i < 150; i++) model.put(scratch(i % 2, i % 16));
    build(p);
    send(p);
    tick(6);
    for (int i = 0; i < others; i++) begin
      bit [39:0] d;
      do d = deep_key(); while (bank_of(d) == 0);
      void'(lookup(1, d));
    end
    tick(12);
  endtask

  // With the walker stalled, a new key of bank 0 gathers every lookup sent to it before its walk
  // returns. With no walks of bank 0 ahead of it, its waiters take the pool's slots from the
  // lowest up, one per lookup.
  task automatic gather_waiters(input int count, input int others, input int ahead, input bit second_key);
    bit [39:0] k;
    LookupRec  recs[$];
    longint    last_accept;
    longint    first_result;
    stall_walker(others);
    for (int i = 0; i < ahead; i++) begin
      bit [39:0] d;
      do d = deep_key(); while (bank_of(d) != 0);
      void'(lookup(0, d));
    end
    do k = deep_key(); while (bank_of(k) != 0);
    for (int i = 0; i < count; i++) recs.push_back(lookup(0, k));
    if (second_key) void'(lookup(0, key_at(0, rng.below(256)), STATUS_WALKED));
    drain(4000);
    settle();
    last_accept = 0;
    first_result = -1;
    foreach (recs[i]) begin
      if (recs[i].accept_edge > last_accept) last_accept = recs[i].accept_edge;
      if (recs[i].answered && (first_result < 0 || recs[i].result_edge < first_result)) first_result = recs[i].result_edge;
    end
    if (first_result >= 0 && first_result < last_accept + 12) begin
      fail($sformatf("bench: %0d lookups of one key: first result at %0d, before the last lookup (accepted at %0d) could join the walk",
                     count, first_result, last_accept));
    end
  endtask

  // HIT STREAMS
  // Each port sends one lookup a cycle from its own repeating pattern, in which b + 1 takes a
  // cached key of bank b and 0 leaves the cycle idle
  bit        stream_on[2] = '{default: 0};
  int        stream_pattern[2][$];
  bit [39:0] stream_keys[4][$];
  int        stream_step[2] = '{default: 0};

  task automatic hit_stream();
    forever begin
      tick();
      for (int p = 0; p < 2; p++) begin
        if (stream_on[p] && port_queue[p].size() == 0) begin
          int kind;
          kind = stream_pattern[p][stream_step[p] % stream_pattern[p].size()];
          stream_step[p]++;
          if (kind > 0) void'(lookup(p, stream_keys[kind - 1][stream_step[p] % stream_keys[kind - 1].size()]));
        end
      end
    end
  endtask

  task automatic wait_answered(input LookupRec recs[$], input int limit);
    longint start;
    bit     open;
    start = cycle;
    do begin
      open = 1'b0;
      foreach (recs[i]) open |= !recs[i].answered;
      if (open) tick();
    end while (open && cycle - start <= limit);
    if (open) fail($sformatf("lookups not answered within %0d cycles", limit));
  endtask

  function automatic bit [39:0] no_route_key_at(input int bank);
    bit [39:0] k;
    do k = steer(no_route_key(), bank, rng.below(256)); while (used_key.exists(k));
    used_key[k] = 1'b1;
    return k;
  endfunction

  // TWO WAITERS BESIDE A FULL POOL
  // Four deep walks of bank 0 take entries 0 to 3 and its walk credits, so that the keys behind
  // them wait. A deep key, or a key of the same VRF as the next, takes entry 4 and the slots from
  // 4 on, and a key without a route takes entry 5 and the slots after them. Hits of bank 0 on
  // port 1 then take two of every three bus cycles.
  task automatic gather_behind_walks(input int count, input int k_count, input bit same_vrf, output LookupRec hot[$],
                                     output LookupRec recs[$]);
    bit [39:0] h;
    bit [39:0] k;
    stall_walker(24);
    for (int i = 0; i < 4; i++) begin
      do h = deep_key(); while (bank_of(h) != 0);
      void'(lookup(0, h));
    end
    k = no_route_key_at(0);
    if (same_vrf) begin
      do h = steer({k[39:32], rng.next32()}, 0, rng.below(256)); while (used_key.exists(h));
      used_key[h] = 1'b1;
    end else begin
      do h = deep_key(); while (bank_of(h) != 0);
    end
    for (int i = 0; i < count; i++) hot.push_back(lookup(0, h));
    for (int i = 0; i < k_count; i++) recs.push_back(lookup(0, k, STATUS_NO_ROUTE));
    while (port_queue[0].size() > 0) tick();
    stream_pattern[1] = '{1, 1, 2};
    stream_on[1] = 1'b1;
  endtask

  // Every lookup of the list joined one walk
  function automatic void check_one_walk(input LookupRec recs[$]);
    longint first_result;
    first_result = recs[0].result_edge;
    foreach (recs[i]) if (recs[i].result_edge < first_result) first_result = recs[i].result_edge;
    if (first_result < recs[recs.size() - 1].accept_edge + 12) begin
      fail($sformatf("bench: first result at %0d, before the last lookup (accepted at %0d) could join its walk",
                     first_result, recs[recs.size() - 1].accept_edge));
    end
  endfunction

  task automatic check_gathered(input LookupRec recs[$]);
    wait_answered(recs, 4000);
    check_one_walk(recs);
    stream_on[1] = 1'b0;
    drain(4000);
    settle();
  endtask

  // The key without a route has two or three waiters, the last in slot 76, and its result closes
  // its entry as it arrives. Its last waiter leaves at least two cycles after the one before it,
  // and only then may the entry free. The same entry then takes another key without a route that
  // gathers 8 waiters behind 40 of a key of its VRF, whose walk returns first. While those 40 are
  // answered, new keys with a route take each entry that frees, and the 8 must still be answered
  // from their own walk.
  task automatic two_waiters(input int count);
    LookupRec hot[$];
    LookupRec recs[$];
    gather_behind_walks(73 - count, count, 1'b0, hot, recs);
    foreach (recs[i]) hot.push_back(recs[i]);
    check_gathered(hot);
    hot.delete();
    recs.delete();
    gather_behind_walks(40, 8, 1'b1, hot, recs);
    for (int i = 0; i < 20; i++) begin
      void'(lookup(0, key_at(0, rng.below(256))));
      tick(4);
    end
    check_gathered(recs);
  endtask

  // KEYS ONE VRF BIT APART IN THE HIGHER ENTRIES
  // With the walker stalled, new keys of bank 0 take entries 0 to ahead - 1, and a key of VRF v,
  // which has one route over all of it, takes entry ahead. Eight keys, each one VRF bit away from
  // it and without a route, follow while it waits and must each get their own walk.
  task automatic vrf_neighbours(input int ahead, input int v);
    bit [39:0] k;
    stall_walker(12);
    for (int i = 0; i < ahead; i++) void'(lookup(0, key_at(0, rng.below(256))));
    do k = steer({v[7:0], rng.next32()}, 0, rng.below(256)); while (used_key.exists(k));
    used_key[k] = 1'b1;
    void'(lookup(0, k, STATUS_WALKED));
    while (port_queue[0].size() > 0) tick();
    tick(2);
    for (int b = 32; b < 40; b++) void'(lookup(0, k ^ (40'h1 << b), STATUS_NO_ROUTE));
    drain(4000);
    settle();
  endtask

  // COMPLETIONS AGAINST A STREAM OF HITS
  // Deep keys of all four banks gather 20 waiters each for port 1 behind deep walks that hold the
  // walk credits, while port 0 sends bank 0 runs of 24 cached keys with a few idle cycles between
  // them. Port 1 then sends hits of banks 1 to 3 every cycle, so that its completions share one
  // lane and bank 0 gets its credits back late. A completion that has lost the bus to 16 hits in a
  // row holds the bank's lookups for one cycle, and the lookups already at or inside the bank add
  // at most 4 hits, so port 0 may see at most 20 hits of bank 0 in a row while bank 0 has a
  // completion waiting.
  task automatic completions_under_hits(input int gaps[$]);
    bit [39:0] k[4];
    LookupRec  piles[4][$];
    longint    first_seen;
    longint    start;
    int        run;
    longint    run_start;
    int        longest;
    int        left;
    bit        open;
    stall_walker(24);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        bit [39:0] d;
        do d = deep_key(); while (bank_of(d) != b);
        void'(lookup(0, d));
      end
    end
    for (int b = 0; b < 4; b++) begin
      do k[b] = deep_key(); while (bank_of(k[b]) != b);
    end
    for (int i = 0; i < 20; i++) begin
      for (int b = 1; b <= 4; b++) piles[b % 4].push_back(lookup(1, k[b % 4]));
    end
    while (port_queue[0].size() > 0) tick();
    stream_pattern[0].delete();
    foreach (gaps[i]) begin
      for (int t = 0; t < 24; t++) stream_pattern[0].push_back(1);
      for (int t = 0; t < gaps[i]; t++) stream_pattern[0].push_back(0);
    end
    stream_pattern[1] = '{2, 3, 4};
    stream_step = '{default: 0};
    stream_on[0] = 1'b1;
    while (port_queue[1].size() > 0) tick();
    stream_on[1] = 1'b1;
    first_seen = -1;
    run = 0;
    run_start = 0;
    longest = 0;
    start = cycle;
    do begin
      tick();
      left = 0;
      open = 1'b0;
      for (int b = 0; b < 4; b++) foreach (piles[b][i]) open |= !piles[b][i].answered;
      foreach (piles[0][i]) left += !piles[0][i].answered;
      if (first_seen < 0 && left < 20) first_seen = cycle;
      if ((rsp_valid[0] === 1'b1 && rsp_status[0] == STATUS_HIT) || (rsp_valid[1] === 1'b1 && rsp_status[1] == STATUS_HIT)) begin
        if (run == 0) run_start = cycle;
        run++;
        if (first_seen >= 0 && run_start >= first_seen && left > 10) begin
          if (run > longest) longest = run;
          if (run == 21) fail($sformatf("%0d hits of bank 0 in a row from cycle %0d, with %0d completions of the bank still to come", run, run_start, left));
        end
      end else begin
        run = 0;
      end
    end while (open && cycle - start <= 6000);
    stream_on = '{0, 0};
    if (open) fail("completions against a stream of hits: lookups not answered within 6000 cycles");
    drain(4000);
    settle();
    check_one_walk(piles[0]);
    note($sformatf("completions against a stream of hits: at most %0d hits of bank 0 in a row while it had completions waiting", longest));
  endtask

  // FILLS BETWEEN RUNS OF HITS
  // Port 0 sends one bank runs of 15 lookups with two idle cycles between them, and a new key in
  // each of the first runs keeps a fill waiting. Each fill then takes a free cycle of one gap for
  // its read and one of the next gap for its write, which has waited through a whole run. No
  // fill waits 16 cycles, no completion loses the bus to 16 hits and few entries are busy, so the
  // bank never holds and every hit of the runs must leave exactly 9 cycles after its acceptance.
  task automatic fills_between_runs(input int bank);
    LookupRec hits[$];
    int       late;
    foreach (stream_keys[bank][i]) void'(lookup(0, stream_keys[bank][i]));
    drain();
    for (int run = 0; run < 20; run++) begin
      for (int t = 0; t < 15; t++) begin
        if (run < 8 && t == 7) void'(lookup(0, key_at(bank, rng.below(256)), STATUS_WALKED));
        else hits.push_back(lookup(0, stream_keys[bank][(15 * run + t) % stream_keys[bank].size()], STATUS_HIT));
        tick();
      end
      tick(2);
    end
    drain();
    late = 0;
    foreach (hits[i]) begin
      if (hits[i].result_edge - hits[i].accept_edge + 1 != 9) begin
        if (late == 0) begin
          fail($sformatf("fills between runs of hits, bank %0d: hit accepted at %0d left after %0d cycles, not 9", bank,
                         hits[i].accept_edge, hits[i].result_edge - hits[i].accept_edge + 1));
        end
        late++;
      end
    end
    if (late > 1) fail($sformatf("fills between runs of hits, bank %0d: %0d hits in all left late", bank, late));
  endtask

  // OLDEST MISSES HELD BACK
  // Eighteen walks of a VRF that starts on macro m read m at their first and fifth levels, so that
  // m carries the longest queue of walks while trie writes take every other read cycle. Misses of
  // a VRF that starts on the macro before m, each with a walk that ends on m, then win every root
  // read. Two misses of m's VRF wait behind them as the oldest in the walker's queue, the first in
  // place 15 (the last of bank 3, behind three of the others) and the second in place 4 (the first
  // of bank 1). Only the urgent pick can take them, one at a time, after 64 cycles each.
  function automatic int vrf_starting_on(input int macro);
    int v;
    do v = pick_vrf(); while (v % 4 != macro);
    return v;
  endfunction

  task automatic oldest_misses_held(input int macro);
    int        slow_vrf;
    int        feed_vrf;
    bit [31:0] slow_prefix;
    bit [31:0] feed_prefix;
    RouteSet   rs;
    Route      r;
    CfgPacket  p;
    LookupRec  held[2];
    LookupRec  feed[$];
    int        passed[2];

    // a /20 route gives five-level walks, a /8 route two-level ones
    p = begin_packet("routes for held misses", OP_WRITE);
    slow_vrf = vrf_starting_on(macro);
    slow_prefix = rng.next32() & mask_of(20);
    rs = new();
    r = new(slow_prefix, 20, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    rs.routes.push_back(r);
    model.set_vrf(slow_vrf, rs);
    feed_vrf = vrf_starting_on((macro + 3) % 4);
    feed_prefix = rng.next32() & mask_of(8);
    rs = new();
    r = new(feed_prefix, 8, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    rs.routes.push_back(r);
    model.set_vrf(feed_vrf, rs);
    build(p);
    send_wait(p);

    p = begin_packet("walker stall", OP_WRITE);
    for (int i = 0; i < 200; i++) model.put(scratch(i % 2, i % 16));
    build(p);
    send(p);
    tick(6);

    // The slow walks take every context. The feed starts once the last of them has had its
    // root read, because a slow miss still queued would be older than the held ones.
    for (int i = 0; i < 18; i++) void'(lookup(i % 2, key_under(slow_vrf, slow_prefix, (i / 2) % 4, rng.below(256), 20), STATUS_WALKED));
    while (port_queue[0].size() + port_queue[1].size() > 0) tick();
    tick(16);

    // Banks 0 and 2 are fed first, so that the three misses ahead of the first held one are
    // younger than theirs and stay queued until it has its place.
    for (int t = 0; t < 200; t++) begin
      feed.push_back(lookup(1, key_under(feed_vrf, feed_prefix, 2 * (t % 2), rng.below(256), 8), STATUS_WALKED));
      if (t == 8) begin
        for (int i = 0; i < 3; i++) feed.push_back(lookup(0, key_under(feed_vrf, feed_prefix, 3, rng.below(256), 8), STATUS_WALKED));
        held[0] = lookup(0, key_under(slow_vrf, slow_prefix, 3, rng.below(256), 20), STATUS_WALKED);
        held[1] = lookup(0, key_under(slow_vrf, slow_prefix, 1, rng.below(256), 20), STATUS_WALKED);
      end
      if (t > 16) feed.push_back(lookup(0, key_under(feed_vrf, feed_prefix, 1 + 2 * (t % 2), rng.below(256), 8), STATUS_WALKED));
      tick();
    end
    drain(4000);
    settle();

    // The walker takes a miss every other cycle, so a held miss is passed by at least 32 others
    for (int h = 0; h < 2; h++) begin
      passed[h] = 0;
      foreach (feed[i]) passed[h] += (feed[i].accept_edge > held[h].accept_edge && feed[i].answered &&
                                      feed[i].result_edge < held[h].result_edge);
      if (held[h].answered && passed[h] < 32) begin
        fail($sformatf("bench: held miss %0d of macro %0d passed by only %0d later misses", h, macro, passed[h]));
      end
    end
    if (held[0].answered && held[1].answered) begin
      note($sformatf("oldest misses held, macro %0d: answered after %0d and %0d cycles, passed by %0d and %0d later misses", macro,
                     held[0].result_edge - held[0].accept_edge + 1, held[1].result_edge - held[1].accept_edge + 1,
                     passed[0], passed[1]));
    end
  endtask

  task automatic test_waiters();
    LookupRec recs[$];
    int       v;
    bit       clear;
    cycle_limit = 60000;
    setup_tables(8, 6, 1'b0);
    setup_scratch();

    // exactly 37 waiters of one key, in slots 0 to 36
    phase = 10;
    for (int round = 0; round < 14; round++) gather_waiters(37, 24, 0, 1'b0);
    report_phase("37 waiters of one key", 10);

    // An idle bank takes 16 new keys at line rate. With every entry free, 16 misses in flight
    // leave 6 free entries, as many as the hold asks for with three lookups in the bank.
    phase = 11;
    for (int i = 0; i < 16; i++) recs.push_back(lookup(0, key_at(0, rng.below(256)), STATUS_WALKED));
    drain();
    for (int i = 1; i < 16; i++) begin
      if (recs[i].accept_edge != recs[i - 1].accept_edge + 1) begin
        fail($sformatf("new keys of an idle bank: lookup %0d accepted at %0d, lookup %0d at %0d", i - 1,
                       recs[i - 1].accept_edge, i, recs[i].accept_edge));
      end
    end
    report_phase("new keys of an idle bank", 11);

    // 80 waiters of one key, then a new key whose walk is answered while they wait
    phase = 12;
    gather_waiters(80, 24, 4, 1'b1);
    gather_waiters(84, 24, 8, 1'b1);
    report_phase("80 and more waiters of one key", 12);

    // fresh deep keys for the walker stalls below, and cached keys of every bank for the hit
    // streams
    setup_tables(4, 6, 1'b0);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        stream_keys[b].push_back(key_at(b, 32 * i + rng.below(32)));
        void'(lookup(b % 2, stream_keys[b][i], STATUS_WALKED));
      end
    end
    drain();
    fork
      hit_stream();
    join_none

    phase = 13;
    two_waiters(2);
    two_waiters(3);
    report_phase("two waiters beside a full pool", 13);

    phase = 14;
    completions_under_hits('{2, 4, 6, 3, 5});
    completions_under_hits('{5, 3, 6, 2, 4});
    completions_under_hits('{4, 6, 2, 5, 3});
    report_phase("completions against a stream of hits", 14);

    // VRF v and its complement each hold one route over the whole VRF, and no VRF one bit away
    // from either has a route
    phase = 15;
    do begin
      v = rng.range(1, 254);
      clear = (model.newest().vrf[v] == null) && (model.newest().vrf[v ^ 255] == null);
      for (int b = 0; b < 8; b++) begin
        clear &= (model.newest().vrf[v ^ (1 << b)] == null) && !model.raw[v ^ (1 << b)];
        clear &= (model.newest().vrf[v ^ 255 ^ (1 << b)] == null) && !model.raw[v ^ 255 ^ (1 << b)];
      end
    end while (!clear);
    add_route_now(v, 32'h0, 0);
    add_route_now(v ^ 255, 32'h0, 0);
    for (int ahead = 8; ahead < 20; ahead++) begin
      vrf_neighbours(ahead, v);
      vrf_neighbours(ahead, v ^ 255);
    end
    report_phase("keys one VRF bit apart", 15);

    phase = 16;
    for (int b = 0; b < 4; b++) fills_between_runs(b);
    report_phase("fills between runs of hits", 16);

    phase = 41;
    for (int m = 0; m < 4; m++) oldest_misses_held(m);
  endtask
