// Result queues per bank and the two result lanes of each lookup port.
module rc_resp_merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            lookup_sent,    // lookups at the bank pins
  input  logic [3:0]            lookup_on_time, // taken by their bank in their first cycle
  input  logic [3:0]            lookup_port,
  output logic [1:0][3:0][2:0]  hit_space,      // [port][bank]
  input  logic [3:0]            bank_valid,
  input  logic [3:0]            bank_hit,
  input  logic [3:0]            bank_port,
  input  logic [3:0][15:0]      bank_tag,
  input  logic [3:0][1:0]       bank_status,
  input  logic [3:0][19:0]      bank_nexthop,
  output logic [3:0]            bank_credit,
  output logic [1:0][1:0]       lane_valid,     // [port][lane]
  output wire  [1:0][1:0][15:0] lane_tag,
  output wire  [1:0][1:0][1:0]  lane_status,
  output wire  [1:0][1:0][19:0] lane_nexthop
);

  // Result word: [38] port, [37:22] tag, [21:20] status, [19:0] next hop
  localparam int WORD_BITS = 39;
  localparam int HIT_BITS = 36;                 // tag and next hop, the status of a hit is HIT
  localparam int HIT_DEPTH = 7;
  localparam int HIT_FLIGHT = 5;                // cycles from the bank pins to the merge input registers
  localparam int DONE_DEPTH = 8;                // the bank's completion credits
  localparam logic [1:0] STATUS_HIT = 2'b00;

  // Arrays indexed by loop variables are unpacked, because Icarus takes a
  // variable index into a packed array only as the last index.
  logic [3:0]            stage_valid;
  wire  [3:0]            stage_hit;
  wire  [3:0]            stage_port;
  wire  [WORD_BITS-2:0]  stage_word [4];                 // port kept in stage_port
  wire                   stage_clk [4];
  logic [WORD_BITS-1:0]  in_word [4];
  logic [3:0]            in_hit;
  logic [3:0]            in_done;

  wire  [HIT_BITS-1:0]   hit_entry [2][4][HIT_DEPTH];    // port implied
  wire                   hit_entry_clk [2][4][HIT_DEPTH];
  logic [2:0]            hit_write_ptr [2][4];
  logic [2:0]            hit_read_ptr [2][4];
  logic [HIT_DEPTH-1:0]  hit_fill [2][4];                // occupancy, thermometer coded
  logic [HIT_FLIGHT-1:0] hit_flight [2][4];              // lookups on their way, oldest at the top
  logic [2:0]            hit_free [2][4];                // places not claimed by a buffered or coming lookup
  logic [3:0]            hit_sent [2];
  wire  [HIT_BITS-1:0]   hit_head [2][4];
  logic [3:0]            hit_arrive [2];
  logic [HIT_FLIGHT-1:0] on_time_flight [4];             // on-time lookups on their way, oldest at the top
  logic [3:0]            on_time_arrive [2];             // at most one per port
  logic [3:0]            hit_push [2];
  logic [3:0]            hit_pop [2];
  logic [3:0]            hit_taken [2];
  logic [WORD_BITS-1:0]  hit_word [2][4];

  wire  [WORD_BITS-2:0]  done_entry [4][DONE_DEPTH];     // port kept in done_port
  wire                   done_entry_clk [4][DONE_DEPTH];
  logic [2:0]            done_write_ptr [4];
  logic [2:0]            done_read_ptr [4];
  logic [DONE_DEPTH-1:0] done_fill [4];                  // occupancy, thermometer coded
  logic [DONE_DEPTH-1:0] done_port [4];                  // port of each entry, head at bit 0
  logic [DONE_DEPTH-1:0] done_fill_next [4];
  logic [DONE_DEPTH-1:0] done_port_next [4];
  logic [3:0]            done_push;
  logic [3:0]            done_pop;
  logic [3:0]            done_taken;
  logic [WORD_BITS-1:0]  done_word [4];

  logic [1:0]            turn;                           // bank that goes first this cycle
  logic [15:0]           ahead;                          // bit 4b + c: bank b goes before bank c
  logic [15:0]           ahead_next;
  logic [3:0]            hit_request [2];
  logic [3:0]            done_request [2];
  logic [3:0]            hit_grant [2][2];               // [port][lane]
  logic [3:0]            done_grant [2][2];
  logic [1:0]            lane_load [2];
  logic [WORD_BITS-1:0]  lane_word [2][2];
  wire                   lane_clk [2][2];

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

  function automatic logic [3:0] last_of(input logic [3:0] request, input logic [15:0] order);
    logic [3:0] result;
    for (int b = 0; b < 4; b++) begin
      result[b] = request[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b) begin
          result[b] = result[b] & ~(request[c] & order[4 * b + c]);
        end
      end
    end
    return result;
  endfunction

  function automatic logic two_of(input logic [3:0] request);
    return (request[0] & (request[1] | request[2] | request[3])) | (request[1] & (request[2] | request[3])) |
           (request[2] & request[3]);
  endfunction

  function automatic logic [2:0] next_place(input logic [2:0] place);
    return (place == 3'(HIT_DEPTH - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  // Precedence when the given bank goes first
  function automatic logic [15:0] order_from(input logic [1:0] first);
    logic [15:0] result;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        result[4 * b + c] = 2'(b - int'(first)) < 2'(c - int'(first));
      end
    end
    return result;
  endfunction

  // MERGE INPUT REGISTERS
  // Every bank result is registered before the lane choice, because the north banks' pins
  // lie about 200 um from this unit and the choice itself takes most of a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= bank_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_stage
    rc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (bank_valid[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[b])
    );

    logic                 hit_q;
    logic                 port_q;
    logic [WORD_BITS-2:0] word_q;

    always_ff @(posedge stage_clk[b]) begin
      hit_q  <= bank_hit[b];
      port_q <= bank_port[b];
      word_q <= {bank_tag[b], bank_status[b], bank_nexthop[b]};
    end

    assign stage_hit[b]  = hit_q;
    assign stage_port[b] = port_q;
    assign stage_word[b] = word_q;
    assign in_word[b]  = {port_q, word_q};
  end

  assign in_hit  = stage_valid & stage_hit;
  assign in_done = stage_valid & ~stage_hit;

  // CANDIDATES
  // Hits queue per bank and port, so that one port's backlog never blocks the
  // other's. An empty queue lets the arriving result bypass it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      done_word[b] = done_fill[b][0] ? {done_port[b][0], done_entry[b][done_read_ptr[b]]} : in_word[b];
    end
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        hit_arrive[p][b]     = in_hit[b] & (stage_port[b] == p[0]);
        on_time_arrive[p][b] = hit_arrive[p][b] & on_time_flight[b][HIT_FLIGHT-1];
        hit_request[p][b]    = hit_fill[p][b][0] | (hit_arrive[p][b] & ~on_time_arrive[p][b]);
        hit_word[p][b]     = hit_fill[p][b][0] ? {p[0], hit_head[p][b][35:20], STATUS_HIT, hit_head[p][b][19:0]} : in_word[b];
        done_request[p][b] = done_fill[b][0] ? (done_port[b][0] == p[0]) : (in_done[b] & (stage_port[b] == p[0]));
      end
    end
  end

  // LANE CHOICE
  // A hit whose lookup its bank took in the first cycle goes first, on lane 0,
  // straight from its input register. Without that rule it could be passed over
  // twice by hits that had waited, and miss the 10-cycle bound. A port accepts
  // one lookup a cycle, so at most one such hit arrives for it in a cycle.
  // Other hits go next, then completions, each group in a bank order that turns
  // every cycle. Lane 0 takes the first request in that order and lane 1 the
  // last, so the two choices do not wait for each other.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [3:0] hit_first;
      logic [3:0] hit_last;
      logic [3:0] done_first;
      logic [3:0] done_last;
      logic       on_time_any;
      logic       hit_any;
      logic       hit_two;
      logic       done_any;
      logic       done_two;
      hit_first   = first_of(hit_request[p], ahead);
      hit_last    = last_of(hit_request[p], ahead);
      done_first  = first_of(done_request[p], ahead);
      done_last   = last_of(done_request[p], ahead);
      on_time_any = |on_time_arrive[p];
      hit_any     = |hit_request[p];
      hit_two     = two_of(hit_request[p]);
      done_any    = |done_request[p];
      done_two    = two_of(done_request[p]);
      if (on_time_any) begin
        hit_grant[p][0]  = 4'd0;
        done_grant[p][0] = 4'd0;
        hit_grant[p][1]  = hit_first;
        done_grant[p][1] = done_first & {4{~hit_any}};
        lane_load[p]     = {hit_any | done_any, 1'b1};
      end else begin
        hit_grant[p][0]  = hit_first;
        done_grant[p][0] = done_first & {4{~hit_any}};
        hit_grant[p][1]  = hit_last & {4{hit_two}};
        done_grant[p][1] = (done_first & {4{hit_any & ~hit_two}}) | (done_last & {4{~hit_any & done_two}});
        lane_load[p]     = {hit_two | (hit_any & done_any) | done_two, hit_any | done_any};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        lane_word[p][l] = '0;
        for (int b = 0; b < 4; b++) begin
          if (l == 0) begin
            lane_word[p][l] = lane_word[p][l] | ({WORD_BITS{on_time_arrive[p][b]}} & in_word[b]);
          end
          lane_word[p][l] = lane_word[p][l] | ({WORD_BITS{hit_grant[p][l][b]}} & hit_word[p][b]);
          lane_word[p][l] = lane_word[p][l] | ({WORD_BITS{done_grant[p][l][b]}} & done_word[b]);
        end
      end
    end
  end

  // QUEUE CONTROL
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hit_taken[p] = hit_grant[p][0] | hit_grant[p][1];
      for (int b = 0; b < 4; b++) begin
        hit_pop[p][b]  = hit_taken[p][b] & hit_fill[p][b][0];
        hit_push[p][b] = hit_arrive[p][b] & ~on_time_arrive[p][b] & ~(hit_taken[p][b] & ~hit_fill[p][b][0]);
      end
    end
    done_taken = 4'd0;
    for (int p = 0; p < 2; p++) begin
      done_taken = done_taken | done_grant[p][0] | done_grant[p][1];
    end
    for (int b = 0; b < 4; b++) begin
      done_pop[b]  = done_taken[b] & done_fill[b][0];
      done_push[b] = in_done[b] & ~(done_taken[b] & ~done_fill[b][0]);
    end
  end

  // The port bits move with the queue so that the head's port is a flop.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [DONE_DEPTH-1:0] kept_fill;
      logic [DONE_DEPTH-1:0] kept_port;
      logic [DONE_DEPTH-1:0] free_slot;
      kept_fill = done_pop[b] ? {1'b0, done_fill[b][DONE_DEPTH-1:1]} : done_fill[b];
      kept_port = done_pop[b] ? {1'b0, done_port[b][DONE_DEPTH-1:1]} : done_port[b];
      free_slot = ~kept_fill & {kept_fill[DONE_DEPTH-2:0], 1'b1} & {DONE_DEPTH{done_push[b]}};
      done_fill_next[b] = kept_fill | free_slot;
      done_port_next[b] = (kept_port & ~free_slot) | (free_slot & {DONE_DEPTH{stage_port[b]}});
    end
  end

  assign ahead_next = order_from(turn + 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn        <= '0;
      ahead       <= order_from(2'd0);
      bank_credit <= '0;
    end else begin
      turn        <= turn + 2'd1;
      ahead       <= ahead_next;
      bank_credit <= done_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          hit_write_ptr[p][b] <= '0;
          hit_read_ptr[p][b]  <= '0;
          hit_fill[p][b]      <= '0;
        end else begin
          if (hit_push[p][b]) begin
            hit_write_ptr[p][b] <= next_place(hit_write_ptr[p][b]);
          end
          if (hit_pop[p][b]) begin
            hit_read_ptr[p][b] <= next_place(hit_read_ptr[p][b]);
          end
          if (hit_push[p][b] & ~hit_pop[p][b]) begin
            hit_fill[p][b] <= {hit_fill[p][b][HIT_DEPTH-2:0], 1'b1};
          end
          if (hit_pop[p][b] & ~hit_push[p][b]) begin
            hit_fill[p][b] <= {1'b0, hit_fill[p][b][HIT_DEPTH-1:1]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        done_write_ptr[b] <= '0;
        done_read_ptr[b]  <= '0;
        done_fill[b]      <= '0;
        done_port[b]      <= '0;
      end else begin
        done_write_ptr[b] <= done_write_ptr[b] + {2'b00, done_push[b]};
        done_read_ptr[b]  <= done_read_ptr[b] + {2'b00, done_pop[b]};
        done_fill[b]      <= done_fill_next[b];
        done_port[b]      <= done_port_next[b];
      end
    end
  end

  // HIT SPACE
  // A hit never finds its buffer full, because the crossbar sends a lookup
  // only while hit_space, less the lookup in its request register, leaves a
  // place, and hit_space counts every lookup between the bank pins and this
  // unit as a hit. A bank's hit reaches the input registers exactly five cycles
  // after the bank pins, so the oldest of those lookups pushes its hit or
  // frees its place now.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        hit_sent[p][b] = lookup_sent[b] & (lookup_port[b] == p[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          hit_flight[p][b] <= '0;
          hit_free[p][b]   <= 3'(HIT_DEPTH);
        end else begin
          hit_flight[p][b] <= {hit_flight[p][b][HIT_FLIGHT-2:0], hit_sent[p][b]};
          hit_free[p][b]   <= hit_free[p][b] - {2'b00, hit_sent[p][b]} + {2'b00, hit_pop[p][b]} +
                              {2'b00, hit_flight[p][b][HIT_FLIGHT-1] & ~hit_push[p][b]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        on_time_flight[b] <= '0;
      end else begin
        on_time_flight[b] <= {on_time_flight[b][HIT_FLIGHT-2:0], lookup_sent[b] & lookup_on_time[b]};
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_space
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign hit_space[p][b] = hit_free[p][b];
    end
  end

  // QUEUE STORAGE
  for (genvar p = 0; p < 2; p++) begin : g_hit_port
    for (genvar b = 0; b < 4; b++) begin : g_hit_bank
      for (genvar i = 0; i < HIT_DEPTH; i++) begin : g_hit
        rc_clock_gate u_hit_gate (
          .clk         (clk),
          .enable      ((hit_push[p][b] & (hit_write_ptr[p][b] == 3'(i))) | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (hit_entry_clk[p][b][i])
        );

        logic [HIT_BITS-1:0] stored;

        always_ff @(posedge hit_entry_clk[p][b][i]) begin
          stored <= {stage_word[b][37:22], stage_word[b][19:0]};
        end

        assign hit_entry[p][b][i] = stored;
      end

      assign hit_head[p][b] = hit_entry[p][b][hit_read_ptr[p][b]];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar i = 0; i < DONE_DEPTH; i++) begin : g_done
      rc_clock_gate u_done_gate (
        .clk         (clk),
        .enable      ((done_push[b] & (done_write_ptr[b] == 3'(i))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (done_entry_clk[b][i])
      );

      logic [WORD_BITS-2:0] stored;

      always_ff @(posedge done_entry_clk[b][i]) begin
        stored <= in_word[b][WORD_BITS-2:0];
      end

      assign done_entry[b][i] = stored;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        lane_valid[p] <= '0;
      end else begin
        lane_valid[p] <= lane_load[p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar l = 0; l < 2; l++) begin : g_lane
      rc_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_load[p][l] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk[p][l])
      );

      logic [WORD_BITS-2:0] result_q;

      always_ff @(posedge lane_clk[p][l]) begin
        result_q <= lane_word[p][l][WORD_BITS-2:0];
      end

      assign lane_tag[p][l]     = result_q[37:22];
      assign lane_status[p][l]  = result_q[21:20];
      assign lane_nexthop[p][l] = result_q[19:0];
    end
  end

endmodule
