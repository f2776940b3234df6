// Lookup queues per port and bank, age arbitration and the request registers toward the banks.
module rc_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           lookup_valid,
  input  logic [1:0][1:0]      lookup_bank,
  input  logic [1:0][39:0]     lookup_key,
  input  logic [1:0][15:0]     lookup_hash,
  input  logic [1:0][15:0]     lookup_tag,
  output wire  [1:0][3:0][2:0] queue_level,
  input  logic [3:0]           bank_hold,
  input  logic [1:0][3:0][2:0] hit_space,      // [port][bank], from the result merge
  output logic [3:0]           req_valid,
  output logic [3:0]           req_on_time,    // taken in its first cycle in the queue
  output wire  [3:0]           req_port,
  output wire  [3:0][7:0]      req_set,
  output wire  [3:0][39:0]     req_key,
  output wire  [3:0][15:0]     req_hash,
  output wire  [3:0][15:0]     req_tag
);

  localparam int WORD_BITS = 72;

  // Arrays indexed by loop variables are unpacked, because Icarus takes a
  // variable index into a packed array only as the last index.
  logic [WORD_BITS-1:0] lookup_word [2];
  logic [1:0]           bank_of [2];
  logic [3:0]           push [2];
  logic [3:0]           pop [2];
  logic [1:0]           write_ptr [2][4];
  logic [1:0]           read_ptr [2][4];
  logic [2:0]           count [2][4];
  logic [2:0]           level [2][4];
  wire  [WORD_BITS-1:0] head [2][4];
  wire  [WORD_BITS-1:0] entry [2][4][4];
  wire                  entry_clk [2][4][4];

  logic [7:0]           order [4];            // port of each queued lookup, oldest at bit 0
  logic [7:0]           order_fill [4];       // occupancy, thermometer coded
  logic [7:0]           order_next [4];
  logic [7:0]           order_fill_next [4];
  logic [3:0]           fresh;                // the oldest lookup was queued in the cycle before
  logic [3:0]           fresh_next;
  logic [3:0]           oldest_port;
  logic [3:0]           hit_room [2];
  logic [3:0]           grant;
  logic [WORD_BITS-1:0] chosen [4];
  logic [9:0]           chosen_fold [4];
  wire  [3:0]           request_clk;

  // QUEUE WRITE
  for (genvar p = 0; p < 2; p++) begin : g_lookup
    assign lookup_word[p] = {lookup_tag[p], lookup_hash[p], lookup_key[p]};
    assign bank_of[p]     = lookup_bank[p];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        push[p][b] = lookup_valid[p] & (bank_of[p] == b[1:0]);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar b = 0; b < 4; b++) begin : g_bank
      for (genvar i = 0; i < 4; i++) begin : g_entry
        rc_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      ((push[p][b] & (write_ptr[p][b] == 2'(i))) | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clk[p][b][i])
        );

        logic [WORD_BITS-1:0] stored;

        always_ff @(posedge entry_clk[p][b][i]) begin
          stored <= lookup_word[p];
        end

        assign entry[p][b][i] = stored;
      end

      assign head[p][b]        = entry[p][b][read_ptr[p][b]];
      assign queue_level[p][b] = level[p][b];
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          write_ptr[p][b] <= '0;
          read_ptr[p][b]  <= '0;
          count[p][b]     <= '0;
        end else begin
          write_ptr[p][b] <= write_ptr[p][b] + {1'b0, push[p][b]};
          read_ptr[p][b]  <= read_ptr[p][b] + {1'b0, pop[p][b]};
          count[p][b]     <= level[p][b];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        level[p][b] = count[p][b] + {2'b00, push[p][b]} - {2'b00, pop[p][b]};
      end
    end
  end

  // ARRIVAL ORDER PER BANK
  // A shift register of port numbers, so that the oldest port is a flop. Both
  // ports can queue for one bank in the same cycle, port 0 first.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] kept_fill;
      logic [7:0] kept_order;
      logic [7:0] first_free;
      logic [7:0] slot0;
      logic [7:0] slot1;
      kept_fill  = grant[b] ? {1'b0, order_fill[b][7:1]} : order_fill[b];
      kept_order = grant[b] ? {1'b0, order[b][7:1]} : order[b];
      first_free = ~kept_fill & {kept_fill[6:0], 1'b1};
      slot0      = first_free & {8{push[0][b]}};
      slot1      = (push[0][b] ? {first_free[6:0], 1'b0} : first_free) & {8{push[1][b]}};
      order_fill_next[b] = kept_fill | slot0 | slot1;
      order_next[b]      = (kept_order & ~slot0) | slot1;
      fresh_next[b]      = ~kept_fill[0] & (push[0][b] | push[1][b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        order[b]      <= '0;
        order_fill[b] <= '0;
        fresh[b]      <= 1'b0;
      end else begin
        order[b]      <= order_next[b];
        order_fill[b] <= order_fill_next[b];
        fresh[b]      <= fresh_next[b];
      end
    end
  end

  // ARBITRATION
  // A lookup goes only when its hit buffer in the result merge keeps a place
  // for it, after the lookup in the request register has taken one.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        hit_room[p][b] = hit_space[p][b] > {2'b00, req_valid[b] & (req_port[b] == p[0])};
      end
    end
    for (int b = 0; b < 4; b++) begin
      oldest_port[b] = order[b][0];
      grant[b]       = order_fill[b][0] & ~bank_hold[b] & (oldest_port[b] ? hit_room[1][b] : hit_room[0][b]);
      pop[0][b]      = grant[b] & ~oldest_port[b];
      pop[1][b]      = grant[b] & oldest_port[b];
      chosen[b]      = oldest_port[b] ? head[1][b] : head[0][b];
      chosen_fold[b] = chosen[b][9:0] ^ chosen[b][19:10] ^ chosen[b][29:20] ^ chosen[b][39:30];
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= '0;
      req_on_time <= '0;
    end else begin
      req_valid   <= grant;
      req_on_time <= grant & fresh;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_request
    rc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (grant[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk[b])
    );

    logic        port_q;
    logic [7:0]  set_q;
    logic [39:0] key_q;
    logic [15:0] hash_q;
    logic [15:0] tag_q;

    always_ff @(posedge request_clk[b]) begin
      port_q <= oldest_port[b];
      set_q  <= chosen_fold[b][9:2];
      key_q  <= chosen[b][39:0];
      hash_q <= chosen[b][55:40];
      tag_q  <= chosen[b][71:56];
    end

    assign req_port[b] = port_q;
    assign req_set[b]  = set_q;
    assign req_key[b]  = key_q;
    assign req_hash[b] = hash_q;
    assign req_tag[b]  = tag_q;
  end

endmodule
