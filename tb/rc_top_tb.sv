`timescale 1ns/1ps

module rc_top_tb;
  import rc_ref_pkg::*;

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    period_ns;
  real    low_ns;                    // from a falling to the next rising core_clk edge
  real    high_ns;
  real    first_rise_ns;
  real    pb_first_rise_ns;
  longint cycle_limit = 0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic pb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pb_rst_n = 1'b1;

  // The resets fall just after time zero. Held low from time zero, they give the
  // synchronizers no edge, and gate-level flops that power up set keep their state
  // until the first clock edge.
  initial begin
    #0.01;
    core_rst_n = 1'b0;
    pb_rst_n = 1'b0;
  end

  // DESIGN PORTS
  logic [1:0]        lu_valid = 2'b00;
  logic [1:0]        lu_ready;
  logic [1:0][39:0]  lu_key;
  logic [1:0][15:0]  lu_hash;
  logic [1:0][15:0]  lu_tag;
  logic [3:0]        rsp_valid;       // index 2 * port + lane
  logic [3:0][15:0]  rsp_tag;
  logic [3:0][1:0]   rsp_status;
  logic [3:0][19:0]  rsp_nexthop;
  logic              cfg_in_valid = 1'b0;
  logic              cfg_in_last;
  logic [31:0]       cfg_in_data;
  logic              cfg_in_ready;
  logic              cfg_out_valid;
  logic              cfg_out_last;
  logic [31:0]       cfg_out_data;
  logic              cfg_out_ready = 1'b1;
  logic [511:0]      pbw_in_data;
  logic [39:0]       pbw_in_side;
  logic [511:0]      pbw_out_data;
  logic [39:0]       pbw_out_side;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [17:0]       scan_in = 18'h0;
  logic [17:0]       scan_out;

  rc_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pb_clk           (pb_clk),
    .pb_rst_n         (pb_rst_n),
    .lu0_req_valid    (lu_valid[0]),
    .lu0_req_ready    (lu_ready[0]),
    .lu0_req_key      (lu_key[0]),
    .lu0_req_hash     (lu_hash[0]),
    .lu0_req_tag      (lu_tag[0]),
    .lu1_req_valid    (lu_valid[1]),
    .lu1_req_ready    (lu_ready[1]),
    .lu1_req_key      (lu_key[1]),
    .lu1_req_hash     (lu_hash[1]),
    .lu1_req_tag      (lu_tag[1]),
    .lu0_rsp0_valid   (rsp_valid[0]),
    .lu0_rsp0_tag     (rsp_tag[0]),
    .lu0_rsp0_status  (rsp_status[0]),
    .lu0_rsp0_nexthop (rsp_nexthop[0]),
    .lu0_rsp1_valid   (rsp_valid[1]),
    .lu0_rsp1_tag     (rsp_tag[1]),
    .lu0_rsp1_status  (rsp_status[1]),
    .lu0_rsp1_nexthop (rsp_nexthop[1]),
    .lu1_rsp0_valid   (rsp_valid[2]),
    .lu1_rsp0_tag     (rsp_tag[2]),
    .lu1_rsp0_status  (rsp_status[2]),
    .lu1_rsp0_nexthop (rsp_nexthop[2]),
    .lu1_rsp1_valid   (rsp_valid[3]),
    .lu1_rsp1_tag     (rsp_tag[3]),
    .lu1_rsp1_status  (rsp_status[3]),
    .lu1_rsp1_nexthop (rsp_nexthop[3]),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_last      (cfg_in_last),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_last     (cfg_out_last),
    .pbw_in_data      (pbw_in_data),
    .pbw_in_side      (pbw_in_side),
    .pbw_out_data     (pbw_out_data),
    .pbw_out_side     (pbw_out_side),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  Rng        rng;
  Rng        pb_rng;
  RcModel    model;
  Scoreboard board;

  longint    cycle = 0;              // rising core_clk edges so far
  int        errors = 0;
  int        phase = 0;
  int        acked_version = 0;      // newest state acknowledged on cfg_out
  int        visible_version = 0;    // newest state whose packet has started
  int        packet_count = 0;
  bit        finishing = 0;

  // lookup ports
  LookupRec  port_queue[2][$];
  bit        presenting[2] = '{default: 0};
  int        gap_percent[2] = '{default: 0};
  bit [15:0] next_tag[2] = '{default: 0};
  bit        tag_queued[int];
  longint    bank_free_at[4] = '{default: 0};
  int        contended_bounded = 0;

  // configuration stream
  CfgPacket  cfg_queue[$];
  CfgPacket  ack_queue[$];
  int        ack_pos = 0;
  bit        cfg_presenting = 0;
  int        cfg_gap_percent = 0;
  int        out_ready_percent = 0;
  bit        out_waiting = 0;
  bit [31:0] out_waiting_data = 0;
  bit        out_waiting_last = 0;

  // core reset observation
  bit        reset_check = 0;
  bit        reset_seen = 0;
  bit        release_seen = 0;
  longint    reset_edge = 0;
  longint    release_edge = 0;
  bit [1:0]  drive_valid = 0;
  bit [1:0]  drive_ready = 0;
  longint    drive_cycle = 0;
  bit [2:0]  ready_seen = 0;
  bit        rise_next = 0;
  bit [1:0]  valid_at_reset = 0;
  bit [1:0]  taken_at_reset = 0;
  int        core_resets = 0;
  int        restore_version = 0;

  // key pools
  int        active_vrfs[$];
  int        raw_vrf = 0;
  bit [31:0] raw_chain = 0;
  int        deep_vrf[$];
  bit [31:0] deep_block[$];
  bit        used_key[bit [39:0]];
  bit [39:0] warm[4][$];
  int        scratch_macro[2] = '{default: 0};
  int        scratch_node[2] = '{default: 0};

  // pass-through model
  bit          pass_meta = 0;
  bit          pass_sync = 0;
  bit          pass_rst_a = 0;
  bit [39:0]   pass_side1 = 0;
  bit [39:0]   pass_side2 = 0;
  bit [511:0]  pass_data1 = 0;
  bit [511:0]  pass_data2 = 0;
  bit          pb_check_on = 0;
  int          pb_force_words = 0;
  int          pb_after_release = 0;
  bit          pb_counting = 0;
  int          pb_words_in = 0;
  int          pb_words_out = 0;
  int          pb_words_dropped = 0;
  int          pb_edge_word[4] = '{default: 0};  // edges 1 and 3 after a release: 1 word dropped, 2 word passed
  int          pb_resets = 0;

  // MESSAGES
  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + board.errors;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    low_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    high_ns = period_ns - low_ns;
    first_rise_ns = low_ns;
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    pb_rng = new(64'(seed) * 64'd104729 + 64'd3);
    model = new();
    board = new(model);
    pb_first_rise_ns = 0.05 + 0.001 * $itor(rng.below(900));
    fork
      forever begin
        #(low_ns) core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
      begin
        #(pb_first_rise_ns);
        forever begin
          pb_clk = 1'b1;
          #0.5;
          pb_clk = 1'b0;
          #0.5;
        end
      end
    join_none
  end

  // EDGE COUNT AND RESET EDGES
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n && !reset_seen) begin
      reset_seen = 1'b1;
      reset_edge = cycle;
      if (drive_cycle == cycle - 1) begin
        valid_at_reset = drive_valid;
        taken_at_reset = drive_valid & drive_ready;
      end
    end
    if (core_rst_n && reset_seen && !release_seen) begin
      release_seen = 1'b1;
      release_edge = cycle;
    end
  end

  // MONITOR
  // Runs at the falling edge, so every output holds the value set by the last rising edge
  always @(negedge core_clk) begin
    if (board != null && cycle >= 3) begin
      for (int i = 0; i < 4; i++) begin
        if (rsp_valid[i] === 1'b1) begin
          board.result(i / 2, i % 2, rsp_tag[i], rsp_status[i], rsp_nexthop[i], cycle, visible_version);
        end else if (rsp_valid[i] !== 1'b0) begin
          fail($sformatf("port %0d lane %0d: result valid is unknown", i / 2, i % 2));
        end
      end
      check_reset_window();
      if (cycle % 256 == 0) begin
        int age;
        age = board.oldest(cycle);
        if (age > 6000) fail($sformatf("a lookup has waited %0d cycles for its result", age));
        board.expire(cycle);
      end
      if (cycle > cycle_limit && cycle_limit > 0 && !finishing) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
        stop_now();
      end
      if (total_errors() > 40 && !finishing) begin
        $display("too many errors");
        stop_now();
      end
    end
  end

  function automatic void check_reset_window();
    if (reset_check && reset_seen) begin
      if (cycle >= reset_edge + 1 && (!release_seen || cycle <= release_edge + 255)) begin
        if (lu_ready !== 2'b00 || cfg_in_ready !== 1'b0) begin
          fail($sformatf("ready high during reset or sweep (lookup %b, configuration %b); reset edge %0d, release edge %0d",
                         lu_ready, cfg_in_ready, reset_edge, release_seen ? release_edge : -1));
        end
      end
      if (cycle >= reset_edge + 2 && (!release_seen || cycle <= release_edge + 255)) begin
        if (rsp_valid !== 4'b0000 || cfg_out_valid !== 1'b0) begin
          fail($sformatf("output valid during reset or sweep (results %b, acknowledgement %b)", rsp_valid, cfg_out_valid));
        end
      end
      // Queued lookups may hold a ready low again at once, so each ready need only have risen
      if (release_seen && cycle > release_edge + 255) begin
        ready_seen = ready_seen | {cfg_in_ready === 1'b1, lu_ready[1] === 1'b1, lu_ready[0] === 1'b1};
      end
      if (release_seen && cycle == release_edge + 400) begin
        if (ready_seen != 3'b111) begin
          fail($sformatf("readies did not all rise within 400 cycles of the reset release (seen %b: configuration, port 1, port 0)", ready_seen));
        end
        reset_check = 1'b0;
      end
    end
  endfunction

  // DRIVERS
  // Drive 2 ps after the falling edge, after the monitor and the test sequence
  always @(negedge core_clk) begin
    #0.002;
    if (board != null && cycle >= 3) begin
      drive_lookups();
      drive_cfg_in();
      drive_cfg_out();
    end
  end

  // Counts the cycles a lookup will queue at its bank behind others, by the specification's
  // definition of an uncontended hit
  function automatic int bank_queue_delay(input bit [39:0] key, input longint when);
    int     b;
    longint arrive;
    longint start;
    b = bank_of(key);
    arrive = when + 2;
    start = (bank_free_at[b] > arrive) ? bank_free_at[b] : arrive;
    bank_free_at[b] = start + 1;
    return int'(start - arrive);
  endfunction

  function automatic void drive_lookups();
    bit [1:0] taken;
    taken = 2'b00;
    for (int p = 0; p < 2; p++) begin
      if (port_queue[p].size() > 0 && (presenting[p] || !rng.chance(gap_percent[p]))) begin
        LookupRec rec;
        rec = port_queue[p][0];
        presenting[p] = 1'b1;
        lu_valid[p] = 1'b1;
        lu_key[p] = rec.key;
        lu_hash[p] = rec.hash;
        lu_tag[p] = rec.tag;
        if (lu_ready[p] === 1'b1) taken[p] = 1'b1;
      end else begin
        presenting[p] = 1'b0;
        lu_valid[p] = 1'b0;
        lu_key[p] = {rng.next32(), rng.next32()};
        lu_hash[p] = rng.next32();
        lu_tag[p] = rng.next32();
      end
    end
    drive_valid = lu_valid;
    drive_ready = {lu_ready[1] === 1'b1, lu_ready[0] === 1'b1};
    drive_cycle = cycle;
    for (int p = 0; p < 2; p++) begin
      if (taken[p]) begin
        LookupRec rec;
        rec = port_queue[p].pop_front();
        presenting[p] = 1'b0;
        tag_queued.delete(p * 65536 + int'(rec.tag));
        rec.queue_wait = bank_queue_delay(rec.key, cycle + 1);
        if (rec.queue_wait > 0 && rec.bounded) begin
          rec.bounded = 1'b0;
          contended_bounded++;
        end
        board.accept(rec, cycle + 1, acked_version);
      end
    end
  endfunction

  function automatic void drive_cfg_in();
    if (cfg_queue.size() > 0 && cfg_queue[0].sent != cfg_queue[0].hold_at &&
        (cfg_presenting || !rng.chance(cfg_gap_percent))) begin
      CfgPacket p;
      p = cfg_queue[0];
      cfg_presenting = 1'b1;
      cfg_in_valid = 1'b1;
      cfg_in_data = p.words[p.sent];
      cfg_in_last = (p.sent == p.last_at);
      if (cfg_in_ready === 1'b1) begin
        cfg_presenting = 1'b0;
        if (p.sent == 0) begin
          p.started = 1'b1;
          p.header_edge = cycle + 1;
          ack_queue.push_back(p);
          if (p.last_version > visible_version) visible_version = p.last_version;
        end
        p.sent++;
        if (p.sent == p.words.size()) begin
          p.last_edge = cycle + 1;
          void'(cfg_queue.pop_front());
        end
      end
    end else begin
      cfg_presenting = 1'b0;
      cfg_in_valid = 1'b0;
      cfg_in_data = rng.next32();
      cfg_in_last = rng.chance(50);
    end
  endfunction

  function automatic void drive_cfg_out();
    if (out_waiting) begin
      if (cfg_out_valid !== 1'b1 || cfg_out_data !== out_waiting_data || cfg_out_last !== out_waiting_last) begin
        fail($sformatf("cfg_out changed while waiting for ready: %h last %b, then valid %b %h last %b",
                       out_waiting_data, out_waiting_last, cfg_out_valid, cfg_out_data, cfg_out_last));
      end
    end
    out_waiting = 1'b0;
    cfg_out_ready = rng.chance(out_ready_percent);
    if (cfg_out_valid === 1'b1) begin
      if (cfg_out_ready) begin
        take_ack_word(cfg_out_data, cfg_out_last, cycle + 1);
      end else begin
        out_waiting = 1'b1;
        out_waiting_data = cfg_out_data;
        out_waiting_last = cfg_out_last;
      end
    end else if (cfg_out_valid !== 1'b0) begin
      fail("cfg_out_valid is unknown");
    end
  endfunction

  function automatic void take_ack_word(input bit [31:0] data, input bit last, input longint when);
    CfgPacket p;
    bit [31:0] expected;
    bit        expected_last;
    if (ack_queue.size() == 0) begin
      fail($sformatf("acknowledgement word %h (last %b) with no packet waiting for one", data, last));
      return;
    end
    p = ack_queue[0];
    expected = (ack_pos < p.ack.size()) ? p.ack[ack_pos] : 32'hXXXX_XXXX;
    expected_last = (ack_pos == p.ack.size() - 1);
    if (ack_pos >= p.ack.size() || data !== expected || last !== expected_last) begin
      fail($sformatf("packet %0d (%s): acknowledgement word %0d is %h last %b, expected %h last %b",
                     p.id, p.name, ack_pos, data, last, expected, expected_last));
    end
    if (ack_pos == 0) begin
      p.acked = 1'b1;
      p.ack_edge = when;
      if (p.last_version > acked_version) acked_version = p.last_version;
    end
    ack_pos++;
    if (last) begin
      p.ack_done = 1'b1;
      void'(ack_queue.pop_front());
      ack_pos = 0;
      model.release_limbo(p.id);
    end
  endfunction

  // PASS-THROUGH
  // Bench copy of the two stages and of the pb reset chain, updated at each rising pb_clk edge
  always @(posedge pb_clk) begin
    bit sideband_reset;
    sideband_reset = !pass_rst_a;
    if (pb_counting && pb_rst_n) begin
      pb_after_release++;
      if ((pb_after_release == 1 || pb_after_release == 3) && pbw_in_side[0]) begin
        pb_edge_word[pb_after_release] = sideband_reset ? 1 : 2;
      end
      if (pb_after_release > 6) pb_counting = 1'b0;
    end
    if (pass_side1[0] && sideband_reset) pb_words_dropped++;
    if (pbw_in_side[0] === 1'b1) begin
      pb_words_in++;
      if (sideband_reset) pb_words_dropped++;
    end
    pass_side2 = sideband_reset ? 40'h0 : pass_side1;
    pass_data2 = pass_data1;
    pass_side1 = sideband_reset ? 40'h0 : pbw_in_side;
    pass_data1 = pbw_in_data;
    if (!pb_rst_n) begin
      pass_rst_a = 1'b0;
      pass_sync = 1'b0;
      pass_meta = 1'b0;
    end else begin
      pass_rst_a = pass_sync;
      pass_sync = pass_meta;
      pass_meta = 1'b1;
    end
  end

  always @(negedge pb_clk) begin
    if (pb_check_on) begin
      if (pass_side2[0]) begin
        pb_words_out++;
        if (pbw_out_side !== pass_side2 || pbw_out_data !== pass_data2) begin
          fail($sformatf("pass-through word lost or changed: side %h, expected %h%s", pbw_out_side, pass_side2,
                         (pbw_out_data !== pass_data2) ? " (data differs)" : ""));
        end
      end else if (pbw_out_side[0] !== 1'b0) begin
        fail($sformatf("pass-through shows a word (side %h) where none is due", pbw_out_side));
      end
    end
    if (pb_rng != null) begin
      pbw_in_data = {pb_rng.next64(), pb_rng.next64(), pb_rng.next64(), pb_rng.next64(),
                     pb_rng.next64(), pb_rng.next64(), pb_rng.next64(), pb_rng.next64()};
      pbw_in_side = {pb_rng.next32(), pb_rng.next32()};
      if (pb_force_words > 0) begin
        pbw_in_side[0] = 1'b1;
        pb_force_words--;
      end else begin
        pbw_in_side[0] = pb_rng.chance(70);
      end
    end
  end

  // SEQUENCE HELPERS
  // Test steps run 1 ps after the falling edge
  task automatic tick(input int n = 1);
    repeat (n) begin
      @(negedge core_clk);
      #0.001;
    end
  endtask

  function automatic bit [15:0] take_tag(input int port);
    bit [15:0] t;
    t = next_tag[port];
    while (board.busy(port, t) || tag_queued.exists(port * 65536 + int'(t))) t = t + 16'd1;
    next_tag[port] = t + 16'd1;
    tag_queued[port * 65536 + int'(t)] = 1'b1;
    return t;
  endfunction

  function automatic LookupRec lookup(input int port, input bit [39:0] key, input int expect_status = -1,
                                      input bit bounded = 1'b0, input int deadline = 0);
    LookupRec rec;
    rec = new();
    rec.port = port;
    rec.key = key;
    rec.hash = rng.next32();
    rec.phase = phase;
    rec.expect_status = expect_status;
    rec.bounded = bounded;
    rec.deadline = deadline;
    rec.tag = take_tag(port);
    port_queue[port].push_back(rec);
    return rec;
  endfunction

  task automatic drain(input int limit = 20000);
    longint start;
    start = cycle;
    while (port_queue[0].size() + port_queue[1].size() + board.pend.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("lookups not answered within %0d cycles (%0d queued, %0d outstanding)", limit,
                       port_queue[0].size() + port_queue[1].size(), board.pend.size()));
        return;
      end
      tick();
    end
  endtask

  task automatic settle(input int limit = 40000);
    longint start;
    start = cycle;
    while (cfg_queue.size() + ack_queue.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("configuration packets not acknowledged within %0d cycles (%0d to send, %0d waiting)", limit,
                       cfg_queue.size(), ack_queue.size()));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_ready(input int limit = 1000);
    longint start;
    start = cycle;
    while (lu_ready !== 2'b11 || cfg_in_ready !== 1'b1) begin
      if (cycle - start > limit) begin
        fail($sformatf("ready outputs still low after %0d cycles", limit));
        return;
      end
      tick();
    end
  endtask

  // PACKETS
  function automatic CfgPacket begin_packet(input string name, input bit [3:0] op);
    CfgPacket p;
    p = new(name);
    p.op = op;
    p.id = ++packet_count;
    p.first_version = model.newest_index() + 1;
    model.tag = p.id;
    model.pending.delete();
    return p;
  endfunction

  // Takes the model's writes, records the states and VRFs that the packet may change, and sets its acknowledgement
  function automatic void seal(input CfgPacket p, input bit [3:0] ack_op, input bit [3:0] status, input bit scans);
    write_t fresh[$];
    model.take(fresh);
    foreach (fresh[i]) begin
      p.writes.push_back(fresh[i]);
      if (fresh[i].is_root) p.lost_vrf[fresh[i].addr[7:0]] = 1'b1;
    end
    if (model.newest_index() >= p.first_version) begin
      p.last_version = model.newest_index();
      for (int ver = p.first_version; ver <= p.last_version; ver++) begin
        for (int v = 0; v < 256; v++) begin
          if (model.versions[ver].vrf[v] != model.versions[ver - 1].vrf[v]) p.lost_vrf[v] = 1'b1;
        end
      end
    end
    if (scans) model.gen = model.gen + 8'd1;
    p.ack.delete();
    p.ack.push_back(ack_word(ack_op, status, model.gen));
    p.finish();
  endfunction

  // A well-formed packet carrying the model's pending writes
  function automatic void build(input CfgPacket p, input int vrf = 0, input bit [31:0] prefix = 0, input int len = 0,
                                input bit [19:0] base = 0);
    write_t list[$];
    list = model.pending;
    case (p.op)
      OP_PREFIX: begin
        p.words.push_back(header_word(OP_PREFIX, 2 + 2 * list.size()));
        p.words.push_back({vrf[7:0], 18'b0, len[5:0]});
        p.words.push_back(prefix);
      end
      OP_GROUP: begin
        p.words.push_back(header_word(OP_GROUP, 1 + 2 * list.size()));
        p.words.push_back({12'b0, base});
      end
      default: begin
        p.words.push_back(header_word(p.op, 2 * list.size()));
      end
    endcase
    foreach (list[i]) begin
      p.words.push_back(address_word(list[i]));
      p.words.push_back(list[i].data[31:0]);
    end
    seal(p, p.op, ACK_OK, p.op == OP_PREFIX || p.op == OP_GROUP || p.op == OP_FLUSH);
  endfunction

  function automatic CfgPacket nop_packet();
    CfgPacket p;
    p = begin_packet("nop", OP_NOP);
    p.words.push_back(header_word(OP_NOP, 0));
    seal(p, OP_NOP, ACK_OK, 1'b0);
    return p;
  endfunction

  function automatic CfgPacket read_packet(input write_t where);
    CfgPacket  p;
    bit [38:0] data;
    write_t    a;
    p = begin_packet("read", OP_READ);
    a = where;
    a.data = 39'h0;
    data = where.is_root ? model.root[where.addr[7:0]] : model.trie[where.macro][where.addr];
    p.words.push_back(header_word(OP_READ, 1));
    p.words.push_back(address_word(a));
    seal(p, OP_READ, ACK_OK, 1'b0);
    p.ack.push_back({25'b0, data[38:32]});
    p.ack.push_back(data[31:0]);
    return p;
  endfunction

  task automatic send(input CfgPacket p);
    cfg_queue.push_back(p);
  endtask

  task automatic send_wait(input CfgPacket p, input int limit = 40000);
    longint start;
    start = cycle;
    cfg_queue.push_back(p);
    while (!p.ack_done) begin
      if (cycle - start > limit) begin
        fail($sformatf("packet %0d (%s) not acknowledged within %0d cycles", p.id, p.name, limit));
        return;
      end
      tick();
    end
  endtask

  // Waits for the first acknowledgement word of a packet
  task automatic wait_acked(input CfgPacket p, input int limit = 40000);
    longint start;
    start = cycle;
    while (!p.acked) begin
      if (cycle - start > limit) begin
        fail($sformatf("packet %0d (%s) not acknowledged within %0d cycles", p.id, p.name, limit));
        return;
      end
      tick();
    end
  endtask

  // RESETS
  // Random point of a clock's period at least 5 ps from either of its edges; with before_rise set,
  // a point before the coming rising edge, so that the edge sees the readies just observed
  function automatic real clear_delay(input real first_rise, input real period, input real high, input bit before_rise = 1'b0);
    real now;
    real into;
    real target;
    real delay;
    now = $realtime;
    into = (now - first_rise) / period;
    into = (into - $floor(into)) * period;
    do begin
      target = 0.005 + (period - 0.010) * $itor(rng.below(10000)) / 10000.0;
      delay = (target > into) ? target - into : target + period - into;
    end while ((target > high - 0.005 && target < high + 0.005) || (before_rise && delay > period - into - 0.005));
    return delay;
  endfunction

  task automatic core_reset_pulse(input real cycles);
    reset_seen = 1'b0;
    release_seen = 1'b0;
    reset_check = 1'b1;
    ready_seen = 3'b000;
    valid_at_reset = 2'b00;
    taken_at_reset = 2'b00;
    #(clear_delay(first_rise_ns, period_ns, high_ns, rise_next));
    rise_next = 1'b0;
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
    core_released();
  endtask

  task automatic pb_reset_pulse(input real cycles);
    #(clear_delay(pb_first_rise_ns, 1.0, 0.5));
    pb_force_words = int'(cycles) + 8;
    pb_rst_n = 1'b0;
    #(cycles * 1.0);
    pb_rst_n = 1'b1;
    pb_after_release = 0;
    pb_counting = 1'b1;
    pb_resets++;
  endtask

  // Lookups in flight are dropped, the root table is swept and the parser must resynchronize
  function automatic void core_released();
    bit        lost[256] = '{default: 0};
    CfgPacket  rest;
    CfgPacket  cut;
    core_resets++;
    note($sformatf("core reset %0d released: asserting edge %0d (valid %b, taken %b), %0d lookups dropped",
                   core_resets, reset_edge, valid_at_reset, taken_at_reset, board.pend.size()));
    board.drop_all(cycle);
    cut = null;
    foreach (ack_queue[i]) begin
      if (!ack_queue[i].ack_done) begin
        for (int v = 0; v < 256; v++) lost[v] |= ack_queue[i].lost_vrf[v];
        foreach (ack_queue[i].writes[k]) model.forget(ack_queue[i].writes[k]);
      end
    end
    foreach (cfg_queue[i]) begin
      for (int v = 0; v < 256; v++) lost[v] |= cfg_queue[i].lost_vrf[v];
      foreach (cfg_queue[i].writes[k]) model.forget(cfg_queue[i].writes[k]);
      if (i == 0 && cfg_queue[i].sent > 0) cut = cfg_queue[i];
    end
    restore_version = model.newest_index();
    model.core_reset(lost);
    acked_version = model.newest_index();
    visible_version = model.newest_index();
    ack_queue.delete();
    ack_pos = 0;
    out_waiting = 1'b0;
    cfg_queue.delete();
    cfg_presenting = 1'b0;
    rest = new("resync");
    rest.id = ++packet_count;
    rest.op = OP_NONE;
    if (cut != null) begin
      for (int i = cut.sent; i < cut.words.size(); i++) rest.words.push_back(cut.words[i]);
      rest.last_at = (cut.last_at >= cut.sent) ? cut.last_at - cut.sent : rest.words.size() - 1;
      rest.name = $sformatf("rest of %s", cut.name);
    end else begin
      rest.words.push_back(header_word(OP_NOP, 0));
    end
    rest.finish();
    rest.ack.push_back(ack_word(OP_NONE, ACK_RESYNC, 8'h00));
    cfg_queue.push_back(rest);
  endfunction

  // Waits out the sweep and the resynchronizing packet, then brings back the routes
  task automatic restore_tables();
    CfgPacket p;
    settle();
    p = begin_packet("restore", OP_FLUSH);
    model.recover(restore_version);
    build(p);
    send_wait(p);
  endtask

  task automatic start_up();
    cycle_limit = 0;
    out_ready_percent = 100;
    reset_check = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 18'h0;
    lu_valid = 2'b00;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    tick(3);
    #(clear_delay(pb_first_rise_ns, 1.0, 0.5));
    pb_rst_n = 1'b1;
    tick(3);
    #(clear_delay(first_rise_ns, period_ns, high_ns));
    core_rst_n = 1'b1;
    core_released();
    tick(8);
    pb_check_on = 1'b1;
    wait_ready(1000);
    settle();
    send_wait(nop_packet());
  endtask

  // ROUTE TABLES
  function automatic int pick_vrf();
    int v;
    do begin
      v = rng.range(1, 239);
    end while (model.newest().vrf[v] != null || model.raw[v]);
    return v;
  endfunction

  function automatic void add_route(input RouteSet rs, input bit [31:0] prefix, input int len);
    Route r;
    if (rs.find(prefix, len) >= 0) return;
    r = new(prefix, len, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    rs.routes.push_back(r);
  endfunction

  // A nested run of prefixes of one address, a few short scattered ones, and optionally
  // /28 blocks whose keys walk all eight levels
  function automatic RouteSet make_routes(input int v, input int deep_blocks);
    RouteSet   rs;
    bit [31:0] base;
    int        lens[$];
    rs = new();
    base = rng.next32();
    lens = '{0, 2, 5, 9, 12, 13, 16, 18, 21, 24, 27, 30, 32};
    add_route(rs, base, rng.range(6, 11));
    foreach (lens[i]) begin
      if (rng.chance(40)) add_route(rs, base, lens[i]);
    end
    for (int i = 0; i < 2; i++) add_route(rs, rng.next32(), rng.range(1, 12));
    if (deep_blocks > 0) begin
      bit [31:0] d;
      bit        nib_used[16] = '{default: 0};
      d = {base[31:16], 8'(rng.next32()), 8'h00};
      if (rng.chance(60)) add_route(rs, d, 24);
      for (int b = 0; b < deep_blocks; b++) begin
        int nib;
        do begin
          nib = rng.below(16);
        end while (nib_used[nib]);
        nib_used[nib] = 1'b1;
        add_route(rs, d | (32'(nib) << 4) | (32'(rng.below(4)) << 2), rng.range(29, 32));
        deep_vrf.push_back(v);
        deep_block.push_back(d | (32'(nib) << 4));
      end
    end
    return rs;
  endfunction

  task automatic setup_tables(input int vrf_count, input int deep_blocks, input bit with_raw);
    CfgPacket p;
    p = begin_packet("tables", OP_WRITE);
    for (int i = 0; i < vrf_count; i++) begin
      int v;
      v = pick_vrf();
      model.set_vrf(v, make_routes(v, deep_blocks));
      active_vrfs.push_back(v);
    end
    if (with_raw) begin
      raw_vrf = 251;
      raw_chain = rng.next32();
      model.add_raw(raw_vrf, raw_chain, rng);
    end
    build(p);
    note($sformatf("tables: %0d VRFs, %0d write pairs, fewest free nodes in a macro %0d", vrf_count, p.writes.size(), model.fewest_free()));
    send_wait(p);
    check_model();
  endtask

  function automatic void check_model();
    if (model.out_of_nodes) fail("bench: the model ran out of trie nodes");
    for (int i = 0; i < 200; i++) begin
      bit [39:0] k;
      k = (i % 2 == 0) ? route_key() : {8'(active_vrfs[rng.below(active_vrfs.size())]), rng.next32()};
      if (!model.consistent(k)) fail($sformatf("bench: model trie disagrees with its table for key %010h", k));
    end
  endfunction

  // KEYS
  function automatic bit [39:0] key_in(input int v, input Route r);
    bit [31:0] m;
    m = mask_of(r.len);
    return {v[7:0], (r.prefix & m) | (rng.next32() & ~m)};
  endfunction

  function automatic bit [39:0] route_key(input int max_len = 32);
    for (int tries = 0; tries < 1000; tries++) begin
      int      v;
      RouteSet rs;
      Route    r;
      v = active_vrfs[rng.below(active_vrfs.size())];
      rs = model.newest().vrf[v];
      if (rs == null) continue;
      r = rs.routes[rng.below(rs.routes.size())];
      if (r.len > max_len) continue;
      return key_in(v, r);
    end
    return {8'(active_vrfs[0]), rng.next32()};
  endfunction

  function automatic bit [39:0] fresh_key(input bit [39:0] k);
    int tries;
    tries = 0;
    while (used_key.exists(k) && tries < 100) begin
      k[3:0] = k[3:0] + 4'd1;
      tries++;
    end
    used_key[k] = 1'b1;
    return k;
  endfunction

  // A key with a route whose low ten bits are free, steered into one bank and set
  function automatic bit [39:0] key_at(input int bank, input int set);
    bit [39:0] k;
    int tries;
    tries = 0;
    do begin
      k = steer(route_key(22), bank, set);
      tries++;
    end while (used_key.exists(k) && tries < 100);
    used_key[k] = 1'b1;
    return k;
  endfunction

  function automatic bit [39:0] deep_key();
    int i;
    bit [39:0] k;
    int tries;
    tries = 0;
    do begin
      i = rng.below(deep_block.size());
      k = {8'(deep_vrf[i]), deep_block[i] | 32'(rng.below(16))};
      tries++;
    end while (used_key.exists(k) && tries < 200);
    used_key[k] = 1'b1;
    return k;
  endfunction

  function automatic bit [39:0] no_route_key();
    int v;
    do begin
      v = rng.below(256);
    end while (model.newest().vrf[v] != null || model.raw[v]);
    return {v[7:0], rng.next32()};
  endfunction

  function automatic bit [39:0] raw_key();
    bit [31:0] d;
    int keep;
    keep = rng.range(0, 8);
    d = raw_chain;
    if (keep < 8) d = (raw_chain & mask_of(4 * keep)) | (rng.next32() & ~mask_of(4 * keep));
    return {raw_vrf[7:0], d};
  endfunction

  function automatic bit [39:0] mixed_key();
    int pick;
    pick = rng.below(100);
    if (pick < 40 && warm[0].size() > 0) begin
      int b;
      b = rng.below(4);
      return warm[b][rng.below(warm[b].size())];
    end
    if (pick < 70) return route_key();
    if (pick < 80) return fresh_key(route_key());
    if (pick < 90 || raw_vrf == 0) return no_route_key();
    return raw_key();
  endfunction

  // Fills warm[] with keys in distinct sets of every bank and waits for their walks
  task automatic warm_up(input int per_bank);
    bit used_set[4][256] = '{default: '{default: 0}};
    for (int b = 0; b < 4; b++) begin
      warm[b].delete();
      while (warm[b].size() < per_bank) begin
        int s;
        s = rng.below(256);
        if (used_set[b][s]) continue;
        used_set[b][s] = 1'b1;
        warm[b].push_back(key_at(b, s));
      end
    end
    for (int i = 0; i < per_bank; i++) begin
      for (int b = 0; b < 4; b++) void'(lookup(b % 2, warm[b][i], STATUS_WALKED));
    end
    drain();
  endtask

  // RANDOM CONFIGURATION TRAFFIC
  function automatic Route any_route(input int v);
    RouteSet rs;
    rs = model.newest().vrf[v];
    if (rs == null) return null;
    return rs.routes[rng.below(rs.routes.size())];
  endfunction

  // One route change in a PREFIX packet covering exactly what it changes
  function automatic CfgPacket route_change_packet();
    CfgPacket  p;
    int        v;
    int        how;
    Route      r;
    bit [31:0] prefix;
    int        len;
    p = begin_packet("route change", OP_PREFIX);
    v = active_vrfs[rng.below(active_vrfs.size())];
    how = rng.below(100);
    r = any_route(v);
    if (r == null || (how >= 40 && how < 75 && model.fewest_free() > 40)) begin
      if (r != null && rng.chance(50)) begin
        len = rng.range(r.len, 32);
        prefix = (r.prefix & mask_of(r.len)) | (rng.next32() & ~mask_of(r.len));
      end else begin
        len = rng.range(0, 28);
        prefix = rng.next32();
      end
      model.change(v, prefix, len, 1'b0, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    end else if (how >= 75 && model.newest().vrf[v].routes.size() > 2) begin
      prefix = r.prefix;
      len = r.len;
      model.change(v, prefix, len, 1'b1, 20'h0, 12'h0);
    end else begin
      prefix = r.prefix;
      len = r.len;
      model.change(v, prefix, len, 1'b0, 20'(rng.range(1, 20'hFFFFF)), 12'(rng.next32()));
    end
    build(p, v, prefix & mask_of(len), len);
    return p;
  endfunction

  function automatic CfgPacket random_packet();
    int        pick;
    CfgPacket  p;
    pick = rng.below(100);
    if (pick < 50) return route_change_packet();
    if (pick < 62) begin
      int v;
      p = begin_packet("flush of changes", OP_FLUSH);
      for (int i = rng.range(0, 2); i >= 0; i--) begin
        Route r;
        v = active_vrfs[rng.below(active_vrfs.size())];
        r = any_route(v);
        if (r != null) model.change(v, r.prefix, r.len, 1'b0, 20'(rng.range(1, 20'hFFFFF)), r.leaf);
      end
      build(p);
      return p;
    end
    if (pick < 72) begin
      Route r;
      p = begin_packet("group", OP_GROUP);
      r = any_route(active_vrfs[rng.below(active_vrfs.size())]);
      build(p, 0, 0, 0, (r != null) ? r.nexthop : 20'h12345);
      return p;
    end
    if (pick < 80) begin
      int v;
      int slot;
      slot = rng.below(active_vrfs.size());
      v = active_vrfs[slot];
      p = begin_packet("vrf swap", OP_PREFIX);
      if (rng.chance(50) && active_vrfs.size() > 3) begin
        model.set_vrf(v, null);
        active_vrfs.delete(slot);
      end else if (model.fewest_free() > 40) begin
        v = pick_vrf();
        model.set_vrf(v, make_routes(v, 0));
        active_vrfs.push_back(v);
      end
      build(p, v, 0, 0);
      return p;
    end
    if (pick < 92) begin
      int v;
      v = active_vrfs[rng.below(active_vrfs.size())];
      if (rng.chance(50) || !model.root[v][0]) return read_packet(root_write(v, 0));
      return read_packet(trie_write(v % 4, int'(model.root[v][7:1]), rng.below(16), 0));
    end
    return nop_packet();
  endfunction

  // SCRATCH NODES
  // Two nodes that no root reaches, for writes that must change no route
  task automatic setup_scratch();
    CfgPacket p;
    for (int i = 0; i < 2; i++) begin
      scratch_macro[i] = i + 1;
      scratch_node[i] = model.alloc(i + 1);
    end
    p = begin_packet("scratch", OP_WRITE);
    for (int i = 0; i < 2; i++) begin
      for (int w = 0; w < 16; w++) model.put(trie_write(scratch_macro[i], scratch_node[i], w, {rng.next32(), rng.next32()}));
    end
    build(p);
    send_wait(p);
  endtask

  function automatic write_t scratch(input int which, input int word);
    return trie_write(scratch_macro[which], scratch_node[which], word, {rng.next32(), rng.next32()});
  endfunction

  task automatic read_back(input write_t w);
    if (!w.is_root && !model.known[w.macro][w.addr]) return;
    send_wait(read_packet(w));
  endtask

  // REPORTS
  function automatic void report_phase(input string label, input int ph);
    Stats s;
    string hist;
    s = board.stats[ph];
    hist = "";
    for (int i = 0; i < 64; i++) begin
      if (s.histogram[i] > 0) hist = {hist, $sformatf(" %0d:%0d", i, s.histogram[i])};
    end
    $display("%s: %0d results (hit %0d, walked %0d, no route %0d), latency min %0d mean %.2f max %0d", label, s.count,
             s.by_status[0], s.by_status[1], s.by_status[2], (s.count > 0) ? s.least : 0, s.mean(), s.most);
    $display("%s latency histogram (cycles:count):%s", label, hist);
  endfunction

  function automatic void stop_now();
    finishing = 1'b1;
    $display("BENCH FAIL: test %s, %0d errors", test_name, total_errors());
    $finish;
  endfunction

  task automatic finish_test();
    drain();
    settle();
    tick(20);
    if (board.pend.size() != 0) fail($sformatf("%0d lookups never answered", board.pend.size()));
    if (contended_bounded > 0) note($sformatf("%0d lookups meant to be uncontended met another at their bank", contended_bounded));
    note($sformatf("answered %0d lookups, %0d configuration packets, %0d core resets, %0d pb resets, pass-through words in %0d out %0d dropped %0d",
                   board.answered, packet_count, core_resets, pb_resets, pb_words_in, pb_words_out, pb_words_dropped));
    $display("FIGURE cycles %0d", cycle);
    finishing = 1'b1;
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: test %s, %0d errors", test_name, total_errors());
    $finish;
  endtask

  `include "rc_top_tests.svh"

  // MAIN
  initial begin
    #0.001;
    start_up();
    case (test_name)
      "workload":  test_workload();
      "walks":     test_walks();
      "hotkey":    test_hotkey();
      "fill_scan": test_fill_scan();
      "stale":     test_stale();
      "config":    test_config();
      "reset":     test_reset();
      "passthru":  test_passthru();
      "random":    test_random();
      "waiters":   test_waiters();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
