// Configuration packet parser, table access, route generation and update sequencing.
module rc_cfg (
  input  logic        clk,
  input  logic        rst_a_n,           // ready register reset
  input  logic        rst_b_n,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,
  input  logic [3:0]  bank_hold,
  output logic        ports_open,
  output logic        access_valid,
  output logic        access_root,
  output logic        access_write,
  output logic [1:0]  access_macro,
  output logic [10:0] access_addr,
  output logic [38:0] access_wdata,
  input  logic [38:0] access_rdata,
  output logic [7:0]  gen,
  output logic        upd_valid,
  output logic [1:0]  upd_cmd,
  output logic [7:0]  upd_vrf,
  output logic [31:0] upd_prefix,
  output logic [5:0]  upd_len,
  output logic [7:0]  upd_gen,
  input  logic [3:0]  upd_done
);

  typedef enum logic [3:0] {
    S_SWEEP,
    S_OPEN,
    S_RESYNC,
    S_HEADER,
    S_FIELD1,
    S_FIELD2,
    S_PAIR_ADDR,
    S_PAIR_DATA,
    S_READ_ADDR,
    S_DISCARD,
    S_FINISH,
    S_READ_WAIT,
    S_READ_CAPTURE,
    S_UPDATE,
    S_UPDATE_WAIT,
    S_ACK
  } state_t;

  localparam logic [7:0] HEADER_MARKER = 8'hC7;
  localparam logic [7:0] ACK_MARKER = 8'h7C;

  localparam logic [3:0] OP_WRITE = 4'h0;
  localparam logic [3:0] OP_PREFIX = 4'h1;
  localparam logic [3:0] OP_GROUP = 4'h2;
  localparam logic [3:0] OP_FLUSH = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;
  localparam logic [3:0] OP_NOP = 4'h5;
  localparam logic [3:0] OP_NONE = 4'hF;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_HEADER = 4'd1;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd2;
  localparam logic [3:0] STATUS_LONG = 4'd3;
  localparam logic [3:0] STATUS_RESYNC = 4'd4;

  localparam logic [1:0] TARGET_TRIE = 2'b00;
  localparam logic [1:0] TARGET_ROOT = 2'b01;

  localparam logic [1:0] CMD_PREFIX = 2'b00;
  localparam logic [1:0] CMD_GROUP = 2'b01;
  localparam logic [1:0] CMD_FLUSH = 2'b10;

  // INPUT WORD
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_valid_next;
  logic        accept;
  logic        consuming;
  logic        consuming_next;
  logic        take_word;

  // PARSER STATE
  state_t      state;
  state_t      state_next;
  logic [7:0]  sweep_addr;
  logic [7:0]  sweep_addr_next;
  logic        ports_open_next;
  logic [3:0]  opcode;
  logic [3:0]  opcode_next;
  logic [3:0]  status;
  logic [3:0]  status_next;
  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic        header_good;
  logic        header_good_next;
  logic        fields_good;
  logic        fields_good_next;
  logic        write_done;
  logic        write_done_next;
  logic        body_done;
  logic        body_done_next;
  logic        read_reply;
  logic        read_reply_next;
  logic [1:0]  pair_target;
  logic [1:0]  pair_target_next;
  logic [1:0]  pair_macro;
  logic [1:0]  pair_macro_next;
  logic [10:0] pair_addr;
  logic [10:0] pair_addr_next;
  logic [6:0]  pair_high;
  logic [6:0]  pair_high_next;
  logic [7:0]  field_vrf;
  logic [7:0]  field_vrf_next;
  logic [5:0]  field_len;
  logic [5:0]  field_len_next;
  logic [31:0] field_prefix;
  logic [31:0] field_prefix_next;
  logic [38:0] read_data;
  logic [38:0] read_data_next;
  logic [3:0]  done_seen;
  logic [3:0]  done_seen_next;
  logic [1:0]  ack_index;
  logic [1:0]  ack_index_next;

  // OUTPUT REGISTERS, NEXT VALUES
  logic        access_valid_next;
  logic        access_root_next;
  logic        access_write_next;
  logic [1:0]  access_macro_next;
  logic [10:0] access_addr_next;
  logic [38:0] access_wdata_next;
  logic [7:0]  gen_next;
  logic        upd_valid_next;
  logic        out_free;
  logic        out_load;
  logic [31:0] out_data;
  logic        out_last;
  logic        ack_sent;

  // DECODE
  logic [3:0]  header_op;
  logic [15:0] header_count;
  logic        marker_good;
  logic        opcode_good;
  logic        count_good;
  logic        body_final;
  logic        invalidating;
  logic        update_run;
  logic        target_good;
  logic [1:0]  ack_words;
  logic [31:0] ack_word;
  state_t      body_state_next;
  logic        body_step;

  function automatic logic consumes(input state_t value);
    return (value == S_RESYNC) | (value == S_HEADER) | (value == S_FIELD1) | (value == S_FIELD2) |
           (value == S_PAIR_ADDR) | (value == S_PAIR_DATA) | (value == S_READ_ADDR) | (value == S_DISCARD);
  endfunction

  assign accept          = cfg_in_valid & cfg_in_ready;
  assign consuming       = consumes(state);
  assign consuming_next  = consumes(state_next);
  assign take_word       = word_valid & consuming;
  assign word_valid_next = (word_valid & ~take_word) | accept;

  assign header_op    = word_data[23:20];
  assign header_count = word_data[15:0];
  assign marker_good  = word_data[31:24] == HEADER_MARKER;
  assign opcode_good  = header_op <= OP_NOP;
  assign body_final   = remaining == 16'd1;
  assign invalidating = (opcode == OP_PREFIX) | (opcode == OP_GROUP) | (opcode == OP_FLUSH);
  assign target_good  = (pair_target == TARGET_TRIE) | (pair_target == TARGET_ROOT);

  // The count must match the body of the opcode exactly.
  always_comb begin
    case (header_op)
      OP_WRITE: count_good = ~header_count[0];
      OP_PREFIX: count_good = ~header_count[0] & (header_count != 16'd0);
      OP_GROUP: count_good = header_count[0];
      OP_FLUSH: count_good = ~header_count[0];
      OP_READ: count_good = header_count == 16'd1;
      default: count_good = header_count == 16'd0;
    endcase
  end

  // An update runs once its fields have arrived and either a write was done
  // or the body was complete, whatever error ends the packet.
  assign update_run = header_good & invalidating & (fields_good | (opcode == OP_FLUSH)) & (write_done | body_done);

  // ACKNOWLEDGEMENT WORDS
  assign ack_words = read_reply ? 2'd3 : 2'd1;

  always_comb begin
    case (ack_index)
      2'd0: ack_word = {ACK_MARKER, opcode, status, 8'h00, gen};
      2'd1: ack_word = {25'd0, read_data[38:32]};
      default: ack_word = read_data[31:0];
    endcase
  end

  assign out_free = ~cfg_out_valid | cfg_out_ready;
  assign ack_sent = cfg_out_valid & cfg_out_ready & cfg_out_last;

  // NEXT STATE
  always_comb begin
    state_next        = state;
    sweep_addr_next   = sweep_addr;
    ports_open_next   = ports_open;
    opcode_next       = opcode;
    status_next       = status;
    remaining_next    = remaining;
    header_good_next  = header_good;
    fields_good_next  = fields_good;
    write_done_next   = write_done;
    body_done_next    = body_done;
    read_reply_next   = read_reply;
    pair_target_next  = pair_target;
    pair_macro_next   = pair_macro;
    pair_addr_next    = pair_addr;
    pair_high_next    = pair_high;
    field_vrf_next    = field_vrf;
    field_len_next    = field_len;
    field_prefix_next = field_prefix;
    read_data_next    = read_data;
    done_seen_next    = done_seen | upd_done;
    ack_index_next    = ack_index;
    access_valid_next = 1'b0;
    access_root_next  = access_root;
    access_write_next = access_write;
    access_macro_next = access_macro;
    access_addr_next  = access_addr;
    access_wdata_next = access_wdata;
    gen_next          = gen;
    upd_valid_next    = 1'b0;
    out_load          = 1'b0;
    out_data          = ack_word;
    out_last          = ack_index == (ack_words - 2'd1);
    body_state_next   = state;
    body_step         = 1'b0;

    case (state)
      // Root table clear after reset, one entry per cycle
      S_SWEEP: begin
        access_valid_next = 1'b1;
        access_root_next  = 1'b1;
        access_write_next = 1'b1;
        access_addr_next  = {3'd0, sweep_addr};
        access_wdata_next = '0;
        sweep_addr_next   = sweep_addr + 8'd1;
        if (sweep_addr == 8'hFF) begin
          state_next = S_OPEN;
        end
      end

      S_OPEN: begin
        if (bank_hold == 4'd0) begin
          ports_open_next = 1'b1;
          state_next      = S_RESYNC;
        end
      end

      // A word left over from a packet cut by the reset cannot be told from a
      // header, so everything up to the next last word is dropped.
      S_RESYNC: begin
        if (take_word & word_last) begin
          opcode_next      = OP_NONE;
          status_next      = STATUS_RESYNC;
          header_good_next = 1'b0;
          read_reply_next  = 1'b0;
          state_next       = S_FINISH;
        end
      end

      S_HEADER: begin
        if (take_word) begin
          header_good_next = 1'b0;
          fields_good_next = 1'b0;
          write_done_next  = 1'b0;
          body_done_next   = 1'b0;
          read_reply_next  = 1'b0;
          remaining_next   = header_count;
          if (!marker_good) begin
            opcode_next = OP_NONE;
            status_next = STATUS_BAD_HEADER;
            state_next  = state_t'(word_last ? S_FINISH : S_DISCARD);
          end else if (!(opcode_good & count_good)) begin
            opcode_next = header_op;
            status_next = STATUS_BAD_HEADER;
            state_next  = state_t'(word_last ? S_FINISH : S_DISCARD);
          end else begin
            opcode_next      = header_op;
            status_next      = STATUS_OK;
            header_good_next = 1'b1;
            if (header_count == 16'd0) begin
              body_done_next = 1'b1;
              status_next    = word_last ? STATUS_OK : STATUS_LONG;
              state_next     = state_t'(word_last ? S_FINISH : S_DISCARD);
            end else if (word_last) begin
              status_next = STATUS_TRUNCATED;
              state_next  = S_FINISH;
            end else if ((header_op == OP_PREFIX) | (header_op == OP_GROUP)) begin
              state_next = S_FIELD1;
            end else if (header_op == OP_READ) begin
              state_next = S_READ_ADDR;
            end else begin
              state_next = S_PAIR_ADDR;
            end
          end
        end
      end

      S_FIELD1: begin
        body_step = take_word;
        if (take_word & (opcode == OP_PREFIX)) begin
          field_vrf_next  = word_data[31:24];
          field_len_next  = word_data[5:0];
        end
        if (take_word & (opcode == OP_GROUP)) begin
          field_vrf_next    = '0;
          field_len_next    = '0;
          field_prefix_next = {12'd0, word_data[19:0]};
          fields_good_next  = 1'b1;
        end
        body_state_next = state_t'((opcode == OP_PREFIX) ? S_FIELD2 : S_PAIR_ADDR);
      end

      S_FIELD2: begin
        body_step = take_word;
        if (take_word) begin
          field_prefix_next = word_data;
          fields_good_next  = 1'b1;
        end
        body_state_next = S_PAIR_ADDR;
      end

      S_PAIR_ADDR: begin
        body_step = take_word;
        if (take_word) begin
          pair_target_next = word_data[31:30];
          pair_macro_next  = word_data[29:28];
          pair_addr_next   = word_data[26:16];
          pair_high_next   = word_data[6:0];
        end
        body_state_next = S_PAIR_DATA;
      end

      // Targets other than trie and root write nothing.
      S_PAIR_DATA: begin
        body_step = take_word;
        if (take_word & target_good) begin
          access_valid_next = 1'b1;
          access_root_next  = pair_target == TARGET_ROOT;
          access_write_next = 1'b1;
          access_macro_next = pair_macro;
          access_addr_next  = pair_addr;
          access_wdata_next = {pair_high, word_data};
          write_done_next   = 1'b1;
        end
        body_state_next = S_PAIR_ADDR;
      end

      S_READ_ADDR: begin
        body_step = take_word;
        if (take_word) begin
          pair_target_next = word_data[31:30];
          pair_macro_next  = word_data[29:28];
          pair_addr_next   = word_data[26:16];
        end
        body_state_next = S_PAIR_ADDR;
      end

      S_DISCARD: begin
        if (take_word & word_last) begin
          state_next = S_FINISH;
        end
      end

      S_FINISH: begin
        read_data_next = '0;
        if (update_run) begin
          state_next = S_UPDATE;
        end else if ((opcode == OP_READ) & header_good & (status == STATUS_OK)) begin
          read_reply_next   = 1'b1;
          access_valid_next = target_good;
          access_root_next  = pair_target == TARGET_ROOT;
          access_write_next = 1'b0;
          access_macro_next = pair_macro;
          access_addr_next  = pair_addr;
          state_next        = S_READ_WAIT;
        end else begin
          state_next = S_ACK;
        end
      end

      S_READ_WAIT: begin
        state_next = S_READ_CAPTURE;
      end

      S_READ_CAPTURE: begin
        if (target_good) begin
          read_data_next = access_rdata;
        end
        state_next = S_ACK;
      end

      // The generation steps after the last table write, before the scans.
      S_UPDATE: begin
        gen_next       = gen + 8'd1;
        upd_valid_next = 1'b1;
        done_seen_next = '0;
        state_next     = S_UPDATE_WAIT;
      end

      S_UPDATE_WAIT: begin
        if (&done_seen_next) begin
          state_next = S_ACK;
        end
      end

      default: begin
        if (out_free & (ack_index != ack_words)) begin
          out_load       = 1'b1;
          ack_index_next = ack_index + 2'd1;
        end
        if (ack_sent) begin
          ack_index_next = '0;
          state_next     = S_HEADER;
        end
      end
    endcase

    // Common end of a body word
    if (body_step) begin
      remaining_next = remaining - 16'd1;
      if (body_final) begin
        body_done_next = 1'b1;
        status_next    = word_last ? STATUS_OK : STATUS_LONG;
        state_next     = state_t'(word_last ? S_FINISH : S_DISCARD);
      end else if (word_last) begin
        status_next = STATUS_TRUNCATED;
        state_next  = S_FINISH;
      end else begin
        state_next = body_state_next;
      end
    end
  end

  // REGISTERS
  // Ready drops after a last word, so nothing of the next packet is taken
  // while this one's work or acknowledgement is pending. A word taken in a
  // consuming state is always consumed in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_a_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= ports_open & consuming_next & ~(accept & cfg_in_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_b_n) begin
      word_valid    <= 1'b0;
      state         <= S_SWEEP;
      sweep_addr    <= '0;
      ports_open    <= 1'b0;
      done_seen     <= '0;
      ack_index     <= '0;
      access_valid  <= 1'b0;
      gen           <= '0;
      upd_valid     <= 1'b0;
      cfg_out_valid <= 1'b0;
      cfg_out_last  <= 1'b0;
    end else begin
      word_valid    <= word_valid_next;
      state         <= state_next;
      sweep_addr    <= sweep_addr_next;
      ports_open    <= ports_open_next;
      done_seen     <= done_seen_next;
      ack_index     <= ack_index_next;
      access_valid  <= access_valid_next;
      gen           <= gen_next;
      upd_valid     <= upd_valid_next;
      cfg_out_valid <= out_load | (cfg_out_valid & ~cfg_out_ready);
      if (out_load) begin
        cfg_out_last <= out_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= cfg_in_data;
      word_last <= cfg_in_last;
    end
    opcode       <= opcode_next;
    status       <= status_next;
    remaining    <= remaining_next;
    header_good  <= header_good_next;
    fields_good  <= fields_good_next;
    write_done   <= write_done_next;
    body_done    <= body_done_next;
    read_reply   <= read_reply_next;
    pair_target  <= pair_target_next;
    pair_macro   <= pair_macro_next;
    pair_addr    <= pair_addr_next;
    pair_high    <= pair_high_next;
    field_vrf    <= field_vrf_next;
    field_len    <= field_len_next;
    field_prefix <= field_prefix_next;
    read_data    <= read_data_next;
    access_root  <= access_root_next;
    access_write <= access_write_next;
    access_macro <= access_macro_next;
    access_addr  <= access_addr_next;
    access_wdata <= access_wdata_next;
    if (out_load) begin
      cfg_out_data <= out_data;
    end
  end

  // UPDATE COMMAND
  always_ff @(posedge clk) begin
    if (state == S_UPDATE) begin
      upd_gen <= gen_next;
      if (opcode == OP_PREFIX) begin
        upd_cmd    <= CMD_PREFIX;
        upd_vrf    <= field_vrf;
        upd_prefix <= field_prefix;
        upd_len    <= field_len;
      end else if (opcode == OP_GROUP) begin
        upd_cmd    <= CMD_GROUP;
        upd_vrf    <= '0;
        upd_prefix <= field_prefix;
        upd_len    <= '0;
      end else begin
        upd_cmd    <= CMD_FLUSH;
        upd_vrf    <= '0;
        upd_prefix <= '0;
        upd_len    <= '0;
      end
    end
  end

endmodule
