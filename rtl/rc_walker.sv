// Trie walker with per-bank miss queues, the root table and a barrel of walk contexts.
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

  localparam int POOL_SIZE = 4;
  localparam int ROOT_EXIT_DEPTH = 4;

  localparam logic [1:0] KIND_LEAF = 2'b01;
  localparam logic [1:0] KIND_CHILD = 2'b10;
  localparam logic [1:0] STATUS_WALKED = 2'b01;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'b10;

  // Result word: [48:47] bank, [46:42] entry, [41:40] status, [39:20] next hop, [19:8] leaf bits, [7:0] gen
  localparam int RESULT_BITS = 49;

  function automatic logic [3:0] nibble_of(input logic [31:0] dst, input logic [2:0] level);
    logic [3:0] value;
    case (level)
      3'd0: value = dst[31:28];
      3'd1: value = dst[27:24];
      3'd2: value = dst[23:20];
      3'd3: value = dst[19:16];
      3'd4: value = dst[15:12];
      3'd5: value = dst[11:8];
      3'd6: value = dst[7:4];
      default: value = dst[3:0];
    endcase
    return value;
  endfunction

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

  // Arrays indexed by loop variables are unpacked, because Icarus takes a
  // variable index into a packed array only as the last index.

  // MISS QUEUES
  logic [44:0]      miss_in [4];
  wire  [44:0]      miss_slot [4][4];
  wire              miss_slot_clk [4][4];
  logic [1:0]       miss_write_ptr [4];
  logic [1:0]       miss_read_ptr [4];
  logic [3:0]       miss_fill [4];              // occupancy, thermometer coded
  logic [3:0]       miss_fill_next [4];
  logic [1:0]       miss_macro [4][4];          // first macro of each queued walk, head at index 0
  logic [1:0]       miss_macro_next [4][4];
  wire  [44:0]      miss_head [4];
  logic [3:0]       miss_waiting;

  // ROOT STAGE
  logic [15:0]      root_ahead;                 // bank order, as in first_of
  logic [3:0]       macro_absent;
  logic [3:0]       miss_prefer;
  logic [3:0]       root_choice;
  logic [3:0]       root_pick;
  logic [3:0]       root_take;
  logic [1:0]       root_bank;
  logic [44:0]      root_miss;
  logic             root_cfg;
  logic             root_room;
  logic             root_choose;
  logic             root_issue;
  logic             root_ce;
  logic             root_we;
  logic [7:0]       root_addr;
  wire              root_request_clk;
  logic             request_valid;
  logic [1:0]       request_bank;
  logic [44:0]      request_miss;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      root_rdata;                 // bits 63:39 are written zero
  /* verilator lint_on UNUSEDSIGNAL */
  wire              root_stage_clk;
  logic             look_valid;
  logic [1:0]       look_bank;
  logic [4:0]       look_entry;
  logic [31:0]      look_dst;
  logic [1:0]       look_macro;
  logic [7:0]       look_gen;
  logic             look_route;
  logic             look_empty;

  // POOL OF WALKS WAITING FOR THEIR FIRST TRIE MACRO
  logic [POOL_SIZE-1:0] pool_valid;
  logic [15:0]      pool_older;                 // bit 4i + j: entry i arrived before entry j
  wire  [1:0]       pool_bank [POOL_SIZE];
  wire  [4:0]       pool_entry [POOL_SIZE];
  wire  [7:0]       pool_gen [POOL_SIZE];
  wire  [31:0]      pool_dst [POOL_SIZE];
  wire  [1:0]       pool_macro [POOL_SIZE];
  wire  [10:0]      pool_addr [POOL_SIZE];
  wire  [POOL_SIZE-1:0] pool_clk;
  logic [POOL_SIZE-1:0] pool_free;
  logic [POOL_SIZE-1:0] pool_put;
  logic [POOL_SIZE-1:0] pool_leave;
  logic [2:0]       pool_count;
  logic [POOL_SIZE-1:0] pool_candidate [4];
  logic [POOL_SIZE-1:0] pool_pick [4];
  logic [3:0]       pool_offer;

  // BARREL
  logic             stall;
  logic             stall_prev;
  logic             exit_full;
  wire              ring_clk;
  wire              hold_clk;
  wire  [3:0]       trie_cfg;
  wire  [3:0]       trie_ce;
  wire  [3:0]       trie_we;
  wire  [10:0]      trie_addr [4];
  wire  [38:0]      trie_rdata [4];
  logic [38:0]      hold_rdata [4];
  logic [38:0]      word [4];

  logic [3:0]       adr_valid;
  logic [1:0]       adr_bank [4];
  logic [4:0]       adr_entry [4];
  logic [7:0]       adr_gen [4];
  logic [31:0]      adr_dst [4];
  logic [2:0]       adr_level [4];
  logic [10:0]      adr_addr [4];

  logic [3:0]       dat_valid;
  logic [1:0]       dat_bank [4];
  logic [4:0]       dat_entry [4];
  logic [7:0]       dat_gen [4];
  logic [31:0]      dat_dst [4];
  logic [2:0]       dat_level [4];

  logic [3:0]       word_leaf;
  logic [3:0]       word_child;
  logic [3:0]       walk_next;
  logic [3:0]       walk_done;
  logic [2:0]       next_level [4];
  logic [3:0]       next_nibble [4];
  logic [3:0]       enter;

  // EXIT QUEUES
  wire  [RESULT_BITS-1:0] exit_slot [4][2];
  wire                    exit_slot_clk [4][2];
  logic [3:0]             exit_write_ptr;
  logic [3:0]             exit_read_ptr;
  logic [1:0]             exit_fill [4];        // occupancy, thermometer coded
  logic [1:0]             exit_fill_next [4];
  logic [3:0]             exit_push;
  logic [RESULT_BITS-1:0] exit_word [4];

  wire  [RESULT_BITS-1:0] root_exit_slot [ROOT_EXIT_DEPTH];
  wire  [ROOT_EXIT_DEPTH-1:0] root_exit_clk;
  logic [1:0]             root_exit_write_ptr;
  logic [1:0]             root_exit_read_ptr;
  logic [2:0]             root_exit_count;
  logic                   root_exit_push;
  logic [RESULT_BITS-1:0] root_exit_word;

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

  // MISS QUEUES
  for (genvar b = 0; b < 4; b++) begin : g_miss
    assign miss_in[b] = {miss_entry[b], miss_key[b]};

    for (genvar i = 0; i < 4; i++) begin : g_slot
      rc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((miss_valid[b] & (miss_write_ptr[b] == 2'(i))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (miss_slot_clk[b][i])
      );

      logic [44:0] stored;

      always_ff @(posedge miss_slot_clk[b][i]) begin
        stored <= miss_in[b];
      end

      assign miss_slot[b][i] = stored;
    end

    assign miss_head[b] = miss_slot[b][miss_read_ptr[b]];
  end

  // The first macros move with the queue so that the head's macro is a flop.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] kept_fill;
      logic [3:0] free_slot;
      kept_fill = root_take[b] ? {1'b0, miss_fill[b][3:1]} : miss_fill[b];
      free_slot = ~kept_fill & {kept_fill[2:0], 1'b1} & {4{miss_valid[b]}};
      miss_fill_next[b] = kept_fill | free_slot;
      for (int i = 0; i < 4; i++) begin
        logic [1:0] kept_macro;
        kept_macro = miss_macro[b][i];
        if (root_take[b]) begin
          kept_macro = (i == 3) ? 2'd0 : miss_macro[b][(i + 1) % 4];
        end
        miss_macro_next[b][i] = free_slot[i] ? miss_in[b][33:32] : kept_macro;
      end
      miss_waiting[b] = miss_fill[b][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        miss_write_ptr[b] <= '0;
        miss_read_ptr[b]  <= '0;
        miss_fill[b]      <= '0;
        for (int i = 0; i < 4; i++) begin
          miss_macro[b][i] <= '0;
        end
      end else begin
        miss_write_ptr[b] <= miss_write_ptr[b] + {1'b0, miss_valid[b]};
        miss_read_ptr[b]  <= miss_read_ptr[b] + {1'b0, root_take[b]};
        miss_fill[b]      <= miss_fill_next[b];
        for (int i = 0; i < 4; i++) begin
          miss_macro[b][i] <= miss_macro_next[b][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit <= '0;
    end else begin
      miss_credit <= root_take;
    end
  end

  // ROOT READ CHOICE
  // The banks take turns. A miss is taken only when its root result, a pool
  // entry or an early NO_ROUTE, is sure to find room two cycles later. A bank
  // whose next walk starts on a macro that no waiting walk covers goes first,
  // so that a freed barrel place finds a walk more often.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_absent[m] = ~pool_offer[m] & ~(look_valid & (look_macro == m[1:0])) &
                        ~(request_valid & (request_miss[33:32] == m[1:0]));
    end
    for (int b = 0; b < 4; b++) begin
      miss_prefer[b] = miss_waiting[b] & macro_absent[miss_macro[b][0]];
    end
  end

  assign root_cfg    = access_valid & access_root;
  assign root_issue  = request_valid & ~root_cfg;
  assign root_room   = ({1'b0, pool_count} + {3'b000, look_valid} + {3'b000, request_valid} <= 4'd3) &
                       ({1'b0, root_exit_count} + {3'b000, look_valid} + {3'b000, request_valid} <= 4'd3);
  assign root_choice = (|miss_prefer) ? miss_prefer : miss_waiting;
  assign root_pick   = first_of(root_choice, root_ahead);
  assign root_choose = (|miss_waiting) & root_room & (~request_valid | root_issue);
  assign root_take   = root_pick & {4{root_choose}};

  always_comb begin
    root_bank = 2'd0;
    root_miss = '0;
    for (int b = 0; b < 4; b++) begin
      if (root_pick[b]) begin
        root_bank = b[1:0];
      end
      root_miss = root_miss | ({45{root_pick[b]}} & miss_head[b]);
    end
  end

  // After a bank is served, the bank after it goes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      look_valid    <= 1'b0;
      root_ahead    <= order_from(2'd0);
    end else begin
      request_valid <= root_choose | (request_valid & ~root_issue);
      look_valid    <= root_issue;
      if (root_choose) begin
        root_ahead <= order_from(root_bank + 2'd1);
      end
    end
  end

  rc_clock_gate u_root_request_gate (
    .clk         (clk),
    .enable      (root_choose | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (root_request_clk)
  );

  always_ff @(posedge root_request_clk) begin
    request_bank <= root_bank;
    request_miss <= root_miss;
  end

  // ROOT READ
  // A configuration access to the root table takes the cycle, and the
  // chosen miss waits in its register.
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
    look_macro <= request_miss[33:32];
    look_gen   <= gen;
  end

  assign look_route = look_valid & root_rdata[0];
  assign look_empty = look_valid & ~root_rdata[0];

  // POOL
  always_comb begin
    pool_free  = ~pool_valid & (pool_valid + {{(POOL_SIZE-1){1'b0}}, 1'b1});
    pool_put   = pool_free & {POOL_SIZE{look_route}};
    pool_count = '0;
    for (int i = 0; i < POOL_SIZE; i++) begin
      pool_count = pool_count + {2'b00, pool_valid[i]};
    end
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < POOL_SIZE; i++) begin
        pool_candidate[m][i] = pool_valid[i] & (pool_macro[i] == m[1:0]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < POOL_SIZE; i++) begin
        pool_pick[m][i] = pool_candidate[m][i];
        for (int j = 0; j < POOL_SIZE; j++) begin
          if (j != i) begin
            pool_pick[m][i] = pool_pick[m][i] & ~(pool_candidate[m][j] & pool_older[4 * j + i]);
          end
        end
      end
      pool_offer[m] = |pool_candidate[m];
    end
  end

  always_comb begin
    pool_leave = '0;
    for (int m = 0; m < 4; m++) begin
      pool_leave = pool_leave | (pool_pick[m] & {POOL_SIZE{enter[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= '0;
      pool_older <= '0;
    end else begin
      pool_valid <= (pool_valid & ~pool_leave) | pool_put;
      for (int i = 0; i < POOL_SIZE; i++) begin
        if (pool_put[i]) begin
          for (int j = 0; j < POOL_SIZE; j++) begin
            pool_older[4 * i + j] <= 1'b0;
            pool_older[4 * j + i] <= pool_valid[j] & (j != i);
          end
        end
      end
    end
  end

  for (genvar i = 0; i < POOL_SIZE; i++) begin : g_pool
    rc_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (pool_put[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (pool_clk[i])
    );

    logic [1:0]  bank_q;
    logic [4:0]  entry_q;
    logic [7:0]  gen_q;
    logic [31:0] dst_q;
    logic [1:0]  macro_q;
    logic [10:0] addr_q;

    always_ff @(posedge pool_clk[i]) begin
      bank_q  <= look_bank;
      entry_q <= look_entry;
      gen_q   <= look_gen;
      dst_q   <= look_dst;
      macro_q <= look_macro;
      addr_q  <= {root_rdata[7:1], look_dst[31:28]};
    end

    assign pool_bank[i]  = bank_q;
    assign pool_entry[i] = entry_q;
    assign pool_gen[i]   = gen_q;
    assign pool_dst[i]   = dst_q;
    assign pool_macro[i] = macro_q;
    assign pool_addr[i]  = addr_q;
  end

  // TRIE MACROS
  // A configuration access takes its macro for one cycle and stalls the whole
  // barrel, so every context keeps its place in the macro order.
  assign stall = (access_valid & ~access_root) | exit_full;

  for (genvar m = 0; m < 4; m++) begin : g_trie
    assign trie_cfg[m]  = access_valid & ~access_root & (access_macro == 2'(m));
    assign trie_ce[m]   = trie_cfg[m] | (adr_valid[m] & ~stall);
    assign trie_we[m]   = trie_cfg[m] & access_write;
    assign trie_addr[m] = trie_cfg[m] ? access_addr : adr_addr[m];

    rc_sram_2048x39 u_trie (
      .clk   (clk),
      .ce    (trie_ce[m]),
      .we    (trie_we[m]),
      .addr  (trie_addr[m]),
      .wdata (access_wdata),
      .rdata (trie_rdata[m])
    );
  end

  // Read data lasts one cycle, so it is kept across a stall.
  rc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((stall & ~stall_prev) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int m = 0; m < 4; m++) begin
      hold_rdata[m] <= trie_rdata[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_prev <= 1'b0;
    end else begin
      stall_prev <= stall;
    end
  end

  // TRIE WORD DECODE
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      word[m]        = stall_prev ? hold_rdata[m] : trie_rdata[m];
      word_leaf[m]   = word[m][38:37] == KIND_LEAF;
      word_child[m]  = (word[m][38:37] == KIND_CHILD) & (dat_level[m] != 3'd7);
      walk_next[m]   = dat_valid[m] & word_child[m];
      walk_done[m]   = dat_valid[m] & ~word_child[m];
      next_level[m]  = dat_level[m] + 3'd1;
      next_nibble[m] = nibble_of(dat_dst[m], next_level[m]);
    end
    for (int n = 0; n < 4; n++) begin
      enter[n] = ~stall & ~walk_next[(n + 3) % 4] & pool_offer[n];
    end
  end

  // BARREL REGISTERS
  // A context reads macro m from its address stage, decodes the word in its
  // data stage and moves on to the address stage of macro m + 1. A context
  // that ends frees that place for a pool walk whose first level is there.
  rc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (~stall | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      adr_valid <= '0;
      dat_valid <= '0;
    end else begin
      dat_valid <= adr_valid;
      for (int n = 0; n < 4; n++) begin
        adr_valid[n] <= walk_next[(n + 3) % 4] | pool_offer[n];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int m = 0; m < 4; m++) begin
      dat_bank[m]  <= adr_bank[m];
      dat_entry[m] <= adr_entry[m];
      dat_gen[m]   <= adr_gen[m];
      dat_dst[m]   <= adr_dst[m];
      dat_level[m] <= adr_level[m];
    end
    for (int n = 0; n < 4; n++) begin
      if (walk_next[(n + 3) % 4]) begin
        adr_bank[n]  <= dat_bank[(n + 3) % 4];
        adr_entry[n] <= dat_entry[(n + 3) % 4];
        adr_gen[n]   <= dat_gen[(n + 3) % 4];
        adr_dst[n]   <= dat_dst[(n + 3) % 4];
        adr_level[n] <= next_level[(n + 3) % 4];
        adr_addr[n]  <= {word[(n + 3) % 4][6:0], next_nibble[(n + 3) % 4]};
      end else begin
        adr_bank[n]  <= '0;
        adr_entry[n] <= '0;
        adr_gen[n]   <= '0;
        adr_dst[n]   <= '0;
        adr_level[n] <= '0;
        adr_addr[n]  <= '0;
        for (int i = 0; i < POOL_SIZE; i++) begin
          if (pool_pick[n][i]) begin
            adr_bank[n]  <= pool_bank[i];
            adr_entry[n] <= pool_entry[i];
            adr_gen[n]   <= pool_gen[i];
            adr_dst[n]   <= pool_dst[i];
            adr_addr[n]  <= pool_addr[i];
          end
        end
      end
    end
  end

  // EXIT QUEUES
  // A full queue stalls the barrel one cycle later, and the fill ports drain it.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      exit_push[m] = ~stall & walk_done[m];
      exit_word[m] = {dat_bank[m], dat_entry[m], STATUS_NO_ROUTE, 20'd0, 12'd0, dat_gen[m]};
      if (word_leaf[m]) begin
        exit_word[m] = {dat_bank[m], dat_entry[m], STATUS_WALKED, word[m][19:0], word[m][31:20], dat_gen[m]};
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
      exit_full           <= 1'b0;
      root_exit_write_ptr <= '0;
      root_exit_read_ptr  <= '0;
      root_exit_count     <= '0;
    end else begin
      exit_write_ptr      <= exit_write_ptr ^ exit_push;
      exit_read_ptr       <= exit_read_ptr ^ source_pop[3:0];
      exit_full           <= exit_fill_next[0][1] | exit_fill_next[1][1] | exit_fill_next[2][1] | exit_fill_next[3][1];
      root_exit_write_ptr <= root_exit_write_ptr + {1'b0, root_exit_push};
      root_exit_read_ptr  <= root_exit_read_ptr + {1'b0, source_pop[4]};
      root_exit_count     <= root_exit_count + {2'b00, root_exit_push} - {2'b00, source_pop[4]};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!rst_n) begin
        exit_fill[m] <= '0;
      end else begin
        exit_fill[m] <= exit_fill_next[m];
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
      for (int s = 0; s < 5; s++) begin
        fill_request[b][s] = source_valid[s] & (source_word[s][48:47] == b[1:0]);
      end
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
