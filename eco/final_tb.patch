Final revision's bench: member selection and group invalidate in the reference model, with their cases.
--- a/tb/rc_ref_model.sv
+++ b/tb/rc_ref_model.sv
@@ -78,6 +78,24 @@
     return shifted[3:0];
   endfunction
 
+  // GROUPS
+  // A leaf with its group flag set names a group base, and its next four bits the member
+  // count less one. The flow hash picks the member, and the sum wraps at 20 bits.
+  function automatic bit [19:0] member(input bit [19:0] nexthop, input bit [11:0] leaf, input bit [15:0] hash);
+    bit [19:0] share;
+    if (!leaf[0]) return nexthop;
+    share = 20'((32'(hash) * (32'(leaf[4:1]) + 32'd1)) >> 16);
+    return nexthop + share;
+  endfunction
+
+  function automatic bit [11:0] group_leaf(input int count, input bit [11:0] rest = 12'h0);
+    return {rest[11:5], 4'(count - 1), 1'b1};
+  endfunction
+
+  function automatic bit in_group(input bit [19:0] base, input bit [19:0] nexthop, input bit [11:0] leaf);
+    return leaf[0] && nexthop == base;
+  endfunction
+
   // WORDS
   function automatic bit [38:0] leaf_word(input bit [19:0] nexthop, input bit [11:0] leaf);
     return {KIND_LEAF, 5'b0, leaf, nexthop};
@@ -563,6 +581,32 @@
       if (r[0]) retire_tree(vrf, vrf % 4, int'(r[7:1]), 0);
     endfunction
 
+    // Moves every route of a group to a new base and member count, one route per version as
+    // its writes land. Routes with the old base and no group flag are not members.
+    function int regroup(input bit [19:0] base, input bit [19:0] new_base, input int count);
+      int        member_vrf[$];
+      bit [31:0] member_prefix[$];
+      int        member_len[$];
+      bit [11:0] member_leaf[$];
+      for (int v = 0; v < 256; v++) begin
+        RouteSet rs;
+        rs = newest().vrf[v];
+        if (rs == null || raw[v]) continue;
+        foreach (rs.routes[i]) begin
+          if (in_group(base, rs.routes[i].nexthop, rs.routes[i].leaf)) begin
+            member_vrf.push_back(v);
+            member_prefix.push_back(rs.routes[i].prefix);
+            member_len.push_back(rs.routes[i].len);
+            member_leaf.push_back(rs.routes[i].leaf);
+          end
+        end
+      end
+      foreach (member_vrf[i]) begin
+        change(member_vrf[i], member_prefix[i], member_len[i], 1'b0, new_base, group_leaf(count, member_leaf[i]));
+      end
+      return member_vrf.size();
+    endfunction
+
     // HAND-BUILT VRF
     // A chain of eight nodes along chain_dst, with every kind of word elsewhere, including the
     // unused kind 2'b11 and a CHILD at level 7, which both read as EMPTY
@@ -598,40 +642,49 @@
     endfunction
 
     // ANSWERS
-    function bit [20:0] walk_from(input bit [38:0] r, input bit [39:0] key);
+    // {found, leaf bits, next hop} of a walk
+    function bit [32:0] walk_from(input bit [38:0] r, input bit [39:0] key);
       int        node;
       bit [7:0]  vrf;
       vrf = key[39:32];
-      if (!r[0]) return 21'h0;
+      if (!r[0]) return 33'h0;
       node = int'(r[7:1]);
       for (int level = 0; level < 8; level++) begin
         bit [38:0] e;
         e = trie[(level + vrf) % 4][{node[6:0], nibble(key[31:0], level)}];
-        if (e[38:37] == KIND_LEAF) return {1'b1, e[19:0]};
-        if (e[38:37] != KIND_CHILD || level == 7) return 21'h0;
+        if (e[38:37] == KIND_LEAF) return {1'b1, e[31:0]};
+        if (e[38:37] != KIND_CHILD || level == 7) return 33'h0;
         node = int'(e[6:0]);
       end
-      return 21'h0;
+      return 33'h0;
     endfunction
 
-    // {found, next hop} of a key in one table state
-    function bit [20:0] answer(input int ver, input bit [39:0] key);
+    // {found, leaf bits, next hop} of a key in one table state
+    function bit [32:0] route_of(input int ver, input bit [39:0] key);
       bit [7:0] vrf;
       RouteSet  rs;
       Route     best;
       vrf = key[39:32];
-      if (raw[vrf]) return versions[ver].raw_on ? walk_from(raw_root[vrf], key) : 21'h0;
+      if (raw[vrf]) return versions[ver].raw_on ? walk_from(raw_root[vrf], key) : 33'h0;
       rs = versions[ver].vrf[vrf];
-      if (rs == null) return 21'h0;
+      if (rs == null) return 33'h0;
       best = rs.lpm(key[31:0]);
-      if (best == null) return 21'h0;
-      return {1'b1, best.nexthop};
+      if (best == null) return 33'h0;
+      return {1'b1, best.leaf, best.nexthop};
+    endfunction
+
+    // {found, next hop} of a lookup in one table state, with its group member picked
+    function bit [20:0] answer(input int ver, input bit [39:0] key, input bit [15:0] hash);
+      bit [32:0] r;
+      r = route_of(ver, key);
+      if (!r[32]) return 21'h0;
+      return {1'b1, member(r[19:0], r[31:20], hash)};
     endfunction
 
     // The model's own trie against its newest table
     function bit consistent(input bit [39:0] key);
       if (raw[key[39:32]]) return 1'b1;
-      return walk_from(root[key[39:32]], key) == answer(newest_index(), key);
+      return walk_from(root[key[39:32]], key) == route_of(newest_index(), key);
     endfunction
 
     // RESET
@@ -903,7 +956,7 @@
       s = "";
       for (int v = rec.floor; v <= newest; v++) begin
         bit [20:0] a;
-        a = model.answer(v, rec.key);
+        a = model.answer(v, rec.key, rec.hash);
         s = {s, $sformatf(" v%0d:%s", v, a[20] ? $sformatf("%05h", a[19:0]) : "none")};
       end
       return s;
@@ -945,7 +998,7 @@
       end else begin
         for (int v = rec.floor; v <= newest && !ok; v++) begin
           bit [20:0] a;
-          a = model.answer(v, rec.key);
+          a = model.answer(v, rec.key, rec.hash);
           if (status == STATUS_NO_ROUTE) ok = !a[20] && nexthop == 20'h0;
           else ok = a[20] && a[19:0] == nexthop;
         end
@@ -954,11 +1007,11 @@
         string hops;
         hops = "";
         foreach (rec.allowed[i]) hops = {hops, $sformatf(" %05h", rec.allowed[i])};
-        error(when, $sformatf("port %0d tag %04h key %010h (bank %0d set %0d) accepted at %0d: status %0d next hop %05h, allowed%s",
-                              port, tag, rec.key, bank_of(rec.key), set_of(rec.key), rec.accept_edge, status, nexthop, hops));
+        error(when, $sformatf("port %0d tag %04h key %010h hash %04h (bank %0d set %0d) accepted at %0d: status %0d next hop %05h, allowed%s",
+                              port, tag, rec.key, rec.hash, bank_of(rec.key), set_of(rec.key), rec.accept_edge, status, nexthop, hops));
       end else if (!ok) begin
-        error(when, $sformatf("port %0d tag %04h key %010h (bank %0d set %0d) accepted at %0d: status %0d next hop %05h, allowed states%s",
-                              port, tag, rec.key, bank_of(rec.key), set_of(rec.key), rec.accept_edge, status, nexthop,
+        error(when, $sformatf("port %0d tag %04h key %010h hash %04h (bank %0d set %0d) accepted at %0d: status %0d next hop %05h, allowed states%s",
+                              port, tag, rec.key, rec.hash, bank_of(rec.key), set_of(rec.key), rec.accept_edge, status, nexthop,
                               show_answers(rec, newest)));
       end
       if (rec.expect_status >= 0 && int'(status) != rec.expect_status) begin
--- a/tb/rc_top_tb.sv
+++ b/tb/rc_top_tb.sv
@@ -1062,6 +1062,8 @@
       Route r;
       p = begin_packet("group", OP_GROUP);
       r = any_route(active_vrfs[rng.below(active_vrfs.size())]);
+      for (int tries = 0; tries < 8 && r != null && !r.leaf[0]; tries++) r = any_route(active_vrfs[rng.below(active_vrfs.size())]);
+      if (r != null && r.leaf[0] && rng.chance(80)) void'(model.regroup(r.nexthop, r.nexthop, rng.range(1, 16)));
       build(p, 0, 0, 0, (r != null) ? r.nexthop : 20'h12345);
       return p;
     end
--- a/tb/rc_top_tests.svh
+++ b/tb/rc_top_tests.svh
@@ -228,6 +228,97 @@
     report_phase("bunched hits", 16);
     $display("bunched hits: %0d on-time hits, latency max %0d, lone hit H max %0d", on_time_count, on_time_most, lone_hit_most);
     $display("FIGURE on_time_hit_latency_max %0d", on_time_most);
+    member_selection();
+  endtask
+
+  // MEMBER SELECTION
+  // A fresh VRF holds sixteen /4 groups, of 1 to 16 members. For count k, member m is picked by
+  // the hashes from ceil(m * 65536 / k) to ceil((m + 1) * 65536 / k) - 1, and each lookup gets
+  // one end of such a range, so hashes 0 and FFFF come in at every count. The expected member is
+  // set from m alone, apart from the model's product. Groups 15 and 16 lie at the top of the
+  // next-hop range, where the sum wraps.
+  function automatic bit [15:0] edge_hash(input int count, input int m, input bit high);
+    int low_end;
+    int high_end;
+    low_end = (m * 65536 + count - 1) / count;
+    high_end = ((m + 1) * 65536 + count - 1) / count - 1;
+    return 16'(high ? high_end : low_end);
+  endfunction
+
+  task automatic member_selection();
+    int        g;
+    RouteSet   rs;
+    CfgPacket  p;
+    bit [19:0] base[16];
+    bit [39:0] keys[$];
+    bit [15:0] hashes[$];
+    bit [19:0] picks[$];
+    int        slot;
+    int        expected;
+    phase = 18;
+    p = begin_packet("groups of every size", OP_WRITE);
+    g = pick_vrf();
+    rs = new();
+    for (int n = 0; n < 16; n++) begin
+      Route      r;
+      bit [11:0] leaf;
+      if (n == 14) base[n] = 20'hFFFFF;
+      else if (n == 15) base[n] = 20'hFFFFA;
+      else base[n] = 20'(rng.range(1, 20'hFFFEF));
+      leaf = group_leaf(n + 1);
+      r = new({n[3:0], 28'h0}, 4, base[n], leaf);
+      rs.routes.push_back(r);
+    end
+    model.set_vrf(g, rs);
+    build(p);
+    send_wait(p);
+
+    // completions, one new key for each end of each member's range
+    slot = 0;
+    for (int n = 0; n < 16; n++) begin
+      for (int m = 0; m <= n; m++) begin
+        for (int high = 0; high < 2; high++) begin
+          LookupRec rec;
+          keys.push_back(key_under(g, {n[3:0], 28'h0}, slot % 4, 64 + slot / 4, 4));
+          hashes.push_back(edge_hash(n + 1, m, high));
+          picks.push_back(base[n] + 20'(m));
+          rec = lookup(slot % 2, keys[slot], STATUS_WALKED);
+          rec.hash = hashes[slot];
+          rec.allowed.push_back(picks[slot]);
+          slot++;
+        end
+      end
+    end
+    drain();
+
+    // hits, each key with the other end of its member's range
+    foreach (keys[i]) begin
+      LookupRec rec;
+      rec = lookup(i % 2, keys[i], STATUS_HIT);
+      rec.hash = hashes[i ^ 1];
+      rec.allowed.push_back(picks[i]);
+    end
+    drain();
+
+    // eight waiters of one walk, each picking its own member
+    for (int n = 0; n < 16; n++) begin
+      bit [39:0] k;
+      k = key_under(g, {n[3:0], 28'h0}, n % 4, 160 + n / 4, 4);
+      for (int t = 0; t < 8; t++) begin
+        LookupRec  rec;
+        int        e;
+        bit [19:0] pick;
+        e = (3 * t) % (2 * (n + 1));
+        pick = base[n] + 20'(e / 2);
+        rec = lookup(t % 2, k);
+        rec.hash = edge_hash(n + 1, e / 2, e % 2);
+        rec.allowed.push_back(pick);
+      end
+    end
+    drain();
+    report_phase("member selection", 18);
+    expected = 2 * keys.size() + 128;
+    if (board.stats[18].count != expected) fail($sformatf("member selection: %0d results, expected %0d", board.stats[18].count, expected));
   endtask
 
   // EIGHT-LEVEL WALKS ALONE
@@ -436,6 +527,7 @@
       LookupRec  again;
       bit        seen_old;
       bit        seen_new;
+      bit [15:0] hash;
       do s = rng.below(256); while (set_used[s]);
       set_used[s] = 1'b1;
       k = key_under(v, prefix, b, s);
@@ -445,9 +537,14 @@
       p = begin_packet("route write", OP_WRITE);
       model.change(v, prefix, 20, 1'b0, new_hop, r.leaf);
       build(p);
+      // One hash for every lookup of the key, so that the two routes pick distinct members
+      hash = rng.next32();
+      old_hop = member(old_hop, r.leaf, hash);
+      new_hop = member(new_hop, r.leaf, hash);
       for (int t = 0; t < 64; t++) begin
         LookupRec rec;
         rec = lookup(0, k);
+        rec.hash = hash;
         rec.allowed = '{old_hop, new_hop};
         recs.push_back(rec);
         void'(lookup(1, h, STATUS_HIT));
@@ -472,6 +569,7 @@
         continue;
       end
       again = lookup(0, k, STATUS_HIT);
+      again.hash = hash;
       again.allowed = '{last.nexthop};
       drain();
     end
@@ -540,6 +638,61 @@
     report_phase("old fill in the first set of the scan", 29);
   endtask
 
+  // OLD GROUP LEAF AGAINST THE SCAN
+  // Keys of the first sets of every bank walk to a group leaf just before a packet resizes the
+  // group, so that across the offsets their fills land before the scan reads their sets,
+  // between its read and write, and after. The high hashes pick the group's last member, which
+  // moves with the count, so the old leaf shows in the result. Once the packet is acknowledged
+  // the old member must be gone, whether the fill was refused or cleared.
+  task automatic old_group_fills(input bit flush, input int first_offset, input int last_offset);
+    int        v;
+    bit [31:0] prefix;
+    bit [19:0] base;
+    int        count;
+    int        old_seen;
+    CfgPacket  p;
+    v = active_vrfs[3];
+    prefix = spare_prefix(v, 16);
+    base = 20'(rng.range(1, 20'hFFFEF));
+    count = 4;
+    p = begin_packet("group route", OP_PREFIX);
+    model.change(v, prefix, 16, 1'b0, base, group_leaf(count));
+    build(p, v, prefix, 16);
+    send_wait(p);
+    old_seen = 0;
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      bit [39:0] k[4];
+      bit [15:0] hash;
+      LookupRec  first[4];
+      int        next_count;
+      next_count = count % 16 + 1;
+      hash = 16'hF000 | 16'(rng.below(4096));
+      for (int i = 0; i < 4; i++) k[i] = key_under(v, prefix, i, (offset + i) % 4, 16);
+      p = begin_packet(flush ? "flush of a group" : "group resize", flush ? OP_FLUSH : OP_GROUP);
+      void'(model.regroup(base, base, next_count));
+      build(p, 0, 0, 0, base);
+      for (int i = 0; i < 4; i++) begin
+        first[i] = lookup(i % 2, k[i], STATUS_WALKED);
+        first[i].hash = hash;
+      end
+      tick(offset);
+      send(p);
+      wait_acked(p);
+      for (int i = 0; i < 4; i++) begin
+        LookupRec rec;
+        rec = lookup(i % 2, k[i]);
+        rec.hash = hash;
+      end
+      drain();
+      settle();
+      for (int i = 0; i < 4; i++) old_seen += (first[i].nexthop == member(base, group_leaf(count), hash));
+      count = next_count;
+    end
+    note($sformatf("old group leaf against the %s scan: %0d of %0d walks read the old leaf", flush ? "flush" : "group",
+                   old_seen, 4 * (last_offset - first_offset + 1)));
+    if (old_seen == 0) fail("bench: no walk read the old group leaf");
+  endtask
+
   task automatic test_fill_scan();
     bit [39:0] k[6];
     bit [39:0] far[4][4];
@@ -552,7 +705,7 @@
     int        s;
     bit [31:0] prefix;
     CfgPacket  p;
-    cycle_limit = 80000;
+    cycle_limit = 100000;
     setup_tables(6, 0, 1'b0);
     walks_across_write();
 
@@ -735,6 +888,11 @@
       drain();
     end
     report_phase("fills and scans", 34);
+
+    phase = 19;
+    old_group_fills(1'b0, 4, 23);
+    old_group_fills(1'b1, 12, 23);
+    report_phase("old group leaf against the scan", 19);
   endtask
 
   // STALE WALKS
@@ -878,7 +1036,7 @@
           if (bank_of(k2) != b) continue;
           k1 = k2 ^ (40'h1 << flip);
           if (used_key.exists(k1) || used_key.exists(k2)) continue;
-          if (model.answer(model.newest_index(), k1) == model.answer(model.newest_index(), k2)) continue;
+          if (model.route_of(model.newest_index(), k1) == model.route_of(model.newest_index(), k2)) continue;
           found = 1'b1;
         end
         if (!found) continue;
@@ -929,6 +1087,182 @@
     end
   endtask
 
+  // GROUP INVALIDATE
+  // Sends a GROUP over cached keys, after the model has taken the writes of any change to the
+  // group, and checks that exactly the keys whose cached leaf is in the group walk again.
+  task automatic group_round(input bit [19:0] base, input bit [39:0] keys[$], input bit move = 1'b0,
+                             input bit [19:0] new_base = 0, input int count = 0, input bit [11:0] stray = 0);
+    bit [32:0] cached[$];
+    CfgPacket  p;
+    int        covered;
+    foreach (keys[i]) cached.push_back(model.route_of(model.newest_index(), keys[i]));
+    p = begin_packet("group invalidate", OP_GROUP);
+    if (move) void'(model.regroup(base, new_base, count));
+    build(p, 0, 0, 0, base);
+    p.words[1] = {stray, base};
+    send_wait(p);
+    covered = 0;
+    foreach (keys[i]) begin
+      bit grouped;
+      grouped = in_group(base, cached[i][19:0], cached[i][31:20]);
+      covered += grouped;
+      void'(lookup(i % 2, keys[i], grouped ? STATUS_WALKED : STATUS_HIT));
+    end
+    drain();
+    foreach (keys[i]) void'(lookup(i % 2, keys[i], STATUS_HIT));
+    drain();
+    note($sformatf("group %05h: %0d of %0d cached keys covered", base, covered, keys.size()));
+  endtask
+
+  function automatic bit base_used(input bit [19:0] base);
+    for (int v = 0; v < 256; v++) begin
+      RouteSet rs;
+      rs = model.newest().vrf[v];
+      if (rs == null) continue;
+      foreach (rs.routes[i]) if (((rs.routes[i].nexthop ^ base) & 20'h7FBFE) == 20'h0) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Two fresh VRFs hold members of one group, a route with the group's base and no group flag,
+  // and groups whose bases differ from it in the lowest, a middle and the top bit. Each key sits
+  // alone in its set.
+  task automatic group_invalidates();
+    int        g[2];
+    bit [19:0] base;
+    bit [19:0] moved;
+    bit [19:0] bases[7];
+    bit [11:0] leaves[7];
+    RouteSet   rs;
+    CfgPacket  p;
+    bit [39:0] keys[$];
+    phase = 17;
+    do base = 20'(rng.range(2, 20'h7FFFE)) & ~20'h00401; while (base_used(base));
+    do moved = 20'(rng.range(1, 20'hFFFFE)); while (base_used(moved) || ((moved ^ base) & 20'h7FBFE) == 20'h0);
+    bases = '{base, base, base, base ^ 20'h00001, base ^ 20'h80000, base ^ 20'h00400, base};
+    leaves[0] = group_leaf(4);
+    leaves[1] = group_leaf(7);
+    leaves[2] = 12'h006;
+    leaves[3] = group_leaf(5);
+    leaves[4] = group_leaf(2);
+    leaves[5] = group_leaf(11);
+    leaves[6] = group_leaf(16);
+    p = begin_packet("groups", OP_WRITE);
+    g[0] = pick_vrf();
+    rs = new();
+    for (int n = 0; n < 7; n++) begin
+      Route r;
+      r = new({n[3:0], 28'h0}, 4, bases[n], leaves[n]);
+      rs.routes.push_back(r);
+    end
+    model.set_vrf(g[0], rs);
+    g[1] = pick_vrf();
+    rs = new();
+    begin
+      Route      r;
+      bit [11:0] leaf;
+      leaf = group_leaf(3);
+      r = new(32'h0, 0, base, leaf);
+      rs.routes.push_back(r);
+    end
+    model.set_vrf(g[1], rs);
+    build(p);
+    send_wait(p);
+    for (int n = 0; n < 7; n++) begin
+      for (int i = 0; i < 2; i++) keys.push_back(key_under(g[0], {n[3:0], 28'h0}, keys.size() % 4, 200 + keys.size() / 4, 4));
+    end
+    for (int i = 0; i < 2; i++) keys.push_back(key_under(g[1], 32'h0, keys.size() % 4, 200 + keys.size() / 4, 0));
+    foreach (keys[i]) void'(lookup(i % 2, keys[i], STATUS_WALKED));
+    drain();
+    foreach (keys[i]) void'(lookup(i % 2, keys[i], STATUS_HIT));
+    drain();
+
+    // the group resized, again with no change and stray bits above the base, then a group whose
+    // base differs in its lowest bit
+    group_round(base, keys, 1'b1, base, 9);
+    group_round(base, keys, 1'b0, 0, 0, 12'hA5C);
+    group_round(base ^ 20'h00001, keys);
+
+    // the group moved to a new base: the old base then covers nothing cached, and the new one
+    // covers the members again
+    group_round(base, keys, 1'b1, moved, 13);
+    group_round(base, keys);
+    group_round(moved, keys);
+    report_phase("group invalidate", 17);
+  endtask
+
+  // LATE FILL OF A GROUP MEMBER
+  // Eighteen eight-level walks of bank 1 take its miss entries 0 to 17, and a key of a /32 group
+  // route in set 0 takes entry 18 behind them. Their fills follow one another, five cycles each,
+  // so the key's own fill still waits when a GROUP packet that resizes the group is latched. The
+  // scan passes set 0 at once, and the fill of the older walk must be refused. The base has bit 1
+  // set, and the high hash picks the group's last member, which moves with the count.
+  task automatic late_group_fill();
+    int        v;
+    int        count;
+    bit [19:0] base;
+    bit [11:0] leaf;
+    bit [39:0] member_key;
+    bit [31:0] block;
+    RouteSet   rs;
+    Route      r;
+    CfgPacket  p;
+    bit [39:0] others[$];
+    LookupRec  first;
+    LookupRec  again;
+    LookupRec  waiting[$];
+    phase = 42;
+    do base = 20'(rng.range(1, 20'hFFFEF)) | 20'h00002; while (base_used(base));
+    count = 4;
+    v = pick_vrf();
+    member_key = steer({v[7:0], rng.next32()}, 1, 0);
+    rs = new();
+    r = new(32'h0, 0, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()) & 12'hFFE);
+    rs.routes.push_back(r);
+    // Formed apart, because Verilator gave a zero leaf for group_leaf() inside the arguments of new()
+    leaf = group_leaf(count);
+    r = new(member_key[31:0], 32, base, leaf);
+    rs.routes.push_back(r);
+
+    // Every /28 block with a /32 route walks all eight levels, and holds four keys of each bank
+    for (int b = 0; b < 5; b++) begin
+      block = (b == 0) ? (member_key[31:0] & ~32'hF) : (rng.next32() & ~32'hF);
+      if (b > 0) begin
+        r = new(block | 32'(rng.below(16)), 32, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()) & 12'hFFE);
+        rs.routes.push_back(r);
+      end
+      for (int n = 0; n < 16; n++) begin
+        bit [39:0] k;
+        k = {v[7:0], block | 32'(n)};
+        if (bank_of(k) == 1 && k != member_key && others.size() < 18) others.push_back(k);
+      end
+    end
+    p = begin_packet("group member route", OP_WRITE);
+    model.set_vrf(v, rs);
+    build(p);
+    send_wait(p);
+    tick(20);
+
+    // The member key is answered long before its fill, and the packet goes out then
+    foreach (others[i]) void'(lookup(0, others[i], STATUS_WALKED));
+    first = lookup(0, member_key, STATUS_WALKED);
+    first.hash = 16'hFFFF;
+    first.allowed.push_back(base + 20'(count - 1));
+    waiting.push_back(first);
+    wait_answered(waiting, 2000);
+    p = begin_packet("group resize", OP_GROUP);
+    void'(model.regroup(base, base, count + 1));
+    build(p, 0, 0, 0, base);
+    send_wait(p);
+    drain();
+    again = lookup(1, member_key, STATUS_WALKED);
+    again.hash = 16'hFFFF;
+    again.allowed.push_back(base + 20'(count));
+    drain();
+    note($sformatf("late fill of a group member: base %05h, key %010h answered %0d cycles after its acceptance, packet acknowledged at %0d",
+                   base, member_key, first.result_edge - first.accept_edge + 1, p.ack_edge));
+  endtask
+
   task automatic test_config();
     CfgPacket  p;
     write_t    w1;
@@ -1199,7 +1533,7 @@
     void'(lookup(1, c2, STATUS_WALKED));
     drain();
 
-    // group invalidate is accepted and covers nothing in the base revision
+    // a group invalidate covers a cached group leaf of its base
     v3 = active_vrfs[1];
     r3 = any_route(v3);
     p = begin_packet("group leaf", OP_PREFIX);
@@ -1219,6 +1553,8 @@
     model.put(scratch(1, 7));
     build(p, 0, 0, 0, 20'h5A5A5);
     send_wait(p);
+    void'(lookup(0, c3, STATUS_WALKED));
+    drain();
     void'(lookup(0, c3, STATUS_HIT));
     drain();
     read_back(trie_write(scratch_macro[1], scratch_node[1], 6, 0));
@@ -1227,6 +1563,9 @@
     send_wait(p);
     void'(lookup(1, c3, STATUS_HIT));
     drain();
+    group_invalidates();
+    late_group_fill();
+    phase = 40;
 
     // core reset in mid-packet: the rest of the packet must not be taken for a header. Every
     // data word reads as a WRITE header of one pair.
