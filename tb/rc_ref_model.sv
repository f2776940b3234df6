`timescale 1ns/1ps

package rc_ref_pkg;

  // CODES
  localparam bit [1:0] STATUS_HIT      = 2'b00;
  localparam bit [1:0] STATUS_WALKED   = 2'b01;
  localparam bit [1:0] STATUS_NO_ROUTE = 2'b10;

  localparam bit [1:0] KIND_EMPTY = 2'b00;
  localparam bit [1:0] KIND_LEAF  = 2'b01;
  localparam bit [1:0] KIND_CHILD = 2'b10;

  localparam bit [3:0] OP_WRITE  = 4'h0;
  localparam bit [3:0] OP_PREFIX = 4'h1;
  localparam bit [3:0] OP_GROUP  = 4'h2;
  localparam bit [3:0] OP_FLUSH  = 4'h3;
  localparam bit [3:0] OP_READ   = 4'h4;
  localparam bit [3:0] OP_NOP    = 4'h5;
  localparam bit [3:0] OP_NONE   = 4'hF;

  localparam bit [3:0] ACK_OK         = 4'd0;
  localparam bit [3:0] ACK_BAD_HEADER = 4'd1;
  localparam bit [3:0] ACK_TRUNCATED  = 4'd2;
  localparam bit [3:0] ACK_LONG       = 4'd3;
  localparam bit [3:0] ACK_RESYNC     = 4'd4;

  localparam int NODES = 128;
  localparam int HIT_BOUND = 10;

  typedef struct packed {
    bit        is_root;
    bit [1:0]  macro;
    bit [10:0] addr;
    bit [38:0] data;
  } write_t;

  // HASH AND PREFIXES
  function automatic bit [9:0] fold(input bit [39:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30];
  endfunction

  function automatic int bank_of(input bit [39:0] key);
    bit [9:0] f;
    f = fold(key);
    return int'(f[1:0]);
  endfunction

  function automatic int set_of(input bit [39:0] key);
    bit [9:0] f;
    f = fold(key);
    return int'(f[9:2]);
  endfunction

  // Rewrites key[9:0] so that the key lands in the given bank and set
  function automatic bit [39:0] steer(input bit [39:0] key, input int bank, input int set);
    bit [9:0] target;
    bit [9:0] rest;
    target = {set[7:0], bank[1:0]};
    rest = key[19:10] ^ key[29:20] ^ key[39:30];
    key[9:0] = target ^ rest;
    return key;
  endfunction

  function automatic bit [31:0] mask_of(input int len);
    if (len <= 0) return 32'h0;
    return 32'hFFFF_FFFF << (32 - len);
  endfunction

  // Whether the first len bits of a and b agree
  function automatic bit covers(input bit [31:0] a, input int len, input bit [31:0] b);
    return ((a ^ b) & mask_of(len)) == 32'h0;
  endfunction

  function automatic bit [3:0] nibble(input bit [31:0] dst, input int level);
    bit [31:0] shifted;
    shifted = dst >> (28 - 4 * level);
    return shifted[3:0];
  endfunction

  // WORDS
  function automatic bit [38:0] leaf_word(input bit [19:0] nexthop, input bit [11:0] leaf);
    return {KIND_LEAF, 5'b0, leaf, nexthop};
  endfunction

  function automatic bit [38:0] child_word(input int node);
    return {KIND_CHILD, 30'b0, node[6:0]};
  endfunction

  function automatic bit [38:0] root_word(input int node);
    return {31'b0, node[6:0], 1'b1};
  endfunction

  function automatic write_t trie_write(input int macro, input int node, input int nib, input bit [38:0] data);
    write_t w;
    w.is_root = 1'b0;
    w.macro = macro[1:0];
    w.addr = {node[6:0], nib[3:0]};
    w.data = data;
    return w;
  endfunction

  function automatic write_t root_write(input int vrf, input bit [38:0] data);
    write_t w;
    w.is_root = 1'b1;
    w.macro = 2'b00;
    w.addr = {3'b000, vrf[7:0]};
    w.data = data;
    return w;
  endfunction

  // PACKET WORDS
  function automatic bit [31:0] header_word(input bit [3:0] op, input int count);
    return {8'hC7, op, 4'h0, count[15:0]};
  endfunction

  function automatic bit [31:0] address_word(input write_t w);
    bit [1:0] target;
    target = w.is_root ? 2'b01 : 2'b00;
    return {target, w.macro, 1'b0, w.addr, 9'b0, w.data[38:32]};
  endfunction

  function automatic bit [31:0] ack_word(input bit [3:0] op, input bit [3:0] status, input bit [7:0] gen);
    return {8'h7C, op, status, 8'h00, gen};
  endfunction

  // RANDOM NUMBERS
  class Rng;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0) state = 64'h1;
      void'(next64());
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] v;
      v = next64();
      return v[63:32];
    endfunction

    function int below(input int n);
      bit [31:0] v;
      if (n <= 1) return 0;
      v = next32();
      return int'(v % n);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ROUTE TABLES
  class Route;
    bit [31:0] prefix;
    int        len;
    bit [19:0] nexthop;
    bit [11:0] leaf;

    function new(input bit [31:0] prefix_in, input int len_in, input bit [19:0] nexthop_in, input bit [11:0] leaf_in);
      prefix = prefix_in & mask_of(len_in);
      len = len_in;
      nexthop = nexthop_in;
      leaf = leaf_in;
    endfunction
  endclass

  class RouteSet;
    Route routes[$];

    function RouteSet copy();
      RouteSet other;
      other = new();
      other.routes = routes;
      return other;
    endfunction

    function int find(input bit [31:0] prefix, input int len);
      foreach (routes[i]) begin
        if (routes[i].len == len && routes[i].prefix == (prefix & mask_of(len))) return i;
      end
      return -1;
    endfunction

    function Route lpm(input bit [31:0] dst);
      Route best;
      best = null;
      foreach (routes[i]) begin
        if (covers(routes[i].prefix, routes[i].len, dst)) begin
          if (best == null || routes[i].len > best.len) best = routes[i];
        end
      end
      return best;
    endfunction
  endclass

  // One table state: the routes of every VRF, and whether the hand-built VRFs are reachable
  class Version;
    RouteSet vrf[256];
    bit      raw_on;

    function new();
      raw_on = 1'b0;
    endfunction

    function Version copy();
      Version other;
      other = new();
      other.vrf = vrf;
      other.raw_on = raw_on;
      return other;
    endfunction
  endclass

  // TRIE AND ROOT TABLE MODEL
  class RcModel;
    bit [38:0] trie[4][2048];
    bit        known[4][2048];
    bit [38:0] root[256];
    bit        raw[256];
    bit [38:0] raw_root[256];
    bit [38:0] kept_root[256];
    bit        dirty[256];
    int        free_nodes[4][$];
    int        limbo_macro[$];
    int        limbo_node[$];
    int        limbo_tag[$];
    int        tag;
    write_t    pending[$];
    Version    versions[$];
    bit [7:0]  gen;
    bit        out_of_nodes;

    function new();
      Version first;
      tag = 0;
      gen = 8'h00;
      out_of_nodes = 1'b0;
      for (int v = 0; v < 256; v++) begin
        root[v] = 39'h0;
        raw[v] = 1'b0;
        raw_root[v] = 39'h0;
        kept_root[v] = 39'h0;
        dirty[v] = 1'b0;
      end
      for (int m = 0; m < 4; m++) begin
        for (int a = 0; a < 2048; a++) known[m][a] = 1'b0;
      end
      first = new();
      versions.push_back(first);
      for (int m = 0; m < 4; m++) begin
        for (int n = 0; n < NODES; n++) free_nodes[m].push_back(n);
      end
    endfunction

    function Version newest();
      return versions[versions.size() - 1];
    endfunction

    function int newest_index();
      return versions.size() - 1;
    endfunction

    // NODE POOL
    function int alloc(input int macro);
      if (free_nodes[macro].size() == 0) begin
        out_of_nodes = 1'b1;
        return 0;
      end
      return free_nodes[macro].pop_front();
    endfunction

    function int free_count(input int macro);
      return free_nodes[macro].size();
    endfunction

    function int fewest_free();
      int least;
      least = NODES;
      for (int m = 0; m < 4; m++) begin
        if (free_nodes[m].size() < least) least = free_nodes[m].size();
      end
      return least;
    endfunction

    // Detached nodes wait for the acknowledgement of the packet that detached them, because
    // walks that started before it may still read them
    function void retire(input int macro, input int node);
      limbo_macro.push_back(macro);
      limbo_node.push_back(node);
      limbo_tag.push_back(tag);
    endfunction

    function void release_limbo(input int upto);
      int keep_macro[$];
      int keep_node[$];
      int keep_tag[$];
      foreach (limbo_tag[i]) begin
        if (limbo_tag[i] <= upto) begin
          free_nodes[limbo_macro[i]].push_back(limbo_node[i]);
        end else begin
          keep_macro.push_back(limbo_macro[i]);
          keep_node.push_back(limbo_node[i]);
          keep_tag.push_back(limbo_tag[i]);
        end
      end
      limbo_macro = keep_macro;
      limbo_node = keep_node;
      limbo_tag = keep_tag;
    endfunction

    // WRITES
    function void apply(input write_t w);
      if (w.is_root) begin
        root[w.addr[7:0]] = w.data;
      end else begin
        trie[w.macro][w.addr] = w.data;
        known[w.macro][w.addr] = 1'b1;
      end
    endfunction

    function void put(input write_t w);
      apply(w);
      pending.push_back(w);
    endfunction

    function void take(ref write_t out[$]);
      out = pending;
      pending.delete();
    endfunction

    function void forget(input write_t w);
      if (!w.is_root) known[w.macro][w.addr] = 1'b0;
    endfunction

    // TRIE BUILDER
    function bit needs_child(input RouteSet rs, input int level, input bit [31:0] range);
      int span;
      span = 4 * (level + 1);
      if (level >= 7 || rs == null) return 1'b0;
      foreach (rs.routes[i]) begin
        if (rs.routes[i].len > span && covers(range, span, rs.routes[i].prefix)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [38:0] leaf_for(input RouteSet rs, input int level, input bit [31:0] range);
      int span;
      Route best;
      span = 4 * (level + 1);
      best = null;
      if (rs == null) return 39'h0;
      foreach (rs.routes[i]) begin
        if (rs.routes[i].len <= span && covers(rs.routes[i].prefix, rs.routes[i].len, range)) begin
          if (best == null || rs.routes[i].len > best.len) best = rs.routes[i];
        end
      end
      if (best == null) return 39'h0;
      return leaf_word(best.nexthop, best.leaf);
    endfunction

    // Fills a fresh node and every node below it, level by level
    function void fill(input int vrf, input RouteSet rs, input int macro, input int node, input int level, input bit [31:0] path);
      int        work_macro[$];
      int        work_node[$];
      int        work_level[$];
      bit [31:0] work_path[$];
      work_macro.push_back(macro);
      work_node.push_back(node);
      work_level.push_back(level);
      work_path.push_back(path);
      while (work_macro.size() > 0) begin
        int        m;
        int        n;
        int        l;
        bit [31:0] p;
        m = work_macro.pop_front();
        n = work_node.pop_front();
        l = work_level.pop_front();
        p = work_path.pop_front();
        for (int nib = 0; nib < 16; nib++) begin
          bit [31:0] range;
          bit [38:0] entry;
          range = p | (32'(nib) << (28 - 4 * l));
          if (needs_child(rs, l, range)) begin
            int child_macro;
            int child;
            child_macro = (l + 1 + vrf) % 4;
            child = alloc(child_macro);
            work_macro.push_back(child_macro);
            work_node.push_back(child);
            work_level.push_back(l + 1);
            work_path.push_back(range);
            entry = child_word(child);
          end else begin
            entry = leaf_for(rs, l, range);
          end
          put(trie_write(m, n, nib, entry));
        end
      end
    endfunction

    function bit [38:0] entry_for(input int vrf, input RouteSet rs, input int level, input bit [31:0] range);
      int child_macro;
      int child;
      if (!needs_child(rs, level, range)) return leaf_for(rs, level, range);
      child_macro = (level + 1 + vrf) % 4;
      child = alloc(child_macro);
      fill(vrf, rs, child_macro, child, level + 1, range);
      return child_word(child);
    endfunction

    // Writes a whole trie for one VRF and returns its root entry (not yet written)
    function bit [38:0] build_vrf(input int vrf, input RouteSet rs);
      int macro;
      int node;
      if (rs == null || rs.routes.size() == 0) return 39'h0;
      macro = vrf % 4;
      node = alloc(macro);
      fill(vrf, rs, macro, node, 0, 32'h0);
      return root_word(node);
    endfunction

    function void retire_tree(input int vrf, input int macro, input int node, input int level);
      int work_macro[$];
      int work_node[$];
      int work_level[$];
      work_macro.push_back(macro);
      work_node.push_back(node);
      work_level.push_back(level);
      while (work_macro.size() > 0) begin
        int m;
        int n;
        int l;
        m = work_macro.pop_front();
        n = work_node.pop_front();
        l = work_level.pop_front();
        retire(m, n);
        for (int nib = 0; nib < 16; nib++) begin
          bit [38:0] e;
          e = trie[m][{n[6:0], nib[3:0]}];
          if (e[38:37] == KIND_CHILD && l < 7) begin
            work_macro.push_back((l + 1 + vrf) % 4);
            work_node.push_back(int'(e[6:0]));
            work_level.push_back(l + 1);
          end
        end
      end
    endfunction

    // Rewrites the trie of one VRF under prefix/len to match the newest version. New nodes are
    // written first; only entries of the deepest node holding the whole prefix change in place,
    // so every walk sees either the old or the new route of its key
    function void retrie(input int vrf, input bit [31:0] prefix, input int len);
      RouteSet   rs;
      bit [38:0] r;
      int        level;
      int        node;
      int        macro;
      bit [31:0] path;
      int        fixed;
      bit [3:0]  own;
      bit [38:0] fresh[16];
      bit [38:0] old[16];
      bit        touched[16];
      rs = newest().vrf[vrf];
      r = root[vrf];
      if (!r[0]) begin
        if (rs != null) put(root_write(vrf, build_vrf(vrf, rs)));
        return;
      end
      if (rs == null) begin
        put(root_write(vrf, 39'h0));
        retire_tree(vrf, vrf % 4, int'(r[7:1]), 0);
        return;
      end
      level = 0;
      node = int'(r[7:1]);
      macro = vrf % 4;
      path = 32'h0;
      while (level < 7 && len >= 4 * (level + 1)) begin
        bit [3:0]  nib;
        bit [38:0] e;
        nib = nibble(prefix, level);
        e = trie[macro][{node[6:0], nib}];
        if (e[38:37] != KIND_CHILD) break;
        path = path | (32'(nib) << (28 - 4 * level));
        node = int'(e[6:0]);
        level = level + 1;
        macro = (level + vrf) % 4;
      end
      fixed = len - 4 * level;
      own = nibble(prefix, level);
      for (int nib = 0; nib < 16; nib++) begin
        bit [3:0] n4;
        n4 = nib[3:0];
        if (fixed >= 4) touched[nib] = (n4 == own);
        else if (fixed <= 0) touched[nib] = 1'b1;
        else touched[nib] = ((n4 >> (4 - fixed)) == (own >> (4 - fixed)));
      end
      for (int nib = 0; nib < 16; nib++) begin
        if (touched[nib]) begin
          old[nib] = trie[macro][{node[6:0], nib[3:0]}];
          fresh[nib] = entry_for(vrf, rs, level, path | (32'(nib) << (28 - 4 * level)));
        end
      end
      for (int nib = 0; nib < 16; nib++) begin
        if (touched[nib]) begin
          if (old[nib][38:37] == KIND_CHILD && level < 7) begin
            retire_tree(vrf, (level + 1 + vrf) % 4, int'(old[nib][6:0]), level + 1);
          end
          if (fresh[nib] != old[nib]) put(trie_write(macro, node, nib, fresh[nib]));
        end
      end
    endfunction

    // ROUTE CHANGES
    // Sets or removes one route in a new version, with the trie writes that make it so
    function void change(input int vrf, input bit [31:0] prefix, input int len, input bit remove, input bit [19:0] nexthop, input bit [11:0] leaf);
      Version  next;
      RouteSet rs;
      int      at;
      next = newest().copy();
      if (next.vrf[vrf] == null) rs = new();
      else rs = next.vrf[vrf].copy();
      at = rs.find(prefix, len);
      if (remove) begin
        if (at >= 0) rs.routes.delete(at);
      end else begin
        Route fresh;
        fresh = new(prefix, len, nexthop, leaf);
        if (at >= 0) rs.routes[at] = fresh;
        else rs.routes.push_back(fresh);
      end
      next.vrf[vrf] = (rs.routes.size() > 0) ? rs : null;
      versions.push_back(next);
      retrie(vrf, prefix, len);
    endfunction

    // Replaces the whole table of one VRF; a prefix of length 0 covers it
    function void set_vrf(input int vrf, input RouteSet rs);
      Version    next;
      bit [38:0] r;
      next = newest().copy();
      next.vrf[vrf] = (rs != null && rs.routes.size() > 0) ? rs : null;
      versions.push_back(next);
      r = root[vrf];
      put(root_write(vrf, build_vrf(vrf, next.vrf[vrf])));
      if (r[0]) retire_tree(vrf, vrf % 4, int'(r[7:1]), 0);
    endfunction

    // HAND-BUILT VRF
    // A chain of eight nodes along chain_dst, with every kind of word elsewhere, including the
    // unused kind 2'b11 and a CHILD at level 7, which both read as EMPTY
    function void add_raw(input int vrf, input bit [31:0] chain_dst, input Rng rng);
      int        nodes[8];
      Version    next;
      for (int l = 0; l < 8; l++) nodes[l] = alloc((l + vrf) % 4);
      for (int l = 0; l < 8; l++) begin
        for (int nib = 0; nib < 16; nib++) begin
          bit [38:0] e;
          bit [38:0] junk;
          junk = {rng.next32(), rng.next32()};
          if (l < 7 && nib == int'(nibble(chain_dst, l))) begin
            e = child_word(nodes[l + 1]);
          end else begin
            case (rng.below(5))
              0: e = 39'h0;
              1: e = {2'b11, junk[36:0]};
              2: e = {2'b00, junk[36:0]};
              3: e = (l == 7) ? {KIND_CHILD, 30'b0, junk[6:0]} : leaf_word(junk[19:0], junk[31:20]);
              default: e = leaf_word(junk[19:0], junk[31:20]);
            endcase
          end
          put(trie_write((l + vrf) % 4, nodes[l], nib, e));
        end
      end
      raw[vrf] = 1'b1;
      raw_root[vrf] = root_word(nodes[0]);
      put(root_write(vrf, raw_root[vrf]));
      next = newest().copy();
      next.raw_on = 1'b1;
      versions.push_back(next);
    endfunction

    // ANSWERS
    function bit [20:0] walk_from(input bit [38:0] r, input bit [39:0] key);
      int        node;
      bit [7:0]  vrf;
      vrf = key[39:32];
      if (!r[0]) return 21'h0;
      node = int'(r[7:1]);
      for (int level = 0; level < 8; level++) begin
        bit [38:0] e;
        e = trie[(level + vrf) % 4][{node[6:0], nibble(key[31:0], level)}];
        if (e[38:37] == KIND_LEAF) return {1'b1, e[19:0]};
        if (e[38:37] != KIND_CHILD || level == 7) return 21'h0;
        node = int'(e[6:0]);
      end
      return 21'h0;
    endfunction

    // {found, next hop} of a key in one table state
    function bit [20:0] answer(input int ver, input bit [39:0] key);
      bit [7:0] vrf;
      RouteSet  rs;
      Route     best;
      vrf = key[39:32];
      if (raw[vrf]) return versions[ver].raw_on ? walk_from(raw_root[vrf], key) : 21'h0;
      rs = versions[ver].vrf[vrf];
      if (rs == null) return 21'h0;
      best = rs.lpm(key[31:0]);
      if (best == null) return 21'h0;
      return {1'b1, best.nexthop};
    endfunction

    // The model's own trie against its newest table
    function bit consistent(input bit [39:0] key);
      if (raw[key[39:32]]) return 1'b1;
      return walk_from(root[key[39:32]], key) == answer(newest_index(), key);
    endfunction

    // RESET
    // The root table is swept and every unacknowledged packet may be lost, so the VRFs that
    // they named are rebuilt in fresh nodes and the others keep their tries
    function void core_reset(input bit lost[256]);
      bit used[4][NODES];
      Version empty;
      for (int m = 0; m < 4; m++) begin
        for (int n = 0; n < NODES; n++) used[m][n] = 1'b0;
      end
      for (int v = 0; v < 256; v++) begin
        dirty[v] = lost[v];
        kept_root[v] = (raw[v] || lost[v]) ? 39'h0 : root[v];
      end
      for (int v = 0; v < 256; v++) begin
        bit [38:0] r;
        r = raw[v] ? raw_root[v] : kept_root[v];
        if (r[0]) begin
          int work_macro[$];
          int work_node[$];
          int work_level[$];
          work_macro.push_back(v % 4);
          work_node.push_back(int'(r[7:1]));
          work_level.push_back(0);
          while (work_macro.size() > 0) begin
            int m;
            int n;
            int l;
            m = work_macro.pop_front();
            n = work_node.pop_front();
            l = work_level.pop_front();
            used[m][n] = 1'b1;
            for (int nib = 0; nib < 16; nib++) begin
              bit [38:0] e;
              e = trie[m][{n[6:0], nib[3:0]}];
              if (e[38:37] == KIND_CHILD && l < 7) begin
                work_macro.push_back((l + 1 + v) % 4);
                work_node.push_back(int'(e[6:0]));
                work_level.push_back(l + 1);
              end
            end
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        free_nodes[m].delete();
        for (int n = 0; n < NODES; n++) begin
          if (!used[m][n]) free_nodes[m].push_back(n);
        end
      end
      limbo_macro.delete();
      limbo_node.delete();
      limbo_tag.delete();
      for (int v = 0; v < 256; v++) root[v] = 39'h0;
      gen = 8'h00;
      empty = new();
      versions.push_back(empty);
    endfunction

    // Writes that bring back the table of version before after a reset
    function void recover(input int earlier);
      Version next;
      next = versions[earlier].copy();
      next.raw_on = 1'b0;
      for (int v = 0; v < 256; v++) begin
        if (raw[v]) begin
          next.raw_on = 1'b1;
          put(root_write(v, raw_root[v]));
        end else if (next.vrf[v] != null) begin
          if (!dirty[v] && kept_root[v][0]) put(root_write(v, kept_root[v]));
          else put(root_write(v, build_vrf(v, next.vrf[v])));
        end
        dirty[v] = 1'b0;
      end
      versions.push_back(next);
    endfunction
  endclass

  // CONFIGURATION PACKETS
  class CfgPacket;
    string     name;
    bit [3:0]  op;
    bit [31:0] words[$];
    int        last_at;
    bit [31:0] ack[$];
    int        first_version;
    int        last_version;
    int        id;
    bit        gappy;
    bit        lost_vrf[256];
    write_t    writes[$];
    int        sent;
    int        hold_at;                  // a word not sent until the test clears this
    bit        started;
    bit        acked;
    bit        ack_done;
    longint    header_edge;
    longint    last_edge;
    longint    ack_edge;

    function new(input string name_in);
      name = name_in;
      op = 4'h0;
      first_version = -1;
      last_version = -1;
      last_at = -1;
      id = 0;
      gappy = 1'b0;
      sent = 0;
      hold_at = -1;
      started = 1'b0;
      acked = 1'b0;
      ack_done = 1'b0;
      header_edge = 0;
      last_edge = 0;
      ack_edge = 0;
      for (int v = 0; v < 256; v++) lost_vrf[v] = 1'b0;
    endfunction

    function void add_pairs(input write_t list[$]);
      foreach (list[i]) begin
        words.push_back(address_word(list[i]));
        words.push_back(list[i].data[31:0]);
        writes.push_back(list[i]);
      end
    endfunction

    function void finish();
      if (last_at < 0) last_at = words.size() - 1;
    endfunction
  endclass

  // LOOKUPS
  class LookupRec;
    int        port;
    bit [15:0] tag;
    bit [39:0] key;
    bit [15:0] hash;
    int        phase;
    longint    accept_edge;
    int        floor;
    int        expect_status;
    bit        bounded;
    int        queue_wait;    // cycles behind other lookups at its bank, by the bench's count
    int        deadline;
    bit [19:0] allowed[$];    // next hops accepted in place of the table states, when not empty
    bit [1:0]  status;
    bit [19:0] nexthop;
    longint    result_edge;
    bit        answered;

    function new();
      port = 0;
      tag = 16'h0;
      key = 40'h0;
      hash = 16'h0;
      phase = 0;
      accept_edge = -1;
      floor = 0;
      expect_status = -1;
      bounded = 1'b0;
      queue_wait = 0;
      deadline = 0;
      status = 2'b00;
      nexthop = 20'h0;
      result_edge = 0;
      answered = 1'b0;
    endfunction
  endclass

  class Stats;
    int     count;
    int     by_status[4];
    longint total;
    int     least;
    int     most;
    int     histogram[64];
    longint first_walk;
    longint last_walk;
    int     walks;
    longint accepts[$];

    function new();
      count = 0;
      total = 0;
      least = 1 << 30;
      most = 0;
      first_walk = -1;
      last_walk = 0;
      walks = 0;
      for (int i = 0; i < 4; i++) by_status[i] = 0;
      for (int i = 0; i < 64; i++) histogram[i] = 0;
    endfunction

    function void add(input int latency, input bit [1:0] status, input longint when);
      count++;
      by_status[status]++;
      total += latency;
      if (latency < least) least = latency;
      if (latency > most) most = latency;
      histogram[(latency > 63) ? 63 : latency]++;
      if (status != STATUS_HIT) begin
        if (first_walk < 0) first_walk = when;
        last_walk = when;
        walks++;
      end
    endfunction

    function int accepted_between(input longint from, input longint upto);
      int n;
      n = 0;
      foreach (accepts[i]) begin
        if (accepts[i] >= from && accepts[i] < upto) n++;
      end
      return n;
    endfunction

    function real mean();
      return (count > 0) ? real'(total) / real'(count) : 0.0;
    endfunction

    function real walk_rate();
      if (walks < 2 || last_walk == first_walk) return 0.0;
      return real'(walks - 1) / real'(last_walk - first_walk);
    endfunction
  endclass

  // SCOREBOARD
  // Every lookup is answered exactly once, by the answer of some table state from the newest one
  // acknowledged before its acceptance to the newest one visible at its result
  class Scoreboard;
    RcModel   model;
    LookupRec pend[int];
    longint   dropped[int];
    Stats     stats[32];
    int       errors;
    int       answered;
    int       lost_after_reset;

    function new(input RcModel model_in);
      model = model_in;
      errors = 0;
      answered = 0;
      lost_after_reset = 0;
      for (int i = 0; i < 32; i++) stats[i] = new();
    endfunction

    function void error(input longint when, input string text);
      errors++;
      $display("ERROR cycle %0d: %s", when, text);
    endfunction

    function bit busy(input int port, input bit [15:0] tag);
      int k;
      k = port * 65536 + int'(tag);
      return pend.exists(k) || dropped.exists(k);
    endfunction

    function void accept(input LookupRec rec, input longint when, input int floor);
      rec.accept_edge = when;
      rec.floor = floor;
      pend[rec.port * 65536 + int'(rec.tag)] = rec;
      stats[rec.phase].accepts.push_back(when);
    endfunction

    function string show_answers(input LookupRec rec, input int newest);
      string s;
      s = "";
      for (int v = rec.floor; v <= newest; v++) begin
        bit [20:0] a;
        a = model.answer(v, rec.key);
        s = {s, $sformatf(" v%0d:%s", v, a[20] ? $sformatf("%05h", a[19:0]) : "none")};
      end
      return s;
    endfunction

    function void result(input int port, input int lane, input bit [15:0] tag, input bit [1:0] status,
                         input bit [19:0] nexthop, input longint when, input int newest);
      int       k;
      LookupRec rec;
      bit       ok;
      int       latency;
      k = port * 65536 + int'(tag);
      if (!pend.exists(k)) begin
        if (dropped.exists(k)) begin
          lost_after_reset++;
          error(when, $sformatf("port %0d lane %0d: result for tag %04h, a lookup accepted before the last reset", port, lane, tag));
        end else begin
          error(when, $sformatf("port %0d lane %0d: result for tag %04h, which no outstanding lookup has", port, lane, tag));
        end
        return;
      end
      rec = pend[k];
      pend.delete(k);
      rec.answered = 1'b1;
      rec.status = status;
      rec.nexthop = nexthop;
      rec.result_edge = when;
      // The result is valid in the cycle that the loading edge opens, and the accepting edge closes
      // the cycle of acceptance, so an output register loaded 7 edges after acceptance is latency 8
      latency = int'(when - rec.accept_edge) + 1;
      answered++;
      ok = 1'b0;
      if (status == 2'b11) begin
        error(when, $sformatf("port %0d tag %04h: status 2'b11", port, tag));
        return;
      end
      if (rec.allowed.size() > 0) begin
        foreach (rec.allowed[i]) ok |= (status != STATUS_NO_ROUTE && nexthop == rec.allowed[i]);
      end else begin
        for (int v = rec.floor; v <= newest && !ok; v++) begin
          bit [20:0] a;
          a = model.answer(v, rec.key);
          if (status == STATUS_NO_ROUTE) ok = !a[20] && nexthop == 20'h0;
          else ok = a[20] && a[19:0] == nexthop;
        end
      end
      if (!ok && rec.allowed.size() > 0) begin
        string hops;
        hops = "";
        foreach (rec.allowed[i]) hops = {hops, $sformatf(" %05h", rec.allowed[i])};
        error(when, $sformatf("port %0d tag %04h key %010h (bank %0d set %0d) accepted at %0d: status %0d next hop %05h, allowed%s",
                              port, tag, rec.key, bank_of(rec.key), set_of(rec.key), rec.accept_edge, status, nexthop, hops));
      end else if (!ok) begin
        error(when, $sformatf("port %0d tag %04h key %010h (bank %0d set %0d) accepted at %0d: status %0d next hop %05h, allowed states%s",
                              port, tag, rec.key, bank_of(rec.key), set_of(rec.key), rec.accept_edge, status, nexthop,
                              show_answers(rec, newest)));
      end
      if (rec.expect_status >= 0 && int'(status) != rec.expect_status) begin
        error(when, $sformatf("port %0d tag %04h key %010h accepted at %0d: status %0d, expected %0d",
                              port, tag, rec.key, rec.accept_edge, status, rec.expect_status));
      end
      if (rec.bounded && status == STATUS_HIT && latency > HIT_BOUND) begin
        error(when, $sformatf("port %0d tag %04h key %010h: uncontended hit took %0d cycles", port, tag, rec.key, latency));
      end
      if (rec.deadline > 0 && latency > rec.deadline) begin
        error(when, $sformatf("port %0d tag %04h key %010h: answered after %0d cycles, bound %0d", port, tag, rec.key, latency, rec.deadline));
      end
      stats[rec.phase].add(latency, status, when);
    endfunction

    // Lookups still in flight at a reset are dropped by it and must never be answered
    function void drop_all(input longint when);
      foreach (pend[k]) dropped[k] = when;
      pend.delete();
    endfunction

    function void expire(input longint when);
      int gone[$];
      foreach (dropped[k]) begin
        if (when - dropped[k] > 4000) gone.push_back(k);
      end
      foreach (gone[i]) dropped.delete(gone[i]);
    endfunction

    function int oldest(input longint when);
      int age;
      age = 0;
      foreach (pend[k]) begin
        if (int'(when - pend[k].accept_edge) > age) age = int'(when - pend[k].accept_edge);
      end
      return age;
    endfunction
  endclass

endpackage
