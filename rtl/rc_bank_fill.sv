// Fill of walked results into the cache, one open fill at a time.
module rc_bank_fill #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // RESULT QUEUE HEAD
  input  logic                    head_valid,
  input  logic [4:0]              head_entry,
  input  logic                    head_no_route,
  output logic                    head_take,

  // OPEN ENTRY, READ FROM THE MISS ENTRIES
  output logic [MISS_ENTRIES-1:0] open_select,    // open entry, one-hot
  input  logic [39:0]             open_key,
  input  logic [19:0]             open_nexthop,
  input  logic [11:0]             open_leaf,
  input  logic [7:0]              open_gen,

  // CLOSE, WRITTEN OR REFUSED
  output logic                    close_valid,
  output logic [4:0]              close_entry,

  // REFUSAL TERMS
  input  logic [MISS_ENTRIES-1:0] entry_covered,
  input  logic                    update_active,
  input  logic [7:0]              update_gen,
  output logic                    refusable,

  // READ DATA, THE CYCLE AFTER THE FILL READ
  input  logic [3:0]              way_valid,
  input  logic [3:0]              way_match,
  input  logic [127:0]            data_rdata,

  // ISSUE
  output logic                    read_want,
  output logic                    write_want,
  output logic [7:0]              set,
  output logic [39:0]             key,
  output logic [3:0]              way,
  output logic [63:0]             tag_word,
  output logic [127:0]            data_word,
  input  logic                    read_grant,
  input  logic                    write_grant
);

  localparam int INDEX_BITS = $clog2(MISS_ENTRIES);

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_LOAD  = 3'd1;
  localparam logic [2:0] STATE_READ  = 3'd2;
  localparam logic [2:0] STATE_WAIT  = 3'd3;
  localparam logic [2:0] STATE_WRITE = 3'd4;

  logic [2:0]   state_q;
  logic [2:0]   state_next;
  logic         skip;
  logic         choose_clk;

  logic         load_clk;
  logic [4:0]   entry_q;
  logic [MISS_ENTRIES-1:0] select_q;
  logic [39:0]  key_q;
  logic [19:0]  nexthop_q;
  logic [11:0]  leaf_q;
  logic [7:0]   gen_q;
  logic [7:0]   set_q;
  logic [3:0]   match_q;
  logic [3:0]   valid_q;
  logic [127:0] old_word_q;
  logic [1:0]   victim_q;
  logic         refusable_q;

  logic [3:0]   duplicate_way;
  logic [3:0]   empty_way;
  logic [3:0]   victim_way;
  logic [3:0]   chosen_way;
  logic         use_victim;

  // SEQUENCE
  // An idle fill takes the queue head every cycle. A no-route result needs no
  // fill and is closed as it leaves the queue. Its entry must not be released
  // earlier, because the queue still holds its index. The entry's key and
  // result are read in the next cycle, which keeps the queue read and the
  // entry read in separate cycles.
  assign head_take = (state_q == STATE_IDLE) & head_valid;
  assign skip = head_take & head_no_route;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (head_take & ~head_no_route) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_LOAD: begin
        state_next = STATE_READ;
      end
      STATE_READ: begin
        if (read_grant) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        state_next = STATE_WRITE;
      end
      default: begin
        if (write_grant) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // OPEN FILL
  always_ff @(posedge clk) begin
    if (head_take) begin
      entry_q <= head_entry;
      select_q <= MISS_ENTRIES'(1) << head_entry;
    end
  end

  // The write words and the set are registered so that no entry read lies
  // on a path into the macros.
  rc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      ((state_q == STATE_LOAD) | rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    key_q <= open_key;
    nexthop_q <= open_nexthop;
    leaf_q <= open_leaf;
    gen_q <= open_gen;
    set_q <= open_key[9:2] ^ open_key[19:12] ^ open_key[29:22] ^ open_key[39:32];
  end

  // READ RESULT
  // Only registered here, so the way choice stays out of the SRAM cycle
  rc_clock_gate u_choose_gate (
    .clk         (clk),
    .enable      ((state_q == STATE_WAIT) | rst),
    .test_enable (scan_en),
    .gated_clk   (choose_clk)
  );

  always_ff @(posedge choose_clk) begin
    match_q <= way_match;
    valid_q <= way_valid;
    old_word_q <= data_rdata;
  end

  // WAY CHOICE
  // A key already in the set is overwritten in its own way, then the lowest
  // empty way is used, then the round-robin victim.
  assign duplicate_way = match_q & ~(match_q << 1) & ~(match_q << 2) & ~(match_q << 3);
  assign empty_way = ~valid_q & ~(~valid_q << 1) & ~(~valid_q << 2) & ~(~valid_q << 3);
  assign victim_way = 4'b0001 << victim_q;
  assign use_victim = ~|match_q & &valid_q;
  assign chosen_way = |match_q ? duplicate_way : (use_victim ? victim_way : empty_way);

  // The victim moves on when the fill that used it closes
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_q <= 2'd0;
    end else if ((state_q == STATE_WRITE) & write_grant & use_victim) begin
      victim_q <= victim_q + 2'd1;
    end
  end

  // REFUSAL QUALIFIER
  // Lags the latched update by two cycles, which the scan cannot overtake:
  // it needs three cycles before it has passed its first set. A new fill
  // reaches its write three cycles after loading its entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      refusable_q <= 1'b0;
    end else begin
      refusable_q <= update_active & entry_covered[entry_q[INDEX_BITS-1:0]] & (gen_q != update_gen);
    end
  end

  // WRITE WORDS
  assign tag_word = {15'd0, gen_q, key_q, 1'b1};

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign data_word[32*w +: 32] = chosen_way[w] ? {leaf_q, nexthop_q} : old_word_q[32*w +: 32];
  end

  // OUTPUTS
  assign read_want = (state_q == STATE_READ);
  assign write_want = (state_q == STATE_WRITE);
  assign set = set_q;
  assign key = key_q;
  assign open_select = select_q;
  assign way = chosen_way;
  assign refusable = refusable_q;
  assign close_valid = ((state_q == STATE_WRITE) & write_grant) | skip;
  assign close_entry = skip ? head_entry : entry_q;

endmodule
