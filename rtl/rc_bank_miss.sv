// Miss entries of a cache bank, their shared waiter pool, walk requests and completions.
module rc_bank_miss #(
  parameter int MISS_ENTRIES = 16,
  localparam int SLOTS = 4 * MISS_ENTRIES,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // LOOKUPS IN FLIGHT
  input  logic                           issue_valid,
  input  logic                           read_valid,
  input  logic [39:0]                    compare_key,    // key of the lookup in the SRAM stage
  input  logic                           lookup_miss,
  input  logic                           lookup_port,
  input  logic [15:0]                    lookup_tag,
  input  logic [15:0]                    lookup_hash,
  output logic                           resources_low,

  // WALK REQUESTS
  output logic                           miss_valid,
  output logic [4:0]                     miss_entry,
  output logic [39:0]                    miss_key,
  input  logic                           miss_credit,

  // WALK RESULTS
  input  logic                           fill_valid,
  input  logic [4:0]                     fill_entry,
  input  logic                           fill_no_route,
  input  logic [19:0]                    fill_nexthop,
  input  logic [11:0]                    fill_leaf,
  input  logic [7:0]                     fill_gen,

  // RESULT QUEUE HEAD AND OPEN ENTRY FOR THE FILL
  output logic                           head_valid,
  output logic [4:0]                     head_entry,
  output logic                           head_no_route,
  input  logic                           head_take,
  input  logic [MISS_ENTRIES-1:0]        open_select,
  output logic [39:0]                    open_key,
  output logic [19:0]                    open_nexthop,
  output logic [11:0]                    open_leaf,
  output logic [7:0]                     open_gen,
  input  logic                           close_valid,
  input  logic [4:0]                     close_entry,

  // ENTRIES FOR THE SCAN
  output logic [MISS_ENTRIES-1:0][39:0]  entry_key,
  output logic [MISS_ENTRIES-1:0][11:0]  entry_leaf,
  output logic [MISS_ENTRIES-1:0][19:0]  entry_nexthop,
  output logic [MISS_ENTRIES-1:0]        entry_open,

  // COMPLETIONS
  output logic                           offer_valid,
  output logic                           offer_port,
  output logic [15:0]                    offer_tag,
  output logic [15:0]                    offer_hash,
  output logic                           offer_no_route,
  output logic [19:0]                    offer_nexthop,
  output logic [11:0]                    offer_leaf,
  output logic [SLOT_BITS-1:0]           offer_slot,
  output logic [4:0]                     offer_entry,
  output logic                           offer_last,
  input  logic                           offer_take,
  input  logic                           sent_valid,
  input  logic [SLOT_BITS-1:0]           sent_slot,
  input  logic [4:0]                     sent_entry,
  input  logic                           sent_last
);

  localparam int WIDE = 128;                    // widest priority vector, trimmed by synthesis
  localparam int DEPTH = MISS_ENTRIES + 1;      // queues never hold more than every entry
  localparam int INDEX_BITS = $clog2(MISS_ENTRIES);
  localparam logic [2:0] MISS_CREDITS = 3'd4;

  // First set bit, from groups of eight. Every term is a separate OR of at
  // most fifteen bits, so no ripple chain forms.
  function automatic logic [WIDE-1:0] lowest_one(input logic [WIDE-1:0] bits);
    logic [WIDE/8-1:0] group_any;
    for (int g = 0; g < WIDE / 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    for (int i = 0; i < WIDE; i++) begin
      lowest_one[i] = bits[i]
                    & ~|(group_any & (((WIDE / 8)'(1) << (i / 8)) - (WIDE / 8)'(1)))
                    & ~|(bits[8*(i/8) +: 8] & ((8'(1) << (i % 8)) - 8'(1)));
    end
  endfunction

  function automatic logic [6:0] index_of(input logic [WIDE-1:0] onehot);
    index_of = 7'd0;
    for (int i = 0; i < WIDE; i++) begin
      index_of = index_of | ({7{onehot[i]}} & 7'(i));
    end
  endfunction

  function automatic logic [4:0] queue_next(input logic [4:0] pointer);
    queue_next = (pointer == 5'(DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  // More than one bit set, from a tree of pairs
  function automatic logic several_ones(input logic [WIDE-1:0] bits);
    logic [WIDE-1:0] any;
    logic [WIDE-1:0] many;
    any = bits;
    many = '0;
    for (int span = 1; span < WIDE; span = span * 2) begin
      for (int i = 0; i + span < WIDE; i = i + 2 * span) begin
        many[i] = many[i] | many[i + span] | (any[i] & any[i + span]);
        any[i] = any[i] | any[i + span];
      end
    end
    several_ones = many[0];
  endfunction

  // Balanced tree, to keep the free-entry count off a long adder chain
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    count_ones = {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // ENTRY STATE
  logic [MISS_ENTRIES-1:0]        busy_q;       // allocated
  logic [MISS_ENTRIES-1:0]        result_q;     // walk result stored, no more merges
  logic [MISS_ENTRIES-1:0]        closed_q;     // fill written, refused or not needed
  logic [MISS_ENTRIES-1:0]        answered_q;   // last waiter sent
  logic [MISS_ENTRIES-1:0][39:0]  key_q;
  logic [MISS_ENTRIES-1:0]        no_route_q;
  logic [MISS_ENTRIES-1:0][19:0]  nexthop_q;
  logic [MISS_ENTRIES-1:0][11:0]  leaf_q;
  logic [MISS_ENTRIES-1:0][7:0]   gen_q;
  logic [MISS_ENTRIES-1:0]        key_clk;
  logic [MISS_ENTRIES-1:0]        result_clk;

  logic [39:0]                    lookup_key_q;
  logic [MISS_ENTRIES-1:0]        key_match_q;  // entry key equals the result-stage key
  logic                           same_key_q;   // result-stage key equals the one ahead of it
  logic [MISS_ENTRIES-1:0]        fresh_q;      // allocated at the last edge
  logic [MISS_ENTRIES-1:0]        key_hit;
  logic                           allocate;
  logic [MISS_ENTRIES-1:0]        entry_free;
  logic [MISS_ENTRIES-1:0]        free_first;
  logic [MISS_ENTRIES-1:0]        alloc_onehot;
  logic [4:0]                     alloc_entry;
  logic [4:0]                     waiter_entry;
  logic [MISS_ENTRIES-1:0]        arrive;
  logic [MISS_ENTRIES-1:0]        close;
  logic [MISS_ENTRIES-1:0]        answer;
  logic [MISS_ENTRIES-1:0]        retire;

  // WAITER POOL
  logic [SLOTS-1:0]               slot_valid_q;
  logic [SLOTS-1:0][4:0]          slot_entry_q;
  logic [SLOTS-1:0]               slot_port_q;
  logic [SLOTS-1:0][15:0]         slot_tag_q;
  logic [SLOTS-1:0][15:0]         slot_hash_q;
  logic [SLOTS-1:0]               slot_clk;
  logic [SLOTS-1:0]               slot_free;
  logic [SLOTS-1:0]               slot_free_other;  // free, not counting the slot ready now
  logic [SLOTS-1:0]               slot_first;
  logic [SLOTS-1:0]               slot_second;
  logic [SLOTS-1:0]               slot_ready_q;
  logic [SLOTS-1:0]               slot_alloc;
  logic [SLOTS-1:0]               slot_release;
  logic [SLOT_BITS:0]             slots_used_q;

  // RESULT QUEUE
  logic [DEPTH-1:0][4:0]          result_queue_q;
  logic [4:0]                     result_write_q;
  logic [4:0]                     result_fill_q;
  logic [4:0]                     result_answer_q;
  logic [4:0]                     result_after_head;
  logic                           arrive_at_head;
  logic                           arrive_after_head;
  logic [4:0]                     after_head_entry;
  logic                           after_head_no_route;
  logic [4:0]                     head_entry_q;
  logic                           head_no_route_q;

  // REQUEST QUEUE
  logic [DEPTH-1:0][4:0]          request_queue_q;
  logic [4:0]                     request_write_q;
  logic [4:0]                     request_read_q;
  logic [4:0]                     request_entry;
  logic [2:0]                     miss_credits_q;
  logic                           request_send;
  logic                           picked_q;
  logic [4:0]                     picked_entry_q;
  logic [MISS_ENTRIES-1:0]        picked_select_q;  // picked_entry_q, one-hot
  logic [39:0]                    picked_key;
  logic                           request_clk;
  logic                           miss_valid_q;
  logic [4:0]                     miss_entry_q;
  logic [39:0]                    miss_key_q;

  // COMPLETION
  logic                           answer_start;
  logic                           collect_q;    // waiters compared in this cycle
  logic                           collect_move;
  logic [4:0]                     collect_entry_q;
  logic [SLOTS-1:0]               answer_match;
  logic                           ready_q;      // waiters collected, entry ahead still offering
  logic [4:0]                     ready_entry_q;
  logic [SLOTS-1:0]               ready_pending_q;
  logic                           advance;
  logic [4:0]                     answer_entry_q;
  logic [SLOTS-1:0]               pending_q;
  logic [SLOTS-1:0]               pending_first_q;
  logic [SLOTS-1:0]               pending_rest;
  logic [SLOTS-1:0]               ready_first;
  logic [SLOTS-1:0]               rest_first;
  logic                           offer_valid_q;
  logic                           offer_last_q; // the first pending waiter is the only one

  // RESOURCES
  logic [5:0]                     free_entries;
  logic [SLOT_BITS:0]             free_slots;
  logic [2:0]                     need;

  // MERGE OR ALLOCATE
  // The keys are compared a cycle early, in the SRAM stage. An entry
  // allocated at the last edge was compared with its old key, so for it the
  // compare with the lookup ahead stands in. Two entries taking merges never
  // share a key, so at most one bit of the hit is set.
  always_ff @(posedge clk) begin
    lookup_key_q <= compare_key;
    same_key_q <= (compare_key == lookup_key_q);
  end

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_hit
    always_ff @(posedge clk) begin
      key_match_q[e] <= (key_q[e] == compare_key);
    end

    assign key_hit[e] = busy_q[e] & ~result_q[e] & (fresh_q[e] ? same_key_q : key_match_q[e]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_q <= '0;
    end else begin
      fresh_q <= alloc_onehot;
    end
  end

  assign allocate = lookup_miss & ~|key_hit;

  // Casts zero-extend before inverting, so the free mask is formed first
  assign entry_free = ~busy_q;
  assign free_first = MISS_ENTRIES'(lowest_one(WIDE'(entry_free)));
  assign alloc_onehot = allocate ? free_first : '0;
  assign alloc_entry = 5'(index_of(WIDE'(free_first)));
  assign waiter_entry = |key_hit ? 5'(index_of(WIDE'(key_hit))) : alloc_entry;

  // ENTRY EVENTS
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_event
    assign arrive[e] = fill_valid & (fill_entry == 5'(e));
    assign close[e] = close_valid & (close_entry == 5'(e));
    assign answer[e] = sent_valid & sent_last & (sent_entry == 5'(e));
    assign retire[e] = busy_q[e] & closed_q[e] & answered_q[e];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      result_q <= '0;
      closed_q <= '0;
      answered_q <= '0;
    end else begin
      busy_q <= (busy_q | alloc_onehot) & ~retire;
      result_q <= (result_q | arrive) & ~retire;
      closed_q <= (closed_q | close) & ~retire;
      answered_q <= (answered_q | answer) & ~retire;
    end
  end

  // ENTRY KEYS AND RESULTS
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    rc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_onehot[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (key_clk[e])
    );

    logic [39:0] key;

    always_ff @(posedge key_clk[e]) begin
      key <= lookup_key_q;
    end

    assign key_q[e] = key;

    rc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (arrive[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk[e])
    );

    logic        no_route;
    logic [19:0] nexthop;
    logic [11:0] leaf;
    logic [7:0]  gen;

    always_ff @(posedge result_clk[e]) begin
      no_route <= fill_no_route;
      nexthop <= fill_nexthop;
      leaf <= fill_leaf;
      gen <= fill_gen;
    end

    assign no_route_q[e] = no_route;
    assign nexthop_q[e] = nexthop;
    assign leaf_q[e] = leaf;
    assign gen_q[e] = gen;
  end

  // WAITER SLOTS
  // Every missed lookup takes a slot, whether it merges or allocates. The
  // slot is chosen a cycle ahead among those free and not being taken, so
  // the slot clock enables come almost straight from registers. A slot freed
  // in the last cycle is not yet seen, which the hold allows for. Both
  // candidates are formed without the miss, which only selects one.
  assign slot_free = ~slot_valid_q;
  assign slot_free_other = slot_free & ~slot_ready_q;
  assign slot_alloc = lookup_miss ? slot_ready_q : '0;
  assign slot_first = SLOTS'(lowest_one(WIDE'(slot_free)));
  assign slot_second = SLOTS'(lowest_one(WIDE'(slot_free_other)));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready_q <= '0;
    end else begin
      slot_ready_q <= lookup_miss ? slot_second : slot_first;
    end
  end

  assign slot_release = sent_valid ? (SLOTS'(1) << sent_slot) : '0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    rc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_alloc[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [4:0]  entry;
    logic        port;
    logic [15:0] tag;
    logic [15:0] hash;

    always_ff @(posedge slot_clk[i]) begin
      entry <= waiter_entry;
      port <= lookup_port;
      tag <= lookup_tag;
      hash <= lookup_hash;
    end

    assign slot_entry_q[i] = entry;
    assign slot_port_q[i] = port;
    assign slot_tag_q[i] = tag;
    assign slot_hash_q[i] = hash;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slots_used_q <= '0;
    end else begin
      slot_valid_q <= (slot_valid_q | slot_alloc) & ~slot_release;
      slots_used_q <= slots_used_q + (SLOT_BITS + 1)'(lookup_miss) - (SLOT_BITS + 1)'(sent_valid);
    end
  end

  // RESULT QUEUE
  // Results are queued in arrival order. The fill and the completions read
  // the queue with their own pointers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_valid & (result_write_q == 5'(i))) begin
        result_queue_q[i] <= fill_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write_q <= 5'd0;
      result_fill_q <= 5'd0;
      result_answer_q <= 5'd0;
    end else begin
      if (fill_valid) begin
        result_write_q <= queue_next(result_write_q);
      end
      if (head_take) begin
        result_fill_q <= queue_next(result_fill_q);
      end
      if (answer_start) begin
        result_answer_q <= queue_next(result_answer_q);
      end
    end
  end

  // The fill unit's head is a register, loaded with the entry behind it on a
  // take or with a result that arrives at an empty head. The status of an
  // entry in the queue never changes, so it is read once, as the entry
  // becomes the head.
  assign result_after_head = queue_next(result_fill_q);
  assign arrive_at_head = fill_valid & (result_write_q == result_fill_q);
  assign arrive_after_head = fill_valid & (result_write_q == result_after_head);
  assign after_head_entry = arrive_after_head ? fill_entry : result_queue_q[result_after_head];
  assign after_head_no_route = arrive_after_head ? fill_no_route : no_route_q[after_head_entry[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_entry_q <= after_head_entry;
      head_no_route_q <= after_head_no_route;
    end else if (arrive_at_head) begin
      head_entry_q <= fill_entry;
      head_no_route_q <= fill_no_route;
    end
  end

  assign head_valid = (result_fill_q != result_write_q);
  assign head_entry = head_entry_q;
  assign head_no_route = head_no_route_q;

  // The open entry comes one-hot, so that no select bit drives the read of
  // every entry.
  always_comb begin
    open_key = '0;
    open_nexthop = '0;
    open_leaf = '0;
    open_gen = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      open_key = open_key | ({40{open_select[e]}} & key_q[e]);
      open_nexthop = open_nexthop | ({20{open_select[e]}} & nexthop_q[e]);
      open_leaf = open_leaf | ({12{open_select[e]}} & leaf_q[e]);
      open_gen = open_gen | ({8{open_select[e]}} & gen_q[e]);
    end
  end

  // WALK REQUESTS
  // Allocated entries wait here for a walker credit, in allocation order. The
  // request leaves one cycle after its pick, so the queue read and the key
  // read fall in separate cycles.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate & (request_write_q == 5'(i))) begin
        request_queue_q[i] <= alloc_entry;
      end
    end
  end

  assign request_entry = request_queue_q[request_read_q];
  assign request_send = (request_read_q != request_write_q) & |miss_credits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write_q <= 5'd0;
      request_read_q <= 5'd0;
      miss_credits_q <= MISS_CREDITS;
      picked_q <= 1'b0;
      miss_valid_q <= 1'b0;
    end else begin
      if (allocate) begin
        request_write_q <= queue_next(request_write_q);
      end
      if (request_send) begin
        request_read_q <= queue_next(request_read_q);
      end
      miss_credits_q <= miss_credits_q + {2'd0, miss_credit} - {2'd0, request_send};
      picked_q <= request_send;
      miss_valid_q <= picked_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_send) begin
      picked_entry_q <= request_entry;
      picked_select_q <= {{(MISS_ENTRIES - 1){1'b0}}, 1'b1} << request_entry;
    end
  end

  // The key is picked by a one-hot select, because a binary index into every
  // entry's key reached 880 mux inputs through nine levels of buffers.
  always_comb begin
    picked_key = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      picked_key = picked_key | (key_q[entry] & {40{picked_select_q[entry]}});
    end
  end

  rc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (picked_q | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    miss_entry_q <= picked_entry_q;
    miss_key_q <= picked_key;
  end

  // COMPLETIONS
  // Entries are answered in result order, through three stages. An entry is
  // taken from the queue, its waiters are collected in the next cycle, and
  // the collected set waits in the ready stage until the entry ahead has
  // sent its last waiter to the result stage. No lookup merges after the
  // result has arrived, so a set collected early stays exact while it waits.
  // The stages move on registers alone, which costs one idle cycle between
  // entries but keeps the take off the wide stage enables.
  assign pending_rest = pending_q & ~pending_first_q;
  assign offer_valid = offer_valid_q;
  assign offer_last = offer_last_q;

  assign advance = ready_q & ~offer_valid_q;
  assign collect_move = collect_q & (~ready_q | advance);
  assign answer_start = (result_answer_q != result_write_q) & (~collect_q | collect_move);

  for (genvar i = 0; i < SLOTS; i++) begin : g_answer
    assign answer_match[i] = slot_valid_q[i] & (slot_entry_q[i] == collect_entry_q);
  end

  always_ff @(posedge clk) begin
    if (answer_start) begin
      collect_entry_q <= result_queue_q[result_answer_q];
    end
    if (collect_move) begin
      ready_entry_q <= collect_entry_q;
      ready_pending_q <= answer_match;
    end
    if (advance) begin
      answer_entry_q <= ready_entry_q;
    end
  end

  // Both candidates for the next first waiter are formed from registers,
  // so the late take only selects between them.
  assign ready_first = SLOTS'(lowest_one(WIDE'(ready_pending_q)));
  assign rest_first = SLOTS'(lowest_one(WIDE'(pending_rest)));

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_q <= 1'b0;
      ready_q <= 1'b0;
      pending_q <= '0;
      pending_first_q <= '0;
      offer_valid_q <= 1'b0;
      offer_last_q <= 1'b1;
    end else begin
      collect_q <= answer_start | (collect_q & ~collect_move);
      ready_q <= collect_move | (ready_q & ~advance);
      if (advance) begin
        pending_q <= ready_pending_q;
        pending_first_q <= ready_first;
        offer_valid_q <= |ready_pending_q;
        offer_last_q <= ~several_ones(WIDE'(ready_pending_q));
      end else if (offer_take) begin
        pending_q <= pending_rest;
        pending_first_q <= rest_first;
        offer_valid_q <= |pending_rest;
        offer_last_q <= ~several_ones(WIDE'(pending_rest));
      end
    end
  end

  always_comb begin
    offer_port = 1'b0;
    offer_tag = 16'd0;
    offer_hash = 16'd0;
    for (int i = 0; i < SLOTS; i++) begin
      offer_port = offer_port | (pending_first_q[i] & slot_port_q[i]);
      offer_tag = offer_tag | ({16{pending_first_q[i]}} & slot_tag_q[i]);
      offer_hash = offer_hash | ({16{pending_first_q[i]}} & slot_hash_q[i]);
    end
  end

  assign offer_slot = SLOT_BITS'(index_of(WIDE'(pending_first_q)));
  assign offer_entry = answer_entry_q;
  assign offer_no_route = no_route_q[answer_entry_q[INDEX_BITS-1:0]];
  assign offer_nexthop = nexthop_q[answer_entry_q[INDEX_BITS-1:0]];
  assign offer_leaf = leaf_q[answer_entry_q[INDEX_BITS-1:0]];

  // RESOURCES
  // Up to three lookups inside the bank and two in the top can still miss
  // after this cycle, and one more may be sent before the hold is seen. The
  // waiter pool keeps one more slot for the slot chosen a cycle ahead.
  assign free_entries = count_ones(32'(entry_free));
  assign free_slots = (SLOT_BITS + 1)'(SLOTS) - slots_used_q;
  assign need = 3'd3 + {2'd0, issue_valid} + {2'd0, read_valid} + {2'd0, lookup_miss};
  assign resources_low = (free_entries < {3'd0, need}) | (free_slots <= (SLOT_BITS + 1)'(need));

  // OUTPUTS
  assign miss_valid = miss_valid_q;
  assign miss_entry = miss_entry_q;
  assign miss_key = miss_key_q;

  assign entry_key = key_q;
  assign entry_leaf = leaf_q;
  assign entry_nexthop = nexthop_q;
  assign entry_open = busy_q & ~closed_q;

endmodule
