// Trie walker with per-bank miss queues, the root table and a pool of walk contexts.
module rc_walker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           miss_valid,
  input  logic [3:0][4:0]      miss_entry,
  input  logic [3:0][39:0]     miss_key,
  output logic [3:0]           miss_credit,
  output logic [3:0]           fill_valid,
  output wire  [3:0][4:0]      fill_entry,
  output wire  [3:0][1:0]      fill_status,
  output wire  [3:0][19:0]     fill_nexthop,
  output wire  [3:0][11:0]     fill_leaf,
  output wire  [3:0][7:0]      fill_gen,
  input  logic                 access_valid,     // configuration access, one cycle, always taken
  input  logic                 access_root,
  input  logic                 access_write,
  input  logic [1:0]           access_macro,
  input  logic [10:0]          access_addr,
  input  logic [38:0]          access_wdata,
  output logic [38:0]          access_rdata,     // valid in the cycle after a read
  input  logic [7:0]           gen
);

  localparam int QUEUE_SIZE = 16;               // four per bank, one per credit
  localparam int QUEUE_PAIRS = QUEUE_SIZE * (QUEUE_SIZE - 1) / 2;
  localparam int CONTEXTS = 18;
  localparam int ROOT_EXIT_DEPTH = 4;

  localparam logic [1:0] KIND_LEAF = 2'b01;
  localparam logic [1:0] KIND_CHILD = 2'b10;
  localparam logic [1:0] STATUS_WALKED = 2'b01;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'b10;

  // Result word: [48:47] bank, [46:42] entry, [41:40] status, [39:20] next hop, [19:8] leaf bits, [7:0] gen
  localparam int RESULT_BITS = 49;

  // Bit 4c + b of the order says that requester c goes before requester b.
  function automatic logic [3:0] first_of(input logic [3:0] request, input logic [15:0] order);
    logic [3:0] result;
    for (int b = 0; b < 4; b++) begin
      result[b] = request[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b) begin
          result[b] = result[b] & ~(request[c] & order[4 * c + b]);
        end
      end
    end
    return result;
  endfunction

  // Precedence when the given requester goes first
  function automatic logic [15:0] order_from(input logic [1:0] first);
    logic [15:0] result;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        result[4 * b + c] = 2'(b - int'(first)) < 2'(c - int'(first));
      end
    end
    return result;
  endfunction

  // Bit of the queue entry pair (i, j), i < j
  function automatic int pair_of(input int i, input int j);
    return i * (2 * QUEUE_SIZE - i - 1) / 2 + j - i - 1;
  endfunction

  // The request that arrived first; bit pair_of(i, j) says that entry i arrived before entry j.
  function automatic logic [QUEUE_SIZE-1:0] first_arrived(input logic [QUEUE_SIZE-1:0] request,
                                                          input logic [QUEUE_PAIRS-1:0] ahead);
    logic [QUEUE_SIZE-1:0] result;
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      result[i] = request[i];
      for (int j = 0; j < QUEUE_SIZE; j++) begin
        if (j < i) begin
          result[i] = result[i] & ~(request[j] & ahead[pair_of(j, i)]);
        end
        if (j > i) begin
          result[i] = result[i] & ~(request[j] & ~ahead[pair_of(i, j)]);
        end
      end
    end
    return result;
  endfunction

  // Number of ones, added in a tree
  function automatic logic [4:0] count_of(input logic [CONTEXTS+1:0] bits);
    logic [4:0] sum [2 * CONTEXTS + 4];
    for (int i = 0; i < CONTEXTS + 2; i++) begin
      sum[i] = {4'd0, bits[i]};
    end
    for (int i = 0; i < CONTEXTS + 1; i++) begin
      sum[CONTEXTS + 2 + i] = sum[2 * i] + sum[2 * i + 1];
    end
    return sum[2 * CONTEXTS + 2];
  endfunction

  // Lowest request, with the lower requests ORed in a tree
  function automatic logic [CONTEXTS-1:0] first_walk(input logic [CONTEXTS-1:0] request);
    logic [CONTEXTS-1:0] below;
    below = request << 1;
    for (int span = 1; span < CONTEXTS; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  // Arrays indexed by loop variables are unpacked, because Icarus takes a
  // variable index into a packed array only as the last index.

  // MISS QUEUE
  logic [44:0]            miss_in [4];
  wire  [44:0]            queue_slot [QUEUE_SIZE];
  wire                    queue_slot_clk [QUEUE_SIZE];
  logic [QUEUE_SIZE-1:0]  queue_valid;
  logic [QUEUE_SIZE-1:0]  queue_put;
  logic [QUEUE_PAIRS-1:0] queue_ahead;          // arrival order, as in first_arrived

  // WALK CHOICE
  logic [4:0]             walk_count [4];       // walks whose next read is on each macro
  logic [4:0]             count_q [4];
  logic [4:0]             count_now [4];        // with the walk chosen two cycles ago
  logic [3:0]             light_now [4];        // bit k: no more walks than on macro k
  logic [3:0]             light_plus [4][4];    // as if one more walk were on the given macro
  logic [3:0]             light_plain [4];
  logic [3:0]             light_after [4][4];
  logic [3:0]             light [4];
  logic [3:0]             start_queued;         // some queued miss starts on the macro
  logic [3:0]             prefer;
  logic [QUEUE_SIZE-1:0]  queue_match;
  logic [QUEUE_SIZE-1:0]  oldest;
  logic [QUEUE_SIZE-1:0]  pick;
  logic [6:0]             wait_count;
  logic                   urgent;
  logic                   oldest_taken;
  logic [QUEUE_SIZE-1:0]  take;
  logic [3:0]             pick_on;              // first macro of the picked miss, one-hot

  // ROOT STAGE
  logic                   root_cfg;
  logic                   root_room;
  logic                   root_choose;
  logic                   root_issue;
  logic                   root_ce;
  logic                   root_we;
  logic [7:0]             root_addr;
  wire                    root_request_clk;
  logic                   request_valid;
  logic                   request_fresh;        // chosen in the last cycle
  logic [QUEUE_SIZE-1:0]  request_pick;
  logic [1:0]             request_bank;
  logic [3:0]             request_on;
  logic [44:0]            picked_miss;
  wire                    held_clk;
  logic [44:0]            held_miss;
  logic [44:0]            request_miss;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            root_rdata;           // bits 63:39 are written zero
  /* verilator lint_on UNUSEDSIGNAL */
  wire                    root_stage_clk;
  logic                   look_valid;
  logic [1:0]             look_bank;
  logic [4:0]             look_entry;
  logic [31:0]            look_dst;
  logic [3:0]             look_on;
  logic [7:0]             look_gen;
  logic                   look_route;
  logic                   look_empty;

  // WALK CONTEXTS
  logic [3:0]             walk_on [CONTEXTS];   // macro of the next read, one-hot, zero when free
  logic [CONTEXTS-1:0]    walk_valid;
  logic [CONTEXTS-1:0]    walk_wait [4];        // waiting for its read on each macro
  wire  [2:0]             walk_level [CONTEXTS];
  wire  [10:0]            walk_addr [CONTEXTS];
  wire  [1:0]             walk_bank [CONTEXTS];
  wire  [4:0]             walk_entry [CONTEXTS];
  wire  [7:0]             walk_gen [CONTEXTS];
  wire  [CONTEXTS-1:0]    walk_step_clk;
  wire  [CONTEXTS-1:0]    walk_start_clk;
  logic [4:0]             free_count;
  logic                   walk_room;
  logic [CONTEXTS-1:0]    walk_start;
  logic [CONTEXTS-1:0]    walk_last;            // reading the last level
  logic [CONTEXTS-1:0]    walk_granted;
  logic [CONTEXTS-1:0]    walk_release;
  logic [CONTEXTS-1:0]    walk_step;
  logic [CONTEXTS-1:0]    walk_finish;
  logic [6:0]             walk_child [CONTEXTS];

  // TRIE READS
  logic                   cfg_stall;
  logic [3:0]             exit_block;
  logic [3:0]             stall;
  logic [CONTEXTS-1:0]    turn_mask;            // contexts at or after the one that goes first
  logic [CONTEXTS-1:0]    grant [4];
  logic [3:0]             read_go;
  logic [10:0]            read_addr [4];
  logic [3:0]             grant_last;
  logic [1:0]             grant_bank [4];
  logic [4:0]             grant_entry [4];
  logic [7:0]             grant_gen [4];
  wire  [3:0]             read_valid;
  wire  [CONTEXTS-1:0]    read_walk [4];
  wire  [3:0]             trie_cfg;
  wire  [3:0]             trie_ce;
  wire  [3:0]             trie_we;
  wire  [10:0]            trie_addr [4];
  wire  [38:0]            trie_rdata [4];

  // TRIE WORD DECODE
  wire  [38:0]            word [4];
  wire  [3:0]             read_last;
  wire  [1:0]             read_bank [4];
  wire  [4:0]             read_entry [4];
  wire  [7:0]             read_gen [4];
  logic [3:0]             word_leaf;
  logic [3:0]             word_child;
  logic [3:0]             step;
  logic [3:0]             finish;

  // EXIT QUEUES
  wire  [RESULT_BITS-1:0] exit_slot [4][2];
  wire                    exit_slot_clk [4][2];
  logic [3:0]             exit_write_ptr;
  logic [3:0]             exit_read_ptr;
  logic [1:0]             exit_fill [4];        // occupancy, thermometer coded
  logic [1:0]             exit_fill_next [4];
  logic [3:0]             exit_push;
  logic [RESULT_BITS-1:0] exit_word [4];
  logic [3:0]             exit_head [4];        // bank of each queue head, one-hot
  logic [3:0]             exit_head_next [4];

  wire  [RESULT_BITS-1:0] root_exit_slot [ROOT_EXIT_DEPTH];
  wire  [ROOT_EXIT_DEPTH-1:0] root_exit_clk;
  logic [1:0]             root_exit_write_ptr;
  logic [1:0]             root_exit_read_ptr;
  logic [2:0]             root_exit_count;
  logic                   root_exit_push;
  logic [RESULT_BITS-1:0] root_exit_word;
  logic [3:0]             root_exit_head;
  logic [3:0]             root_exit_head_next;

  // FILL PORTS
  wire  [4:0]             source_valid;
  wire  [RESULT_BITS-1:0] source_word [5];
  logic [4:0]             source_pop;
  logic [1:0]             fill_turn;            // macro queue that goes first this cycle
  logic [15:0]            fill_ahead;           // macro queue order, as in first_of
  logic [4:0]             fill_request [4];
  logic [4:0]             fill_grant [4];
  logic [RESULT_BITS-1:0] fill_word [4];
  wire  [3:0]             fill_clk;

  // CONFIGURATION READ
  logic       access_read_root;
  logic [1:0] access_read_macro;

  // MISS QUEUE
  // Each bank owns four places, one per credit, so a miss always finds a
  // free one. Misses leave in any order.
  for (genvar b = 0; b < 4; b++) begin : g_miss
    assign miss_in[b] = {miss_entry[b], miss_key[b]};

    always_comb begin
      logic [3:0] empty;
      empty = ~queue_valid[4 * b +: 4];
      queue_put[4 * b]     = miss_valid[b] & empty[0];
      queue_put[4 * b + 1] = miss_valid[b] & empty[1] & ~empty[0];
      queue_put[4 * b + 2] = miss_valid[b] & empty[2] & ~(|empty[1:0]);
      queue_put[4 * b + 3] = miss_valid[b] & empty[3] & ~(|empty[2:0]);
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      rc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (queue_put[4 * b + k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_slot_clk[4 * b + k])
      );

      logic [44:0] stored;

      always_ff @(posedge queue_slot_clk[4 * b + k]) begin
        stored <= miss_in[b];
      end

      assign queue_slot[4 * b + k] = stored;
    end
  end

  // Misses of different banks that arrive together are ordered by bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_ahead <= '0;
    end else begin
      queue_valid <= (queue_valid & ~take) | queue_put;
      for (int i = 0; i < QUEUE_SIZE; i++) begin
        for (int j = i + 1; j < QUEUE_SIZE; j++) begin
          if (queue_put[j]) begin
            queue_ahead[pair_of(i, j)] <= 1'b1;
          end else if (queue_put[i]) begin
            queue_ahead[pair_of(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        miss_credit[b] <= |take[4 * b +: 4];
      end
    end
  end

  // START MACRO PREFERENCE
  // A new walk should start on the macro that the fewest walks are heading
  // for, so that the four macros stay busy. The counts take a cycle and the
  // comparison another. The walk chosen two cycles ago is added to the
  // counts, and the one chosen in the last cycle through light_after.
  // Every pair of macros is compared, because the lightest macro often has
  // no queued miss (no VRF of the table may start there) and the choice then
  // falls to the lightest macro that has one.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [CONTEXTS+1:0] heading;
      for (int j = 0; j < CONTEXTS; j++) begin
        heading[j] = walk_on[j][m];
      end
      heading[CONTEXTS]     = request_valid & request_on[m];
      heading[CONTEXTS + 1] = look_valid & look_on[m];
      walk_count[m] = count_of(heading);
      count_now[m]  = count_q[m] + {4'd0, request_fresh & request_on[m]};
    end
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 4; k++) begin
        light_now[m][k] = count_now[m] <= count_now[k];
        for (int r = 0; r < 4; r++) begin
          if (r == m && r != k) begin
            light_plus[r][m][k] = count_now[m] < count_now[k];
          end else if (r == k && r != m) begin
            light_plus[r][m][k] = {1'b0, count_now[m]} <= {1'b0, count_now[k]} + 6'd1;
          end else begin
            light_plus[r][m][k] = count_now[m] <= count_now[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        count_q[m]     <= '0;
        light_plain[m] <= '1;
        for (int r = 0; r < 4; r++) begin
          light_after[r][m] <= '1;
        end
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        count_q[m]     <= walk_count[m];
        light_plain[m] <= light_now[m];
        for (int r = 0; r < 4; r++) begin
          light_after[r][m] <= light_plus[r][m];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      light[m] = request_fresh ? '0 : light_plain[m];
      for (int r = 0; r < 4; r++) begin
        light[m] = light[m] | ({4{request_fresh & request_on[r]}} & light_after[r][m]);
      end
      start_queued[m] = 1'b0;
      for (int i = 0; i < QUEUE_SIZE; i++) begin
        start_queued[m] = start_queued[m] | (queue_valid[i] & (queue_slot[i][33:32] == m[1:0]));
      end
    end
    for (int m = 0; m < 4; m++) begin
      prefer[m] = start_queued[m];
      for (int k = 0; k < 4; k++) begin
        if (k != m) begin
          prefer[m] = prefer[m] & (~start_queued[k] | light[m][k]);
        end
      end
    end
  end

  // ROOT READ CHOICE
  // Any queued miss can go. The oldest one whose first macro is preferred
  // goes, and a queued miss always has a preferred macro. A miss that has
  // stayed oldest for 64 cycles goes next, so that none waits forever. A miss is taken only
  // when a context is sure to be free after its root read and an early
  // NO_ROUTE would find room.
  assign urgent = wait_count[6];
  assign oldest = first_arrived(queue_valid, queue_ahead);

  always_comb begin
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      queue_match[i] = queue_valid[i] & prefer[queue_slot[i][33:32]];
    end
    if (urgent) begin
      pick = oldest;
    end else begin
      pick = first_arrived(queue_match, queue_ahead);
    end
    for (int m = 0; m < 4; m++) begin
      pick_on[m] = 1'b0;
      for (int i = 0; i < QUEUE_SIZE; i++) begin
        pick_on[m] = pick_on[m] | (pick[i] & (queue_slot[i][33:32] == m[1:0]));
      end
    end
  end

  assign root_cfg    = access_valid & access_root;
  assign root_issue  = request_valid & ~root_cfg;
  assign root_room   = ({1'b0, root_exit_count} + {3'b000, look_valid} + {3'b000, request_valid}) <= 4'd3;
  assign root_choose = (|queue_valid) & walk_room & root_room & (~request_valid | root_issue);
  assign take        = pick & {QUEUE_SIZE{root_choose}};

  // The oldest miss is taken when it is urgent or its macro is preferred, because the
  // choice among preferred misses goes by age. Written so, the counter skips the choice.
  assign oldest_taken = root_choose & (urgent | (|(oldest & queue_match)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (~(|queue_valid) | oldest_taken) begin
      wait_count <= '0;
    end else if (!urgent) begin
      wait_count <= wait_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_fresh <= 1'b0;
      look_valid    <= 1'b0;
    end else begin
      request_valid <= root_choose | (request_valid & ~root_issue);
      request_fresh <= root_choose;
      look_valid    <= root_issue;
    end
  end

  rc_clock_gate u_root_request_gate (
    .clk         (clk),
    .enable      (root_choose | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (root_request_clk)
  );

  always_ff @(posedge root_request_clk) begin
    request_pick    <= pick;
    request_bank[1] <= |pick[15:8];
    request_bank[0] <= (|pick[7:4]) | (|pick[15:12]);
    request_on      <= pick_on;
  end

  // The picked miss is read from its queue place in the cycle after the
  // choice, because a new miss can be stored there at the end of that cycle
  // at the earliest. It is kept while a configuration access holds the root
  // table.
  always_comb begin
    picked_miss = '0;
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      picked_miss = picked_miss | ({45{request_pick[i]}} & queue_slot[i]);
    end
  end

  rc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (request_fresh | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_miss <= picked_miss;
  end

  assign request_miss = request_fresh ? picked_miss : held_miss;

  // ROOT READ
  // A configuration access to the root table takes the cycle, and the
  // chosen miss waits.
  assign root_ce   = root_issue | root_cfg;
  assign root_we   = root_cfg & access_write;
  assign root_addr = root_cfg ? access_addr[7:0] : request_miss[39:32];

  rc_sram_256x64 u_root (
    .clk   (clk),
    .ce    (root_ce),
    .we    (root_we),
    .addr  (root_addr),
    .wdata ({25'd0, access_wdata}),
    .rdata (root_rdata)
  );

  rc_clock_gate u_root_stage_gate (
    .clk         (clk),
    .enable      (root_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (root_stage_clk)
  );

  // The walk takes its generation in the cycle of its root read.
  always_ff @(posedge root_stage_clk) begin
    look_bank  <= request_bank;
    look_entry <= request_miss[44:40];
    look_dst   <= request_miss[31:0];
    look_on    <= request_on;
    look_gen   <= gen;
  end

  assign look_route = look_valid & root_rdata[0];
  assign look_empty = look_valid & ~root_rdata[0];

  // WALK CONTEXTS
  // A walk takes a free context after its root read and then waits for a
  // read on its macro, one level at a time. Every walk between the choice and
  // its context is counted against the free contexts. A context is free again
  // once its last level is granted, or once its word ends the walk.
  always_comb begin
    for (int j = 0; j < CONTEXTS; j++) begin
      walk_valid[j] = |walk_on[j];
    end
    free_count = count_of({2'b00, ~walk_valid});
    walk_room  = free_count > ({4'd0, request_valid} + {4'd0, look_valid});
    walk_start = first_walk(~walk_valid) & {CONTEXTS{look_route}};
  end

  for (genvar j = 0; j < CONTEXTS; j++) begin : g_last
    assign walk_last[j] = walk_level[j] == 3'd7;
  end

  assign walk_release = (walk_granted & walk_last) | walk_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        walk_wait[m] <= '0;
      end
      for (int j = 0; j < CONTEXTS; j++) begin
        walk_on[j] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          walk_wait[m][j] <= (walk_wait[m][j] & ~walk_granted[j]) | (walk_step[j] & walk_on[j][(m + 3) % 4]) |
                             (walk_start[j] & look_on[m]);
        end
      end
      for (int j = 0; j < CONTEXTS; j++) begin
        if (walk_start[j]) begin
          walk_on[j] <= look_on;
        end else if (walk_step[j]) begin
          walk_on[j] <= {walk_on[j][2:0], walk_on[j][3]};
        end else if (walk_release[j]) begin
          walk_on[j] <= '0;
        end
      end
    end
  end

  for (genvar j = 0; j < CONTEXTS; j++) begin : g_walk
    rc_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (walk_start[j] | walk_step[j] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (walk_step_clk[j])
    );

    rc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (walk_start[j] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (walk_start_clk[j])
    );

    logic [2:0]  level_q;
    logic [10:0] addr_q;
    logic [27:0] rest_q;                        // nibbles of the levels after the next read
    logic [1:0]  bank_q;
    logic [4:0]  entry_q;
    logic [7:0]  gen_q;

    always_ff @(posedge walk_step_clk[j]) begin
      if (walk_start[j]) begin
        level_q <= '0;
        addr_q  <= {root_rdata[7:1], look_dst[31:28]};
        rest_q  <= look_dst[27:0];
      end else begin
        level_q <= level_q + 3'd1;
        addr_q  <= {walk_child[j], rest_q[27:24]};
        rest_q  <= {rest_q[23:0], 4'd0};
      end
    end

    always_ff @(posedge walk_start_clk[j]) begin
      bank_q  <= look_bank;
      entry_q <= look_entry;
      gen_q   <= look_gen;
    end

    assign walk_level[j] = level_q;
    assign walk_addr[j]  = addr_q;
    assign walk_bank[j]  = bank_q;
    assign walk_entry[j] = entry_q;
    assign walk_gen[j]   = gen_q;
  end

  // TRIE READ CHOICE
  // Each macro reads for one waiting context per cycle. The context that goes
  // first turns every cycle, so no walk waits long for its macro. Every grant
  // is one wide term over the other requests, not a priority chain, to keep
  // the path to the macro address short.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        grant[m][j] = walk_wait[m][j];
        for (int k = 0; k < CONTEXTS; k++) begin
          if (k < j) begin
            grant[m][j] = grant[m][j] & ~(walk_wait[m][k] & (turn_mask[k] | ~turn_mask[j]));
          end
          if (k > j) begin
            grant[m][j] = grant[m][j] & ~(walk_wait[m][k] & turn_mask[k] & ~turn_mask[j]);
          end
        end
      end
      read_go[m]     = (|walk_wait[m]) & ~stall[m];
      read_addr[m]   = '0;
      grant_last[m]  = 1'b0;
      grant_bank[m]  = '0;
      grant_entry[m] = '0;
      grant_gen[m]   = '0;
      for (int j = 0; j < CONTEXTS; j++) begin
        read_addr[m]   = read_addr[m] | ({11{grant[m][j]}} & walk_addr[j]);
        grant_last[m]  = grant_last[m] | (grant[m][j] & walk_last[j]);
        grant_bank[m]  = grant_bank[m] | ({2{grant[m][j]}} & walk_bank[j]);
        grant_entry[m] = grant_entry[m] | ({5{grant[m][j]}} & walk_entry[j]);
        grant_gen[m]   = grant_gen[m] | ({8{grant[m][j]}} & walk_gen[j]);
      end
    end
    walk_granted = '0;
    for (int m = 0; m < 4; m++) begin
      walk_granted = walk_granted | (grant[m] & {CONTEXTS{~stall[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= '1;
    end else if (turn_mask[CONTEXTS-1] & ~turn_mask[CONTEXTS-2]) begin
      turn_mask <= '1;
    end else begin
      turn_mask <= {turn_mask[CONTEXTS-2:0], 1'b0};
    end
  end

  // TRIE MACROS
  // A configuration access takes its macro for one cycle and stalls every
  // read, so that the trie macros keep the order of the configuration writes.
  // A full exit queue that does not drain in this cycle stalls its own macro.
  assign cfg_stall = access_valid & ~access_root;

  for (genvar m = 0; m < 4; m++) begin : g_trie
    assign exit_block[m] = exit_fill[m][1] & ~source_pop[m];
    assign stall[m]      = cfg_stall | exit_block[m];
    assign trie_cfg[m]   = cfg_stall & (access_macro == 2'(m));
    assign trie_ce[m]    = trie_cfg[m] | read_go[m];
    assign trie_we[m]    = trie_cfg[m] & access_write;
    assign trie_addr[m]  = trie_cfg[m] ? access_addr : read_addr[m];

    rc_sram_2048x39 u_trie (
      .clk   (clk),
      .ce    (trie_ce[m]),
      .we    (trie_we[m]),
      .addr  (trie_addr[m]),
      .wdata (access_wdata),
      .rdata (trie_rdata[m])
    );

    // A stall keeps the read in flight, which is decoded after it. The
    // result fields go with the read, because a context reading its last
    // level is free before its word is decoded.
    wire read_clk;

    rc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (~stall[m] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic                valid_q;
    logic [CONTEXTS-1:0] walk_q;
    logic                last_q;
    logic [1:0]          bank_q;
    logic [4:0]          entry_q;
    logic [7:0]          gen_q;

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= read_go[m];
      end
    end

    always_ff @(posedge read_clk) begin
      walk_q  <= grant[m];
      last_q  <= grant_last[m];
      bank_q  <= grant_bank[m];
      entry_q <= grant_entry[m];
      gen_q   <= grant_gen[m];
    end

    assign read_valid[m] = valid_q;
    assign read_walk[m]  = walk_q;
    assign read_last[m]  = last_q;
    assign read_bank[m]  = bank_q;
    assign read_entry[m] = entry_q;
    assign read_gen[m]   = gen_q;

    // Read data lasts one cycle, so it is kept across a stall.
    wire         hold_clk;
    logic        stall_prev;
    logic [38:0] hold_q;

    rc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((stall[m] & ~stall_prev) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= trie_rdata[m];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_prev <= 1'b0;
      end else begin
        stall_prev <= stall[m];
      end
    end

    assign word[m] = stall_prev ? hold_q : trie_rdata[m];
  end

  // TRIE WORD DECODE
  // A context freed by the grant of its last level can be read for a new
  // walk before the old read is decoded, so a last-level read never touches
  // its context.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      word_leaf[m]  = word[m][38:37] == KIND_LEAF;
      word_child[m] = (word[m][38:37] == KIND_CHILD) & ~read_last[m];
      step[m]       = read_valid[m] & ~stall[m] & word_child[m];
      finish[m]     = read_valid[m] & ~stall[m] & ~word_child[m];
    end
    for (int j = 0; j < CONTEXTS; j++) begin
      walk_step[j]   = 1'b0;
      walk_finish[j] = 1'b0;
      walk_child[j]  = '0;
      for (int m = 0; m < 4; m++) begin
        walk_step[j]   = walk_step[j] | (read_walk[m][j] & step[m]);
        walk_finish[j] = walk_finish[j] | (read_walk[m][j] & finish[m] & ~read_last[m]);
        walk_child[j]  = walk_child[j] | ({7{read_walk[m][j] & ~read_last[m]}} & word[m][6:0]);
      end
    end
  end

  // EXIT QUEUES
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      exit_push[m] = finish[m];
      exit_word[m] = {read_bank[m], read_entry[m], STATUS_NO_ROUTE, 20'd0, 12'd0, read_gen[m]};
      if (word_leaf[m]) begin
        exit_word[m] = {read_bank[m], read_entry[m], STATUS_WALKED, word[m][19:0], word[m][31:20], read_gen[m]};
      end
      exit_fill_next[m] = exit_fill[m];
      if (exit_push[m] & ~source_pop[m]) begin
        exit_fill_next[m] = {exit_fill[m][0], 1'b1};
      end
      if (source_pop[m] & ~exit_push[m]) begin
        exit_fill_next[m] = {1'b0, exit_fill[m][1]};
      end
    end
    root_exit_push = look_empty;
    root_exit_word = {look_bank, look_entry, STATUS_NO_ROUTE, 20'd0, 12'd0, look_gen};
  end

  // HEAD BANKS
  // Each exit queue keeps the bank of its next head in a register, so that
  // the fill ports read no queue slot before they choose. The pop decides the
  // trie stall in the same cycle, so a slot read there would lengthen the
  // path from the stall to the walk contexts.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic       next_read;
      logic [1:0] head_bank;
      next_read = exit_read_ptr[m] ^ source_pop[m];
      head_bank = exit_slot[m][next_read][48:47];
      if (exit_push[m] & (exit_write_ptr[m] == next_read)) begin
        head_bank = read_bank[m];
      end
      exit_head_next[m] = 4'b0001 << head_bank;
    end
  end

  always_comb begin
    logic [1:0] next_read;
    logic [1:0] head_bank;
    next_read = root_exit_read_ptr + {1'b0, source_pop[4]};
    head_bank = root_exit_slot[next_read][48:47];
    if (root_exit_push & (root_exit_write_ptr == next_read)) begin
      head_bank = look_bank;
    end
    root_exit_head_next = 4'b0001 << head_bank;
  end

  for (genvar m = 0; m < 4; m++) begin : g_exit
    for (genvar i = 0; i < 2; i++) begin : g_slot
      rc_clock_gate u_exit_gate (
        .clk         (clk),
        .enable      ((exit_push[m] & (exit_write_ptr[m] == 1'(i))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (exit_slot_clk[m][i])
      );

      logic [RESULT_BITS-1:0] stored;

      always_ff @(posedge exit_slot_clk[m][i]) begin
        stored <= exit_word[m];
      end

      assign exit_slot[m][i] = stored;
    end

    assign source_valid[m] = exit_fill[m][0];
    assign source_word[m]  = exit_slot[m][exit_read_ptr[m]];
  end

  for (genvar i = 0; i < ROOT_EXIT_DEPTH; i++) begin : g_root_exit
    rc_clock_gate u_root_exit_gate (
      .clk         (clk),
      .enable      ((root_exit_push & (root_exit_write_ptr == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (root_exit_clk[i])
    );

    logic [RESULT_BITS-1:0] stored;

    always_ff @(posedge root_exit_clk[i]) begin
      stored <= root_exit_word;
    end

    assign root_exit_slot[i] = stored;
  end

  assign source_valid[4] = root_exit_count != 3'd0;
  assign source_word[4]  = root_exit_slot[root_exit_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_write_ptr      <= '0;
      exit_read_ptr       <= '0;
      root_exit_write_ptr <= '0;
      root_exit_read_ptr  <= '0;
      root_exit_count     <= '0;
      root_exit_head      <= '0;
    end else begin
      exit_write_ptr      <= exit_write_ptr ^ exit_push;
      exit_read_ptr       <= exit_read_ptr ^ source_pop[3:0];
      root_exit_write_ptr <= root_exit_write_ptr + {1'b0, root_exit_push};
      root_exit_read_ptr  <= root_exit_read_ptr + {1'b0, source_pop[4]};
      root_exit_count     <= root_exit_count + {2'b00, root_exit_push} - {2'b00, source_pop[4]};
      root_exit_head      <= root_exit_head_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!rst_n) begin
        exit_fill[m] <= '0;
        exit_head[m] <= '0;
      end else begin
        exit_fill[m] <= exit_fill_next[m];
        exit_head[m] <= exit_head_next[m];
      end
    end
  end

  // FILL PORTS
  // Each bank takes one result per cycle. The macro queues take turns ahead
  // of the early NO_ROUTE queue, whose reads stop when it fills.
  always_comb begin
    source_pop = '0;
    for (int b = 0; b < 4; b++) begin
      logic [3:0] macro_pick;
      for (int m = 0; m < 4; m++) begin
        fill_request[b][m] = source_valid[m] & exit_head[m][b];
      end
      fill_request[b][4] = source_valid[4] & root_exit_head[b];
      macro_pick    = first_of(fill_request[b][3:0], fill_ahead);
      fill_grant[b] = {fill_request[b][4] & ~(|fill_request[b][3:0]), macro_pick};
      fill_word[b]  = '0;
      for (int s = 0; s < 5; s++) begin
        fill_word[b] = fill_word[b] | ({RESULT_BITS{fill_grant[b][s]}} & source_word[s]);
      end
      source_pop = source_pop | fill_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_turn  <= '0;
      fill_ahead <= order_from(2'd0);
      fill_valid <= '0;
    end else begin
      fill_turn  <= fill_turn + 2'd1;
      fill_ahead <= order_from(fill_turn + 2'd1);
      for (int b = 0; b < 4; b++) begin
        fill_valid[b] <= |fill_request[b];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_fill
    rc_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      ((|fill_request[b]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[b])
    );

    logic [46:0] result_q;

    always_ff @(posedge fill_clk[b]) begin
      result_q <= fill_word[b][46:0];
    end

    assign fill_entry[b]   = result_q[46:42];
    assign fill_status[b]  = result_q[41:40];
    assign fill_nexthop[b] = result_q[39:20];
    assign fill_leaf[b]    = result_q[19:8];
    assign fill_gen[b]     = result_q[7:0];
  end

  // CONFIGURATION READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read_root  <= 1'b0;
      access_read_macro <= '0;
    end else begin
      access_read_root  <= access_root;
      access_read_macro <= access_macro;
    end
  end

  assign access_rdata = access_read_root ? root_rdata[38:0] : trie_rdata[access_read_macro];

endmodule
